Top clock trunks
================

The top's trunk report (``make trunk-report-divrx``) found 22 faults on 12
of 230 trunk nets on the layout of top run 8 (commit ``3d3f5ec``). This
record gives the cause that the route log and the layout showed, the trials
that decided the fix, and the result. You rebuild the top with::

    make eco-top gds-top

and judge it with ``make trunk-report-divrx``.

Cause
-----

* The router's first pass over the whole top left 4,970 violations, most of
  them Metal2 shorts and spacing at cell pins, and the router then started
  again on a finer set of tracks of its own. Every TopMetal1 wire of the routed top
  lay at 1.46 + 3.36 k um, none on the design's TopMetal1 tracks at a pitch
  of 6.84 um, the pitch of the trunk rule's wide wires. Two trunk wires one
  fine track apart cannot keep the rule's 3.28 um spacing, and the router
  writes the wire there at the default width (DEF ``TAPER``).
* Near each pin of a trunk net the router writes the wire at the default
  width over several tracks, whether or not the rule fits there (240.7 um of
  wire of 8 nets near pins, and 370 um of trunk wire as ``TAPER`` in all).
  On TopMetal1 that reach is up to 27.7 um, four of its wide tracks, and a
  rule check of the same layout with that wire widened found nothing on 33
  of 45 such pieces.
* Where the via stacks of a tree buffer's input and output net meet, the
  router steps one of them aside on Metal4 for 2 to 5 um.

Trials
------

Each trial started from the committed stage database of the layout above,
in a scratch copy of the build, and was judged by the trunk report on its
routed DEF. The rule check is the router's own, run on the layout without
routing. The router's messages behind this record are in
``tools/log_excerpts.rst``.
The last fault before T8 lay where the spine changed from one TopMetal1
track to another beside the inverter ``clkbuf_7_0_0_core_clk``, whose input
came down the first track from the north and whose output left on the
second to the south: the three nets met beside its pins.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Trunk nets with faults
     - Decision
   * - T0
     - none (the flow of ``3d3f5ec``, rerun: the same DEF)
     - 12 (22 faults)
     -
   * - T1
     - Metal5 keepouts laid after global routing instead of before
     - 6, with Metal4 and Metal2 steps up to 15.5 um
     - dropped
   * - T2
     - each trunk buffer mirrored in its row so that its input pin faces its
       driver and its output its loads
     - 7, with Metal4 steps up to 23.9 um; after T4 and T5 still 4
     - dropped
   * - T3
     - the nets with faults routed again, five rounds, every round kept
     - 7, 8, 4, 1, 1, 4 after the rounds
     - dropped: each round moves other trunks aside
   * - T4
     - every trunk net routed again after the whole route, first and into a
       layout without violations
     - 5 (7 faults: 5 at the default width, 2 steps on Metal4)
     - kept; the trunk wires stay on the 3.36 um grid, but as the only open
       nets of a routed layout they meet far fewer conflicts
   * - T5
     - T4, then the widening step: ``TAPER`` taken off the trunk wires on
       Metal5 and TopMetal1, wires at a violation of the rule check left at
       the default width, notches within one net patched
     - 2 (Metal4 steps of 2.5 and 4.2 um); the rule check clean after two
       tries
     - kept
   * - T6
     - T5, with a round of the repair stage kept whenever it leaves fewer
       nets off the trunk layers, whatever it leaves at the default width
     - 1 (``clknet_6_0_0_core_clk``, 2.5 um on Metal4)
     - kept
   * - T7
     - T6, with further rounds routing the net with the trunk nets on the
       other side of its buffers, and with other seeds of the router
     - 1, the same net, in every round
     - seeds dropped; the neighbour round kept, taken back when it gains
       nothing
   * - T8
     - T7 without seeds, and the top tree's buffers moved out of a 30 um
       corridor along the column's west side (26 buffers), which the spine
       and the pin drivers take
     - 0 after the widening step (3 nets at the default width before it,
       none off the trunk layers)
     - kept: top run 9

Flow
----

* ``flow/top/cts.tcl``: after the tree is built, the top tree's buffers
  move west out of the spine's corridor (``clear_spine_corridor``), and the
  moves off the TopMetal1 straps leave them out of it.
