DIVRX specification
===================

DIVRX is the diversity-mode combining receiver of the wavelet-OFDM power-line
modem. It takes two receive paths from the equalizer, erases impulse noise,
weights each value by the SNR of its subband, accumulates the repeated copies
of each coded bit and sends 6-bit LLRs to the FEC decoder. It is built on IHP
SG13G2 for the 20-year meter grade, at 150 MHz in the slow corner (1.08 V,
125 C) with a 7% aging derate on every delay. Release 2.1 is the same block at
133 MHz, and stays buildable.

This page is the specification that the RTL, the reference model in
``model/`` and the testbench in ``tb/`` are written from. The ports and the
order of events at each port are in the interface description
(``doc/interface.rst``).

The RTL was first frozen at commit ``f32f2e3`` with ``LANES`` = 2. The
sizing rule below was then found unmet, and the RTL is frozen again at commit
``7e7166f`` with ``LANES`` = 3, the RTL of the final layouts. A later change
to ``rtl/`` needs a reason from a report, a review finding or a failing test,
written in its commit message, and the coverage of 90% of lines and branches
is held in CI.

Release 1.2 changed the frozen RTL for review row F1, the closing word after
a core reset that cuts a read-out. The change was a patch that the build
applied to a copy of ``rtl/``, and it reached the layout as a functional ECO
on release 1.1's routed top. Release 1.3 folds that patch into ``rtl/`` and
its bench patch into ``tb/``, with review row F1 as the reason, and the RTL
is frozen at the commit of the fold, ``7f63f47``. Release 1.2 stays
buildable from the repository's history: ``make rebuild-1.2`` reads the tree
of its release commit and rebuilds release 1.1's top and then the ECO on it.

Release 2.0 adds the memory test (see Memory test) for design review row V1,
and the RTL is frozen at ``cd49f6a``, the commit that completes its test
logic. Release 1.3 stays buildable as well: ``make rebuild-1.3`` lays out
both levels from the tree of its release commit and holds each final DEF to
its released SHA-256.

Release 3.0 is the 150 MHz speed grade. Its one RTL change is design review
row E1, the equalizer handshake's next-state logic, with the timing of the
release 2.1 layouts at 6.666 ns as its reason, and the RTL is frozen at
``d4740ac``. The cycle behaviour at every port is release 2.1's. Release 2.1,
the 133 MHz product, stays buildable: ``make rebuild-2.1`` lays out both
levels from its release commit ``a907e67`` and holds each final DEF to its
released SHA-256.

Levels and clocks
-----------------

The design has two levels. ``divrx`` is the top. ``divrx_comb`` is the
combining partition, hardened once and placed four times as ``u_comb0`` to
``u_comb3``. Partition ``j`` handles the subcarriers ``k`` with
``k mod 4 = j`` and receives ``j`` on its ``part_id`` port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``core_clk``
     - 150 MHz (SDC period 6.666 ns)
     - 25 MHz
   * - FEC
     - ``fec_clk`` (top only)
     - 100 MHz, asynchronous to core
     - 25 MHz

Setup uncertainty is 0.23 ns and hold uncertainty 0.05 ns in every mode. In
``shift`` the inputs ``scan_en`` and ``test_mode`` are 1, in ``func`` both
are 0.

Sizing parameter
----------------

``LANES`` is the number of values that a partition takes per cycle. The RTL
supports 1 to 3, and ``LANES`` = 3 is the built value. It is the default of
the package ``divrx_comb_pkg``, and a build at 1 or 2 defines
``DIVRX_LANES`` for every file, so that no instance carries a parameter.

The sizing rule sets ``LANES`` to come nearest 13,000 cells in the partition.
Synthesis of the full function gives:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Partition cells
     - Flip-flops
   * - 1
     - 3,370
     - not counted
   * - 2
     - 3,912
     - 1,245
   * - 3
     - 4,545
     - 1,291

The four read-modify-write pipelines, the banks' capture registers and the
read-out do not grow with ``LANES``, so no value comes near 13,000 cells, and
3 is the nearest. The planned size of the partition is corrected to what the
full function needs, about 4,500 cells of logic at ``LANES`` = 3 (about
5,800 on the final layout with scan, the clock tree and repair buffers). The
top's own logic came to 9,500 cells at ``LANES`` = 3 against the estimate of
10,000.

Data formats
------------

Data beat
~~~~~~~~~

A data beat has ``eq_cfg`` = 0. ``eq_data`` holds four signed 12-bit values,
value ``i`` in bits ``12i+11`` to ``12i``. Beat ``q`` of a symbol carries
subcarriers ``4(q mod 256)`` to ``4(q mod 256)+3`` of path ``q / 256``
(integer division), so a symbol is 512 beats, path 0 first. ``eq_last`` marks
beat 511.

A symbol of the wrong length is still taken as one symbol, and every value of
it is erased:

* If ``eq_last`` comes on beat ``q`` < 511, the symbol ends there.
* If beat 511 comes without ``eq_last``, the symbol ends with beat 511. The
  data beats that follow, up to and including the next data beat with
  ``eq_last``, are accepted and discarded.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is a run of beats with ``eq_cfg`` = 1, the last of
which has ``eq_last`` = 1. Each beat writes one field. ``eq_data[47:40]`` is
the field address, ``eq_data[31:0]`` the value, and ``eq_data[39:32]`` is
ignored. A beat with an unknown address is accepted and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Field
     - Bits used
     - Value after reset
   * - 0x01
     - clip factor ``K``
     - ``[7:0]``, unsigned
     - 0 (clipping off)
   * - 0x02
     - repetition pattern
     - ``[1:0]``
     - 0
   * - 0x03
     - LLR shift
     - ``[2:0]``
     - 4
   * - 0x04
     - group start mark
     - none
     - not set
   * - 0x10 to 0x13
     - subband weights, eight 4-bit weights per beat
     - ``[31:0]``
     - 8 for every weight

Weight beat ``0x10 + a`` holds the weights of path ``a / 2`` (integer
division) for subbands ``8(a mod 2)`` to ``8(a mod 2)+7``, subband
``8(a mod 2)+i`` in bits ``4i+3`` to ``4i``. A weight is unsigned, in units
of 1/8.

All packets that arrive between two data symbols merge into one
configuration, a later write of a field replacing an earlier one. That
configuration belongs to the next data symbol and travels with it. A field
that no packet writes keeps its value. A symbol takes its configuration at
its last beat, so a packet whose beats arrive inside a data symbol belongs to
that symbol, and one inside the discarded tail of an over-long symbol belongs
to the next. Packets ahead of symbols that are discarded before the first
group start mark still take effect, and only the mark is used up with its
symbol.

A configuration beat never waits for a symbol behind it. It waits only while
``eq_ready`` is 0 because of a reset, because the symbol buffer is full, or,
at ``LANES`` = 3, because the buffer is being read for accumulation (at most
172 cycles), and each of these ends by itself as the read-out goes on. ``eq_ready`` comes from
a register, so it cannot depend on ``eq_cfg`` of the beat that it answers.

* The clip factor applies to the symbol it belongs to.
* Weights and LLR shift are switched in at that symbol's ``sym_first``.
* A new repetition pattern is held as the requested pattern and applies from
  the first symbol of the next group. If several are requested within one
  group, the last one applies. A request that belongs to a group's first
  symbol applies to that group.
* A group start mark makes that symbol the first of a new group (see
  Groups).

Repetition patterns and groups
------------------------------

A group is the set of ``G`` consecutive data symbols over which one set of
1,024 coded bits spreads its copies. Each symbol carries 2,048 values in two
slices, one for each path, and each slice carries exactly one copy of every
coded bit of the group.

