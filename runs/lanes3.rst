LANES = 3 layouts
=================

The sizing rule asks for the ``LANES`` value that comes nearest 13,000
partition cells, and 3 is nearer than the 2 that was built first (review row
L1). Both levels were laid out again at 3 from the committed scripts. You
rebuild them with::

    make layout-comb views-comb eco-top gds-top

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES`` = 2
     - ``LANES`` = 3
   * - ``divrx_comb`` cells (flip-flops)
     - 3,912 (1,245)
     - 4,545 (1,291)
   * - ``divrx`` cells of its own (flip-flops)
     - 8,647
     - 9,471 (2,517)

The third lane adds its input register, weighting, bit-address lane and
crossbar leg to the partition. The top gains port B reads and a three-lane
select in each read-out unit.

Partition, run 5
----------------

The core was sized from the new netlist with the growth factors of run 4
(1.019 to placement, 1.047 to the final layout). The final cell area came to
133,661 um2 against the 134,226 um2 that the factors predicted, so the
utilization is 51.91% against 52%. The die is 1,444.32 by 721.98 um, which
is 1,042,780 um2 against the outline goal of 1,080,000 um2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow aged
     - Hold, fast
     - Cells um2
   * - place
     - +0.406 ns
     -
     - 127,639
   * - cts
     - +0.709 ns
     - +0.100 ns
     - 132,950
   * - global route
     - +0.551 ns
     - +0.100 ns
     -
   * - route
     - +0.631 ns
     - +0.087 ns
     - 133,661
   * - sign-off
     - +0.557 ns
     - +0.047 ns
     - 133,661

The whole sign-off first failed only its bench, coverage and mutants, while
the benches were being reworked for the new beat mapping. In the final run
the partition's own bench at its ports is the design's bench, because the top
bench through ``u_comb0`` never sends two updates of one word within three
cycles, so six mutants in the forwarding and word compare logic could only
be caught by the partition bench, which does not count at a release. The
final run gives SIGNOFF PASS with 29 checks and was recorded.

Top, runs 6 and 7
-----------------

Run 6 took the old clock flow onto the new partition. Its slack passed
(+0.146 ns setup, +0.086 ns hold in sign-off timing), and the partitions'
registers were again clocked 0.12 to 0.16 ns after the top's mean, as in run
5 at ``LANES`` = 2 (``runs/top_clock.rst`` gives the cause and the fix).

Run 7 has the partition branch of the clock rework, the trunk routing and the
repair stage, and the channels at 29.82 um, a whole number of Metal5 tracks.
Three of the 18 trunk faults that remained after the clock rework were the
nets into the partitions' clock pins, which stood off the top's Metal5 tracks
because 30 um is not a multiple of the 0.42 um pitch. With the snap the trunk
report falls to 6 faults.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow aged
     - Hold, fast
   * - place
     - +0.411 ns
     -
   * - cts
     - +0.068 ns
     - +0.150 ns
   * - global route
     - +0.108 ns
     - +0.150 ns
   * - route
     - -0.105 ns
     - +0.094 ns
   * - repair (``eco``)
     - +0.207 ns
     - +0.121 ns

The die is 3,127.68 by 3,129.84 um, 9,789,000 um2 against the goal of
10,240,000 um2.

Top, run 7 sign-off, and the partition's outputs
------------------------------------------------

The whole sign-off of the run 7 top failed ``electrical`` alone. Four scan
outputs of the partitions reached 1.24 ns of slew against the 0.9 ns limit
(``u_comb1/scan_out[5]`` the worst). The partition drove each port from an
``sg13g2_buf_1``, and the top's first buffer stood beside the column, 700 um
along the channel, because the channels hold no rows after the partitions'
halos. A slew repair on the extracted wires in the top's repair stage did
not act on these nets. The partition's output ports now take held
``sg13g2_buf_4`` port buffers (run 6 of the partition).

That partition first failed its own ``electrical`` check: two scan enable
pins of the ``psum_data`` registers in the east strip read 0.902 ns, and
0.930 ns with a 20% slew margin, so the flow's estimate on the global
routes never saw the miss. The repair on the global routes now also splits
wires over 500 um, and the partition passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition run 5
     - Partition run 6
     - Top run 7
     - Top run 8
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - FAIL, ``electrical``
     - PASS, 30 checks
   * - Setup, slow aged
     - +0.557 ns
     - +0.578 ns
     - +0.333 ns
     - +0.200 ns
   * - Hold
     - +0.047 ns
     - +0.045 ns
     - +0.113 ns
     - +0.094 ns
   * - Worst data slew
     - pass
     - pass
     - 1.24 ns
     - pass
   * - Top trunk faults
     -
     -
     - 1
     - 22

The top's trunk faults rose from 1 to 22 with the new partition views,
which moved the tree and the routes. The pending list keeps the item.
Flat timing on run 8 passes at every corner and mode: setup +0.200 ns at
slow aged, hold +0.045 ns at fast, and the partitions' registers lie within
-0.038 to +0.031 ns of the top's mean.
