# DIVRX

DIVRX is the diversity-mode combining receiver of a wavelet-OFDM power-line
modem. It takes the two receive paths from the equalizer, erases impulse
noise, weights every value by the SNR of its subband, accumulates the repeated
copies of each coded bit in SRAM sum banks and sends 6-bit LLRs to the FEC
decoder through an asynchronous FIFO. It is implemented on IHP SG13G2 at
133 MHz in the slow corner (1.08 V, 125 C) with the 7% aging derate of the
20-year meter grade. The top `divrx` holds the symbol buffer, the clip and
distribution logic, the LLR stage and the FIFO; the combining partition
`divrx_comb` is hardened once and placed four times.

![Top-level layout](doc/images/divrx.png)

The picture is release 1.1's top, drawn by `make image-top`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and the order of
events at them are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is built at `LANES` = 3 with the RTL frozen at commit `7e7166f`.
Release 1.2 adds the closing word of review row F1: its RTL and bench
changes are patches in [eco/](eco), and it reaches the layout as a
functional ECO of release 1.1's routed top, with the partition unchanged
([runs/eco.rst](runs/eco.rst)). The table gives release 1.2 (source commit
`71c78ba`): the partition of run 6 and the ECO top, as `make signoff`
rebuilt them from a clean checkout of `71c78ba`, with the figures of that
run ([runs/release.rst](runs/release.rst)) and of the project's own checks on
the same layouts. Timing is the worst over the five corners and both modes.
[runs/lanes3.rst](runs/lanes3.rst), [runs/top_clock.rst](runs/top_clock.rst),
[runs/trunks.rst](runs/trunks.rst),
[runs/route_first_pass.rst](runs/route_first_pass.rst) and
[runs/eco.rst](runs/eco.rst) describe the runs.

| Target | Limit | `divrx_comb` | `divrx` (ECO top, `divrx_eco`) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (30 checks) | PASS (32 checks, `frozen` against release 1.1) |
| Setup slack, slow aged | >= 0 ns | +0.578 ns | +0.267 ns; flat timing +0.267 ns |
| Hold slack, every corner | >= 0 ns | +0.045 ns (fast) | +0.103 ns (fast); flat timing +0.045 ns (fast) |
| Worst paths through the ECO's cells | >= 0 ns | | +0.267 ns setup (slow aged), +0.158 ns hold (fast) |
| Partition registers against the top's, flat | balanced | | -0.050 to -0.001 ns |
| Clock slew at every clock pin | <= 0.5 ns | pass, 0.217 ns | pass, 0.234 ns |
| Data slew, capacitance, fanout | Liberty, 0.9 ns | pass | pass |
| Clock trunks on their layers at double width | Metal4/Metal5; Metal5/TopMetal1 | 52 nets, pass (pin access up to 1.470 um) | 230 nets, pass (pin access up to 1.260 um) |
| Utilization, cells and macros over core | 52% | 51.91% | 50.13% (no target) |
| Outline | 1,080,000 um2; 10,240,000 um2, 3,200 um a side | 1,444.32 x 721.98 um (1,042,770 um2) | 3,127.68 x 3,129.84 um (9,789,138 um2) |
| Channels between partitions | <= 30 um | | 29.82 um |
| Static IR drop per rail | 1.5% each level | 0.069% | 0.148% (0.217% both levels), each partition counted at 20.30 mW |
| TopMetal2 spacing (wide lines) | 5 um | | pass, no line over 5 um wide |
| DRC, LVS, antennas, routing | clean | clean | clean (kit's extra DRC rules in one run of their own, on release 1.1) |
| Antennas, kit's deck with diodes counted per layer | no marker | 0 markers | 0 markers |
| Symbol spacing, full input rate | <= 1,089 cycles | | 709 (`LANES` 1 and 2 in CI: 1,042 and 786) |
| Buffer read to partial-sum write | <= 11 edges, fixed | 8 | |
| Partial-sum read to FIFO write | <= 7 edges, fixed | | 6 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.2% |
| Mutants, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 85% |
| Cells at synthesis | planned 13,000 and 10,000, corrected | 4,545 | 9,425 of its own (release 1.1: 9,471) |
| ECO size | | unchanged | 802 cells added, 576 removed, none resized or moved, 3,356 nets rerouted |
| Scan chains | 8 and 8 + 1 | 8 of 161 or 162 | 8 of 951 to 954, 1 of 66 |

Both levels give SIGNOFF PASS, every own check passes on the final layouts,
and [signoff/pending](signoff/pending) is empty. `make signoff` from a clean
checkout of commit `71c78ba` beside the lock rebuilt release 1.1's top (its
`final.def` byte for byte that of top run 9) and then the ECO top (byte for
byte the one that was signed off), gave all three sign-offs SIGNOFF PASS
with `lock` and `record` (partition 30 checks, release 1.1 top 31, ECO top
32), passed every own check and built the hand-off from the ECO top: 16 of
16 steps, in 71 minutes.

