Top read-out gap
================

West of each partition stands its buffer SRAM with its pins facing east, and
the 100 um between the SRAM's pin edge and the partition's west edge holds
the read-out unit, the memory-test stage and the tree's buffers that serve
them. Release 2.0's top overflowed its global routes there: 20 tracks in 19
gcells after the repairs on the global routes, and 90 tracks in 69 gcells in
the signal route's own global route, which the detailed router starts from.
The detailed route cleared both. This record gives the cause, the fix and the
result. You measure the first with::

    make pin-edge-congestion-divrx

and read the second in the signal route's log (``trunks:`` line of
``build/divrx/logs/5_signals.log``). Both are now printed by the flow as
``global-route overflow`` lines.

Cause
-----

Every overflowing gcell lies in gcell columns 104 to 117 (x = 749 to 849
um), and 70 of the signal route's 90 tracks lie in the rows at y = 1,152 to
1,224 um. There the SRAM ``u_readout2``'s address and control pins of both
ports and of its test ports face the gap, just below the 41 west pins of
``u_comb2`` (y = 1,220 to 1,276 um). The same place beside ``u_readout1``
holds 14 of the rest. The read-out's data from the SRAM's lower half, its
control, the memory test's nets and the nets between the read-out units all
cross that row, and in the gap only Metal2 and Metal4 run north and south at
the router's pitch.

On the release 2.0 global route 239 nets cross y = 1,170 um inside the gap,
and none merely passes through: 221 have pins in the gap on both sides of
it, and the other 18 have pins on one side only and cross it on a detour or
on their way from across the SRAM. Under the flow's capacity cuts of 0.65 on
Metal2 and 0.15 on Metal4 the 14 gcell columns give that row 73 Metal2 and
178 Metal4 tracks, so the nets take 95% of them. The detailed route of the
same layout crosses the row with 85 Metal2, 147 Metal4 and 6 TopMetal1
wires, so the cut allowed fewer Metal2 tracks than the detailed router used.
Release 1.3, with its 80 um gap, had 200 nets across the same row for about
198 tracks, and overflowed by one.

.. list-table:: Nets across y = 1,170 um in the gap, release 2.0 global route
   :header-rows: 1

   * - Nets
     - Count
   * - Read-out and clip logic of this pair, with their repair buffers
     - 137
   * - Memory test of this pair (stage, SRAM test pins)
     - 40
   * - Nets to other pairs (sequencer, memory-test controller, partition
       inputs)
     - 52
   * - Clock nets
     - 10

Release 2.0 added the memory test's nets to a gap that was already full:
48 of the 239 (the 40 of the pair and 8 from the controller). Besides, 144
nets join several pins of one SRAM, the test pattern, mask and address nets
that tie bits of both ports together. They run along the pin edge for
12,890 um in all (release 1.3: 130 um, the clock pins), and routed on
Metal2, the pins' own layer, they took 11,758 um of Metal2 in the two gcell
columns beside the pins, where every SRAM pin needs its access. In the gap as
a whole the vertical global-route wire went from 505,000 um (1.3) to
704,000 um, against 25% more tracks from the wider gap.

Two steps of the flow added to this. The route stage repairs on the global
routes and then routes only the changed nets again: on the release 2.0
placement that left 20 tracks of overflow where the first route had 7 and a
whole route of the repaired netlist 13. The signal route holds the routed
trunks as fixed metal. In the four gcell rows of the neck its global route
has 14 to 25 more Metal2 and Metal4 tracks in use than a route of the same
netlist with the trunks as nets, where 20 trunk via stacks stand at 12 tree
buffers locked at x = 787 to 810 um, y = 1,162 to 1,174 um. With the
trunks' pieces below Metal5 taken out of the held layout, the signal route's
overflow fell from 90 to 57 tracks.

The other candidates were tried from the release 2.0 stages and did not
explain the overflow. The SRAMs mirrored so that their pin order runs the
other way (``MYR90``, pins still facing east) gave 7, 20 and 15 tracks on
placement seeds 1 to 3, against 20, 13 and 7 unmirrored: the partitions'
west pins lie within 56 um, so every data bit runs to them whatever the
order. The routability-driven placement, given the route's cuts and followed
by the first two route changes below, spread the gap's cells a little (its
estimate went from 0.986 to 1.002 of the target) and left the signal route
57 tracks. A wider gap gave room after the repairs (80 um: 179 tracks, 120
um: 4, 140 um: 1) and 3 tracks in the signal route at 120 um, but it moves
every cell and the tree. With the first two route changes below, 120 um
still left 1 track and the final setup fell to +0.094 ns, and 124 um left none but -0.112
ns, both on the port path into ``u_input.eq_ready``. At 128 um (three seeds)
and at 130 and 140 um (seed 1) the trunk route alone stopped on a trunk net
west of the SRAMs. The gap therefore stays at 100 um.

Fix
---

Three changes in the route scripts, with the floorplan, the placement and
the tree as in release 2.0:

* After the repairs on the global routes every net is routed again
  (``flow/top/route.tcl``).
* The signal nets that join several pins of one SRAM are held to Metal3 and
  above in both global routes (``hold_sram_edge_nets`` in
  ``flow/top/routing.tcl``, setting ``sram_edge_net_layer``), so that the
  Metal2 beside the pins is left to the pins.
* The capacity cuts on Metal2 and Metal4 are 0.45 and 0.1
  (``layer_adjustments`` in ``flow/top/settings.tcl``). The nets across the
  neck then take 79% of its 304 tracks, and the Metal2 allowance, 115
  tracks, is above the 85 wires that the detailed route used there.