.. list-table::
   :header-rows: 1

   * - Pattern
     - ``G``
     - Copies of each bit
     - Multiplier ``A``
     - Slice step ``D``
   * - 0
     - 1
     - 2
     - 173
     - 512
   * - 1
     - 2
     - 4
     - 331
     - 256
   * - 2
     - 4
     - 8
     - 421
     - 128
   * - 3
     - 8
     - 16
     - 77
     - 64

Slice ``r = 2t + p`` is path ``p`` of the symbol at position ``t`` in its
group (``t`` = 0 to ``G-1``). The value of subcarrier ``k`` in slice ``r``
belongs to coded bit

.. code-block:: none

   b = (A * k + r * D + (r mod 4)) mod 1024

Because ``A`` is odd, each slice is a permutation of the 1,024 bits. The term
``r mod 4`` spreads the copies of one bit over the four partitions, so no
partition holds more than four copies of a bit (pattern 3), and the 3-bit
copy count never saturates under a legal pattern.

Bit address
~~~~~~~~~~~

Coded bit ``b`` of a group with parity ``g`` lives in every partition at

* bank ``b[3:2]``,
* word ``{g, b[9:4], b[1]}`` (8 bits),
* half ``b[0]`` (half 0 is bits 15 to 0 of the word).

The group parity ``g`` alternates from one group to the next, so that the
read-out and clear of a group never touch a word that the next group
accumulates into.

Value ``m`` (0 to 255) of path ``p`` in partition ``j`` is subcarrier
``k = 4m + j``. A partition receives a symbol path by path, each path in
``ceil(256 / LANES)`` beats, and lane ``l`` of beat ``c`` of a path carries
value ``LANES * c + l`` if that is below 256. At ``LANES`` = 3 a path takes
86 beats, and the last of them is short: lane 0 carries value 255, and lanes
1 and 2 carry 0 with ``sym_erase`` set. A symbol is then 172 beats at the
partition.

The lanes of a beat carry subcarriers 4 apart in one path, so their bits
differ by ``4A`` and ``8A`` modulo 1024. ``b[1:0]`` is the same, and
``b[3:2]`` differs by ``A mod 4``, which is 1 or 3, and by 2. The lanes of a
cycle therefore always fall into distinct banks. A group of three that
straddled the two paths would not: under pattern 1 it puts two lanes into one
bank in partition 1 (slices 0 and 1) and partition 3 (slices 2 and 3), so the
groups restart at each path. The script ``scripts/check_interleaver.py``
checks the lanes of every beat for every pattern, slice and partition, and an
assertion in the crossbar checks it in every simulation.

Group sequencing
~~~~~~~~~~~~~~~~

The top keeps the position ``t`` of the current symbol in its group, the
active pattern and the parity. For each data symbol, in order:

1. If the top is not aligned (after every core reset) and the symbol has no
   group start mark, the symbol is discarded.
2. A symbol with a group start mark starts a new group. If a group is open
   and incomplete (``t`` has not reached ``G-1``), that group is read out
   first, with the copies that it has. Its LLRs carry flag 30 (incomplete).
3. A symbol that starts a new group (mark, or ``t`` wrapped to 0) takes the
   latest requested pattern and toggles the parity.
4. The symbol is accumulated.
5. If ``t = G - 1``, the group is complete and is read out.

The LLRs of a group are quantized with the LLR shift of its last accumulated
symbol, also when it is read out early. A group that is still open is never
read out until it completes or a mark comes.

A core reset loses every group that was open or being read out when it was
asserted, and accumulation resumes at the next group start mark. If the reset
cuts a read-out, the FIFO words of that group that were already complete are
still delivered, and the core side then ends the group with a closing word
(see LLR stage). Every group that has a word in the FIFO therefore ends with
exactly one word that has bit 31 set.

Top units
---------

Input stage
~~~~~~~~~~~

The input stage parses beats, counts the beats of a symbol, checks the
length, merges configuration packets and accumulates the symbol energy

.. code-block:: none

   E = sum of v * v over the 2,048 values of the symbol   (34 bits, unsigned)

The sum needs 34 bits, because 2,048 values of -2048 give exactly 2^33.

Symbol buffer
~~~~~~~~~~~~~

Four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs, one beside each partition.
SRAM ``j`` holds the subcarriers with ``k mod 4 = j``. Its word
``128p + n`` holds subcarrier ``8n + j`` in bits 11 to 0 and subcarrier
``8n + 4 + j`` in bits 27 to 16 of path ``p``. Bits 15 to 12 and 31 to 28
are written as 0. A word is written on port B once both of its values have
arrived, which is every second beat. Port A reads.

The read-out of symbol ``n`` starts only after the symbol is complete and
its threshold is known. The first beat of symbol ``n+1`` that would write a
word of SRAM that symbol ``n`` has not read yet is held off with
``eq_ready`` = 0. The read-out takes a word per cycle (``LANES`` = 2) or per
two cycles (``LANES`` = 1), and the writes at most a word per two cycles, so
once started the read-out stays ahead.

At ``LANES`` = 3 each beat needs three values, which lie in two words. Port A
reads the word of the beat's first value and port B the next word, in every
cycle of the accumulation read but the two short beats, and port B cannot
write then. ``eq_ready`` is 0 for 172 cycles a symbol, from the cycle before
the first read to the cycle before the last, short beat, so that no beat is
taken whose write would meet a port B read. The read
covers the whole symbol before any write of the next one, and the input then
has the remaining cycles of the symbol period for its 512 beats.

Threshold and clip
~~~~~~~~~~~~~~~~~~

Once a symbol is complete, its clip threshold is

.. code-block:: none

   T = K * (E >> 11)          (30 bits, unsigned, since K < 2^8 and E >> 11 <= 2^22)

and on read-out a value ``v`` is erased if ``K > 0`` and ``v * v > T``. An
erased value goes to the partition as 0 with its ``sym_erase`` bit set, and
is not counted as a copy. Every value of a symbol of the wrong length is
erased. ``K`` = 0 turns clipping off.

Distribution
~~~~~~~~~~~~

Each read-out and clip unit drives its partition's ``sym_*`` bus from a
register. ``sym_valid`` is high for each beat, ``sym_first`` with the first
beat of the symbol. The beats of a symbol are consecutive. Before
``sym_first``, the top writes the symbol's weights and control word into the
partition's shadow registers over ``cfg_*``.

LLR stage
~~~~~~~~~

The top adds the four partitions' partial sums ``s`` and copy counts ``c``
of each bit, and quantizes:

