Top clock tree
==============

The top clocks its own registers through the tree builder's tree and the
four partitions through a branch of their own, balanced on the mean latency
of the partition's registers. Its clock trunks are placed and routed so that
they keep the trunk rule, and a repair stage on the extracted layout writes
the final database. You rebuild the top with::

    make views-comb eco-top gds-top

and judge the clock with ``make flat-timing``, ``make trunk-report-divrx``,
``make check-clock-slew-divrx`` and the sign-off's slack group.

Partition clock
---------------

Flat timing missed hold by 0.046 ns at the fast aged corner into the first
flop of a partition chain, where the top's sign-off showed +0.154 ns at the
same partition pin. Three causes added up there:

* The views were extracted with the cut resistances that the database keeps
  for the wire estimates, 2 ohm or less a cut against the technology LEF's
  20 ohm, which sign-off takes. The partition's clock tree in the view came
  out 0.07 ns short at the fast aged corner.
* The views were written with the OCV derates off. The timing model writer
  takes the derates into its setup and hold checks only, and writes the
  clock-to-output arcs and the clock tree delays without them, so the checks
  lacked the 5% that flat timing applies to the partition's inner clock and
  data paths (0.03 to 0.04 ns on this path).
* The tree builder balanced each partition pin by the view's latest
  register and on placement estimates, which left the partitions' registers
  0.13 ns after the top's at the slow aged corner and 0.09 ns at fast aged.

The views are now extracted at the LEF's cut resistances and written with
the derates set. Their ``min_clock_tree_path`` and ``max_clock_tree_path``
tables are derated early and late, and each corner also gets the mean
register latency (``divrx_comb_CORNER.clock``). The top takes the partition
pins off the clock before the tree is built and drives them from a row of
stages at the root buffer, a spine buffer west of the column and a driver
west of each pin. The stage count and the pin drivers' size are set so that
the partitions' registers meet the top's mean at the slow aged corner, on
placement estimates after the tree, on the global routes, and once more on
the extracted wires in the repair stage (``flow/top/eco.tcl``, ``make
eco-top``), which also repairs setup and hold with 0.05 ns in hand.

At ``u_comb0/scan_in[2]`` at the fast aged corner the clock now reaches the
partition pin at 0.585 ns in both timings, and the view's hold check, read
at the slew that flat timing sees, is within 0.01 ns of flat timing's inner
clock, data and hold time. The pin slack still differs by 0.105 ns (0.180
against 0.075 ns). Flat timing takes the partition's parasitics for each net
that crosses into a partition, so the top's driver sees 1.8 fF instead of
the 69 fF of the top's wire and the pin, and the data arrive 0.063 ns
earlier. Across the 296 partition inputs at fast aged, flat hold is 0.074 ns
worse than the sign-off's in the median and never better.

Clock trunks
------------

Of the 67 trunk faults, most were wire written at the default width
(``TAPER``) near the buffers' pins, where the router's antenna bridges lay,
where a trunk stepped two TopMetal1 tracks aside and left a notch between its
own wide wires, and where timing-driven routing narrowed the rule where slack
allowed. Now:

* a tree buffer that a trunk drives from a row within 40 um moves into the
  driver's row, and a net whose pins lie in one row is held to Metal5;
* antenna repair on the global routes uses diodes only;
* the detailed router routes the trunk nets first and without timing;
* TopMetal1 tracks stand at 6.84 um, the pitch of the wide trunk wires;
* the partition branch replaces the tree builder's detours along the column.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 5 layout)
     - After
   * - Sign-off setup, slow aged
     - +0.483 ns
     - +0.230 ns
   * - Sign-off hold, fast / fast aged
     - +0.050 / +0.083 ns
     - +0.101 / +0.138 ns
   * - Flat setup, slow / slow aged
     - +0.680 / +0.483 ns
     - +0.449 / +0.230 ns
   * - Flat setup, typical / fast / fast aged
     - +1.876 / +2.545 / +2.461 ns
     - +1.729 / +2.471 / +2.383 ns
   * - Flat hold, slow / slow aged / typical
     - +0.183 / +0.185 / +0.050 ns
     - +0.223 / +0.308 / +0.162 ns
   * - Flat hold, fast / fast aged
     - **-0.045** / **-0.046** ns
     - +0.047 / +0.071 ns
   * - Partitions' registers after the top's, slow aged / fast aged
     - +0.131 / +0.086 ns
     - +0.048 / -0.008 ns
   * - Trunk faults (``make trunk-report-divrx``)
     - 67 on 50 of 249 nets
     - 18 on 12 of 230 nets
   * - Clock slew, worst
     - 0.272 ns
     - 0.213 ns

Flat figures are the worst of both modes. The sign-off figures come from
``signoff run signoff/divrx.toml --only slack --out
build/signoff_try/clock_r6``, and flat timing from ``make flat-timing
SIGNOFF_OUT_divrx=build/signoff_try/clock_r6``, and the trunk and clock slew
figures from ``make trunk-report-divrx`` and ``make check-clock-slew-divrx``
on the same layout. The repair stage found the extracted layout at +0.119 ns
of setup and +0.055 ns of hold at the fast corner, added one stage to the
branch and two hold buffers, and resized six cells.

