Release 1.2: the sign-off target from a clean checkout
======================================================

Release 1.2 changes only the ``Makefile``: the rules of ``signoff``, ``clock_report``,
``handoff``, ``layout_check`` and ``slack`` list the ECO's routed DEF, GDS, finished database and
logic netlist, so that ``make signoff`` builds the layout it signs off, and ``make ci`` first
runs ``make makefile_check``. No stage's content sum takes the ``Makefile`` in, so no layout
stage changed.

The check
---------

``make makefile_check`` reads the ``Makefile`` (or the file that ``MAKEFILE_CHECKED`` names) with
make's warning on undefined variables and fails on any output or a failed read. It was run on
three inputs:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Input
     - Result
     - Reading
   * - ``Makefile`` of commit 188e50d
     - pass
     - No warning.
   * - ``Makefile`` of commit 8cdd55b
     - fail
     - Eleven undefined references in the prerequisites of five rules (``ECO_ROUTED_DEF``,
       ``ECO_GDS``, ``ECO_FINISH_DB``, ``ECO_LOGIC_NETLIST``) and five of the layout stage's
       fourth argument.
   * - A file with an unterminated variable reference
     - fail
     - The read stops with status 2.

The release run
---------------

A fresh clone of commit 188e50d, with its build folder a link to an empty folder, ran ``make
signoff SIGNOFF_RELEASE=--release`` at 8 layout threads and seven sign-off jobs, with nothing
built before it. The target exited with 0 after 2 hours 24 minutes:

.. list-table::
   :header-rows: 1
   :widths: 45 20

   * - Step
     - Time
   * - Synthesis, release 1.0's layout, ECO 1, its GDS and logic netlist
     - 28 min
   * - Clock report and hand-off views
     - 10 min
   * - Whole sign-off with the release bars
     - 1 h 44 min
   * - Scan shift, four-state reset, floorplan, IR share and hold margin checks
     - 1 min

The sign-off's last lines::

    PASS  routing      6 of 6 items passed, 6226 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch-eco1: 31 passed; not applicable: antenna, levels, faults

The project's own checks after it::

    check_log: build/gate/scan_shift/run.log passed
    check_log: build/gate/reset/mode_a.log passed
    check_log: build/gate/reset/mode_b.log passed
    check_floorplan: PASS, 0 faults
    ir share: PASS, static drop 0.93% of the supply, share 1.5%
    hold margin: PASS, func_a at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, func_b at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, shift at FF +23.0 ps, margin +15.0 ps

The scan shift passed 16 chains of 26,639 flops with no mismatch, and the threshold mix read
27,270 of 200,030 cells SLVT (13.6%).

Against release 1.1
-------------------

These figures of the report equal those of the release run of 1.1 to the digits printed here: setup
+48.0 ps (``func_a``, SS), +312.2 ps in ``func_b`` and ``shift``; hold +23.0 ps at FF, +34.0 ps at
TT and +51.4 ps at SS in every mode; 148.75 mW in the workload at TT, 113.8 mW of it in the
macros; IR drop 0.93%; 162,020 cells in the logic netlist, 200,030 placed, 26,678 registers; cell
area 27,350.3 um2 on a die of 68,466.8 um2; 1,583,432 um of wire and 2,174,967 vias; mutants
96.7% and 90.0%; 77,609 unjudged DRC markers. The clock report equals the committed table (run
record *Clock tree of run 10*) row for row, and the sign-off held all 18 committed hand-off views
equal to the built ones.

Not run in this release: ``make hold_classes``, ``make switch_sim`` and ``make formal``, whose
inputs did not change; their readings stand from run 10 (run record *Sign-off runs of ECO 1*).
