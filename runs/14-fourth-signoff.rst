Fourth whole sign-off run
=========================

The whole sign-off ran alone on the routed layout of run 8, built by the flow of commit beda8b9
(``make signoff SIGNOFF_ROUTED_CORES=7 SIGNOFF_RECORD=--record``, on a checkout that differed
from beda8b9 only in documents and the clock report's table writer). It took 3 hours 21 minutes
and gave the verdict::

    SIGNOFF OPEN pdcch (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is the same as on run 7. Every check that judges the design passed, apart from
the cell count, which stays open in the pending list. The figures went to ``runs/signoff.csv``
for the record check of later runs.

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
     - All twelve bench runs, which took 44 s together on the loaded machine, over the guide of
       40 s. 100% of lines and 99.9% of branches with the four exclusions of the coverage record.
   * - mutants
     - pass
     - 29 of 30 over all modules and 18 of 20 in control logic, on the bench with the
       switch-duration and status checks. The survivors are mutants 7, 90 and 91, which the
       property checks of run record *Mutant survivors answered* show to be unobservable.
   * - gatesim
     - pass
     - Each of the twelve runs passes on the synthesis and the routed netlists, from three seeds
       and from all ones (24 items), with the bench's switch-duration and status checks.
   * - size
     - open
     - 161,580 cells, buffers and ties aside, against 150,000 (pending list).
   * - equiv, rtl
     - pass
     - With ``scan_en`` and ``test_mode`` at 0. In rtl, 816 of 82,944 compare points rest on
       20,000 random cycles, not on a proof.
   * - structure, crossings, placement, macros, grid, routing, lvs
     - pass
     - 17 of 17 crossing items, 0 router violations, and the layout matches the netlist.
   * - drc
     - pass
     - 0 violations in the 144 of the die's 720 windows that the check draws. 87,238 markers in 15
       rules that stock blocks break too are not judged (77,053 in 13 rules on run 7). The other
       576 windows were not checked.
   * - power, ir
     - pass
     - 148.2 mW in the workload at TT (147.5 mW on run 7), 0.93% static drop on VDD (6.5 mV) and
       0.83% on VSS, both at symbol-buffer macros, whose straps did not change. The SRAMs' power
       is what their views state, so both are estimates.
   * - corners, parasitics, slack, electrical
     - pass
     - Worst setup +42.6 ps (``func_a``, SS), +293.2 ps in ``func_b`` and ``shift``; worst hold
       +8.0 ps at FF in every mode. Paths through the SRAMs use their typical views, so they are
       estimates.
   * - clocks, sdc, constrained, exceptions
     - pass
     - 27, 34, 26 and 3 items. 165,891 timed endpoints, 50 exceptions covering 1,420.
   * - frozen, antenna, rebuilt, levels, faults
     - n/a
     - Nothing listed to judge, and the kit has no antenna rules.
   * - record
     - n/a
     - Run with ``--record`` after the layout changed, so the 16 figures were written to
       ``runs/signoff.csv`` and not compared. Setup moved from +44.9 to +42.6 ps, hold from +8.1
       to +8.0 ps, power from 147.5 to 148.2 mW and wire length from 1,574,120 to 1,579,090 um.

Pace
----

Seven jobs at a time kept the machine at up to 35 GB in use (34.6 GB at its peak, with a 4 GB
clock report beside it), against 47 GB. The timing audits of ``func_a`` and ``func_b`` started
after 100 minutes and that of ``shift`` after 140, and the shift audit set the end of the run.
Nothing ran beside it apart from the clock report of run 8 and the layout picture in its
first 20 minutes. At five jobs the third whole run had taken 5 hours 20 minutes.

Project checks
--------------

``make own_checks`` ran after the sign-off on the same layout, and every check passed:

- Clock report: core insertion 320.4 ps (``func_a``) and 335.2 ps (``func_b``) at SS against
  380 ps, skew 69.2 ps at most (core, ``func_b``, SS, derated) against 80 ps (run record *Clock
  tree of run 8*).
- Scan shift through all 16 chains of the routed netlist, and no control output unknown after
  reset in either functional mode.
- Floorplan, scan and threshold check: utilization 52.1%, 14 macros, SLVT 14,265 of 183,408
  cells (7.8%).
- IR share: 0.93% static drop against the block's 1.5%.
