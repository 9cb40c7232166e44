Release runs
============

Release 3.2
-----------

Release 3.2 is the source of commit ``0fdb2b7``: release 3.1 with
``llr_valid`` cleared on the read-side clear of a reset of both domains in
``test_mode`` (commit ``0db9fe9``, ``runs/resets.rst``), and the top routed
twice from its clock tree so that the final route aims the partitions'
branch from the probe's flat window (``runs/clock_v2.rst``, Release 3.2
top). The partition is release 3.0's layout byte for byte (``final.def``
``325bd1c4...``); its sign-off run of release 3.1 stands.

The top was laid out five times in the working build (runs 31, 32, 34 and
36 of ``runs/runs.csv``, and the layout check of run 34 in a clean
checkout):

- Run 31, the flow of ``ba6f6bc`` with the stage count rounded to the
  nearest: window +0.043 to +0.047 ns in the flow's measure, not signed off.
- Run 32, the stage count leaving the partitions at the aim or early:
  SIGNOFF PASS with ``--record`` (run 33) and flat timing -0.058 to
  +0.003 ns, but the clean ``make signoff`` of ``1ec6c44`` failed the top's
  floorplan check: the clock tree stage's setup repair had moved three of
  the memory test's enable drivers 42 to 60 um from their macros' pins
  (limit 40 um). That run was stopped in the top's sign-off step.
- Run 34, the enable drivers locked from the clock tree stage on: SIGNOFF
  PASS with ``--record`` (run 35), flat timing -0.032 to +0.001 ns, but
  ``make check-clock-slew-divrx`` failed: ``u_readout1``'s SRAM clock net,
  driven by an ``sg13g2_inv_1``, reached 0.272 ns at the slow aged corner
  against the specification's 0.25 ns. The clean ``make signoff`` of
  ``37b09be`` was stopped once the same check had failed in the working
  build.
- Run 36, each tree cell that drives an SRAM clock pin at size 8 or more
  (three resized): the release layout (``final.def`` ``34a755e9...``, GDS
  ``5eb4611d...``).

What was run on the release top (run 36) in the working build:

- ``signoff run signoff/divrx.toml --record`` with an ``--out`` of its own:
  SIGNOFF PASS, 30 checks (``record`` does not apply in the run that writes
  it), the top's figures written to ``runs/signoff.csv`` and committed as
  ``0fdb2b7``.
- ``make flat-timing`` on sign-off's extraction: PASS, setup +0.337 ns
  (slow aged), hold +0.038 ns (fast, a partition path), window -0.026 ns
  (slow), -0.028 ns (slow aged), -0.011 ns (typical), +0.006 ns (fast) and
  +0.006 ns (fast aged).
- ``make check-clock-slew-divrx`` (worst 0.260 ns, SRAM clock pins
  0.071 ns), ``make trunk-report-divrx`` (331 nets), ``make
  spare-map-divrx`` (286 spares, worst 428.7 of 500 um), ``make
  tm2-spacing`` and ``make strict-antenna-divrx`` (0 markers): PASS.
