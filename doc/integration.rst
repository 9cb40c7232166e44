DIVRX integration guide
=======================

DIVRX is the diversity-mode combining receiver of the wavelet-OFDM power-line
modem, built on IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C)
with the 7% aging derate of the 20-year meter grade. This is release 3.0, the
block's 150 MHz speed grade. Release 2.1 is the 133 MHz product of the same
block, with the same ports, latencies and cycle behaviour; its views come
from its own release (``make rebuild-2.1``). You place one hard
block, ``divrx``, which holds the symbol buffer, the clip and distribution
logic, the LLR stage, the LLR FIFO and four copies (``u_comb0`` to
``u_comb3``) of the combining partition ``divrx_comb``. The block is built
with ``LANES`` = 3, so each partition takes three values a cycle. The
partition's own views are handed off as well, so that you can time and check
the top with the partitions as blocks or flat.

This guide gives what you need to place, connect, time and check the block.
The function behind the ports is in the DIVRX specification, and the order of
events at each port in the DIVRX interface description. The figures of the
final layouts are collected in `Figures of the current build`_ and are not
repeated elsewhere.

Hand-off files
--------------

``make handoff`` writes every file below into ``build/handoff/`` from the
final layouts and the sign-off runs of the build at hand. It stops if a sign-off
run is missing or did not pass, if a layout or view changed after the
sign-off run that judged it, or if a constraints file does not read back
clean on its netlist. ``build/handoff/MANIFEST.csv`` lists each file
with its level, corner or mode, the commit (``git describe``), the sign-off
run folder it was taken from, its source and its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Use
   * - ``divrx/divrx.gds``
     - layout of the top, with the four partitions and the 20 SRAMs merged
   * - ``divrx/divrx.v``
     - gate netlist of the top, for timing, with ``divrx_comb`` as a module
   * - ``divrx/divrx.pg.v``
     - gate netlist with ``VDD`` and ``VSS`` on every cell, for LVS
   * - ``divrx/divrx.rc_max.spef``, ``rc_nom``, ``rc_min``
     - parasitics of the top's own nets at each extraction corner
   * - ``divrx/divrx.func.sdc``, ``divrx.shift.sdc``
     - constraints of the top in each mode
   * - ``divrx_comb/divrx_comb.gds``
     - layout of the partition
   * - ``divrx_comb/divrx_comb.lef``
     - abstract of the partition: pins, obstructions and supply pins
   * - ``divrx_comb/divrx_comb_CORNER.lib``
     - timing view of the partition at each of the five corners
   * - ``divrx_comb/divrx_comb.v``, ``divrx_comb.pg.v``
     - gate netlists of the partition, without and with supply pins
   * - ``divrx_comb/divrx_comb.rc_max.spef``, ``rc_nom``, ``rc_min``
     - parasitics of the partition at each extraction corner
   * - ``divrx_comb/divrx_comb.func.sdc``, ``divrx_comb.shift.sdc``
     - constraints of the partition alone in each mode
   * - ``timing/timing.csv``
     - worst setup and hold slack of each level and flat, fresh and aged
   * - ``timing/divrx_comb.rpt``, ``divrx.rpt``, ``flat.rpt``
     - the same figures with the worst path of every path group
   * - ``reports/trunks_divrx_comb.txt``, ``trunks_divrx.txt``
     - every clock trunk net with its layers, widths and verdict
   * - ``reports/spares_divrx_comb.txt``, ``spares_divrx.txt``
     - every spare cell with its cluster, cell, place and tie nets (see
       `Spare cells`_)
   * - ``reports/sdc_readback.txt``
     - the result of reading each SDC back on its netlist

To time the block flat, read ``divrx.v`` and ``divrx_comb.v``, link
``divrx``, read the top's SPEF and then the partition's SPEF once for each
instance (``read_spef -path u_comb0`` and so on). The gate netlists leave out
the filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``), which hold no
devices, and keep the antenna diodes.

Corners
~~~~~~~

Every corner is timed with 5% OCV, early and late, on cells and nets. The
aged views multiply every delay table of the cells and SRAMs by 1.07 and
change nothing else. The kit has no SRAM view at -40 C, so both fast corners
pair the -40 C cell views with the SRAM's -55 C view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and SRAMs
     - Parasitics
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - ``rc_max``
   * - ``slow_1p08V_125C_aged``
     - aged copy of the slow views
     - ``rc_max``
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - ``rc_nom``
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C (SRAM at -55 C)
     - ``rc_min``
   * - ``fast_1p32V_m40C_aged``
     - aged copy of the fast views
     - ``rc_min``

The three SPEF files of a level come from one extraction with the kit's
rules. ``rc_max`` and ``rc_min`` scale its capacitance by 1.12 and 0.88
through their ``*C_UNIT`` line, as sign-off does. Your reader must honour a
capacitance unit other than 1 PF, or the three files will give the same
delays.

Ports and budgets
-----------------