* ``flow/top/route.tcl``: after the whole route, every trunk net is routed
  again (``reroute_trunks``), then up to three trial rounds route the nets
  whose wire leaves the trunk layers (``repair_trunk_routes``); a round is
  kept only when it leaves fewer such nets and no violation, else taken
  back. The repair stage (``flow/top/eco.tcl``) runs the same rounds.
* The trunk report writes the nets with faults and their kinds
  (``--faulty``), which the rounds read.
* ``tools/widen.sh`` (in ``make eco-top``) widens the tapered trunk wires of
  the repaired layout with ``scripts/widen_trunks.py`` and has the layout
  tool check the result; the first clean try becomes ``final.def`` and
  ``final.odb``. ``tests/test_widen_trunks.py`` (CI) runs the script on
  hand-written cases and sees it fail on a report that it cannot read and on
  a rule without widths.

Result
------

Top run 9 (scripts of ``6b45754``), with the partition of run 6 unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8
     - Top run 9
   * - Trunk report (``make trunk-report-divrx``)
     - 22 faults on 12 of 230 nets
     - 0 faults, 230 nets pass
   * - Route: trunk nets with faults after the reroute and rounds
     -
     - 5 (2 off the trunk layers), rounds taken back
   * - Repair stage: trunk nets with faults before widening
     -
     - 3, none off the trunk layers (one round kept)
   * - Widening step
     -
     - 6 violations on the first try, clean on the second
   * - Sign-off (``signoff run signoff/divrx.toml --record``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks, drc and lvs on the widened wires
   * - Setup, slow aged / hold, fast
     - +0.200 / +0.094 ns
     - +0.199 / +0.103 ns
   * - Flat timing, setup / hold
     - +0.200 / +0.045 ns
     - +0.199 / +0.045 ns
   * - Partitions' registers against the top's, flat
     - -0.038 to +0.031 ns
     - -0.047 to +0.008 ns
   * - Clock slew at clock pins, worst
     - 0.231 ns
     - 0.230 ns
   * - Static IR drop, worst rail
     - 0.150%
     - 0.147%

The layout of trial T5, with its two Metal4 steps, had passed a whole
sign-off before (``signoff run signoff/divrx.toml -j 8 --out
build/signoff_try/top9``: SIGNOFF PASS, 31 checks, drc and lvs on 22
widened wire pieces); that run was not recorded.

Release 1.3: trunks routed to their rule by the flow
----------------------------------------------------

Release 1.1 and 1.2 met the top's trunk rule only through the widening step,
which edited the routed DEF after routing, and the padded-cell trial of
review row T2 showed that this does not carry to another layout (4,092 um of
trunk wire at the default width and 43 trunk faults on 42 nets,
``runs/route_first_pass.rst``). Release 1.3 builds the trunks to their rule
in the flow, and the widening step has left it (review row U2). The issue
that asked for this bounded the work at three attempts; the first one held.

Attempt 1: the trunks routed alone, then held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two causes of the tapered trunk wire (Cause, above) are the router's: it
writes a wire under a non-default rule at the default width near each pin,
and it leaves the wide tracks when the signal nets crowd the first pass.
Neither applies to a net that carries no rule and is routed alone. The flow
(``tools/trunk_route.sh``, ``scripts/trunk_wiring.py``) therefore takes the
top from its global-route stage (``5_global``, with the repairs and antenna
diodes on the global routes) through four steps:

1. ``trunk_wiring.py tech`` writes a run-time copy of the kit's technology
   LEF in the build folder whose Metal5 and TopMetal1 have the trunk rule's
   width and spacing as their own (0.40 and 0.42 um, 3.28 and 3.28 um).
2. ``trunk_wiring.py alone`` keeps the trunk nets alone, without their
   rule; ``flow/top/trunk_route.tcl`` routes them in the copy, nets in one
   row on Metal5 and the others on Metal5 and TopMetal1, as before. Only
   violations that touch a trunk net count there: the copy's rule also
   flags the power grid and the partitions' pins, which the kit's rule lets
   stand closer.
3. ``trunk_wiring.py hold`` writes the layout with the routed trunks as
   special wiring, widened on the trunk layers by the rule's extra spacing
   over the kit's (0.18 um on Metal5, 1.64 um on TopMetal1, per side), so
   that the signal nets keep the rule's spacing from them;
   ``flow/top/signal_route.tcl`` routes the signal nets around them.
4. ``trunk_wiring.py splice`` writes the trunks back as their nets' routed
   wiring under the rule, and ``flow/top/route_check.tcl`` checks the
   spliced layout against the kit's rules; a violation stops the flow.
   ``flow/top/finish.tcl`` then fills the layout and times it on its
   extraction.

What the first runs showed:

* The trunk route on the layout of release 1.2's floorplan with the spares
  (scratch run from the global-route stage) left 235 violations, of which
  five touched a trunk: four shorts where the 0.40 um Metal5 wire entered
  a partition's ``core_clk`` pin, which was 0.20 um wide, and overlapped
  the partition's blockage around it, and the top's own ``core_clk`` pin
  below the rule's width. The other 230 were the power grid and the
  partitions' pins against the copy's rule. The clock pins of both levels
  are now 0.40 um wide (``clock_pin_size``), a change of the pins that this
  report called for; the partition is laid out again with it.
* With the pins changed, the trunk route leaves 0 violations on trunk nets,
  and the spliced layout 0 violations against the kit's rules. The trunk
  report finds 240 trunk nets on Metal5 and TopMetal1 at double width, 0
  faults, and the final DEF holds no ``TAPER``.
* On the layouts with the final spare grid, the signal route left one to
  seven violations at the pin edge of the buffer SRAM ``u_readout3``
  (Metal2 at its address and BIST tie pins) that no call cleared: one
  layout took five calls, the next circled round them for over ten minutes
  in its first call. Routed from the same global-route stage with no trunk
  held, the signal nets came out clean in the first call; held without the
  margin, the violations stayed; held with the one trunk
  ``clknet_10_0_0_core_clk`` free, whose TopMetal1 wire ran 90 um along
  that pin edge 5 to 8 um from it, they went. The trunk route now keeps the
  trunk layers 20 um off each buffer SRAM's pin edge
  (``trunk_macro_clearance``), and on that layout the trunk route, the
  signal route (one call) and the check of the spliced layout came out clean
  in 67 s. Each signal route call is also bounded to 300 s and draws its own
  seed, and a further call first frees the wires of the signal nets at and
  beside each violation (within 2 um).
* The top had a repair stage on its extracted wires before; the trunks and
  the signal nets are now routed once, so setup is repaired with a margin
  of 0.3 ns on the global routes instead.

The partition's router writes its trunk wire at the default width only at
pins, within the 2.0 um pin-access allowance (longest piece 1.68 um), and its
trunk report passes; its flow is unchanged.

Release 2.0: the memory test's registers beside the buffer SRAMs
----------------------------------------------------------------

Release 2.0 puts a register stage of the memory test beside each buffer
SRAM's pin edge and a controller at the top, 232 more registers, so the
tree gains leaf buffers in the gap between the SRAMs and the partitions and
west of the SRAMs: 263 trunk nets against 243. Runs on the release 2.0 RTL
from the same placement flow, each from its CTS stage on
(``make layout-top``, four threads):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Flow
     - Trunk route alone
     - Trunks routed with the signal nets
     - Trunk report faults
   * - 1.3 flow, read-out gap 80 um
     - overflow (GRT-0116), stops
     - -
     - -
   * - trunk buffers moved out of the SRAM pin-edge strips, locked
       placement inside row segments, gap 100 um
     - 6 nets off their layers
     - 6
     - 4 on 3 nets
   * - and a margin of one rule wire (6.6 um) beside the strips
     - 4 off
     - 4
     - 2 on 2 nets
   * - the same on the RTL with the scan_en fix (new placement)
     - 11 off
     - 11
     - 1
   * - locked buffers also clear of the upper straps' bands
     - 9 off
     - 9
     - 3 on 3 nets
   * - and a 2.4 um gap between locked buffers
     - overflow: the gap pushed loads into the spine's corridor
     - -
     - -
   * - the spine's corridor taken for locked buffers (no gap)
     - 11 off
     - 11
     - 3 on 3 nets
   * - read-out gap back to 80 um with these
     - overflow in the gap beside the strips
     - -
     - -
   * - gap 100 um, column 20 um east of the middle
     - overflow at the SRAMs' west halos
     - -
     - -
   * - gap 100 um, locked buffers also clear of each SRAM's halo by the
       same margin
     - 5 off
     - 5
     - 2 on 2 nets
   * - the same with the buffer SRAMs' port B test data nets split
     - 3 off
     - 3
     - 1 (``clknet_11_0_0_core_clk``, 4.2 um on Metal4)
   * - the split halves held through placement, a buffer for each port B
       half (256 trunk nets)
     - 1 off (2.52 um)
     - 1
     - 1 (``clknet_13_2_0_core_clk``, 2.3 um of TopMetal1 below 3.28 um)
   * - a buffer for every 8 pins of a port B half (the release 2.0 layout,
       227 trunk nets)
     - 4 off
     - 4
     - 1 (``clknet_12_2_0_core_clk``, 2.5 um on Metal4)

What the layouts showed:

* At the read-out gap of 80 um, the tree's buffers stood inside the 20 um
  strip that the trunk layers keep clear of a buffer SRAM's pin edge, or at
  its very edge, where the wide wire cannot come down to their pins: the
  route alone reported zero capacity there. The locked placement now treats
  the strips, with a margin of one rule wire, the straps' bands, the
  spine's corridor and the SRAMs' halos as taken, and stays inside row
  segments (a locked buffer between two SRAMs had stood outside any row,
  DPL-0004).
* The nets that still leave their layers in the route alone do so at the
  pins of locked ``sg13g2_buf_4`` loads in the gap east of the SRAMs
  (2.52 um on Metal4, from the input pin to a Metal5 track six tracks
  away) and in clusters of leaf-driving buffers west of the SRAMs (5.8 to
  9.6 um on Metal3). The A and X pins of ``sg13g2_buf_4`` stand 0.68 um
  apart, closer than two via stacks and a wire under the rule's spacing
  need, which is the likely cause of the first kind.
* Routed with the signal nets under their rule, most of these come out
  within the pin-access allowance, and one or two keep a narrow or
  off-layer piece of 2.1 to 7.9 um (allowance 2.0 um). On the release 2.0
  layout four trunks take that route, and ``clknet_12_2_0_core_clk`` keeps
  2.5 um on Metal4 near a pin.

* Mirroring each locked trunk buffer so that its output pin faces its loads
  (47 buffers mirrored) left the same five nets off their layers by the
  same lengths, so the cause above is not the whole story; the change is
  not kept.

The first release 2.0 build (commit ``6d674aa``) kept that fault; the
partition's report passed (48 trunk nets).

Release 2.0: tree buffers mirrored at the off-layer pieces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four pieces that the trunk route alone took off the trunk layers on the
first 2.0 placement, read from its routed DEF beside the cells and the other
trunks' wires:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Net
     - Piece
     - What stood over the pin
   * - ``clknet_12_2_0_core_clk``
     - 2.10 um, Metal4
     - The input pin of ``clkbuf_13_2_0_core_clk`` (``sg13g2_buf_4``, N)
       lay under the buffer's own output trunk, which ran on Metal5 along
       the pin row from its output pin, west of the input, to its load
       abutting on the east.
   * - ``clknet_14_5_0_core_clk``
     - 2.52 um, Metal4
     - The output trunk of ``clkbuf_15_8__f_core_clk`` came down from
       TopMetal1 straight over the buffer's own input pin.
   * - ``clknet_9_2_0_core_clk``
     - 2.10 um, Metal4
     - The way to the input pin of ``clkbuf_10_3_0_core_clk`` crossed
       another trunk's Metal5 wire one row track away, under it on Metal4.
   * - ``clknet_2_1__f__00459_``
     - 2.40 um, Metal3
     - Another clock's trunk ran on Metal5 along the pin row over the output
       pin of ``clkbuf_2_1__f__00459_``.

Trials, each a trunk route alone from the same placement in a scratch
build (about 20 s each):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Trunk nets off their layers
   * - none
     - 4
   * - ``clkbuf_13_2_0_core_clk`` mirrored in its row by hand
     - 3, ``clknet_12_2_0_core_clk`` on its layers
   * - that, with the router's seeds 1 to 4
     - the same 3 for every seed
   * - that, with the three nets routed first (``-first_nets``)
     - the same 3
   * - that, and one more buffer beside a piece mirrored by hand
       (``clkbuf_15_8__f_core_clk``, ``clkbuf_leaf_9__00459_`` or
       ``clkbuf_10_3_0_core_clk``)
     - 2 each time, the mirrored buffer's net on its layers
   * - that, and all three of them mirrored
     - 0

With ``clkbuf_13_2_0_core_clk`` alone mirrored, the whole flow from the
global-route stage on left three nets to the signal route under their rule,
and one of them came out with 2.9 um on Metal4 (``clknet_2_1__f__00459_``):
the faults arise where such nets are routed among the signal nets.

A mirrored buffer keeps its place and its row's orientation (N and FN, S
and FS), so its input and output pins change sides and nothing else moves.
``tools/trunk_route.sh`` now runs the trunk route in rounds (at most
``trunk_mirror_rounds``, 4): after each round ``trunk_wiring.py mirror``
mirrors the tree buffer of the net nearest to each off-layer piece (within
1 um) in the placed layout (for ``clknet_2_1__f__00459_`` that is the
net's driver, whose output pin the piece starts on, in place of the leaf
buffer of the trial), and the next round routes the trunks again. A
round is kept only while the count of nets off their layers falls, and the
nets still off their layers then go to the signal route under their rule as
before. ``tests/test_trunk_wiring.py`` runs the step on hand-written cases.