- ``make signoff`` from a clean checkout of ``0fdb2b7`` beside the lock,
  with an empty build folder, an empty HOME and ``THREADS=8``: all 12 steps
  passed in 5,419 s. It rebuilt the partition (``325bd1c4...``) and the top
  (``final.def`` ``34a755e9...``, GDS ``5eb4611d...``) byte for byte, gave
  SIGNOFF PASS with ``lock`` and ``record`` at both levels (30 and 31
  checks), passed every own check (flat timing's window -0.026 to
  +0.006 ns, IR 0.234% over both levels, flat power 48.30 mW, 242.0 nJ a
  symbol, 2.2% over release 2.1's), the scan flushes, the memory test's
  scan unload, both reset checks and latency, and built the hand-off (31
  files).
- The kit's extra DRC rules on the release top: PASS, no marker
  (``runs/extra_drc.rst``).
- Not run for release 3.2: ``signoff run --release``, ``make
  exception-endpoints``, ``make flat-power-idle`` and ``make
  flat-power-bist``.

Release 3.1
-----------

Release 3.1 is the source of commit ``9e2cd11``: release 3.0 with the reset
of both domains in ``test_mode`` mended and the tester rule for the raw
resets in ``test_mode`` stated. Its runs, figures and the one own check
that fails (the window between the levels' register clocks) are in
``runs/resets.rst``.

Release 3.0
-----------

Release 3.0 is the source of commit ``121e408``: the 150 MHz speed grade,
``core_clk`` at 6.666 ns at the same slow aged corner (specification, Speed
grade; review rows K1, K2, X1 to X5, E1; ``runs/speed.rst``). The function,
the ports, the cycle behaviour at every port, the trunk rule, the corners and
the modes are release 2.1's. Release 2.1 stays the 133 MHz product.

Release 3.0 against release 2.1, from the whole sign-off runs
(``runs/signoff.csv``), the flat power runs and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``divrx_comb`` 2.1
     - ``divrx_comb`` 3.0
     - ``divrx`` 2.1
     - ``divrx`` 3.0
   * - Period
     - 7.518 ns
     - 6.666 ns
     - 7.518 ns
     - 6.666 ns
   * - Setup slack, slow aged
     - +0.408 ns
     - +0.224 ns
     - +0.411 ns
     - +0.441 ns (flat +0.421)
   * - Hold slack, fast
     - +0.060 ns
     - +0.038 ns
     - +0.115 ns
     - +0.105 ns (flat +0.038)
   * - Block power, flat, ``workload``, typical
     -
     -
     - 41.93 mW
     - 48.44 mW (+15.5%)
   * - Energy per symbol, flat, ``workload``
     -
     -
     - 236.9 nJ
     - 242.7 nJ (+2.4%)
   * - Block power, flat, idle and memory test
     -
     -
     - 8.99, 73.59 mW
     - 11.14 (+23.9%), 84.17 mW (+14.4%)
   * - Sign-off power (``power_mw``), typical
     - 16.10 mW
     - 18.53 mW
     - 81.60 mW
     - 93.43 mW
   * - Sign-off ``workload_energy_nj``
     - 5,342 nJ
     - 5,451 nJ
     - 10,157 nJ
     - 10,314 nJ
   * - Clock power in the sign-off run
     - 1.65 mW
     - 2.16 mW
     - 3.81 mW
     - 4.22 mW
   * - Cells placed
     - 7,583
     - 7,938
     - 16,985
     - 17,485
   * - Cell area, utilization
     - 150,735 um2, 52.48%
     - 155,008 um2, 52.34%
     - 313,621 um2, 50.37%
     - 316,838 um2, 50.37%
   * - Outline
     - 1,459.68 x 729.54 um
     - 1,467.36 x 733.32 um
     - 3,157.92 x 3,160.08 um
     - 3,172.80 x 3,175.20 um
   * - Clock slew, worst pin; SRAM clock pins
     - 0.479 ns
     - 0.328 ns; 0.208 ns
     - 0.237 ns
     - 0.229 ns; 0.186 ns
   * - Partitions' registers against the top's, flat
     -
     -
     - +0.123 to +0.014 ns
     - +0.001 to +0.055 ns
   * - Trunk nets, all on their layers
     - 113
     - 142
     - 311
     - 320
   * - IR drop, worst rail
     - 0.066%
     - 0.095%
     - 0.130%
     - 0.160%
   * - Global-route overflow before detailed routing
     - 1 track, 1 gcell
     - 4 tracks, 4 gcells
     - none
     - none

What was run:

- ``make signoff`` from a clean checkout of ``71b9be0`` (the commit that
  recorded both levels' sign-off figures), with an empty build folder and an
  empty HOME: 10 of 11 steps passed in 5,327 s. Both sign-off runs gave
  SIGNOFF PASS with ``lock`` and ``record`` (partition 30 checks, 663 s; top
  31, 1,369 s), and every own check passed, but ``make handoff`` stopped at
  the constraint read-back, whose session sources the flow's constraint
  reader without the flow's settings: ``can't read "::clock_slew_target"``.
  Commit ``121e408`` gives the read-back the constraints' own 0.5 ns and
  changes nothing else that a layout or a sign-off run reads.
- ``make handoff`` in that build with ``121e408``'s
  ``flow/handoff_sdc_check.tcl`` in place: PASS, 31 files in
  ``build/handoff`` (the manifest names ``71b9be0-dirty``). The hand-off
  timing table gives setup +0.224 and +0.441 ns aged (+0.355 and +0.788 ns
  fresh), hold +0.038 and +0.105 ns, flat +0.421 and +0.038 ns.
- ``make signoff`` from a clean checkout of ``121e408``, started after the
  fix: the partition's layout (34 s), its sign-off (SIGNOFF PASS, 30
  checks, 749 s), the top's layout (767 s) and its sign-off (SIGNOFF PASS,
  31 checks, 1,709 s beside a CI run) passed, with both ``final.def`` files
  as below. Its own checks and ``make handoff`` had not ended when this
  record was written, so the run is not counted as a whole.
- ``signoff run signoff/divrx_comb.toml --release`` and then
  ``signoff/divrx.toml --release`` in the clean build of ``71b9be0``, with
  their own ``--out``: SIGNOFF PASS at both (30 checks in 597 s, 31 in
  1,100 s, ``lock`` and ``record`` included). ``git diff 71b9be0 121e408``
  touches ``flow/handoff_sdc_check.tcl`` and records only, none of which a
  sign-off run reads.
- Both levels' whole sign-off with ``--record`` in the working build, on the
  same layouts: SIGNOFF PASS (29 and 30 checks, ``record`` written).
- ``make rebuild-2.1`` alone on a quiet machine at the start of the work, 8
  threads: PASS in 348 s, both release 2.1 hashes (``02a60a94...`` and
  ``40f22c5e...``).
- CI (``.ci/run``) on a clean checkout of ``71b9be0`` with an empty HOME: 24
  passed, 0 failed in 1,483 s; on the records commit ``e380fe5``, after the
  hand-off fix: 24 passed, 0 failed in 1,852 s, beside the clean run of
  ``121e408``. The later commits change records only.
- The kit's extra DRC rules on the top (``runs/extra_drc.rst``): ``drc``
  PASS in 6,404 s, one ``M4.d`` marker in the extra report, open.

Full SHA-256 of the release files, the same in the working build, the two
clean builds of ``71b9be0`` (the ``make signoff`` and a layout build beside
it) and, for both ``final.def`` files, the clean build of ``121e408``:

.. code-block:: text

   divrx_comb final.def 325bd1c44aa7077e344ea2b57722c6acec38c5af2b15e69dcd79000f082e7553
   divrx_comb final.gds c0d24208642334ab6fb28f7ec674830291f3708096edc2e07c4d178c98161cb0
   divrx      final.def 0279e6bd56b060a37db1fbf0b369f83ee8d72b556c6e6b76707c044a1ca767f4
   divrx      final.gds b6a149271e61c39dd0d3b806cf116313edd6225f0227ac79e55af07f09392dfa

Sign-off excerpts (clean build of ``71b9be0``, release runs):

.. code-block:: text

   divrx_comb  figures: period_ns=6.666 setup_slack_ns=0.22446 hold_slack_ns=0.03795 power_mw=18.526
               SIGNOFF PASS divrx_comb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divrx       figures: period_ns=6.666 setup_slack_ns=0.44135 hold_slack_ns=0.10504 power_mw=93.426
               excepted_endpoints=1304
               SIGNOFF PASS divrx: 31 passed; not applicable: frozen, rebuilt, faults

The top's bounds cover 1,304 endpoints over the modes against release
2.1's 1,298, with the same 12 exceptions: ``make exception-endpoints`` on
both releases lists one more antenna diode on the core reset's nets in
``func`` (15 endpoints against 14) and in ``shift`` (515 against 513), and
the same registers.

Release 2.1
-----------

Release 2.1 is the source of commit ``a907e67``: power recovery at the same
targets, with the testbench locked (specification, Power; review rows P1 to
P4, G1 to G6, W1 to W3). Registers that load on a valid are clocked through
gates in groups at both levels, the memory test is clocked only while it
runs, and the read registers beside every SRAM load on the edge after each
read of their port. The function, the ports, both fixed latencies, the
symbol spacing, the floorplans, the trunk rule, the corners and the modes are
those of release 2.0.

The partition is that of the first 2.1 build (source ``bed1b72``, built from
``a46f717``) byte for byte (``final.def`` ``02a60a94...``). The first
build's top failed its trunk report on 2 of 311 trunk nets; the trunk route
was corrected (review row W3, ``runs/trunks.rst``) and the top laid out
again from the same placement, tree and global route. Its figures are in the
table below; the first build's top, where they differ, stands beside them
in brackets.

Release 2.1 against release 2.0, from the whole sign-off runs
(``runs/signoff.csv``), the flat power run (``make flat-power``) and the
project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``divrx_comb`` 2.0
     - ``divrx_comb`` 2.1
     - ``divrx`` 2.0
     - ``divrx`` 2.1
   * - Block power, flat, ``workload``, typical
     -
     -
     - 71.49 mW
     - 41.93 mW (-41.4%) (41.96)
   * - Flat split: own cells, each partition copy
     - 11.93 to 11.99 mW
     - 6.21 to 6.22 mW
     - 23.70 mW
     - 17.07 mW (17.11)
   * - Sign-off power (``power_mw``), typical
     - 21.48 mW (``forward``)
     - 16.10 mW
     - 110.15 mW (partitions typed at 21.58)
     - 81.60 mW (partitions at 16.10) (81.64)
   * - Sign-off ``workload_energy_nj``
     - 7,128 nJ
     - 5,342 nJ
     - 13,712 nJ
     - 10,157 nJ (10,162)
   * - Setup slack, slow aged
     - +0.528 ns
     - +0.408 ns
     - +0.483 ns
     - +0.411 ns (+0.436)
   * - Hold slack, worst corner
     - +0.015 ns
     - +0.060 ns
     - +0.110 ns
     - +0.115 ns (+0.112)
   * - Static IR drop, worst rail
     - 0.075%
     - 0.066%
     - 0.195%
     - 0.130% (0.144%)
   * - Cells at synthesis, registers
     - 5,056, 1,446
     - 5,176, 1,456
     - 10,293
     - 10,571
   * - Cells placed
     - 7,533
     - 7,583
     - 16,468
     - 16,985
   * - Cell area, utilization
     - 148,008 um2, 52.22%
     - 150,735 um2, 52.48%
     - 309,050 um2, 50.32%
     - 313,621 um2, 50.37%
   * - Global-route overflow before detailed routing
     - none
     - 1 track in 1 gcell
     - 20 tracks in 19 gcells
     - none

The partition's setup slack falls by 120 ps. Its worst path is now the
recovery check from the reset input to ``u_address.lane_valid[2]`` (+0.408
ns), where release 2.0's was a register path into the weighting stage; the
reset input also feeds the configuration gates' enables, which stand in the
middle of their registers, and its tree was buffered for them. The worst
data path is that same input into the active configuration gate (+0.488
ns). No other loss is over 50 ps but the top's setup, which falls by 72 ps
against release 2.0: 47 ps in the first build, whose worst path was the
``u_input`` register pair of release 2.0 (``in_data`` to ``square``, +0.436
ns) with both ends now behind clock gates of their own (row G5), and 25 ps
more in the release. The release's worst path is the input ``eq_valid`` into
``u_input.eq_ready`` (+0.411 ns; first build +0.443 ns), whose budget counts
from the register nearest the mean clock arrival. Routed without the
misplaced keepout, the top's trunks load the tree less (``clkbuf_9_1_0_core_clk``
drives 115 fF where it drove 148 fF), the mean arrival falls from 2.762 to
2.718 ns at the slow aged corner, the nearest register moves from
``u_readout1.u_bist.in_reset`` to one of the LLR FIFO's, and this input's
slack falls by 32 ps; the pair of release 2.0 reads +0.426 ns. The path
detail behind the 32 ps (the two capture clocks) was not compared. The numbers are sign-off's at the slow aged corner, read
from the release run and from a timing-only sign-off run on a rebuild of the
first build's top (``signoff run signoff/divrx.toml --only slack``).

