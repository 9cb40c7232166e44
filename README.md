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

The specification is [doc/plan.rst](doc/plan.rst), the ports and the order of
events at them are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

Figures below come from commit `db7e789` and the runs named in
[runs/runs.csv](runs/runs.csv): the partition's whole sign-off of its run 4
layout and the top's whole sign-off of its run 5 layout, both recorded in
[runs/signoff.csv](runs/signoff.csv), and the project's own checks on the
same layouts. Timing is the worst over the five corners and both modes.

| Target | Limit | `divrx_comb` | `divrx` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (28 checks) | 29 checks pass, `record` and `lock` fail |
| Setup slack, slow aged | >= 0 ns | +0.745 ns | +0.230 ns |
| Hold slack, every corner | >= 0 ns | +0.046 ns (fast) | +0.101 ns; flat timing +0.047 ns (fast) |
| Clock slew at every clock pin | <= 0.5 ns | 0.216 ns (slow aged) | 0.213 ns (slow aged) |
| Data slew, capacitance, fanout | Liberty, 0.9 ns | pass | pass |
| Clock trunks on their layers at double width | Metal4/Metal5; Metal5/TopMetal1 | 49 nets, pass | 230 nets, **18 faults on 12** |
| Utilization, cells and macros over core | 52% | 52.13% | 49.9% (no target) |
| Outline | 2:1 partition, near-square top | 1,429.4 x 714.4 um | 3,097.9 x 3,099.6 um |
| Channels between partitions | <= 30 um | | 30 um |
| Static IR drop per rail | 1.5% each level | 0.070% | 0.116% (0.186% both levels) |
| TopMetal2 spacing (wide lines) | 5 um | | pass, no line over 5 um wide |
| DRC, LVS, antennas, routing | clean | clean | clean (kit's extra DRC rules left out) |
| Symbol spacing, full input rate | <= 1,089 cycles | 786 | 786 |
| Buffer read to partial-sum write | <= 11 edges, fixed | 8 | |
| Partial-sum read to FIFO write | <= 7 edges, fixed | | 6 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.6%, 99.1% |
| Mutants, all and control | >= 85%, >= 70% | 100%, 95% | 90%, 85% |
| Cells at synthesis | planned 13,000 and 10,000 | 3,908 | 8,647 of its own |
| Scan chains, flushed on the netlist | 8 and 8 + 1 | 8 of 155 to 156 | 8 of 905 to 906, 1 of 66 |

Both levels give SIGNOFF PASS, but the design is not signed off as a whole:
two of the project's own checks fail, and they stand in
[signoff/pending](signoff/pending). What is closed
and what is open is listed below.

### Closed

- Specification, interface, design review with the findings of every
  review pass and the floorplan change after the first synthesis.
- Bit-exact reference model, testbench of twelve runs checked against it,
  the partition's own bench, unit tests, mutants and coverage in CI.
- Both levels placed, clocked, routed, filled and streamed to GDS, with the
  partition's LEF and Liberty for five corners, and the partition signed off
  (SIGNOFF PASS).
- RTL freeze at commit `f32f2e3`.

### Open

- The top's trunk report (`make trunk-report-divrx`) finds 18 faults on 12
  of its 230 clock trunk nets: the nets into the partitions' clock pins,
  which lie off the top's Metal5 tracks, and single steps of a few trunks in
  the read-out band, at the default width. The partition's 49 trunk nets
  pass. See [runs/top_clock.rst](runs/top_clock.rst).
- The top's setup, hold, clock slew and trunk figures above come from its
  clock rework in [runs/top_clock.rst](runs/top_clock.rst), whose whole
  sign-off passed every layout check and failed `record`, which wants a run
  with `--record` for the new setup slack, and `lock`.
- The partition came to 3,908 cells, not the planned 13,000, so the banks
  stand in one column to keep 52% at 2:1 (see the specification,
  Floorplan). `LANES` = 3, which would come nearer 13,000, is not built.
- A core reset that cuts a read-out leaves that group without a last word;
  the FEC decoder must drop a group in progress on a core reset.
- Not run: metal fill, the kit's density rules, its stricter antenna deck,
  and the kit's extra DRC rules at the top.
- `make signoff` was run in one go from a clean checkout of commit
  `c92ef35`: both levels gave SIGNOFF PASS (29 and 31 checks, record within
  2% of `runs/signoff.csv`), and of the project's own checks only the two
  items above failed, with the same figures.


## Building and testing

The test command is

    make ci

It runs the model and script tests, the partition's unit tests, the
sign-off command's lock, design, bench and mutant checks on both levels, the
partition's flow through placement with its floorplan and scan check and an
equivalence proof of the placed netlist, the early sign-off of both levels,
and the reset and latency simulations. It ends with a line `N passed, N
failed`. `make signoff` rebuilds both levels from the committed files to GDS,
runs the whole sign-off on each and then the project's own checks (clock
slew at every clock pin, trunk report, TopMetal2 spacing, flat timing,
timing with and without the aging derate, IR summary, scan flush, reset and
latency). Results go to `build/`, which is best made a link to a folder
outside the checkout.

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
`build/signoff/divrx`, so it runs after `make signoff`. It stops on a missing
or failed sign-off run, on a layout or view that changed after sign-off, and
on constraints that do not read back clean. The integration guide
([doc/integration.rst](doc/integration.rst)) describes how to use them.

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
