Reset of both domains in test_mode (release 3.1)
================================================

Release 3.1 is release 3.0 with one RTL change and one constraint change,
laid out again at the top. The partition's RTL, constraints and flow inputs
are unchanged, and its layout is release 3.0's, byte for byte.

Cause and fix
-------------

In ``test_mode`` the reset synchronizers pass the raw resets and leave out
the hold of the pointer clear handshake, while every flip-flop of the
handshake took the overlap of the two resets as its asynchronous reset. The
handshake therefore sat at its reset values for the whole overlap, however
long, and ran only after the release, with both domains already out of
reset. ``read_clear`` zeroed ``rd_ptr`` while the FEC side still saw the
old write pointer, ``llr_valid`` rose about six ``fec_clk`` edges after the
release, and the read side delivered 64 stale words until ``rd_ptr``
wrapped.

An overlap in ``test_mode`` now clears both pointers itself: ``write_clear``
and ``read_clear`` are also asserted while both resets are low with
``test_mode`` at 1, so each side clears its pointer on every edge of the
overlap, and the pointer synchronizers take the cleared values before the
release. The request flag and the FEC side's copy of it are preset only in
function, so an overlap in ``test_mode`` starts no handshake, and the flag
is cleared with the pointers. With ``test_mode`` at 0 the logic is the same
as before.

The raw resets' removal exceptions gave the synchronized release as their
reason, which shift does not have. The specification's Resets section now
states the tester rule: in ``test_mode`` either reset changes only while
both clocks are stopped, at least 40 ns after the last edge of either clock
and before the next. The bound of 40 ns from the pins in shift then brings
every change to its registers before the next edge, and no edge comes within
40 ns before a change. The exceptions and their bounds are unchanged. The
shift mode's recovery from ``core_rst_n`` reads +34.1 ns against that
bound (sign-off, slow corner).

``make reset-test-mode`` applies a reset of both domains in ``test_mode`` to
a FIFO that has delivered a whole group, at ``LANES`` = 3 and 1:

.. list-table::
   :header-rows: 1

   * - Case
     - Parent commit's RTL (``5bedc31``)
     - This RTL
   * - held 16 ``fec_clk`` cycles and 2 ns, clocks running
     - pointers 13 at the release, 64 stale words from the seventh
       ``fec_clk`` edge, ``claim_within_fifo`` fired
     - pointers 0, no word before new LLRs, 205 words after
   * - the same, ``test_mode`` back to 0 five core cycles later
     - pointers 13 at the release, 64 stale words at ``LANES`` = 1 (none
       at 3)
     - the same as above
   * - held 34 and 197 cycles, either reset first
     - pointers 13, 64 stale words from the sixth or seventh edge
     - the same as above
   * - both clocks stopped 40 ns around each change
     - pointers 13, 64 stale words from the seventh edge
     - the same as above

The check takes 3 s and runs in CI and in ``make signoff``.
``make reset-xcheck`` passes on the new RTL as before.

Stale word during the overlap
-----------------------------

After release 3.1 a reset of both domains in ``test_mode`` still offered one
stale word while both resets were asserted. The overlap cleared the read
pointer at the first ``fec_clk`` edge, but ``llr_valid`` took only the
synchronously asserted reset copy, two edges later, and the FEC side's copy
of the write pointer still showed the old pointer. At the second edge the
cleared read pointer met the old write pointer, and ``llr_valid`` rose with
storage word 0. ``llr_valid`` now clears with the read pointer
(``rtl/top/divrx_llr_fifo.sv``, commit ``0db9fe9``); in function the clear
comes only while the read side's reset copy is asserted, so nothing changes
there. The write side was traced and needs no change.