Result on the release 2.0 placement (``make layout-top``, four threads,
2 min 30 s from floorplan to GDS):

.. list-table::
   :header-rows: 1

   * - Figure
     - First 2.0 build (``6d674aa``)
     - Release 2.0
   * - Trunk route: nets off their layers, by round
     - 4 (one round)
     - 4, then 0 after 4 buffers mirrored
   * - Trunk nets routed with the signal nets under the rule
     - 4
     - 0
   * - Trunk report (``make trunk-report-divrx``)
     - 227 nets, 1 fault (2.5 um on Metal4)
     - 227 nets, 0 faults; pin access 76.3 um in all, longest piece
       1.68 um on Metal4
   * - Spliced layout against the kit's rules
     - clean
     - clean
   * - Flow's own timing at the final stage, setup slow aged / hold fast
     - +0.426 / +0.127 ns
     - +0.355 / +0.105 ns
   * - ``final.def`` SHA-256
     - ``dd275454...``
     - ``e0ff0987...``

The setup path of the flow's report is the same register pair inside
``u_input`` in both; its 71 ps went with a different signal route, not with
the tree. Sign-off's figures of this layout are in runs/release.rst.

Routed slew repair with the trunks held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signal route times its extracted routes with the trunks still held and
resizes the driver of each net over 0.85 ns (``repair_routed_slew`` in
``flow/top/routing.tcl``). The release 2.0 record says that the extractor
refused the held release layout and that the repair stood aside. The release
layout's own logs do not show that. In the signal route of the clean-checkout
build of ``3d9a767`` the extractor took 15,660 nets without a warning, all
227 held trunks among them as special nets (each has its own net in the
SPEF), the three corner SPEFs were written and read back, and the repair's
list of pins over the limit (``build/divrx/trunks/eco.slew.rpt``) is empty.
No log of the project holds the refusal. The repair had run and found nothing
to resize, but its log could not tell this from a repair that never ran: it
caught every error of the extraction, printed a line and went on, and either
way the stage ended with 0 nets routed again.

