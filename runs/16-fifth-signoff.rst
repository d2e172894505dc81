Fifth whole sign-off run and release 1.0
========================================

The layout of run 9 was rebuilt from an empty build folder at commit 575c595 (``make gds
THREADS=8``, 58 minutes from synthesis to GDS), since the build of the run was lost with its
machine. Every stage's inputs had the same content sums as in run 9, and the rebuild gave the
same layout: the same hold buffer counts in each stage (16,806, 900 and 1,911), the same clock
report, hold classes, hand-off views and switch simulation tables, and byte-identical layout
pictures from its DEF and global route.

The whole sign-off run with the release bars then read this layout alone on the machine, at
commit 78ef0b8, and gave the verdict::

    SIGNOFF PASS pdcch: 30 passed; not applicable: frozen, antenna, levels, faults

It took 4 hours 12 minutes at seven jobs; the highest reading of memory in use during it was
27 GB. This is the first whole run in which every check passed, and the one that releases the
block as version 1.0.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Check
     - Result
     - Reading
   * - lock, rebuilt
     - pass
     - The locked limits equal the copy. All 18 committed hand-off views equal the rebuilt ones.
   * - size, goals
     - pass
     - 161,585 cells, buffers and ties aside, against 320,000 planned (at most 480,000). Die area
       68,466.8 um2 against the goal of 68,500.
   * - design, bench, coverage
     - pass
     - All twelve bench runs (40 s together); line and branch coverage with the four exclusions
       of the coverage record.
   * - mutants
     - pass
     - The survivors are mutants 7, 90 and 91, the same three that the property checks of run
       record *Mutant survivors answered* show to be unobservable.
   * - gatesim
     - pass
     - 24 runs on the synthesis and routed netlists.
   * - equiv, rtl
     - pass
     - With ``scan_en`` and ``test_mode`` at 0. In rtl, 810 of 82,944 compare points rest on
       20,000 random cycles, not on a proof.
   * - structure, crossings, placement, macros, grid
     - pass
     - 17 of 17 crossing items; taps at most 7.4 um from every cell.
   * - routing, lvs
     - pass
     - 0 opens of 206,020 signal nets, 0 shorts, 0 rule violations, nothing above M7; the layout
       matches the netlist (the kit has no LVS deck, so wires were traced to pins).
   * - drc
     - pass
     - 0 violations in the 144 of the die's 720 windows that the deck ran on; 77,585 markers in 15
       rules that stock blocks break too are not judged. The other 576 windows were not checked.
   * - power, ir
     - pass
     - 148.7 mW in the workload at TT, of which 113.8 mW in the macros. Static drop 0.93% on VDD
       (6.5 mV) and 0.83% on VSS, both at symbol-buffer macros. The SRAMs' power is what their
       views state, so both are estimates.
   * - corners, parasitics, slack, electrical
     - pass
     - Worst setup +48.1 ps (``func_a``, SS), +312.9 ps in ``func_b`` and ``shift``. Worst hold
       +23.0 ps at FF, +34.0 ps at TT and +51.4 ps at SS, the same in every mode. Paths through the
       SRAMs use their typical views, so they are estimates.
   * - clocks, sdc, constrained, exceptions
     - pass
     - 27, 34, 26 and 3 items. 165,891 timed endpoints, 50 exceptions covering 1,420.
   * - frozen, antenna, levels, faults
     - n/a
     - Nothing listed to judge, and the kit has no antenna rules.
   * - record
     - pass
     - All 18 figures within 2% of ``runs/signoff.csv`` (slack within 20 ps): hold moved from
       +8.0 ps (run 8) to +23.0 ps, setup from +42.6 to +48.1 ps, and wire length from 1,579,090
       to 1,581,445 um.

The hold margin for the top holds at sign-off: +23.0 ps at FF in every mode, so a top whose flat
timing reads the block's inner hold 4 to 6 ps worse keeps +17 ps or more, against the aim of
+15 ps.

Report excerpt
--------------

The check lines of the run's log, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      18 of 18 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 106 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        20 of 20 items passed, 178 s
    PASS  placement    4 of 4 items passed, 215 s
    PASS  structure    6 of 6 items passed, 224 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  coverage     35 of 35 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 753 s
    PASS  crossings    17 of 17 items passed, 971 s
    PASS  rtl          7 of 7 items passed, 7711 s
    PASS  lvs          7 of 7 items passed, 7826 s
    PASS  electrical   19 of 19 items passed, 8111 s
    PASS  parasitics   3 of 3 items passed, 8118 s
    PASS  slack        63 of 63 items passed, 8134 s
    PASS  corners      14 of 14 items passed, 8138 s
    PASS  macros       15 of 15 items passed, 9132 s
    PASS  gatesim      24 of 24 items passed, 9328 s
    PASS  power        7 of 7 items passed, 9424 s
    PASS  drc          3 of 3 items passed, 10320 s
    PASS  mutants      2 of 2 items passed, 10498 s
    PASS  ir           2 of 2 items passed, 13876 s
    PASS  constrained  26 of 26 items passed, 13925 s
    PASS  exceptions   3 of 3 items passed, 13925 s
    PASS  clocks       27 of 27 items passed, 13925 s
    PASS  sdc          34 of 34 items passed, 13927 s
    PASS  routing      6 of 6 items passed, 14976 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

Record and release
------------------

The placement and power checks ran first with ``--record`` (``signoff run signoff/pdcch.toml
--only placement,power --record``, 63 minutes, of which the power bench's activity run took
most), because the 16,019 hold buffers of run 9 moved the cell area from 25,930.7 to 27,323.4 um2
(+5.4%), beyond the record check's 2%. Power moved from 148.2 to 148.7 mW. Commit 78ef0b8 holds
the renewed ``runs/signoff.csv``. The whole run then ran alone with the release bars, which
compare every figure with that record and cannot record::

    signoff run signoff/pdcch.toml -j 7 --release --out build/signoff/full

The release bars found nothing open among the checks: the pending list's one row is the project's
own target of no global route overflow, which names no sign-off check.

Project checks
--------------

On the same layout and in this session, beside the record run:

- Clock report: core insertion 319.9 ps (``func_a``) and 335.3 ps (``func_b``) at SS against
  380 ps, skew 70.5 ps at most (core, ``func_b``, SS, derated, no common-path credit) against
  80 ps, all 18 rows passing (run record *Clock tree of run 9*).
- Hold classes: every class at least +23.93 ps at FF in every mode (scan chain +23.93, SRAM pins
  +27.34, ordinary logic +24.98; no crossing paths), 19,617 hold buffers.
- Scan shift through all 16 chains of the routed netlist, and no control output unknown after
  reset in either functional mode.
- Floorplan, scan and threshold check: 0 faults, utilization 52.1%, SLVT 27,264 of 199,704 cells.
- Clock switch simulation at SS and FF: PASS, the same table as run record *Clock switch
  simulation of run 9*.
- Hand-off views: ``make handoff`` read them back with 0 faults, and each committed view in
  ``handoff/`` equals the rebuilt one byte for byte.
- IR share: 0.93% static drop against the block's 1.5% (``make ir_share`` on the release run's
  report).
