Speed grade 150 MHz
===================

Release 3.0 runs ``core_clk`` at 6.666 ns at the slow aged corner, with the
limits, derates, uncertainties and budgets of release 2.1 otherwise unchanged.
This record gives the timing of the release 2.1 layouts at the new period,
the changes that it led to, and the timing of the release 3.0 layouts.

Release 2.1 at 6.666 ns
-----------------------

Both release 2.1 layouts (source ``a907e67``, partition ``final.def``
``02a60a94...``, top ``40f22c5e...``, from the clean build of that release)
were timed with the new limits, design descriptions and constraints and no
other change: ``signoff run signoff/NAME.toml --only timing`` with its own
``--out``, ``make timing-aging-NAME`` on those runs, and ``make flat-timing``.
The endpoints below 1.0 ns of setup slack at the slow aged corner in ``func``
were dumped by the checks (``CHECK_ENDPOINTS=1.0``) and grouped by
``scripts/timing_classes.py``. The sign-off run gave:

.. code-block:: text

   divrx_comb  fail setup/func/slow_1p08V_125C_aged: -0.061922 ns, u_address.value_count[3]$_DFFE_PN0P_/Q
               to u_weight.value[38]$_DFF_P_/D; 2 of 3880 endpoints miss, by 0.08551 ns in all
   divrx       fail setup/func/slow_1p08V_125C_aged: -0.4415 ns, eq_valid to u_input.eq_ready$_DFF_PP0_/D;
               20 of 6856 endpoints miss, by 3.768 ns in all
               fail min_period/func/slow_1p08V_125C_aged: -0.15646 ns, u_comb0/core_clk; 4 of 4 endpoints miss

The top's minimum-period miss is the partition view's own minimum period
(6.822 ns), which follows the partition's worst internal path at the time the
view was written. It clears with the partition's internal paths.

.. list-table:: Release 2.1 layouts at 6.666 ns, slow aged, ``func``
   :header-rows: 1

   * - Level
     - Class
     - Worst (ns)
     - TNS (ns)
     - Failing
     - Worst endpoint
   * - partition
     - register to register, ``u_weight``
     - -0.062
     - -0.085
     - 2
     - ``u_weight.value[38]`` from ``u_address.value_count[3]``
   * - partition
     - reset recovery
     - +0.067
     - 0
     - 0
     - ``u_address.lane_valid[2]`` from ``core_rst_n``
   * - partition
     - register to register, ``u_rmw``
     - +0.127
     - 0
     - 0
     - ``write_data[11]`` from the bank's read register
   * - partition
     - partition input ports
     - +0.468
     - 0
     - 0
     - ``u_input.psum_rd_q`` from ``psum_rd``
   * - partition
     - SRAM read into its register
     - +0.805
     - 0
     - 0
     - ``g_bank[1]`` read register from ``A_DOUT[18]``
   * - partition
     - paths into the SRAM inputs, clock-gate enables
     - over +1.0
     - 0
     - 0
     -
   * - top
     - ``eq_*`` ports
     - -0.442
     - -0.442
     - 1
     - ``u_input.eq_ready`` from ``eq_valid``
   * - top
     - register to register, ``u_input`` (squares, their sum)
     - -0.426
     - -3.148
     - 16
     - ``u_input.square[68]`` from ``u_input.in_data[27]``
   * - top
     - register to register, ``u_threshold``
     - -0.119
     - -0.179
     - 3
     - ``u_threshold.saturated`` from ``u_threshold.factor[7]``
   * - top
     - reset recovery into the partitions
     - +0.173
     - 0
     - 0
     - ``u_comb0/core_rst_n`` from the core reset synchronizer
   * - top
     - paths into the partition pins
     - +0.616
     - 0
     - 0
     - ``u_comb0/cfg_data[25]``
   * - top
     - register to register, read-out units
     - +0.664
     - 0
     - 0
     - ``u_readout1.sym_data[4]``
   * - top
     - SRAM read into its register
     - +0.802
     - 0
     - 0
     - ``u_readout3`` port B capture from ``B_DOUT[28]``
   * - top
     - clock-gate enables
     - +0.923
     - 0
     - 0
     - ``u_sequencer.u_settings_gate``
   * - top
     - ``llr_*`` and ``bist_*`` ports, paths into the SRAM inputs
     - over +1.0
     - 0
     - 0
     -

Flat timing of the same layouts failed at the same top endpoints, with the
partitions' weighting paths in every copy (8 endpoints, -0.062 ns). The
paths between the levels had +0.236 ns at worst (the core reset into
``u_address.lane_valid[2]`` of ``u_comb0``). The mean clock arrivals at the
registers put the partitions 0.123 ns after the top at slow aged and
0.014 ns after it at fast (review row X3).

