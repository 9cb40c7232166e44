DIVRX verification plan
=======================

DIVRX is verified at its two levels by simulation of the RTL against a
reference model. The top bench ``tb/divrx_tb.sv`` drives the ports of
``divrx`` and checks every FIFO word against the model in
``tb/divrx_tb_pkg.sv``, which follows the DIVRX specification. It is the own
bench of the top, and it reaches the four partitions as ``dut.u_comb0`` to
``dut.u_comb3``. The partition bench ``tb/divrx_comb_tb.sv`` drives
``divrx_comb`` at its own ports, also with traffic that the top never sends
(updates of one word 1 to 3 cycles apart, lone ``sym_first``, copy counts at
their limit), and it is the partition's own bench, in
``designs/divrx_comb.json``.

Top bench
---------

Every run starts with both resets asserted together. It ends once every
expected word has arrived, and fails if ``llr_valid`` is still 1 400 cycles
later. The run list is ``bench.plusargs`` in ``designs/divrx.json``,
twelve runs, which is as many as the sign-off command takes. The cases of the
closing word are therefore parts of one run, ``closing``, and each part can
also be run on its own by its name (``+test=closing_full``, for example).
Release 1.3 folds the closing word and its bench into ``rtl/`` and ``tb/``,
so the bench and the list of release 1.2 are now the bench and list of the
RTL of record; ``closing`` seed 12 stands where release 1.1 ran
``fec_reset`` a second time (seed 11).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What it drives
     - What it checks beyond the common checks
   * - ``workload``, seed 1
     - Patterns 0, 1, 2, 3 and 0 at full rate, with a new clip factor and
       one weight beat before every symbol and impulse noise in every
       third symbol
     - Symbol spacing within 1,089 cycles, printed as ``FIGURE
       symbol_cycles``
   * - ``backpressure``, seed 2
     - Random ``llr_ready`` and gaps in ``eq_valid``, then a whole read-out
       held with 0, 1, 2, 4, 7, 13 and 31 words ahead
     - No word lost or written over, ``llr_valid`` and ``llr_data`` held
       while ``llr_ready`` is 0
   * - ``config``, seed 3
     - Two and three packets before one symbol, a packet inside a symbol,
       a clip factor per symbol, pattern requests inside open groups,
       weights and LLR shift per symbol, every partition but one erased,
       repeated and unknown fields
     - Symbol spacing, as in ``workload``
   * - ``vectors``, seed 4
     - The cases ``basic``, ``patterns``, ``clip_r10``, ``badlen`` and
       ``mark_early`` of ``tests/cases``, each after a core reset, with
       random ``llr_ready``
     - The bench model against the stored words, and the received words
       against both
   * - ``core_reset``, seeds 5 and 10
     - Sixteen core resets: inside a symbol, during a read-out, with the
       FIFO full, while it drains, at fills of 1, 3 and 31 words and inside
       a packet. After each comes a mark, a symbol without a mark, or a mark
       with a one-beat symbol taken at the release.
     - At least 31 words of a full FIFO delivered after the reset, the
       closing word after every group cut after its first word, and at
       least one such group in the run
   * - ``fec_reset``, seed 6
     - Twelve FEC resets: during a read-out, at fills of 1, 3 and 31 words,
       with the read-out stalled, and while a full FIFO drains
     - ``llr_valid`` 0 from the fifth FEC edge of the reset, and every word
       delivered once after the release
   * - ``both_reset``, seeds 7 and 9
     - 24 double resets, together, core first or FEC first, with overlaps of
       0.6, 2, 3, 5, 9 and 45 ns, then each reset alone in ``test_mode``
     - No old word after an overlap of 2 ns or more, and ``llr_valid`` 0
       until the next group is read out
   * - ``mark``, seed 8
     - A symbol discarded for want of a mark, core resets inside and right
       after a group's first symbol, marks inside open groups, symbols of
       the wrong length, one-beat symbols with new weights behind a full
       one, a full-scale symbol at clip factor 1, saturated partial sums
     - Flag 30 on groups read out early, every value of a wrong-length
       symbol erased
   * - ``buffer_window``, seed 13
     - The next beat, data or configuration, offered at each of the 172
       offsets of the accumulation read and a few cycles either side
     - Every offset reached, ``eq_ready`` low for at least 172 cycles,
       every symbol whole, and the rise of ``eq_ready`` described below
   * - ``closing``, seed 12
     - The eight parts below in turn, 100 core resets in all
     - The closing word where the specification's table of core resets
       puts it, and nowhere else

