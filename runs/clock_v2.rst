Partition clock offset (review row V2)
======================================

Release 1.3 clocked the partitions' registers up to 0.130 ns ahead of the
top's at the slow corners (release 1.2: 0.050 ns, at the fast corners). This
record traces where the offset comes from and gives the fix that the 2.0 flow
carries.

Trace on release 1.3
--------------------

Inputs: the 1.3 layouts and sign-off files (commit ``c91bd9b``), the
netlists and SPEFs linked flat as ``scripts/flat_timing.tcl`` links them, in
OpenROAD sessions. Arrivals are the midpoint of early and late with the SRAM
clock pins left out, as the branch balance counts them; flat timing's own
late figure is in brackets. Slow aged corner, ns:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Point
     - Balance (global routes, platform vias)
     - Global routes, LEF vias
     - Sign-off extraction, flat
   * - Top registers, mean
     - 2.196
     - 2.286
     - 2.338 (late 2.487)
   * - Partition clock pin
     - 0.985
     - 1.013
     - 1.014 to 1.018
   * - Latency inside the partition
     - 1.217 (view)
     - 1.217
     - 1.188
   * - Partition registers
     - 2.202
     - 2.230
     - 2.202 to 2.205
   * - Partitions against the top
     - +0.006
     - -0.056
     - -0.134 (late -0.130)

The slow corner repeats the pattern (-0.128, late -0.124). Of the -0.140 ns
between the balance and sign-off:

* the top's tree, estimate to extraction, -0.142 ns: the wire estimate takes
  the platform's via resistance of 2 ohm a cut, the technology LEF (which
  extraction uses) 20 ohm; that accounts for -0.090 ns, and wire RC for the
  other -0.052 ns;
* the partitions' branch, estimate to extraction, +0.031 ns (vias +0.028);
* the partition's view against flat timing, -0.029 ns: the view's own
  extraction is 0.051 ns slower than sign-off's, and its ideal slew at the
  pin is 0.022 ns faster than the 0.042 ns slew of the routed pin.

Ruled out: aging on one side only (both sides take the aged libraries, and
the unaged slow corner shows the same offset), OCV on the view (both use the
early and late midpoint), a corner mismatch. Release 1.2 balanced on the same
estimate but re-balanced after routing in a repair stage that release 1.3
removed with the trunk rework; its flat offsets were -0.007, -0.002, -0.026,
-0.050 and -0.050 ns (slow, slow aged, typ, fast, fast aged), release 1.3's
-0.124, -0.130, -0.060, -0.037 and -0.040 ns.

Trial and fix
-------------

A copy of the 1.3 tree balanced with the LEF's via resistance in the
estimate gave +0.006, +0.008, +0.021, +0.018 and +0.018 ns, flat setup at
slow aged +0.271 -> +0.295 ns, hold unchanged (+0.061 ns), the trunk report
passing. The balance then chose a ``sg13g2_buf_16`` pin driver, which did not
fit beside a partition's clock pin (DPL-0004), so the branch's pin drivers
stop at ``sg13g2_buf_8``.

The 2.0 flow carries both changes (``flow/top/route.tcl``,
``flow/top/routing.tcl``, ``flow/top/settings.tcl``). On the 2.0 layouts,
flat timing on the flow's own extraction (``make flat-timing
CHECK_SOURCE=flow``), mean ``core_clk`` arrival of the partitions' registers
against the top's, ns:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - 2.0 top
     - slow
     - slow aged
     - typ
     - fast
     - fast aged
   * - without the fix
     - -0.118
     - -0.126
     - -0.067
     - -0.049
     - -0.052
   * - with the fix
     - +0.005
     - +0.006
     - +0.010
     - +0.003
     - +0.003

Flat setup at slow aged +0.483 -> +0.511 ns, hold +0.067 ns at the fast
corner in both. The balance settled on three stages with ``sg13g2_buf_8``
drivers, +0.069 ns off on the estimate.

That layout stopped its balance at +0.069 ns on the estimate, where the
step between two stage counts absorbed what the estimate still misses: 0.052
ns short on the top's tree and 0.029 ns long in the partition's view (trace
above).

The release 2.0 layout balanced to -0.002 to -0.011 ns on the estimate (six
stages), and flat timing on sign-off's parasitics of the clean-checkout
``make signoff`` (``runs/release.rst``) gives the partitions' registers
against the top's mean:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Release
     - slow
     - slow aged
     - typ
     - fast
     - fast aged
   * - 1.3
     - -0.124
     - -0.130
     - -0.060
     - -0.037
     - -0.040
   * - 2.0, first build (``6d674aa``)
     - -0.090
     - -0.092
     - -0.066
     - -0.065
     - -0.069
   * - 2.0
     - -0.093
     - -0.097
     - -0.067
     - -0.066
     - -0.070

