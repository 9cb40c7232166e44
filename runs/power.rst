Power
=====

DIVRX spends about half of its power in its 20 SRAMs, and most of the rest
in registers that take a clock edge on every cycle. This record breaks the
sign-off power down by unit, SRAM access and clock, to show where an RTL
change would save power.

Release 2.0 breakdown
---------------------

The breakdown reads the sign-off runs of release 2.0 (source commit
``3d9a767``, both levels from the clean-checkout ``make signoff``) and changes
nothing in them. Both power runs are at the typical corner (``typ_1p20V_25C``)
with the activity of a zero-delay gate-level run, so glitch power is left out.
The partition's run is its bench's ``forward`` seed 1 (44,139 cycles, a
directed forwarding case made mostly of short symbols). The top's is
``workload`` seed 1 (16,556 cycles, 22 symbols at the full input rate), with
each partition simulated as RTL and counted at a typed 21.58 mW. Every figure
below comes from one of two reports, named with each table by section:

.. code-block:: none

   make power-breakdown-divrx_comb BUILD=/var/cache/clean21-build CHECKS=/var/cache/bd-build/checks
   make power-breakdown-divrx BUILD=/var/cache/clean21-build CHECKS=/var/cache/bd-build/checks

Each writes ``CHECKS/LEVEL/power_breakdown.txt`` with
``scripts/power_breakdown.py``, which reads the run's ``report.json``,
``power/instances.tsv``, ``activity/activity.tcl`` and ``activity/run.log``,
the Liberty files of the power run, the SRAM's typical Liberty from the kit
and the level's final netlist. The partition's report also reads the top's
run for the duty of the partition's valids there. The script stops with a
``FAIL`` line on a missing file, an unparsed line, a netlist that does not
hold the table's instances, or a table that does not add up to the report's
internal, switching and leakage figures. With ``instances.tsv`` cut off in
mid-line it gave ``power breakdown: FAIL, cannot run: unparsed line 26710 of
.../instances.tsv: 2 columns`` and exit status 1.

Sign-off figures
~~~~~~~~~~~~~~~~

From each run's ``report.json`` (report section 1), mW:

.. list-table::
   :header-rows: 1

   * - Group
     - ``divrx_comb``
     - ``divrx``
   * - Total
     - 21.479
     - 110.154 (86.320 of it the four partitions)
   * - Clock
     - 2.079
     - 5.416
   * - Sequential
     - 9.115
     - 9.947
   * - Combinational
     - 1.857
     - 2.623
   * - Macro
     - 8.429
     - 92.169 (5.849 of it the buffer SRAMs)
   * - Internal
     - 18.001
     - 18.664
   * - Switching
     - 3.475
     - 5.166
   * - Leakage
     - 0.002
     - 0.005

Power by unit
~~~~~~~~~~~~~

The instance table adds up to each report's internal, switching and leakage
figures. At the top it holds 23.834 mW, and sign-off counts the four
partitions at 21.580 mW each outside it (their rows hold 0). Registers and
macros keep their RTL names, and so do the cells that carry a scope in their
name. Every other cell goes to the unit of most registers that its output
reaches through logic, a clock gate counting as the registers behind it.
Cells on clock nets form the clock tree. Cells that reach only scan, reset or
test pins go to those lines, and cells that reach only ports go back to the
registers that drive them. Report section 2, ten largest units of each
level:

.. list-table::
   :header-rows: 1

   * - ``divrx_comb``
     - Registers
     - mW (SRAM in it, timer)
     - Share
     - ``divrx``
     - Registers
     - mW (SRAM in it, timer)
     - Share of own
   * - ``g_bank[0]``
     - 224
     - 4.123 (2.144)
     - 19.2%
     - ``u_input``
     - 519
     - 3.453
     - 14.5%
   * - ``g_bank[3]``
     - 224
     - 4.050 (2.109)
     - 18.9%
     - ``u_readout0``
     - 143
     - 2.557 (1.462)
     - 10.7%
   * - ``g_bank[2]``
     - 224
     - 4.038 (2.089)
     - 18.8%
     - ``u_readout3``
     - 143
     - 2.471 (1.461)
     - 10.4%
   * - ``g_bank[1]``
     - 224
     - 4.029 (2.088)
     - 18.8%
     - ``u_readout2``
     - 143
     - 2.415 (1.464)
     - 10.1%
   * - ``u_input``
     - 81
     - 0.865
     - 4.0%
     - ``u_readout1``
     - 143
     - 2.372 (1.462)
     - 10.0%
   * - ``u_weight``
     - 39
     - 0.674
     - 3.1%
     - ``u_llr``
     - 202
     - 1.664
     - 7.0%
   * - ``u_address``
     - 62
     - 0.481
     - 2.2%
     - ``u_llr_fifo``
     - 1,105
     - 1.240
     - 5.2%
   * - ``u_config``
     - 265
     - 0.480
     - 2.2%
     - ``u_sequencer``
     - 136
     - 0.719
     - 3.0%
   * - ``u_readout``
     - 48
     - 0.327
     - 1.5%
     - ``u_buffer_write``
     - 57
     - 0.626
     - 2.6%
   * - ``u_bist_ctrl``
     - 46
     - 0.263
     - 1.2%
     - ``u_threshold``
     - 93
     - 0.480
     - 2.0%
   * - Clock tree
     -
     - 2.079
     - 9.7%
     - Clock tree
     -
     - 5.416
     - 22.7%
   * - Scan chain, scan enable, reset tree, spares, fill
     -
     - 0.017
     - 0.1%
     - Same lines
     -
     - 0.019
     - 0.1%