Each part of ``closing`` reads out groups of one symbol of pattern 0 and
offers each symbol 600 cycles after the latest release, so that the read-out
starts a fixed number of cycles after the symbol's last beat. A part first
times the arrival of a group's first and last words at the FEC port, and
places its resets from that.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Part
     - What it drives
     - What it checks beyond the common checks
   * - ``closing_before_first``
     - 16 core resets, one a cycle, from 16 cycles before the first word
       arrives
     - Groups lost with no word and no closing word, groups cut after 1 to
       3 words with one, and no later reset leaving fewer words
   * - ``closing_after_last``
     - 16 core resets, one a cycle, from 16 cycles before the last word
       arrives
     - Groups cut after 201 to 204 words with a closing word, complete
       groups without one
   * - ``closing_middle``
     - Core resets once word 0, 1, 2, 60, 130 or 195 has arrived
     - One closing word after more words than had arrived and fewer than
       205
   * - ``closing_full``
     - A core reset with ``llr_ready`` 0 and 32 complete words in the FIFO.
       The next group is offered, and after 1,000 cycles the FEC side takes
       one word, later all of them. Then the same with 31 complete words and
       a partial one, after the FEC side has taken the group's first word.
     - The 32 (or 31) old words, then the closing word, then the next group
   * - ``closing_waiting``
     - A second core reset while the closing word waits on a full FIFO, and
       second resets 5 to 40 ns after the FEC side frees a word for it
     - Exactly one closing word after the 32 words of the cut group
   * - ``closing_twice``
     - Two core resets in a row during a read-out, the second 0.5 to 8
       cycles after the first release
     - Exactly one closing word, seen both before the second reset and
       after its release over the sweep
   * - ``closing_both_reset``
     - Both resets after a cut read-out, overlapping by 2 to 60 ns in the
       three orders, both resets while a closing word waits, and an overlap
       of about 1 ns
     - No closing word and ``llr_valid`` 0 after an overlap of 2 ns or more.
       After the short overlap, a closing word or none.
   * - ``closing_fec_reset``
     - ``fec_rst_n`` alone during read-outs, and while a closing word waits
       on a full FIFO, with ``llr_ready`` 1 and then 0 through the reset
     - The group completed with its own last word and no closing word. The
       oldest word first after the release, and one closing word after the
       32 words of the cut group.

The common checks run in every cycle of every run:

* Every FIFO word equals the model's, in order. After a core reset the
  words of the cut group are allowed as a prefix, followed by the closing
  word ``0xE0820820`` if the prefix holds 1 to 204 words of the group. A
  closing word anywhere else fails. After both resets with an overlap under
  2 ns the closing word may be missing, since the pointers may have been
  cleared.
* Every group that has a word at the FEC port ends there with exactly one
  word that has bit 31, unless both resets cleared the FIFO.
* ``eq_ready`` is 0 while ``core_rst_n`` is low, and it never changes with
  the inputs of its own cycle. The same holds for ``llr_valid``.
* A configuration beat between symbols of the right length is held off only
  by the accumulation read.
* ``llr_valid`` never falls without a transfer, and ``llr_data`` holds while
  ``llr_ready`` is 0.
* The RTL's assertions: lanes of one beat in distinct banks (crossbar), no
  use of port A data from a read that met a write (bank wrapper), no read-out
  during accumulation, no ``sym_valid`` during the zero sweep, and no read
  and write on buffer port B in one edge.

In ``buffer_window``, ``eq_ready`` rises 197 cycles after the last beat of
the symbol being read. When beat 0 of the next symbol was taken before the
read, its beat 1 waits on buffer word 0 and is released at 198 cycles,
because the read limit of the buffer lifts only at the read's end. The run
fails if either distance varies over its windows.

On a quiet machine the twelve runs took 14 to 17 s of CPU together in
release 2.1, against the 40 s that the sign-off command allows, and no run
more than about 3 s (``closing``, 1.31 ms simulated at 7.518 ns, 1.26 ms at
6.666 ns). The symbol generator is a class in ``tb/divrx_tb_pkg.sv``,
because its methods are compiled once, where the bench's own functions are
copied into every call.

The closing-word checks were seen to fail on the RTL of release 1.1, which
has no closing word. There ``core_reset`` (seeds 5 and 10), ``closing`` and
seven of its eight parts fail with ``has no closing word``, in both
simulators. ``closing_both_reset`` passes there, as it should, and fails with
``closing word ... with no group cut`` once ``group_open`` is kept through the
pointer clear.

