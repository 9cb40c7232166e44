Top router's first pass
=======================

The router's first pass over the top of run 9 leaves about 4,990 violations,
and the router then starts again on a finer set of tracks of its own. The
trunk wires that it writes there at the default width (``TAPER``) are what
the widening step of ``make eco-top`` mends (``runs/trunks.rst``). This
record maps the first-pass violations, names what starts the restart, and
gives the one layout change that was tried against it.

How the map was made
--------------------

A scratch copy of the build ran the route stage of the scripts of
``6b45754`` on the top's tree database of run 9 up to the detailed route
(the same global routes, repairs and diodes as run 9), saved the database
there, and ran the detailed route with a stop file that was laid as soon as
the first pass had ended. The violations left at that point (5,402, of
which 4,990 are the first pass's count and the rest the patches and wire
ends that the stop leaves) were mapped over the placed top by
``scripts/route_violation_map.py``, which also reads the cell under each
violation and the cell density of 50 um bins::

    python3 scripts/route_violation_map.py --def PRE_ROUTE.def --drc FIRST_PASS.rpt \
      --lef sg13g2_stdcell.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef divrx_comb.lef

What the violations are
-----------------------

.. list-table::
   :header-rows: 1

   * - Layer and type
     - Count
   * - Metal2 short
     - 3,612
   * - Metal2 spacing
     - 1,162
   * - Metal1 open, spacing, short
     - 248
   * - Metal3 short, spacing
     - 134
   * - wire ends and others on Metal1 to Metal4
     - 151
   * - Via2 cut short and spacing
     - 45
   * - TopMetal1 and Metal5 short and spacing
     - 44

.. list-table::
   :header-rows: 1

   * - Region
     - Share
   * - read-out band between the buffer SRAMs and the partitions
     - 34.0%
   * - east, the LLR stage and the FIFO
     - 34.0%
   * - west, the input stage
     - 31.3%
   * - beside the buffer SRAMs, the channels and the partitions' pins
     - 0.8%

Nearly all of them are Metal2 at the pins of standard cells. Of the Metal2
shorts and spacing faults, 2,407 lie between two nets that both have a pin
on the cell under the fault or on its neighbour, and 2,083 between such a
net and one passing by. The cells with several inputs close together carry
most: ``sg13g2_a221oi_1`` 2.5 faults an instance, ``sg13g2_a22oi_1`` 1.0
(1,167 faults, 22% of all), ``sg13g2_o21ai_1`` and ``sg13g2_or2_1`` about
0.9, the scan flop ``sg13g2_sdfrbpq_1`` 0.4, and buffers and inverters under
0.1. In ``sg13g2_a22oi_1`` the pins B2 and A1 both reach the Metal2 track
at 1.92 um from the cell's origin, so their vias compete for one column.

The faults follow the cells, not their crowding. Bins with a cell density of
0.3 to 0.5 hold 26 faults each, 0.5 to 0.6 hold 25, 0.6 to 0.7 hold 29 and
0.7 to 0.8 hold 35. The partitions' pins, the SRAM pins and the channels
hold almost none, and so do the trunk nets.

What starts the restart
-----------------------

The first pass routes every net once, each pin reached by the nearest via,
and leaves conflicts between the vias of neighbouring pins for the later
passes. The router judges from the count that the design's tracks cannot
carry the wires and starts again on finer tracks (TopMetal1 at 3.36 um
instead of 6.84 um), where it reaches the same pins with fewer faults. The
restart's first pass leaves 4,561 violations against 4,990, and its next
three passes about 130 each, which the following calls close.

The change tried
----------------

The faults sit at the pins of dense cells, so the one change that follows
from the map is room beside those cells: a free site (0.48 um, one Metal2
track) on each side of every instance of the ten masters with the most
faults (``sg13g2_a22oi_1``, ``a221oi_1``, ``o21ai_1``, ``or2_1``,
``nand4_1``, ``nand3_1``, ``a21oi_1``, ``nand2_1``, ``nor2_1`` and
``sdfrbpq_1``), set as placement padding before a detailed placement of the
same database, then global and detailed routing once. Placement density,
the die and the tracks were not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 route
     - Padded trial
   * - Utilization
     - 50.2%
     - 50.3%
   * - Setup slack at global route, slow aged
     - +0.319 ns
     - +0.324 ns
   * - First-pass violations
     - 4,990
     - 3,777
   * - Restart on finer tracks
     - yes
     - no
   * - Wire off the design's tracks
     - 1.7%
     - 0.0%
   * - Trunk wire written as ``TAPER`` after the route
     - 66 um (first call)
     - 4,092 um
   * - Trunk report right after the route
     - not taken at this point
     - 43 faults on 42 of 229 nets

The padding took the first pass below the count that starts the restart,
and the router kept the design's tracks. On those tracks, though, it wrote
far more trunk wire at the default width near the pins (3,741 um of 27 nets
that could not keep the rule away from pins), so the trunks came out worse,
not better. The restart is therefore not what tapers the trunks near pins,
and the widening step stays needed either way. Release 1.1 keeps the layout
of run 9. Not tried: a lower placement density, other track offsets, a
change of the trunk rule's width, and leaving the dense masters out at
synthesis, which would change the netlist of a released block.
