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
