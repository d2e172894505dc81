Sign-off runs of ECO 1
======================

Three runs of the sign-off read the layout of run 10 with ``signoff/pdcch_eco1.toml``, one at a
time and alone on the machine. None of them is a whole run that gives a verdict, so release 1.1 is
not signed off yet.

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

Not run on the ECO's layout: power, ir, sdc, constrained, exceptions and goals, and no whole run
has recorded the other figures of ``pdcch-eco1``. The gate-level, bench, coverage, mutant, DRC and crossing checks ran only on
the first build of the layout, whose netlist differs in the five register names. The clock switch
simulation and the hold classes were not run on run 10.
