Run 7: spaced macro columns and a clean route
==============================================

Run 6 left three M4 spacing faults after detailed routing, all at the joints of stacked macros
(y = 115.248 um in the LLR column and both path-LLR columns), and its global route ended two
gcell edges one track over the reserve. Both came from the macro columns, so the floorplan was
changed and the layout rebuilt from the floorplan. Every run here used the synthesis netlist of
run 6, eight threads and the flow of the commit named.

Cause
-----

In each fault the wire into a pin just above the joint broke M4 spacing to the obstruction of the
macro below. Both shapes are fixed, and the ECO's routing moves neither, so only a gap between
the macros can cure it.

Over a macro the M2 and M4 tracks are blocked, so the only horizontal layer across a column is
M6. The wires between the sequencer and the decoder cross the west path-LLR column there, along
its whole height of about 100 um.

Attempts
--------

A gap of ten M4 pitches (0.48 um) between every pair of stacked macros
  The global route ended seven edges one track over the reserve, along the west path-LLR
  column's pin edge (x = 176.7 to 177.8 um), each with eight tracks after the reserve and nine
  in use. The router found free tracks on every edge. This layout was not carried on to
  detailed routing once the next attempt did better.

The same, with the reserve on M5 to M7 lifted over the macros
  The macros' outlines got a region adjustment of zero on M5 to M7. The router cut capacity
  instead (M5 from 16.9% to 17.5% derated) and the route ended 963 edges over the reserve by
  1,830 tracks. The setting was dropped.

0.48 um in the symbol-buffer columns, 3.84 um in the LLR and path-LLR columns
  3.84 um is just under the two 2 um keep-outs, so no row fits in the gap, and it carries M2
  and M4 across the columns. The global route ended two edges one track over after its rounds
  and one after repair, at the lower corner of the west path-LLR column, with free tracks. The
  detailed route ended with no violation (50, 22, then 0 in its last rounds), and the ECO stage
  found nothing to repair. This is run 7, commit a65b093.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 6
     - 0.48 um gaps
     - Run 7
   * - Global route, edges over the reserve (after repair)
     - 2
     - 7
     - 1
   * - Share of the die above what detailed routing can fill
     - 1.3%
     - 1.9%
     - 0.9%
   * - Setup at SS on the global routes
     - +32.7 ps
     - +16.7 ps
     - +22.3 ps
   * - Detailed route violations
     - 3
     - not routed
     - 0
   * - Setup at SS, extracted (``func_a``)
     - +38.7 ps
     -
     - +34.9 ps
   * - Hold at FF, extracted
     - +9.4 ps
     -
     - +8.6 ps

From the floorplan to the GDS the flow took 53 minutes: placement 8, the clock tree 1, repair
behind the tree 13, global routing 11, detailed routing 6, the ECO stage 6, finishing 5 and the
GDS merge 3.

Global route acceptance
-----------------------

The global route stage had accepted exactly four congestion markers. That count could not tell an
edge one track over the reserve from one without real tracks, and a marker's capacity, rounded
after the reserve, does not give the edge's real track count either. The stage's make rule now
reads the router's own summary and keeps the route only if every edge over the reserve is over
by one track and the router finds free tracks on all of them. The rule was seen to fail on the
region-adjusted route above and on a summary that reports edges short of tracks.

Clock trees and own checks on run 7
-----------------------------------

``make clock_report`` on the extracted layout gives a core insertion at SS of 333.1 ps in
``func_a`` and 351.4 ps in ``func_b`` (limit 380), and a skew of at most 71.5 ps with derates and
no common-path credit (core, ``func_b``, SS), 22.0 ps without derates (limit 80). The floorplan
check passes with 52.1% utilization and 10.6% SLVT cells (19,366 of 183,385). Run 6 had 15.0%,
as its repair behind the tree had more to mend.

Not run here: the detailed route of the 0.48 um layout, so it is not known whether that gap alone
cures the joint faults in the LLR and path-LLR columns. The symbol-buffer columns had no fault
with abutted macros and now have the 0.48 um gap.
