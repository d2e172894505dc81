Sign-off runs of ECO 1
======================

Five runs of the sign-off read the layout of run 10 with ``signoff/pdcch_eco1.toml``. The first
two whole runs were stopped on faults that the sections below describe, two partial runs on the
rebuilt layout renewed the record, and the last, a whole run with the release bars from a clean
checkout of commit e7a68fb, gave ``SIGNOFF PASS``. That commit is release 1.1.

First whole run: equivalence
----------------------------

The first whole run (``--record``) was stopped after 37 minutes, once its equivalence check had
failed::

    FAIL  equiv        5 of 6 items passed, 1797 s
            fail registers: 8 of 26679 registers' next states differ from the synthesised netlist:
            u_sequencer.u_recover.group_values[53], u_sequencer.u_recover.group_values[59], ...

The eight registers are bits 5 of lanes 8 to 15 of ``group_values`` in the rate-recovery stage,
which the ECO does not touch. Their RTL reads ``window_pair[6*(offset + lane) +: 6]``, a part
select that runs past the end of the 216-bit vector once ``offset + lane`` reaches 36. ``offset``
stays below 18 from reset, so those reads never happen, but a proof register by register starts
from every state. The patched RTL's own synthesis chose other values for them than the synthesis
of release 1.0, which the layout keeps, and both are true to the RTL.

The fix gives the check the netlist of release 1.1 that the layout was built to match: the same
planner and edit commands, applied to release 1.0's synthesis netlist (``make eco_logic``). The
rtl check still proves the layout against the patched RTL.

Second whole run: parasitics of the new registers
-------------------------------------------------

The second whole run (``--record``) passed 21 checks before it was stopped after 1 hour 52
minutes, with routing, power, ir, clocks, sdc, constrained, exceptions, goals and record not yet
finished:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Reading
   * - lock, rebuilt, design
     - pass
     - The locked limits, the 18 hand-off views of run 10, and the patched copy's design file.
   * - bench, coverage
     - pass
     - All twelve runs with the two new checks, and the coverage bars with the four exclusions.
   * - mutants
     - pass
     - Three survivors, 7, 90 and 91, the same three that the property checks of ``tb/formal``
       show unobservable.
   * - gatesim
     - pass
     - 24 of 24 runs on the ECO's logic netlist and on the final netlist.
   * - size, placement, structure, grid, macros
     - pass
     - The ECO's logic netlist is within the size ceiling.
   * - equiv, rtl
     - pass
     - Equivalence with the ECO's logic netlist in 536 s. Against the patched RTL, 395 of 82,959
       compare points rest on 20,000 random cycles.
   * - crossings, frozen
     - pass
     - 17 crossing entries. The frozen table allows the 56 placement and 5 clock tree changes of
       the ECO.
   * - lvs, drc
     - pass
     - DRC on 144 of 720 windows, with 77,609 markers in 15 rules that stock blocks break too not
       judged.
   * - slack, corners, electrical
     - pass
     - Without the wires of the 11 nets below, so the slack figures of this run do not count.
   * - parasitics
     - fail
     - 11 of 206,111 loaded nets have no or partial parasitics at SS, TT and FF: the clock leaf,
       data and output nets of the five ``start_slot`` registers.

The planner had created the new registers as ``start_slot[0]$_SDFFE_PP0P_``, while the database
keeps the brackets of every other flat name escaped (``u_verdict.slot_current\[0\]$_SDFFE_PP0P_``).
The netlist written from the DEF then read the name as a bit of a bus, and the extracted
parasitics did not attach to its pins. The planner now escapes the brackets, and the rebuilt
ECO layout's DEF differs from the first in these five names alone. The slack that this run passed
therefore left those 11 nets without their wires.

Checks on the rebuilt layout
----------------------------

