# DIVRX

DIVRX is the diversity-mode combining receiver of a wavelet-OFDM power-line
modem. It takes the two receive paths from the equalizer, erases impulse
noise, weights every value by the SNR of its subband, accumulates the repeated
copies of each coded bit in SRAM sum banks and sends 6-bit LLRs to the FEC
decoder through an asynchronous FIFO. It is implemented on IHP SG13G2 at
150 MHz in the slow corner (1.08 V, 125 C) with the 7% aging derate of the
20-year meter grade (release 3.2); release 2.1 is the same block's 133 MHz
product. The top `divrx` holds the symbol buffer, the clip and
distribution logic, the LLR stage and the FIFO; the combining partition
`divrx_comb` is hardened once and placed four times.

![Top-level layout](doc/images/divrx.png)

The picture is release 3.2's top, drawn by `make image-top`.

The specification is [doc/plan.rst](doc/plan.rst), the ports and the order of
events at them are in [doc/interface.rst](doc/interface.rst), and the review
of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is built at `LANES` = 3. Release 3.2 is release 3.1's 150 MHz
speed grade with one RTL change and one flow change. The LLR FIFO clears
`llr_valid` with its read pointer, so a reset of both domains in
`test_mode` offers no word that is not in the FIFO; and the top is routed
twice from its clock tree, the final route aiming the partitions' clock
branch from the probe route's window timed flat on sign-off's extraction,
so that the partitions' registers are clocked within the specification's
0.10 ns of the top's at every corner. The function and the cycle behaviour
at every port with `test_mode` at 0 are release 3.1's
([runs/resets.rst](runs/resets.rst), [runs/clock_v2.rst](runs/clock_v2.rst)).
The testbench stays locked, and the sign-off's list of open items is
[tb/pending](tb/pending). The table gives release 3.2 (source commit
`0fdb2b7`): the partition, whose layout is release 3.0's byte for byte, and
the top laid out again, with the figures of the top's sign-off run with
`--record` in the working build of that commit, the partition's of release
3.1, and the project's own checks from the clean `make signoff` below; the
last column gives release 3.1. Timing is the worst over the five corners
and both modes. [runs/resets.rst](runs/resets.rst), [runs/speed.rst](runs/speed.rst),
[runs/release.rst](runs/release.rst), [runs/power.rst](runs/power.rst),
[runs/read_out_gap.rst](runs/read_out_gap.rst), [runs/trunks.rst](runs/trunks.rst),
[runs/clock_v2.rst](runs/clock_v2.rst) and [runs/spares.rst](runs/spares.rst)
describe the runs.

| Target | Limit | `divrx_comb` | `divrx` | Release 3.1 (partition / top) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (30 checks in the clean `make signoff`) | PASS (31 checks in the clean `make signoff`) | PASS (30 / 31 checks) |
| Core clock period | 6.666 ns | 6.666 ns | 6.666 ns | 6.666 ns |
| Setup slack, slow aged | >= 0 ns | +0.224 ns | +0.337 ns; flat timing +0.337 ns | +0.224 / +0.476 ns; flat +0.421 ns |
| Hold slack, every corner | >= 0 ns | +0.038 ns (fast) | +0.074 ns (fast); flat timing +0.038 ns (fast) | +0.038 / +0.078 ns; flat +0.038 ns |
| Partition registers against the top's, flat | within 0.10 ns | | -0.026 (slow), -0.028 (slow aged), -0.011 (typical), +0.006 (fast), +0.006 ns (fast aged) | -0.154 to -0.084 ns, outside at slow, slow aged and typical |
| Clock slew at every clock pin | <= 0.5 ns; SRAM clock pins <= 0.25 ns | pass, 0.328 ns; SRAM pins 0.208 ns | pass, 0.260 ns; SRAM pins 0.071 ns | 0.328 / 0.245 ns; SRAM pins 0.208 / 0.245 ns |
| Data slew, capacitance, fanout | Liberty, 0.9 ns, 8 | pass | pass | pass |
| Block power, flat, `workload`, typical | | 7.30 to 7.32 mW a copy | 48.30 mW, 19.05 mW of it the top's own | 48.58 mW (19.33 mW the top's own) |
| Energy per symbol, flat, `workload` | within 10% of release 2.1 (236.9 nJ) | | 242.0 nJ (+2.2%) | 243.4 nJ (+2.8%) |
| Block power, flat, idle and during the memory test | | | not measured for release 3.2 | 11.32 and 84.27 mW |
| Power, sign-off run, typical | | 18.53 mW (`forward` run) | 93.30 mW, each partition at its own run | 18.53 / 93.58 mW |
| Energy of the sign-off run (`workload_energy_nj`) | | 5,451 nJ | 10,299 nJ | 5,451 / 10,330 nJ |
| Clock trunks on their layers at double width | Metal4/Metal5; Metal5/TopMetal1 | 142 nets, pass | 331 nets, pass | 142 / 319 nets, pass |
| Global-route overflow before detailed routing | none | 4 tracks in 4 gcells, open | none | 4 tracks in 4 gcells / none |
| Spare cells | about 2%, every logic cell within the rule | 130 in 10 clusters, worst 228.4 of 250 um | 286 in 22 clusters, worst 428.7 of 500 um | 130 / 286, worst 419.9 um at the top |
| Utilization, cells and macros over core | 52% within half a point | 52.34% | 50.34% (no target) | 52.34% / 50.36% |
| Outline | 1,120,000 um2; 10,560,000 um2, 3,250 um a side | 1,467.36 x 733.32 um (1,076,044 um2) | 3,172.80 x 3,175.20 um (10,074,275 um2) | the same |
| Cells placed; cell area | | 7,938; 155,008 um2 | 17,127; 314,109 um2 | 7,938 / 17,292; 155,008 / 316,230 um2 |
| Cells at synthesis | planned 13,000 and 10,000, corrected | 5,196 | 10,642 of its own | 5,196 / 10,719 |
| Memory test length | | 11,529 cycles | 12,043 cycles (80.3 us) | the same |
| Static IR drop per rail | 1.5% each level | 0.095% | 0.162% (0.234% both levels), each partition at its own run | 0.095% / 0.155% |
| TopMetal2 spacing (wide lines) | 5 um | | pass | pass |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Antennas, kit's deck with diodes counted per layer | no marker | 0 markers | 0 markers | 0 / 0 markers |
| Symbol spacing, full input rate | <= 1,089 cycles | | 709 (`LANES` 1 and 2 in CI: 1,042 and 786); 1,206 behind a group start mark in an open group (not claimed, row V4) | the same |
| Buffer read to partial-sum write | <= 11 edges, fixed | 8 | | 8 |
| Partial-sum read to FIFO write | <= 7 edges, fixed | | 6 | 6 |
| Coverage, lines and branches | >= 90% | 99.15%, 99.29% | 99.53%, 99.15% | the same |
| Mutants, all and control | >= 85%, >= 70% | 90%, 95% | 90%, 95% | the same |
| Scan chains | 8 and 8 + 1 | 8 of 182 | 8 of 1,066 or 1,067, 1 of 66 | the same |

