DIVRX interface
===============

This page gives every port of both levels and what is seen at them. The
function behind the ports is in the DIVRX specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``eq_valid``
     - in
     - 1
     - core
     - beat valid
   * - ``eq_ready``
     - out
     - 1
     - core
     - beat accepted when ``eq_valid`` and ``eq_ready`` are 1
   * - ``eq_data``
     - in
     - 48
     - core
     - four 12-bit values, or a configuration field
   * - ``eq_cfg``
     - in
     - 1
     - core
     - configuration beat
   * - ``eq_last``
     - in
     - 1
     - core
     - last beat of a symbol or packet
   * - ``fec_clk``
     - in
     - 1
     -
     - FEC clock
   * - ``fec_rst_n``
     - in
     - 1
     - async
     - FEC reset, active low
   * - ``llr_valid``
     - out
     - 1
     - FEC
     - FIFO word valid
   * - ``llr_ready``
     - in
     - 1
     - FEC
     - word taken when ``llr_valid`` and ``llr_ready`` are 1
   * - ``llr_data``
     - out
     - 32
     - FEC
     - five 6-bit LLRs and two flags
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - shift
     - chains 0 to 7 core, chain 8 FEC
   * - ``scan_out``
     - out
     - 9
     - shift
     - chains 0 to 7 core, chain 8 FEC
   * - ``bist_start``
     - in
     - 1
     - core
     - memory test start, on a change from 0 to 1
   * - ``bist_done``
     - out
     - 1
     - core
     - memory test finished in both levels
   * - ``bist_fail``
     - out
     - 1
     - core
     - a memory of either level failed, read when ``bist_done`` is 1

Partition ports
---------------

``divrx_comb``, with ``LANES`` = 3, so ``sym_data`` is 36 bits and
``sym_erase`` 3 bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - west, Metal5
     - core clock
   * - ``sym_valid``
     - in
     - 1
     - west
     - value beat
   * - ``sym_first``
     - in
     - 1
     - west
     - first beat of a symbol
   * - ``sym_data``
     - in
     - ``LANES`` x 12
     - west
     - lane ``l`` in bits ``12l+11`` to ``12l``
   * - ``sym_erase``
     - in
     - ``LANES``
     - west
     - lane ``l`` erased
   * - ``psum_rd``
     - in
     - 1
     - east
     - read out and clear the next word
   * - ``psum_valid``
     - out
     - 1
     - east
     - ``psum_data`` valid
   * - ``psum_data``
     - out
     - 32
     - east
     - a bank word, two halves ``{count[2:0], sum[12:0]}``
   * - ``core_rst_n``
     - in
     - 1
     - north
     - synchronized core reset, active low
   * - ``part_id``
     - in
     - 2
     - north
     - partition number ``j``, tied at the top
   * - ``cfg_valid``
     - in
     - 1
     - north
     - shadow register write
   * - ``cfg_addr``
     - in
     - 3
     - north
     - shadow register address
   * - ``cfg_data``
     - in
     - 32
     - north
     - shadow register value
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     - test mode
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs
   * - ``bist_start``
     - in
     - 1
     - north
     - memory test start, on a change from 0 to 1
   * - ``bist_done``
     - out
     - 1
     - north
     - memory test of the four banks finished
   * - ``bist_fail``
     - out
     - 1
     - north
     - a bank failed, read when ``bist_done`` is 1

Transfer formats
----------------

Each transfer's fields are defined once, in the DIVRX specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Transfer
     - Section of the specification
   * - ``eq_data`` with ``eq_cfg`` = 0
     - data beat of four values
     - Data beat
   * - ``eq_data`` with ``eq_cfg`` = 1
     - one field of a configuration packet
     - Configuration packet
   * - ``llr_data``
     - five LLRs and two flags
     - LLR stage
   * - ``cfg_addr``, ``cfg_data``
     - write of a partition's shadow register
     - Configuration
   * - ``sym_data``, ``sym_erase``
     - ``LANES`` values of a symbol
     - Distribution, Subband weighting
   * - ``psum_data``
     - one bank word of two halves
     - Crossbar and sum banks, Read-out and clear

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free. You can check each row at
the ports, or through the assertion that it names.