The partition's SRAM accesses stay at the function's least: in the
workload no update meets a write of its word within three cycles
(``merge_forward`` is 0 in every cycle of all 16 banks), so skipping a
forwarded read, which would move the address compare ahead of the read's
enable into the crossbar cycle, saves nothing there and was not built. A
read-out reads every word, because the interface contract delivers all 256
words of each bank, finished or not. The buffer SRAMs still read 86 words a
symbol more than the least, where an odd beat reads again the word that
port B read one beat before; removing that changes the read scheme of the
symbol buffer and ``sym_data`` outside valid cycles, and is left for a
later release (about 1.6 mW by the access count). No long bus is held:
``psum_data`` and ``sym_data`` return to 0 after each word as in release 2.0.

What was run for release 2.1 (``a907e67``):

- ``make signoff`` from a clean checkout of ``a907e67`` beside the lock,
  with an empty build folder and an empty HOME: all 11 steps passed in
  5,332 s. The partition came out as the first build's (``final.def``
  ``02a60a94...``); the top's ``final.def`` is ``40f22c5e...``, as in a
  scratch build of the same flow. Both levels gave SIGNOFF PASS with
  ``lock`` and ``record`` (30 and 31 checks), and every own check passed:
  clock slew (worst 0.479 and 0.237 ns), both trunk reports (113 and 311
  nets, 0 faults), both spare maps, TopMetal2 spacing, flat timing, timing
  with and without aging, the IR summary (0.187% over both levels), the
  strict antenna deck at both levels (0 markers), the flat power (41.93
  mW), the scan flush at both levels, the memory test's scan unload, reset,
  latency and ``make handoff`` (31 files).
- ``signoff run signoff/divrx.toml --record`` in that build, with an
  ``--out`` of its own: SIGNOFF PASS in 1,389 s (30 checks; ``record`` does
  not apply in the run that writes it), the top's figures written to
  ``runs/signoff.csv`` (the partition's row of ``a46f717`` stands, its
  layout being the same).
- ``signoff run signoff/divrx_comb.toml --release`` and ``signoff run
  signoff/divrx.toml --release`` after it, each with an ``--out`` of its
  own: ``divrx_comb`` SIGNOFF PASS in 656 s and ``divrx`` SIGNOFF PASS in
  1,403 s (30 and 31 checks, ``record`` included).
- ``make flat-power-idle`` and ``make flat-power-bist`` in that build.
- ``make rebuild-2.0`` on the same machine: PASS in 218 s, both released
  hashes (top ``e0ff0987...``, partition ``4c42707c...``).
- A timing-only sign-off run of a rebuild of the first build's top (the
  setup comparison above).
- CI (``.ci/run``) on a clean checkout of ``a9dd69d`` with an empty HOME:
  23 passed and 0 failed in 26 minutes, beside the release runs. Its code
  is the release's; the commits after it change records only.

Not run again for the release: ``make power-cut`` and the breakdown runs of
``runs/power.rst``, whose cuts were measured on the first build. Its
partition is the release's, and its top differs only in the trunk route and
the signal route.