Both levels give SIGNOFF PASS and [tb/pending](tb/pending) is empty.
`make signoff` from a clean checkout of `0fdb2b7` beside the lock, with an
empty build folder, an empty HOME and `THREADS=8`, passed all 12 of its
steps in 5,419 s and built the hand-off (31 files).
It built both levels byte for byte as the working build (partition
`final.def` `325bd1c4...`, top `34a755e9...`, top GDS `5eb4611d...`), gave
both SIGNOFF PASS with `lock` and `record` (partition 30 checks, top 31),
and passed every own check of its `scripts` step (clock slew, trunk
reports, spare maps, TopMetal2 spacing, flat timing with the window within
0.10 ns at every corner, timing with and without aging, the IR summary,
the strict antenna deck and the flat power), the scan flush at both
levels, the memory test's scan unload, both reset checks and latency. The
kit's extra DRC rules passed on the same top GDS with no marker (row X4).
`signoff run --release` was not run for release 3.2.

### Closed

- Stale word during a reset of both domains in `test_mode` (RTL only,
  commit `0db9fe9`): the read-side clear of the overlap cleared the read
  pointer at the first `fec_clk` edge, while `llr_valid` took only the
  synchronously asserted reset copy two edges later and the FEC side's copy
  of the write pointer still showed the old pointer, so `llr_valid` rose
  at the second edge with storage word 0. `llr_valid` now clears with the
  read pointer, so it is 0 from the first edge of the overlap. `make
  reset-test-mode` gains five cases with `llr_ready` at 1 throughout (an
  empty FIFO with either reset first by 3.4 ns and holds of 16 and 200
  `fec_clk` cycles, and words waiting at the assertion). All five fail on
  the release 3.1 RTL at `LANES` 3 and 1, and all 12 cases pass now. The
  write side was traced and needs no change: its registers that read the
  read pointer's copy are held by the sequencer's raw reset and the cleared
  group flag during the overlap. Release 3.2's top holds the change.
- Row X3, the window between the levels' register clocks: the branch to
  the partitions' clock pins was balanced on the global-route estimate with
  a constant aim, and its move to flat timing on sign-off's extraction
  changed sign from one layout to the next (+0.097 ns at slow aged on the
  first 6.666 ns top, -0.074 ns on release 3.1's). The flow's own
  extraction could not show it either: it gives the clock nets 24% more
  capacitance than sign-off's extraction of the same layout (the tools and
  figures are in [tools/README.rst](tools/README.rst)). The top is now
  routed twice from its clock tree (`build/divrx/probe`, then the final
  route): both levels of the probe's layout are extracted as sign-off does
  and timed flat at the slow aged and both fast corners, and
  `scripts/window_aim.py` aims the final route's branch so that the largest
  offset is smallest. The branch's stage count now leaves the partitions at
  the aim or early, for the pin drivers to slow them. Release 3.2's flat
  timing on sign-off's extraction gives -0.026 (slow), -0.028 (slow aged),
  -0.011 (typical), +0.006 (fast) and +0.006 ns (fast aged); release 3.1
  gave -0.154 to -0.084 ns ([runs/clock_v2.rst](runs/clock_v2.rst)).
- Reset of both domains in `test_mode`: the overlap of the resets clears
  both FIFO pointers while both are asserted and starts no handshake, so
  both domains leave reset with the FIFO empty and `llr_valid` stays 0
  until new LLRs are written. `make reset-test-mode` (CI and `make
  signoff`) applies it at `LANES` = 3 and 1 in the seven cases of release
  3.1, which failed in every one on the RTL before that change (64 stale
  words), and the five cases above
  ([runs/resets.rst](runs/resets.rst)).