Partition bench and unit tests
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it drives and checks
   * - ``divrx_comb_tb`` ``forward``, seed 1
     - Symbols restarted every 3 to 10 beats, so that one word is updated
       1, 2 and 3 cycles apart in every bank and both halves. Every
       partial sum read out is compared with the bench's partition model,
       in this run and the three below.
   * - ``divrx_comb_tb`` ``groups``, seed 2
     - One group of each pattern in alternating parity, groups of both
       parities open at once, and full-scale groups that saturate the sums
       and the copy counts
   * - ``divrx_comb_tb`` ``config``, seed 3
     - Shadow writes inside a symbol, ``sym_first`` alone in a pause of the
       beats, and weight and control writes in the cycle of ``sym_first``
   * - ``divrx_comb_tb`` ``reset``, seed 4
     - Resets inside a symbol, during forwarding and inside a read-out, then
       both parities read as zero
   * - the same four runs with seeds 5 to 8
     - Other random values, lengths and offsets of the same cases
   * - ``tests/unit`` ``rmw``
     - The zero sweep, and two updates of one word at distances 1 to 4
   * - ``tests/unit`` ``comb1`` to ``comb3``
     - The partition at ``LANES`` = 1, 2 and 3 from random bank contents,
       with a reset inside a group

Memory test (release 2.0)
-------------------------

Both benches check ``bist_done`` and ``bist_fail`` at the ports on every
edge of every run, against the start rule of the specification (Memory
test): both 0 in reset and with no test since the reset, held once done, and
a test of fixed length (11,529 edges in the partition; 12,043 at the top at
``LANES`` = 3, from the first edge with ``bist_start`` at 1 to the first with
``bist_done`` at 1). At the top, ``eq_ready`` must stay 0 from the third edge
after a start until the next reset. Every memory-test phase ends with a
reset and the run's model-checked traffic. The SRAM wrapper's assertion of
the quiet cycles around ``*_BIST_EN`` (review row B5) runs in every run.

Where ``scan_en`` rises while the clock runs, the benches make no claim on
the ports until the next reset: the sign-off's gate-level runs on the final
netlists shift the chains there, which scrambles the test registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Memory-test phase
   * - ``divrx_comb_tb`` ``bist``, seed 9
     - Pass from idle with ``bist_start`` held (one test), falls and rises
       during and after the test ignored, two read-outs after the test
       return the same words, held through a reset and a single 0 on the
       first edge after a reset start nothing; ``FIGURE bist_cycles``
   * - ``divrx_comb_tb`` ``bist_modes``, seed 10
     - Starts idle, on a symbol beat, during an accumulation, on a read and
       in the zero sweep, each a pass of the same length
   * - ``divrx_comb_tb`` ``bist_abort``, seed 11
     - Core resets in the start's quiet cycles, mid-test (with
       ``bist_start`` held through the reset) and in the last cycles: done
       and fail 0, no test afterwards until a new rise
   * - ``divrx_comb_tb`` ``bist_scan``, seed 12
     - ``test_mode`` toggled during a test (a pass), ``scan_en`` pulses
       mid-test, in the last cycles and on the test's second edge, each
       followed by a reset and a clean test
   * - ``divrx_tb`` ``workload``, seed 1
     - None (the monitor only)
   * - ``divrx_tb`` ``backpressure``, seed 2
     - Start with a read-out stalled on a full FIFO: the 32 committed words
       reach the FEC side, none after; closing word after the reset
   * - ``divrx_tb`` ``config``, seed 3
     - Start during a symbol's input: no beat or word after the start
   * - ``divrx_tb`` ``vectors``, seed 4
     - Start with the function idle, a pass, ``FIGURE bist_cycles``
   * - ``divrx_tb`` ``core_reset``, seed 5
     - Core reset during the test with ``bist_start`` held through it; a
       fall and a rise then start a new test
   * - ``divrx_tb`` ``fec_reset``, seed 6
     - FEC reset during the test with 32 words in the FIFO: all delivered,
       the test passes
   * - ``divrx_tb`` ``both_reset``, seed 7
     - ``test_mode`` raised during the test (a pass); both resets during a
       test abort it
   * - ``divrx_tb`` ``mark``, seed 8
     - Start inside an accumulation read: no word of that symbol; and the
       time of a symbol behind a group start mark inside an open group,
       ``FIGURE mark_in_group_cycles`` (review row V4)
   * - ``divrx_tb`` ``both_reset``, seed 9
     - A ``scan_en`` pulse during the test, then both resets and a clean
       test
   * - ``divrx_tb`` ``core_reset``, seed 10
     - ``bist_start`` toggled during and after the test, a reset with it
       held, and a reset in the test's first cycles with a rise inside it
   * - ``divrx_tb`` ``closing``, seed 12
     - Start during a read-out with ``llr_ready`` 1: the words stop, none
       during the test; closing word after the reset
   * - ``divrx_tb`` ``buffer_window``, seed 13
     - A one-cycle start inside the zero sweep after a reset: a pass