### Closed

- Specification, interface, design review (rows R, S, F, A, L and T) and
  the verification plan ([doc/verification.rst](doc/verification.rst)).
- `LANES` = 3, the value that the sizing rule asks for, with per-path
  groups of three (review row L2), both buffer ports read during
  accumulation and `eq_ready` low for those 172 cycles (R6). `LANES` 1
  and 2 stay buildable and run a short workload in CI.
- Bit-exact reference model, top bench of twelve runs and the partition's
  own bench, unit tests, mutants and coverage in CI; every surviving mutant
  of the top is answered in the verification plan.
- Both levels placed, clocked, routed, filled and streamed to GDS, with
  the partition's LEF and Liberty for five corners, and both signed off
  (SIGNOFF PASS).
- Flat timing across the hierarchy meets setup and hold at every corner and
  in both modes. The partition's views carry its clock insertion with the
  LEF's via resistance and OCV, and the partitions take a clock branch of
  their own, balanced on that insertion (review row L4).
- Own checks that pass on the final layouts: clock slew, the trunk reports
  of both levels, TopMetal2 spacing, flat timing, timing with and without
  the aging derate, IR summary, the stricter antenna deck, scan flush,
  reset and latency.
- Every clock trunk on its layers at double width at both levels. The top
  routes its trunk nets again into the routed layout, keeps its tree's
  buffers out of the spine's corridor and widens the trunk wires that the
  router wrote at the default width wherever the layout tool's rule check
  allows ([runs/trunks.rst](runs/trunks.rst), review row L3).
- The closing word after a core reset that cuts a read-out (review row F1,
  release 1.2): specified, modelled, tested by the bench's `core_reset` and
  `closing` runs on the patched sources, and put into the released top by
  a scripted functional ECO whose netlist is proved equal to the new
  synthesis, with placement, clock tree, pins and outline held to release
  1.1 and the partition untouched ([runs/eco.rst](runs/eco.rst)).
- Hand-off views with `make handoff-eco` (below), and the integration guide
  ([doc/integration.rst](doc/integration.rst)).

### Open

- Flat timing reads the partitions' parasitics for the nets that cross into
  a partition, so its hold at partition inputs is pessimistic by about
  0.07 ns (see [runs/top_clock.rst](runs/top_clock.rst)).
- Not run: metal fill and the kit's density rules, which belong to the
  chip's fill run. The kit's extra DRC rules at the top take over an hour
  on one core and are not part of `make signoff`; one run of the sign-off's
  drc check with them on release 1.1's top passed
  ([runs/extra_drc.rst](runs/extra_drc.rst)) and was not repeated on the
  ECO top.
- The ECO's new cells start at the middle of the pins that they join; 54
  of them started over a partition or an SRAM and were legalized up to
  678 um away. Timing passes with them, but a start beside the nearest free
  row would keep such cells closer to their logic. The ECO's repair on
  placement estimates also put 36 buffers on released nets that the ECO
  did not change ([runs/eco.rst](runs/eco.rst)).

## Release 1.2

Release 1.2 is the source of commit `71c78ba`. It adds the closing word of
review row F1: after a core reset that cuts a group's read-out, the core
side commits `0xE0820820` (bits 31 and 30 set, every field -32) before any
word of the next group, so the FEC decoder no longer has to drop a group in
progress on a core reset. The RTL stays frozen; the change is
`eco/closing_word.patch`, with `eco/closing_word_bench.patch` for the bench,
applied by `make eco-sources` to a copy of the sources. The patched RTL is
frozen at commit `b06cf80`, with review row F1 as its reason.