Sum banks
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lanes of one cycle in one bank
     - Never happens. The lanes of a beat carry subcarriers 4 and 8 apart
       within one path, so their bits differ by 4A and 8A modulo 1,024 and
       their banks by A mod 4 (1 or 3) and by 2. ``scripts/check_interleaver.py``
       checks every pattern, slice and partition at ``LANES`` = 2 and 3, and
       the crossbar asserts it in every simulation.
   * - The short beat at the end of a path (``LANES`` = 3)
     - Lane 0 carries value 255 of the path. Lanes 1 and 2 carry 0 with
       ``sym_erase`` set, and the partition takes no update from them.
   * - Two updates of one word, 1, 2 or 3 cycles apart
     - Both count. The later update takes the whole 32-bit word from the
       forwarding path instead of port A, and it sees the earlier update
       whichever half that one changed.
   * - Two updates of one word, 4 or more cycles apart
     - Both count. The later read returns the word that the earlier update
       wrote.
   * - A port A read and a port B write of one word on the same edge
     - The read data is undefined and is never used. At a distance of 3
       cycles forwarding supplies the word. The bank wrapper asserts that no
       such read data is used.
   * - A read-out read and the clear of the same word
     - The clear is written on port B one edge after the read, so the two
       never meet on one edge.
   * - Accumulation, read-out and zero sweep
     - Never at the same time. The sweep runs in the first 256 cycles after
       a core reset, and no symbol or read-out begins within 512 cycles of
       the reset's end. ``psum_rd`` comes at least 8 cycles after the last
       ``sym_valid`` of a group.
   * - Read-out of one group and accumulation of the next
     - They use words of opposite parity ``g``, so they never touch the same
       word.

Configuration and symbols
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Several packets between two symbols
     - They merge into one configuration for the next symbol. A later write
       of a field replaces an earlier one, and a field that no packet writes
       keeps its value.
   * - A packet inside a data symbol
     - It belongs to the symbol in progress, because a symbol takes the
       merged configuration when its last data beat arrives. Its beats can be
       held off with the data beats around them.
   * - Packets before a symbol that is discarded after a core reset
     - The fields that they write are kept for the later symbols. The
       discarded symbol starts no group.
   * - Clip factor
     - Applies to the symbol that it belongs to.
   * - Weights and LLR shift
     - Switched in at that symbol's ``sym_first``. A group's LLRs use the
       LLR shift of the group's last accumulated symbol, also when a mark
       reads the group out early.
   * - A pattern request inside an open group
     - Held until the next group starts, and the latest request applies. A
       request in the packets just before a symbol that starts a group
       applies to that group.
   * - A group start mark
     - The symbol starts a new group. An open group that is not complete is
       read out first, with flag 30 set in its words. A mark on a symbol that
       would start a group anyway changes nothing else.
   * - A field of unknown address
     - Accepted and ignored.
   * - A write of a partition's shadow register and ``sym_first``
     - The top writes the shadow registers only after the ``sym_first`` of
       one symbol and before that of the next. A write in the cycle of
       ``sym_first`` would reach the following symbol.
   * - A symbol's configuration writes and a read-out
     - After a complete group, the sequencer sends the next symbol's five
       writes once the group's last ``psum_rd`` has gone. A group start mark
       that closes an open group reverses this: the mark symbol's writes come
       first, then the early read-out's 512 ``psum_rd``, then the symbol's
       ``sym_first``. The order is harmless, because the writes load only the
       shadow registers, and the read-out takes its parity from the active
       configuration, which keeps the closed group's until that
       ``sym_first``. The testbench's ``mark`` run reads groups out early this
       way, and every LLR matches the reference model.

Input and buffer
~~~~~~~~~~~~~~~~