The rest is small: ``u_sweep`` 0.053 mW in the partition, and at the top
``u_bist_ctrl`` 0.257, ``u_resets`` 0.096, the top's own registers 0.017
and the top cells at the partitions' pins 0.033 mW. Of the cells without a
scope, the partition's 5,194 and the top's 10,820 were placed by their
forward trace and 45 and 68 by the trace back; 0 and 8 cells (0.000 mW)
stayed unattributed.

The biggest units by register group (report section 2a), all four banks
together, mW:

.. list-table::
   :header-rows: 1

   * - Group in ``g_bank[*]``
     - Registers
     - Registers mW
     - Logic mW
     - Total mW
   * - ``u_rmw.u_bank.u_sram.u_macro`` (the SRAMs and the cells at their pins)
     - 0
     - 0
     - 8.955
     - 8.955
   * - ``u_rmw.write_data``
     - 128
     - 1.036
     - 0.479
     - 1.515
   * - ``u_rmw.written_data``
     - 128
     - 0.932
     - 0.000
     - 0.932
   * - ``u_rmw.older_data``
     - 128
     - 0.918
     - 0.004
     - 0.922
   * - ``u_rmw.u_bank.rd_data``
     - 128
     - 0.816
     - 0.003
     - 0.819
   * - ``u_rmw.read_value``
     - 52
     - 0.446
     - 0.122
     - 0.568
   * - ``u_rmw.merge_value``
     - 52
     - 0.474
     - 0.002
     - 0.476
   * - ``u_rmw.read_word``, ``write_word``, ``written_word``, ``merge_word``
     - 128
     - 0.963
     - 0.057
     - 1.020
   * - ``u_rmw.u_bank.u_bist.test_addr``
     - 32
     - 0.181
     - 0.000
     - 0.181

At the top, the four ``u_readout`` units hold their SRAMs with the cells at
their pins (6.308 mW), ``sym_data`` (144 registers, 1.022 mW), ``captured``
and ``captured_b`` (96 each, 0.550 and 0.549 mW) and the memory test's
capture and address registers (0.18 mW a group). In ``u_input``, ``square``
takes 1.269 mW (92 registers and the squaring logic), ``next_weights`` 0.751
and ``in_data`` 0.519 mW. In ``u_llr``, ``column`` takes 1.008 mW (128
registers).

SRAM accesses
~~~~~~~~~~~~~

The accesses of a port in a run are the static probability of its ``MEN``
pin in the activity times the run's core cycles, which the ``SIGNOFF clock
core_clk`` line of the run's log gives (44,139 and 16,556, equal to
``workload_ns`` over the period). The top's run accepts 22 data symbols, from
the bench's summary in its log. The partition's run sends mostly short
symbols, so its count is in full symbols' worth of beats: 27,077 beats
(``sym_valid`` static probability times cycles) over 172 beats a symbol,
157.4 symbols.

The least that the function needs follows from the specification:

* Each non-erased value is one update of a half-word, a read of its word on
  port A and a write on port B. The updates of bank k are the cycles with
  ``g_bank[k].u_rmw.read_valid`` at 1, 76,426 in all, which the bench counts
  as 76,428.
* Each ``psum_rd`` reads one word on port A and clears it on port B, and the
  banks take the reads in turn: 8,192 read-outs, 2,048 a bank.
* Each core reset release is followed by the zero sweep of 256 port B writes
  to every bank. The run starts in reset and has 4 releases (7 toggles of
  ``core_rst_n``).
* A buffer word holds the two values of one path that are 4 subcarriers
  apart, written once on port B when the second arrives: 256 writes a symbol.
* Each buffer word needs one read, since a read gives both values and a
  beat's third value can wait in a register for the next beat: 256 reads a
  symbol. The specification gives the reads to port A.
* The memory test ports need no access, since neither run starts the test.

Report section 3, per macro and symbol:

.. list-table::
   :header-rows: 1

   * - Macro
     - Port A
     - Port B
     - ``A_BIST``, ``B_BIST``
     - Least
     - Over least
   * - Bank 0 (banks 1 to 3: 133.6 to 134.5 reads, 140.1 to 141.0 writes)
     - 135.7 reads
     - 142.2 writes
     - 0, 0
     - 135.7 reads, 142.2 writes
     - 1.00
   * - Buffer SRAM, each of 4
     - 172.0 reads
     - 170.0 reads, 256.0 writes
     - 0, 0
     - 256 reads, 256 writes
     - 1.17

Bank 0's least is 122.7 updates, 13.0 read-outs and, on port B, 6.5 sweep
writes a symbol, and the banks make no access beyond it. The buffer SRAMs
make 86 reads a symbol more than they need, because at ``LANES`` = 3 every
beat but the two short ones reads two words (ports A and B) for its three
values.

SRAM power by access count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's typical Liberty gives its internal power on each port's clock
pin, per rising edge, by the state of that port's enables: 26.006 pJ for
``MEN & !WEN & REN`` (a read), 33.450 pJ for ``MEN & WEN & !REN`` (a write),
37.728 pJ for all three, 0.302 to 1.136 pJ for ``REN`` or ``WEN`` without
``MEN``, and 0 with no enable or ``MEN`` alone. Its leakage is 159.45 nW.
Counted as reads and writes times these energies, plus leakage (report
section 4), mW:

