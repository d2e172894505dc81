Run 9: a hold margin for the top
================================

Run 8 met hold at FF by +8.0 ps in every mode, beyond the 10 ps uncertainty. A top that times
this block flat reads its inner hold 4 to 6 ps worse than the block alone, which would leave the
integrator almost nothing. Run 9 repairs hold on the same tree with a larger margin. It reused the
synthesis netlist, floorplan and placement of run 8 and rebuilt the layout from the clock tree,
with eight threads and the flow of commit ce183dc.

Where the hold misses were
--------------------------

``make hold_classes`` times the routed layout at FF with one corner loaded and sorts each
endpoint's worst hold path by class. On run 8 all but one of the 866 endpoints under +15 ps were
scan-chain links, where a flop's QN drives the next flop's SI directly. The one exception was an
SRAM write-data pin. Ordinary logic was no worse than +19.3 ps and no crossing has a hold check,
since every pair of asynchronous clocks has a hold false path in the constraints. The chain
links are timed in the functional modes too, on the functional clocks, so the three modes showed
the same worst path.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 14 14

   * - Class (run 8)
     - Endpoints
     - Under 15 ps
     - Under 20 ps
     - Under 30 ps
     - Worst (ps)
   * - Scan chain
     - 26,637
     - 865
     - 4,585
     - 20,562
     - +8.3
   * - SRAM pins
     - 3,102
     - 1
     - 16
     - 429
     - +11.9
   * - Crossings
     - 0
     - 0
     - 0
     - 0
     - none
   * - Ordinary logic
     - 26,803
     - 0
     - 3
     - 350
     - +19.3

The rows are ``func_a``; ``func_b`` and ``shift`` differ by a few endpoints.

Fix
---

Hold is repaired at FF in all three modes on the one tree, to +25 ps on the wire estimates behind
the tree and at global route, and to +20 ps on extracted wires in the routed ECO. The target is
at least +15 ps in every mode at sign-off. The extra 5 ps on estimates covers the step to
extracted wires, which cost run 8 about 2 ps.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 8
     - Run 9
   * - Hold buffers behind the tree / at global route / in the ECO
     - 2,523 / 1,075 / 0
     - 16,806 / 900 / 1,911
   * - Hold buffers in the routed netlist
     - 3,598
     - 19,617
   * - Cells in the routed netlist, fill aside
     - 183,408
     - 199,704
   * - Utilization of the movable cells behind the tree
     - 55.2%
     - 56.9%
   * - SLVT share of cells
     - 7.8%
     - 13.7%
   * - Setup at SS behind the tree (estimates)
     - +6.7 ps
     - +3.3 ps
   * - Setup at SS on the global routes
     - +27.6 ps
     - +30.2 ps
   * - Global route wire length
     - 1,970,500 um
     - 1,986,408 um
   * - Global route, edges over the reserve after repair
     - 1
     - 2
   * - Detailed route wire length
     - 1,579,090 um
     - 1,579,202 um
   * - Detailed route violations at the end
     - 0
     - 0
   * - Setup at SS, router's extraction
     - +33.6 ps
     - +38.6 ps
   * - Hold at FF, router's extraction
     - +7.7 ps
     - +23.9 ps

The margin costs 16,019 hold buffers, almost one for every scan-chain link that was under
+25 ps on the estimates. They are the smallest buffers and sit on the chains' short wires, so the
routed wire length hardly moved. Setup behind the tree lost 3.4 ps to the buffers on the SI pins
of flops whose D paths are critical, and setup repair at global route won it back by moving about
12,900 cells to SLVT, which raised the SLVT share from 7.8% to 13.7% of cells (limit 28%) and adds
leakage. On the routed layout every class is above +23 ps at FF in every mode
(``make hold_classes``).

The global route ends with two edges one track over the reserve after repair, both M5 edges at
the lower corner of the west path-LLR column and in the decoder channel east of it (x = 177.27 to
177.84 um, y = 66.12 to 66.69 um, and x = 197.79 to 198.36 um, y = 70.68 to 71.25 um). The first
is the edge of run 7. The congestion map of run 9 shows the same crowding south of the two lower
path-LLR banks as in runs 7 and 8 and no new cause, so no run was spent on it.

From the clock tree to the GDS the flow took 53 minutes.