The whole sign-off of this layout (``signoff run signoff/divrx.toml --out
build/signoff_try/final -j 4``) passed 29 checks, drc, lvs, antenna, routing,
clocks, electrical, ir and slack among them, with the same slack figures.
It failed ``record``, whose recorded setup slack of +0.483 ns lies more than
0.15 ns from the new +0.230 ns and whose excepted endpoints rose from 788 to
790, and ``lock``, which found the two limits files changed against their
lock although they are the same as in the commit before this work. Flat timing on that run's
netlist and parasitics passed as well.

Open
----

The trunk report still fails with 18 faults. Three are the nets into the
partitions' clock pins, which lie off the top's Metal5 tracks, so the router
steps the wire near the pin at the default width for 5 to 10 um. Most others
are single steps of 4 to 19 um in the read-out band, where many trunks run
side by side, and three are pin access of 2.1 to 2.9 um. The repair stage
takes one extraction for every step and does not repeat the pin drivers'
sizing. The picture in ``doc/images`` was not redrawn.

Trunk faults at pins and turns
------------------------------

After the channel rework the trunk report found 6 faults on 6 of 263 trunk
nets, all short pieces off the trunk rule:

.. code-block:: text

   clknet_10_0_0_core_clk: 2.1 um on TopMetal1 below 3.28 um
   clknet_12_0_0_core_clk: 3.8 um on Metal4
   clknet_12_5_0_core_clk: 2.1 um on Metal4
   clknet_12_6_0_core_clk: 3.1 um on Metal2
   clknet_4_0_0_core_clk: 2.4 um on TopMetal1 below 3.28 um
   clknet_5_1_0_core_clk: 2.4 um on TopMetal1 below 3.28 um

The three TopMetal1 faults lie where a trunk turns from Metal5 up to
TopMetal1. The router puts the turn's via as close to a TopMetal1 shape as
the default rule allows, which was 2.5 um from the partition's TopMetal1
blockage at its north edge (two nets) and just beyond the end of a strap over
a buffer SRAM (one net). It then writes the wire at the default width until
the wide wire keeps its 3.28 um spacing, which ends exactly 4.92 um from the
shape. Metal5 keepouts of that depth along the partitions' north and south
edges and beyond every TopMetal1 strap end now keep such turns away. The
keepouts are laid before global routing and taken off before the layout is
saved, in the route and repair stages alike.

The Metal2 and Metal4 faults are via stacks from a buffer pin that stepped
aside for 2.1 to 4.6 um. Most had one of two causes. A buffer inside a trunk
has both pins on trunk nets, and on ``sg13g2_buf_1`` and ``sg13g2_buf_2`` the
pins are about 1 um apart, too close for two stacks under the rule's
spacing. Such buffers now take the smallest size of their family whose pins
lie 2 um apart (19 buffers). A buffer pin under or beside a TopMetal1 strap
cannot take the wide wire straight up, so the net ran on Metal5 across the
buffer's other pin and stepped around that pin's stack on Metal4. After the
tree is built, each trunk buffer now moves along its row by whole sites
until its trunk pins lie 4.92 um clear of every strap (151 buffers, and 53
again after legalizing). Placement padding around the trunk buffers was
tried and dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Faults after routing
     - Faults after repair
   * - 0
     - none
     - 6 on 6 nets
     - 6 on 6 nets
   * - 1
     - two sites of padding beside trunk buffers
     - 8
     -
   * - 2
     - padding and Metal5 keepouts
     - 9
     -
   * - 3
     - keepouts
     - 9
     -
   * - 4
     - keepouts and resized trunk buffers
     - 8
     -
   * - 5
     - keepouts, resized buffers and buffers off the straps
     - 2
     - 1

No TopMetal1 fault at a partition edge or strap end came back in runs 2
to 5. Every run's detailed routing left no violations. On run 5, repeated
from the committed scripts with the same result, the antenna checks found
nothing and the clock slew check passed (worst 0.256 ns in the flow, 0.5 ns
allowed). The flow's timing after the repair stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 0
     - Run 5
   * - Setup, slow aged
     - +0.207 ns
     - +0.178 ns
   * - Hold, slow / fast / fast aged
     - +0.395 / +0.121 / +0.127 ns
     - +0.315 / +0.110 / +0.144 ns
   * - Partitions' registers against the top's, slow aged
     - not kept
     - -0.116 ns

The one fault left is ``clknet_7_0_0_core_clk: 2.1 um on Metal4``, a step in
the middle of the net. Its TopMetal1 column stands 3.36 um beside the end of
another trunk's column. The router restarts on more tracks after its first
pass on the design's tracks, and trunk columns then lie 3.36 um
apart instead of the 6.84 um of the TopMetal1 tracks, so a turn must keep
clear of a neighbour's wire end. Sign-off and flat timing were not run on
this layout, and the partition branch's offset was not compared with the
layout before.