- The released design stays buildable: `make layout-eco` rebuilds release
  1.1's top from `rtl/`, holds its `final.def` to the released SHA-256
  (`866b198a...`), and then applies the ECO in `build/divrx_eco`. Two runs
  of the ECO gave the same `final.def`.
- ECO size (sign-off's frozen check against release 1.1's `final.def`): 802
  cells added, 576 removed, none resized or moved, 3,356 nets rerouted;
  two new flops in scan chain 4 (954 flops). Setup +0.199 ns before and
  +0.267 ns after, hold +0.103 ns both.
- What was run ([runs/release.rst](runs/release.rst)): `signoff run
  signoff/divrx_comb.toml --release` SIGNOFF PASS (30 checks); `signoff run
  signoff/divrx_eco.toml --release` SIGNOFF PASS (32 checks, `record`
  included); `make signoff` from a clean checkout of `71c78ba` passed 16 of
  16 steps in 4,274 s. The partition's hand-off files (GDS, LEF, netlists,
  the five Liberty views) are byte for byte those of release 1.1's
  manifest; its SPEF differ only in their date line and its SDC in the
  commit named in their header.
- Still open: metal fill and the kit's density rules, the pessimism of flat
  timing at partition inputs, the far start of some of the ECO's new cells
  and the 36 buffers of its repair on released nets (above).

## Release 1.1

Release 1.1 is the source of commit `0ee5ef8`, on the layouts of partition
run 6 and top run 9. It closes the one open row of release 1.0, with the
records and documents committed after it.

- The top's trunk report: 22 faults on 12 of 230 trunk nets at release 1.0,
  0 faults on all 230 now. Every trunk net is routed again into the routed
  layout, nets off the trunk layers get trial rounds, the tree's buffers
  stay out of the spine's corridor, and the trunk wires that the router
  wrote at the default width are widened where the rule check allows
  ([runs/trunks.rst](runs/trunks.rst)). Flat hold went from -0.046 ns to
  +0.045 ns on the way.
- Review rows T1 to T5 ([doc/design_review.rst](doc/design_review.rst)):
  the trunk rule's 2.0 um pin-access allowance in the specification, with
  each level's longest access piece reported and a CI test at 2.1 um; a map
  of the router's first-pass violations and one trial against them, which
  kept run 9 ([runs/route_first_pass.rst](runs/route_first_pass.rst)); the
  tools' messages moved into `tools/`; the partition counted at the top at
  its own run's 20.30 mW; the top's timing exceptions and their endpoints
  in the integration guide.
- What was run ([runs/release.rst](runs/release.rst)): `signoff run
  signoff/NAME.toml --release` gave `divrx_comb` SIGNOFF PASS (30 checks)
  and `divrx` SIGNOFF PASS (31 checks), `record` within 2%; `make signoff`
  from a clean checkout of `0ee5ef8` passed 10 of 10 steps in 40 minutes.
- Still open at release 1.1: metal fill and the kit's density rules (the
  chip's fill run), the cut group without a last word after a core reset
  (review row F1, closed by release 1.2), and the pessimism of flat timing
  at partition inputs. The status table above is release 1.2's; release
  1.1's top gave setup +0.199 ns, hold +0.103 ns, flat hold +0.045 ns,
  IR 0.148%, clock slew 0.230 ns and 230 trunk nets passing.

## Release 1.0

Release 1.0 is the source of commit `05a7c3c`, whose layouts are those of
`3d3f5ec` (no script that builds a layout changed between them), with the
records and documents committed after it. What was run
([runs/release.rst](runs/release.rst)):

- `signoff run signoff/NAME.toml --release`: `divrx_comb` SIGNOFF PASS
  (30 checks), `divrx` SIGNOFF PASS (31 checks).
- `make signoff` from a clean checkout of `3d3f5ec`: both levels SIGNOFF
  PASS with `record` within 2%, scan flush, reset and latency pass, and
  `make handoff` built every view. The own checks' step failed on the top's
  trunk report alone.
- CI (`.ci/run`) on a clean checkout of `05a7c3c` with an empty `HOME`:
  18 passed, 0 failed.

The release carried one open row, `trunk_report_divrx`: 22 faults on 12 of
the top's 230 clock trunk nets, where the router tapered the double-width
rule. Commits `3e1da63` to `6b45754` close it on a new top layout (top run
9, [runs/trunks.rst](runs/trunks.rst)); the figures in the status table are
from that layout, not from release 1.0.