A beat is taken at each ``core_clk`` edge at which ``eq_valid`` and
``eq_ready`` are both 1. ``eq_ready`` depends only on registers, never on
``eq_valid``, ``eq_cfg``, ``eq_last`` or ``eq_data`` in the same cycle.
``eq_valid`` may fall before its beat is taken, and the beat is then not
taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A data beat that would write a buffer word not yet read out
     - ``eq_ready`` is 0 until the read-out has passed that word. Only odd
       beats write a word.
   * - Any beat while the buffer is read for accumulation
     - A beat that you offer in any cycle of the read, a data beat or the
       first beat of a configuration packet, waits with ``eq_ready`` at 0
       and is taken in order once the read has ended. ``eq_ready`` is 0 for
       172 cycles, from the cycle before the first read to the cycle before
       the short last beat, which reads port A alone, so no write meets a
       port B read. At full input rate the next symbol's beat 1, its first
       buffer write (word 0), waits about 24 cycles before that, because
       the read starts only once the symbol's energy and threshold are
       known, and the 172 cycles follow at once. ``eq_ready`` is then 0 for
       196 cycles in a row every symbol, or 189 with a seven-beat packet
       between the symbols. The testbench's
       ``buffer_window`` run offers the next beat at each of these offsets,
       and every symbol arrives whole and every LLR matches the reference
       model.
   * - A configuration beat between symbols of the right length
     - Held off only by the accumulation read at ``LANES`` = 3 (below), and
       never by a symbol behind it.
   * - Any beat after a symbol of the wrong length, while the symbol before
       it has not started
     - The beat waits with ``eq_ready`` at 0 until that symbol has started.
   * - Data beats after beat 511 that carries no ``eq_last``
     - Accepted and discarded, up to and including the next data beat with
       ``eq_last``.

LLR FIFO
~~~~~~~~

A word is taken at each ``fec_clk`` edge at which ``llr_valid`` and
``llr_ready`` are both 1. ``llr_ready`` must change only at ``fec_clk``
edges, also while ``fec_rst_n`` is asserted, because it reaches the read
pointer. The FEC decoder therefore drives it from a register with a
synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A read-out and a full FIFO (words committed or claimed by LLRs in
       flight)
     - ``psum_rd`` stays 0, the four partitions pause together, and the
       read-out resumes where it stopped. No LLR is lost or written over an
       unread word. If you hold ``llr_ready`` low long enough, the sequencer
       stops taking symbols, and ``eq_ready`` falls once the buffer is full.
   * - An empty FIFO
     - ``llr_valid`` is 0.
   * - ``llr_valid`` 1 and ``llr_ready`` 0
     - ``llr_valid`` and ``llr_data`` hold until the word is taken.
   * - A core write and a FEC read of one word
     - Never. The FEC side reads a word only after its synchronized write
       pointer shows it complete, and the core side writes the first field
       of a word only when that word is free.

With ``llr_ready`` held at 1 the FIFO never fills. A read-out makes 0.4 words
per ``core_clk`` cycle, about 53 million words a second, and the FEC side
takes up to 100 million.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - What you see
   * - ``core_rst_n`` alone
     - ``eq_ready`` falls at once. Every group that was open or being read
       out is lost. LLRs already in the LLR stage can still complete words
       during the first four ``core_clk`` edges, until the write side's
       synchronous reset takes hold, and those words are delivered. The
       partial word is dropped, the write pointer holds, and the FEC side
       goes on delivering the committed words. If a group was being read
       out and had at least one word committed without its last word, the
       core side commits the closing word ``0xE0820820`` (bits 31 and 30
       set, every field -32) once it leaves reset and the FIFO has a free
       word, before any word of the next group. The specification's LLR
       stage section gives the closing word's edge cases.
   * - ``fec_rst_n`` alone
     - ``llr_valid`` falls within four ``fec_clk`` edges, when the read
       side's synchronous reset takes hold. A word taken before then is
       delivered and is not sent again. The read pointer holds, and after the
       release the oldest unread word comes first. The core side goes on
       until the FIFO is full.
   * - Both, overlapping by 2 ns or more
     - Both pointers are cleared and every word in the FIFO is dropped. No
       closing word follows.
       Both domains stay in reset until the clear handshake has completed,
       about eight edges of each clock after the overlap ends, even if both
       resets have ended.
   * - Both, overlapping by less than 2 ns
     - Both pointers are cleared, or neither is. The two pointers always
       agree. If neither is cleared, a cut group gets its closing word as
       after ``core_rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - First cycles after
     - What you see
   * - ``core_rst_n`` rises
     - The core domain leaves reset at the second ``core_clk`` edge after
       the rise, or the third if the rise meets the synchronizer's setup
       window, and ``eq_ready`` rises at the next edge. A beat that you offer
       earlier waits and is taken then. The first symbol is discarded unless
       it carries a mark. The partitions sweep their banks for 256 cycles,
       and the top sends no ``sym_valid`` and no ``psum_rd`` within 512
       cycles of the release.
   * - ``fec_rst_n`` rises
     - The read side leaves reset at the fourth ``fec_clk`` edge after the
       rise (two synchronizer stages and two more for the synchronous copy),
       or the fifth. ``llr_valid`` can rise at the next edge, with the oldest
       unread word.
   * - both have risen
     - As above once the handshake has completed, with the FIFO empty.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - The synchronizer's two stages and the write side's synchronous copy
       must all assert.
   * - ``fec_rst_n`` alone
     - 8 ``fec_clk`` cycles
     - The same on the read side.
   * - both, at power-up
     - together for 8 ``fec_clk`` cycles
     - The request flag must be set and every register of both domains
       reset. The FIFO pointers have no other clear.