Every port budget counts from the mean clock arrival at the registers of the
level, not from the clock pin. In the SDC this is written as the clock
arrival at one reference register, the one nearest that mean at all five
corners, and the header of each SDC lists the mean and the reference's
arrival at every corner. To meet a budget, clock the registers of yours that
face these ports at the block's mean arrival (see Clocks). Every input is
driven by ``sg13g2_buf_4`` and every output loaded with 10 fF in the
constraints. Minimum delays are 0 ns throughout.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge, layer
     - ``func`` (max, clock)
     - ``shift`` (max, clock)
   * - ``core_clk``
     - in
     - 1
     - west, Metal5
     - 6.666 ns period
     - 40 ns period
   * - ``core_rst_n``
     - in
     - 1
     - west, Metal3
     - 6.666 ns max delay, no clock
     - 40 ns max delay, no clock
   * - ``eq_valid``, ``eq_data[47:0]``, ``eq_cfg``, ``eq_last``
     - in
     - 51
     - west, Metal3
     - 3.4 ns, ``core_clk``
     - 10 ns, ``core_clk``
   * - ``eq_ready``
     - out
     - 1
     - west, Metal3
     - 3.4 ns, ``core_clk``
     - 10 ns, ``core_clk``
   * - ``fec_clk``
     - in
     - 1
     - east, Metal3
     - 10 ns period
     - 40 ns period
   * - ``fec_rst_n``
     - in
     - 1
     - east, Metal3
     - 6.666 ns max delay, no clock
     - 40 ns max delay, no clock
   * - ``llr_ready``
     - in
     - 1
     - east, Metal3
     - 4.0 ns, ``fec_clk``
     - 10 ns, ``fec_clk``
   * - ``llr_valid``, ``llr_data[31:0]``
     - out
     - 33
     - east, Metal3
     - 4.0 ns, ``fec_clk``
     - 10 ns, ``fec_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - north, Metal4
     - held at 0
     - held at 1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 16
     - north, Metal4
     - 1.0 ns, ``core_clk``
     - 10 ns, ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 2
     - north, Metal4
     - 1.0 ns, ``fec_clk``
     - 10 ns, ``fec_clk``
   * - ``bist_start``
     - in
     - 1
     - north, Metal4
     - 3.4 ns, ``core_clk``
     - 10 ns, ``core_clk``
   * - ``bist_done``, ``bist_fail``
     - out
     - 2
     - north, Metal4
     - 3.4 ns, ``core_clk``
     - 10 ns, ``core_clk``

Each group of pins stands at the middle of its edge. The scan ports carry no
data in ``func``, where ``scan_en`` holds every chain off, so their budget
there is only a bound. ``eq_ready``, ``llr_valid``, ``bist_done`` and
``bist_fail`` come from registers and never depend on an input of the same
cycle, so no path runs from an input pin to an output pin.

During accumulation the top reads the symbol buffer on both of its ports,
and a buffer write cannot share a port with such a read. ``eq_ready`` is
therefore 0 for 172 cycles of each symbol, from the cycle before the first
read to the cycle before the short last beat. The read of a symbol starts
only once its energy and threshold are known, so at full input rate the next
symbol's first buffer write (beat 1) waits about 24 cycles before the read
starts, and ``eq_ready`` is 0 for 196 cycles in a row every symbol (189 with
a seven-beat configuration packet between the symbols). A beat that you
offer in that window, data or configuration, is taken in order once the read
has ended. The input therefore needs 708 cycles a symbol, and the spacing
measured at full input rate is in the figures table.

``llr_ready`` must change only at ``fec_clk`` edges, also while ``fec_rst_n``
is asserted, because it reaches the FIFO's read pointer. Drive it from a
register with a synchronous reset.

Partition ports
~~~~~~~~~~~~~~~

You need these only to time or check the top with the partitions as blocks.
Each port except the clock, the reset and the test controls is registered
beside its pin, with 60% of the period outside the partition and 40% inside in
``func``. ``part_id`` is tied at the top to the partition's number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge, layer
     - ``func`` (max)
     - ``shift`` (max)
   * - ``core_clk``
     - in
     - 1
     - west, Metal5
     - 6.666 ns period
     - 40 ns period
   * - ``sym_valid``, ``sym_first``
     - in
     - 2
     - west, Metal3
     - 4.000 ns
     - 10 ns
   * - ``sym_data[35:0]``
     - in
     - 36
     - west, Metal3
     - 4.000 ns
     - 10 ns
   * - ``sym_erase[2:0]``
     - in
     - 3
     - west, Metal3
     - 4.000 ns
     - 10 ns
   * - ``psum_rd``
     - in
     - 1
     - east, Metal3
     - 4.000 ns
     - 10 ns
   * - ``psum_valid``, ``psum_data[31:0]``
     - out
     - 33
     - east, Metal3
     - 4.000 ns
     - 10 ns
   * - ``core_rst_n``, ``part_id[1:0]``, ``cfg_valid``, ``cfg_addr[2:0]``,
       ``cfg_data[31:0]``, ``scan_in[7:0]``
     - in
     - 47
     - north, Metal4
     - 4.000 ns
     - 10 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - north, Metal4
     - 4.000 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - north, Metal4
     - held at 0
     - held at 1
   * - ``bist_start``
     - in
     - 1
     - north, Metal4
     - 4.000 ns
     - 10 ns
   * - ``bist_done``, ``bist_fail``
     - out
     - 2
     - north, Metal4
     - 4.000 ns
     - 10 ns

