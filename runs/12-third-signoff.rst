Third whole sign-off run
========================

The whole sign-off ran alone on the routed layout of run 7, built by the flow of commit a65b093
(``make signoff SIGNOFF_ROUTED_CORES=5 SIGNOFF_RECORD=--record``, checkout 8a069c5, which
differs from a65b093 only in documents). It took 5 hours 20 minutes and gave the verdict::

    SIGNOFF OPEN pdcch (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that judges the design passed, apart from the cell count, which stays open in the
pending list. The figures went to ``runs/signoff.csv`` for the record check of later runs.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Check
     - Result
     - Reading
   * - lock, design, bench, coverage, goals
     - pass
     - All twelve bench runs; 100% of lines and 99.9% of branches with the four exclusions of
       the coverage record. Verdict 28,594 cycles after the last subcarrier, a 512-bit
       candidate in 1,245 cycles, ``sleep_req`` 2 cycles after the last CRC result.
   * - mutants
     - pass
     - 27 of 30 over all modules and 18 of 20 in control logic, on the bench of this checkout
       (before the new checks of run record *Mutant survivors answered*).
   * - gatesim
     - pass
     - Each of the twelve runs passes on the synthesis and the routed netlists, from three seeds
       and from all ones (24 items).
   * - size
     - open
     - 161,580 cells, buffers and ties aside, against 150,000 (pending list).
   * - equiv, rtl
     - pass
     - With ``scan_en`` and ``test_mode`` at 0. In rtl, 813 of 82,944 compare points rest on
       random cycles, not on a proof, as in run record *Second whole sign-off run*.
   * - structure, crossings, placement, macros, grid, routing, lvs
     - pass
     - 17 of 17 crossing items, 0 router violations.
   * - drc
     - pass
     - 0 violations of the deck's 258 rules in the 144 of the die's 720 windows that the check
       draws, and the GDS holds every wire, via, pin and cell of the database. 77,053 markers
       in 13 rules that stock blocks break too are not judged. The other 576 windows were not
       checked.
   * - power, ir
     - pass
     - 147.5 mW in the workload (113.8 mW of it in the SRAMs), 0.93% static drop (6.5 mV).
   * - corners, parasitics, slack, electrical
     - pass
     - Worst setup +44.9 ps (``func_a``, SS), +268.9 ps in ``func_b`` and ``shift``; worst hold
       +8.1 ps at FF in every mode. Paths through the SRAMs use their typical views.
   * - clocks, sdc, constrained, exceptions
     - pass
     - 27, 34, 26 and 3 items. 165,891 timed endpoints, 50 exceptions covering 1,420.
   * - frozen, antenna, rebuilt, levels, faults, record
     - n/a
     - Nothing listed to judge. The record had no earlier figures to compare, and wrote them.

Pace
----

Five jobs at a time left the run's own process at about 17 GB and the machine at 16 to 25 GB
in use. The timing audits of ``func_a`` and ``func_b`` at SS took about 90 minutes each and
that of ``shift`` another 100, so the audits alone set the end of the run. The DRC windows got
one or two job slots while the netlist simulations ran, and 60 of 144 were done after four
hours. Nothing else ran beside the run except light simulations, the property checks of
``tb/formal`` and, in the last 20 minutes, the function half of CI in a separate checkout.

Project checks
--------------

``make own_checks`` ran after the sign-off on the same layout, and every check passed:

- Clock report: core insertion 333.1 ps (``func_a``) and 351.4 ps (``func_b``) at SS against
  380 ps, skew 71.5 ps at most (core, ``func_b``, SS, derated) against 80 ps.
- Scan shift through all 16 chains of the routed netlist, and no control output unknown after
  reset in either functional mode.
- Floorplan, scan and threshold check: utilization 52.1%, 14 macros, SLVT 19,366 of 183,385
  cells (10.6%).
- IR share: 0.93% static drop against the block's 1.5%, read from this run's report, so the
  pending row for it was removed.