The SRAM reads are not the limiting class. With the propagated tree, every
read register sits behind its own clock gate (``u_read_gate`` in each bank and
read-out unit), whose delay clocks it 0.3 to 0.5 ns after its macro, so the
reads kept +0.80 ns where the plan's estimate with ideal clocks was about
0 ns. The classes that fail are the equalizer's handshake, the squares of the
input stage, the threshold's saturation and the partition's weighting product.

Levers, ranked by that table:

#. RTL, the equalizer's handshake: ``eq_ready``'s next value passes the
   beat position's increment, a 9-bit compare and the end logic after the
   inputs arrive 3.4 ns into the cycle. The outcomes are formed from
   registers and the inputs select among them, with no change of cycle
   behaviour.
#. Synthesis and placement at the new period for the register classes
   (squares, threshold, weighting), which the release 2.1 netlists were
   mapped for at 7.518 ns.
#. Setup repair on the partition's global routes, which the partition's flow
   did not have.
#. No early clocking of the SRAMs: the read paths have more slack than any
   early clock would buy, and the paths into the macros' inputs would pay for
   it.

Changes
-------

Each change below has its reason in the table above, in a review row or in
a run of this release, named in its row.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Path or finding
     - Result
   * - RTL: ``eq_ready`` and the beat position formed from registers for
       each outcome of the inputs (review row E1)
     - ``eq_valid`` to ``u_input.eq_ready``, -0.442 ns on the release 2.1
       top at 6.666 ns
     - -0.544 ns at global route on the first build without the change,
       +0.477 ns with it; ``scripts/rtl_equiv.py`` proves the module equal
       to release 2.1's (970 points)
   * - Synthesis and layout at 6.666 ns, no other change (first build)
     - squares, threshold and weighting paths of the release 2.1 netlists,
       mapped at 7.518 ns
     - all closed by the new mapping and repair; the partition's worst
       path at the flow's extraction moved to ``psum_data`` outputs
   * - Setup repair with 0.2 ns of margin on the partition's global routes
     - ``u_readout.psum_data[24]`` to its pin, -0.309 ns after routing: the
       buffers that split its 566 um wire came in at the smallest size
     - +0.280 ns at the flow's extraction, +0.247 ns in sign-off
   * - Clock trees built to 0.35 ns (review row X2)
     - the partition's upper tree nets, 0.479 ns in release 2.1
     - see Clock below
   * - Signal route calls bounded by iterations (review row X1)
     - the top's 300 s wall-time limit per call
     - the first build's first call ended by itself after about 560 s
   * - Partitions' branch aimed 0.08 ns early (review row X3)
     - the branch balanced on the global routes left the partitions'
       registers +0.107 ns late in flat timing at slow aged
     - see Clock below
   * - Partition core sized from growth measured at 6.666 ns
     - release 2.1's growth factors (1.019 and 1.047) left the first
       6.666 ns partition at 52.77% against 52% within half a point
     - 1.056 and 1.058, outline 1,467.36 x 733.32 um, 52.34%
   * - A trunk buffer moved along its row once mirroring leaves no choice
     - ``clknet_11_3_0_core_clk`` kept 2.1 um on Metal4 at
       ``clkbuf_12_4_0_core_clk``'s input, under the buffer's own output
       and, mirrored, under another trunk's drop to the row
     - the buffer 10.08 um east and turned: 0 trunk nets off their layers;
       on the release top the first trunk route round left none
   * - Signal route calls ahead of the last leave their last violations to
       the next call
     - on the first layout with the new partition outline a call that took
       the exact solver from the start circled for over 17 minutes
     - the release top's route: four calls left 85 to 106 violations, the
       last cleared them in 128 s

Release 3.0 at 6.666 ns
-----------------------

The release layouts (source ``121e408``; partition ``final.def``
``325bd1c4...``, top ``0279e6bd...``) timed by the same checks as above
(``CHECK_ENDPOINTS=3.0``, slow aged, ``func``). Every class passes; the
rows give the classes of the first table and the paths into the SRAMs.

