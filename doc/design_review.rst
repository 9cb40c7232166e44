DIVRX design review
===================

The specification was read against the requirements, independently of its
writing, by working concrete cases through it step by step and recomputing
its budgets. Each finding below is shown by its failing case.
Rows R1 to R10 come from the first reading, S1 to S4 from a second reading of
the group and reset rules, and F1 to F7 from a third pass over the floorplan,
the budgets, the latency chains and the resets. A1 records the change of the
partition floorplan after the first synthesis. L1 to L6 come from a reading of
the signed-off layouts at ``LANES`` = 2 against the sizing rule, the trunk
rule and the hand-off. T1 to T5 come from a review of what landed for
release 1.0 and of the closed trunks, and U1 to U3 from the review of
release 1.2 that opened release 1.3. B1 to B6 come from the reading of the
memory test's plan against the requirements, the released design and the
SRAM's datasheet, Liberty and LEF, and V1 to V4 from the review of release
1.3 that opened release 2.0. P1 to P4 come from the reading of the power
recovery plan of release 2.1 against the released RTL, W1 and W2 from the
review of release 2.0, W3 from the trunk report of release 2.1's first
build, and G1 to G6 record the RTL changes of release 2.1,
each with the line of release 2.0's power breakdown that it cuts
(``runs/power.rst``). The RTL freeze of release 2.1 moves with that
breakdown as its reason. K1 and K2 come from the reading of the 150 MHz
speed grade's plan, X1 to X5 from the review of release 2.1, and E1 records
the RTL change of release 3.0 with the path that it fixes, from the timing of
the release 2.1 layouts at 6.666 ns (``runs/speed.rst``). The RTL freeze of
release 3.0 moves with that table as its reason.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two packets arrive before one symbol. With a single slot for a
       pending configuration, the second packet waits until the symbol
       behind it has been taken, which cannot happen, so the input stops.
       Taking the configuration at a single moment also lets the clip factor
       and the partitions' weights belong to different symbols.
     - serious
     - All packets between two symbols merge into one configuration, which
       travels with the next symbol. The clip factor is used on that
       symbol's read-out, and weights and LLR shift are switched at its
       ``sym_first``.
     - ``tb`` config (two and three packets back to back, clip factor
       changed every symbol), workload (symbol spacing)
   * - R2
     - The sum banks are never cleared, so a group accumulates onto old
       contents after power-up, a core reset inside a group, or scan shift.
       A bit left at +3,000 with count 5 that then gets copies of -400 and
       -350 leaves as +2,250 instead of -750, with the wrong sign.
     - serious
     - Every core reset is followed by a zero sweep of all 256 words of each
       bank, and no symbol is sent before it ends. A new pattern applies only
       at a group start. Every SRAM enable is held at 0 while ``scan_en`` is
       1.
     - ``tests/unit`` zero sweep from random bank contents, ``tb`` mark
       (core reset inside a two-symbol group), core_reset, config (pattern
       requested inside an open group)
   * - R3
     - A core reset alone, with words 20 to 22 in the FIFO, clears the write
       pointer. Its Gray code jumps from 23 to 0 in three bits, the FEC side
       can decode 31 and offer an unwritten word, or ``llr_data`` changes
       while ``llr_valid`` is 1. A FEC reset alone is the mirror case.
     - serious
     - The pointers are cleared only by the handshake that needs both
       resets. A core reset alone stops writing at a word boundary and holds
       the write pointer. A FEC reset alone holds the read pointer.
     - ``tb`` core_reset and fec_reset (each reset at varied phases, with 1,
       3 and 31 words in the FIFO), sign-off crossings check
   * - R4
     - Half 0 of a word is updated, then half 1 of the same word three cycles
       later. The second read and the first write meet on one edge and one
       word, and the two ports have no conflict handling. The kit's model
       returns the old word, so simulation passes and silicon fails.
     - moderate
     - Forwarding compares word addresses and carries whole 32-bit words at
       distances 1, 2 and 3. Port A data of a read that met a write is never
       used, and the bank wrapper asserts this.
     - ``tests/unit`` forwarding at distances 1 to 4, the partition
       bench's forward run, wrapper assertion in every ``tb`` run
   * - R5
     - Two LLRs a cycle go into words of five fields, so every fifth pair
       spans field 4 of word w and field 0 of word w+1. With 31 words
       committed and ``llr_ready`` low, such a pair completes the 32nd word
       and writes field 0 of the oldest unread word.
     - moderate
     - A word counts as occupied from its first field, and ``psum_rd`` is
       issued only while every LLR requested, plus the two of the new read,
       has room in free words.
     - ``tb`` backpressure (a whole read-out held at each fill offset, then
       released)
   * - R6
     - At ``LANES`` = 3, one buffer port reads while the other writes every
       second cycle, so the read-out gets one word and then two. A held value
       gets 9 edges of latency instead of 8, or the groups of three shift and
       two lanes meet in one bank (banks 0, 1, 2, 2, 1, 0).
     - moderate
     - Both ports read during accumulation in fixed groups of three values
       of one path, two words a cycle, and ``eq_ready`` is 0 for those 172
       cycles, so no write meets a port B read. Port B's wrapper asserts
       that it never reads and writes on one edge.
     - ``tb`` buffer_window (a beat offered in every cycle of the window),
       ``make latency-check`` (8 edges), crossbar assertion in every run
   * - R7
     - The partition's clock pin on the north edge lands on Metal2 or Metal4.
       The top's wire into it belongs to the top's trunk, and Metal4 is
       outside the top's trunk layers, so the trunk report fails.
     - moderate
     - ``core_clk`` is on Metal5 at the middle of the partition's west edge,
       and the top's trunk reaches it from the west.
     - ``scripts/trunk_report.py`` at the top, which reads the nets that
       drive ``u_comb0/core_clk`` to ``u_comb3/core_clk`` as top trunks
   * - R8
     - The partition's abstract Liberty carries no power. An IR run at the
       top that takes instance power from Liberty misses the partitions'
       current, about 25 mW of an estimated 31 mW.
     - moderate
     - The top's IR analysis counts each partition with the power of its
       own sign-off run, and the project's IR summary prints the total
       current against the sum of the levels' power.
     - ``scripts/ir_summary.py``: 66.4 mW at the top against 18.8 mW of its
       own plus 4 x 12.0 mW, drop 0.186% of the supply over both levels
   * - R9
     - The kit's SRAM views exist only at -55 C for the fast process. A
       corner that looks the SRAM up at -40 C finds no view and drops the
       SRAM hold checks, which are the largest in the design.
     - minor
     - Both fast corners pair the -40 C cell views with the SRAM's -55 C
       view.
     - sign-off timing at both fast corners (both levels pass) and
       ``scripts/flat_timing.tcl``, with hold checks reaching ``A_ADDR``
       and ``B_DIN``
   * - R10
     - A symbol of 2,048 values at -2048 has an energy of exactly 2^33,
       which wraps a 33-bit sum to 0. The threshold becomes 0 and the whole
       symbol is erased.
     - minor
     - The energy sum has 34 bits.
     - ``tb`` vectors (case ``clip_r10``) and mark (full-scale symbol with
       clip factor 1), no erasure expected
   * - S1
     - Groups of four symbols. Symbols A and B are in, packet P1 brings a
       new pattern, symbol C is accepted, packet P2 brings new weights and
       waits behind P1, and symbol D waits behind P2, so the input hangs.
     - serious
     - Packets merge and are never held off. Weights switch at each
       symbol's ``sym_first``. A requested pattern waits for the next group
       start, and the latest request applies.
     - ``tb`` config (pattern requests inside an open group), mark
   * - S2
     - Nothing marks the first symbol of a group, so one core reset or one
       symbol of the wrong length misaligns every later group.
     - serious
     - Configuration field 0x04 is a group start mark. After a core reset,
       symbols are discarded until one carries a mark. A symbol of the wrong
       length is counted in its group with every value erased. A mark inside
       an open group reads that group out first, with flag 30 set.
     - ``tb`` mark, vectors (cases ``badlen`` and ``mark_early``),
       core_reset
   * - S3
     - An asynchronous reset is asserted while a pointer's enable is inside
       the setup window of the pointer's flip-flops. A binary pointer going
       from 011111 to 100000 lands at 000000 or 111111.
     - serious
     - The logic that feeds a FIFO pointer takes a copy of its reset that is
       asserted and released synchronously, so no asynchronous edge reaches
       a pointer's inputs.
     - sign-off crossings check, ``tb`` core_reset and fec_reset
   * - S4
     - The two resets overlap briefly and only one pointer is cleared. With
       the FIFO empty at 20 and 20, the write pointer goes to 0 and the read
       pointer stays at 20, so the FEC side sees 44 stale words.
     - serious
     - An overlap presets a request flag. A handshake then clears both
       pointers or neither, and both domains stay in reset until it has
       completed.
     - ``tb`` both_reset (overlaps from 2 ns upward, either reset first),
       sign-off crossings check
   * - F1
     - Pattern 0, a core reset while a group is read out, with 100 of its
       205 words committed. The FIFO keeps and delivers those 100 words, but
       no word with bit 31 follows them, and after the next mark the 205
       words of the next group come at once. The FEC side sees 305 words
       before a last word and loses the next group too. The specification
       says instead that such a group is never sent.
     - moderate
     - Fixed in release 1.2. After a core reset that cuts a read-out, the
       core side commits a closing word (bits 31 and 30 set, every field
       -32) before any word of the next group, so every group in the FIFO
       ends with one word with bit 31. Two flip-flops of the LLR stage hold
       the state, one of them outside the core reset. The change is an RTL
       patch in ``eco/`` and a functional ECO on release 1.1's routed top.
     - ``tb`` core_reset and closing runs on the patched sources, the model's
       closing-word tests, the ECO top's whole sign-off (``equiv`` and
       ``rtl`` against the patched RTL, ``frozen`` against release 1.1)
       under ``make signoff``
   * - F2
     - The specification says that no ``sym_valid`` can come within 512
       cycles of a core reset, because a whole symbol must arrive first. A
       symbol of the wrong length need not be whole. A one-beat packet with
       a mark and a one-beat data symbol complete a symbol within about 5
       cycles of the release, while the zero sweep runs until about cycle
       258. The symbol is erased and makes no update, but its group is read
       out only 20 cycles after the sweep ends, and that margin rests on the
       symbol still being sent as 256 beats.
     - minor
     - Fixed in the specification's wording. The sequencer starts no symbol
       until 512 cycles after a core reset ends, and the partition asserts
       that no ``sym_valid`` comes during its sweep.
     - ``tests/unit`` zero sweep, the sweep assertion in every ``tb`` run,
       ``tb`` core_reset (a mark and a one-beat symbol queued during the
       reset and taken at the release)
   * - F3
     - Both resets overlap with the write pointer at 20 (Gray 011110). The
       specification lets the core side clear its pointer and drop the
       request on one edge. The FEC side's first synchronizer stage can
       catch the pointer bits mid-change and keep 010000 (Gray for 31) while
       it catches the dropped request. Both reach the second stage together,
       and a FEC side released at once offers 31 stale words.
     - moderate
     - Fixed in the specification's wording. The FEC side leaves reset at
       least two ``fec_clk`` edges after it sees the request drop, so its
       synchronized write pointer already reads 0.
     - ``tb`` both_reset, sign-off crossings check
   * - F4
     - The resets overlap by 0.1 ns, for example ``fec_rst_n`` falls just
       before ``core_rst_n`` rises. The pulse that presets the request flag
       is shorter than the flag's minimum pulse width (0.14 ns with sharp
       edges and 0.85 ns at 0.5 ns transition, slow corner), so the flag may
       or may not set. The specification promises a clear for an overlap of
       any length.
     - minor
     - Fixed in the specification's wording. An overlap of 2 ns or more
       clears both pointers. A shorter one clears both or neither, which is
       coherent because the flag is synchronized before it is used.
     - ``tb`` both_reset (overlaps of 0.6 ns, where both pointers or
       neither may clear, and of 2 to 45 ns), sign-off crossings check
   * - F5
     - Pattern 0. A full symbol waits while the partitions read out the
       group before it (about 520 cycles). One-beat symbols of the wrong
       length follow, each after a packet. Each one completes at once and
       must keep its own configuration until the sequencer takes it, which
       needs unbounded storage unless a beat is held off. ``eq_ready``
       cannot depend on ``eq_cfg`` within the cycle, because a path from an
       input pin to an output pin has 7.518 - 3.4 - 3.4 - 0.23 = 0.49 ns. So
       the packet after such a symbol must wait, although the specification
       says that a configuration beat is never held off.
     - minor
     - Fixed in the specification's wording. A configuration beat between
       symbols of the right length is never held off. After a symbol of the
       wrong length, the next beat of either kind can wait until the symbol
       before it has started. ``eq_ready`` depends only on registers.
     - ``tb`` mark (symbols of the wrong length, and one-beat symbols
       with new weights behind a full one), backpressure
   * - F6
     - Beats 0 to 99 of a symbol, then a packet with clip factor 5, then
       beats 100 to 511. The specification places packets between symbols
       and does not say whether this one belongs to the symbol in progress
       or to the next. The reference model binds the configuration at a
       symbol's first beat and the RTL at its last beat, so they clip this
       symbol differently.
     - minor
     - Fixed. The specification takes the configuration when a symbol's
       last beat arrives, so the packet belongs to the symbol in progress,
       and the reference model binds at the last beat.
     - ``tb`` config (a packet inside a symbol, compared with the
       model)
   * - F7
     - The FEC decoder shares ``fec_rst_n`` and clears its ready register
       asynchronously. ``llr_ready`` then falls at any time in the cycle and
       reaches the read pointer's increment, which is S3's failure
       (011111 to 100000 landing at 000000 or 111111) through a port that
       the synchronous reset copy does not cover.
     - moderate
     - Fixed as an integration rule. The interface description requires
       ``llr_ready`` to change only at ``fec_clk`` edges, also while ``fec_rst_n`` is asserted. The
       FEC decoder drives it from a register with a synchronous reset.
     - integration rule, not visible in simulation
   * - A1
     - The first synthesis gives 3,912 partition cells at ``LANES`` = 2
       (117,700 um2 placed), not 13,000. With two rows of two banks the core
       must be at least 1,406 um wide, which at 2:1 is 988,000 um2, and the
       placed layout reached 44.9% against the required 52%.
     - serious
     - The banks stand in one column along the east side, in pairs whose
       pins face a shared channel, and the core is sized from the final
       cell area for 52% at 2:1. The planned size is corrected in the
       specification. ``LANES`` stayed 2 at first (see L1).
     - ``scripts/check_floorplan.tcl`` (utilization, column order,
       orientations, pin sides) on the placed and the final layout
   * - A2
     - A bit whose every copy is clipped has S = 0 and C = 0, and a bit whose
       copies cancel has S = 0 and C > 0. Both gave LLR 0, so the copy
       counts changed no output, and a count bit stuck at 1 in a bank
       survived the mutant run.
     - minor
     - C = 0 now gives the code -32, which the clamp never gives, so the FEC
       decoder can tell an erased bit from one of zero confidence.
     - ``model/test_model.py``, ``tb`` vectors (badlen, clip_r10) and mark
   * - L1
     - The sizing rule sets ``LANES`` to come nearest 13,000 partition
       cells. ``LANES`` = 2 gave 3,912 cells, and 3 would come nearer, so
       the built value broke the specification's own rule.
     - serious
     - ``LANES`` = 3 is built (4,545 cells), with 1 and 2 kept buildable.
       The RTL is frozen again after the change.
     - synthesis cell counts in the Sizing table, ``tb`` runs at 3, short
       workload runs at 1 and 2 in CI
   * - L2
     - At ``LANES`` = 3, fixed groups of three over the whole symbol put
       values 255 and 256 of a partition into one beat, across the two
       paths. Under pattern 1 their bits fall into one bank in partition 1
       (slices 0 and 1) and partition 3 (slices 2 and 3).
     - serious
     - Groups restart at each path. Each path takes 86 beats, the last
       carrying value 255 alone, and the partition ignores its lanes 1
       and 2.
     - ``scripts/check_interleaver.py`` (every pattern, slice and
       partition), crossbar assertion
   * - L3
     - 50 of the top's 249 clock trunk nets were partly below double width
       or off Metal5 and TopMetal1. The router tapered the TopMetal1 rule
       near pins and vias, and short nets from gates to buffers and runs up
       to 142 um used Metal4.
     - moderate
     - The partitions take a clock branch of their own, trunk nets are
       routed first with their rule, buffers stand clear of the TopMetal1
       straps, and the channels are a whole number of Metal5 tracks. The
       router's first pass restarts on finer tracks (TopMetal1 at 3.36 um
       against the rule's 6.84 um), where trunk wires cannot keep the rule's
       spacing, and it writes trunk wire near pins at the default width over
       up to four wide tracks. Every trunk net is now routed again into the
       routed layout, nets off the trunk layers get trial rounds kept only
       when they gain, the top tree's buffers stay out of a corridor beside
       the column that the spine takes, and the tapered trunk wires are
       widened wherever the layout tool's rule check allows. The trunk
       report passes on all 230 trunk nets (``runs/trunks.rst``).
     - ``make trunk-report-divrx`` under ``make signoff``; the whole
       sign-off's drc and lvs on the widened layout
   * - L4
     - The partition's timing views carried no clock insertion, and the top's
       tree balanced the partitions' clock pins without it. Flat timing
       clocked the partitions' registers 0.08 to 0.13 ns after the top's
       and missed hold by 0.046 ns at ``scan_in[1]``, which the top's
       sign-off could not see.
     - serious
     - The views carry the insertion at each corner, and the top's tree
       balances partition and top registers together.
     - ``make flat-timing`` under ``make signoff``, beside the top's
       sign-off timing
   * - L5
     - The committed constraints source a procedure file of the sign-off
       installation, which chip integration does not have.
     - moderate
     - The hand-off writes constraints with every value resolved to plain
       SDC and reads them back once in the layout tool.
     - ``make handoff``, the last step of ``make signoff``, which reads
       each hand-off SDC back in the router
   * - L6
     - Mutants of the top survived the bench, so some of its logic is not
       shown to be observed.
     - moderate
     - Each surviving mutant gets a test that kills it, or a line saying why
       no input sequence can change an output. The design is not changed.
     - mutant runs of the sign-off command in CI, with each survivor
       answered in the DIVRX verification plan (Surviving mutants)
   * - T1
     - The trunk report counts a piece of up to 2.0 um that is off the trunk
       layers or at the default width as pin access, and the
       specification's trunk rule does not state it. A trunk could then
       leave its layers by up to 2.0 um at any number of places unseen.
     - minor
     - The Clocks section states the allowance, its figure and its reason.
       The report prints each level's longest access piece and total access
       (top 1.260 um and 79.6 um, partition 1.470 um and 60.2 um), and
       reads lengths in DEF units, so a piece of exactly 2.0 um is not read
       as longer.
     - ``tests/test_trunk_report.py`` in CI (fails on a 2.1 um piece off the
       trunk layers and on a 2.1 um narrow piece, passes at 2.0 um);
       ``make trunk-report-divrx`` and ``-divrx_comb`` under
       ``make signoff``
   * - T2
     - The router's first pass over the top leaves about 4,990 violations
       and restarts on finer tracks, where it tapers trunk wires that the
       widening step then mends in the routed DEF. The cause of the
       first-pass violations was not known.
     - moderate
     - Mapped on the top of run 9: nearly all are Metal2 at the pins of
       cells with several close inputs, spread with the cells over the
       read-out band, the LLR stage and the input stage, and none at the
       partitions or on the trunks. A free site beside the ten densest
       masters took the first pass to 3,777 and the router kept the
       design's tracks, but it then wrote 4,092 um of trunk wire at the
       default width. The restart is not what tapers the trunks, so the
       layout of run 9 and its widening step stay.
     - ``runs/route_first_pass.rst``, ``scripts/route_violation_map.py``;
       ``make trunk-report-divrx`` under ``make signoff``
   * - T3
     - Run records named the place-and-route tool and quoted its messages
       outside ``tools/``.
     - minor
     - The records speak of the router and describe its messages. The
       lines themselves, the rule-check command and the stop-file option
       stand in ``tools/log_excerpts.rst``. No other file outside
       ``tools/`` names the four team tools.
     - a search of every file outside ``tools/`` for the tools' names and
       message codes, run for this release
   * - T4
     - The top counted each partition at 20.24 mW, while the partition's own
       run measures 20.30 mW, so the top's IR and power figures rested on
       less power than measured.
     - minor
     - The top counts 20.30 mW, the partition run's figure rounded up, and
       the IR summary fails when the top counts less than the partition's
       run (it failed so on the 20.24 mW report).
     - ``make ir-summary`` under ``make signoff``; the top's whole
       sign-off run
   * - T5
     - The top's sign-off counts 800 excepted endpoints, and neither the
       README nor the integration guide said which they are.
     - minor
     - The integration guide lists the eight exceptions of each mode, the
       endpoints that each covers and why each is safe.
     - ``make exception-endpoints`` (DIVRX integration guide, Timing
       exceptions)
   * - U1
     - Neither level carries a spare cell, so no fix can be made in the
       metal layers alone: every later change needs new placement.
     - moderate
     - Release 1.3 inserts a cluster of 13 spares (inverters, NAND, NOR,
       AOI, OAI, MUX2, XNOR, a strong buffer and a scan flop with reset),
       chosen from release 1.2's change list, in every tile of a grid over
       the core after the last global placement: 10 clusters (130 spares)
       in the partition, 22 (286) at the top, inputs tied low, outputs open,
       flops off the tree and the chains, held from sizing and removal. The
       specification (Spare cells) gives the rule that every logic cell has
       a cluster within 250 um (partition) or 500 um (top), and the
       integration guide says how a metal-only change uses them.
     - ``make spare-map-divrx_comb`` and ``-divrx`` under ``make signoff``
       (fails on a layout with one cluster removed, ``runs/spares.rst``
       records the probe); ``tests/test_spare_map.py`` in CI; the spare
       maps in the hand-off
   * - U2
     - The top's trunk rule was met only by editing the routed DEF after
       routing (the widening step), which the padded-cell trial of T2
       showed does not carry to another layout.
     - moderate
     - The flow routes the top's trunks alone in a technology copy with the
       rule as the trunk layers' own width and spacing, holds them while
       the signal nets route and writes them back under the rule; the few
       trunks that this route takes off their layers are routed with the
       signal nets under their rule. The widening step has left the flow.
       Since release 2.0 the trunk route runs in rounds that mirror the
       tree buffer at each piece off the layers first.
     - ``make trunk-report-divrx`` under ``make signoff`` (243 trunk nets
       at release 1.3 and 227 at release 2.0, 0 faults);
       ``tests/test_trunk_wiring.py`` in CI; ``runs/trunks.rst`` (Release
       1.3, Release 2.0)
   * - U3
     - The kit's extra DRC rules were run on release 1.1's top, not on the
       released 1.2 top.
     - minor
     - They are run once on the release 1.3 top, as for release 1.1, and the
       verdict is recorded.
     - ``runs/extra_drc.rst`` (Release 1.3)
   * - B1
     - At 52% the partition outgrows its die-area goal of 1,080,000 um2 with
       more than about 17,000 um2 of test cells, and its column outgrows a
       3,200 um top: the goal row fails.
     - serious
     - The specification's die-area goals become 1,120,000 um2 (partition)
       and 10,560,000 um2 (top, 3,250 um square), room for twice the
       estimated test cells. Utilization stays at 52% within half a point,
       so the outline follows the cells: with 540 test cells in each
       partition at the first synthesis, 1,459.68 by 729.54 um
       (1,064,895 um2) at 52.22%, and the top 3,157.92 by 3,160.08 um
       (9,979,318 um2).
     - ``signoff run`` goal rows at both levels; ``make check-comb``
       (utilization within half a point of 52%)
   * - B2
     - In the partition, port B only writes and its ``B_DOUT`` is open, so a
       March through port B compares nothing, and a port B write that also
       writes a second word passes.
     - serious
     - The banks run the March through port A, then with every write
       through port B and every read through port A, in separate cycles.
       The banks' port B read path is unused and untested, as the
       specification (Memory test) says.
     - ``scripts/bist_faults.py`` in CI: a port B write that also writes a
       second word, caught with the right bank's flag (partition bank 1, and
       ``u_comb2`` bank 1 at the top)
   * - B3
     - ``bist_done`` and ``bist_fail`` from ``u_comb3`` through an AND and an
       OR to a north pin with a 3.4 ns budget: about 3.3 mm of route in
       3.9 ns.
     - serious
     - A register beside each of the three top pins, placed there by the
       flow; the AND and the OR lie before the output registers, so the run
       along the column has a whole cycle.
     - Sign-off setup on the ``bist_*`` ports in ``func`` at the slow aged
       corner, within the slack check that passes at +0.483 ns; on the
       flow's extraction ``bist_start`` +2.11 ns, ``bist_done`` +2.57 ns,
       ``bist_fail`` +2.82 ns (``runs/release.rst``, release 2.0)
   * - B4
     - The top registers only bits 11:0 and 27:16 of each buffer read port,
       so a stuck bit 13 of a buffer SRAM passes the test.
     - minor
     - Capture flops for the buffer SRAMs' bits 15:12 and 31:28 on each port
       that the test reads, so every bit of every read port is compared.
     - ``scripts/bist_faults.py``: bit 13 of ``u_readout3`` stuck, caught
       with its flag; ``make bist-unload`` reads that flag through a scan
       unload of the stitched top
   * - B5
     - A core reset clears ``*_BIST_EN`` next to an enabled cycle and a scan
       load changes it from a scan flop, so the macro's quiet cycle on each
       side cannot hold and its contents become undefined.
     - minor
     - Allowed and stated in the specification, since the function writes
       every word before it reads it after a reset. The SRAM wrapper's
       assertion flags any operation on the edge before or after a change of
       ``*_BIST_EN`` outside reset and scan.
     - The wrapper assertion in every bench run; ``tb_comb`` runs
       bist_abort (core reset during the test) and bist_scan (``scan_en``
       during the test), and the top bench's runs of the same cases
   * - B6
     - The kit's Liberty has no check on ``*_BIST_EN`` and gives it a few
       fF, while the LEF shows a large gate, so neither timing nor slew sees
       the pin's load.
     - minor
     - One ``sg13g2_buf_8`` beside each macro drives both pins, held through
       synthesis and layout and placed 12 um out from the pins; the
       specification gives its margin (two quiet cycles, 15 ns, against a
       transition under 0.2 ns).
     - ``make check-comb`` and ``check-top`` (driver at most 40 um from its
       farther pin); sign-off slew check at the driver
   * - V1
     - No memory test: the SRAMs' test ports are tied off, scan does not
       cover the arrays, and a chip cannot reach the 16 inside the hardened
       partition.
     - moderate
     - Release 2.0 adds the memory test at both levels (specification,
       Memory test). The RTL freeze moves to the commit that completes the
       test logic.
     - Rows B1 to B6; bench runs and ``scripts/bist_faults.py``
   * - V2
     - The partitions' registers are clocked up to 0.130 ns ahead of the
       top's at the slow corners in release 1.3 (release 1.2: 0.050 ns at
       the fast corners), and where it grows was not traced.
     - minor
     - Traced: the partitions' branch was balanced on wire estimates with
       the platform's via resistance, a tenth of the technology LEF's, and
       nothing balanced it again after routing. The 2.0 flow balances with
       the LEF's vias, which removes about 0.04 ns at the slow corners:
       -0.097 ns at slow aged on the release layout (1.3: -0.130 ns). The
       rest, the estimate's remaining shortfall on the top's tree and the
       view's extraction, is measured and stays open.
     - ``runs/clock_v2.rst``; ``make flat-timing`` (mean arrivals at every
       corner)
   * - V3
     - The interface contract says that a mark symbol's configuration writes
       follow the early read-out's last ``psum_rd``; the sequencer sends them
       before it.
     - minor
     - The contract now says what the RTL does, and why it is harmless: the
       writes load shadow registers that become active at ``sym_first``.
     - Top bench run mark (groups read out early, compared word by word)
   * - V4
     - A group start mark inside an open group makes that symbol take about
       1,300 cycles; the specification does not claim the 1,089-cycle limit
       for it, but no run measured it and the README did not list it.
     - minor
     - Measured by a bench run with a figure of its own and listed in the
       README's open items with that figure.
     - Top bench run mark (FIGURE ``mark_in_group_cycles``)
   * - P1
     - Gating the memory-test controller by its run state stops the clock
       in IDLE, where the settle count, the armed flag, the phase and the
       ``bist_start`` registers must see the rise: after a core reset
       ``bist_start`` rises and ``bist_done`` never does.
     - serious
     - The settle count, the armed flag, the phase register with the hold,
       run, test enable and done flags, the result flag and the start
       registers of both levels stay on the free clock. Only the position
       counters and the command registers of the controller, the stages
       beside the SRAMs and the capture flops are gated, by the run state
       (the stage from the controller's start to one edge after its end).
     - Partition bench runs of the memory test (start in every state of the
       function, resets, start after an aborted test) and the top bench's
       memory-test phase in every run; ``scripts/bist_faults.py``
   * - P2
     - A register behind a gate sees no asynchronous reset in a two-state
       run that starts in reset, so a stage's hold or an enable can come up
       at 1 and hold every SRAM enable off.
     - serious
     - Every new gate of registers with a reset is held open while the
       reset is asserted and for the first edge after its release, by a flag
       on the free clock (``in_reset`` in the partition and in each memory
       test module, and in each unit of the top). On that first edge every
       such register either keeps its load condition inside the gate or
       loads a value that equals its reset value or that nothing reads. The
       partition's configuration gates open on the reset input itself,
       because a shadow register loads unconditionally behind its gate and
       would take the input register's value on that edge.
     - Sign-off gatesim at both levels, on the synthesized and the final
       netlists, from three random starts and from all ones, every run
   * - P3
     - The target was the top's sign-off figure, 78% of which is four
       copies of a typed 21.58 mW from the partition's ``forward`` run, a
       directed case that a lever on forwarded reads cuts far more than the
       workload.
     - serious
     - The target is the block's flat power on the top's ``workload`` run,
       from both levels' final netlists and parasitics (``make
       flat-power``), taken the same way for release 2.0 and 2.1. The script
       fails on a missing netlist or parasitics file and on activity missing
       from more than 5% of the pins. The top's sign-off counts each
       partition at its own run's figure.
     - ``make flat-power`` (release 2.0 71.49 mW, release 2.1 41.93 mW);
       its failing run on a missing parasitics file (``runs/power.rst``)
   * - P4
     - The test compares at the read register beside each macro, which
       loaded every cycle; gated by the functional read alone it would hold
       a stale word on a test read, and good memories would fail.
     - serious
     - The SRAM wrapper marks the cycle after each read of a port,
       functional or test (``rd_data_valid``, ``rd_b_data_valid``), and the
       read registers beside every macro load on the next edge. The buffer
       SRAMs' capture flops load on the edge after each test read.
     - ``scripts/bist_faults.py`` (fault-free run passes, every fault run
       fails with its memory's flag); ``make bist-unload``
   * - W1
     - The top's global route overflowed by 20 tracks in 19 gcells in the
       read-out gap (release 1.3: 1) before detailed routing. On the gated
       design the partition's also overflowed, by 10 tracks at the west
       ends of the channels between its banks.
     - moderate
     - At the top, 239 nets cross the middle of each buffer SRAM's pin edge
       in the gap and took 95% of its Metal2 and Metal4 tracks, 48 of them
       and 144 nets along the pin edges from the memory test; the incremental
       route after the repairs and the held trunks added to it. The flow
       now routes every net again after the repairs, keeps the nets that
       join several pins of one SRAM above Metal2, and cuts Metal2 and
       Metal4 by 0.45 and 0.1. In the partition the gated design packed
       cells into the west ends of the channels between the banks, where
       every net of a channel enters: soft blockages keep placement out of
       them, the clock gates stand in the middle of their registers, and
       the partition also routes again after its repairs. The top has no
       overflow before detailed routing; the partition has 1 track in 1
       gcell (release 2.0: none), left open.
     - ``make pin-edge-congestion-divrx`` and ``-divrx_comb``
       (``runs/read_out_gap.rst``)
   * - W2
     - The slew repair on the routed signal nets stood aside when the
       extractor refused the layout with the trunks held, so a flow stage did
       nothing without failing.
     - moderate
     - No log holds the refusal; on the release 2.0 layout the extractor
       took all 15,660 nets and the repair found no pin over its limit. The
       repair had caught every extraction error and gone on, so a run that
       never happened read like one that found nothing. The stage now fails
       when the held layout cannot be extracted or a report line cannot be
       read, and it reports the pin nearest its limit.
     - ``make route-top`` (``runs/read_out_gap.rst``)
   * - W3
     - The first release 2.1 top failed its trunk report on 2 of 311 trunk
       nets, which the trunk route alone took off their layers and the
       signal route then drew partly narrow.
     - moderate
     - The trunk route's keepout at each buffer SRAM's pin edge found the
       edge by joined pins, which the trunk nets' own layout lacks, so it
       stood on the far side and kept a trunk from a leaf buffer there; it
       is removed, as no released layout had one at the pin edges. A load
       under three other trunks in a crowded row kept a 2.1 um piece
       whichever way it was mirrored: later mirror rounds now try the
       buffers of the crowding trunks, and a round that gains nothing is
       undone.
     - ``make trunk-report-divrx``; ``tests/test_trunk_wiring.py``
       (``runs/trunks.rst``)
   * - G1
     - The memory test's registers take a clock edge in every functional
       cycle (breakdown line: memory-test registers, 5.4 mW over the block
       at the workload's duty).
     - moderate
     - Gated by the run state (row P1).
     - ``make power-cut``: 4.24 mW over the block (partitions 3.04, top 1.19)
   * - G2
     - The read-modify-write registers of each bank (read, merge, write,
       written and older stages) load every cycle though they are used only
       under their valids (breakdown lines: write stage 3.3 mW, written 3.1
       mW, older 2.5 mW, read and merge stages).
     - moderate
     - One gate for each stage and bank, enabled by that stage's valid. The
       write stage loads only with a write, so the port's address and data
       hold still between writes.
     - ``make power-cut``: 10.61 mW over the four partitions
   * - G3
     - The read register beside each bank loads every cycle (breakdown
       line: ``rd_data``, 2.5 mW).
     - moderate
     - Loads on the port's actual read (row P4).
     - ``make power-cut``: 1.86 mW over the four partitions
   * - G4
     - The partition's pin, weight, lane, address, sweep and read-out
       registers load every cycle (breakdown lines: ``u_input``,
       ``u_weight``, ``u_address``).
     - minor
     - Gated in groups by their strobes and valids; the read-out's output
       register also takes the edge after its last word, which clears it.
     - ``make power-cut``: 3.13 mW over the four partitions
   * - G5
     - The top's input stage, read-out registers beside the buffer SRAMs,
       clip outputs, LLR chain, sequencer, threshold and buffer-write
       registers load every cycle (breakdown lines: ``u_input``,
       ``u_readout``, ``u_llr``, ``u_buffer_write``).
     - moderate
     - Gated in groups by their valids, each with the edges after it that
       keep every port's value as in release 2.0 in every cycle.
     - ``make power-cut``: 3.65 mW at the top; the SRAM lines fall by 0.82 mW over the block as addresses and data hold still
   * - G6
     - The clock tree runs its buffers every cycle, and gates that
       placement leaves away from their registers carry gated trunks across
       the block (breakdown line: clock tree, 2.1 mW a partition and
       5.4 mW at the top).
     - moderate
     - The tree is built again on the gated design, each gate first moved
       to the middle of its registers.
     - ``make power-cut``: 5.23 mW over the block (partitions 3.67, top 1.57)
   * - K1
     - The plan changed only the locked period. The sign-off passes the
       bench's ``period_ns`` from the design description's first clock,
       still 7.518 ns, and the flat power script, the lane workloads, the
       buffer window and the scan unload fixed 7.518 ns, so the 150 MHz power
       and energy would have been taken at 133 MHz activity. The locked fault
       bench fixes 7.518 ns too.
     - serious
     - Both design descriptions give ``core_clk`` at 6.666 ns
       (``period_ns``, ``target_ns``). Every script that runs a bench or
       turns cycles into time reads the period from the design description,
       and the flat power run fails when the period that the bench log prints
       is another. The fault bench's runs are zero-delay, so its fixed period
       does not change their results (verification plan).
     - ``tests/test_flat_power.py``; sign-off ``bench`` and ``power``
       at 6.666 ns
   * - K2
     - The SRAM read budget took 5.62 ns for clock to output. With both
       derates and a realistic clock slew and load the read takes 5.90 to
       6.07 ns, 0.1 to 0.25 ns short of nothing after the flip-flop's setup,
       and an early macro clock is paid by every macro input.
     - serious
     - The budget is derived again in the specification. Every SRAM output
       already goes straight into a register at the macro's pin edge. Each of
       those registers is clocked behind its own read gate, 0.3 to 0.5 ns
       after its macro, so the reads kept +0.80 ns on the release 2.1 layouts
       at 6.666 ns, and no early macro clock is built, which would have cost
       the macros' inputs. The SRAM clock pins have a slew limit of 0.25 ns
       of their own.
     - ``make check-clock-slew-NAME`` (SRAM clock pins); sign-off ``slack``
       (``runs/speed.rst``)
   * - X1
     - The top's signal route gave each detailed-route call a 300 s
       wall-time limit, and five builds of the first 2.1 flow gave three
       different tops.
     - serious
     - No stage that changes the layout stops on wall time: each signal
       route call is bounded by its iterations and runs until it ends by
       itself. Two builds side by side at 4 threads give the same
       ``final.def`` at both levels.
     - ``runs/release.rst`` (release 3.0)
   * - X2
     - The partition's clock slew rose to 0.479 ns at
       ``clkbuf_2_1__f_core_clk`` against the 0.5 ns limit, after the gated
       trees changed the upper levels' load.
     - moderate
     - The tree builder sized the upper nets to the constraints' 0.5 ns on
       placement estimates, and routing added the rest. Both trees are now
       built and repaired to a flow target of 0.35 ns, and the SRAM clock
       pins are held to 0.25 ns: 0.328 and 0.229 ns at worst in release 3.0
       (SRAM pins 0.208 and 0.186 ns), every corner in ``runs/speed.rst``.
       The top's tree could still leave a weak cell on an SRAM clock net
       (an ``sg13g2_inv_1``, 0.272 ns once extracted, on a layout before
       release 3.2), so each tree cell that drives an SRAM clock pin now
       takes at least size 8.
     - ``make check-clock-slew-divrx_comb`` and ``-divrx``
   * - X3
     - The partitions' registers were clocked 0.123 ns after the top's at
       slow aged, and the balance was not traced after the gated trees.
     - moderate
     - The branch is balanced on the global routes, whose estimates time the
       top's tree and the branch unlike sign-off's extraction, by an amount
       that changed sign from one layout to the next (+0.097 ns at slow aged
       on the first 6.666 ns top, -0.074 ns on release 3.1's, which left the
       window at -0.160 ns). The top is now routed twice from its clock
       tree, and the final route aims the branch from the probe's window,
       timed flat on sign-off's extraction at the slow aged and both fast
       corners. The window is 0.10 ns at every corner, and flat timing fails
       outside it: release 3.2 gives -0.028 ns at slow aged to +0.006 ns at
       fast.
     - ``make flat-timing``, ``make window-top`` (``runs/clock_v2.rst``)
   * - X4
     - The kit's extra DRC rules were run on the release 2.0 top, not on
       release 2.1's.
     - minor
     - Run on the release 3.2 top: ``drc`` passes with no marker (release
       3.0's run had left one ``M4.d`` marker at ``u_comb1``'s north edge,
       untraced). The partition's sign-off runs the extra rules in every
       release, with no marker.
     - ``runs/extra_drc.rst`` (release 3.2)
   * - X5
     - The partition's global route keeps 1 track of overflow in 1 gcell at
       a channel mouth before detailed routing.
     - minor
     - Left open with its cause: the release 3.0 partition's last global
       route leaves 4 gcell edges 1 track over the adjusted capacity, with
       free tracks beneath each, at the west ends of banks 1 and 3 where
       their read-modify-write data nets meet the logic band; the detailed
       route clears them. The larger outline of the speed grade did not
       clear them.
     - ``make route-comb`` (``runs/speed.rst``)
   * - E1
     - At 6.666 ns the top's input ``eq_valid`` reached ``u_input.eq_ready``
       through the beat position's increment, a 9-bit compare and the end
       logic after arriving 3.4 ns into the cycle: -0.442 ns on the release
       2.1 top.
     - serious
     - ``eq_ready``'s next value and the beat position are formed from
       registers for each outcome of the inputs (no beat, a last beat,
       another beat), and the inputs only select among them. The cycle
       behaviour at every port is unchanged.
     - ``scripts/rtl_equiv.py`` against release 2.1 (970 points proven);
       +0.692 ns into ``u_input.eq_ready`` on the release 3.0 top

Checked without a finding
-------------------------

The following figures were recomputed from the specification and the kit's
views and found to hold. Figures that rest on an average cell area or on an
estimated power are estimates until synthesis and the IR runs replace them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - Partition outline
     - 13,000 cells at 20 um2 plus four banks of 96,267 um2 give
       645,067 um2, so 52% needs a core of 1,240,513 um2, about 1,575 by
       788 um at 2:1. Two banks per row leave a north gap of 169 um for 57
       pins, and the rows leave a logic band of 514 um for the 29 west and
       34 east pins.
   * - Top outline
     - Four partition outlines of 808 um and three 30 um channels make a
       column of 3,322 um, and the top is about 3.4 to 3.5 mm square. A turned
       buffer SRAM (702.83 um) fits beside a partition (808 um), and each
       channel holds about 142 horizontal tracks for the 57 nets that end in
       it.
   * - SRAM read budget
     - A clock-to-output of 5.25 to 5.40 ns becomes 5.90 to 6.07 ns with
       aging and OCV (1.1235). Of 6.666 - 0.23 = 6.436 ns this leaves 0.37
       to 0.54 ns, and 0.1 to 0.25 ns after the capture flip-flop's setup,
       with the read gate's delay on the capture clock as the margin (row
       K2). Release 2.1 checked the same budget at 7.518 ns.
   * - Port budgets
     - A partition port has 0.6 x 6.666 = 4.00 ns outside and 2.67 ns
       inside, and every such port is registered beside its pin. The top's
       ``eq_*`` inputs have 3.04 ns inside and its ``llr_*`` ports 5.77 ns.
       ``scripts/flat_timing.tcl`` checks the split across the hierarchy;
       it finds one hold miss of 0.046 ns from ``scan_in[1]``, listed as
       open.
   * - Latency chains
     - Buffer read to partial-sum write takes 8 of 11 edges, and partial-sum
       read to FIFO write 6 of 7, each edge one register.
   * - Throughput
     - At ``LANES`` = 2 a symbol with read-out takes 5 + 256 + 10 + 8 + 512
       = 791 cycles, and at ``LANES`` = 1 it takes 1,047, both within the
       limit of 1,089.
   * - FIFO depth
     - Between a ``psum_rd`` and the core side seeing the word read lie
       about 60 ns of pipeline, 30 ns of write-pointer synchronizer, 10 ns
       of read and 23 ns of read-pointer synchronizer, 123 ns in all. At 0.4
       words per core cycle that is about 7 words, far below 32, so the
       depth never slows a read-out while ``llr_ready`` is 1.
   * - IR drop
     - About 29 mA at 1.08 V over 45 TopMetal2 straps of 12.3 ohm gives
       1.0 mV at the middle of a strap fed at both ends, against 16.2 mV
       (1.5% of 1.08 V) for each level.
   * - Scan shift
     - A core chain of about 900 flip-flops shifts in 36 us at 25 MHz, and
       the longest top net of a chain, about 2.4 mm around a partition, is
       far inside the 10 ns budget of the shift mode.
   * - Reset lengths
     - Eight cycles cover the two synchronizer edges and the two further
       edges of the synchronous copy in each domain, and the handshake holds
       both domains in reset for as long as it needs.
