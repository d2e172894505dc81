Second whole sign-off run
=========================

The whole sign-off ran on the routed layout of run 7, built by the flow of commit a65b093 (``make
signoff SIGNOFF_ROUTED_CORES=5 SIGNOFF_RECORD=--record``). With five jobs at a time the run's own
process held 17 GB and each timing session 3 to 5 GB, and up to 29 of the machine's 47 GB were in
use. The crossings were listed before it, and each scheme was checked against the RTL: reset for
the three reset pins and the synchronized resets read by other domains, synchronizer for the slot
toggle, the switches' tokens and acknowledge, the Gray beat count and the ring and core handshake
toggles, qualified for the data held behind those toggles, and a reasoned ``other`` for the hold
window of each switch and the scan outputs.

The run gave no verdict. After 2 hours 55 minutes it was killed by the kernel's out-of-memory
handler, when a second run (``--only mutants,routing,goals -j 6``) was started beside it to use
idle cores, and the two together needed more than 47 GB. It wrote no report and no
``runs/signoff.csv``. Every check it had finished passed, apart from size, which is open as
before. Of the checks it had not finished, drc passed in a run of its own on the same GDS, and
mutants, routing and goals ran in the second run (below). The netlist simulations had passed 85
of their 96 runs, with none failed, when the run was killed. Clocks, sdc, constrained,
exceptions and record did not finish, and levels and faults have nothing to judge in this
configuration but were not reached either. A whole run must run alone on this machine.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Reading
   * - lock, design, bench, coverage
     - pass
     - All twelve bench runs pass on the RTL; coverage as in the coverage record, with its four
       exclusions.
   * - size
     - open
     - 161,580 cells, buffers and ties aside, against 150,000; in the pending list
   * - structure, placement, grid, macros
     - pass
     -
   * - crossings
     - pass
     - All 17 items; the two ``other`` entries are printed as not verified, and Gray coding and
       the data's stability are left to the bench.
   * - equiv, rtl
     - pass
     - Compared with ``scan_en`` and ``test_mode`` at 0. In rtl, 813 of 82,944 compare points
       (bits of the decoder's decided-bit registers) rest on 20,000 random cycles, not on a
       proof.
   * - lvs
     - pass
     - The GDS's metal and vias traced to every pin, the SRAMs as black boxes by their LEF pins.
       The kit has no LVS deck, so no device was extracted.
   * - corners, parasitics, slack
     - pass
     - Every mode at SS, TT and FF on the run's own extraction (one set of RC rules for the slow
       and fast corners). Worst setup +44.9 ps (``func_a``, SS), worst hold +8.1 ps (every
       mode, FF). Paths through the SRAMs use their typical views.
   * - electrical
     - pass
     - No slew or capacitance violation; neither Liberty nor the SDC limits fanout.
   * - power, ir
     - pass
     - Static drop 0.93% on VDD and 0.83% on VSS, fed over the 81 M7 pin shapes of each net.
       The activity comes from a run without cell delays, so glitch power is left out, and the
       SRAMs' power is what their Liberty and the specification's figures state.
   * - drc
     - pass (own run)
     - ``signoff run --only drc -j 8`` on the same GDS: the flow's KLayout deck on 144 of the
       die's 720 windows of 10 um, with the SRAMs as black boxes. 77,053 markers lie in the 13
       rules that stock blocks break too, which are not judged. The deck also wrote markers of a
       few other rules (gate cut, M4 and M5 width, M2 and M3 area), which the check did not
       count; in the windows that were read, they sit on the lines where the windows are cut.
   * - gatesim
     - not finished
     - 85 of 96 runs passed (47 of 48 on the synthesis netlist, 38 of 48 on the routed one),
       none failed; the rest were stopped with the run.
   * - routing, mutants
     - pass (second run)
     - No routing fault; nets with a non-default rule were held to the LEF's spacing. The bench
       catches 27 of 30 mutants over all modules and 18 of 20 control mutants. The five
       survivors are listed below and stay open.
   * - goals
     - error (second run)
     - The goals read the bench's cycle counts, which only a run with the bench check measures,
       and the second run had none. The killed run had passed the bench but had not reached
       the goals.
   * - clocks, sdc, constrained, exceptions, record, levels, faults
     - not finished
     - stopped with the run; the audit sessions of ``func_a`` and ``func_b`` at SS were still
       running. A third run of clocks, sdc, constrained, exceptions, bench and goals, alone on
       the machine, was stopped after 30 minutes, in its timing sessions, to end this pass
       between runs; its bench passed again (20 of 20).
   * - antenna, frozen, rebuilt
     - N/A
     - The kit has no antenna rules; nothing is frozen or rebuilt.