Steps of the clean run of ``a907e67`` (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 34 s
   signoff: signoff_divrx_comb passed in 665 s
   signoff: layout_divrx passed in 351 s
   signoff: signoff_divrx passed in 1409 s
   signoff: scripts passed in 2202 s
   signoff: scan_flush_comb passed in 3 s
   signoff: scan_flush_top passed in 16 s
   signoff: bist_unload passed in 30 s
   signoff: reset_xcheck passed in 1 s
   signoff: latency passed in 0 s
   signoff: handoff passed in 621 s
   signoff: failed steps: none
   11 passed, 0 failed

Flat timing of the release's clean run (both netlists and both levels'
sign-off parasitics, ``make flat-timing``), worst slack in ns and the mean
``core_clk`` arrival at the registers:

.. code-block:: none

   corner                 setup   hold    top    partitions
   slow_1p08V_125C        0.617   0.243   2.698  2.813
   slow_1p08V_125C_aged   0.410   0.304   2.880  3.003
   typ_1p20V_25C          1.843   0.149   1.709  1.761
   fast_1p32V_m40C        2.540   0.060   1.160  1.174
   fast_1p32V_m40C_aged   2.458   0.063   1.233  1.247

The partitions' registers are clocked 0.123 ns after the top's at the slow
aged corner and 0.014 ns after at the fast corners (first build: 0.092 ns
and -0.005 ns): with the lighter trunks the mean arrival at the top's own
registers fell by 47 ps at the slow aged corner and that at the partitions'
by 16 ps, and the branch was not balanced again. Flat timing passes with
it.

What was run for the first 2.1 build:

- ``signoff run signoff/divrx_comb.toml --record`` and ``signoff run
  signoff/divrx.toml --record`` on the working build of ``9c96e49``:
  SIGNOFF PASS (29 and 30 checks, ``record`` written), whose figures
  ``runs/signoff.csv`` holds from ``a46f717`` on.
- ``make signoff`` from a clean checkout of ``a46f717`` beside the lock with
  an empty build folder: 10 of 11 steps passed in 3,390 s. Both layouts came
  out byte for byte as the record runs had them (top ``final.def``
  ``44f723e4...``, partition ``02a60a94...``), both levels gave SIGNOFF PASS
  with ``lock`` and ``record`` (30 and 31 checks), and every own check passed
  but the top's trunk report, which finds 3 faults on 2 of 311 trunk nets
  (``clknet_0__00470_``, 14.7 um on TopMetal1 and 3.4 um on Metal5 below
  double width; ``clknet_leaf_15_core_clk``, 5.0 um on Metal4), so the
  ``scripts`` step failed. Release 2.1 is ``bed1b72``, which changes only the
  growth figure of the placement check that CI's flow step reads (the
  release 2.0 figure foresaw 52.60% for a final 52.48%) and a row of
  ``tools/README.rst``; its partition was laid out again to the same
  ``final.def``.
- ``signoff run signoff/divrx_comb.toml --release`` and ``signoff run
  signoff/divrx.toml --release`` in the clean run's build: ``divrx_comb``
  SIGNOFF PASS (30 checks, ``record`` included) in 543 s, ``divrx`` SIGNOFF
  PASS (31 checks, ``record`` included).
- ``make rebuild-2.0``: PASS in 173 s, both released hashes (top
  ``e0ff0987...``, partition ``4c42707c...``).
- The flat power runs of ``runs/power.rst`` (workload, idle, memory test)
  and ``make power-cut``.
- CI (``.ci/run``) on a clean checkout of ``bed1b72`` with an empty HOME:
  23 passed and 0 failed in 17 minutes (the same run on ``a46f717`` failed
  its flow step on the placement check that ``bed1b72`` corrects).

Steps of its clean run of ``a46f717`` (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 13 s
   signoff: signoff_divrx_comb passed in 392 s
   signoff: layout_divrx passed in 384 s
   signoff: signoff_divrx passed in 837 s
   signoff: scripts FAILED in 1363 s
   signoff: scan_flush_comb passed in 2 s
   signoff: scan_flush_top passed in 9 s
   signoff: bist_unload passed in 23 s
   signoff: reset_xcheck passed in 1 s
   signoff: latency passed in 0 s
   signoff: handoff passed in 367 s

The first build's flat timing (both netlists and both levels' sign-off
parasitics, ``make flat-timing``), worst slack in ns and the mean
``core_clk`` arrival at the registers:

.. code-block:: none

   corner                 setup   hold    top    partitions
   slow_1p08V_125C        0.645   0.243   2.742  2.828
   slow_1p08V_125C_aged   0.436   0.304   2.927  3.019
   typ_1p20V_25C          1.864   0.149   1.741  1.770
   fast_1p32V_m40C        2.552   0.060   1.184  1.180
   fast_1p32V_m40C_aged   2.469   0.063   1.259  1.254

The partitions' registers are now clocked up to 0.092 ns after the top's at
the slow corners (release 2.0: 0.097 ns ahead), and flat timing passes with
it. The partition's clock slew rose from 0.287 to 0.479 ns at
``clkbuf_2_1__f_core_clk``, within the 0.5 ns limit; the gated trees load
the tree's upper levels differently. Not run: the kit's extra DRC rules,
metal fill and density.

Release 2.0
-----------

Release 2.0 is the source of commit ``3d9a767``: the memory test at both levels
(specification, Memory test; review rows B1 to B6 and V1), both levels laid
out again, the partitions' clock branch balanced with the technology LEF's
via resistance (row V2, ``runs/clock_v2.rst``), and the top's trunk flow
extended for the test's registers, with rounds that mirror the tree buffers
where the trunk route leaves its layers (``runs/trunks.rst``, Release 2.0).

It replaces the first build of release 2.0 from commit ``6d674aa``, whose
top failed the trunk report on one net. The partition of both builds is the
same byte for byte (``final.def`` ``4c42707c...``); the top differs in four
mirrored tree buffers and in its routes. The figures of the first build stay
below where they differ.

Test logic at the first synthesis (hierarchy kept), against the estimates of
the specification: 540 cells in each partition (controller 165, four stages
of about 94; estimate about 900) and 832 at the top (controller 179, four
stages of about 164, the three pin registers; estimate about 1,100); 155 and
232 flip-flops. The flat synthesis gives 5,060 cells for the partition
(release 1.3: 4,545) and 10,297 for the top (9,433); the sign-off's synthesis
count is 5,056 and 10,293.