- The raw resets' removal exceptions rest on the specification's tester
  rule for `test_mode` (Resets): either reset changes only while both clocks
  are stopped, 40 ns or more from any edge, and the 40 ns bound of shift
  brings each change to its registers before the next edge. The constraints'
  reasons and the integration guide's exception table give that rule.
- Release 3.0's speed grade: both levels SIGNOFF PASS at 6.666 ns with the
  bench as locked and no timing exception added. The release 2.1 layouts
  failed at the new period on the equalizer handshake (-0.442 ns), the input
  stage's squares (-0.426 ns), the threshold (-0.119 ns) and the partition's
  weighting (-0.062 ns); the SRAM reads kept +0.80 ns, since every read
  register is clocked behind its own read gate (rows K2 and E1,
  [runs/speed.rst](runs/speed.rst)).
- Row K1: both design descriptions give 6.666 ns, every script that runs a
  bench or turns cycles into time reads the period from them, and the flat
  power run fails on a bench log at another period
  (`tests/test_flat_power.py`).
- Row X1: no stage that changes the layout stops on wall time; two builds
  side by side gave the same `final.def` at both levels.
- Row X2: both trees are built to 0.35 ns and the SRAM clock pins held to
  0.25 ns (release 3.1: worst pin 0.328 ns in the partition, 0.245 ns at the
  top).
- Row X4: the kit's extra DRC rules ran on the release 3.2 top (GDS
  `5eb4611d...`), `drc` PASS in 4,372 s with no marker in the extra rules'
  report or the main decks' ([runs/extra_drc.rst](runs/extra_drc.rst)).
- Release 2.1's power recovery (review rows P1 to P4, G1 to G6): the block's
  flat power on the `workload` run 41.4% below release 2.0's by the same
  script, run, window and corner, with the bench locked, both levels
  SIGNOFF PASS and the gate-level runs passing on the synthesized and final
  netlists at both levels.
- Row W1 at the top (no global-route overflow before detailed routing) and
  row W2 (the routed slew repair stops the stage when it cannot run).
- Row W3: both trunk reports pass from the flow (release 3.0: 142 and 320 trunk nets).
  The top's trunk route no longer keeps a strip beside each buffer SRAM
  free, which it had put on the side away from the pins and which kept a
  trunk from a leaf buffer, and its mirror rounds try the buffers of the
  trunks that crowd a piece; on the release placement round 5 left no trunk
  off its layers.
- Specification, interface, design review (rows R, S, F, A, L, T, U, B, V,
  P, G and W) and the verification plan ([doc/verification.rst](doc/verification.rst)).
- Memory test (rows B1 to B6, V1): one controller per level and a register
  stage beside each of the 20 SRAMs, March C- with a solid and a
  checkerboard background through each port that the function uses, then a
  mask pass; 11,529 cycles in a partition and 12,043 at the top (90.5 us at
  133 MHz). Compare at the functional read registers, with capture flops
  for the buffer SRAMs' bits 15:12 and 31:28; a sticky fail flag per memory
  at a fixed place on scan chain 0; a `sg13g2_buf_8` on each macro's test
  enables; quiet cycles around every change of the test enables, checked by
  the SRAM wrapper's assertion in every bench run.
- Both benches run every mode change of the specification's Memory test
  section in their existing run lists (top) and four new runs (partition),
  with the ports checked on every edge of every run; the fault runs
  (`scripts/bist_faults.py`, CI) fail the test with the right memory's flag
  for each fault class, and `make bist-unload` reads the flags of three
  faulty memories through a scan unload of the stitched final netlists.
- Row V2 traced: the partitions' branch was balanced on wire estimates with
  the platform's via resistance, a tenth of the technology LEF's; the flow
  now balances with the LEF's vias, which removes about 0.04 ns
  ([runs/clock_v2.rst](runs/clock_v2.rst)). What stays is listed under
  Open.
- Row V3: the interface contract says that a mark symbol's configuration
  writes come before the early read-out, as the sequencer sends them.
- Row V4: measured by the top bench's `mark` run (below, under Open).
- Top trunks: the memory test's registers put more of the tree's buffers
  beside the buffer SRAMs, and the trunk route alone took four trunks off
  their layers where a buffer's input pin lay under a trunk, mostly its own
  output. The trunk route now runs in rounds that mirror the buffer at each
  such piece (`scripts/trunk_wiring.py mirror`); on the release layout one
  round mirrored four buffers and left no trunk off its layers, and the
  top's trunk report passes on 227 nets
  ([runs/trunks.rst](runs/trunks.rst), Release 2.0).
- `LANES` = 3, the value that the sizing rule asks for; `LANES` 1 and 2
  stay buildable and run a short workload in CI.
- Both levels placed, clocked, routed, filled and streamed to GDS, with the
  partition's LEF and Liberty for five corners, and both signed off (SIGNOFF
  PASS); spare cells at both levels with their rule; flat timing across the
  hierarchy meets setup and hold at every corner and in both modes.
