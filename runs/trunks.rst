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