The faults are injected by project runs outside the sign-off benches, which
may not reach inside the design:

* ``scripts/bist_faults.py`` (CI) binds ``tb/divrx_sram_fault.sv`` into the
  kit's SRAM model and runs ``tb/divrx_bist_fault_tb.sv`` at each level: a
  fault-free pass and, each in one memory, a bit stuck at 0 and at 1, a bit
  that cannot rise or fall, two coupling faults between words, two
  addresses to one word, an ignored mask bit, a port B write that also
  writes a second word (review row B2), a read fault on one port only
  (port B of ``u_readout1``, port A of ``u_readout3``) and bit 13 of a
  buffer SRAM stuck (review row B4). Each must fail the test with that
  memory's flag alone (read by hierarchy) and ``bist_fail`` at 1; 24 runs in
  about 5 s. ``--self-test`` shows it rejecting seven broken outputs and two
  wrong expectations.
* ``make bist-unload`` (``make signoff``) runs the memory test on the
  stitched final netlists of the top and the partitions with a fault-free
  case and three faults (bit 13 of ``u_readout3``, a bank of ``u_comb1`` and
  one of ``u_comb0``), then unloads chain 0 at the shift period and decodes
  the flags at the positions that the chain trace and the specification's
  rule both give: only the faulty memory's flag is 1. ``--self-test`` shows
  it rejecting 15 bad inputs (wrong memory, positions off by one, a short
  unload, no ``bist_done``).

The fault bench keeps its own core period. ``tb/divrx_bist_fault_tb.sv`` is
locked with ``core_clk`` fixed at 7.518 ns and reads no ``period_ns``, so
``scripts/bist_faults.py`` runs it at that period. Its runs are zero-delay:
the RTL with the functional view of the kit's SRAM model, no specify blocks
and no timing annotation, and the injector's one delay, 0.2 ns after an
edge, lies well inside either half period. The results (which memory's flag
fails, and the cycle counts) therefore do not depend on the period. The
sign-off and the project's scripts run every other bench at the design
description's core period, 6.666 ns; the scripts read it from the first
clock of ``designs/divrx.json`` (``designs/divrx_comb.json`` for the
partition) and stop if it is missing. When you set a fault run beside
another bench's, compare cycles, not nanoseconds.