The repair now stops the stage when the extraction fails or when a line of
its slew report cannot be read, and it reports the pin nearest its limit and
the count of pins over it. Instances whose names hold brackets are found
as the report prints them. The signal-route stage also depends on
``flow/top/routing.tcl`` now, so that a change to the repair runs it again.

Runs on the release 2.0 layout, in a scratch copy of the release build with
the release flow and the new repair (``make build/divrx/5_spliced.def
THREADS=4``). The first came out byte for byte as the release
(``signals.def`` ``0bae1d0b...``, ``5_spliced.def`` ``8ad6adf5...``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - Signal route stage
     - passes (88 s with the tree and the global route, which the new
       ``routing.tcl`` also runs again); ``slew repair: nearest its limit
       u_readout1.u_sram.u_macro/B_DIN[21], 0.48 ns against 0.60 ns`` and
       ``0 pins over their limit, at most 0.85 ns, 0 drivers to resize``
   * - The same with the extraction rules file missing
     - fails with the extractor's error, and no ``5_spliced.def`` is
       written
   * - The release flow's repair with the file missing
     - passes: the repair prints that it was not run, and the layout goes on
   * - The new repair alone at a limit of 0.64 ns on the release routes
     - finds 4 pins over it on one net and stops: its driver
       ``sg13g2_a22oi_1`` has no larger size

The worst data slew of the release routes on this extraction is 0.65 ns, at
``_09032_/A``. On the layout of ``runs/read_out_gap.rst`` the repair finds
no pin over 0.85 ns either (nearest ``clkbuf_15_6__f_core_clk/A``, 0.31 ns
against its 0.50 ns), and routes no net again.

Release 2.1: a keepout on the wrong side, and a crowded row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release 2.1 layout (source commit ``bed1b72``) failed the top's
trunk report with 3 faults on 2 of its 311 trunk nets. The trunk route
alone left three nets off their layers in its first round
(``clknet_0__00470_``, 5.76 um on Metal3; ``clknet_2_2__f__00662_``, 2.40
um; ``clknet_leaf_15_core_clk``, 2.10 um on Metal4), the second round's
mirrored buffers took the second net back, the third round mirrored the same
buffers back and gained nothing, and the two nets left were routed with the
signal nets under their rule, where they came out partly narrow. Both were
read from the trunk route's DEF of a rebuild of that commit (``make
layout-top``, four threads) beside the cells and the other trunks' wires.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Net
     - What stood in the way
   * - ``clknet_0__00470_``
     - Its load ``clkbuf_leaf_4__00470_`` (a leaf buffer of
       ``u_sequencer``'s configuration gate) stands at x = 595.2 um, in a
       keepout that the trunk route put on both trunk layers from x = 592
       to 612 um, west of a buffer SRAM. The keepout was meant for the
       SRAM's pin edge, which is its east edge (x = 749 to 769 um): it
       found the edge by the SRAM's joined pins, and the trunk route's own
       layout holds the trunk nets alone, so no pin was joined, every edge
       counted 0 and the first in the list, west, was taken. The trunk
       reached the buffer's input only through 4.3 to 5.8 um of Metal3.
       The keepout has stood on that side since it was written; no
       released layout had one at the pin edges.
   * - ``clknet_leaf_15_core_clk``
     - Its load ``clkbuf_leaf_34_core_clk`` is locked in its driver's row
       beside ``clkbuf_leaf_68_core_clk``, ``clkbuf_14_2__f_core_clk`` and
       ``clkbuf_9_2_0_core_clk``. Three other trunks run along that row on
       Metal5 over its input pin (at y = 1618.68, 1619.94 and 1621.20 um),
       so its own trunk came down from y = 1622.88 um through 2.10 um of
       Metal4. Mirroring the load itself, either way, gave the same 2.10
       um.

Trials, each from the release placement and global route (``5_global.def``
``2d413fe2...``, the same in every run below):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Trunk route alone
   * - Keepout at the true pin edges (the strips found by every signal pin,
       joined or not), on both trunk layers
     - fails: its global route ends with congestion in the read-out gap
       (GRT-0116), where the trunks cross the strips to the partitions
   * - Keepout at the true pin edges on TopMetal1 only
     - ``clknet_0__00470_`` on its layers; the whole flow then routes
       ``clknet_0__00480_`` with 852 um of Metal5 (97 um before) and
       three diodes, and the worst clock slew rises from 0.245 to 0.383 ns
   * - No keepout, release mirror rounds
     - ``clknet_0__00470_`` on its layers from the first round
   * - From the second round's placement of the release flow, one more
       buffer beside ``clknet_leaf_15_core_clk``'s piece mirrored by hand:
       ``clkbuf_14_2__f_core_clk``
     - the piece stays, 2.10 um
   * - the same with ``clkbuf_9_2_0_core_clk``
     - on its layers
   * - the same with those two and ``clkbuf_leaf_68_core_clk``
     - on its layers

The flow now routes the trunks alone with no keepout, as every released
layout did at the pin edges, and the mirror rounds search further
(``tools/trunk_route.sh``, ``scripts/trunk_wiring.py mirror``): for a piece
whose own nearest buffer was already mirrored for its net in an earlier
round, the round mirrors a tree buffer of another trunk whose wire on the
trunk layers passes within the 2.0 um allowance of the piece, the nearest
first and each once (``trunks/tried.txt``). A round that leaves as many nets
off their layers as the best round is undone, and the next round tries the
next buffers from the best round's layout; the rounds end with none off
their layers, with no buffer left to mirror, or after ``trunk_mirror_rounds``
(now 8). ``tests/test_trunk_wiring.py`` runs the new choice on the
hand-written cases (5 tests, two of them seen to fail on a mirror step that
forgets the tried buffers or the crowding wires).

Result, from the clean-checkout ``make signoff`` of the release commit
(``a907e67``, runs/release.rst), beside the first 2.1 build. The first
build's figures are those of a rebuild of its flow here (``make signoff``
of ``72c6e63``, whose flow is ``a46f717``'s), which found the same faults
as its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First 2.1 build
     - Release 2.1 (``a907e67``)
   * - Trunk route: nets off their layers, by round
     - 3, 2, then 2 (round 3 gained nothing, round 2 kept)
     - 2, 1, 1 and 1 (rounds 3 and 4 undone), 0; five buffers mirrored
       (``clkbuf_leaf_10__00662_``, ``clkbuf_leaf_34_core_clk``, then
       ``clkbuf_leaf_68_core_clk`` and ``clkbuf_14_2__f_core_clk``
       undone, ``clkbuf_9_2_0_core_clk``)
   * - Trunk nets routed with the signal nets under the rule
     - 2
     - 0
   * - Signal route, first call
     - stopped by its 300 s limit, 3 violations left, clean after call 2
     - ended by itself after 176 s, clean
   * - Trunk report (``make trunk-report-divrx``)
     - 311 nets, 3 faults on 2 nets (``clknet_0__00470_`` 14.7 um on
       TopMetal1 below 3.28 um and 3.4 um on Metal5 below 0.40 um;
       ``clknet_leaf_15_core_clk`` 5.0 um on Metal4)
     - 311 nets, pass; pin access 108.3 um in all, longest piece 1.68 um
       on Metal4 of ``clknet_leaf_15_core_clk``
   * - Flow's own timing at the final stage, setup slow aged / hold fast
     - +0.350 / +0.107 ns
     - +0.343 / +0.112 ns
   * - Flow's clock slew, worst clock pin
     - 0.245 ns
     - 0.259 ns
   * - ``final.def`` SHA-256
     - ``44f723e4...`` in its release run; rebuilt here ``0376522c...``
       twice and ``1a73ec10...`` twice (below)
     - ``40f22c5e...``, the same in a scratch build at four threads

Floorplan, placement, tree and global route are those of the first build
(``5_global.def`` ``2d413fe2...``); only the trunk route and the signal
route differ. Sign-off's figures of this layout are in runs/release.rst.

The first build's top did not come out the same twice. Rebuilt here from
its flow (``make signoff`` of ``72c6e63`` and ``make layout-top`` in
scratch folders at four and eight threads, and ``make layout-comb
layout-top`` in an archive of ``a46f717``), every stage up to the trunk
route's routes and held layout (``held.def`` ``207fdbad...``) was the same
in all four builds, while the signal route's ``signals.def`` came out as
``b92567c2...`` in two and ``a4a481cb...`` in the other two, and neither
top is the ``44f723e4...`` of its release run. Its first signal route call
ran into its 300 s wall-time limit in each build (``tools/log_excerpts.rst``),
so where it stopped followed the machine's load. ``make rebuild-2.0`` on the
same machine gave both release 2.0 hashes. The release 2.1 flow's first
call ends by itself (176 s here with the machine otherwise idle, 208 s
beside other runs), and its top came out the same in both builds; a call
that reaches the limit would make the layout depend on the load again.