.. list-table:: Release 3.0 layouts, slow aged, ``func``
   :header-rows: 1

   * - Level
     - Class
     - Release 2.1 at 6.666 ns
     - Release 3.0
     - Worst endpoint in release 3.0
   * - partition
     - register to register, ``u_weight``
     - -0.062 ns (2 failing)
     - +0.318 ns
     - ``u_weight.value[23]``; ``value[38]`` +0.409 ns
   * - partition
     - reset recovery
     - +0.067 ns
     - +0.224 ns (sign-off report)
     - ``g_bank[0].u_rmw.written_valid``; ``u_address.lane_valid[2]`` +0.311 ns
   * - partition
     - SRAM read into its register
     - +0.805 ns
     - +0.788 ns
     - ``g_bank[0]`` read register from ``A_DOUT[0]``
   * - partition
     - paths into the SRAM inputs
     - over +1.0 ns
     - +1.793 ns
     - ``g_bank[3]`` ``A_MEN`` from ``u_address.lane_bank[5]``
   * - top
     - ``eq_*`` ports
     - -0.442 ns (1 failing)
     - +0.654 ns
     - ``u_input.next_index[7]``; ``u_input.eq_ready`` +0.692 ns
   * - top
     - register to register, ``u_input``
     - -0.426 ns (16 failing)
     - +0.441 ns
     - ``u_input.square[44]``; ``square[68]`` +0.636 ns
   * - top
     - register to register, ``u_threshold``
     - -0.119 ns (3 failing)
     - +0.786 ns
     - ``u_threshold.remainder[12]``; ``saturated`` +0.955 ns
   * - top
     - SRAM read into its register
     - +0.802 ns
     - +0.653 ns
     - ``u_readout3.captured[22]`` from ``A_DOUT[26]``
   * - top
     - paths into the SRAM inputs
     - over +1.0 ns
     - +1.688 ns
     - ``u_readout0`` ``B_MEN`` from ``u_input.in_cfg``

The endpoint dump missed the partition's worst recovery path: the sign-off
report and the aging check give ``g_bank[0].u_rmw.written_valid`` at
+0.224 ns from ``core_rst_n`` (path group ``asynchronous``), where the dump
lists that endpoint at +0.520 ns and the class's worst at +0.247 ns. The
table takes the report's figure; why the dump's per-endpoint search gives
another path there was not traced, so its recovery figures may read high.
Every other row agrees with the sign-off reports where both give the path.