Own check scripts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Check
     - What it shows
     - Runs in
   * - ``model/test_model.py``
     - The reference model on worked cases of the specification, from the
       bit address of one value to packets inside a symbol, and the words
       that the FEC side receives of a group cut after 0 to 205 words
     - CI
   * - ``scripts/check_interleaver.py``
     - Every pattern, slice and partition: each slice a permutation, the
       lanes of a beat in distinct banks, at most 4 copies of a bit in one
       partition, and the update distances that occur (none within 3
       cycles). With ``--self-test`` it rejects bad tables.
     - CI
   * - ``scripts/buffer_window_check.py``
     - ``buffer_window`` with a probe on the buffer SRAM pins: no write
       meets a port B read, and ``eq_ready`` is 0 on every one
     - CI
   * - ``make latency-check``
     - Both latency chains at the SRAM pins, 8 and 6 edges
     - CI and ``make signoff``
   * - ``make reset-xcheck``
     - Ports and reset state known after a reset from an unknown state
     - CI and ``make signoff``
   * - ``make reset-test-mode``
     - A reset of both domains in ``test_mode`` on a loaded FIFO, at
       ``LANES`` = 3 and 1: held 16, 34 and 197 ``fec_clk`` cycles with
       either reset first, with ``test_mode`` back to 0 five core cycles
       after the release, and with both clocks stopped 40 ns around each
       change. Both pointers are 0 at the release, no word comes before new
       LLRs, and a whole group of 205 words follows. Five more cases hold
       ``llr_ready`` at 1 and watch ``llr_valid`` from the assertion: an
       empty FIFO with either reset first by 3.4 ns and holds of 16 and 200
       cycles, and words waiting at the assertion, whose shown word may be
       taken at the first edge of the overlap. ``llr_valid`` must be 0 from
       then until new LLRs are written. Seen failing in every case on the
       RTL before the pointer clear in ``test_mode``, and the five new ones
       on the RTL before ``llr_valid`` was cleared with the read pointer
     - CI and ``make signoff``
   * - ``scripts/lanes_workload.py``
     - The ``workload`` run at ``LANES`` = 1 and 2
     - CI
   * - ``make scan-flush-comb``, ``make scan-flush-top``
     - A pattern flushed through every chain of the final netlists
     - ``make signoff``
   * - ``tests/test_trunk_wiring.py``
     - ``scripts/trunk_wiring.py`` on hand-written LEF and DEF cases: the
       rule set on the trunk layers only, the trunks alone, held widened by
       the margin, spliced back under the rule, the list of trunks off their
       layers, the tree buffer mirrored at a long piece off the layers (and
       none beside a piece far from every buffer), a buffer moved along its
       row by the shift and, where nearer sites are taken, by twice it, and
       none into taken sites or off its row, and a failure on a
       tapered, unrouted or missing trunk, a via name with two definitions,
       wiring it cannot read, a listed net without a long piece and a buffer
       outside the rows' orientations
     - CI
   * - ``tests/test_flat_power.py``
     - The core period of ``scripts/flat_power.py``: taken from the first
       clock of each design description, refused where that entry is
       missing, and the bench log's period failing at 7.518 ns and passing
       at the design description's; the energy per symbol from the bench's
       count of data symbols
     - CI
   * - ``tests/test_spare_map.py``
     - ``scripts/spare_map.py`` on hand-written cases: a passing layout, and
       a failure on a layout with one cluster removed, an open input, a
       connected output, a missing master, a tie net with nine loads and a
       DEF it cannot read
     - CI
   * - ``tests/test_window_aim.py``
     - ``scripts/window_aim.py``, which aims the top's final route from the
       probe's flat window, on the probe of a trial top layout: the report,
       the shift and the aim, a window outside 0.10 ns reported as such, and
       a failure on a window or balance line it cannot read, a window
       without registers, a missing window, a corner other than named and a
       balance at another corner
     - CI
   * - ``make spare-map-divrx_comb``, ``make spare-map-divrx``
     - The spare map of each final layout: mix, ties, open outputs and the
       distance rule; seen failing on each level's layout with one cluster
       removed (``runs/spares.rst``)
     - ``make signoff``
   * - ``make strict-antenna-divrx_comb``, ``make strict-antenna-divrx``
       (``scripts/strict_antenna.py``)
     - The kit's antenna deck, with a diode counted only where it joins a
       layer's own metal, on each level's final GDS: no marker.
       ``tests/test_strict_antenna.py`` (CI) sees it fail on a report with a
       marker and on a missing report
     - ``make signoff``

Each bench run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a run that
does not reach its end is stopped by its 4 ms watchdog and fails. To run
the benches with coverage and mutants as CI does, use:

.. code-block:: none

   signoff run signoff/divrx_comb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut/comb
   signoff run signoff/divrx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut/top

Mutant results
--------------

The draw depends only on the RTL's text, so every run below judged the
same 30 mutants over all modules and the same 20 in control logic at each
level. The figures count the top bench alone.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Bar
     - Before (``build/ci``)
     - After (``build/mut``)
   * - ``divrx_comb``, all
     - 85%
     - 80.0% (24 of 30)
     - 80.0% (24 of 30)
   * - ``divrx_comb``, control
     - 70%
     - 95.0% (19 of 20)
     - 100% (20 of 20)
   * - ``divrx``, all
     - 85%
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
   * - ``divrx``, control
     - 70%
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)

The before figures come from ``build/ci/signoff_divrx_comb`` and
``build/ci/signoff_divrx``, and the after figures from
``build/mut/comb_1`` and ``build/mut/top_1``, all with the top bench as the
partition's own bench. Six of the partition's 30 mutants lie in logic that
the top's traffic never exercises (next section), so no top test can reach
them. The partition bench is therefore the partition's own bench now, and
the partition's whole sign-off (``build/signoff/divrx_comb``) catches 30 of
30 in the full draw and 20 of 20 in control logic, with lines and branches at
100% (170 of 170 and 67 of 67).

Release 1.2 changes the ``room`` expression of the LLR stage for the closing
word, and the control draw of the top takes a new mutant there (99,
``issue_new_word`` stuck at 0, caught by ``vectors``). The later control
mutants move up by one number, and the full draw is unchanged. With the run
list above, ``signoff run signoff/divrx_eco.toml --only bench,coverage,mutants``
catches 28 of 30 (93.3%) in the full draw and 17 of 20 (85.0%) in control
logic, the figures of release 1.1, and the survivors are the same five.

