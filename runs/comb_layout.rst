Partition layout
================

The combining partition was taken from the synthesized netlist of
``runs/synthesis.rst`` to a routed and filled layout with its GDS, its
abstract and five timing views. The four banks stand in one column along the
east side of the core, and the logic west of them holds the input registers,
the weighting, the bit address, the crossbar and the configuration. You
rebuild it with::

    make check-comb layout-comb image-comb

and judge it with ``signoff run signoff/divrx_comb.toml``. Timing in the flow
is at the slow aged corner for setup, and at the fast corner and its aged copy
for hold, with 5% OCV. Sign-off figures are from its own extraction.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,429.44 x 714.42 um
   * - Core
     - 1,398.72 x 699.30 um, 185 rows of 2,914 sites
   * - Bank column
     - x = 681.12 um, bank 0 R0 at the top, bank 1 MX, bank 2 R0, bank 3 MX
       at the bottom
   * - Channels
     - A 73.82 um (banks 0 and 1), B 74.71 um (banks 2 and 3)
   * - Banks 1 and 2
     - 2.89 um apart, pinless edges facing
   * - East strip
     - 30.13 um, ``psum_*`` pins at the middle of the east edge
   * - North pins
     - x = 20 to 671 um, over the west block

The margin between core and die is 15.36 um east and west and 7.56 um north
and south, so the die keeps the core's 2:1. The core is sized from the
netlist's cell area after the scan swap and the tie repair, grown to the
final area by factors measured on this netlist.

.. code-block:: none

   netlist, scan flops and ties         117,056 um2
   placed (x 1.019)                     119,293 um2
   final (x 1.047, tree, repair, hold)  124,876 um2
   banks                                385,067 um2
   core for 52%                         980,678 um2, snapped to 978,125 um2
   utilization on the final layout      52.13%

Runs
----

Run 1 used the plan's estimate of 1.15 for the growth. The final layout came
to 50.90%, and the sign-off trial failed ``port_buffers``, since seven
ports, four ``psum_data`` outputs and ``scan_in[4]`` among them, met a
register with no buffer. Hold
at the fast aged corner was 2 ps, on ``scan_in[4]`` into a chain's first
flop, because the flow repaired hold at the unaged fast corner only. The
floorplan check then found clock trunks off Metal4 and Metal5. The nets that
feed the clock gates also fed the next tree level, and the router keeps a
clock net on its layer range only while it reaches no clock pin of a
register or gate. The root net ran 106 um along the die edge at the default
width, because the tree builder had put its root buffer at the middle of the
sinks, 950 um from the clock pin. Short trunk nets behind the gates were
taken down to Metal2 by the detailed router.

Run 2 buffers every port, repairs hold at both fast corners, moves the root
buffer beside the clock pin, gives each group of clock gates a buffer of its
own, and holds the trunk nets to Metal4 and Metal5 through the router's
layer range for single nets. The growth was set from run 1. Every trial
check passed, but global routing still exceeded its adjusted capacity at the
west mouth of channel A, where the banks' address and data enter: 33 gcell
edges over it by 34 tracks in all, each with free tracks left (the router's
message is in ``tools/log_excerpts.rst``).

Run 3 cuts Metal3 by 0.3 instead of 0.5. The larger cut is meant to leave
pin access room and to speed up detailed routing at some 40,000 cells, and
here detailed routing takes 3 s. Global routing ended without overflow, but
seven pins of the ``scan_en`` tree then exceeded the 0.9 ns slew limit at
the slow aged corner (0.928 ns at worst). Repair leaves that net alone,
because the constraints hold ``scan_en`` by case analysis in both modes.

Run 4 lifts the case on ``scan_en`` for each repair of the limits and reads
the constraints again after it, and repairs the limits once more on the
global routes with a slew margin of 10%. The ``scan_en`` tree now has 270
buffers and inverters over its 1,259 loads, with a fanout of 8 at most. The
growth factors were measured again and did not change the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Setup (ns)
     - Hold (ns)
     - Over capacity
     - Trial
   * - 1
     - 50.90%
     - 0.196
     - 0.002
     - 51 tracks
     - ``port_buffers`` failed
   * - 2
     - 52.10%
     - 0.757
     - 0.073
     - 34 tracks
     - passed
   * - 3
     - 52.10%
     - 0.759
     - 0.066
     - 0
     - slew failed
   * - 4
     - 52.13%
     - 0.745
     - 0.056
     - 0
     - passed

Setup and hold are the sign-off trial's worst over all corners. Over
capacity counts the tracks by which global routes exceed the adjusted
capacity. In ``runs/runs.csv`` the column ``wns_ns`` holds the worst setup
slack, positive where every path meets, and ``overflow`` the same count of
tracks.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow aged
     - +0.852 ns (registers), +0.745 ns (recovery of ``core_rst_n``), TNS 0
   * - Setup, slow
     - +1.510 ns (registers), +0.927 ns (recovery), TNS 0
   * - Hold, fast
     - +0.071 ns, into ``B_DIN[11]`` of bank 0
   * - Hold, fast aged
     - +0.056 ns, ``scan_in[2]`` into a chain's first flop
   * - Hold, slow aged
     - +0.302 ns
   * - Clock slew, slow aged
     - 0.219 ns at worst (limit 0.5), 96 ps at typical
   * - Clock tree
     - latency 1.19 ns, skew 0.30 ns, port skew 0.21 ns
   * - Clock trunks
     - 49 nets, 13,795 um on Metal4 and Metal5 at 0.40 um width and 0.42 um
       spacing, at most 1.7 um a pin below Metal4
   * - Global routing
     - no overflow
   * - Detailed routing
     - 0 violations, 491,592 um of wire, 46,401 vias
   * - Hold buffers
     - 115 after the tree, 36 on the global routes
   * - Antenna
     - 12 diodes, 69 jumpers, no violation left
   * - IR drop
     - 0.069% on VDD, 0.059% on VSS
   * - Power
     - 11.9 mW at typical on the workload test

The full sign-off passed every layout check: placement, antenna, grid,
parasitics, electrical, slack, corners, macros, clocks, sdc, routing, lvs,
drc and ir. It failed ``structure``, since ``test_mode`` has no load in the
RTL and is not listed under ``[[allow]]``, and ``gatesim``, where every test
stops at 11 ns on the assertion at ``rtl/top/divrx_llr.sv`` line 169, with
the synthesized netlist as with the routed one. ``mutants`` caught 70% of
the mutants against 85%, and ``record`` wants a run with ``--record``.

Not checked
-----------

KLayout's DRC ran without the density rules, and no metal fill was added.
The stricter antenna deck of the kit was not run. The timing views carry the
constraints' 5% derates in their arcs, so a top that derates them again
counts the partition's clock-to-output twice. The top was not rebuilt on
the new views.