Release 2.0 against release 1.3, from the whole sign-off runs (``runs/signoff.csv``)
and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``divrx_comb`` 1.3
     - ``divrx_comb`` 2.0
     - ``divrx`` 1.3
     - ``divrx`` 2.0
   * - Cells placed
     - 7,303
     - 7,533
     - 15,659
     - 16,468
   * - Memory test cells at the first synthesis
     - none
     - 540
     - none
     - 832
   * - Spares (clusters), worst logic cell from a cluster
     - 130 (10), 225.2 um
     - 130 (10), 226.9 um
     - 286 (22), 420.8 um
     - 286 (22), 430.1 um
   * - Cell area, utilization
     - 136,381 um2, 52.19%
     - 148,008 um2, 52.22%
     - 285,587 um2, 50.14%
     - 309,050 um2, 50.32%
   * - Outline
     - 1,444.32 x 721.98 um
     - 1,459.68 x 729.54 um
     - 3,127.68 x 3,129.84 um
     - 3,157.92 x 3,160.08 um
   * - Setup, slow aged
     - +0.577 ns
     - +0.528 ns
     - +0.271 ns
     - +0.483 ns (first build +0.540 ns)
   * - Hold, worst corner
     - +0.055 ns
     - +0.015 ns
     - +0.076 ns
     - +0.110 ns (first build +0.129 ns)
   * - Flat timing, setup / hold
     -
     -
     - +0.271 / +0.061 ns
     - +0.483 / +0.015 ns
   * - Partitions' registers against the top's, flat
     -
     -
     - -0.130 to -0.037 ns
     - -0.097 ns (slow aged) to -0.066 ns (fast), open
   * - Clock slew, worst clock pin
     - 0.207 ns
     - 0.287 ns
     - 0.208 ns
     - 0.225 ns
   * - Static IR drop, worst rail
     - 0.071%
     - 0.075%
     - 0.213% (0.278% both levels)
     - 0.195% (0.257% both levels)
   * - Power, typical, workload
     - 20.31 mW
     - 21.48 mW
     - 102.75 mW
     - 110.15 mW
   * - Trunk report
     - 41 nets, pass
     - 48 nets, pass
     - 243 nets, pass
     - 227 nets, pass (first build 1 fault)

No setup or hold figure falls by more than 50 ps. The partition's setup
moves from +0.577 to +0.528 ns (49 ps) and its hold from +0.055 to
+0.015 ns (40 ps): the test's stages add registers along the bank pin edges,
where the partition's fastest paths into the SRAMs lie, and the worst hold
path is the functional write data into bank 3's ``B_DIN`` at the fast corner (``g_bank[3].u_rmw.write_data[1]``), a path the memory test does not touch: the partition was placed again with the test's cells, and the hold repair meets its margin there. The top gains setup (+0.271 to +0.483 ns) and hold (+0.076 to +0.110 ns). Against the first 2.0 build the top's setup falls by 57 ps: the worst path is the same register pair inside ``u_input`` (``in_data`` to ``square``), whose wires took another way in the new signal route; the tree's mirrored buffers are not on it.

The top's memory-test ports (review row B3), timed in a scratch session of
the flow's timing procedures on the release top's ``final.odb`` and its own
extraction, at the slow aged corner: ``bist_start`` into its pin register
+2.11 ns, ``bist_done`` +2.57 ns and ``bist_fail`` +2.82 ns out, against the
3.4 ns budget; hold +0.28, +0.22 and +0.15 ns at the fast corner (first
build: +2.11, +2.55 and +2.81 ns). Sign-off's slack
check, which passes, includes these paths.

Congestion along the SRAM pin edges (``make pin-edge-congestion-LEVEL``:
the global routes' usage over capacity in the two rows of 7.2 um gcells
outside each pin edge, mean and max, with the flow's capacity cuts counted
as used):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``divrx_comb`` 1.3
     - ``divrx_comb`` 2.0
     - ``divrx`` 1.3
     - ``divrx`` 2.0
   * - Metal2
     - 0.764 / 1.000
     - 0.767 / 1.000
     - 0.931 / 1.067
     - 0.967 / 1.133
   * - Metal3
     - 0.664 / 1.000
     - 0.712 / 1.000
     - 0.518 / 1.000
     - 0.391 / 0.765
   * - Metal4
     - 0.354 / 1.000
     - 0.366 / 1.000
     - 0.696 / 1.000
     - 0.760 / 1.000
   * - Metal5
     - 0.548 / 1.000
     - 0.592 / 1.000
     - 0.295 / 0.647
     - 0.207 / 0.529
   * - Overflow, band / block
     - 0 / 0
     - 0 / 0
     - 1 / 1 track
     - 3 / 20 tracks

The partition's test stages fill its bank channels a little more and leave
no overflow. At the top the vertical layers of the read-out gap, already
full in 1.3, overflow by 20 tracks in 19 gcells after global routing (17 on
Metal2, 3 on Metal4), every one of them in gcell columns 104 to 117 (x = 749
to 842 um), between the buffer SRAMs' pin edges and the partitions; the
detailed route clears them, and the gap is the place to watch. The 2.0
columns were measured on the release layout of ``3d9a767`` and on a rebuild
of the first build ``6d674aa`` (the same global route: the trunk rounds come
after it), which agree; an earlier version of this table gave 0.974 /
1.067, 0.396 / 0.824, 0.794 / 1.067, 0.210 / 0.471 and 12 tracks for the
top, which neither layout reproduces. ``runs/read_out_gap.rst`` gives the
cause and the flow's fix after release 2.0.

Two faults that sign-off found on the way, and their fixes in the flow:

* The kit's deck found 14 Metal2 notches (M2.b) at the buffer SRAMs' pin
  edges: ``A_BIST_DIN[n]`` and ``B_BIST_DIN[n]`` stand 0.25 um apart and the
  test drives both from one net, and the router joined each such pair with
  stubs 0.16 um apart. Each data net's port B pins now take a buffer of
  their own, held through placement (8 nets), so the two pins of a pair are
  on different nets; no net joins them on the release layout. The
  partition's banks have the same pins and passed the deck.
* A detour of the detailed route in the read-out gap left a
  ``sg13g2_nor4_1`` driving 153 um at 0.93 ns against 0.9 ns (0.39 ns on the
  global route). The signal route now times its extracted routes and
  resizes such a driver in place, routing its nets again; on an intermediate
  layout it changed that cell to ``sg13g2_nor4_2`` and sign-off's slew check
  passed. On the release layout the repair ran, found no pin over 0.85 ns
  and resized nothing (``runs/trunks.rst``, Routed slew repair with the
  trunks held), and sign-off's slew check passed (31 of 31 items).

