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

Each change below has its reason in the table above or in a review row, and
each was judged at global route before the layout went on to detailed
routing.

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
     - the first call of the top ends by itself after about 560 s
   * - Partitions' branch aimed 0.08 ns early (review row X3)
     - the branch balanced on the global routes left the partitions'
       registers +0.107 ns late in flat timing at slow aged
     - see Clock below
