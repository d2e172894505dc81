Run 8: macro straps on the core grid's lines
============================================

Run 7 ended its global route with one gcell edge one track over the reserve, at the lower corner
of the west path-LLR column (x = 177.27 to 177.84 um, y = 66.12 to 66.69 um, capacity 7, usage 8).
Run 8 rebuilt the layout from the power grid with the macro straps moved onto the core grid's
lines. It used the synthesis netlist and floorplan of run 7, eight threads and the flow of commit
beda8b9.

Cause
-----

The macro grid counted its strap offset from each macro's own edge, so its M5 straps stood
0.11 um beside the lines of the core grid. At the column's corner the core's pair ends 2 um below
the macro (VSS at x = 177.09 um, VDD at 177.28 um) and the macro's pair starts at its edge
(VSS at 177.20 um, VDD at 177.39 um). Between them they blocked 0.42 um of M5 where either pair
alone blocks 0.31 um, in the gcell where the read data from the column's pin edge turns south to
the decoder logic below it. Eight of the nets on the crowded edge ran from ``rd_out`` pins of
banks 0 and 1 to cells under or west of the column.

The same offset put the LLR column's last VDD strap across the macro's east edge, where the grid
left 56 of its M4 to M5 vias out. The other straps still fed that macro, and the IR check of run 7
passed.

Fix
---

Macros of one master and orientation that share a column now get their own grid, with the
offset that puts their straps on the core's lines. That covers both path-LLR columns and the LLR
column. The two symbol-buffer columns share master and orientation at different x, and the grid
finds no instance whose name holds an escaped bracket, so they keep one grid at the old offset.
No global route has crowded their corners.

Result
------

The corner's gcell gained two tracks, and the router filled them: after its rounds the edge
carried 10 wires against 9, and a second edge in the decoder channel one more. After repair on
the global routes one edge stayed one track over, now on the west path-LLR column's pin edge
(x = 176.70 to 177.27 um, y = 75.24 to 75.81 um, horizontal, capacity 6, usage 7), with free
tracks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 7
     - Run 8
   * - Missing M4 to M5 vias in the macro grid
     - 56
     - 0
   * - Global route, edges over the reserve after its rounds
     - 2
     - 2
   * - Global route, edges over the reserve after repair
     - 1
     - 1
   * - Tightest area of the global route
     - 119% at (29.6, 127.7) um
     - 120% at (174.4, 74.1) um
   * - Setup at SS on the global routes
     - +22.3 ps
     - +27.6 ps
   * - Detailed route violations
     - 21,532 in the first round, 0 after 8
     - 19,872 in the first round, 0 after 11
   * - Setup at SS, router's extraction
     - +34.9 ps
     - +33.6 ps
   * - Hold at FF, router's extraction
     - +8.6 ps
     - +7.7 ps (``shift``), +8.3 ps (``func_a``, ``func_b``)

From the power grid to the GDS the flow took 66 minutes, with six cores of netlist simulations
beside it.

Global route overflow
---------------------

This was the fourth change aimed at the last edges over the reserve: a 0.48 um gap between
stacked macros, a region adjustment over the macros, the 3.84 um column gaps of run 7, and now
the strap alignment. Each moved the crowded edge along the path-LLR columns' pin edges, where
each macro brings over 500 pins, and none removed the last one. The target of no overflow at
all therefore stays in the pending list with its best figure (one edge, one track over the
reserve, with free tracks) and this cause. The detailed route finishes clean in both runs.

