Release 1.2: functional ECO on the released top
================================================

Release 1.2 adds the closing word of review row F1 to the routed, signed-off
top of release 1.1, with the partition untouched. The RTL change is
``eco/closing_word.patch`` and the bench change
``eco/closing_word_bench.patch``, both applied to a copy of the sources in
``build/divrx_eco/src``. You rebuild it with::

    make layout-eco eco-frozen-check

which first rebuilds release 1.1's top from ``rtl/`` and holds its
``final.def`` to the released SHA-256, then runs the stages below in
``build/divrx_eco``. Two runs of the scripts of this record gave the same
``final.def`` byte for byte.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - synthesis
     - The patched sources with the committed settings, as ``divrx``:
       9,433 cells, two registers more than release 1.1's netlist.
   * - change list
     - ``scripts/eco_netlist.py`` reads the released top's netlist and the
       new one, gives every source (port, register output, block output)
       8,192 patterns of values by its name, in blocks of different
       densities of ones, and compares the function at every register
       input, clock gate enable, block input and output port. 1,217
       functions differ and 2 registers are new. Each changed pin is
       reconnected at the highest net of its buffer tree whose every load
       wants the same net of the new netlist, to an exact copy of that net's
       gates down to the registers, blocks and ports, which it maps by name;
       dead gates are swept. ABC's combinational check then proves every
       register input, enable, block input and output of the edited netlist
       equal to the new one's. A function that the proof finds unequal, but
       the patterns did not, is added to the changed ones and the edit is
       made again (two such functions in the first round). It also checks
       that the scan input of each of the 2,517 scan flops is as released.
   * - edits and placement
     - ``flow/top/eco_function.tcl`` applies the list to the released
       database (663 cells added, 587 removed, 234 pins moved), swaps the
       two new flops for scan flops and puts each into the chain after the
       nearest core scan flop (``u_llr.claim_ptr[1]`` and ``u_llr.llr[0]``,
       both in chain 4), on the nearest ungated leaf clock net and scan
       enable net below the fanout limit. New cells start at the middle of
       the pins that they join and are legalized with every released cell
       held; 54 of them start over a partition or an SRAM and land up to
       678 um away. Slew, load and setup are repaired on placement estimates
       with every released cell held in size and place (168 buffers).
   * - route
     - ``tools/eco_route.sh`` writes the layout with every net but the 989
       touched ones, and the 1,908 other nets on or beside the 1,518 cells
       that they reach, as special wiring, routes the rest up to Metal5, splices
       their wiring into the edited layout and checks it with the router's
       rule check. A try that leaves violations frees the nets at and beside
       them for the next. Trunk nets and nets with wire above Metal5 stay
       held. The first try left 2 violations, the second none.
   * - finish
     - ``flow/top/eco_finish.tcl`` checks the whole layout's routing rules,
       places fill and times the extracted layout.

Size
----

The frozen check of the whole sign-off compares the ECO top with release
1.1's ``final.def`` (``build/signoff/divrx_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 802: 663 of the change list (2 flops, 37 inverters and 624 gates
       copied from the new netlist), less 29 that the repair took out, and
       168 of the repair
   * - cells removed
     - 576 (and 11 antenna diodes on removed nets, which the check does not
       count)
   * - cells resized or moved
     - 0
   * - nets rerouted
     - 3,356
   * - scan chains
     - chain 4 two flops longer, 954; the others as released, 951 or 952,
       and the FEC chain 66

What failed on the way
----------------------

* The first route held every wire but the touched nets'. It stopped with 4
  to 11 violations at pins of cells beside held wires, the router's first
  pass having drawn those wires with pin access that no longer fits.
  Freeing the nets of every cell that the route reaches, and of the wires
  beside such cells, left 3 violations on a rule check of the spliced
  layout, and freeing their nets in a second try left none.