.. list-table::
   :header-rows: 1

   * - Macros
     - By count
     - Timer
     - Timer, clock pins
     - Timer, other pins and outputs
     - Count over timer
   * - 4 banks (21,039 to 21,363 reads, 22,062 to 22,387 writes each)
     - 15.575
     - 8.429
     - 7.779
     - 0.649
     - 1.85
   * - 4 buffer SRAMs (7,524 reads, 5,632 writes each)
     - 12.342
     - 5.849
     - 5.505
     - 0.344
     - 2.11

The difference comes from the way the timer weighs these conditions. It
takes each ``when`` condition at the product of its pins' own static
probabilities, as if ``MEN``, ``WEN`` and ``REN`` were independent. The
wrapper ties ``REN`` to ``MEN`` on a read port and ``WEN`` to ``MEN`` on a
write port, so a bank's port A, enabled 0.484 of the cycles, has its read
energy weighted by 0.234 instead of 0.484. A buffer SRAM's port A, enabled
0.2285, is weighted by 0.052. On a buffer's port B (``MEN`` 0.566, ``WEN``
0.340, ``REN`` 0.226) the write is weighted by 0.149 and the read by 0.084,
and 0.044 goes to the 37.7 pJ read-and-write state, which never occurs. The
script's own weighting of the clock pins this way gives 7.779 and 5.505 mW,
within the timer's internal power, and the rest of the timer's figure is the
macros' other input pins and their outputs.

By count, the partition's run draws about 7.15 mW more than its sign-off
figure (about 28.6 mW instead of 21.48 mW), and the top's buffer SRAMs 6.49
mW more. Both sign-off totals understate the SRAM power by about half. The
other input pins are not priced by count here, and the timer's 0.649 and
0.344 mW for them are kept as they are.

Clock gates
~~~~~~~~~~~

Each flip-flop's clock pin was traced back through the tree's buffers to a
``sg13g2_slgcp_1`` or to the clock port (report section 5). Spare flip-flops
are not counted.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable duty
   * - ``u_config.g_shadow_weight[0..3].u_gate`` (4 gates)
     - 32 each
     - 0.0130 to 0.0133
   * - ``u_config.u_shadow_control_gate``
     - 6
     - 0.0157
   * - ``u_config.u_active_gate``
     - 131
     - 0.0800
   * - ``u_input.u_pend_gate`` (top)
     - 143
     - 0.00133
   * - ``u_llr_fifo.g_word[*].g_field[*].u_gate`` (top, 160 gates)
     - 1,024 (6 or 8 each)
     - 0.00387 to 0.00393

In the partition 265 of 1,446 flip-flops (18.3%) are behind a gate, all of
them in ``u_config``, and 1,181 take ``core_clk`` directly. At the top 1,167
of 2,751 (42.4%) are behind a gate, and 1,518 take ``core_clk`` and 66
``fec_clk`` directly. The enable duty is the static probability of the
gate's ``GATE`` pin. The active weights' gate opens with ``sym_first``, which
the forward run raises often for its short symbols. The SRAM clock pins have
no gate, as the specification says.

Clock tree
~~~~~~~~~~

The cells on the clock nets, with their internal, switching and leakage power
(report section 6), mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - ``divrx_comb``
     - ``divrx``
   * - Trunk buffers (drive only clock cells)
     - 0.566 (43 cells)
     - 2.811 (159)
   * - Leaf buffers (drive flip-flops or SRAM clock pins)
     - 1.499 (197)
     - 2.096 (326)
   * - Partition branch (reaches only the partitions' clock pins)
     -
     - 0.182 (11)
   * - Clock gates
     - 0.014 (6)
     - 0.327 (161)
   * - Clock tree
     - 2.079, 9.7% of the run
     - 5.416, 22.7% of the top's own 23.834 mW and 4.9% of 110.154 mW
   * - Trunk nets' switching: pins, wire
     - 0.370: 0.120, 0.251
     - 1.377: 0.525, 0.852
   * - Leaf nets' switching: pins, wire
     - 1.070: 0.683, 0.387
     - 1.511: 0.917, 0.595

The clock tree equals the report's clock group at both levels. A net's
switching is the switching power of the cell that drives it. Its pins' share
is 0.5 C V² times the toggle rate, with the Liberty capacitance of every pin
on the net, and the wire is the rest. Two parts could not be separated. The
net from each clock port to the first buffer has no driving cell and so no
row. The clock-pin internal power of the flip-flops is booked to them, in
the sequential group. It is large: an ungated flip-flop with nothing to load
draws 5.64 uW (report section 7), so the partition's 1,181 ungated
flip-flops spend about 6.7 mW of the 9.1 mW sequential power on clock edges
alone, and the top's 1,584 about 8.9 mW of 9.9 mW.

Opportunities
~~~~~~~~~~~~~

Report section 7 lists the register groups that take every clock edge but
whose value is used only in the cycles that a valid marks, with the valid's
duty. Each saving is (1 - duty) x flip-flops x (5.64 uW edge + 1.02 uW leaf
clock in the partition, 5.63 + 0.76 uW at the top), less one gate a unit
(2.14 and 2.03 uW). It counts the clock side alone, not the data toggles that
a gated register no longer takes. A partition's valids are not in the top's
activity, so their duty in the workload comes from the partitions' pins there
(update 0.1668 a bank, read-out 0.0773, sweep 0.0155 of the cycles). The
largest five, with the saving for the whole block at the workload's duty:

#. Memory test registers, the stages beside all 20 SRAMs and both
   controllers: 150 flip-flops in each partition and 225 at the top, valid
   ``u_bist.run`` and ``u_bist_ctrl.run``, duty 0 in both runs. Saving 0.988
   mW a partition in either run and 1.429 mW at the top, 5.38 mW in all.
#. Read-modify-write write stage (``write_word``, ``write_data``,
   ``write_halves``, 168 flip-flops a partition), valid ``write_en``: duty
   0.5025 in the partition's run and 0.2596 in the workload. Saving 0.548
   and 0.820 mW a partition, 3.28 mW for four.