* ``signoff run signoff/divrx_comb.toml --release`` and ``signoff run
  signoff/divrx.toml --release``, one after the other in the build folder of
  the clean run below (``--out build/signoff_release/LEVEL``): SIGNOFF PASS with 30 checks
  (partition) and 31 checks (top), ``record`` within 2% of
  ``runs/signoff.csv`` at both levels (15 and 18 items), whose rows the
  whole runs with ``--record`` on the same layouts wrote.
* ``make signoff`` from a clean checkout of ``3d9a767`` beside the lock, with
  an empty build folder, in one go: 11 of 11 steps passed in 2,768 s (46
  minutes). Both layouts came out byte for byte as the record runs judged
  them (top ``final.def`` ``e0ff0987...``, partition ``4c42707c...``), both
  levels gave SIGNOFF PASS with ``lock`` and ``record`` (30 and 31 checks;
  top setup +0.483 ns, hold +0.110 ns), and every own check passed: both
  trunk reports (48 and 227 nets, 0 faults), both spare maps (worst logic
  cell 226.9 and 430.1 um from a cluster), TopMetal2 spacing, clock slew,
  flat timing (setup +0.483 ns into ``u_input.square``, hold +0.015 ns at
  bank 3's ``B_DIN[1]`` in a partition, fast corner), timing with and without aging,
  the IR summary (0.257% over both levels, VSS), the strict antenna deck
  (0 markers at both levels), the scan flush of both levels, the memory
  test's scan unload, reset, latency and ``make handoff`` (31 files with
  both spare maps).
* ``make rebuild-1.3`` at commit ``3d9a767`` (a checkout with document
  edits only) rebuilt both release 1.3 layouts from ``c91bd9b``'s tree in
  88 s, both ``final.def`` as released (``7e1deecc...`` and
  ``6fc104bd...``).
* The first build of release 2.0 (``6d674aa``) passed the same release
  runs; its clean-checkout ``make signoff`` passed 10 of 11 steps in 4,162 s,
  the own-check step failing on the top's trunk report alone (227 nets,
  1 fault), which the mirroring rounds removed (``runs/trunks.rst``).