## Building and testing

The test command is

    make ci

It runs the model and script tests (the trunk report, the trunk route's DEF
steps, the spare map, the stricter antenna deck and the Liberty ageing), the
partition's unit tests at `LANES` 1 to 3, the short workload at `LANES` 1 and
2, the buffer-window check, the sign-off command's lock, design, bench and
mutant checks on both levels, the partition's flow through placement with its
floorplan and scan check and an equivalence proof of the placed netlist, the
early sign-off of both levels, and the reset and latency simulations. It ends
with a line `N passed, N failed`. `make signoff` rebuilds both levels of the
current release from the committed files to GDS, runs the whole sign-off on
each and then the project's own checks (clock slew at every clock pin, trunk
reports, spare maps, TopMetal2 spacing, flat timing, timing with and without
the aging derate, IR summary, the stricter antenna deck, scan flush, reset and
latency), and ends with `make handoff`. `make rebuild-1.2` rebuilds release
1.1's top and release 1.2's ECO top from the tree of commit `71c78ba` and
holds each `final.def` to its released SHA-256; it needs the repository's
history and is not part of `make signoff`.
Results go to `build/`, which is best made a link to a folder outside the
checkout.

The project needs:

- the sign-off command `signoff`, which judges every result;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  named with their versions and the step each runs in
  [tools/README.rst](tools/README.rst);
- OpenROAD, KLayout with its Python module, Verilator and Yosys;
- the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD flow platform under
  `$FLOW_HOME`, read in place;
- Python 3 with pytest, which `.ci/run` installs from the distribution's
  packages.

## Hand-off

    make handoff

builds every view that chip integration needs into `build/handoff/`, from
the final layouts and the sign-off runs in `build/signoff/divrx_comb` and
`build/signoff/divrx`, so it runs after `make signoff`. It stops on a
missing or failed sign-off run, on a layout or view that changed after
sign-off, on a failing spare map and on constraints that do not read back
clean. The integration guide ([doc/integration.rst](doc/integration.rst))
describes how to use them.

| File in `build/handoff/` | For |
|---|---|
| `MANIFEST.csv` | every file with its level, corner or mode, commit, sign-off run, source and SHA-256 |
| `divrx/divrx.gds` | the top's layout with the four partitions and the SRAMs merged |
| `divrx/divrx.v`, `divrx.pg.v` | the top's gate netlist, and with supply pins for LVS |
| `divrx/divrx.rc_{max,nom,min}.spef` | the top's parasitics at each extraction corner |
| `divrx_comb/divrx_comb.gds`, `.lef` | the partition's layout and abstract (pins, obstructions, supply pins) |
| `divrx_comb/divrx_comb_CORNER.lib` | the partition's timing view at each of the five corners, fresh and aged |
| `divrx_comb/divrx_comb.v`, `.pg.v`, `.rc_*.spef` | the partition's netlists and parasitics |
| `LEVEL/LEVEL.{func,shift}.sdc` | plain constraints of each level and mode, with no sign-off procedure to source |
| `timing/timing.csv`, `timing/*.rpt` | setup at slow and slow aged, hold at fast and fast aged, each level and flat, with the worst paths |
| `reports/trunks_*.txt` | every clock trunk net of each level with its layers, widths and verdict |
| `reports/spares_*.txt` | the spare map of each level: every spare cell with its cluster, cell, place and tie nets |
| `reports/sdc_readback.txt` | each SDC read back on its netlist in the router |

With `THREADS=2 CHECK_JOBS=2` it takes about five minutes, most of it in
the aging and flat timing sessions. It starts from an empty
`build/handoff/` every time.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `comb/` partition, `top/` top level |
| `tb/` | self-checking top-level bench and the partition's own bench |
| `model/` | bit-exact reference model in Python, with its tests |
| `tests/` | vectors written by `tests/cases/generate.py`, unit, reset and latency benches |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `tools/` | tool commands, synthesis script, make rules and versions |
| `scripts/` | aged Liberty, interleaver check, floorplan, scan, clock, trunk and timing checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | run table and records of the runs that decided something |
| `doc/` | specification, interface, design review, integration guide and layout pictures |