#. Read-modify-write written stage (``written_word``, ``written_data``, 160),
   valid ``written_valid``: duty 0.5025 and 0.2596. Saving 0.522 and 0.781
   mW a partition, 3.12 mW for four.
#. Bank read capture (``u_bank.rd_data``, 128), valid the port A read one
   edge before (``A_MEN``): duty 0.4793 and 0.2441. Saving 0.436 and 0.636 mW
   a partition, 2.54 mW for four. The memory test compares at this register,
   so its gate must also open for the test's reads.
#. Read-modify-write older data (``older_data``, 128), valid
   ``written_valid`` one edge later: duty 0.5025 and 0.2596. Saving 0.416 and
   0.623 mW a partition, 2.49 mW for four.

Next come the merge and read stages (0.547 and 0.480 mW a partition at the
workload's duty), and at the top the buffer read capture (0.939 mW, duty
0.2285), the configuration fields of ``u_input`` (0.864 mW, duty at most
0.0396) and the clip output (0.761 mW). Together the five read-modify-write
stages would save 2.18 mW a partition in its own run and 3.25 mW at the
workload's duty, 13.0 mW for the block. A saving in the partition reaches the
top's figure only when the top counts the partition's new power. Beside the
registers, the buffer SRAMs' 86 surplus reads a symbol cost 1.58 mW by
count at the top (86 x 22 symbols x 4 SRAMs x 26.006 pJ over the run's
124.5 us).

What was not run
~~~~~~~~~~~~~~~~

No simulation and no sign-off were run; every figure comes from the
release's sign-off runs as they stand. Glitch power is not in them. The
SRAMs' pins other than the clocks are not priced by count. The partitions'
internal activity at the top is not in the top's run, so the top's table
holds no partition cell and the workload duties of the partition's valids
are derived from its pins. The savings are estimates from the per-edge costs
above, not from a run with the gates in place.

Flat power
----------

