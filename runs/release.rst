Release runs
============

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
