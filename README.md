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

The picture is release 1.3's top, drawn by `make image-top`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and the order of
events at them are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is built at `LANES` = 3. Release 1.3 folds the closing word of
review row F1 into `rtl/` and `tb/`, with the RTL frozen again at commit
`7f63f47`, lays out both levels again with spare cells, and routes the top's
clock trunks to their rule in the flow, without the widening step of
releases 1.1 and 1.2. The table gives release 1.3 (source commit
`c91bd9b`): both levels as `make signoff` rebuilt them from a clean checkout
of `c91bd9b`, with the figures of that run
([runs/release.rst](runs/release.rst)) and of the project's own checks on the
same layouts; the last column gives release 1.2. Timing is the worst over the
five corners and both modes. [runs/spares.rst](runs/spares.rst),
[runs/trunks.rst](runs/trunks.rst), [runs/lanes3.rst](runs/lanes3.rst),
[runs/top_clock.rst](runs/top_clock.rst) and [runs/eco.rst](runs/eco.rst)
describe the runs.

| Target | Limit | `divrx_comb` | `divrx` | Release 1.2 (partition / ECO top) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (30 checks) | PASS (31 checks) | PASS (30 / 32 checks) |
| Setup slack, slow aged | >= 0 ns | +0.577 ns | +0.271 ns; flat timing +0.271 ns | +0.578 / +0.267 ns |
| Hold slack, every corner | >= 0 ns | +0.055 ns (fast) | +0.076 ns (fast); flat timing +0.061 ns (fast) | +0.045 / +0.103 ns |
| Partition registers against the top's, flat | | | -0.130 ns (slow aged) to -0.037 ns (fast) | -0.050 to -0.001 ns |
| Clock slew at every clock pin | <= 0.5 ns | pass, 0.207 ns | pass, 0.208 ns | 0.217 / 0.234 ns |
| Data slew, capacitance, fanout | Liberty, 0.9 ns | pass | pass | pass |
| Clock trunks on their layers at double width | Metal4/Metal5; Metal5/TopMetal1 | 41 nets, pass (pin access up to 1.470 um) | 243 nets, pass, routed to the rule by the flow (pin access up to 1.440 um) | 52 / 230 nets, the top's after the widening step |
| Spare cells | about 2%, every logic cell within the rule | 130 in 10 clusters (1.8%), worst 225.2 of 250 um | 286 in 22 clusters (2.0%), worst 420.8 of 500 um | none |
| Utilization, cells and macros over core | 52% within half a point | 52.19% | 50.14% (no target) | 51.91% / 50.13% |
| Outline | 1,080,000 um2; 10,240,000 um2, 3,200 um a side | 1,444.32 x 721.98 um (1,042,770 um2) | 3,127.68 x 3,129.84 um (9,789,138 um2) | the same |
| Cells placed | | 7,303 | 15,659 | 7,097 / 15,790 |
| Static IR drop per rail | 1.5% each level | 0.071% | 0.213% (0.278% both levels), each partition counted at 20.32 mW | 0.069% / 0.148% (0.217% both) |
| Power, typical corner, workload | | 20.31 mW | 102.75 mW (each partition at 20.32 mW) | 20.30 / 102.99 mW |
| TopMetal2 spacing (wide lines) | 5 um | | pass, no line over 5 um wide | pass |
| DRC, LVS, antennas, routing | clean | clean | clean; kit's extra DRC rules in one run of their own, no marker | clean (extra rules run on release 1.1 only) |
| Antennas, kit's deck with diodes counted per layer | no marker | 0 markers | 0 markers | 0 / 0 markers |
| Symbol spacing, full input rate | <= 1,089 cycles | | 709 (`LANES` 1 and 2 in CI: 1,042 and 786) | 709 |
| Buffer read to partial-sum write | <= 11 edges, fixed | 8 | | 8 |
| Partial-sum read to FIFO write | <= 7 edges, fixed | | 6 | 6 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.7%, 99.2% | the same |
| Mutants, all and control | >= 85%, >= 70% | 100%, 100% | 93.3%, 85% | the same |
| Cells at synthesis | planned 13,000 and 10,000, corrected | 4,541 | 9,425 of its own | 4,541 / 9,425 |
| Scan chains | 8 and 8 + 1 | 8 of 161 or 162 | 8 of 949 to 957, 1 of 66 | 8 of 951 to 954, 1 of 66 |