A partial run (``--only parasitics,slack,clocks,electrical,equiv,rtl,frozen,routing,lvs
--record``) then read the rebuilt layout at commit 6f988f9. Before it, ``make clock_report`` and
``make handoff`` ran again on the rebuilt layout: the clock table and all 18 committed hand-off
views came out the same.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Reading
   * - parasitics
     - pass
     - Every loaded net carries parasitics at SS, TT and FF.
   * - slack
     - pass
     - 63 of 63 items. Setup +48.0 ps in ``func_a`` at SS and +312.2 ps in ``func_b`` and
       ``shift``. Hold +23.0 ps at FF in every mode and +51.4 ps at SS.
   * - equiv, rtl
     - pass
     - 423 s and 1,741 s. Against the patched RTL, 395 of 82,959 compare points rest on 20,000
       random cycles.
   * - routing, clocks
     - pass
     - No open, short or router violation; 4,524 s. Clocks 27 of 27 items.
   * - frozen, lvs, electrical
     - pass
     - The frozen table's exceptions cover the ECO's 56 placement and 5 clock tree changes.

The setup and hold figures are the worst slacks of the sign-off's own timing reports of each mode
and corner. Against run 9 in the release run of 1.0 (setup +48.1 ps, hold +23.0 ps) they moved by
0.1 ps.

The run renewed four figures of ``pdcch-eco1`` in ``runs/signoff.csv`` (setup 0.048037 ns, hold
0.022991 ns, period 1 ns, wire length 1,583,432 um), and ``make hold_margin`` on its report gave::

    hold margin: PASS, func_a at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, func_b at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, shift at FF +23.0 ps, margin +15.0 ps

Record of the ECO's other figures
---------------------------------