So the fix removes the via part of the offset (0.04 ns at the slow
corners), and what stays is the residual that the trace measured: a layout
that balances to 0 on the estimate lands near -0.08 to -0.09 ns in flat
timing. The release layout, with the trunk route's mirrored tree buffers
(``runs/trunks.rst``), moves it by at most 5 ps. Flat timing passes with it
(setup +0.483 ns at slow aged, hold +0.015 ns at fast). Still open: balancing on the extracted tree, or on a
target that carries the measured residual, would remove it; neither was
tried on the release layout.

Release 3.1 top: the balance's estimate against extraction
----------------------------------------------------------

The release 3.1 top (``final.def`` ``4aca1071...``) put the partitions'
registers 0.154 ns (slow) to 0.084 ns (fast) ahead of the top's in flat
timing, outside the 0.10 ns window at the slow and typical corners (row
X3). ``make clock-trace-top`` times the same tree twice: on the routing
stage's global routes with the technology LEF's vias, the estimate on which
the branch was balanced, and on the final layout's extraction, at nominal
capacitance and at each corner's (slow 1.12, fast 0.88). Mean ``core_clk``
arrival in ns, the flow's slow corner being the slow aged one:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point
     - Estimate
     - Extracted, nominal
     - Extracted, corner
   * - Top registers, slow
     - 2.817
     - 3.003
     - 3.113
   * - Partition clock pins, slow
     - 0.880
     - 0.972
     - 1.022
   * - Pins against the top's registers, slow
     - -1.937
     - -2.031
     - -2.092
   * - Top registers, fast
     - 1.199
     - 1.259
     - 1.213
   * - Partition clock pins, fast
     - 0.365
     - 0.398
     - 0.380
   * - Pins against the top's registers, fast
     - -0.834
     - -0.860
     - -0.833

At the slow corner the extraction makes every tree buffer slower than the
estimate does: on average a trunk net's driver takes 0.011 ns more and a
leaf net's 0.012 ns more, while the wire delays agree within 2 ps. The
extracted wires load the buffers more, by their coupling and, at this
corner, by the 1.12 capacitance scale that the estimate does not apply. The
top's registers sit behind 17 to 19 cells of the tree (2,705 of its 2,793
registers, clock gates counted) and the partitions' pins behind four, so the
top's side grows by 0.296 ns and the branch by 0.142 ns. The
partition's own 1.85 ns comes from its view, which is extracted already, so
the balance cannot see the difference. The partitions come out 0.155 ns
earlier than the balance found, which is the move from its -0.086 ns on
the estimate to the final report's -0.241 ns (``4_cts`` and ``5_global``
logs). At the fast corner the 0.88 scale offsets the coupling and the two
views agree within 0.015 ns, so the fast corners kept what the estimate gave.
Release 3.0's branch came out 0.08 ns later than its estimate instead; its
layout was not rebuilt here, so why its tree took the error the other way
was not traced.

A constant aim on the estimate therefore carries an error that changes with
the tree's depth on each side and with the corner. The mend is to balance
the branch on the extracted layout: time the routed layout at the slow and
fast corners, change the branch's stages or pin drivers from those
arrivals, and route the changed nets again. The aim then no longer carries
the estimate's error, only the step from the views to flat timing, which on
this layout is +0.081 ns at the slow aged corner and +0.032 ns at the fast
one (the final report's -0.241 and -0.116 ns against flat timing's -0.160
and -0.084 ns). On these figures an aim of -0.12 ns at the slow aged corner
on extraction would centre the window, at about -0.04 ns slow aged and
+0.04 ns fast. This mend is not yet in the flow, and no layout was balanced
so.

A top layout of the RTL of commit ``0db9fe9`` with the unchanged flow
(working build, ``final.def`` ``c5f58e2f...``, not signed off and not
released) balanced to -0.084 to -0.086 ns on the estimate, and its final
report put the partitions 0.262 to 0.273 ns early on the flow's extraction
at the slow aged corner. ``make flat-timing CHECK_SOURCE=flow`` on it, which
extracts both levels again in its own session, gave -0.094 ns (slow),
-0.101 ns (slow aged, outside the window), -0.047 ns (typical), -0.011 ns
(fast) and -0.014 ns (fast aged), with setup +0.378 ns and hold positive at
every corner. Its mean arrival at the top's registers at the slow aged
corner was 3.025 ns there, against 3.211 ns in the flow's own final report,
so the flow's extraction and the check's differ by about 0.19 ns on the
top's tree. The trace above compares the estimate with the flow's
extraction, and sign-off judges the window on its own extraction, so the
aim of -0.12 ns is derived from sign-off's figures for release 3.1 and
would have to be confirmed on the extraction that the balance then reads.
That was not done.

Release 3.2 top: the window measured on a probe route
------------------------------------------------------