Both levels give SIGNOFF PASS, every own check passes on the final layouts,
and [signoff/pending](signoff/pending) is empty. `make signoff` from a clean
checkout of commit `c91bd9b` beside the lock built both layouts byte for
byte as signed off, gave both SIGNOFF PASS with `lock` and `record`
(partition 30 checks, top 31), passed every own check and built the
hand-off: 10 of 10 steps, in 55 minutes.

### Closed

- Specification, interface, design review (rows R, S, F, A, L, T and U) and
  the verification plan ([doc/verification.rst](doc/verification.rst)).
- `LANES` = 3, the value that the sizing rule asks for, with per-path
  groups of three (review row L2), both buffer ports read during
  accumulation and `eq_ready` low for those 172 cycles (R6). `LANES` 1
  and 2 stay buildable and run a short workload in CI.
- Bit-exact reference model, top bench of twelve runs and the partition's
  own bench, unit tests, mutants and coverage in CI; every surviving mutant
  of the top is answered in the verification plan.
- The closing word after a core reset that cuts a read-out (review row F1):
  in the RTL and bench of record since release 1.3, tested by the bench's
  `core_reset` and `closing` runs.
- Both levels placed, clocked, routed, filled and streamed to GDS, with
  the partition's LEF and Liberty for five corners, and both signed off
  (SIGNOFF PASS).
- Spare cells at both levels (review row U1): clusters of 13 on a grid,
  inputs tied low, outputs open, flops off the tree and the chains, every
  logic cell within 250 um (partition) or 500 um (top) of a cluster; the
  spare maps check it and go into the hand-off
  ([runs/spares.rst](runs/spares.rst)).
- Every clock trunk on its layers at double width at both levels, built so
  by the flow (review row U2): the top routes its trunks alone in a
  technology copy with the rule as the trunk layers' own, holds them while
  the signal nets route and writes them back under the rule
  ([runs/trunks.rst](runs/trunks.rst)). The widening step is gone.
- Flat timing across the hierarchy meets setup and hold at every corner and
  in both modes. The partition's views carry its clock insertion with the
  LEF's via resistance and OCV, and the partitions take a clock branch of
  their own, balanced on that insertion (review row L4).
- Own checks that pass on the final layouts: clock slew, the trunk reports
  and spare maps of both levels, TopMetal2 spacing, flat timing, timing with
  and without the aging derate, IR summary, the stricter antenna deck, scan
  flush, reset and latency.
- Release 1.2 stays buildable: `make rebuild-1.2` rebuilds release 1.1's top
  and the 1.2 ECO top from commit `71c78ba`'s tree, each held to its released
  `final.def` SHA-256.
- Hand-off views with `make handoff` (below), and the integration guide
  ([doc/integration.rst](doc/integration.rst)).

### Open

- Flat timing reads the partitions' parasitics for the nets that cross into
  a partition, so its hold at partition inputs is pessimistic by about
  0.07 ns (see [runs/top_clock.rst](runs/top_clock.rst)).
- Not run: metal fill and the kit's density rules, which belong to the
  chip's fill run. The kit's extra DRC rules at the top take over an hour
  on one core and are not part of `make signoff`; they were run once on the
  release 1.3 top (review row U3, [runs/extra_drc.rst](runs/extra_drc.rst)).
- The partitions' registers are clocked up to 0.130 ns ahead of the top's
  at the slow corners (release 1.2: 0.050 ns). The branch is balanced on
  the global routes, before the trunks are routed, and where the offset
  grows after that was not traced; flat timing passes with it
  ([runs/release.rst](runs/release.rst)).
- The partition keeps its router's route under the trunk rule: the router
  writes its trunk wire at the default width (`TAPER`) only at pins, within
  the 2.0 um pin-access allowance (longest piece 1.470 um), and the trunk
  report passes, so the top's trunk route was not applied there. A layout
  in which the partition's router tapers longer pieces would need it.