Both clocks must run while a reset is asserted and until the handshake has
completed, because the synchronous copies and the handshake advance only on
clock edges. Outside a reset and the clear handshake, either clock may stop
and restart without loss. A reset shorter than its minimum is outside this
description.

These tables hold with ``test_mode`` at 0. In ``test_mode`` the resets follow
the tester rule of the specification (Resets), and an overlap of both clears
both pointers while both resets are asserted, so both domains leave reset
with the FIFO empty and no handshake. ``llr_valid`` is 0 from the first
``fec_clk`` edge of the overlap until new LLRs are written. A word that is
offered when the resets are asserted is taken at that edge if ``llr_ready``
is 1.

Memory test
~~~~~~~~~~~

``bist_start``, ``bist_done`` and ``bist_fail`` are sampled and driven at
``core_clk`` edges. The test, its algorithm and its cycle count are defined
in the specification's Memory test section. The table gives what you see at
the ports of the top. A partition follows the same rules at its own ports
for its four banks, one cycle after the top, because its ``bist_start``
passes the top's pin register and then its own input register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - What you see
   * - ``bist_start`` rises, with ``scan_en`` at 0 and the core out of reset
     - The test starts at the next edge, whatever the function is doing. It
       counts only if ``bist_start`` was seen at 0 on an edge after the last
       core reset. A fall and a new rise during or after the test are
       ignored, and a ``bist_start`` held at 1 through a core reset starts
       nothing until it has fallen and risen again.
   * - Function in progress at the start
     - The symbol being taken, the accumulation and the read-out are
       abandoned. From the start until the next core reset ``eq_ready`` is
       0, no ``psum_rd`` is issued and no LLR word is written. Words already
       committed to the FIFO are still delivered to the FEC side. A closing
       word that is waiting is committed after the core reset that ends the
       test, before any word of a new group.
   * - End of the test
     - ``bist_done`` rises once every memory of both levels has finished.
       ``bist_fail`` is 1 if any memory failed a compare. It can rise before
       ``bist_done``, so you read it only when ``bist_done`` is 1. Both hold
       until a core reset.
   * - ``core_rst_n`` during the test
     - The test is aborted, and ``bist_done`` and ``bist_fail`` read 0.
   * - ``core_rst_n`` after the test
     - The block returns to function as after any core reset. This is the
       only way back. The functional state is lost, SRAM contents included,
       and the zero sweep clears the banks.
   * - ``scan_en`` at 1 during the test
     - Every SRAM enable of both input sets is held at 0 and the test is
       void: on the layouts the shift scrambles the test registers, so
       ``bist_done`` and ``bist_fail`` are undefined until a reset (in the
       RTL every fail flag is set). Repeat the test after both resets and a
       new start.
   * - ``fec_rst_n`` during the test
     - Only the FEC side is reset. The test goes on.
   * - ``test_mode``
     - Selects the reset path only and does not change the test.