::

    OPEN  size         1 of 2 items passed, 101 s
            fail cells: 1.6158e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    PASS  crossings    17 of 17 items passed, 765 s
            note: listed with a reason, and not verified: other/u_clock_reset.u_core_switch.chain_a_enable,
                  other/u_clock_reset.u_rx_switch.u_ack_sync.stage2
    PASS  rtl          7 of 7 items passed, 5364 s
            note: not a full proof: 813 of 82944 compare points rest on 20000 random cycles
    PASS  slack        63 of 63 items passed, 6578 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeregfile_128x64 are estimates
    PASS  ir           2 of 2 items passed, 8756 s
            note: static, with ideal supplies: VDD over its 81 pin shapes on M7; VSS over its 81 pin shapes on M7
    Killed

    (own run of the deck)
    PASS  drc          3 of 3 items passed, 1817 s
            note: the deck ran on 144 of the die's 720 windows; --seed draws others
            note: 77053 markers lie in 13 rules that stock blocks break too, and are not judged

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Result
     - Reading
   * - Clock report (``make clock_report``)
     - pass
     - Core insertion 333.1 ps in ``func_a`` and 351.4 ps in ``func_b`` at SS, 211.2 and
       221.6 ps at FF, against 380 ps. Skew at most 71.5 ps (core, ``func_b``, SS) with derates
       and no common-path credit, 22.0 ps without derates, against 80 ps.
   * - Scan shift (``make scan_shift_sim``)
     - pass
     - All 16 chains of the routed netlist flush with the lengths and polarities of the stitch
       report.
   * - Four-state reset (``make reset_sim``)
     - pass
     - No control output unknown after reset in either mode.
   * - Floorplan, scan and threshold (``make layout_check``)
     - pass
     - Utilization 52.1% at the floorplan, 14 macros legal, 16 chains each in one domain, SLVT
       10.6% of 183,385 cells.
   * - IR share (``make ir_share``)
     - fail (could not run)
     - It reads the whole run's ``ir_drop_pct`` from the run's report, which the killed run did
       not write. The run's log gives 0.93% on VDD and 0.83% on VSS, under the 1.5% share.

Mutant survivors
----------------

Each needs a better test, and none is caught yet:

- ``rtl/polar_sorter.sv`` line 54, ``valid[j/2]`` stuck at 1 in the sorter's beats (all modules)
- ``rtl/ring_node.sv`` line 296, the status capture condition stuck at 1 (all modules)
- ``rtl/clock_switch.sv`` line 57, ``owner_a`` of the rx switch stuck at 1 in chain A's enable
  (all modules)
- ``rtl/dci_queue.sv`` line 118, the clear of a queue entry stuck at 0 (control)
- ``rtl/polar_decoder.sv`` line 714, the run-and-first-step term of the path write enable stuck
  at 1 (control)

Pace
----

The run's timing took most of its first two hours, and the gate-level bench runs (twelve tests from
four starts on each of two netlists, 5 to 15 minutes each) most of the rest. The DRC deck runs one
window of 10 um per job, about a minute alone, but it got one job slot at a time beside the other
checks and had checked 53 of its 144 windows when the run was killed. A second run of the deck
alone (``signoff run --only drc -j 8``) checked all 144 windows in 30 minutes.