Runs
====

Each row is one run of the flow on the whole block. Setup slack is the worst over the modes at
SS and hold the worst at FF, on the wires of the stage reached: estimates from placement up to
the clock tree (ideal clocks before it), from the global routes there, and extracted after
detailed routing. Hold is not repaired before the clock tree. Overflow is the global route's,
in tracks over its reserve. A record of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 12 8 10 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
   * - 1
     - before 6215630 (uncommitted RTL)
     - placement with repair
     - -633
     - not kept
     - not run
     - not kept
     - not run
     - 307.5 x 236.5
   * - 2
     - a098e36
     - placement with repair
     - +25.0
     - 0
     - not run
     - 0.098
     - not run
     - 289.1 x 222.5
   * - 3
     - 0432ee7 with the first clock tree script
     - clock tree
     - -438.6
     - -51.4
     - not repaired
     - not run
     - not run
     - 289.1 x 222.5
   * - 4
     - 223fde9
     - global route
     - +25.1
     - 0
     - +10.0
     - 323, then 88
     - not run
     - 289.1 x 222.5
   * - 5
     - c45ebf9
     - detailed route
     - +26.8 (global route)
     - 0
     - +10.0
     - 4
     - 1,701
     - 289.1 x 222.5
   * - 6
     - d629f84
     - routed ECO, fill, GDS, sign-off stopped
     - +38.8 (router's extraction)
     - 0
     - +9.4
     - 2
     - 3
     - 289.1 x 222.5
   * - 7
     - a65b093
     - routed ECO, fill, GDS, sign-off
     - +34.9 (router's extraction)
     - 0
     - +8.6
     - 1
     - 0
     - 289.1 x 222.5
   * - 8
     - beda8b9
     - routed ECO, fill, GDS, sign-off
     - +33.6 (router's extraction)
     - 0
     - +7.7
     - 1
     - 0
     - 289.1 x 222.5
   * - 9
     - ce183dc, rebuilt at 575c595
     - routed ECO, fill, GDS, sign-off with the release bars
     - +38.6 (router's extraction), +48.1 (sign-off)
     - 0
     - +23.9 (router's), +23.0 (sign-off)
     - 2
     - 0
     - 289.1 x 222.5
   * - 10
     - ECO 1 on run 9, de8a2cd; names escaped at 44da9a0, rebuilt at 906ec2b and 188e50d
     - functional ECO, fill, GDS, sign-off with the release bars
     - +39.2 (router's extraction), +48.0 (sign-off)
     - 0
     - +23.9 (router's), +23.0 (sign-off)
     - 2 (run 9's global route)
     - 0
     - 289.1 x 222.5

Records
-------

Each record is a page of its own in this folder, named here by its title.

- Run 1: the first synthesis and placement of the complete RTL (*Run 1: first placement of the
  complete RTL*).
- Run 2: the decoder after its timing and size rework (*Run 2: decoder rework*).
- The early sign-off run on the stitched placement of run 2 (*Early sign-off on the stitched
  placement*).
- The first mutant run (*First mutant run*).
- Coverage of the bench, and the cases that catch the mutant survivors (*Bench coverage*).
- Runs 3 and 4: the first clock tree and its repair (*First clock tree*).
- Runs 4 to 6: the first global and detailed routes (*First global and detailed routes*).
- Run 6: the first whole sign-off run, stopped before it finished, and the project's own checks
  (*First whole sign-off run*).
- Run 7: the spaced macro columns and the first route without violations (*Run 7: spaced macro
  columns and a clean route*).
- Run 7: the second whole sign-off run and the crossing entries (*Second whole sign-off run*).
- The answers to the five mutant survivors of the second whole run (*Mutant survivors
  answered*).
- Run 7: the third whole sign-off run, the first to give a verdict (*Third whole sign-off run*).
- Run 8: the macro straps on the core grid's lines, and the fourth attempt at the last gcell
  edge over the global route's reserve (*Run 8: macro straps on the core grid's lines*).
- Run 8: the fourth whole sign-off run (*Fourth whole sign-off run*).
- Run 9: hold repaired to a margin for the top, with the hold paths by class and the cost of the
  margin (*Run 9: a hold margin for the top*).
- Run 9: the layout rebuilt from an empty build folder, the record renewed, and the fifth whole
  sign-off run with the release bars (*Fifth whole sign-off run and release 1.0*).
- Run 10: ECO 1, the port gating and the CORESET slot register, on the routed database of
  release 1.0, with the tests that fail on release 1.0 (*Run 10: ECO 1 on the routed database of
  release 1.0*).
- Run 10: the sign-off runs of ECO 1, the equivalence and parasitics faults they found, the
  record renewed, and the whole run with the release bars from a clean checkout that released
  1.1 (*Sign-off runs of ECO 1*).
- Run 10 again: ``make signoff`` from a clean checkout, which builds the layout before it signs
  off, with the release bars, and the check that the ``Makefile`` names no undefined variable
  (*Release 1.2: the sign-off target from a clean checkout*).
- Runs 9 and 10 again: ``make signoff`` signs off both layouts whose figures the record keeps,
  each with its own committed hand-off views, with the release bars from a clean checkout
  (*Release 1.3: both layouts signed off by make signoff*).

The clock report's table of each routed layout from run 7 on is kept here as well (*Clock tree
of run 7*, *Clock tree of run 8*, *Clock tree of run 9*, *Clock tree of run 10*). Each leaves out
the 28 flops of the four switch enable chains, which run ahead of the switches. The report's
corner files list them.

The clock switch simulation's table of runs 9 and 10 is kept here too (*Clock switch simulation
of run 9*, *Clock switch simulation of run 10*), as ``make switch_sim`` wrote it, with the run
in its title.

The pictures are drawn by ``make pictures``: ``placed.png`` (cells by unit, macros, pins and the
M5 to M7 straps) and ``congestion.png`` (the global route's usage against capacity per gcell,
with the edges over the reserve marked) from the placement and global route that runs 9 and 10
share, and ``routed.png`` (signal wires by layer) from the DEF of run 10.