On the folded sources of release 1.3 (commit ``7f63f47``), ``signoff run
signoff/divrx.toml --only lock,design,bench,coverage,mutants -j 4`` passed 16
of 16 bench items and caught 28 of 30 (93.3%) in the full draw and 17 of 20
(85.0%) in control logic, with lines at 99.7% (620 of 622) and branches at
99.2% (254 of 256). The survivors are the same five as release 1.2's, all
answered below, so the fold brings no new survivor. The partition's sources
did not change.

Draws 2 and 3 (``--seed 2`` and ``--seed 3``) catch 26 of 30 in the full
draw, and 19 of 20 and 20 of 20 in control logic. Draw 2 puts two mutants
into the closing word's logic (``group_open`` kept after a last word, and a
bit of ``claim_ptr`` stuck where the closing word is counted), and both are
caught. Their other survivors lie in logic that release 1.2 leaves
unchanged. Because a draw seldom lands on the closing word, its logic was
also changed by hand, with the assertions of the LLR stage taken out as the
mutant check takes them out. The ``closing`` run catches every change below
but the last.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change in ``divrx_llr.sv``
     - Caught by
   * - ``group_open`` not cleared by the pointer clear
     - ``closing_both_reset``
   * - ``group_open`` not cleared by the closing word
     - ``closing_twice``, ``closing_waiting``
   * - Closing word committed without a free FIFO word
     - ``closing_fec_reset``, with ``llr_ready`` 0 through the FEC reset
   * - Read-out not held back while the closing word waits
     - ``closing_full``, ``closing_waiting``
   * - Bit 30 missing from the closing word
     - ``core_reset``, and every part of ``closing`` but
       ``closing_both_reset``
   * - Closing word committed while the write side is in reset
     - ``closing_twice``, ``closing_both_reset``
   * - ``close_due`` cleared only when no group is open
     - None. ``group_open`` falls with the closing word, so ``close_due``
       falls one cycle later, and no word can be committed in between.

Release 2.0 adds the memory test's RTL to the draw. The partition's whole
sign-off run of release 2.0 (``build/signoff/divrx_comb``) catches 28 of 30
(93.3%) in the full draw and 20 of 20 in control logic (4 more set aside by
the sign-off's rule for RAM pins), with lines at 99.1% (320 of 323) and
branches at 99.2% (127 of 128). The top's catches 27 of 30 (90%) in the full draw (one more set aside by the rule for RAM
pins) and 19 of 20 (95%) in control logic (``build/signoff/divrx``), with lines at
99.75% (801 of 803) and branches at 99.69% (324 of 325). The survivors are answered below.

Release 2.1 gates the registers of both levels in groups (design review rows
G1 to G6), which moves the draw. The partition's whole sign-off run of
release 2.1 (``build/signoff/divrx_comb``) catches 27 of 30 (90%) in the full
draw, 3 more proved equivalent, and 19 of 20 (95%) in control logic, with
lines at 99.15% (351 of 354) and branches at 99.29% (139 of 140). The top's catches 27 of
30 (90%) and 18 of 20 (90%), with lines at 99.53% (851 of 855) and branches at
99.13% (343 of 346). The bench is locked for this release, so every new survivor is
answered below by reason, and none by a new test. A held bus would change an
output outside its valid cycles, which the locked bench does not check; no
bus is held in release 2.1, so no survivor comes from one.

Release 3.1 changes the top's pointer clear for ``test_mode``. The top's
whole sign-off run of release 3.1 (``build/signoff/divrx``) catches 27 of 30
(90%) in the full draw and 19 of 20 (95%) in control logic, with lines at
99.53% (843 of 847) and branches at 99.15% (349 of 352). Its survivors are
28, 29 and 34 of the full draw and 101 of the control draw, the same changes
as release 2.1's mutants of those numbers, answered below. The partition's
RTL is unchanged.

Surviving mutants
-----------------