Every partition port is timed against ``core_clk``. ``core_rst_n`` reaches
the partition from the top's synchronizer and is timed as data.
``test_mode`` is not read inside the partition and is kept so that every
placement receives the same test controls. Every output of the partition is
driven by an ``sg13g2_buf_4`` port buffer that is held against resizing. The
top's wire from a north pin runs along the channel to the first top buffer
beside the column, about 700 um, and a smaller driver missed the 0.9 ns slew
limit there.

Lane ``l`` of ``sym_data`` is in bits ``12l+11`` to ``12l``, with its erase
flag in ``sym_erase[l]``. A symbol reaches the partition path by path, 86
beats each, so 172 beats in all. The last beat of each path is short: lane 0
carries value 255 of the path, and lanes 1 and 2 carry 0 with ``sym_erase``
set, from which the partition takes no update.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
     - Transition at every clock pin
   * - ``core_clk``
     - 150 MHz, 6.666 ns
     - 25 MHz, 40 ns
     - 0.23 ns, 0.05 ns
     - 0.5 ns at most
   * - ``fec_clk``
     - 100 MHz, 10 ns, asynchronous to ``core_clk``
     - 25 MHz, 40 ns
     - 0.23 ns, 0.05 ns
     - 0.5 ns at most

The limit of transition on data pins is 0.9 ns. Between the two clocks only
the FIFO storage and two-stage synchronizers are crossed. These paths are
bounded by a maximum delay of 6.666 ns without clock latency, and hold is not
checked between the clocks because their phase is free.

Timing exceptions
~~~~~~~~~~~~~~~~~

The top's constraints hold eight exceptions, the same in both modes
(``constraints/divrx.common.sdc``): a maximum delay and a hold false path for
each of the two clock crossings and for each raw reset. No path inside one
clock has an exception. ``make exception-endpoints`` lists the endpoints of
each bound on the final netlist at the slow aged corner
(``build/checks_layout/divrx/exceptions/exception_endpoints.txt``), and the
hold false paths have the same start and end points as the bounds.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Exception
     - ``func``
     - ``shift``
     - Endpoints, and why the exception is safe
   * - ``core_clk`` to ``fec_clk``, maximum delay 6.666 ns without clock
       latency, hold not checked
     - 40
     - 40
     - ``llr_data`` (32), the first stages of the write pointer's
       synchronizer (6), the clear request's and the request flag's first
       stages (2). A FIFO word is read into ``llr_data`` only after the
       synchronized write pointer shows it written, two ``fec_clk`` edges or
       more after the write, and the Gray pointer changes one bit a word, so
       only the skew between its bits needs a bound.
   * - ``fec_clk`` to ``core_clk``, the same
     - 7
     - 7
     - the first stages of the read pointer's synchronizer (6) and of the
       clear acknowledgment (1), for the same reason.
   * - ``core_rst_n``, maximum delay of the shorter clock period
       (6.666 ns in ``func``, 40 ns in ``shift``), removal not checked
     - 17
     - 536
     - In ``func`` the two reset synchronizer stages, the flip-flops of the
       pointer clear handshake, and the inputs of three gates (the
       ``test_mode`` bypass mux among them) and a diode, which end there. The reset is
       asserted asynchronously and released through the synchronizer, so
       its release is timed from the synchronizer's last stage, not from
       the pin. In ``shift`` ``test_mode`` bypasses the synchronizers, so
       the raw reset reaches every core-domain flip-flop with a reset, the
       partitions' ``core_rst_n`` pins and the diodes on that net, and,
       through the pointer clear of an overlap, the data pins of both FIFO
       pointers, their Gray copies and the group flags. There the tester
       changes the reset only while both clocks are stopped, 40 ns or more
       from any edge (specification, Resets), so the bound brings every
       change to its registers before the next edge and no edge comes close
       enough before a change for removal to matter.
   * - ``fec_rst_n``, the same
     - 16
     - 38
     - In ``func`` the FEC reset synchronizer, the handshake flip-flops and
       the inputs of three gates. In ``shift`` the FEC reset synchronizer,
       the first stage of the read side's reset copy, the handshake
       flip-flops and, through the pointer clear, the same pointer and flag
       data pins as ``core_rst_n``. The reasons are those of
       ``core_rst_n``.