The 0.19 ns between the flow's reading of the trial layout's tree and the
check's is the extraction. The flow's layout tool and OpenROAD, each
extracting the same
``final.def`` (``c5f58e2f...``) with the kit's rules and the technology
LEF's via resistances, agree within 3% on the signal nets (207.0 pF against
201.5 pF in all) but not on the clock nets: 13.73 pF against 11.10 pF over
the 586 clock nets, and 0.423 pF against 0.278 pF on the partitions' spine
net, the longest trunk at the rule's width. Timed on OpenROAD's extraction,
which is the one that sign-off writes and flat timing reads, the trial's
mean arrival at the top's registers is 3.025 ns at the slow aged corner in
both tools. The per-buffer figures of the trace above come from the flow's
extraction, so they overstate how far the extracted tree departs from the
estimate; on sign-off's extraction the trial's branch came out 0.016 ns
earlier than its estimate at the slow aged corner and 0.07 ns later at the
fast one, against 0.074 ns earlier on release 3.1 and 0.097 ns later on the
first release 3.0 top. A constant aim cannot follow a move that changes
sign from one layout to the next.

The flow now measures the window instead of predicting it. The top is
routed twice from its clock tree. The probe route (``build/divrx/probe``)
balances the branch with the settings' aim of -0.08 ns; each level of the
probe's layout is extracted as sign-off extracts it
(``flow/top/window_extract.tcl``, OpenROAD) and timed flat at the flow's
three corners (``flow/top/window.tcl``, the layout tool; ``tools/README.rst``
names the tools). ``scripts/window_aim.py``
then takes the shift of the branch that leaves the largest offset of any
corner smallest, each corner's offset moving with the branch's delay, which
scales from the slow aged corner with the arrival at the partitions' pins,
and writes the aim of the final route as the probe's reached offset on the
estimate plus that shift. ``make window-top`` measures the final layout the
same way (``build/divrx/reports/window.txt``).

The probe of the unchanged clock tree stage is the trial layout again, byte
for byte (``c5f58e2f...``): -0.094 ns (slow aged), -0.008 ns (fast) and
-0.010 ns (fast aged) in the flow's measure, against -0.101, -0.011 and
-0.014 ns in ``make flat-timing CHECK_SOURCE=flow``. The two agree at the
top's registers (3.025 ns) and differ by 7 ps at the partitions' registers,
which the layout tool times that much later than OpenROAD on the same
parasitics.
The window gave a shift of +0.0745 ns and a final aim of -0.018 ns. The
final route's balance kept two stages at +0.047 ns, since it rounded the
stage count to the nearest (+0.065 ns from the aim, 0.212 ns a stage) and
the pin drivers, already at their fastest size, could not take the rest
back. That layout (``final.def`` ``9b115bc3...``, working build, not signed
off) gave +0.043 ns (slow aged), +0.046 ns (fast) and +0.047 ns (fast aged),
where the probe's figures and the pin scaling had predicted +0.052, +0.047
and +0.048 ns.

The stage count now leaves the partitions at the aim or early by less than
a stage, with the pin drivers at their fastest size while it is set, and
the drivers then slow the branch toward the aim (``branch_stage_change`` in
``flow/top/clock.tcl``).

With that rule (top run 32) the clock tree stage kept three stages and the
probe route one, balanced to -0.077 to -0.079 ns on the estimate; the
probe's window was -0.088 ns (slow aged), -0.006 ns (fast) and -0.008 ns
(fast aged), and gave a final aim of -0.016 ns. The final route kept one
stage and chose ``sg13g2_buf_4`` pin drivers, -0.044 to -0.046 ns on the
estimate: the step from the fastest driver to the next is about 0.033 ns,
so the tolerance of 0.02 ns was not reached. Its window in the flow's
measure is -0.048 ns (slow aged), +0.007 ns (fast) and +0.006 ns (fast
aged), where the probe and the pin scaling had predicted -0.051, +0.008 and
+0.007 ns (``final.def`` ``13d62e6c...``, GDS ``1f5ed7d8...``). Sign-off
passed on it (SIGNOFF PASS, 30 checks, with ``--record``) and ``make
flat-timing`` on sign-off's extraction gave -0.055 ns (slow), -0.058 ns
(slow aged), -0.023 ns (typical), +0.003 ns (fast) and +0.002 ns (fast
aged). The clean ``make signoff`` of commit ``1ec6c44`` rebuilt both levels
byte for byte but failed the top's floorplan check: the clock tree stage's
setup repair had moved three of the memory test's enable drivers 42 to
60 um from their macros' pins (limit 40 um), on paths that the new branch
balance had changed; their hold from sizing does not hold their place. The
drivers are now locked from the clock tree stage on (``flow/top/cts.tcl``),
and the top was laid out again (run 34, ``runs/release.rst``).

With the enable drivers locked (top run 34, commit ``ab575d3``) the clock
tree stage kept three stages and the probe route one, at -0.044 to
-0.047 ns on the estimate; the probe's window was -0.064 ns (slow aged),
-0.009 ns (fast) and -0.010 ns (fast aged) and gave a final aim of
+0.002 ns. The final route kept one stage with ``sg13g2_buf_8`` and
``sg13g2_buf_4`` pin drivers at -0.011 to -0.015 ns on the estimate, and its
window in the flow's measure is -0.022 ns (slow aged), +0.005 ns (fast) and
+0.004 ns (fast aged) (``final.def`` ``3abac0bc...``, GDS ``1003b9cf...``).
This is the release 3.2 top; its sign-off and flat timing are in
``runs/release.rst``.