- Releases 1.2, 1.3, 2.0 and 2.1 stay buildable: `make rebuild-1.2`, `make
  rebuild-1.3`, `make rebuild-2.0` and `make rebuild-2.1` lay them out from
  their release commits' trees and hold each `final.def` to its released
  SHA-256.
- Hand-off views with `make handoff` (below), and the integration guide
  ([doc/integration.rst](doc/integration.rst)), which says how a chip runs
  the memory test and reads its flags.

### Open

- The branch's balance reaches its aim only to the step between the pin
  drivers' sizes, about 0.03 ns: the release 3.2 top's final route kept
  one stage with `sg13g2_buf_4` drivers, 0.017 to 0.020 ns from its aim of
  +0.032 ns on the estimate (tolerance 0.02 ns), and run 34's missed its
  aim by up to 0.017 ns with mixed sizes. The flow measures the window at
  the slow aged and both fast corners; the slow and typical corners lie
  between them and are judged by `make
  flat-timing` alone. The flow times the window in its layout tool, which
  puts the partitions' registers 7 ps later than sign-off's timer on the
  same parasitics ([runs/clock_v2.rst](runs/clock_v2.rst)).
- A group start mark inside an open group makes the symbol behind it take
  1,206 cycles between symbol starts (top bench, `mark` run, `FIGURE
  mark_in_group_cycles`), beyond the 1,089 cycles of the symbol-spacing
  goal. The specification does not claim the goal for this case (review row
  V4); the goal's own figure, 709 cycles, is the workload's.
- The partition's global route keeps 4 tracks of overflow in 4 gcells,
  each 1 track over the adjusted capacity with free tracks beneath it, at
  the west ends of banks 1 and 3 where their read-modify-write data nets
  meet (release 2.1: 1 in 1), which the detailed route clears (review rows W1
  and X5, [runs/speed.rst](runs/speed.rst)). Three changes tried in release
  2.1 left 1 to 24 edges over ([runs/read_out_gap.rst](runs/read_out_gap.rst)).
- The buffer SRAMs read 86 words a symbol more than the function needs: an
  odd beat reads again the word that port B read one beat before (about
  1.6 mW by the access count). Removing it changes the symbol buffer's read
  scheme and `sym_data` outside valid cycles, and is not done.
- The top's draw leaves four survivors, each answered by reason only
  (verification plan, Surviving mutants): in the memory test, a stage's
  hold register stuck at 0, which no functional access meets during a test,
  and a stuck bit of one stage's test data code, which no fault run reaches;
  in function, a bank's `read_valid` without its reset and `complete`
  loaded in every idle cycle, which no input sequence brings to an output.
- The memory test does not test the banks' port B read path, which the
  function never uses, retention, or faults that March C- does not
  sensitize (specification, Memory test). In simulation a compare of read
  data that is unknown (x) does not set a flag; silicon has no such value,
  and no fault run gives one.
- Flat timing reads the partitions' parasitics for the nets that cross into
  a partition, so its hold at partition inputs is pessimistic by about
  0.07 ns (see [runs/top_clock.rst](runs/top_clock.rst)).
- Not run: metal fill and the kit's density rules, which belong to the
  chip's fill run. The kit's extra DRC rules take about an hour on one core
  at the top and are not part of `make signoff`; they were run on the
  release 3.2 top ([runs/extra_drc.rst](runs/extra_drc.rst), row X4 under
  Closed).
- The top's signal route runs its last call, and up to two more where
  violations remain, until each ends by itself: the calls ahead of the last
  leave their last violations to the next call, and the last ones take the
  exact solver, whose search only wall time would bound. On the release 3.1
  top the four calls ahead of it left 91 to 114 violations and the fifth
  cleared them; on earlier layouts of the same netlist, before the nets of
  the SRAM pins beside a violation were freed as well, calls 5 to 7 left 1
  or 2 violations at a buffer SRAM's pin row ([runs/resets.rst](runs/resets.rst)).
- The kit's extra DRC rules on the release 3.0 top left one `M4.d` marker
  (Metal4 area at least 0.144 um2) 1.4 um inside `u_comb1`'s north edge;
  the release 3.2 top's run has none, with the same partition, and the
  cause was not traced ([runs/extra_drc.rst](runs/extra_drc.rst)).
- The partition's hold slack is +0.038 ns at the fast corner (release 2.1:
  +0.060 ns), and the top's +0.078 ns (release 3.0: +0.105 ns), on a scan
  path of the LLR stage; both positive.
- The endpoint dump that groups the timing by class missed the partition's
  worst recovery path (+0.247 ns against the sign-off report's +0.224 ns);
  the record takes the report's figure, and the dump's cause was not traced
  ([runs/speed.rst](runs/speed.rst)).
- The partition keeps its router's route under the trunk rule: its trunk
  wire at the default width stands only at pins, within the 2.0 um
  pin-access allowance, and its trunk report passes.

## Release 3.2

Release 3.2 is the source of commit `0fdb2b7`: release 3.1 with the stale
word of a reset of both domains in `test_mode` mended in RTL and the window
between the levels' register clocks mended in the flow
([runs/resets.rst](runs/resets.rst), [runs/clock_v2.rst](runs/clock_v2.rst),
[runs/release.rst](runs/release.rst)).

- RTL (`rtl/top/divrx_llr_fifo.sv`, commit `0db9fe9`): `llr_valid` clears
  on the read-side clear of the overlap as well as on the read side's reset
  copy. With `test_mode` at 0 the logic is release 3.1's.
- Flow: the top is routed twice from its clock tree, and the final route
  aims the partitions' branch from the probe's window, timed flat on
  sign-off's extraction (`flow/top/window_extract.tcl`,
  `flow/top/window.tcl`, `scripts/window_aim.py`, `make window-top`); the
  branch's stage count leaves the partitions at the aim or early. Two
  mends that the new top needed: the memory test's enable drivers stay
  locked from the clock tree stage on, after that stage's setup repair had
  moved three of them 42 to 60 um from their macros' pins (limit 40 um),
  and each tree cell that drives an SRAM clock pin takes at least size 8,
  after an `sg13g2_inv_1` had left a buffer SRAM's clock pin at 0.272 ns
  (limit 0.25 ns).