That is 80 endpoints in ``func`` and 621 in ``shift``, 701 over both modes
for the bounds, on the release 3.1 layout (``make exception-endpoints``,
which ``make signoff`` does not run, and which was not run on release
3.2's). The sign-off counts 12 exceptions and 1,408 excepted endpoints over
both modes on the release 3.2 layout (release 3.1: 1,402), with the hold
exceptions counted beside the bounds. The partition's constraints hold no maximum delay, false
path or multicycle path, only the case analysis of ``scan_en`` and
``test_mode`` in each mode, and its sign-off counts four exceptions with no
excepted endpoint.

The block contains its own clock trees. ``core_clk`` enters at the middle of
the west edge on Metal5, and its trunk runs along the west side of the
partition column on TopMetal1 and turns east on Metal5 into each partition's
``core_clk`` pin, which is on Metal5 at the middle of the partition's west
edge. The partitions' clock pins are driven by a branch of their own: a row
of stages at the root buffer, a spine buffer west of the column and a driver
west of each pin. ``fec_clk`` enters on the east edge and clocks only the FEC
domain beside it. Inside a partition the trunk runs east on Metal5 and
branches north and south on Metal4. Every trunk net has twice the kit's
minimum width and spacing (Metal4 and Metal5 0.40 um at 0.42 um, TopMetal1
3.28 um at 3.28 um).

The partition's timing view carries its insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, derated early and
late by the OCV, and the views give the mean register latency of the
partition at each corner. The top's branch is sized so that each partition's
clock pin is reached early by that mean latency, and a register inside a
partition is then clocked together with the top's registers on average. The
four partitions get the same early arrival. Flat timing shows how well this
holds, and the figures table gives the offset of the partitions' mean
arrival from the top's.

For your tree, the block is a sink at its ``core_clk`` and ``fec_clk`` pins
with the insertion delay of the mean register arrival, listed for each
corner in the figures table and in the header of each top SDC. Balance the
registers that face the block's ports to that arrival, or take the
difference out of the budgets above.

Resets
------

``core_rst_n`` and ``fec_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The logic that feeds a FIFO pointer takes a further copy of its reset
that is asserted and released synchronously. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - ``eq_ready`` falls at once, every group that was open or being read
       out is lost, the partial FIFO word is dropped and the write pointer
       holds. The partitions sweep their banks for 256 cycles after the
       release.
   * - ``fec_rst_n`` alone
     - 8 ``fec_clk`` cycles
     - ``llr_valid`` falls within four ``fec_clk`` edges, the read pointer
       holds, and after the release the oldest unread word comes first.
   * - both, at power-up
     - together for 8 ``fec_clk`` cycles
     - every register of both domains is reset and both FIFO pointers are
       cleared

When both resets are asserted, their overlap decides the FIFO pointers.

.. list-table::
   :header-rows: 1

   * - Overlap of the two resets
     - FIFO pointers
   * - 2 ns or more
     - both cleared, and every word in the FIFO is dropped
   * - less than 2 ns
     - both cleared, or neither, so that they always agree

The FIFO pointers have no other clear than the power-up row. Both clocks
must run while a reset is asserted and until the clear handshake has
completed, which takes about eight edges of each clock after the overlap
ends. Both domains stay in reset until then, even if both resets have risen.
In ``test_mode`` change the resets only as the tester rule of the
specification's Resets section allows, with both clocks stopped. An overlap
of both resets there starts no handshake: it clears both pointers and
``llr_valid`` while both resets are asserted and both clocks run, and both
domains leave reset with the FIFO empty.

After ``core_rst_n`` rises, the core domain leaves reset at the second
``core_clk`` edge (or the third, if the rise meets the synchronizer's setup
window), and ``eq_ready`` rises at the next edge. The first symbol is
discarded unless it carries a group start mark. After ``fec_rst_n`` rises,
the read side leaves reset at the fourth or fifth ``fec_clk`` edge.

A core reset that cuts the read-out of a group ends that group with a
closing word. The FIFO words of the group that were complete are still
delivered, and once the core domain leaves reset and the FIFO has a free
word, the core side commits the closing word ``0xE0820820`` before any word
of the next group. Every group that has a word in the FIFO therefore ends
with exactly one word with bit 31 set. A reset that comes before a group's
first word or after its last word sends no closing word, and neither does a
pointer clear by both resets together, which empties the FIFO.

LLR FIFO at the FEC side
------------------------

The FIFO holds 32 words of 32 bits. A word is taken at each ``fec_clk`` edge
at which ``llr_valid`` and ``llr_ready`` are both 1. ``llr_valid`` is 0 while
the FIFO is empty, and ``llr_valid`` and ``llr_data`` hold until the word is
taken.

.. list-table::
   :header-rows: 1

   * - Bits of ``llr_data``
     - Content
   * - 29 to 0
     - LLR ``5w + i`` in bits ``6i+5`` to ``6i``, for word ``w`` of the group
   * - 30
     - the group was read out incomplete, because a group start mark came early
   * - 31
     - last word of the group

A group of 1,024 LLRs fills 205 words, and field 4 of its last word holds 0.
A closing word has bits 31 and 30 set and every field at -32, so its field 4
is never 0, and you can tell it from a group's own last word by that field.
The 1 to 204 words before it are the cut group's first LLRs, which you can
decode as a group read out incomplete or drop. An LLR is a 6-bit two's complement value from -31 to 31. The code -32 marks a
bit of which every copy was erased, and you take it as an LLR of 0 with
nothing received. With ``llr_ready`` held at 1 the FIFO never fills, since a
read-out makes about 53 million words a second. If you hold ``llr_ready``
low, the read-out pauses without loss, the block stops taking symbols, and
``eq_ready`` falls once the symbol buffer is full.

Scan
----

Every flip-flop but the spare flops is on a scan chain, with no compression. The top has eight
core chains and one FEC chain, so no chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - From
     - Through, in order
     - To
   * - 0 to 7 (``i``)
     - ``scan_in[i]``
     - chain ``i`` of ``u_comb0``, ``u_comb1``, ``u_comb2`` and ``u_comb3``,
       then a segment of the top's core registers
     - ``scan_out[i]``, from a top register with a reset
   * - 8
     - ``scan_in[8]``
     - the FEC-domain registers
     - ``scan_out[8]``, from ``u_resets.u_fec_reset.stage2``

No chain ends on the first stage of a synchronizer, and every scan output is
known after reset. In release 2.1 a partition chain holds 182 flip-flops
(1,456 over its eight chains), and a core chain 1,066 or 1,067 with its top
segment, so the longest shifts in 1,067 x 40 ns = 43 us at 25 MHz (release
2.0: 180 or 181, and 1,058 or 1,059). The FEC chain holds 66.

.. list-table::
   :header-rows: 1

   * - Input
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1, so that every scan flop takes the chain, every clock gate passes
       the clock and every SRAM enable of both input sets is held at 0
   * - ``test_mode``
     - 0
     - 1, so that the reset synchronizers are bypassed and the tester
       drives every reset
   * - ``core_clk``, ``fec_clk``
     - 150 MHz, 100 MHz
     - 25 MHz each, from the tester

No SRAM reads or writes while ``scan_en`` is 1. A scan load can still change
a macro's ``*_BIST_EN`` from its scan flop, and that macro's contents are then
undefined (design review, row B5). The function does not depend on them,
because after every core reset the partitions clear their banks and the
buffer is written before it is read.

Memory test
-----------

The block tests its own SRAMs. Each level has a memory built-in self-test
that drives the macros' own test ports and runs March C- at ``core_clk`` rate
on all 20 SRAMs at once, four buffer SRAMs at the top and four sum banks in
each partition. You start it and read its result at three top ports,
``bist_start``, ``bist_done`` and ``bist_fail``, which stand on the north edge
beside the scan and test pins. The algorithm and every mode change are in the
specification's Memory test section, and what you see at the ports in the
DIVRX interface description, section Memory test.

Running the test
~~~~~~~~~~~~~~~~

1. Start with the core out of reset, ``scan_en`` and ``test_mode`` at 0,
   ``bist_start`` at 0 since before the last release of ``core_rst_n``, and
   ``core_clk`` at 150 MHz. The test starts from any state of the function,
   so a running block needs no reset first.
2. Keep ``bist_start`` at 0 until ``eq_ready`` has risen after the
   release, and for at least 8 ``core_clk`` cycles after that, then raise
   it. ``eq_ready`` rises at the edge after the core domain leaves reset,
   which is the second or third edge after ``core_rst_n`` alone rises, and
   about eight edges of each clock later after both resets together, once
   the clear handshake has ended. The level must then see a 0 through the
   pin register and the partitions' input register before a rise counts as
   a start.
3. Wait for ``bist_done``. Keep ``scan_en`` at 0 and ``core_rst_n`` high
   until then, because a reset aborts the test and ``scan_en`` voids it:
   the shift scrambles the test registers, and only both resets together
   bring them back to a known state.
4. Read ``bist_fail``. At 0 every memory passed. At 1, find the memory with a
   scan unload (below) before any core reset, which would clear the flags.
5. Return to function with a core reset, or after an unload with both resets
   together (below).

The specification counts 12,032 operations at the top at ``LANES`` = 3 and
11,520 in a partition. With the start, the quiet cycles around the switch of
the test inputs and the last compares, ``bist_done`` comes about 12,045
cycles after the start, which is 12,045 x 6.666 ns = 80.3 us at 150 MHz. The
top bench measures 12,043 cycles from the first edge with ``bist_start`` at
1 to the first with ``bist_done`` at 1 (80.3 us), and the partition bench
11,529 for a partition alone (``FIGURE bist_cycles`` of the sign-off runs in
``runs/release.rst``). Wait for ``bist_done`` rather than for a fixed time,
and allow a margin over the measured count before you treat a missing
``bist_done`` as a fault.

``bist_start`` starts one test per core reset. To run the test again, assert
a core reset, bring ``bist_start`` to 0 if it is still at 1, and follow the
steps above. A rise while ``bist_done`` is 1, or during the test, is ignored.

Which memory failed
~~~~~~~~~~~~~~~~~~~

Each SRAM has a sticky fail flag on core chain 0, at a fixed position that
counts from ``scan_in[0]``, 0 first. The chain runs through chain 0 of
``u_comb0`` to ``u_comb3``, each of length ``L0``, and then through the top's
segment, which begins with the four buffer SRAMs' flags. In an unload of
chain 0 of length ``L``, the bit at ``scan_out[0]`` before the first shift
clock is bit 0, and the flop at position ``p`` arrives as bit ``L - 1 - p``.

.. list-table::
   :header-rows: 1

   * - Memory (``n`` and ``k`` from 0 to 3)
     - Position on chain 0
     - Bit of the unload
   * - bank ``k`` of ``u_comb<n>``
     - ``n x L0 + k``
     - ``L - 1 - n x L0 - k``
   * - buffer SRAM beside ``u_comb<n>`` (``u_readout<n>``)
     - ``4 x L0 + n``
     - ``L - 1 - 4 x L0 - n``

A flag bit of 1 marks the memory that failed. Bank 2 of ``u_comb1``, for
example, is at position ``L0 + 2`` and arrives as bit ``L - 3 - L0``. The
release 2.1 layouts give ``L0`` = 182 and ``L`` = 1,066, so bank 2 of
``u_comb1`` is bit 881 of the unload and ``u_readout3`` (position 731) bit
334, as ``make bist-unload`` reads them.

To unload, leave ``core_rst_n`` high, set ``test_mode`` and ``scan_en`` to 1,
run ``core_clk`` at 25 MHz and record ``scan_out[0]`` before the first shift
clock and after each of the next ``L - 1``. The unload shifts every core
chain, and the FIFO's write pointer and the closing word's flops with them,
and a core reset alone leaves the write pointer as it is. Set ``scan_en`` and
``test_mode`` back to 0 and assert both resets together as at power-up, for
at least 8 ``fec_clk`` cycles, so that both FIFO pointers are cleared. Words
still in the FIFO are lost.

Not tested
~~~~~~~~~~

The test covers every word and bit through each port that the function
uses. The specification lists what it does not find:

* the read path of the banks' port B, which the function never uses and
  which has no register to compare at (design review, row B2)
* faults within one word's bits that March C- does not sensitize, such as
  linked and neighbourhood pattern-sensitive faults
* retention faults, since the test has no pause
* the ``*_DLY`` timing setting, which is tied to 1

A fault of a macro's own test pins that keeps its functional inputs selected
loses the test's writes and shows as a fail of that memory. Scan does not
cover the arrays.

Back to function
~~~~~~~~~~~~~~~~

The block takes no beat and writes no LLR word from the start of the test
until the core reset that ends it. Words already in the FIFO are still
delivered, so keep ``fec_clk`` running if you want them. The core reset
returns the block to function with its state lost, SRAM contents included.
The banks are swept as after any reset, and the first symbol is discarded
unless it carries a group start mark.

Timing and pins
~~~~~~~~~~~~~~~

The test runs at ``core_clk`` rate in ``func``. The three top ports have the
budget of the ``eq_*`` ports, 3.4 ns in and out against the mean
``core_clk`` arrival, and 10 ns in ``shift``. ``bist_start`` is registered
beside its pin, and ``bist_done`` and ``bist_fail`` leave from registers
beside theirs, with the AND and OR of the partitions' results taken before
those registers. Drive ``bist_start`` from a register of yours, clocked at
the block's mean arrival like the registers that face ``eq_*``.

Each macro's ``*_BIST_*`` inputs are driven from registers of the test
beside its pin edge, its ``*_BIST_CLK`` takes its port's clock net, and both
``*_BIST_EN`` pins of a macro are driven by one ``sg13g2_buf_8``. ``A_DLY``
and ``B_DLY`` are tied to 1.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal layers alone. Each
cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nor2_1``, one each of
``sg13g2_nand2_1``, ``sg13g2_nand3_1``, ``sg13g2_a22oi_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
``sg13g2_xnor2_1`` and ``sg13g2_buf_8``, and one scan flop with reset,
``sg13g2_sdfrbpq_1``, with four ``sg13g2_tielo`` cells of its own. The
partition has 10 clusters (130 spares), so each of the four placements has
them, and the top 22 (286). Every logic cell has a cluster within 250 um in
the partition and within 500 um at the top.

``reports/spares_divrx_comb.txt`` and ``reports/spares_divrx.txt`` of the
hand-off are the spare maps: each spare with its cluster, cell, place and
the tie net of each input, and each cluster's centre. ``get_cells spare_*``
finds every spare in a netlist or database; the tie cells are
``sparetie_cNNN_K`` and their nets ``sparetie_cNNN_K_lo``.

A metal-only change that uses a spare:

1. Pick the spares from the map of the level nearest the logic to change.
   A change inside the partition changes all four placements, since they are
   one hardened block.
2. Take each used input off its tie net and onto its new net, and connect
   the output; leave every unused spare and tie as it is. Keep the spares'
   ``dont_touch`` so that no repair sizes or removes the rest.
3. A spare flop stays off the clock tree and the scan chains until it is
   used. Its clock pin then goes to a leaf net of its domain, its reset to
   the domain's synchronous reset net, and its scan pins into the nearest
   chain (or, with a reason, off the chains); the chain lengths in the Scan
   section change, and the scan flush must be run again.
4. Route the changed nets with every other wire held, check the routing
   rules and time the result on its extraction; the new sinks and chain
   links are the frozen check's exceptions. Release 1.2's functional ECO
   used this way of routing, from its release commit ``71c78ba``
   (``tools/eco_route.sh`` and ``scripts/hold_nets_def.py`` there).
5. Compare every layer below Metal1 of the new GDS with the released one:
   a metal-only change leaves them unchanged.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are on ``VDD`` and their ``VSS!`` pins on ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Grid
     - Supply pins
   * - ``divrx_comb``
     - Metal1 rails (0.44 um) along every row. Over each bank, Metal5
       straps (2.0 um, every 30 um) join its Metal4 supply pins.
     - TopMetal1 straps, 2.2 um wide, a ``VDD`` and a ``VSS`` strap in every
       75.6 um, north to south over the whole partition
   * - ``divrx``
     - Metal1 rails, and TopMetal1 straps (2.2 um, a pair in every 75.6 um)
       over its own logic. Over each turned SRAM, Metal5 straps (2.0 um) and
       TopMetal1 straps (2.2 um, every 20 um).
     - TopMetal2 straps, 4.0 um wide, a ``VDD`` and a ``VSS`` strap in every
       75.6 um, west to east across the whole top, partitions included

Connect your grid to the TopMetal2 straps of the top. Most of them run from
the west edge to the east edge.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. Each level may drop 1.5%, which is 16.2 mV at 1.08 V, and
your grid must deliver the supply to the TopMetal2 straps within your own
share. The partition's timing view carries no power, so the top's IR analysis
counts each partition at the power of the partition's own sign-off run. The
measured drops are in the figures table.

Layers and keep-outs
--------------------

The block uses every routing layer from Metal1 to TopMetal2. Treat the whole
outline as blocked on all of them, and reach the block only at its pins and
its TopMetal2 straps. Inside the top, the four partitions stand in a column
at the centre, ``u_comb0`` at the north end, with channels of 29.82 um
between them, a whole number of Metal5 tracks. Each partition blocks Metal1
to Metal5 and TopMetal1 over its whole outline, and only the top's TopMetal2
straps cross it.

The kit asks for 5 um between two TopMetal2 lines where one of them is wider
than 5 um and they run side by side for over 50 um. The block's TopMetal2
straps are 4.0 um wide and no TopMetal2 line in the block is wider than
5 um, so the rule does not bind inside it. A strap or ring of yours that is
wider than 5 um must keep 5 um from the block's straps.

The block's GDS holds no metal fill. Add fill over the block with the rest of
the chip, and keep it off the pins.

Checks not run by sign-off
--------------------------

Both levels pass the sign-off command (placement, routing, antenna, grid,
IR, DRC, LVS, timing at five corners in both modes, equivalence and the
benches). The checks below are not part of those runs. Each row says what
was run in their place, if anything; run them on the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Reason
   * - Metal fill
     - The flow fills the rows with filler cells only and adds no metal
       fill, which belongs to the chip's own fill run.
   * - The kit's density rules
     - They are judged after metal fill, which the block does not have.
   * - The kit's extra DRC rules, at the top
     - They run on one core and take 49 to 75 minutes on the 3.2 mm die, and a
       release over 10,000 cells leaves them out. The top passed the kit's
       main rules in its sign-off. The extra rules were run once on the
       release 1.3 top, in a separate run of the sign-off's drc check on the
       layout that its release runs judged (3,572 s, no marker), and once on
       the release 2.0 top in the same way (2,926 s, no marker; the first
       build of release 2.0 passed them too; ``runs/extra_drc.rst``).
       The partition passed the main and the extra rules in its own run. The
       top's DRC takes the partitions and the SRAMs as black boxes and does
       not check inside them.
   * - The kit's antenna deck as it stands
     - The sign-off's antenna check uses the ratios of the kit's technology
       LEF. ``make signoff`` runs a stricter copy of the kit's antenna deck
       on both levels' GDS, which counts a diode only where it joins a
       layer's own metal, and it found no marker. The kit's deck itself
       was not run.

Known limitations
-----------------

* Each SDC holds one reference register for all corners. Sign-off times one
  corner at a time and picks the register nearest the mean at that corner,
  so a budget in these files can differ from sign-off's by the difference
  between the two registers' arrivals. The SDC header lists the reference's
  arrival beside the mean at every corner.
* No abstract or timing view of the top is handed off. Time the top from its
  netlist and parasitics, with the partition's views or flat.

Figures of the current build
----------------------------

The figures are those of release 3.0 at ``LANES`` = 3 and 150 MHz (source
commit ``121e408``), as a ``make signoff`` in a clean checkout of ``71b9be0``
gave them. That commit differs from the release in the hand-off's constraint
read-back alone; its run passed 10 of its 11 steps, and its ``make handoff``
passed once the release's read-back script was in place. The partition and the top were signed
off there in ``build/signoff/divrx_comb`` and ``build/signoff/divrx`` with
SIGNOFF PASS (30 and 31 checks passed and none failed, ``lock`` and
``record`` included), and the project's own checks and the partition's
timing views were taken on the same layouts. The idle and memory-test power
rows are not part of ``make signoff``. They were measured with ``make
flat-power-idle`` and ``make flat-power-bist`` on the same layouts (speed
grade record, section Power). ``timing/timing.csv`` of the hand-off gives
the timing rows for the build at hand. ``runs/release.rst`` compares the
figures with those of release 2.1, the 133 MHz product.

The partition's figures stand for releases 3.1 and 3.2, whose partition
layout is release 3.0's. The top's figures of release 3.2 are in the Status
section of the DIVRX overview; this table was not updated for them.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - ``divrx_comb``
     - ``divrx``
     - Source
   * - Outline
     - 1,467.36 x 733.32 um
     - 3,172.80 x 3,175.20 um
     - sign-off
   * - Cells at synthesis (own, buffers and ties aside)
     - 5,057
     - 10,260
     - synthesis
   * - Memory-test cells at the first synthesis
     - 540
     - 832
     - synthesis
   * - Cells placed, with tree, repair, hold buffers and spares
     - 7,938
     - 17,485
     - sign-off
   * - Spare cells, clusters
     - 130, 10
     - 286, 22
     - spare map
   * - Cell area, utilization with macros
     - 155,008 um2, 52.34%
     - 316,838 um2, 50.37%
     - sign-off
   * - Setup slack, slow aged, at 6.666 ns
     - +0.224 ns
     - +0.441 ns, and +0.421 ns flat
     - sign-off, flat timing
   * - Hold slack, worst corner
     - +0.038 ns (fast)
     - +0.105 ns (fast), and +0.038 ns (fast) flat
     - sign-off, flat timing
   * - Mean ``core_clk`` arrival at the registers, slow / slow aged /
       typical / fast / fast aged
     - 1.677 / 1.792 / 1.060 / 0.719 / 0.763 ns
     - 3.137 / 3.354 / 1.939 / 1.263 / 1.346 ns
     - sign-off
   * - Mean ``fec_clk`` arrival, same corners
     -
     - 0.490 / 0.524 / 0.306 / 0.205 / 0.218 ns
     - sign-off
   * - Mean register latency in the partition's views, same corners
     - 1.729 / 1.850 / 1.077 / 0.717 / 0.762 ns
     -
     - timing view
   * - Partition insertion delay in its view, slow aged
     - 2.37 to 2.69 ns (max), 0.63 to 0.93 ns (min), rising, over input transition
     -
     - timing view
   * - Partitions' mean register arrival against the top's, flat
     -
     - +0.001 ns (slow and slow aged) to +0.055 ns (fast aged), within 0.10 ns
     - flat timing
   * - Clock slew at clock pins, worst corner; at the SRAM clock pins
     - 0.328 ns; 0.208 ns
     - 0.229 ns; 0.186 ns
     - own check
   * - Clock trunk nets
     - 142, all pass
     - 320, all pass
     - trunk report
   * - IR drop, VDD and VSS
     - 0.095% (1.14 mV), 0.072% (0.86 mV)
     - 0.159% (1.90 mV), 0.160% (1.92 mV), and 0.253% over both levels
     - sign-off, IR summary
   * - Power at typical, sign-off run (partition: its ``forward`` run)
     - 18.53 mW
     - 93.43 mW, each partition at its own run's 18.53 mW
     - sign-off
   * - Block power at typical, flat, ``workload`` test
     - 7.30 to 7.32 mW a copy
     - 48.44 mW, of it 19.18 mW in the top's own cells and SRAMs; 242.7 nJ
       a symbol
     - ``make flat-power``
   * - Block power at typical, flat, function idle (50 cycles of the
       ``vectors`` test)
     - 1.37 mW a copy
     - 11.14 mW, of it 5.66 mW in the top's own cells
     - ``make flat-power-idle``
   * - Block power at typical, flat, during the memory test
     - 15.65 to 15.66 mW a copy
     - 84.17 mW, of it 21.55 mW in the top's own cells
     - ``make flat-power-bist``
   * - Memory test length, ``bist_start`` to ``bist_done``
     - 11,529 cycles, partition alone
     - 12,043 cycles (80.3 us)
     - bench
   * - Largest symbol spacing at full input rate, workload test
     -
     - 709 cycles (limit 1,089)
     - bench