- Three of the top's 243 trunk nets, where trunk buffers stand a few
  microns apart, leave the trunk layers in the trunk route alone; the flow
  routes them with the signal nets under their rule, where they keep to
  the trunk layers with pin access within the allowance. A later layout
  could meet a spot that neither route serves; the trunk report would then
  fail ([runs/trunks.rst](runs/trunks.rst)).

## Release 1.3

Release 1.3 is the source of commit `c91bd9b`, an all-layer revision of
both levels on release 1.2's floorplans.

- Closing word in the RTL: `eco/closing_word.patch` and its bench patch are
  folded into `rtl/` and `tb/`, and the RTL freeze moves to the fold
  (`7f63f47`), with review row F1 as its reason. On the folded sources the
  top's bench passes 16 of 16 items, mutants 93.3% and 85% with release
  1.2's five survivors, coverage 99.7% and 99.2%.
- Release 1.2 is kept as its release commit's tree: `make rebuild-1.2`
  reads commit `71c78ba` from the repository's history into
  `build/release_1_2`, rebuilds release 1.1's top and then the ECO top
  there, and holds each `final.def` to its released SHA-256 (`866b198a...`,
  `5fd91e8f...`).: run once for release 1.3 from a clean
  checkout of `c91bd9b`, both hashes matched
  ([runs/release.rst](runs/release.rst)).
- Spare cells: the partition carries 10 clusters (130 spares, 1.8% of its
  cells) and the top 22 (286, 2.0%), on 5 x 2 and 5 x 5 grids; the worst
  logic cell is 225.2 um (rule 250 um) and 420.8 um (rule 500 um) from a
  cluster. The partition's utilization is 52.19% (release 1.2: 51.91%).
  The spare map fails on each level's layout with one cluster removed.
- Trunks: the top routes its trunk nets alone in a technology copy with the
  trunk rule as the trunk layers' own width and spacing, holds them while
  the signal nets route, and writes them back under the rule; trunks that
  the alone route takes off their layers (3 of 243) are routed with the
  signal nets under their rule. The trunk layers keep 20 um off the buffer
  SRAMs' pin edges, the clock pins of both levels are 0.40 um wide, and the
  trunk buffers are locked in their drivers' rows after the clock tree. The
  trunk report finds 243 nets and 0 faults without the widening step, which
  has left the flow (one attempt of the three that bounded this part;
  [runs/trunks.rst](runs/trunks.rst)). The partition's trunks pass as
  before.
- Figures against release 1.2 (partition / top): setup +0.578 to +0.577 ns
  and +0.267 to +0.271 ns, hold +0.045 to +0.055 ns and +0.103 to +0.076 ns
  (27 ps less at the top, under the 50 ps that would need a reason), power
  20.30 to 20.31 mW and 102.99 to 102.75 mW, IR drop 0.148% to 0.213% at
  the top (worst at a diode at 772, 1414 um) and 0.217% to 0.278% over both
  levels, far within 1.5% a level.
- Kit's extra DRC rules on the release 1.3 top (review row U3): one run of
  the sign-off's drc check with them, PASS in 3,572 s with no marker
  ([runs/extra_drc.rst](runs/extra_drc.rst)).
- What was run ([runs/release.rst](runs/release.rst)): `signoff run
  signoff/divrx_comb.toml --release` SIGNOFF PASS (30 checks) and `signoff
  run signoff/divrx.toml --release` SIGNOFF PASS (31 checks), `record`
  included; `make signoff` from a clean checkout of `c91bd9b` passed 10 of
  10 steps in 3,308 s; `make rebuild-1.2` from the same checkout passed in
  559 s.
- The README's layout picture is the release 1.3 top.
- Still open: metal fill and the kit's density rules, the pessimism of flat
  timing at partition inputs, and the three trunk nets that depend on the
  second route (above).

## Release 1.2

Release 1.2 is the source of commit `71c78ba`. Its commands below run in that
commit's tree, which `make rebuild-1.2` reads from the repository's history. It adds the closing word of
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
| `scripts/` | aged Liberty, interleaver check, floorplan, scan, clock, trunk route and report, spare map and timing checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | run table and records of the runs that decided something |
| `doc/` | specification, interface, design review, integration guide and layout pictures |
