Spare cells
===========

Release 1.3 adds spare cells at both levels (review row U1; the
specification, Spare cells). This record gives the placement that the flow
made and the probe that shows the spare map failing.

Placement
---------

The layouts of commit ``41e4ea0`` (``make layout-comb layout-top``), read by
``make spare-map-divrx_comb`` and ``make spare-map-divrx``:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spares
     - Tie cells
     - Logic cells
     - Worst distance to a cluster
     - Rule
   * - ``divrx_comb``
     - 5 x 2
     - 10
     - 130
     - 40
     - 7,124
     - 225.2 um
     - 250 um
   * - ``divrx``
     - 5 x 5
     - 22 (3 tiles lie on the partition column)
     - 286
     - 88
     - 14,382
     - 420.8 um
     - 500 um

Earlier grids, tried on the way to these and dropped:

* One cluster in each 450 um tile that held logic at placement, anchored at
  the logic cell nearest the tile's mean: 35 clusters (455 spares, 3.1%) at
  the top, and a repair buffer placed later in a tile that had no logic then
  lay 783.9 um from the nearest cluster.
* Every 600 um tile of the core: 32 clusters at the top (416 spares, 2.8%).

The partition's utilization with the spares is 52.19% (cells 136,381 um2),
against 51.91% in release 1.2, inside the specification's 52% within half a
point.

Probe: one cluster removed
--------------------------

A scratch copy of each final DEF with every cell and tie net of one cluster
taken out, read with ``LAYOUT_DEF``:

* partition without ``c005``: ``spare map: FAIL, 4 logic cells beyond
  250.0 um of a cluster`` (worst 252.4 um);
* top without ``c012``: ``spare map: FAIL, 2099 logic cells beyond
  500.0 um of a cluster`` (worst 689.7 um).

``tests/test_spare_map.py`` (CI) holds hand-written cases for the same
fault and for an open input, a connected output, a missing master and a tie
net with nine loads.