``make reset-test-mode`` gained five cases with ``llr_ready`` at 1 from
before the assertion, the resets changed 40 ns from any edge with both
clocks stopped, and ``llr_valid`` watched at every edge and every change
from the assertion to the first new LLR:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 3.1 RTL (``3e3a99e``)
     - This RTL
   * - empty FIFO (pointers 13), ``core_rst_n`` or ``fec_rst_n`` first by
       3.4 ns, held 16 or 200 cycles
     - ``llr_valid`` rises 58.4 ns after the assertion (second edge), one
       stale word (storage word 0) taken at the third edge
     - no ``llr_valid``, 205 words of a new group after the release
   * - 20 words waiting, word 185 shown at the assertion
     - word 185 taken at the first edge, word 186 offered and taken at the
       second, a stale word at the third
     - word 185 taken at the first edge, then no ``llr_valid``

Both ``LANES`` = 3 and 1 print the same. The check takes about 7 s with its
12 cases. ``make reset-xcheck`` passes on the new RTL, and so do sign-off's
bench, coverage and mutants at the top (90% and 95%, the same four
survivors) and its early run on the synthesized netlist (10,650 cells).

Layout of the top
-----------------

The top was synthesized again (10,719 cells of its own, release 3.0:
10,703) and laid out from its floorplan with the release 3.0 flow. Four
runs decided the flow changes below; the fifth is the release layout.