``make flat-power`` gives the block's power with both levels' gate netlists
in one design, so that each partition is counted at its own activity in the
top's run instead of at a figure from its own bench. It simulates the top
bench's ``workload`` run (seed 1) on the top's final netlist, with the
partition's final netlist as ``u_comb0`` to ``u_comb3`` and the kit's SRAM
model, and writes the switching activity of a fixed window. The window opens
at the first rising ``core_clk`` edge after both resets are released (162.1
ns), at 169.155 ns, and closes at the end of the run, at 124,475.526 ns
(124,306.371 ns, 16,534.5 core cycles). OpenROAD then links the two netlists
with the hierarchy kept, reads each level's typical parasitics from its
sign-off run (the partition's on each copy) and the functional constraints,
and gives the power at ``typ_1p20V_25C``, split into the top's own cells and
each copy. The simulator writes one activity record for each net, so every
leaf pin takes the record of its net. You can give another build with
``BUILD`` and other sign-off runs with ``SIGNOFF_OUT_divrx`` and
``SIGNOFF_OUT_divrx_comb``. The report and its JSON go to
``$(BUILD)/checks/flat_power``. Nothing is built, and the check fails on a
missing netlist or parasitics file, a copy whose parasitics were not read, a
bench run without ``BENCH PASS``, and activity missing on more than 5% of
the leaf pins (supply pins left out, clock pins counted).

Release 2.0 was measured on a copy of its clean-checkout build (both
``final.v``, both sign-off runs' parasitics and ``lib/``) with

.. code-block:: none

   make flat-power BUILD=/var/cache/fp-build

which passed in 72 s, the simulation taking about 10 s of it. The bench
reported ``BENCH PASS``, and 164,908 of the 165,714 leaf pins (99.51%) took
activity from the simulation. The other 806 are the outputs of the spare
cells, which are on no net. Figures in mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Internal
     - Switching
     - Leakage
   * - ``divrx``, own
     - 23.698
     - 5.409
     - 9.793
     - 2.650
     - 5.846
     - 18.588
     - 5.105
     - 0.0045
   * - ``u_comb0``
     - 11.990
     - 2.056
     - 6.932
     - 0.673
     - 2.329
     - 9.853
     - 2.135
     - 0.0024
   * - ``u_comb1``
     - 11.931
     - 2.056
     - 6.864
     - 0.682
     - 2.329
     - 9.794
     - 2.134
     - 0.0024
   * - ``u_comb2``
     - 11.942
     - 2.056
     - 6.871
     - 0.680
     - 2.335
     - 9.800
     - 2.140
     - 0.0024
   * - ``u_comb3``
     - 11.932
     - 2.056
     - 6.866
     - 0.682
     - 2.327
     - 9.795
     - 2.134
     - 0.0024
   * - Block
     - 71.493
     - 13.634
     - 37.326
     - 5.367
     - 15.165
     - 57.830
     - 13.649
     - 0.0142

The flat figure is 38.66 mW below sign-off's 110.154 mW, and the partitions
account for all of it but 0.14 mW. Sign-off counts each partition at a
typed 21.58 mW, from the partition's ``forward`` run (21.479 mW), in which
``sym_valid`` is high 0.613 of the cycles. In the workload it is high 0.229 of the cycles, so each copy
draws 11.93 to 11.99 mW. Against the partition's sign-off figures above, the
banks drop from 8.429 to 2.33 mW, the flip-flops from 9.115 to 6.86 to 6.93
mW and the combinational cells from 1.857 to 0.68 mW, while the clock tree
stays at about 2.06 mW (2.079 mW). Four copies at 9.63 mW less each make 38.5 mW. The top's
own cells give 23.698 mW against 23.834 mW in sign-off's top run, where the
partitions ran as RTL.

Both figures take the SRAMs' power from the timer, which weighs their
enables as independent and so gives about half of their power by access
count (SRAM power by access count, above). The tool's propagation does not
reach the SRAMs' read-data nets, so 1,425 pins on them (the read ports and
the data pins of the flip-flops that they feed) keep no activity there. The
switching on these nets, about 0.065 mW by their capacitance and simulated
toggles, is not in the figure, nor is the internal power of those flip-flop
pins. 8,890 clock pins take the clock's own activity, none of them more than
1% from the simulated. The run is zero-delay, so glitch power is left out.

With the partition's parasitics pointing at a missing file,

.. code-block:: none

   make flat-power BUILD=/var/cache/fp-build SIGNOFF_OUT_divrx_comb=/var/cache/fp-build/signoff/divrx_comb_missing

stopped before the simulation, the script with exit status 1 (make with 2),
and printed

.. code-block:: none

   FAIL flat_power: missing parasitics file /var/cache/fp-build/signoff/divrx_comb_missing/parasitics/typ_1p20V_25C.spef

The script also stopped on the top's parasitics read onto each copy
(``u_comb0: 5458 of 7610 loaded nets without parasitics`` and the same for
the other copies), on a partition file cut off at 4 MB (``STA-1670`` on
``u_comb0``), on a missing netlist, and with ``BENCH FAIL`` on a top netlist
in which one ``llr_data`` output buffer took another input. No sign-off was
run, and no other corner or bench run was measured.

Cut by line
~~~~~~~~~~~

Release 2.1 saves power by clock gating, and each change names the line of
the release 2.0 breakdown that it cuts. ``make power-cut`` measures that
cut. It runs the flat power on this build, as ``make flat-power`` does, and
on the earlier build that you give as ``CUT_FROM``, which is laid out as
``BUILD`` is, with its sign-off runs' typical parasitics in
``signoff/LEVEL``. Each flat run now also writes ``instances.tsv`` to its
work folder from the same power session, in the columns of sign-off's
instance table and with the copy's prefix on every partition cell
(``u_comb0/g_bank[0].u_rmw...``). The script fails if the table's rows or
sums differ from the report's figures of any level.
``scripts/power_breakdown.py --flat`` then reads each table with both final
netlists and sums it by unit and by register group with the rules of the sign-off breakdown, for the
top's own cells, one partition copy and the mean of the four copies. It
refuses a netlist whose SHA-256 is not the one that the flat run recorded,
and the flat run fails if a netlist changes while it runs.
``scripts/power_cut.py`` lists every line of both breakdowns with its cut,
largest first, in ``CHECKS/power_cut/power_cut.txt``. Each step runs again
every time, so the one command gives all the figures.

The figures below are from the working build of 27 December 2026 and not
from a release. Its netlists (top SHA-256 ``0ca1e618...``, partition
``e4a0f414...``) were built from that day's RTL, which holds the partition's
gating of commit ``a9e0ac1`` and the top's gating before its commit. The
parasitics come from sign-off runs of that build. The command was

.. code-block:: none

   make power-cut CUT_FROM=/var/cache/fp-build SIGNOFF_OUT_divrx=/var/cache/w23-so/top-par \
     SIGNOFF_OUT_divrx_comb=/var/cache/w23-so/comb-full CHECKS=/var/cache/cut-build/checks THREADS=2

and it passed in 203 s. Release 2.0 gave the flat figures above again
(71.493 mW). The working build gives 41.952 mW, a cut of 29.541 mW (41.3%).
The top's own cells fall from 23.698 to 16.795 mW, and a partition copy
from 11.949 to 6.289 mW on the mean of the four. The fifteen register groups
with the largest cut at each level, from report sections 1 and 3, mW:

.. list-table::
   :header-rows: 1

   * - Top's own cells, register group
     - Release 2.0 mW
     - Working build mW
     - Cut mW
     - Cut
   * - All
     - 23.698
     - 16.795
     - 6.903
     - 29.1%
   * - ``clock tree buffers``
     - 5.082
     - 3.354
     - 1.728
     - 34.0%
   * - ``u_input next_weights``
     - 0.730
     - none
     - 0.730
     - 100.0%
   * - ``u_readout* sym_data``
     - 0.970
     - 0.490
     - 0.480
     - 49.5%
   * - ``u_llr column``
     - 1.012
     - 0.602
     - 0.410
     - 40.5%
   * - ``u_readout* captured``
     - 0.509
     - 0.191
     - 0.318
     - 62.4%
   * - ``u_readout* g_three_lanes.captured_b``
     - 0.508
     - 0.192
     - 0.315
     - 62.1%
   * - ``u_buffer_write gather``
     - 0.571
     - 0.348
     - 0.223
     - 39.0%
   * - ``u_input square``
     - 1.268
     - 1.060
     - 0.208
     - 16.4%
   * - ``u_readout* u_bist.g_read_b.read_b``
     - 0.182
     - 0.002
     - 0.180
     - 98.8%
   * - ``u_readout* u_bist.read_a``
     - 0.183
     - 0.002
     - 0.180
     - 98.7%
   * - ``u_readout* u_bist.test_addr``
     - 0.182
     - 0.002
     - 0.180
     - 98.8%
   * - ``u_threshold work``
     - 0.158
     - 0.007
     - 0.151
     - 95.5%
   * - ``u_sequencer cfg_data``
     - 0.146
     - 0.003
     - 0.142
     - 97.8%
   * - ``u_llr sum``
     - 0.352
     - 0.213
     - 0.139
     - 39.6%
   * - ``u_readout* u_sram.u_macro``
     - 6.304
     - 6.166
     - 0.138
     - 2.2%

.. list-table::
   :header-rows: 1

   * - Partition copy (mean of four), register group
     - Release 2.0 mW
     - Working build mW
     - Cut mW
     - Cut
   * - All
     - 11.949
     - 6.289
     - 5.660
     - 47.4%
   * - ``clock tree buffers``
     - 2.044
     - 1.079
     - 0.965
     - 47.2%
   * - ``g_bank[*] u_rmw.older_data``
     - 0.779
     - 0.228
     - 0.551
     - 70.7%
   * - ``g_bank[*] u_rmw.written_data``
     - 0.782
     - 0.235
     - 0.547
     - 70.0%
   * - ``g_bank[*] u_rmw.write_data``
     - 0.966
     - 0.431
     - 0.535
     - 55.4%
   * - ``g_bank[*] u_rmw.u_bank.rd_data``
     - 0.692
     - 0.220
     - 0.473
     - 68.2%
   * - ``g_bank[*] u_rmw.merge_value``
     - 0.286
     - 0.090
     - 0.196
     - 68.6%
   * - ``g_bank[*] u_rmw.read_value``
     - 0.313
     - 0.130
     - 0.183
     - 58.6%
   * - ``g_bank[*] u_rmw.u_bank.u_bist.test_addr``
     - 0.181
     - 0.001
     - 0.180
     - 99.3%
   * - ``g_bank[*] u_rmw.u_bank.u_sram.u_macro``
     - 2.551
     - 2.398
     - 0.153
     - 6.0%
   * - ``u_input cfg_data_q``
     - 0.144
     - 0.003
     - 0.142
     - 98.0%
   * - ``g_bank[*] u_rmw.written_word``
     - 0.207
     - 0.072
     - 0.134
     - 65.0%
   * - ``g_bank[*] u_rmw.write_word``
     - 0.223
     - 0.092
     - 0.131
     - 58.8%
   * - ``g_bank[*] u_rmw.read_word``
     - 0.199
     - 0.079
     - 0.120
     - 60.4%
   * - ``g_bank[*] u_rmw.merge_word``
     - 0.172
     - 0.052
     - 0.120
     - 69.6%
   * - ``u_weight value``
     - 0.289
     - 0.174
     - 0.114
     - 39.6%

A line takes its RTL name, so a register that was renamed shows in one run
alone. The top's configuration weights moved from ``next_weights`` to
``g_weights.weights`` (0.093 mW), so that line's cut is 0.637 mW and not
0.730 mW. The new lines are small: the registers that hold the gates open
through reset (``in_reset``) and the SRAM read-data valids take 0.006 to
0.040 mW a group. The clock gates rise from 0.327 to 0.429 mW at the top and
from 0.012 to 0.126 mW in a copy. The report also lists every unit
(sections 2 and 4).

Each script was seen to fail on a bad input, with exit status 1.
With a wrapper given as ``OPENROAD`` that raised the internal power of one
flip-flop (``u_comb1/g_bank[2].u_rmw.write_data[5]``) tenfold in the table
after the session, ``make flat-power BUILD=/var/cache/fp-build`` stopped
(make with status 2) with

.. code-block:: none

   FAIL flat_power: the instance table gives u_comb1 9.848103 mW internal power, the report 9.794126 mW; the instance table sums to 71.546755 mW, the report to 71.492778 mW

The breakdown of the same table stopped with ``power breakdown: FAIL, cannot
run: .../instances.tsv gives u_comb1 9.848103 mW of internal power,
.../flat_power.json 9.794126 mW``, and with the working build's netlists
given for release 2.0's table with ``... build/divrx_comb/final.v is not the
partition netlist of the flat run``. The comparison of a breakdown with
0.5 mW added to one partition group stopped with ``power cut: FAIL, cannot
run: ...: the groups of partition add up to 6.789132 mW, its total is
6.289132 mW``.

No layout was built and no sign-off was run. The working build's layouts
can be rebuilt at any time, and its final figures are to be taken later
with the same command. The caveats of the flat power above hold for both
runs.

Idle and memory test
~~~~~~~~~~~~~~~~~~~~

The integration guide also needs the block's power with the function idle
and while the memory test runs. The top bench has such stretches only in
its ``vectors`` run (seed 4), where ``bist_idle()`` drains the function,
waits 50 core cycles, runs the memory test with the function idle and then
plays a case. You can give ``scripts/flat_power.py`` another run with
``--plusargs`` and a window with ``--from-ns`` or ``--from-log REGEX`` and
``--to-ns`` or ``--to-log REGEX``, each with an offset in core cycles
(``--from-offset``, ``--to-offset``). Each end of the window is the last
rising ``core_clk`` edge at or before the time or the stamp of the first
matching bench line, moved by the offset, and the window holds the toggles
after its start edge up to and including its end edge. The script runs the
bench to its end and finds the window in the log. It then runs the same seed
again with the simulator stopped at the window's end
(``tools/simulate.sh --activity-end``), so that the activity file holds the
window alone. It fails on a marker that no line matches, and on a window
that is empty, shorter than 20 cycles, before the resets' release or past
the end of the run. It also fails if the second run prints other lines than
the first up to the window's end, or if its activity does not cover exactly
the window. Without these options ``make flat-power`` gives the same report,
instance table and figures byte for byte as before (release 2.0, 71.493 mW),
and only the run time in the JSON differs.

The bench prints no line where the idle stretch begins, because
``drain()`` prints nothing, so the stretch is found by a count of cycles.
``bist_begin()`` prints ``memory test with the function idle`` at the
falling edge that ends the 50-cycle wait, and the stretch is the 50 rising
edges before that line. ``bist_start`` rises at the next falling edge. The
memory test runs from the first rising edge that sees it high, the second
after the line, to the edge that sets ``bist_done``. That edge comes just
before the last rising edge ahead of the line ``memory test done after 12043
core cycles``, at which the bench sees ``bist_done`` high. The test's window
is therefore as long as the bench's ``FIGURE bist_cycles 12043``. The runs
of both builds print the same lines, so their windows are the same:

.. list-table::
   :header-rows: 1

   * - Target
     - Markers and offsets
     - Rising edges
     - Window
   * - ``make flat-power-idle``
     - ``memory test with the function idle`` -50 to the same line +0
     - 26,770 to 26,819 (50 cycles)
     - 201,253.101 to 201,629.001 ns (375.900 ns)
   * - ``make flat-power-bist``
     - ``memory test with the function idle`` +1 to ``memory test done
       after`` -1
     - 26,821 to 38,863 (12,043 cycles)
     - 201,636.519 to 292,175.793 ns (90,539.274 ns)

Release 2.0 was measured on the copy of its clean-checkout build used above,
and the working build of 27 December 2026 (not a release) on the netlists of
its sign-off runs:

.. code-block:: none

   make flat-power-idle BUILD=/var/cache/fp-build THREADS=2
   make flat-power-bist BUILD=/var/cache/fp-build THREADS=2
   make flat-power-idle BUILD=/var/cache/idle-build/w23 SIGNOFF_OUT_divrx=/var/cache/w23-so/top-par \
     SIGNOFF_OUT_divrx_comb=/var/cache/w23-so/comb-full CHECKS=/var/cache/idle-build/checks THREADS=2
   make flat-power-bist BUILD=/var/cache/idle-build/w23 SIGNOFF_OUT_divrx=/var/cache/w23-so/top-par \
     SIGNOFF_OUT_divrx_comb=/var/cache/w23-so/comb-full CHECKS=/var/cache/idle-build/checks THREADS=2

Each passed in 95 to 104 s, with ``BENCH PASS`` in the first run and a
clean stop at the window's end in the second. Activity reached 99.51% of
165,714 leaf pins in release 2.0 and 99.53% of 170,253 in the working build
(the spare cells' outputs, on no net, make the rest). Figures in mW at
``typ_1p20V_25C``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 2.0, idle
     - Release 2.0, memory test
     - Working build, idle
     - Working build, memory test
   * - ``divrx``, own
     - 16.766
     - 27.748
     - 4.824
     - 18.900
   * - ``u_comb0``
     - 8.719
     - 19.771
     - 1.061
     - 13.648
   * - ``u_comb1``
     - 8.634
     - 19.765
     - 1.061
     - 13.653
   * - ``u_comb2``
     - 8.545
     - 19.770
     - 1.061
     - 13.651
   * - ``u_comb3``
     - 8.616
     - 19.765
     - 1.061
     - 13.653
   * - Block
     - 51.281
     - 106.820
     - 9.070
     - 73.505
   * - Block clock group
     - 13.619
     - 13.619
     - 6.141
     - 8.759
   * - Block sequential
     - 35.505
     - 37.927
     - 2.718
     - 11.847
   * - Block macro (SRAMs)
     - 0.258
     - 48.278
     - 0.003
     - 48.014

Release 2.0 has a clock gate in front of 18.3% of the partition's
flip-flops and 42.4% of the top's (Clock gates, above), so with the function
idle its flip-flops still take 35.5 mW. The working build's gating takes the
idle block from 51.281 to 9.070 mW. The memory test reads and writes all 20
SRAMs, which take about 48 mW in both builds. The working build's cut in the
test (106.820 to 73.505 mW) comes mostly from the flip-flops (37.927 to
11.847 mW) and the clock group (13.619 to 8.759 mW).

The idle window is 50 core cycles long (375.9 ns), the only cycles that the
bench's code is known to keep idle. The figure is stable at that length. Three
40-cycle windows inside it, made with the idle target's command and the
offsets -50 to -10, -45 to -5 and -40 to 0, gave 51.289, 51.290 and 51.310 mW
for release 2.0 (0.06% at most from the 50-cycle figure) and 9.069, 9.071
and 9.077 mW for the working build (0.08%). All of the difference is in the
top's own cells, and the partitions give exactly the same figures in every
window.

The working build's layouts in ``build`` have been laid out again since its
sign-off runs (the partition with the layout of review row W1, then the
top), and with the top's new netlist and the top's sign-off parasitics the
flat run stopped with ``parasitics not read (5140 of 46841 loaded nets
without parasitics)``. The netlists were therefore written again, by
OpenROAD's ``read_def`` and ``write_verilog``, from the ``layout/final.def``
of each sign-off run (top SHA-256 ``85c5eacc...``, partition ``b20fa69c...``,
the ``final.def`` that each run's report lists), as SHA-256 ``886342fa...``
and ``b37b9b13...``, which the flat reports record. The instances and
connections written that way from the present layouts equal those of their
flow ``final.v`` at both levels, in another order. ``make flat-power`` on the
rewritten netlists (with the working build's options above and
``CHECKS=/var/cache/idle-build/validate``) gave the working build's 41.952 mW
of the cut above, with an instance table equal byte for byte to that run's.

A marker that is not in the log stops the script after the first run, with
exit status 1 (make with 2):

.. code-block:: none

   FAIL flat_power: no line of the bench log at or after the start marker's line matches the end marker 'memory test finished'

A 19-cycle window (offsets -19 to 0) stopped with ``FAIL flat_power: the
window from edge 26800 to edge 26819 holds 19 core cycles, under 20``. No
layout was built and no sign-off was run. No other run or window was
measured, and the caveats of the flat power above hold for every figure.

Release 2.1
-----------

The first release 2.1 build (source ``bed1b72``, built from ``a46f717``)
was measured with the same commands
and windows on its own build, whose layouts the clean-checkout ``make
signoff`` rebuilt byte for byte (``runs/release.rst``), against release 2.0
on the copy of its clean-checkout build:

.. code-block:: none

   make flat-power THREADS=2
   make power-cut CUT_FROM=/var/cache/fp-build CHECKS=/var/cache/cut-final/checks THREADS=2
   make flat-power-idle THREADS=2
   make flat-power-bist THREADS=2

.. list-table:: Block power, flat, typ_1p20V_25C, mW
   :header-rows: 1

   * - Run and window
     - Release 2.0
     - Release 2.1
     - Release 2.1 split: top's own cells, each partition copy
   * - ``workload`` seed 1, reset release to end
     - 71.493
     - 41.959 (-41.3%)
     - 17.106; 6.206 to 6.219
   * - ``vectors`` seed 4, 50 idle cycles
     - 51.281
     - 9.019
     - 5.183; 0.959
   * - ``vectors`` seed 4, the memory test's 12,043 cycles
     - 106.820
     - 73.630
     - 19.199; 13.606 to 13.609

The target of 15% below release 2.0 on the ``workload`` run (at most 60.77
mW) is met with 41.959 mW. The cut of 29.534 mW falls on the lines of the
release 2.0 breakdown as follows, summed over the block from
``CHECKS/power_cut/power_cut.txt`` (the four copies counted):

.. list-table:: Cut by change (design review rows G1 to G6), mW
   :header-rows: 1

   * - Change
     - Release 2.0
     - Release 2.1
     - Cut
     - Estimate from the breakdown
   * - G1, memory test registers, both levels
     - 4.894
     - 0.658
     - 4.236
     - 5.38
   * - G2, read-modify-write stages, four partitions
     - 16.911
     - 6.305
     - 10.606
     - 3.28 + 3.12 + 2.49 and the read and merge stages
   * - G3, bank read registers, four partitions
     - 2.770
     - 0.907
     - 1.863
     - 2.54
   * - G4, partition pins, weights, lanes, address, sweep, read-out
     - 6.123
     - 2.990
     - 3.133
     -
   * - G5, the top's own registers and logic
     - 10.651
     - 7.000
     - 3.651
     -
   * - G6, clock tree buffers and gates, both levels
     - 13.634
     - 8.405
     - 5.229
     -
   * - SRAMs, both levels (addresses and data held still)
     - 16.509
     - 15.695
     - 0.814
     -

The estimates counted only the clock edges that a group would lose at the
workload's duty, so they are lower bounds where the gate also stops the
group's data and the logic behind it from switching, as in the
read-modify-write stages. The memory test's estimate included registers
that stay on the free clock (the arming, phase and start registers) and the
new gates' own power. The SRAM figures are the timer's, which
weighs the enables as independent (SRAM power by access count, above); the
accesses a symbol are those of release 2.0.

Release 2.1 as released (``a907e67``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release keeps the first build's partition and lays the top out again
from the same placement with the trunk route corrected (``runs/trunks.rst``).
The flat runs were taken again in the clean-checkout build of ``a907e67``
(``make flat-power`` as a step of ``make signoff``, then ``make
flat-power-idle`` and ``make flat-power-bist``), at the same corner and
windows:

.. list-table:: Block power, flat, typ_1p20V_25C, mW
   :header-rows: 1

   * - Run and window
     - Release 2.0
     - First 2.1 build
     - Release 2.1
     - Release 2.1 split: top's own cells, each partition copy
   * - ``workload`` seed 1, reset release to end
     - 71.493
     - 41.959
     - 41.925 (-41.4%)
     - 17.072; 6.206 to 6.219
   * - ``vectors`` seed 4, 50 idle cycles
     - 51.281
     - 9.019
     - 8.987
     - 5.151; 0.959
   * - ``vectors`` seed 4, the memory test's 12,043 cycles
     - 106.820
     - 73.630
     - 73.588
     - 19.157; 13.606 to 13.609

Each run's bench passed, with activity on 99.52% of 168,281 leaf pins. The
top's sign-off power is 81.602 mW (first build 81.64 mW) and its
``workload_energy_nj`` 10,157 nJ (10,162 nJ); the partition's are
unchanged. The cut by change (rows G1 to G6, above) was measured on the
first build only; the release's top differs from it in the trunks' and the
signal nets' wiring, and its own power in the flat ``workload`` run is
34 uW lower.

Release 3.0 at 150 MHz
----------------------

The speed grade's power is recorded with its timing in ``runs/speed.rst``
(section Power): the same ``make flat-power`` run, window in cycles and
corner at 6.666 ns give 48.44 mW against release 2.1's 41.93 mW, and 242.7 nJ
a symbol against 236.9 nJ (+2.4%). The flat power script now reads the
period from the design description, fails when the bench log prints
another, and reports the energy per symbol. No breakdown or cut was run
on the release 3.0 layouts.