- Documents: the specification's Resets and Clocks sections, the
  interface's and the integration guide's Resets sections, the verification
  plan and the design review (rows X2 and X3).
- Layout: the partition's `final.def` is release 3.0's (`325bd1c4...`); the
  top was synthesized and laid out again (`final.def` `34a755e9...`, GDS
  `5eb4611d...`).
- Figures beside release 3.1 (top): setup +0.476 to +0.337 ns, hold +0.078
  to +0.074 ns, flat timing +0.421 to +0.337 ns and +0.038 to +0.038 ns;
  window -0.154..-0.084 to -0.026..+0.006 ns; SRAM clock pins 0.245 to
  0.071 ns; sign-off power 93.58 to 93.30 mW, energy 10,330 to 10,299 nJ;
  cells placed 17,292 to 17,127, cell area 316,230 to 314,109 um2; IR drop
  0.155% to 0.162%; 319 to 331 trunk nets; excepted endpoints 1,402 to
  1,408.
- What was run ([runs/release.rst](runs/release.rst)): four top layouts in
  the working build, the last the release; `signoff run --record` at the
  top (SIGNOFF PASS, 30 checks); `make flat-timing` and the top's own
  layout checks there; the kit's extra DRC rules on the release top; `make
  signoff` from a clean checkout of `0fdb2b7` (12 of 12 steps, above); CI
  at the stop.
  Not run for release 3.2: `signoff run --release`, `make
  exception-endpoints`, `make flat-power-idle` and `make flat-power-bist`.
- Still open: the items that release 3.1 left open but row X3 (above,
  under Open).

## Release 3.1

Release 3.1 is the source of commit `9e2cd11`: release 3.0 with the reset
of both domains in `test_mode` mended and the tester rule for the raw
resets in `test_mode` stated ([runs/resets.rst](runs/resets.rst)).

- RTL (`rtl/top/divrx_resets.sv`): `write_clear` and `read_clear` are also
  asserted while both resets are low with `test_mode` at 1, and the request
  flag and its FEC-side copy are preset only in function, so an overlap in
  `test_mode` clears both pointers and starts no handshake. With
  `test_mode` at 0 the logic is release 3.0's.
- Constraints: the raw resets' bounds and removal exceptions are unchanged;
  their reason in shift is the tester rule of the specification's Resets
  section, which the integration guide's exception table also gives.
- Documents: the specification's Resets and Throughput sections, the
  interface's Resets, Input and buffer and Memory test sections, the
  integration guide's Top ports, Resets, Timing exceptions and Memory test
  sections, and the verification plan.
- Layout: the partition's inputs are unchanged and its `final.def` is
  release 3.0's (`325bd1c4...`); the top was synthesized and laid out again
  (`final.def` `4aca1071...`, GDS `0ed5e026...`). Four flow changes, each
  needed by this top: up to two more signal route calls where the last
  leaves violations; the nets of macro pins beside a violation freed for
  the next call; the slew repair's extraction of the held layout kept
  despite two touching held trunks (a tools hook); and the trunk buffer's
  move window taking its far end, twice the shift.
- Figures beside release 3.0 (top): setup +0.441 to +0.476 ns, hold +0.105
  to +0.078 ns, flat timing +0.421 to +0.421 ns (unchanged, a partition path) and +0.038
  to +0.038 ns; sign-off power 93.43 to 93.58 mW, energy 10,314 to
  10,330 nJ; cells placed 17,485 to 17,292, cell area 316,838 to
  316,230 um2; IR drop 0.160% to 0.155%; 320 to 319 trunk nets; excepted
  endpoints 1,304 to 1,402 (in shift the raw resets now also reach the data pins of the FIFO pointers, their Gray copies and the group flags through the pointer clear of `test_mode`; integration guide, Timing exceptions).
- What was run ([runs/resets.rst](runs/resets.rst)): `make
  reset-test-mode` on the new RTL and on `5bedc31`'s; five top layouts in
  the working build, the last the release; `signoff run --record` at both
  levels (SIGNOFF PASS, 29 and 30 checks); the project's own checks, `make
  exception-endpoints`, `make flat-power-idle` and `make flat-power-bist`
  on the release layouts; `make signoff` from a clean checkout of `9e2cd11`
  (11 of 12 steps, above); `signoff run --release` at both levels (SIGNOFF
  PASS, 30 and 31 checks); CI (`.ci/run`) on clean checkouts of `55b40d9`
  (25 passed, 0 failed, 1,340 s) and of the records commit `98ccff5`
  (25 passed, 0 failed, 1,393 s).
- Still open: the window between the partitions' register clocks and the
  top's (above, under Open), and the items that release 3.0 left open.

## Release 3.0

Release 3.0 is the source of commit `121e408`: the block's 150 MHz speed
grade, `core_clk` at 6.666 ns at the slow aged corner with release 2.1's
derates, uncertainties, budgets in nanoseconds, trunk rule, corners and
modes. The function and the cycle behaviour at every port are release
2.1's; release 2.1 stays the 133 MHz product.

- Measurement first ([runs/speed.rst](runs/speed.rst)): the release 2.1
  layouts timed at 6.666 ns by the sign-off's timing alone and by flat
  timing, endpoints grouped by class. Failing: the equalizer handshake
  (`eq_valid` to `u_input.eq_ready`, -0.442 ns), the input stage's squares
  (-0.426 ns, 16 endpoints), the threshold (-0.119 ns) and the partition's
  weighting (-0.062 ns). The SRAM reads kept +0.80 ns (row K2).
- Changes: `eq_ready`'s next value formed from registers for each outcome of
  the inputs (row E1, proven equal to release 2.1's module); synthesis and
  layout at the new period; setup repair on the partition's global routes;
  both trees built to 0.35 ns (row X2); the partitions' branch aimed
  0.08 ns early (row X3); the partition's core sized from growth measured at
  6.666 ns; a trunk buffer moved along its row where mirroring leaves no
  choice; signal route calls bounded by iterations, not wall time (row X1).
  No timing exception was added.
- Figures beside release 2.1: setup +0.408 to +0.224 ns and +0.411 to
  +0.441 ns, flat +0.421 ns; hold +0.060 to +0.038 ns and +0.115 to
  +0.105 ns; flat block power 41.93 to 48.44 mW (+15.5% against the period
  ratio of 12.8%), energy per symbol 236.9 to 242.7 nJ (+2.4%), idle 8.99
  to 11.14 mW and during the memory test 73.59 to 84.17 mW; sign-off
  power 16.10 to 18.53 mW and 81.60 to 93.43 mW, energy 5,342 to 5,451 nJ
  and 10,157 to 10,314 nJ; cells placed 7,583 to 7,938 and 16,985 to
  17,485, cell area 150,735 to 155,008 um2 and 313,621 to 316,838 um2,
  utilization 52.48% to 52.34% and 50.37%.
- `make rebuild-2.1` rebuilds both release 2.1 layouts from commit
  `a907e67`'s tree and holds each `final.def` to its released SHA-256; it
  passed alone on a quiet machine in 348 s at 8 threads.
- What was run ([runs/release.rst](runs/release.rst)): `make signoff` from
  a clean checkout of `71b9be0`, 10 of 11 steps, and `make handoff` there
  with `121e408`'s read-back script (above); `signoff run signoff/NAME.toml --release` on both levels in the
  clean build of `71b9be0`, SIGNOFF PASS at both (30 and 31 checks, `record`
  included, 597 and 1,100 s), whose sign-off inputs are `121e408`'s; both
  levels' whole sign-off with `--record` in the working build; the release
  2.1 layouts timed at 6.666 ns; `make flat-power-idle` and `make
  flat-power-bist` on the working build's layouts, the same files; the kit's
  extra DRC rules on the top; `make rebuild-2.1`; CI (`.ci/run`) on clean
  checkouts of `71b9be0` and of the records commit `e380fe5` with an empty
  HOME, 24 passed and 0 failed each (25 and 31 minutes).
- Still open: the partition's 4 tracks of global-route overflow in 4 gcells
  (row X5), the buffer SRAMs' 86 surplus reads a symbol, the symbol behind a
  group start mark inside an open group (1,206 cycles), metal fill and
  density, and the other items under Open.

## Release 2.1

Release 2.1 is the source of commit `a907e67`: power recovery at the same
targets, with the testbench locked. The function, the ports, both fixed
latencies, the symbol spacing, the floorplans, the trunk rule, the corners
and the modes are release 2.0's. Its partition is the first 2.1 build's
(source `bed1b72`) byte for byte; its top was laid out again from the same
placement with the trunk route corrected (row W3), after the first build's
top failed its trunk report.

- Measurement first ([runs/power.rst](runs/power.rst), Release 2.0
  breakdown): both levels' sign-off power by unit and register group,
  SRAM accesses a symbol against the function's least, SRAM power by access
  count beside the timer's (which weighs the enables as independent, so it
  gives about half), clock-gate coverage (18.3% and 42.4% of the flip-flops)
  and the clock tree's share. The block's flat power on the top's
  `workload` run (`make flat-power`, review row P3) is 71.49 mW for release
  2.0, against the top's sign-off figure of 110.15 mW with each partition
  typed at 21.58 mW. The top's sign-off now counts each partition at its own
  run.
- Changes (review rows G1 to G6, each with its measured cut over the block,
  `make power-cut`): the memory test clocked only while it runs, with the
  arming, phase and start registers on the free clock (P1, 4.24 mW); the
  read-modify-write stages gated by their valids (10.61 mW); the read
  registers beside every SRAM loaded on the port's actual read, functional
  or test (P4, 1.86 mW in the banks); the partition's other groups (3.13
  mW); the top's input, read-out, clip, LLR, sequencer and threshold
  registers (3.65 mW); the clock tree built again on the gated design with
  each gate in the middle of its registers (5.23 mW). Gates of registers
  with a reset are held open through the reset (P2), and every gate has
  `scan_en` on its test enable.
- Figures beside release 2.0: flat block power 71.49 to 41.93 mW (-41.4%;
  the top's own 23.70 to 17.07 mW, each partition 11.95 to 6.21 mW); idle
  51.28 to 8.99 mW and during the memory test 106.82 to 73.59 mW; sign-off
  power 21.48 to 16.10 mW and 110.15 to 81.60 mW, energy 7,128 to 5,342 nJ
  and 13,712 to 10,157 nJ; setup +0.528 to +0.408 ns and +0.483 to +0.411
  ns (the partition's 120 ps loss is its reset input's recovery path, the
  top's 72 ps its gated input registers and, in the release, the input
  `eq_valid`'s budget, both explained in
  [runs/release.rst](runs/release.rst)); hold +0.015 to +0.060 ns and
  +0.110 to +0.115 ns; utilization 52.22% to 52.48%.
- Rows W1 and W2 ([runs/read_out_gap.rst](runs/read_out_gap.rst)): the top
  routes every net again after its repairs, keeps the nets that join
  several pins of one SRAM above Metal2 and cuts Metal2 and Metal4 less, and
  its global routes have no overflow before detailed routing (release 2.0:
  20 and 90 tracks); the partition keeps its channel mouths free of
  placement and routes again after its repairs, 1 track in 1 gcell left
  (the gated design's first layout: 10). The routed slew repair now stops
  the stage when it cannot run.
- Row W3 ([runs/trunks.rst](runs/trunks.rst)): the top's trunk route
  alone left 2 trunk nets off their layers after its rounds on the first
  build, and the signal route then drew them partly narrow (3 faults). Its
  keepout beside each buffer SRAM's pin edge found the edge by joined pins,
  which the trunk nets' own layout lacks, and stood on the far side over a
  leaf buffer; it is removed, and the mirror rounds now try the buffers of
  the trunks that crowd a piece. Both trunk reports pass.
- `make rebuild-2.0` rebuilds both release 2.0 layouts from commit
  `3d9a767`'s tree and holds each `final.def` to its released SHA-256: it
  passed in 218 s on this release's machine, both hashes as released.
- What was run ([runs/release.rst](runs/release.rst)): `make signoff`
  from a clean checkout of `a907e67`, 11 of 11 steps in 5,332 s (above);
  the top's whole sign-off with `--record` in that build; `signoff run
  signoff/NAME.toml --release` on both levels there, SIGNOFF PASS at both (30 and 31 checks, `record`
  included);
  `make flat-power-idle` and `make flat-power-bist` there; `make
  rebuild-2.0`, PASS in 218 s; CI (`.ci/run`) on a clean checkout of
  `a9dd69d` with an empty HOME, 23 steps passed and 0 failed in 26 minutes
  (the later commits change records only). The first build's runs
  (the clean run of `a46f717`, its release runs, the breakdown and `make
  power-cut`) are recorded beside them; the cuts of row G1 to G6 were not
  measured again on the release's top.
- Still open: the partition's 1 track of global-route overflow, the signal
  route's wall-time limit (a layout that reaches it depends on the machine's
  load), the buffer SRAMs' 86 surplus reads a symbol, the partitions' clock
  offset (row V2, now +0.123 ns at slow aged), the symbol behind a group
  start mark inside an open group (1,206 cycles), metal fill and density,
  and the other items under Open.

## Release 2.0

Release 2.0 is the source of commit `3d9a767`: the memory test at both
levels and both levels laid out again. It replaces a first build from commit
`6d674aa`, whose top failed its trunk report on one net; the partition is
the same byte for byte, the top differs in four mirrored tree buffers and in
its routes.

- Memory test (specification, Memory test; review rows B1 to B6): ports
  `bist_start`, `bist_done` and `bist_fail` at both levels on the north
  edges; one controller per level and a register stage beside each of the 20
  SRAMs; March C- (solid and checkerboard) through each port that the
  function uses, then a mask pass; compare at the functional read registers
  with capture flops for the buffer SRAMs' bits 15:12 and 31:28; a sticky
  fail flag per memory at a fixed place on chain 0; a `sg13g2_buf_8` on each
  macro's test enables; the function held from the start until a core reset.
  540 cells in each partition and 832 at the top at the first synthesis
  (estimates about 900 and 1,100). 11,529 cycles in a partition, 12,043 at
  the top (90.5 us at 133 MHz). RTL frozen at `cd49f6a` (row V1).
- Benches: the partition bench gains four runs (pass, start in every state
  of the function, resets, `scan_en` and `test_mode`), the top bench a
  memory-test phase in each of its twelve runs, and both check the ports on
  every edge; `FIGURE bist_cycles` 11,529 and 12,043, `FIGURE
  mark_in_group_cycles` 1,206 (row V4). `scripts/bist_faults.py` (CI) fails
  the test with the right memory's flag for a bit stuck at 0 and 1, a bit
  that cannot rise or fall, coupling faults, two addresses to one word, an
  ignored mask bit, a port B double write, a read fault on one port only and
  a stuck bit 13 of a buffer SRAM; `make bist-unload` reads three faulty
  memories' flags through a scan unload of the stitched final netlists.
  Mutants 93.3% / 100% (partition) and 90% / 95% (top), coverage 99.1% /
  99.2% and 99.75% / 99.69%; every survivor is answered in the
  verification plan.
- Layout: the partition's outline follows the cells at 52.22%
  (1,459.68 x 729.54 um), the top stays 3,157.92 x 3,160.08 um with a read-out
  gap of 100 um (80 um before); the top's three `bist_*` registers stand
  beside their pins (row B3). The trunk flow keeps the tree's buffers out of
  the SRAMs' pin-edge strips, halos, strap bands and the spine's corridor,
  and the buffer SRAMs' port B test data pins take buffers of their own,
  which cleared 14 Metal2 notches of the kit's deck. A slew repair on the
  routed signal nets is part of the signal route. The trunk route runs in
  rounds that mirror a tree buffer wherever a trunk leaves its layers at
  the buffer's input pin (four buffers on the release layout), and the top's
  trunk report passes on 227 nets.
- Row V2: the partitions' clock branch is balanced with the technology
  LEF's via resistance; the partitions' registers are clocked 0.097 ns ahead
  of the top's at slow aged (release 1.3: 0.130 ns), the rest traced to the
  estimate and the view and left open ([runs/clock_v2.rst](runs/clock_v2.rst)).
- Row V3: the interface contract now says that a mark symbol's
  configuration writes come before the early read-out.
- Figures beside release 1.3 (partition / top): setup +0.577 to +0.528 ns
  and +0.271 to +0.483 ns; hold +0.055 to +0.015 ns and +0.076 to +0.110 ns
  (no loss over 50 ps; [runs/release.rst](runs/release.rst)); power 20.31
  to 21.48 mW and 102.75 to 110.15 mW; IR drop 0.071% to 0.075% and 0.213%
  to 0.195% (0.278% to 0.257% over both levels); utilization 52.19% to
  52.22%; outlines 1,042,770 to 1,064,895 um2 and 9,789,138 to 9,979,318
  um2.
- `make rebuild-1.3` rebuilds both release 1.3 layouts from commit
  `c91bd9b`'s tree and holds each `final.def` to its released SHA-256:
  `make rebuild-1.3` at the release commit passed in 88 s, both hashes as released.
- What was run ([runs/release.rst](runs/release.rst)): `signoff run
  signoff/divrx_comb.toml --release` SIGNOFF PASS (30 checks, `record`
  included); `signoff run signoff/divrx.toml --release` SIGNOFF PASS (31
  checks, `record` included); `make signoff` from a clean checkout of
  `3d9a767`, 11 of 11 steps in 2,768 s (above); `make
  rebuild-1.3` passed; the kit's extra DRC rules on the release top passed
  with no marker in 2,926 s (on the first build's top: 4,484 s;
  [runs/extra_drc.rst](runs/extra_drc.rst)).
  CI (`.ci/run`) on a clean checkout of `86594f8`, whose sources are
  `3d9a767`'s, with an empty HOME: 23 steps passed and 0 failed, in 13
  minutes.
- Still open: the symbol behind a group start mark inside an open group
  (1,206 cycles), the crowded read-out gap, the partitions' clock offset
  (row V2, -0.097 ns), metal fill and density, and the other items above.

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
2, the buffer-window check, the memory test against SRAM faults at both
levels (`scripts/bist_faults.py`), the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the partition's flow through placement with its
floorplan and scan check and an equivalence proof of the placed netlist, the
early sign-off of both levels, and the reset simulations (from an unknown
state, and of both domains in `test_mode`) and the latency simulation. It ends
with a line `N passed, N failed`. `make signoff` rebuilds both levels of the
current release from the committed files to GDS, runs the whole sign-off on
each and then the project's own checks (clock slew at every clock pin, trunk
reports, spare maps, TopMetal2 spacing, flat timing, timing with and without
the aging derate, IR summary, the stricter antenna deck, the block's flat
power on the `workload` run, scan flush, the memory test with a scan unload
of its flags, both reset checks and latency), and ends with `make handoff`. `make
rebuild-1.2` rebuilds release 1.1's top and release 1.2's ECO top from the
tree of commit `71c78ba`, `make rebuild-1.3` both levels of release 1.3 from
commit `c91bd9b`'s tree, `make rebuild-2.0` both levels of release 2.0
from commit `3d9a767`'s and `make rebuild-2.1` both levels of release 2.1,
the 133 MHz product, from commit `a907e67`'s, each held to its released
`final.def` SHA-256; they need the repository's history and are not part of
`make signoff`. Release 2.1's top has a wall-time limit in its signal
route, so run `make rebuild-2.1` alone on a quiet machine. `make
pin-edge-congestion-LEVEL` gives the global routes' use of the tracks along
the SRAM pin edges. `make power-breakdown-LEVEL`, `make power-cut
CUT_FROM=BUILD`, `make flat-power-idle` and `make flat-power-bist` give the
power breakdown of a sign-off run, the flat power's cut by register group
from an earlier build, and the flat power with the function idle and during
the memory test ([runs/power.rst](runs/power.rst)).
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