1. The last of the five signal route calls left 7 violations on signal
   nets, all at the pin rows of buffer SRAMs ``u_readout1`` and
   ``u_readout3`` on Metal2 (``A_ADDR[2]`` against the nets that join both
   ports' ``BIST_ADDR`` pins), and the slew repair's extraction refused the
   layout. The flow now runs up to two more calls with the same solver as
   the last (``route_extra_calls``), each on the nets freed beside the
   violations, and stops the stage with its own error if violations on
   signal nets remain. The sixth call left none.
2. The extraction then refused two held trunks that touch
   (``clknet_0__00485_`` and ``clknet_0__00659_``, a 2 nm sliver on
   TopMetal1): each held trunk is widened by the rule's extra spacing on
   both sides, so two trunks at exactly the rule's spacing meet. That one
   extraction now keeps its result despite connection faults (a tools
   hook). The spliced layout is checked whole, as before.
3. The layout then passed its stages and sign-off, but the trunk report
   failed on ``clknet_11_0__f_core_clk``: the trunk route left it off its
   layers for 2.10 um at the input of ``clkbuf_leaf_0_core_clk`` after
   three mirror rounds, the move along the row found no free place in its
   window (10.08 um to one site short of 20.16 um), and the signal route
   then kept 2.5 um of it on Metal4. The window now includes its far end.
   In the next run the buffer moved 20.16 um west in round 5, and no trunk
   stayed off its layers.
4. That run's signal route calls 5 to 7 then left 1, 2 and 1 violations,
   every time on Metal2 just outside the pin row of ``u_readout0``'s SRAM,
   between an ``A_ADDR`` net and a net that joins both ports' ``BIST_ADDR``
   pins, and the stage stopped with its own error. The nets freed beside a
   violation were those it names and those of standard cells within 2 um;
   the SRAM, a block, was left out, so its neighbouring pins' nets kept their
   wires. The pins of a block within the margin now give their nets to the
   next call as well. In the release run the fifth call left no violation
   (the four before it left 91 to 114).

Figures
-------

Release 3.1 beside release 3.0, from the whole sign-off runs with
``--record`` (``runs/signoff.csv``) and the project's own checks on the same
layouts. The partition's figures are release 3.0's, from the same
``final.def``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 3.0
     - Release 3.1
   * - Cells at synthesis, of its own
     - 10,703
     - 10,719
   * - Setup slack, slow aged
     - +0.441 ns
     - +0.476 ns (``u_input`` squares)
   * - Hold slack, fast
     - +0.105 ns
     - +0.078 ns (a scan path into ``u_llr.llr``)
   * - Flat timing, setup and hold
     - +0.421, +0.038 ns
     - +0.421, +0.038 ns
   * - Partitions' registers against the top's, flat
     - +0.001 (slow aged) to +0.055 ns (fast aged)
     - -0.154 (slow), -0.160 (slow aged), -0.108 (typical), -0.084 (fast),
       -0.090 ns (fast aged)
   * - Clock slew, worst pin (slow aged); SRAM clock pins
     - 0.229; 0.186 ns
     - 0.245; 0.245 ns (``u_readout3``'s ``B_CLK``)
   * - Block power, flat, ``workload``
     - 48.44 mW
     - 48.58 mW (19.33 mW the top's own)
   * - Energy per symbol, flat
     - 242.7 nJ
     - 243.4 nJ (release 2.1: 236.9 nJ, +2.8%)
   * - Sign-off power, energy
     - 93.43 mW, 10,314 nJ
     - 93.58 mW, 10,330 nJ
   * - Cells placed, cell area
     - 17,485, 316,838 um2
     - 17,292, 316,230 um2
   * - Trunk nets on their layers
     - 320
     - 319
   * - Spare cells, worst logic cell from a cluster
     - 426.1 um
     - 419.9 um
   * - IR drop, worst rail
     - 0.160%
     - 0.155%
   * - Excepted endpoints (sign-off)
     - 1,304
     - 1,402

The 98 more excepted endpoints come from the pointer clear of
``test_mode``: in shift the raw resets now also reach the data pins of both
FIFO pointers, their Gray copies and the group flags, under the same bounds
and reason (``make exception-endpoints``: 80 endpoints in func, 621 in
shift).

The window between the levels' register clocks is open. The tree step aimed
the partitions' branch 0.08 ns early on its estimate and reached 0.071 to
0.108 ns early there (slow corner); once routed, flat timing reads 0.154 ns
early at the same corner. Release 3.0's branch came out 0.08 ns later than
its estimate instead. The branch is not balanced again on the routed layout,
and the cause of the difference was not traced.

What was run
------------

- ``make reset-test-mode`` on this RTL and on a copy of ``5bedc31``'s RTL
  (above); ``make reset-xcheck``; the sign-off bench, coverage and mutants
  on the top in the working build (90% and 95%; survivors 28, 29, 34 and
  101, each answered in the verification plan).
- Top layouts in the working build: the four runs above, then the release
  layout (``final.def`` ``4aca1071...``, GDS ``0ed5e026...``); the
  partition's layout again with the new tools hook (``325bd1c4...``, as
  release 3.0).
- ``signoff run signoff/divrx_comb.toml --record`` (SIGNOFF PASS, 29
  checks, record written, unchanged) and ``signoff run signoff/divrx.toml
  --record`` (SIGNOFF PASS, 30 checks, record written) on those layouts.
  The layout of run 3 (``final.def`` ``7894a8de...``, whose trunk report
  failed) also passed the top's sign-off (30 checks).
- The project's own checks on the release layouts: clock slew, trunk
  reports (142 and 319 nets), spare maps, TopMetal2 spacing, timing with and
  without aging, IR summary, strict antenna at both levels (0 markers), flat
  power, scan flush at both levels, the memory test's scan unload, reset
  and latency checks: all pass. Flat timing: setup and hold pass, the
  window fails (above).
- CI (``.ci/run``) on clean checkouts with an empty HOME: ``55b40d9``, 25
  passed, 0 failed, 1,340 s; the records commit ``98ccff5``, 25 passed, 0
  failed, 1,393 s.
- ``make signoff`` from a clean checkout of ``9e2cd11`` beside the lock,
  with an empty build folder and an empty HOME: 12 steps in 4,332 s, 11
  passed. Both layouts as in the working build (``325bd1c4...``,
  ``4aca1071...``, GDS ``0ed5e026...``); SIGNOFF PASS with ``lock`` and
  ``record`` at both levels (30 checks in 627 s, 31 in 1,085 s); every own
  check passed but flat timing's window, on which the ``scripts`` step
  failed (1,490 s); ``make handoff`` PASS, 31 files.
- ``signoff run signoff/divrx_comb.toml --release`` and
  ``signoff/divrx.toml --release`` in the working build with their own
  ``--out``: SIGNOFF PASS at both (30 and 31 checks).
- ``make flat-power-idle`` and ``make flat-power-bist``: 11.32 mW and
  84.27 mW (release 3.0: 11.14 and 84.17 mW).
- Not run: the kit's extra DRC rules on the release 3.1 top; the top bench
  on the final netlists beyond the sign-off's gate-level runs.