.. code-block:: none

   S   = s0 + s1 + s2 + s3                   (15 bits, signed)
   C   = c0 + c1 + c2 + c3                   (5 bits)
   LLR = -32                      if C = 0
         clamp(S >>> shift, -31, 31)  otherwise  (6 bits, two's complement)

``>>>`` is an arithmetic shift, rounding toward minus infinity. The code -32,
which the clamp never gives, marks an erased bit, one of which every copy was
clipped or lost to a symbol of the wrong length. The FEC decoder takes it as
an LLR of 0 with the knowledge that nothing was received. The LLRs of a
group are written in the order of their bit numbers, five to a FIFO word.

.. list-table::
   :header-rows: 1

   * - Bits of ``llr_data``
     - Content
   * - 29 to 0
     - LLR ``5w + i`` in bits ``6i+5`` to ``6i``, for word ``w`` of the group
   * - 30
     - the group was read out incomplete (a group start mark came early)
   * - 31
     - last word of the group

A group of 1,024 LLRs fills 205 words. Field 4 of the last word holds 0.

Closing word
^^^^^^^^^^^^

A core reset can cut a group's read-out after some of its words are
committed. After such a reset the core side commits one closing word that
ends the cut group, before any word of a later group.

.. list-table::
   :header-rows: 1

   * - Bits of the closing word
     - Content
   * - 29 to 0
     - every field at the erased code -32 (``0x20``)
   * - 30
     - 1, the group is incomplete
   * - 31
     - 1, the group ends here

The closing word is ``0xE0820820``. It differs from a group's own last word
in field 4, which the last word always holds at 0, so the FEC decoder can
tell a cut group from a complete one or from one read out early by a mark.
Its 1 to 204 words before the closing word are the cut group's first LLRs,
and the decoder can decode or drop them as it chooses.

Two core-domain flip-flops of the LLR stage hold the state. Both are scan
flops on a core chain.

.. list-table::
   :header-rows: 1

   * - Register
     - Set
     - Cleared
   * - ``group_open``
     - when a word without bit 31 is committed
     - when a word with bit 31 is committed (a last word or the closing
       word), and by the FIFO pointer clear. It takes no core reset, so it
       lives through a core reset alone.
   * - ``close_due``
     - by the write side's synchronous reset copy
     - when the closing word is committed, and in the first cycle after the
       reset in which no group is open

The closing word is committed at the first ``core_clk`` edge at which the
write side is out of reset, ``group_open`` and ``close_due`` are both 1, and
the FIFO has a free word, as the core side counts it from the synchronized
read pointer. It is written into all five fields of the word at the write
pointer in one cycle, over any fields of the dropped partial word, and the
write pointer advances. While ``close_due`` and ``group_open`` are both 1 the
read-out issues no ``psum_rd`` that opens a word, so no word of a later group
can come first. A read-out starts no earlier than 512 cycles after the reset,
so the wait matters only while the FIFO is full.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Closing word
   * - before the first word of a group is committed
     - none, the group is lost with no word in the FIFO
   * - after the last word of a group is committed
     - none, the group is complete
   * - between the first and the last word
     - one, after the committed words
   * - while the FIFO is full and ``llr_ready`` is 0
     - one, committed once the FEC side has taken a word
   * - in the cycle of the closing word, or while it waits
     - one. The closing word is written in a single edge. A reset whose
       synchronous copy is asserted at that edge stops it, and it is
       committed after the next release.
   * - twice in a row, before the closing word of the first
     - one, after the second release
   * - together with ``fec_rst_n``, overlapping by 2 ns or more
     - none. The pointer clear empties the FIFO and clears ``group_open``,
       as at power-up.
   * - together with ``fec_rst_n``, overlapping by less than 2 ns
     - none if the pointers are cleared, otherwise one as for a core reset
       alone
   * - ``fec_rst_n`` alone
     - none, the core side goes on and the group stays open until its last
       word

``psum_rd`` paces the read-out so that the FIFO never overflows. A FIFO word
counts as occupied from its first field, so a read is issued only while
every LLR already requested, plus the two that the read adds, has room in
words that are free.

LLR FIFO
~~~~~~~~

32 words of 32 bits in flip-flops. The core side writes each LLR into its
field of the storage and advances the write pointer when a word is complete.
The pointers cross in Gray code through two-stage synchronizers. The FEC
side drives ``llr_valid`` while the FIFO is not empty and advances the read
pointer when ``llr_valid`` and ``llr_ready`` are both 1.

Partition units
---------------

Input register
~~~~~~~~~~~~~~

Every partition port except clock, reset and test controls is registered
next to its pin.

Configuration
~~~~~~~~~~~~~

``cfg_addr`` selects a shadow register, written when ``cfg_valid`` is 1.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Shadow register
   * - 0 to 3
     - weights, as beats 0x10 to 0x13 of a packet
   * - 4
     - symbol control: ``[1:0]`` pattern, ``[4:2]`` position ``t``,
       ``[5]`` parity ``g``
   * - 5 to 7
     - none, ignored

Every shadow register is copied into its active register at ``sym_first``.

Subband weighting
~~~~~~~~~~~~~~~~~

Subcarrier ``k`` is in subband ``k >> 6``. The weighted value is

.. code-block:: none

   u = (v * w) >>> 3           (13 bits, signed)

where ``w`` is the weight of the value's path and subband.

Bit-address generation
~~~~~~~~~~~~~~~~~~~~~~

Each lane gets bank, word and half from the formula above. The generator
steps ``b`` by ``4 * LANES * A`` per beat from ``A * j + r * D + (r mod
4)``, and lane ``l`` adds ``4 * l * A``. From the last beat of a path to the
first of the next it steps by ``S * A + D + 1`` instead, where ``S`` is
``1024 - 4 * LANES * (beats per path - 1)`` modulo 1024 (4 at ``LANES`` = 3,
and ``4 * LANES`` at 1 and 2). Each lane takes the weight of its own
subband, since at ``LANES`` = 3 the lanes of a beat can fall into two
subbands.

Crossbar and sum banks
~~~~~~~~~~~~~~~~~~~~~~

Each lane goes to the bank of its bit. Four ``RM_IHPSG13_2P_256x32_c2_bm_bist``
sum banks each hold 256 words of two halves. A half is
``{count[2:0], sum[12:0]}``, the count in bits 15 to 13.

Each bank has a read-modify-write pipeline. Port A reads the word, port B
writes the updated half under its bit mask. An update of a non-erased value
``u`` gives

.. code-block:: none

   sum'   = clamp(sum + u, -4096, 4095)
   count' = min(count + 1, 7)

An erased value makes no update. Forwarding compares word addresses and
carries whole 32-bit words, at distances of one, two and three cycles between
two updates of one word. At distance three the read of the second update and
the write of the first meet on the same edge, on the same word, and the
SRAM's port A data is then undefined. The forwarded word is always used
there, and an assertion in the bank wrapper flags any use of port A data
from such a read.

After every core reset the partition writes zero to all 256 words of every
bank through port B. The sweep takes 256 cycles. The top's sequencer sends
no ``sym_valid`` until 512 cycles after the end of a core reset, so the sweep
is always complete before the first accumulation. While ``scan_en`` is 1 every SRAM enable is held at 0.

Read-out and clear
~~~~~~~~~~~~~~~~~~

When a group is complete, the top issues 512 ``psum_rd`` pulses, at least 8
cycles after the last ``sym_valid`` of the group. Read ``i`` reads bits
``2i`` and ``2i+1`` (bank ``i[2:1]``, word ``{g, i[8:3], i[0]}``), returns
the word on ``psum_data`` with ``psum_valid``, and writes the word to zero.
All four partitions receive the same ``psum_rd`` and stay in lockstep.

Latency
-------

Both latencies are fixed, with no stall between their ends. Edge 0 is the
edge at which the first SRAM samples the address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Buffer read to partial-sum write
     - Partial-sum read to FIFO write
   * - 0
     - buffer SRAM samples the read address
     - bank SRAM samples the read-out address
   * - 1
     - read data captured beside the SRAM
     - read data captured beside the bank
   * - 2
     - clip result registered, drives ``sym_*``
     - ``psum_*`` output register
   * - 3
     - partition input register
     - top register after the run along the column
   * - 4
     - weighted value and bit address
     - sum of four partial sums
   * - 5
     - bank SRAM samples the read address
     - quantized LLR
   * - 6
     - bank read data captured
     - LLR written into the FIFO storage
   * - 7
     - forwarded sum registered
     -
   * - 8
     - bank SRAM samples the write
     -

The limits are 11 and 7 edges.

Throughput
----------

A symbol takes, at the sequencer, the configuration writes (5 cycles), the
accumulation (``2 * ceil(256 / LANES)`` cycles), and for the last symbol of a
group a gap of 8 cycles and the read-out of 512 words. With a pipeline margin
of 10 cycles:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Symbol without read-out
     - Symbol with read-out
   * - 1
     - 527
     - 1,047
   * - 2
     - 271
     - 791
   * - 3
     - 187
     - 707

Pattern 0 reads out after every symbol, so it sets the worst case at the
sequencer. The input takes a symbol in 512 cycles. At ``LANES`` = 3 its first
buffer write also waits about 24 cycles for the read of the symbol before to
start (below), and then through the 172 cycles of that accumulation read, so
the input needs 708 cycles a symbol there. The spacing of symbols at full
input rate is the larger of the input's and the sequencer's figures, at most
1,047 cycles against the limit of 1,089. These figures count the 512 data
beats of a symbol and allow a configuration packet of up to seven beats ahead
of every symbol. With such a packet ahead of every symbol, symbols start 708
cycles apart at ``LANES`` = 3 and 1,041 at ``LANES`` = 1.

The read-out of a symbol starts only after its energy and threshold are
known, about 26 cycles after its last beat, and the next symbol's first
write waits until then. The testbench's workload run measures the largest
spacing between symbols over every pattern (``FIGURE symbol_cycles``): 786
cycles at ``LANES`` = 2 and 709 at ``LANES`` = 3. CI runs a short workload at
``LANES`` = 1 and 2 as well.

A group start mark inside an open group adds the early read-out of that
group, 520 cycles, to one symbol. That symbol can then take up to about
1,300 cycles at the sequencer. This is not a repetition pattern's steady
state, and the throughput limit is not claimed for it.

Resets
------

``core_rst_n`` and ``fec_rst_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The logic whose outputs feed a FIFO pointer (the LLR stage's write
control, and the FEC side's read control) takes a copy of its reset that is
asserted and released synchronously, so that in function no asynchronous
edge reaches a pointer's inputs. In ``test_mode`` the synchronizers are
bypassed, under the tester rule below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - ``eq_ready`` 0, open groups lost, the partial FIFO word dropped,
       write pointer held, zero sweep after release, a closing word after
       release if a group's read-out was cut
   * - ``fec_rst_n`` alone
     - 8 ``fec_clk`` cycles
     - ``llr_valid`` 0 from the third ``fec_clk`` edge after assertion
       (its register takes the synchronously asserted reset copy, two
       stages behind the synchronizer), read pointer held, the words in the
       FIFO are delivered after release
   * - both, overlapping by 2 ns or more
     - as above
     - both FIFO pointers cleared
   * - both, overlapping by less than 2 ns
     - as above
     - both FIFO pointers cleared, or neither

In function the FIFO pointers are cleared by a handshake that either clears
both or neither. An overlap of the two resets presets a request flag. An
overlap shorter than the flag's minimum pulse width (under 1 ns at the slow
corner) may leave it unset, so 2 ns is the overlap that the specification
promises to act on. The core side then asks the FEC side to clear its read pointer,
waits for the acknowledgment, clears its write pointer and drops the
request. Both domains are held in reset until the handshake has completed,
and the FEC side leaves reset at least two ``fec_clk`` edges after it sees
the request drop, so that it never reads a write pointer in mid-clear. At
power-up both resets must be asserted together for at least 8 ``fec_clk``
cycles.

In ``test_mode`` the reset synchronizers are bypassed, so each raw reset
reaches every register of its domain that has a reset, and nothing can hold
a domain in reset after the release. The tester therefore changes
``core_rst_n`` and ``fec_rst_n`` in ``test_mode`` only while both clocks are
stopped, at least 40 ns (one shift period) after the last edge of either
clock and at least 40 ns before the next. An overlap of the two resets in
``test_mode`` starts no handshake. While both resets are asserted, each side
clears its own pointer on every edge, the read side clears ``llr_valid`` with
its pointer, the pointer synchronizers take the cleared values and the
request flag is cleared, so both domains leave reset with the FIFO empty and
no word is offered from the first ``fec_clk`` edge of the overlap. To reset both domains in ``test_mode``, assert both
resets, run both clocks for at least 16 cycles of each with both resets
asserted, and then release them.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized for a utilization of 52%, which counts standard
cells and macros over the core area, without fill, taps or decap, as the
layout tool's design-area report counts it on the final layout. Synthesis
gives 5,060 cells at ``LANES`` = 3 with the memory test (release 1.3: 4,545),
with 135,162 um2 of standard cells after the scan swap. Placement repair, the clock tree, timing repair and
hold buffers add to that, so the core is sized from the netlist's area times
the growth measured on the layouts, 1.019 to placement and 1.047 from there to
the final layout (``runs/comb_layout.rst``).

.. code-block:: none

   cells    135,162 um2 x 1.019 x 1.047            144,203 um2
   banks    4 x 702.83 x 136.97 um2               385,067 um2
   core     (144,203 + 385,067) / 0.52          1,017,827 um2
   height   sqrt(1,017,827 / 2), on the row grid      714.42 um
   width    2 x 714.42, on the site grid            1,428.96 um

The die adds 15.36 um east and west and 7.56 um north and south, 1,459.68 by
729.54 um, which is 1,064,895 um2 (release 1.3: 1,444.32 by 721.98 um). The
final layout of release 2.0 holds 148,008 um2 of cells in a core of
1,020,878 um2, which is 52.22% (``make check-comb``).

Two rows of two banks would need a core at least 2 x 702.83 = 1,406 um wide
before any pin gap or keep-out, which at 2:1 is 988,000 um2 and leaves the
utilization below 50%. The four banks therefore stand in one column along
the east side of the core, which fits the 2:1 outline at 52% with room to
spare in height.

.. list-table::
   :header-rows: 1

   * - Bank
     - Place in the column
     - Orientation
     - Pins face
   * - 0
     - top
     - R0
     - south, into channel A
   * - 1
     - second
     - MX
     - north, into channel A
   * - 2
     - third, pinless edge against bank 1
     - R0
     - south, into channel B
   * - 3
     - bottom
     - MX
     - north, into channel B

The banks take 4 x 136.97 = 548 um of the height, which leaves 159 um for
the two channels (81.4 and 82.3 um in release 2.0) and a gap of 2.9 um
between the pinless edges of banks 1 and 2. Each channel holds
the read-modify-write pipelines, capture registers and memory-test stages of
its two banks, along their pin edges. A strip of 30 um between the column and the east edge
holds the read-out select and the ``psum_*`` registers, beside the east pins.
The block west of the column, 681 um wide, holds the input registers,
the weighting, the bit-address logic, the crossbar and the configuration
registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - west
     - ``sym_valid``, ``sym_first``, ``sym_data``, ``sym_erase``
     - 28
     - around the middle
   * - west
     - ``core_clk``
     - 1
     - middle of the edge, Metal5
   * - east
     - ``psum_rd``, ``psum_valid``, ``psum_data``
     - 34
     - middle of the edge
   * - north
     - ``core_rst_n``, ``part_id``, ``cfg_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, ``bist_start``, ``bist_done``,
       ``bist_fail``
     - 60
     - over the west block

The bit address runs from the west block into the channels, up to about
1,400 um, and a bank word from the capture registers to the ``psum_data``
register in the east strip, up to about 700 um. Both are buffered wires with
little logic. The buffer-read chain has three spare edges and the partial-sum
chain one, for a transport register if placement shows that one is needed.

Top
~~~

The four partitions stand in a column at the centre of the top, in R0, with
``u_comb0`` at the north end and ``u_comb3`` at the south end. Plain channels
of at most 30 um lie between them. With a partition outline of 1,459.68
by 729.54 um (the core above and its margins), the column is
4 x 729.54 + 3 x 29.82 = 3,007.6 um tall. With a margin of 75 um at each end
for the scan pins and the ends of the straps, the top is 3,157.92 by
3,160.08 um (release 1.3: 3,127.68 by 3,129.84 um).

The width beside the column is not what sets this size. West of each partition
stands its buffer SRAM, 136.97 um wide when turned, with a 10 um keep-out and
a 100 um band (80 um before release 2.0) for the read-out unit and the
memory-test stage beside its pins, and the input stage needs room at the
middle, about 450 um in all. East of the column the LLR stage and the FIFO
need about 300 um. The sum of 1,444 + 450 + 300 = 2,194 um is well below the
height. The height therefore sets the side, and about 460 um stays free on
each side of the column.

Each buffer SRAM stands west of its partition in R90, with its pins facing
east, centred on the partition. Turned, it is 702.83 um tall and fits beside a
partition of 714 um. The read-out and clip unit fills the band between the
SRAM and the partition and drives the partition's west pins over a short
distance.

The input stage is at the middle of the west edge, beside the ``eq_*`` pins.
Because it writes all four SRAMs, its write buses run north and south along
the west side, up to about 1.6 mm. The LLR stage and the FIFO are at the
middle of the east edge. The FEC domain (the read side, its synchronizers and
the ``llr_*`` registers) lies nearest the edge, and the core side of the FIFO
faces the column. The ``psum_*`` buses of the four partitions run along the
east side of the column to the LLR stage, up to about 1.5 mm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west, middle
     - ``core_clk`` (Metal5), ``core_rst_n``, ``eq_valid``, ``eq_ready``,
       ``eq_data``, ``eq_cfg``, ``eq_last``
     - 54
   * - east, middle
     - ``fec_clk``, ``fec_rst_n``, ``llr_valid``, ``llr_ready``,
       ``llr_data``
     - 36
   * - north, middle
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``bist_start``,
       ``bist_done``, ``bist_fail``
     - 23

A partition blocks Metal1 to Metal5 and TopMetal1. Top nets go around it or
through the channels, and only the TopMetal2 straps cross it. Each channel
carries the 60 nets that end at the north pins of the partition below it. At a
track pitch of 0.42 um a 30 um channel has about 71 tracks on each of Metal3
and Metal5, and these nets take about 42% of them.

The read-out gap carries its pair's read-out and memory-test nets north and
south, and about 240 of them cross the middle of the buffer SRAM (release
2.0's global route), where its address and control pins face the gap below the
partition's west pins. Only Metal2 and Metal4 run that way at a pitch of 0.48
um, 210 tracks each across the 100 um gap. The global route's capacity cuts of
0.45 on Metal2 and 0.1 on Metal4 leave 304 of them, so these nets take about
80%.

Clocks
------

The core clock enters the top on Metal5 at the middle of the west edge. Its
trunk runs north and south along the west side of the column on TopMetal1 and
turns east on Metal5 into the ``core_clk`` pin of each partition, which is on
Metal5 at the middle of the partition's west edge. The partitions' clock pins
are driven by a branch of their own, a row of stages at the root, a spine
buffer west of the column and a driver west of each pin. The branch reaches
each pin early by the partition's own insertion delay, taken from the mean
register latency that the partition's views give at each corner, so that a
register inside a partition is clocked together with the top's registers.
The mean clock arrival at the partitions' registers must lie within
0.10 ns of the mean at the top's registers at every corner, measured by flat
timing on the extracted layouts of both levels. The branch is balanced on
the top's global routes, whose estimates time the top's long tree and the
branch differently from the extracted wires, by an amount that changes from
one layout to the next. The top is therefore routed twice from its clock
tree: a probe route balances the branch 0.08 ns early at the slow aged
corner, the probe's window is measured by flat timing of both levels on
sign-off's extraction at the slow aged and both fast corners, and the final
route balances the branch to the aim that leaves the largest of those
offsets smallest.
The views are extracted with the technology's via resistance and carry the
OCV derates in their checks and clock tree tables, as flat timing sees
them.

Inside the partition the trunk runs east from the pin along the middle of the
logic band on Metal5 and branches north and south on Metal4 toward the banks'
pin edges. The FEC clock enters on the east edge and clocks only the FEC
domain beside it, and its trunk follows the top's rule.

A trunk is the part of a tree from the root to the level above the leaf
buffers. Every trunk net has a non-default rule of twice the kit's minimum
width and spacing.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk layers
     - Width
     - Spacing
   * - partition
     - Metal4, Metal5
     - 0.40 um
     - 0.42 um
   * - top
     - Metal5
     - 0.40 um
     - 0.42 um
   * - top
     - TopMetal1
     - 3.28 um
     - 3.28 um

A project script reports every trunk net with its layers and width, and a
trunk net off these layers or below double width is a failure. The pins of
cells and buffers are on Metal1 and Metal2, so a trunk must leave its layers
and its width for the via stack and a short stub at each pin. A piece of wire
up to 2.0 um long off the trunk layers or at the default width is therefore
counted as pin access. A longer piece is trunk wire and must follow the rule.

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``divrx_clock_gate``
wrapper, with ``scan_en`` on the gate's test enable. Every gate then passes
the clock during shift. They gate every group of registers that loads on a
valid or an enable (see Power). A gated tree is a tree of its own, and its
nets follow the trunk rule like the main tree's.

The transition on every pin of a clock tree (buffers, gates, muxes and
register clock pins) must stay within 0.5 ns in both modes and at every
corner, and within 0.25 ns at the SRAMs' clock pins, whose clock to output
grows with it (see SRAM paths). The trees are built and repaired to 0.35 ns
at the slow corner, which leaves 0.15 ns for the step from the flow's
estimates to the extracted wires. A project script
reads the transition at every clock-tree pin of the final layout, and ``make
signoff`` fails where one is over. In shift both clocks run at 25 MHz from the
tester.

Power
-----

The block has one supply. The banks' ``VDD!`` and ``VDDARRAY!`` pins both
connect to VDD and their ``VSS!`` pins to VSS.

The partition's grid has Metal1 rails (0.44 um) along every row. TopMetal1
straps (2.2 um, a VDD and a VSS strap in every 75.6 um) run north and south
over the whole partition, banks included, and are the partition's supply pins.
Over each bank, Metal5 straps (2.0 um, every 30 um) run east and west across
the bank's Metal4 supply pins, which run north and south, and join them to the
TopMetal1 straps.

The top has the same rails and TopMetal1 straps over its own logic. Each
buffer SRAM stands in R90, which turns its Metal4 supply pins east and west,
and TopMetal1 straps (2.2 um, every 20 um) cross them. TopMetal2 straps (4 um,
a VDD and a VSS strap in every 75.6 um) run east and west across the whole
top, partitions included. They join the partitions' TopMetal1 pins and the
top's own TopMetal1 straps, and they are the top's supply pins.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The partition may drop 1.5% and the top 1.5%, which is 16.2
mV at 1.08 V for each level and rail. The partition's abstract timing model
carries no power. The top's analysis therefore counts each partition with the
power of the partition's own sign-off run, and the project's IR summary prints
the total current against the sum of the levels' power.

The block's power is measured flat on the top bench's ``workload`` run (22
symbols at the full input rate), from the final netlists and parasitics of
both levels at the typical corner (``make flat-power``). The top's sign-off
run is the same bench run with each partition counted at its own sign-off
run's power. The partition's own run (``forward``, seed 1) is a directed
forwarding case with ``sym_valid`` high in 61% of the cycles, against 23% in
the workload, so it states the partition's worst case rather than its share
of the workload. The table gives both releases, from the runs that
``runs/power.rst`` names.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - Release 2.0
     - Release 2.1
   * - Block, flat, ``workload``
     - 71.49 mW
     - 41.93 mW
   * - Top's own cells with the buffer SRAMs, flat
     - 23.70 mW
     - 17.07 mW
   * - One partition, flat (mean of the four)
     - 11.95 mW
     - 6.21 mW
   * - Top's sign-off run
     - 110.15 mW, each partition typed at 21.58 mW
     - 81.60 mW, each partition at its own run
   * - Partition's sign-off run (``forward``)
     - 21.48 mW
     - 16.10 mW

At the typical corner's 1.20 V the block's workload draws 35 mA. A TopMetal2
strap of 4 um across 3.4 mm has 0.0145 x 3,400 / 4 = 12.3 ohm, and about 45 VDD straps
share the current. The IR runs of both levels give the drop.

The timer weighs an SRAM's internal power by the states of its enable pins
as if they were independent, and the wrapper ties each port's read or write
enable to its memory enable. An access enabled in half the cycles is then
counted at a quarter, so the SRAM figures above are about half of the
access counts times the Liberty energies. Both releases are measured the
same way, and ``runs/power.rst`` gives both counts.

Registers that load on a valid or an enable are clocked through
``divrx_clock_gate`` in groups, each gate placed in the middle of its
registers before the tree is built. A gate of registers with a reset is
held open while the reset is asserted and on the first edge after its
release, so that a simulation that starts in reset sets them; the
partition's configuration gates open on the reset input itself, since their
shadow registers load unconditionally behind the gate. The memory
test's counters, commands, stages and capture flops are clocked only while
a test runs. The arming, phase and start registers stay on the free clock,
so a start after reset is always seen. The read registers beside every SRAM
load on the edge after each read of their port, functional or test, since
the memory test compares there. Every gate has ``scan_en`` on its test
enable. In function mode no gate enable path has a timing exception. In
shift mode the raw ``core_rst_n``, under its bound as an asynchronous input,
reaches the partitions' reset input and through it the enables of their
configuration gates, which ``scan_en`` holds open in that mode.

The kit asks for 5 um between TopMetal2 lines where one of them is wider than
5 um and they run side by side for over 50 um. The straps are 4 um wide and
the rule does not bind them, but any wider strap or ring must keep 5 um from
its neighbours. A project script measures this spacing on the final layout,
rings and straps included.

Scan
----

Every flip-flop but the spare flops (see Spare cells) is on a scan chain. The
partition has eight chains. The top
has eight core chains and one FEC chain. Core chain ``i`` starts at
``scan_in[i]``, runs through chain ``i`` of ``u_comb0``, ``u_comb1``,
``u_comb2`` and ``u_comb3`` in column order, then through the top's
core-domain registers of that chain, and ends on a top register with a reset
beside ``scan_out[i]``. The partitions come first because the RTL already
connects ``scan_in[i]`` to ``u_comb0`` and each partition's output to the
next one's input, so stitching leaves the partitions' pins as the RTL has
them. The end register has a reset, because a partition's chain ends on data
registers without one, and a scan output must be known after reset in
function mode. Chain 8 holds the FEC-domain registers, from ``scan_in[8]`` to
``scan_out[8]``, so no chain crosses between the clocks.

No chain ends on the first stage of a synchronizer. A scan output is then
never driven straight from a register that samples a signal of the other
clock. The chains are stitched after placement, in the order of the registers'
positions.

Shift runs at 25 MHz (period 40 ns) on both clocks, with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, and
``scan_en`` opens every clock gate and holds every SRAM enable at 0, which
keeps the banks and the buffer unchanged through shift.

In release 2.0 a partition chain holds 180 or 181 flip-flops (1,446 over
eight chains; release 1.3: 161 or 162), and a core chain holds 1,058 or 1,059
with its top segment (release 1.3: 949 to 957), so the longest shifts in
1,059 x 40 ns = 42 us; the FEC chain holds 66. These are the counts of the
final layouts that ``make scan-flush-top`` flushes, with the 62 spare flops
(10 in each partition, 22 at the top) left out. The memory test's fail flags
stand at fixed places on chain 0 (see Memory test). The chain net
between two partitions runs around the upper partition, about 2.4 mm, well
within the 10 ns that the shift mode gives each scan port outside its level.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone (review row U1). The flow inserts them after the last global
placement and before legalization, so they count in the utilization, and
holds them from sizing and removal.

The mix follows the cells that fixes of this design used. The functional ECO
of release 1.2 added 662 logic cells: 177 NOR2, 136 inverters, 114 NAND
(two-, three- and four-input, with and without an inverted input), 72 AOI, 36
OAI, 30 buffers, 16 XOR or XNOR and 2 flip-flops with reset, the rest AND
and OR (``runs/eco.rst``). A cluster holds 13 spares:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - For
   * - ``sg13g2_inv_2``
     - 2
     - inverters, the second most used
   * - ``sg13g2_nor2_1``
     - 2
     - NOR, the most used
   * - ``sg13g2_nand2_1``, ``sg13g2_nand3_1``
     - 1 each
     - NAND
   * - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``
     - 1 each
     - AOI
   * - ``sg13g2_o21ai_1``
     - 1
     - OAI
   * - ``sg13g2_mux2_1``
     - 1
     - a select, which would take three gates
   * - ``sg13g2_xnor2_1``
     - 1
     - XOR or XNOR (an inverter turns one into the other)
   * - ``sg13g2_buf_8``
     - 1
     - a driver for a long wire
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a scan flop with reset, the design's register

The core is cut into a grid of tiles, 5 x 2 in the partition (289 x 361 um)
and 5 x 5 at the top (626 x 626 um). Each tile gets one cluster at its
centre, or at the free point nearest it (on a 10 um grid, 10 um from any
macro or partition) where the centre lies on one; a tile that macros or
partitions cover whole gets none. The rule is that every logic cell has a
cluster's centre within 250 um in the partition and within 500 um at the top.

The count is about 2% of the level's cells, which the grid sets: the
partition has 10 clusters, 130 spares against about 7,100 cells (1.8%), and
the top 22 clusters, 286 spares against about 14,400 cells of its own (2.0%).
A finer grid would add clusters where a fix finds one within reach already,
and a coarser one would break the distance rule at the corners of the tiles.

Every input of a spare, the flop's clock, reset, scan enable and scan input
included, is tied low by the cluster's own ``sg13g2_tielo`` cells, four of
them with at most eight loads each (the kit's fanout limit). Every output is
left open. The spare flop, with its reset held, keeps its output at 0.

The spare flops stay off the clock tree and off the scan chains. On the tree
a flop would load a leaf net and enter its balance, and on a chain it would
lengthen the chain and the test patterns by a flop that never captures; tied
low it draws no clock power. A change that uses a spare flop must connect its
clock pin to a leaf net of its domain and time the new sink, drive its reset
from the domain's reset, and either stitch it into the nearest chain, with the
chain's new length in this section and the scan flush run again, or list it as
a flop off the chains with its reason. The floorplan and scan check and the
scan flush count the spare flops apart and fail if any of their inputs is on
a net other than a spare tie.

The spares are named ``spare_cNNN_CELL_K`` (cluster ``NNN``, cell without
the ``sg13g2_`` prefix, copy ``K``), so that ``get_cells spare_*`` finds every
one of them; their tie cells are ``sparetie_cNNN_K`` and the tie nets
``sparetie_cNNN_K_lo``. The logic
spares and tie cells are held (``set_dont_touch``) when they are inserted, the
flops once the clock tree is built, since the tree builder stops on a held
flop. The spare map (``make spare-map-LEVEL``) lists every spare with its
cell, place and the tie net of each input, and checks the mix, the ties, the
open outputs and the distance rule on the final layout; it is part of the
hand-off.

Memory test
-----------

Release 2.0 adds a memory built-in self-test (MBIST) at both levels through
the SRAMs' own test ports (architecture, section Memory test (release 2.0);
review rows B1 to B6). Each ``RM_IHPSG13_2P_256x32_c2_bm_bist`` takes, for
each port, a second set of inputs (``*_BIST_ADDR``, ``_DIN``, ``_BM``,
``_MEN``, ``_WEN``, ``_REN``, ``_CLK``) in place of the functional ones while
that port's ``*_BIST_EN`` is 1, with the same timing. The outputs stay
``A_DOUT`` and ``B_DOUT``. The function, the functional ports and both fixed
latencies do not change, and the functional data paths get no added logic:
the test's multiplexer is the macro's own.

Ports
~~~~~

Both levels have the same three ports, on ``core_clk``, on their north edge
beside the scan and test pins:

* ``bist_start`` (in): a 0 to 1 change starts the test;
* ``bist_done`` (out): 1 once every memory of the level (at the top: of the
  top and the four partitions) has finished; held until a core reset;
* ``bist_fail`` (out): 1 once any memory of the level (at the top: of any
  level) has failed a compare; held until a core reset. It is read when
  ``bist_done`` is 1.

At the top, ``bist_start`` is registered beside its pin; that register feeds
the top's controller and the four partitions' ``bist_start``, where each
partition registers it again at its input. ``bist_done`` is the AND and
``bist_fail`` the OR of the top's own result and the four partitions' ports,
taken before an output register beside each pin, so the run along the column
has a whole cycle (review row B3). Both are sticky, so the extra cycle costs
nothing. A partition drives its ``bist_done`` and ``bist_fail`` straight from
registers. The top's budget in ``func`` is 3.4 ns in and out against the mean
``core_clk`` arrival, like ``eq_*``; ``shift`` gives every port 10 ns. A
partition's ``bist_*`` take the split of its other pins, 60% of the period
outside (4.511 ns) and 40% inside.

Structure
~~~~~~~~~

Each level has one controller (``u_bist_ctrl``: sequencer, address counter,
background) and, beside each macro's pin edge, a register stage (``u_bist``
in ``divrx_sum_bank`` at the partition, in ``divrx_readout`` at the top). The
controller sends a compact command (operation, port, address, data and mask
codes) to every stage of its level at once; the stage registers it and drives
the macro's test pins from its registers, making the 32-bit data word, mask
and expected value locally from the codes. The command reaches every stage in
one cycle.

Read data is compared at the functional read register beside the macro: the
bank's read register in the partition, ``captured`` (bits 11:0 and 27:16) and,
at ``LANES`` = 3, ``captured_b`` at the top. Each loads on the edge after
every read of its port, functional or test, which the SRAM wrapper marks
(``rd_data_valid``, ``rd_b_data_valid``), so it takes test reads too, and the
macro's ``DOUT`` bits get no added load. The buffer SRAMs' bits 15:12 and
31:28 have no functional register; the test adds capture flops for them on
each port that it reads (review row B4), which load on the edge after each
test read, so every bit of every read port is compared. A read is
issued by the stage on edge t, the macro reads on edge t + 1, the read
register takes ``DOUT`` on edge t + 2 and the compare sets the memory's fail
flag on edge t + 3.

Each memory has a sticky fail flag (``u_bist.fail_flag``), a scan flop with
the core reset. ``*_BIST_CLK`` takes the same clock net as its port's
``*_CLK``; the SRAMs' clock has no gate, so no clock is added. ``*_DLY`` is
tied to 1. Every test flop is on a scan chain.

Each macro's two ``*_BIST_EN`` pins are driven by one ``sg13g2_buf_8``
(``u_bist.u_en_driver``, held through synthesis and layout) from the stage's
enable register (review row B6). The kit's Liberty has no timing check on
``*_BIST_EN`` and gives the pin a few fF, while the LEF gives it a large gate.
The buffer drives about 32 times a minimum inverter; the quiet cycles below
give the pins two whole cycles (15 ns) to settle on each change, against a
buffer output transition under 0.2 ns at the Liberty's load, so even ten times
the listed load settles in a small part of that margin. The sign-off slew
check covers the driver's output.

Operation
~~~~~~~~~

A start is a 0 to 1 change of the registered ``bist_start``, seen with the
core out of reset: the level must have seen ``bist_start`` at 0 on an edge
after the reset before a 1 counts. The top counts from the first edge after
the reset, a partition from the second, since a partition's first sample is
the reset value of the top's pin register. A 1 that arrives while ``scan_en``
is 1 waits: the test starts on the first edge with ``scan_en`` at 0 if
``bist_start`` is still 1, so the top and the partitions, which see the pin
one edge apart, still agree. The test
starts whatever the function is doing, in every level at once (the
partitions one cycle after the top, through their input register). Every
case gives the same result:

* function idle, during a symbol's input, during an accumulation read or
  during a read-out: the test starts on the next edge; the symbol, the
  accumulation or the read-out in progress is abandoned;
* ``bist_start`` held at 1: one test; a fall and a new rise during the test or
  after it are ignored until a core reset; ``bist_start`` held at 1 through a
  core reset starts nothing until it has fallen and risen again;
* a core reset during the test aborts it: every test register returns to 0,
  so ``bist_done`` and ``bist_fail`` read 0, and the reset ends the test mode;
* an FEC reset during the test touches only the FEC side; the test goes on;
* ``scan_en`` at 1 during the test holds every enable of both sets at 0, as it
  holds the functional ones, and voids the test. On the layouts, and on
  silicon, the clock then shifts every chain, so the controllers, the stages
  and the fail flags take their chain neighbours' values, and what
  ``bist_done`` and ``bist_fail`` show is undefined until the next reset (the
  gate-level runs of the bench saw the test hang and end with a pass). In
  the RTL, which has no chains, every fail flag of the level is set from the
  controller's first edge of the test on. A test cut by ``scan_en`` is
  repeated after a reset (both resets, after a shift; see Fail flags on the
  scan chains);
* ``test_mode`` only selects the reset path (see Resets) and does not change
  the test;
* the FIFO and the FEC side: from the start ``eq_ready`` is 0, no
  ``psum_rd`` is issued and no LLR word is written; words already committed
  to the FIFO are still delivered to the FEC side;
* return to function: only through a core reset. The functional state,
  SRAM contents included, is lost: the reset's zero sweep clears the banks as
  after any reset, and the buffer is written before it is read.

The controller turns every enable of both sets off around each change of
``*_BIST_EN``: at the start it holds the functional enables at 0 (the same
gate as ``scan_en``) for two cycles, raises ``*_BIST_EN``, and issues the
first operation two cycles later; at the end it stops after the last compare,
lowers ``*_BIST_EN`` two cycles after the last operation and raises
``bist_done`` two cycles after that. The functional enables stay held until a
core reset. A core reset clears ``*_BIST_EN`` at once and a scan load can
change it from a scan flop, so there the macro's rule of a quiet cycle on
each side cannot hold and that macro's contents become undefined (review row
B5). This is allowed because the function writes every word before it reads
it after a reset (the zero sweep of the banks, the buffer's writes before its
reads). An assertion in the SRAM wrapper flags any operation of either set,
on the edge before or after a change of ``*_BIST_EN``, in every bench run
outside reset and scan.