* A route of the whole layout after the splice also cleared the
  violations, but moved the vias of 9 clock trunk nets and dropped the
  TopMetal2 vias of 2 nets that run on TopMetal2, which the frozen check
  found. The finish stage now only checks, and nets with wire above Metal5
  stay held.
* The first change list removed a buffer that drove a scan input as well as
  dead logic: the sweep counted a moved pin's load off twice. The functional
  comparison holds scan off and could not see it; the scan flush of the ECO
  netlist found chain 2 broken. The sweep is fixed, and the change list now
  compares the scan input of every scan flop (seen to fail on the old
  sweep: ``u_buffer_write.gather[12]``).
* Hold repair on placement estimates found 134 endpoints across the whole
  released top and put 363 buffers into it; the extracted layout has none
  of those misses. Hold is therefore judged on the extraction of the
  finished layout (+0.114 ns at the fast corner in the flow, +0.103 ns at
  sign-off, where the worst hold path lies outside the ECO's cells).
* One net whose pins the ECO changes (``net4234``, an input of removed
  cells) ran on TopMetal1. It now runs below, so the frozen layers are
  TopVia2 and TopMetal2, and the trunk report stands for the trunks'
  TopMetal1 wire.

* The first change lists reused any released net whose patterns matched a
  net of the new netlist. The whole sign-off's ``equiv`` then found 810
  registers whose next state differed (the workload run on the final
  netlist failed as well), although the 512 patterns of the first version
  agreed everywhere: nets that agree on every pattern but differ in rarer
  states had been taken for one another. The change list now
  copies the new netlist's gates exactly, maps only ports, registers and
  blocks by name, and proves the result with ABC. The proof found two
  functions that even 8,192 patterns of mixed density had not
  (``u_sequencer.early`` among them), and the second round proved all.
* A repair of setup moved a released hold buffer by one site while making
  room for a new buffer, although every released cell was held from
  resizing; the frozen check found it. Released cells are now locked in
  place for the repair too.

Weaknesses found and left
-------------------------

* The repair on placement estimates buffers every net that the estimates
  show over a limit, and 36 of its 168 buffers sit on released nets that
  the ECO did not change (the rest are on or next to the ECO's own logic).
  The released layout met its limits on its extraction without them. Holding
  every released net from the repair would keep the ECO to its own logic;
  it was not tried, since it needs the ECO run again.
* New cells start at the middle of the pins that they join. 54 started over
  a partition or an SRAM and were legalized up to 678 um away; timing
  passes with them.

Results
-------

Whole sign-off of the ECO top (``signoff run signoff/divrx_eco.toml``,
``--record``, then ``--release``):

.. code-block:: none

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        75 of 75 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS divrx_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 top
   * - Setup slack, slow aged
     - +0.199 ns
     - +0.267 ns
   * - Hold slack, fast
     - +0.103 ns
     - +0.103 ns
   * - Worst setup through the new cells, slow aged
     -
     - +0.267 ns, at ``u_input.eq_ready`` (``make eco-paths``)
   * - Worst hold through the new cells, fast
     -
     - +0.158 ns, at ``B_DIN[22]`` of the buffer SRAM of ``u_readout3``
   * - Placed cells, cell area, utilization
     - 15,575, 281,624 um2, 50.10%
     - 15,790, 283,823 um2, 50.13%
   * - Registers
     - 2,517
     - 2,519
   * - Power at typical, workload
     - 102.84 mW
     - 102.99 mW
   * - IR drop, VSS
     - 0.148%
     - 0.148%

The checks that this record relies on were seen to fail: the change list's
functional comparison on a list that drops one move (1 function differs),
its scan comparison on the old sweep, its proof in its first round (two
functions unequal), and ``make eco-frozen-check`` on a committed exception
list that no longer matches the change list. ``make eco-paths`` first read
the worst path's endpoint after its report, which frees the path ends; it
crashed the timer once and named another path's endpoint once, and it now
reads the figures first.
