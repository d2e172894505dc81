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

Records
-------

- Run 1: the first synthesis and placement of the complete RTL (record ``01-first-placement``).
- Run 2: the decoder after its timing and size rework (record ``02-decoder-rework``).
- The early sign-off run on the stitched placement of run 2 (record ``03-early-port-budgets``).
- The first mutant run (record ``04-mutants``).
- Coverage of the bench, and the cases that catch the mutant survivors (record ``05-coverage``).
- Runs 3 and 4: the first clock tree and its repair (record ``06-clock-tree``).
- Runs 4 to 6: the first global and detailed routes (record ``07-first-route``).
- Run 6: the first whole sign-off run, stopped before it finished, and the project's own checks
  (record ``08-first-signoff``).