Algorithm
~~~~~~~~~

March C- (⇕w0; ⇑r0,w1; ⇑r1,w0; ⇓r0,w1; ⇓r1,w0; ⇕r0), ten operations per word,
one operation per cycle, run once with a solid background (0 for "0",
all ones for "1") and once with a checkerboard (0x55555555 on even and
0xAAAAAAAA on odd addresses for "0", the complement for "1"):

* partition banks (port B only writes; its ``B_DOUT`` is open): the two
  Marches through port A, then the two Marches again with every write through
  port B and every read through port A, in separate cycles;
* top buffer SRAMs at ``LANES`` = 3 (both ports read in function): the two
  Marches through port A, then through port B; at ``LANES`` = 1 and 2 the top
  runs the partition's sequence;
* then a mask pass, ascending, per word: write 0 through port B with the full
  mask, write all ones through port B with mask 0xAAAAAAAA, read (expect
  0xAAAAAAAA), write 0 through port B with mask 0x55555555, read (expect
  0xAAAAAAAA). The reads go through the ports that the function reads
  (port A in the partition, ports A and B at the top at ``LANES`` = 3).

Partition: 4 x 2,560 + 5 x 256 = 11,520 operations; top at ``LANES`` = 3:
4 x 2,560 + 7 x 256 = 12,032. With the start, quiet and compare cycles that
is about 11,530 and 12,045 ``core_clk`` cycles, 80 us at 150 MHz; the bench
FIGURE ``bist_cycles`` gives the measured count from the start to
``bist_done``.