A second partial run (``--only bench,size,placement,power,sdc,constrained,exceptions,goals
--record -j 6``) read the same layout at commit 906ec2b and passed all eight checks in 95
minutes. The power check took 36 minutes, most of it the activity run of its bench; sdc,
constrained and exceptions, which wait for the timing and the audits of the three modes, ended
last. It wrote the 12 figures that the record
of ``pdcch-eco1`` still lacked (commit e7a68fb):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (run 9)
     - ECO 1 (run 10)
     - Change
   * - Cell area (um2)
     - 27,323.4
     - 27,350.3
     - +0.1%
   * - Power in the workload at TT (mW)
     - 148.739
     - 148.751
     - +0.01%
   * - Synthesized cells
     - 161,958
     - 162,020 (the ECO's logic netlist)
     - +62
   * - Timed endpoints
     - 165,891
     - 165,906
     - +15
   * - Exceptions, excepted endpoints, summed maximum delays (ns)
     - 50, 1,420, 45.207
     - 50, 1,420, 45.207
     - none
   * - Bench: verdict, 512-bit candidate, sleep latency (cycles)
     - 28,594, 1,245, 2
     - 28,594, 1,245, 2
     - none

The die and core areas are those of release 1.0. With the four figures of the run before, the
record holds the same 16 figures for ``pdcch-eco1`` as for ``pdcch``.

Rebuild from a clean checkout
-----------------------------

Beside that run, a fresh clone of commit 906ec2b with an empty build folder built release 1.0's
layout and ECO 1 on it (``make eco_layout eco_gds eco_logic``, eight threads, 30 minutes). The
ECO's DEF, the synthesis netlist and the ECO's logic netlist are byte for byte those of the
layout that the partial runs read. The GDS has the same 31,717,830 records; 304 of them differ,
all library and structure headers, in their date stamps alone.

Whole run with the release bars and release 1.1
-----------------------------------------------

After the record of commit e7a68fb, the clean clone was brought to that commit, which changes
only ``runs/signoff.csv`` and so rebuilt nothing, and ran the sign-off target with the release
bars alone on the machine::

    make signoff SIGNOFF_RELEASE=--release

It built the clock report and the hand-off views again (11 minutes), ran the whole sign-off at
seven jobs (2 hours 16 minutes; the highest reading of memory in use was 38.9 GB), and then the
project's own checks, and ended with exit status 0 at 2 hours 28 minutes. The verdict::

    SIGNOFF PASS pdcch-eco1: 31 passed; not applicable: antenna, levels, faults

Excerpt of the run's check lines (notes left out)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      18 of 18 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  structure    6 of 6 items passed, 147 s
    PASS  bench        20 of 20 items passed, 158 s
    PASS  design       14 of 14 items passed, 221 s
    PASS  frozen       7 of 7 items passed, 611 s
    PASS  coverage     35 of 35 items passed, 697 s
    PASS  equiv        6 of 6 items passed, 1094 s
    PASS  power        7 of 7 items passed, 2828 s
    PASS  crossings    17 of 17 items passed, 3448 s
    PASS  macros       15 of 15 items passed, 3496 s
    PASS  ir           2 of 2 items passed, 3680 s
    PASS  lvs          7 of 7 items passed, 3770 s
    PASS  electrical   19 of 19 items passed, 3885 s
    PASS  parasitics   3 of 3 items passed, 3889 s
    PASS  slack        63 of 63 items passed, 3903 s
    PASS  corners      14 of 14 items passed, 3905 s
    PASS  rtl          7 of 7 items passed, 3957 s
    PASS  gatesim      24 of 24 items passed, 4539 s
    PASS  drc          3 of 3 items passed, 4897 s
    PASS  mutants      2 of 2 items passed, 5020 s
    PASS  routing      6 of 6 items passed, 6970 s
    PASS  constrained  26 of 26 items passed, 8154 s
    PASS  clocks       27 of 27 items passed, 8154 s
    PASS  exceptions   3 of 3 items passed, 8154 s
    PASS  sdc          34 of 34 items passed, 8155 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

Figures of the run, all equal to the record within its 2%:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Reading
   * - Setup slack
     - +48.0 ps in ``func_a`` at SS; +312.2 ps in ``func_b`` and ``shift`` at SS
   * - Hold slack
     - +23.0 ps at FF in every mode; +34.0 ps at TT and +51.4 ps at SS
   * - Static IR drop
     - 0.93% on VDD (6.51 mV), 0.83% on VSS (5.83 mV), both at symbol-buffer macros
   * - Power in the workload at TT
     - 148.75 mW, of which 113.82 mW in the macros and 2.19 mW leakage
   * - Cells
     - 200,030 placed; 162,020 in the ECO's logic netlist, 26,678 registers
   * - Areas
     - die 68,466.8 um2 (297.06 x 230.48 um), cell area 27,350.3 um2
   * - Wire length, vias
     - 1,583,432 um, 2,174,967 vias; 0 router and 0 judged DRC violations
   * - Bench
     - verdict 28,594 cycles, 512-bit candidate 1,245, last CRC result to ``sleep_req`` 2
   * - Mutants, coverage
     - 96.7% of all drawn mutants and 90.0% of the control mutants caught (survivors 7, 90, 91);
       lines 100%, branches 99.9%

The notes of the run are those of the runs before it: the SRAMs' typical views make paths
through them, their power and the drop estimates; DRC ran on 144 of 720 windows with 77,609
markers in 15 rules that stock blocks break too not judged; in the rtl check 395 of 82,959
compare points rest on 20,000 random cycles; equiv and rtl compare with ``scan_en`` and
``test_mode`` at 0.

The project's own checks after it, in the same target, passed on the routed netlist and report:

- Scan shift: 16 chains of 26,639 flops, no mismatch. The five ``start_slot`` registers are on
  no chain.
- Four-state reset in modes A and B: no unknown and no output high inside a reset on any of the
  ten outputs.
- Floorplan, macros and threshold mix: 0 faults, 27,270 of 200,030 cells SLVT (13.6%).
- IR share: 0.93% of the supply, within the block's 1.5%.
- Hold margin::

      hold margin: PASS, func_a at FF +23.0 ps, margin +15.0 ps
      hold margin: PASS, func_b at FF +23.0 ps, margin +15.0 ps
      hold margin: PASS, shift at FF +23.0 ps, margin +15.0 ps

The clock report that the target built again equals the committed table (run record *Clock tree
of run 10*) row for row, and the rebuilt check held all 18 committed hand-off views equal to the
built ones.

After the target, ``make hold_classes`` ran in the same clone on the routed layout at FF with the
router's extraction. Every class is above +23 ps in every mode: scan chain +23.93 ps, SRAM
macro pins +28.87 ps, ordinary logic +24.98 ps, and no crossing paths; no endpoint is under
+20 ps, and 7,384 are under +30 ps. The netlist holds 19,886 hold buffers (16,865 BUFx2 and 3,021
BUFx4).

``make switch_sim`` then simulated both clock switches on the routed netlist of run 10 with the
layout's delays at SS and FF: PASS at both corners, with the phases, bounds, word and DCI counts
of run 9, and 21 late timing checks at synchronizers (20 on run 9) and none elsewhere (run record
*Clock switch simulation of run 10*).