The sign-off runs give +0.224 ns (partition) and +0.441 ns (top) of setup
slack and +0.038 and +0.105 ns of hold at the fast corner. Flat timing gives
+0.421 ns of setup at slow aged and +0.038 ns of hold at fast, the partition's
own hold path (``B_DIN[1]`` of ``u_comb2``'s bank 2).

SRAM clocking
~~~~~~~~~~~~~

The reads keep +0.65 ns at the top and +0.79 ns in the partition, and the
paths into the macros' inputs +1.69 and +1.79 ns. The planned early clock of
the macros is sized from those figures: no read needs one, so none is built,
and the macros' inputs keep their slack and their hold margins. The SRAM
clock pins reach 0.208 ns at slow aged in the partition (16 pins) and
0.186 ns (16 pins) at the top, against their limit of 0.25 ns.

Clock
~~~~~

``make check-clock-slew-NAME`` on the release layouts, worst clock pin and
worst SRAM clock pin at every corner (``func``; ``shift`` is the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition, every pin
     - Partition, SRAM pins
     - Top, every pin
     - Top, SRAM pins
   * - ``slow_1p08V_125C``
     - 0.322 ns
     - 0.205 ns
     - 0.225 ns
     - 0.183 ns
   * - ``slow_1p08V_125C_aged``
     - 0.328 ns
     - 0.208 ns
     - 0.229 ns
     - 0.186 ns
   * - ``typ_1p20V_25C``
     - 0.249 ns
     - 0.129 ns
     - 0.140 ns
     - 0.113 ns
   * - ``fast_1p32V_m40C``
     - 0.212 ns
     - 0.081 ns
     - 0.086 ns
     - 0.072 ns
   * - ``fast_1p32V_m40C_aged``
     - 0.216 ns
     - 0.083 ns
     - 0.088 ns
     - 0.074 ns

The partition's worst pins are a memory-test run gate's clock input
(``g_bank[0].u_rmw.u_bank.u_bist.u_run_gate``) at the slow corners and
``clkbuf_3_4__f_core_clk`` at the others, and its worst SRAM pin is bank 2's
``A_CLK``; the top's are ``u_readout3.u_bist.u_run_gate`` and
``u_readout0``'s ``A_CLK`` at every corner.

Release 2.1's 0.479 ns at the partition's ``clkbuf_2_1__f_core_clk`` was an
upper net of the tree, sized by the tree builder to the constraints' 0.5 ns
on placement estimates, to which routing added the rest. With the flow's
0.35 ns target the partition's worst is a clock gate's input at 0.328 ns.

Flat timing gives the mean clock arrival at each level's registers and at
the partitions' clock pins:

.. code-block:: text

   corner                 mode        top partitions   offset     pins
   slow_1p08V_125C        func      3.318      3.320   +0.001    1.535
   slow_1p08V_125C_aged   func      3.548      3.550   +0.001    1.642
   typ_1p20V_25C          func      2.056      2.081   +0.026    0.948
   fast_1p32V_m40C        func      1.342      1.395   +0.054    0.622
   fast_1p32V_m40C_aged   func      1.429      1.485   +0.055    0.663

The branch aimed 0.08 ns early at slow aged on the global routes, which
became +0.001 ns in flat timing, against +0.107 ns without the aim on the
first 6.666 ns top. The partitions' own insertion delay in flat timing is
1.908 ns at slow aged (3.550 - 1.642). The window of 0.10 ns holds at every
corner, with +0.055 ns at fast aged the widest.

Global route of the partition (row X5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release partition's last global route leaves 4 gcell edges 1 track over
their adjusted capacity, each with free tracks beneath it (the adjustments
cut Metal2 and Metal3 for pin access). They lie at the west ends of banks 1
and 3 (x 705 to 785 um), where the read-modify-write data nets of those
banks meet the logic band. The detailed route clears them, with 0 violations.
Release 2.1 had 1 such edge, and three changes tried then left 1 to 24
(``runs/read_out_gap.rst``); the item stays open with this cause.

Power
~~~~~

``make flat-power`` on the release layouts, the top's ``workload`` run
(seed 1) at typical, from the first edge after the resets' release to the
end of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (7.518 ns)
     - Release 3.0 (6.666 ns)
   * - Window
     - 16,534.5 cycles, 124,306.4 ns
     - 16,535.5 cycles, 110,225.6 ns
   * - Block power
     - 41.93 mW
     - 48.44 mW (+15.5%)
   * - Top's own cells and SRAMs; each partition
     - 17.07 mW; 6.21 to 6.22 mW
     - 19.18 mW; 7.30 to 7.32 mW
   * - Energy per symbol (22 data symbols)
     - 236.9 nJ
     - 242.7 nJ (+2.4%)

Release 2.1's energy per symbol is its run's power and window (from its
``flat_power.json``) over the 22 symbols that its bench log counts, as the
script now computes it. Power rises by 15.5% against the period ratio of
12.8%; the energy per symbol by 2.4%, within the 10% band. The rest comes
from the cells that the grade added: 2.8% more cell area in the partition
(155,008 against 150,735 um2) and 1.0% at the top, and the clock trees built
to 0.35 ns. Function idle (50 cycles of the ``vectors`` run): 11.14 mW (release 2.1:
8.99 mW, +23.9%), the top's own cells 5.66 mW and each partition 1.37 mW
(0.96). During the memory test (12,043 cycles): 84.17 mW (73.59, +14.4%).
Idle power is mostly the clock trees, which rise by more than the period
ratio: the partition's sign-off run gives 2.16 mW of clock power against
1.65 mW (+31%), from the tree built to 0.35 ns and its 27 more clock cells
(743 against 716), and the top's 4.22 mW against 3.81 mW (+11%).

Sign-off power (typical): partition 18.53 mW (16.10), top 93.43 mW (81.60);
``workload_energy_nj`` 5,451 nJ (5,342) and 10,314 nJ (10,157).

Cells and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 2.1
     - Partition 3.0
     - Top 2.1
     - Top 3.0
   * - Cells at synthesis
     - 5,176
     - 5,196
     - 10,571
     - 10,703
   * - Cells placed
     - 7,583
     - 7,938
     - 16,985
     - 17,485
   * - Cell area
     - 150,735 um2
     - 155,008 um2
     - 313,621 um2
     - 316,838 um2
   * - Utilization
     - 52.48%
     - 52.34%
     - 50.37%
     - 50.37%
   * - Outline
     - 1,459.68 x 729.54 um
     - 1,467.36 x 733.32 um
     - 3,157.92 x 3,160.08 um
     - 3,172.80 x 3,175.20 um

Reproducibility (row X1)
~~~~~~~~~~~~~~~~~~~~~~~~

The release layouts were built three times at 4 threads: in the working
build (partition on ``a0c0f29``, top on ``888a8f8``, each stage redone only
where its inputs changed), and from clean checkouts of ``71b9be0`` twice,
side by side, as the clean ``make signoff`` and as a second layout build
(``make layout-comb layout-top``) that ran beside it, the sign-off runs and
the extra DRC. All three gave the same files, and the clean
``make signoff`` of ``121e408`` later gave the same ``final.def`` at both
levels:

.. code-block:: text

   divrx_comb final.def 325bd1c44aa7077e344ea2b57722c6acec38c5af2b15e69dcd79000f082e7553
   divrx_comb final.gds c0d24208642334ab6fb28f7ec674830291f3708096edc2e07c4d178c98161cb0
   divrx      final.def 0279e6bd56b060a37db1fbf0b369f83ee8d72b556c6e6b76707c044a1ca767f4
   divrx      final.gds b6a149271e61c39dd0d3b806cf116313edd6225f0227ac79e55af07f09392dfa

The top's signal route took the same five calls in each (85, 105, 105, 106
and 0 violations left). No stage that changes the layout has a wall-time
limit: the signal route's calls are bounded by their iterations, and the
last one runs until it ends by itself.