Faults detected, for every word and bit through each port that the function
uses: stuck-at 0 and 1, transition faults, coupling faults between two words
(inversion, idempotent and state), address decoder faults (two addresses to
one word, an address to no word), a read fault on one port only, a port B
write that also writes a second word, and a mask bit that is ignored or stuck.
Not detected: the read path of the banks' port B, which the function never
uses and which has no register to compare at (review row B2); faults within
one word's bits that March C- does not sensitize (linked and neighbourhood
pattern-sensitive faults); retention faults (no pause); the macros'
functional inputs and the functional side of the macro's input multiplexer,
which the test does not use while ``*_BIST_EN`` is 1; the ``*_DLY`` timing
setting. A fault of a macro's ``*_BIST_*`` pins that keeps the functional
inputs selected shows as a fail of that memory, since the test's writes are
lost.

Fail flags on the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow puts the fail flags at fixed places on chain 0, so that a scan unload
after the test says which memory failed. Positions count from the chain's
scan input, 0 first; in an unload of a chain of length L, the flop at position
p reaches the scan output after L - 1 - p shift clocks.

* Partition: the flag of bank k (``g_bank[k]``) is at position k of chain 0
  (positions 0 to 3).
* Top: chain 0 runs through chain 0 of ``u_comb0`` to ``u_comb3`` (each of
  length L0, the partition's chain 0), so partition n's bank k flag is at
  position n x L0 + k; the flags of ``u_readout0`` to ``u_readout3`` follow at
  positions 4 x L0 to 4 x L0 + 3, the first flops of the top's segment.

The scan flush (``make scan-flush-LEVEL``) traces the chains of the final
netlists, gives their lengths and checks the flags' positions against this
rule. An unload shifts every core chain, the FIFO's write pointer included,
so after it the block returns to function only through both resets together,
as at power-up. A core reset that ends a test which cut a read-out acts as
any core reset (see Closing word).

Timing budgets
--------------

Corners
~~~~~~~

The grade's aging derate is applied through aged copies of the kit's Liberty
files, which a project script writes into the build folder at build time. The
aged copies multiply every delay table of the cells and the SRAM macros by
1.07 and change nothing else. Sign-off times five corners, each with 5% OCV,
early and late, on cells and nets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell views
     - SRAM views
     - Parasitics
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - maximum
   * - ``slow_1p08V_125C_aged``
     - aged copy of the above
     - aged copy of the above
     - maximum
   * - ``typ_1p20V_25C``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - minimum
   * - ``fast_1p32V_m40C_aged``
     - aged copy of the above
     - aged copy of the above
     - minimum

The kit has no SRAM view at -40 C, so both fast corners pair the -40 C cell
views with the SRAM's -55 C view. The limit of transition on data is 0.9 ns.

SRAM paths
~~~~~~~~~~

The SRAM's clock-to-output in the kit's slow view is 5.25 ns at a sharp clock
and a light load, and about 5.36 to 5.40 ns at 0.3 to 0.48 ns of clock slew
and 5 to 10 fF. The aging derate and the late OCV derate stack (1.07 x 1.05 =
1.1235), so the read takes 5.90 to 6.07 ns at the slow aged corner. Of the
period less the setup uncertainty, 6.666 - 0.23 = 6.436 ns, this leaves 0.37
to 0.54 ns, and after the setup of the capture flip-flop (about 0.28 ns for
``sg13g2_sdfrbp_1``) 0.1 to 0.25 ns for the wire and for any skew against the
macro's clock pin. Every SRAM output therefore goes straight into a register
at the macro's pin edge, with no logic or mux before it: the banks' read
registers, the buffer SRAMs' capture registers and the memory test's compare
registers and capture flops.

Each of these registers is clocked behind a clock gate of its own, which
loads on the cycle after a read, so its clock arrives 0.3 to 0.5 ns after the
macro's at the slow aged corner. That skew is part of the read budget. The
SRAM clock pins have a slew limit of 0.25 ns of their own, against the tree's
0.5 ns, which holds the clock to output to the lower end of the range above.
One net clocks each macro's ports and test ports, so an early macro clock
would be paid by every macro input (``A_ADDR``, ``A_MEN``, ``A_REN``,
``B_ADDR``, ``B_DIN``). The tree's planned step sizes such an early clock from
the read paths' slack: no early clock is built while the reads keep more
slack than the paths into the macros would lose (see the run record of the
speed grade).

The SRAM's input hold times are long. At a clock transition of 0.2 ns they are
about 0.9 ns on the address and 1.0 ns on ``B_DIN`` at the slow corner, and
about 0.4 ns at the fast corner. A register beside a macro has a shorter
clock-to-output than that. Hold buffers are therefore expected on the paths
into every SRAM.

Ports
~~~~~

Each partition port has 60% of the period outside the partition and 40%
inside, in both directions. An input delay and an output delay of 0.6 x 6.666
= 4.00 ns leave 2.67 ns inside, or 2.44 ns after the setup uncertainty. Every
partition port except clock, reset and test controls is registered beside its
pin. The inside is therefore a buffer and a register, and the top's side
carries the long wires. The longest of them is ``psum_data`` from ``u_comb0``
or ``u_comb3`` to the LLR stage, about 1.5 mm.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input and output delay
     - Left inside
   * - ``eq_*``
     - ``func``
     - ``core_clk``
     - 0 to 3.4 ns
     - 3.04 ns
   * - ``bist_*`` (top)
     - ``func``
     - ``core_clk``
     - 0 to 3.4 ns
     - 3.04 ns
   * - ``llr_*``
     - ``func``
     - ``fec_clk``
     - 0 to 4.0 ns
     - 5.77 ns
   * - partition ports
     - ``func``
     - ``core_clk``
     - 0 to 4.00 ns
     - 2.44 ns
   * - scan ports, both levels
     - ``shift``
     - ``core_clk``, ``fec_clk`` for chain 8
     - 0 to 10 ns
     - 29.77 ns

Port delays count from the mean clock arrival at the level's registers. Every
port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. A path from a top
input pin to a top output pin would have 6.666 - 2 x 3.4 - 0.23 = -0.36 ns, so
``eq_ready`` and ``llr_valid`` come from registers and never depend on an
input of the same cycle; so do ``bist_done`` and ``bist_fail``, from the
registers beside their pins.

Crossings
~~~~~~~~~

Apart from the FIFO storage, every signal that crosses between ``core_clk``
and ``fec_clk`` passes a two-stage synchronizer: the Gray pointers, the clear
request, its acknowledgment and the request flag. Their paths are bounded by a
maximum delay of the shorter period, 6.666 ns, without clock latency, so that
the bits of a pointer arrive within one write cycle of each other. Hold is not
checked between the clocks, because their phase is free. The FEC side reads a
word of the FIFO storage only after its synchronized pointer shows the word
written, two ``fec_clk`` edges or more after the write, and the same bound
covers that path. The raw resets are bounded the same way, since their release
is synchronized. No path inside one clock has a multicycle or false-path
exception.