Steps of the clean run of ``3d9a767`` (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 15 s
   signoff: signoff_divrx_comb passed in 358 s
   signoff: layout_divrx passed in 109 s
   signoff: signoff_divrx passed in 797 s
   signoff: scripts passed in 1152 s
   signoff: scan_flush_comb passed in 1 s
   signoff: scan_flush_top passed in 7 s
   signoff: bist_unload passed in 12 s
   signoff: reset_xcheck passed in 0 s
   signoff: latency passed in 0 s
   signoff: handoff passed in 317 s
   signoff: failed steps: none
   11 passed, 0 failed

Flat timing in that run (``make flat-timing`` on the sign-off runs'
netlists and parasitics), worst slack in ``func`` and mean ``core_clk``
arrival at the registers:

.. code-block:: none

   corner                 setup   hold    top    partitions
   slow_1p08V_125C        0.915   0.188   2.784  2.691
   slow_1p08V_125C_aged   0.483   0.276   2.971  2.874
   typ_1p20V_25C          2.191   0.161   1.774  1.707
   fast_1p32V_m40C        2.766   0.015   1.218  1.152
   fast_1p32V_m40C_aged   2.699   0.048   1.295  1.225


Release 1.3
-----------

Release 1.3 is the source of commit ``c91bd9b``: both levels laid out again
from the folded RTL with spare cells, on release 1.2's floorplans, and the
top's trunks routed to their rule by the flow (``runs/spares.rst``,
``runs/trunks.rst``). The layouts are those of partition run 7 and top run
10 in ``runs/runs.csv`` (flow of ``41e4ea0``; the commits after it change
tests, documents and the top's partition power figure only).

Release 1.3 against release 1.2, from the whole sign-off runs of both
(``runs/signoff.csv``) and the project's own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``divrx_comb`` 1.2
     - ``divrx_comb`` 1.3
     - ``divrx`` 1.2 (ECO top)
     - ``divrx`` 1.3
   * - Cells placed
     - 7,097
     - 7,303
     - 15,790
     - 15,659
   * - Spares (clusters)
     - none
     - 130 (10)
     - none
     - 286 (22)
   * - Cell area, utilization
     - 133,636 um2, 51.91%
     - 136,381 um2, 52.19%
     - 283,823 um2, 50.13%
     - 285,587 um2, 50.14%
   * - Setup, slow aged
     - +0.578 ns
     - +0.577 ns
     - +0.267 ns
     - +0.271 ns
   * - Hold, worst corner
     - +0.045 ns
     - +0.055 ns
     - +0.103 ns
     - +0.076 ns
   * - Flat timing, setup / hold
     -
     -
     - +0.267 / +0.045 ns
     - +0.271 / +0.061 ns
   * - Partitions' registers against the top's, flat
     -
     -
     - -0.050 to -0.001 ns
     - -0.130 (slow aged) to -0.037 ns (fast)
   * - Clock slew, worst clock pin
     - 0.217 ns
     - 0.207 ns
     - 0.234 ns
     - 0.208 ns
   * - Static IR drop, worst rail
     - 0.069%
     - 0.071%
     - 0.148% (0.217% both levels)
     - 0.213% (0.278% both levels)
   * - Power, typical, workload
     - 20.30 mW
     - 20.31 mW
     - 102.99 mW
     - 102.75 mW
   * - Trunk report
     - 52 nets, pass
     - 41 nets, pass
     - 230 nets, pass after widening
     - 243 nets, pass, no widening

No setup or hold figure moves by more than 50 ps: the largest change is the
top's hold, 27 ps less, still +0.076 ns at the fast corner. The partitions'
registers are now clocked up to 0.130 ns ahead of the top's at the slow
corners, where release 1.2 had 0.050 ns. The branch to the partitions is
balanced on the global routes, before the trunks are routed; where the
offset grows after that was not traced. Flat timing meets setup and hold
at every corner with this offset (+0.271 and +0.061 ns).

* ``signoff run signoff/divrx_comb.toml --release`` gave SIGNOFF PASS with
  30 checks, and ``signoff run signoff/divrx.toml --release`` SIGNOFF PASS
  with 31, ``record`` within 2% of ``runs/signoff.csv`` at both, whose rows
  the whole runs with ``--record`` on the same layouts wrote.
* ``make rebuild-1.2`` from a clean checkout of ``c91bd9b`` rebuilt release
  1.1's top and release 1.2's ECO top from commit ``71c78ba``'s tree in
  559 s, and both ``final.def`` match their released SHA-256
  (``866b198a...`` and ``5fd91e8f...``).
* ``make signoff`` from a clean checkout of ``c91bd9b`` beside the lock,
  with an empty build folder, in one go: 10 of 10 steps passed in 3,308 s
  (55 minutes). Both layouts came out byte for byte as signed off (top
  ``final.def`` ``6fc104bd...``, partition ``7e1deecc...``), both levels
  gave SIGNOFF PASS with ``lock`` and ``record`` (30 and 31 checks), every
  own check passed (trunk reports 41 and 243 nets, spare maps, flat timing,
  IR summary, strict antenna 0 markers, scan flush, reset, latency), and
  ``make handoff`` wrote 31 files with both spare maps.

Steps of the clean run (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 18 s
   signoff: signoff_divrx_comb passed in 380 s
   signoff: layout_divrx passed in 115 s
   signoff: signoff_divrx passed in 810 s
   signoff: scripts passed in 1529 s
   signoff: scan_flush_comb passed in 2 s
   signoff: scan_flush_top passed in 11 s
   signoff: reset_xcheck passed in 0 s
   signoff: latency passed in 1 s
   signoff: handoff passed in 442 s
   10 passed, 0 failed

Verdict lines of the release runs:

.. code-block:: none

   divrx_comb  PASS  equiv        6 of 6 items passed, 18 s
   divrx_comb  PASS  rtl          6 of 6 items passed, 139 s
   divrx_comb  PASS  drc          3 of 3 items passed, 330 s
   divrx_comb  PASS  record       14 of 14 items passed, 0 s
   divrx_comb  SIGNOFF PASS divrx_comb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divrx       PASS  equiv        6 of 6 items passed, 75 s
   divrx       PASS  rtl          7 of 7 items passed, 301 s
   divrx       PASS  lvs          11 of 11 items passed, 558 s
   divrx       PASS  mutants      2 of 2 items passed, 643 s
   divrx       PASS  drc          3 of 3 items passed, 679 s
   divrx       PASS  record       16 of 16 items passed, 0 s
   divrx       SIGNOFF PASS divrx: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.2
-----------

Release 1.2 is the source of commit ``71c78ba``: the partition of run 6,
unchanged, and the top after the functional ECO of ``runs/eco.rst`` on
release 1.1's routed top. The release runs judged the layouts built by the
scripts of ``4be3420``; the commits after it change only the report of the
paths through the ECO's cells.

* ``signoff run signoff/divrx_comb.toml --release`` gave SIGNOFF PASS with
  30 checks, and ``signoff run signoff/divrx_eco.toml --release`` SIGNOFF
  PASS with 32, ``record`` within 2% of ``runs/signoff.csv`` at both, the
  ECO top's figures recorded by a whole run with ``--record`` on the same
  layout.
* ``make signoff`` from a clean checkout of ``71c78ba`` beside the lock, in
  one go: 16 of 16 steps passed in 4,274 s (71 minutes). It rebuilt release
  1.1's top byte for byte (``final.def`` ``866b198a...``), then the ECO top
  byte for byte as signed off (``5fd91e8f...``), gave the partition, release
  1.1's top and the ECO top SIGNOFF PASS with ``lock`` and ``record`` (30,
  31 and 32 checks), passed every own check on both tops and built the
  hand-off from the ECO top. Against release 1.1's clean run, the
  partition's GDS, LEF, netlists and five Liberty views in the hand-off are
  byte for byte the same (SHA-256 in ``MANIFEST.csv``); its SPEF differ in
  their date line and its SDC in the commit of their header.

Steps of the clean run (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 20 s
   signoff: signoff_divrx_comb passed in 304 s
   signoff: layout_divrx passed in 203 s
   signoff: signoff_divrx passed in 752 s
   signoff: scripts passed in 943 s
   signoff: scan_flush_comb passed in 1 s
   signoff: scan_flush_top passed in 7 s
   signoff: reset_xcheck passed in 0 s
   signoff: latency passed in 0 s
   signoff: layout_divrx_eco passed in 261 s
   signoff: signoff_divrx_eco passed in 692 s
   signoff: scripts_eco passed in 812 s
   signoff: scan_flush_eco passed in 7 s
   signoff: reset_xcheck_eco passed in 1 s
   signoff: latency_eco passed in 1 s
   signoff: handoff passed in 270 s
   16 passed, 0 failed

Own checks on the ECO top in that run: clock slew (worst 0.234 ns), trunk
report (230 nets, pin access 79.6 um in all as at release 1.1), TopMetal2
spacing, flat timing (setup +0.267 ns, hold +0.045 ns), aging, IR summary
(0.148% top, 0.217% over both levels), the stricter antenna deck (0
markers), the paths through the ECO's cells (+0.267 ns setup at slow aged,
+0.158 ns hold at fast), scan flush (chain 4 of 954 flops), reset and
latency on the patched sources, all PASS.

Verdict lines of the release runs:

.. code-block:: none

   divrx_comb  PASS  drc          3 of 3 items passed, 344 s
   divrx_comb  PASS  record       14 of 14 items passed, 0 s
   divrx_comb  SIGNOFF PASS divrx_comb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divrx_eco   PASS  equiv        6 of 6 items passed, 22 s
   divrx_eco   PASS  frozen       6 of 6 items passed, 116 s
   divrx_eco   PASS  rtl          6 of 6 items passed, 206 s
   divrx_eco   PASS  drc          3 of 3 items passed, 697 s
   divrx_eco   PASS  mutants      2 of 2 items passed, 745 s
   divrx_eco   PASS  record       16 of 16 items passed, 0 s
   divrx_eco   SIGNOFF PASS divrx_eco: 32 passed; not applicable: rebuilt, faults

Release 1.1
-----------

Release 1.1 is the source of commit ``0ee5ef8``: the layouts of partition
run 6 and top run 9 (scripts of ``6b45754``), with review rows T1 to T5. Two
kinds of run were made.

* ``signoff run signoff/NAME.toml --release`` on both levels, in the working
  build, on those layouts. ``divrx_comb`` gave SIGNOFF PASS with 30 checks
  and ``divrx`` SIGNOFF PASS with 31, ``record`` within 2% of
  ``runs/signoff.csv`` at both. The top now counts each partition at
  20.30 mW (review row T4), so its power reads 102.84 mW against the
  recorded 102.60 mW.
* ``make signoff`` from a clean checkout of ``0ee5ef8`` beside the lock, in
  one go: 10 of 10 steps passed in 2,391 s (40 minutes). It rebuilt both
  layouts, the top's ``final.def`` byte for byte that of top run 9 (SHA-256
  ``866b198a...``) and the partition's that of run 6 (``b6fb2ff3...``), gave
  both levels SIGNOFF PASS with ``lock`` and ``record`` (30 and 31 checks),
  passed every own check and built the hand-off.