Without any one of the parts the signal route kept 1 track or more on the
release placement:

.. list-table:: Overflow in tracks, release 2.0 placement (seed 1), trials in
   scratch copies of the release build
   :header-rows: 1

   * - Flow
     - Route after the repairs
     - Signal route's global route
   * - Release 2.0
     - 20
     - 90
   * - Whole route after the repairs
     - 13
     -
   * - Cut on Metal2 0.5
     - 5
     - 3
   * - Whole route, SRAM-edge nets held
     - 6
     - 94
   * - and cuts 0.5 and 0.15
     - 0
     - 5
   * - and cuts 0.5 and 0.1
     - 0
     - 1
   * - and cuts 0.45 and 0.1 (the fix)
     - 0
     - 0
   * - The fix without the whole route
     - 0
     - 1
   * - The fix without holding the SRAM-edge nets
     - 0
     - 1
   * - The fix on placement seeds 2 and 3
     - 0 and 0
     - 0 and 0

Result
------

The top was laid out again from the floorplan with the fix (``make
route-top gds-top THREADS=4``, 2 min 3 s). Floorplan, placement and tree
came out byte for byte as release 2.0's (``4_cts.def`` ``6c08a3d6...``),
the partition was not rebuilt (``final.def`` ``4c42707c...``), and the
top's ``final.def`` is ``edb46ca2...``. Timing is the flow's own on its
final extraction (``build/divrx/reports/final_slack.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - With the fix
   * - Overflow after the repairs, tracks in gcells
     - 20 in 19 (Metal2 17, Metal4 3)
     - 0
   * - Overflow of the signal route's global route
     - 90 in 69 (Metal2 71, Metal4 19)
     - 0
   * - Pin-edge band, Metal2 mean / max
     - 0.967 / 1.133
     - 0.874 / 1.000
   * - Pin-edge band, Metal3 mean / max
     - 0.391 / 0.765
     - 0.386 / 0.706
   * - Pin-edge band, Metal4 mean / max
     - 0.760 / 1.000
     - 0.696 / 1.000
   * - Pin-edge band, Metal5 mean / max
     - 0.207 / 0.529
     - 0.201 / 0.529
   * - Pin-edge overflow, band / block
     - 3 / 20 tracks
     - 0 / 0
   * - Signal route
     - clean after call 1, detailed route 44 s
     - clean after call 1, detailed route 68 s
   * - Setup, slow aged / hold, fast and fast aged
     - +0.355 / +0.105 and +0.110 ns
     - +0.365 / +0.106 and +0.111 ns
   * - Clock slew, worst clock pin
     - 0.237 ns
     - 0.236 ns
   * - Trunk report (``make trunk-report-divrx``)
     - 227 nets, pass, pin access 76.3 um
     - 227 nets, pass, pin access 76.3 um, longest piece 1.68 um

The pin-edge table counts the capacity cuts as used, so part of the fall in
its Metal2 and Metal4 means is the smaller cut. The partition's own global
route before its detailed route stays at 0 tracks (band 0 / block 0), as at
release 2.0.

Sign-off's routing checks passed on this layout (``signoff run
signoff/divrx.toml --only routing --out /var/cache/route-signoff``: 6 of 6
items, 0 of 15,663 signal nets open, 0 violations, 0 shorts, 70 s), and so
did the clock slew check (worst 0.225 ns at slow aged), the spare map (worst
logic cell 430.1 um from a cluster) and the TopMetal2 spacing check. Not run
on this layout: the rest of sign-off, flat timing and the other own checks,
which read a whole sign-off run, and the kit's extra DRC rules. The smaller
cuts make the detailed route of the signal nets take 24 s longer at the
top.

Release 2.1: the partition's last track
---------------------------------------

The release 2.1 partition (``final.def`` ``02a60a94...``) keeps 1 track of
overflow in 1 gcell in the global route that follows its repairs: a
horizontal gcell edge at x = 705.6 to 712.8 um, y = 208.8 to 216.0 um, used
23 times on an adjusted capacity of 22, with free tracks left (the router's
GRT-9010). The first global route, before the repairs, exceeds 4 edges by 4
tracks. The edge lies at the west mouth of the channel between bank 3 and
bank 2, beside bank 2's pin edge. Read from the stage database
(``5_1_global_route.odb``, usage and capacity of each gcell and layer): in
that channel, from the mouth eastwards, Metal3 and Metal5, its horizontal
layers, are used to 14 to 18 of their 17 or 18 tracks in every gcell row
from y = 144 to 223 um, while Metal4 keeps 10 or more of its 15 tracks free
in most of the channel. The channel's nets run east and west along it, and
the horizontal layers are full over its whole length. Beside the edge stand
repair buffers and, just south of it, the spare cluster of tile 2.

Three changes were tried on the partition alone (``make layout-comb``, two
or four threads, in scratch build folders); none was kept:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Global route after the repairs
   * - Spare clusters kept clear of the placement blockages by the
       cluster's width and two rows: clusters 2 and 7 moved from the
       channels' mouths into the channels (x = 763 to 790 um)
     - 4 edges over by 4 tracks, two beside the moved cluster
   * - The mouths' blockages reaching 15 um west of the banks (5 um)
     - 24 edges over by 25 tracks
   * - Metal3 cut by 0.2 (0.3), for more horizontal tracks; the partition's
       detailed route takes 4 s, so the cut buys no time there
     - the first global route has none; after the repairs 1 edge over by
       1 track at the same mouth (28 on 27)

The partition's detailed route clears the edge, and its layout passes
sign-off's routing checks; the item stays open.