Each mutant below survived the top bench. Each has the test that now
catches it, or the reason why no input sequence at the top's ports can change
an output. The partition's ones are caught by the partition bench, which is
the partition's own bench.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Test, or reason for none
   * - ``divrx`` 27
     - ``read_limit`` set to 8 instead of 0 at the start of the read
     - Caught by ``buffer_window``. A beat waiting before the read is
       released one cycle early, which the check of the rise of
       ``eq_ready`` rejects.
   * - ``divrx_comb`` 104
     - Clock gate enable of shadow weight register 1 inverted
     - Caught by ``mark``. The one-beat symbol behind a full one brings new
       weights into the pending slot before the full symbol's ``sym_first``,
       and the full symbol's LLRs change.
   * - ``divrx`` 6 (release 2.0's 8), ``divrx_comb`` 22, 23 and 32
     - Forwarded data bits stuck (``written_data``, ``older_data``), or
       forwarding from the write register lost
     - None. Forwarding acts only on two updates of one word 1 to 3 cycles
       apart, and the top never sends them. ``check_interleaver.py``
       reports no such distance for any pattern at any lane count (18
       cycles at the closest for ``LANES`` = 3), and consecutive symbols
       are at least 8 cycles apart.
   * - ``divrx_comb`` 0 and 19
     - One bit of a word address stuck in the comparison for forwarding at
       distance 3
     - None. A false match needs an update whose word differs in that one
       bit from a write 3 cycles earlier in the same bank. No such pair
       occurs in a symbol, and read-out clears and the sweep are written
       before the next update reaches its bank.
   * - ``divrx_comb`` 12
     - ``sym_valid`` ignored in the partition's first-beat detection
     - None. The top drives ``sym_first`` only together with ``sym_valid``.
   * - ``divrx`` 28
     - ``read_valid`` of one bank loses its reset
     - None. Its input, the bank's update valid, comes from registers that
       are reset, so it is 0 from the first clock edge of the reset. The
       interface requires both clocks to run through every reset of at
       least 8 cycles, and the next stage is held in reset until then.
   * - ``divrx`` 100 (release 2.0's 102, release 1.2's ``divrx_eco`` 100,
       release 1.1's ``divrx`` 99)
     - ``complete`` loaded in every idle cycle instead of only when a
       symbol is accepted
     - None. ``complete`` is read only at the last accumulation beat, and
       the sequencer leaves its idle state only in a cycle that accepts a
       symbol, so the value taken last before any accumulation is the same.
   * - ``divrx`` 106 (release 1.2's ``divrx_eco`` 106, release 1.1's ``divrx``
       105)
     - The symbol control shadow register of ``u_comb3`` loads at address 4
       without ``cfg_valid``
     - None. The sequencer's write count is 4 only in the last cycle of its
       configuration writes, with ``cfg_valid`` at 1. A core reset in that
       cycle leaves address 4 for one edge, while the partition is held in
       reset.
   * - ``divrx`` 107 (release 1.2's ``divrx_eco`` 107, release 1.1's ``divrx``
       106)
     - Bit 7 of the beat counter set outside accumulation
     - None. The counter is cleared as each read starts, and outside
       accumulation it reaches only ``rd_first``, which the read-out units
       use only with ``rd_en``.
   * - ``divrx_comb`` 8 (release 2.1)
     - ``u_address.path_count`` loses its reset
     - None. The first beat of every symbol takes the path as 0 and loads
       the counter, and the weight index of that beat comes from the first
       weight, so no value of the counter before a symbol's first beat
       reaches an output.
   * - ``divrx_comb`` 15 (release 2.1)
     - ``write_en`` stuck at 1 in the forwarding compare with the write
       register
     - None. The write register now loads only with a write, so it always
       holds the latest word written to its address, whole, which the bank
       holds as well once the write is done. A forward from it outside a
       write gives the bank's own value.
   * - ``divrx_comb`` 26 (release 2.1), as 29 of release 2.0
     - A bank's read enable held at 1 outside updates and read-outs
     - None, as for release 2.0's 29. The extra read's data reaches the read
       register an edge after the last use of the data before it.
   * - ``divrx_comb`` 93 (release 2.1)
     - Bit 4 of the sweep's word counter inverted
     - None. The sweep writes zero to every word once, in another order,
       and ends after 256 writes as before.
   * - ``divrx`` 28 (release 2.1)
     - The hold register of one bank's memory-test stage (``u_comb3`` bank
       1) stuck at 0
     - None at the ports. The top holds the function from the start of a
       test until a core reset, which starts a new zero sweep, so no
       functional access reaches the bank while the hold would block it,
       but for the sweep's last writes, which the test overwrites. The
       SRAM wrapper's assertion on quiet cycles would see it, but mutants
       run without assertions.
   * - ``divrx`` 29 (release 2.1)
     - Bit 1 of the test data code of one stage (``u_comb2`` bank 3) stuck
       at 0
     - None with fault-free memories: the stage writes and expects the same
       weaker background, and the test passes. A weakness of the check:
       no fault run sits in that memory (``scripts/bist_faults.py`` places
       its partition faults in bank 1 of ``u_comb2``), so no run shows the
       lost background.
   * - ``divrx`` 34 (release 2.1), as 28 of release 2.0
     - ``read_valid`` of one bank loses its reset
     - None, as for release 2.0's 28.
   * - ``divrx`` 101 (release 2.1), as 100 above
     - ``complete`` loaded in every idle cycle
     - None, as above.
   * - ``divrx`` 113 (release 2.1)
     - ``u_comb2``'s memory-test controller never issues an operation
       (``phase == MARCH`` stuck at 0 in its command valid)
     - None with fault-free memories: the controller runs its length and
       ends with ``bist_done`` and no fail. By reason, the fault runs of
       ``scripts/bist_faults.py`` in ``u_comb2`` bank 1 would then end
       without that memory's flag and fail; this was not run with the
       mutant applied.
   * - ``divrx_comb`` 20 (release 2.0)
     - ``u_bist_ctrl.addr[0]`` inverted
     - None at the ports. Every test access, write and read, goes to the
       neighbouring word, so each word is still written before it is read
       at the same address, and fault-free memories compare equal. Two
       words swapped in every access are the same test in another order.
   * - ``divrx_comb`` 29 (release 2.0)
     - A bank's read enable held at 1 outside updates and read-outs
     - None. The extra reads of port A go to the word of the update or
       read-out address, and no register takes their data into an output:
       the merge uses ``bank_data`` only with ``merge_valid``, and the
       read-out only with ``readout_used``.
   * - ``divrx`` 0 (release 2.0)
     - The compare pipeline ``check_a`` of a stage (``u_comb3`` bank 3)
       loses its reset
     - None. Its input, the stage's read enable, is reset, and the clock
       runs through every reset of at least 8 cycles, so ``check_a`` is 0
       from the second edge of the reset on.
   * - ``divrx`` 26 (release 2.0)
     - ``u_readout3``'s port A compare stuck off
     - Caught by ``scripts/bist_faults.py``'s port A read fault in
       ``u_readout3`` (port B fine), which fails with the mutant applied by
       hand; a sign-off bench cannot inject a memory fault, since it may
       not reach inside the design.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run folder
   * - ``divrx_comb``, top bench alone
     - 100% (170 of 170)
     - 98.5% (66 of 67)
     - ``build/mut/comb_1``
   * - ``divrx_comb``, its own bench
     - 100% (170 of 170)
     - 100% (67 of 67)
     - ``build/signoff/divrx_comb``
   * - ``divrx``, release 1.1
     - 99.7% (606 of 608)
     - 99.2% (245 of 247)
     - ``build/mut/top_1``
   * - ``divrx``, release 1.2
     - 99.7% (620 of 622)
     - 99.2% (254 of 256)
     - ``build/mut/top``
   * - ``divrx_comb``, release 2.0, its own bench
     - 99.1% (320 of 323)
     - 99.2% (127 of 128)
     - ``build/signoff/divrx_comb``
   * - ``divrx``, release 2.0
     - 99.75% (801 of 803)
     - 99.69% (324 of 325)
     - ``build/signoff/divrx``
   * - ``divrx_comb``, release 2.1, its own bench
     - 99.15% (351 of 354)
     - 99.29% (139 of 140)
     - ``build/signoff/divrx_comb``
   * - ``divrx``, release 2.1
     - 99.53% (851 of 855)
     - 99.13% (343 of 346)
     - ``build/signoff/divrx``

The closing word's logic is covered in full, so the points not covered by
the top bench are the same in both releases. Release 2.1 adds two, the
forwarding choices from the written and the older word in
``divrx_comb_rmw.sv`` lines 141 and 142, which only updates of one word 2 or
3 cycles apart reach, and the top never sends them (Surviving mutants,
forwarding); the partition bench covers both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reason
   * - ``divrx_comb_rmw.sv`` line 120, copy count saturating at 7
     - No partition holds more than 4 copies of a bit under any pattern, as
       ``check_interleaver.py`` shows. The partition bench's ``groups`` run
       covers it.
   * - ``divrx_bist_ctrl.sv`` lines 228 to 230 (207 to 209 in release 2.0;
       partition only), the mask
       pass's reads through port B
     - The partition's controller is built without port B reads
       (``READ_B`` = 0), so no input reaches them there; the top's
       controller runs them, and the top bench covers them.
   * - ``divrx_sequencer.sv`` lines 166 and 167 (167 and 168 in release
       2.0), the ``default`` state
     - The state register has six codes, and no input leads to the other
       two.