Steps of the clean run (``build/signoff_steps``):

.. code-block:: none

   signoff: layout_divrx_comb passed in 16 s
   signoff: signoff_divrx_comb passed in 291 s
   signoff: layout_divrx passed in 189 s
   signoff: signoff_divrx passed in 718 s
   signoff: scripts passed in 920 s
   signoff: scan_flush_comb passed in 1 s
   signoff: scan_flush_top passed in 7 s
   signoff: reset_xcheck passed in 0 s
   signoff: latency passed in 1 s
   signoff: handoff passed in 248 s
   10 passed, 0 failed

Verdict lines of the release runs:

.. code-block:: none

   divrx_comb  PASS  drc          3 of 3 items passed, 344 s
   divrx_comb  PASS  record       14 of 14 items passed, 0 s
   divrx_comb  SIGNOFF PASS divrx_comb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divrx       PASS  drc          3 of 3 items passed, 794 s
   divrx       PASS  record       16 of 16 items passed, 0 s
   divrx       SIGNOFF PASS divrx: 31 passed; not applicable: frozen, rebuilt, faults

Own checks of the clean run: clock slew, both trunk reports (230 and 52
nets; pin access 79.6 um in all at the top, longest piece 1.260 um, and
60.2 um in the partition, longest 1.470 um), TopMetal2 spacing, flat timing
(setup +0.199 ns, hold +0.045 ns), aging, IR summary (0.148% top, 0.069%
partition, 0.217% on VSS over both), the stricter antenna deck (0 markers at
both levels), scan flush, reset and latency, all PASS.

Release 1.0
-----------

Release 1.0 was judged on the layouts of commit ``3d3f5ec``, the sign-off
of ``runs/lanes3.rst`` (partition run 6, top run 8). Two kinds of run were
made.

* ``signoff run signoff/NAME.toml --release`` on both levels, in the working
  build. The partition gave SIGNOFF PASS with 30 checks and the top SIGNOFF
  PASS with 31, ``record`` within 2% of ``runs/signoff.csv`` at both.
* ``make signoff`` from a clean checkout of ``3d3f5ec``, which rebuilt both
  levels from the committed files, ran both whole sign-offs, the own checks
  and ``make handoff``. Both levels gave SIGNOFF PASS (29 and 30 checks,
  ``lock`` not applicable there because the checkout lay outside the
  project's folder), with ``record`` within 2%. Of its ten steps only the own
  checks' step failed, on the top's trunk report alone (22 faults, as in
  ``signoff/pending``), and ``make handoff`` built its 29 files.

Verdict lines of the release runs:

.. code-block:: none

   divrx_comb  PASS  coverage     3 of 3 items passed, 197 s
   divrx_comb  PASS  mutants      2 of 2 items passed, 460 s
   divrx_comb  PASS  record       14 of 14 items passed, 0 s
   divrx_comb  SIGNOFF PASS divrx_comb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   divrx       PASS  coverage     3 of 3 items passed, 797 s
   divrx       PASS  mutants      2 of 2 items passed, 1134 s
   divrx       PASS  record       16 of 16 items passed, 0 s
   divrx       SIGNOFF PASS divrx: 31 passed; not applicable: frozen, rebuilt, faults

Timing of the hand-off (``build/handoff/timing/timing.csv`` of the clean
run, written by ``scripts/handoff_timing.py``), worst slack in ns:

.. code-block:: none

   divrx_comb  func   setup  slow_1p08V_125C          0.719  u_readout.psum_data[28]$_DFF_PN0_/RESET_B
   divrx_comb  func   setup  slow_1p08V_125C_aged     0.578  u_readout.psum_data[28]$_DFF_PN0_/RESET_B
   divrx_comb  func   hold   fast_1p32V_m40C          0.045  g_bank[0].u_rmw.u_bank.u_sram.u_macro/B_DIN[1]
   divrx_comb  func   hold   fast_1p32V_m40C_aged     0.068  g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
   divrx_comb  shift  setup  slow_1p08V_125C         27.712  u_readout.psum_data[28]$_DFF_PN0_/RESET_B
   divrx_comb  shift  setup  slow_1p08V_125C_aged    27.571  u_readout.psum_data[28]$_DFF_PN0_/RESET_B
   divrx_comb  shift  hold   fast_1p32V_m40C          0.064  g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
   divrx_comb  shift  hold   fast_1p32V_m40C_aged     0.068  g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
   divrx       func   setup  slow_1p08V_125C          0.419  u_input.eq_ready$_DFF_PP0_/D
   divrx       func   setup  slow_1p08V_125C_aged     0.200  u_input.eq_ready$_DFF_PP0_/D
   divrx       func   hold   fast_1p32V_m40C          0.094  u_readout3.u_sram.u_macro/B_DIN[1]
   divrx       func   hold   fast_1p32V_m40C_aged     0.128  u_readout3.u_sram.u_macro/B_DIN[1]
   divrx       shift  setup  slow_1p08V_125C         25.836  u_llr_fifo.llr_data[6]$_DFFE_PP_/D
   divrx       shift  setup  slow_1p08V_125C_aged    25.581  u_llr_fifo.llr_data[6]$_DFFE_PP_/D
   divrx       shift  hold   fast_1p32V_m40C          0.129  u_input.pend_weights[59]$_DFF_P_/SCD
   divrx       shift  hold   fast_1p32V_m40C_aged     0.135  u_input.pend_weights[59]$_DFF_P_/SCD
   flat        func   setup  slow_1p08V_125C          0.419  u_input.eq_ready$_DFF_PP0_/D
   flat        func   setup  slow_1p08V_125C_aged     0.200  u_input.eq_ready$_DFF_PP0_/D
   flat        func   hold   fast_1p32V_m40C          0.045  u_comb0/g_bank[0].u_rmw.u_bank.u_sram.u_macro/B_DIN[1]
   flat        func   hold   fast_1p32V_m40C_aged     0.068  u_comb0/g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
   flat        shift  setup  slow_1p08V_125C         25.836  u_llr_fifo.llr_data[6]$_DFFE_PP_/D
   flat        shift  setup  slow_1p08V_125C_aged    25.581  u_llr_fifo.llr_data[6]$_DFFE_PP_/D
   flat        shift  hold   fast_1p32V_m40C          0.064  u_comb0/g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
   flat        shift  hold   fast_1p32V_m40C_aged     0.068  u_comb0/g_bank[2].u_rmw.older_data[14]$_DFF_P_/SCD
