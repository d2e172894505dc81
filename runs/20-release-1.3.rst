Release 1.3: both layouts signed off by make signoff
===================================================

Release 1.3 changes the ``Makefile`` and the committed views. Until release 1.2, ``make signoff``
signed off only ECO 1's layout with ``signoff/pdcch_eco1.toml``, so a clean run gave no sign-off
of ``pdcch``, release 1.0's configuration, whose figures ``runs/signoff.csv`` keeps beside those of
``pdcch-eco1``; and ``signoff/pdcch.toml`` compared release 1.0's built views with the committed
views of ECO 1. At release 1.1's commit, ``make signoff`` from a clean checkout also needed ``make
eco_layout eco_gds eco_logic`` before it, which release 1.2 mended.

At commit 534350d, ``LAYOUT`` (``eco1`` by default, or ``1.0``) selects the layout that the clock
report, the hand-off views, the gate-level simulations, the layout check, the IR share, the hold
margin and the sign-off read. ``make signoff`` builds both layouts and then runs ``make
signoff_layout`` for release 1.0's layout and then for ECO 1's. Release 1.0's committed views are
in ``handoff/release-1.0/``, which ``signoff/pdcch.toml`` compares with. ``make makefile_check``
and its CI step were taken out. No layout stage, limit or check changed.

Release 1.0's views
-------------------

Release 1.0's layout (run 9) was rebuilt from an empty build folder at the tree of commit 534350d,
and ``make clock_report handoff LAYOUT=1.0`` wrote its views. All 17 text views equal, byte for
byte, the copies committed at release 1.0 (commit 78ef0b8); the view table differs only in the
folder that it names for the committed copies. ``signoff run signoff/pdcch.toml --only rebuilt``
then passed 18 of 18 items, and the same check of ``signoff/pdcch_eco1.toml`` on ECO 1's rebuilt
views passed 18 of 18.

The release run
---------------

A fresh clone of commit 534350d, with its build folder a link to an empty folder, ran ``make
signoff SIGNOFF_RELEASE=--release`` at 8 layout threads and seven sign-off jobs, with nothing
built before it. The target exited with 0 after 5 hours 11 minutes (18,673 s):

.. list-table::
   :header-rows: 1
   :widths: 55 20

   * - Step
     - Time
   * - Synthesis, release 1.0's layout and GDS, ECO 1, its GDS and logic netlist
     - 40 min
   * - Release 1.0's layout: clock report and hand-off views
     - 11 min
   * - Release 1.0's layout: whole sign-off with the release bars (``signoff/pdcch.toml``)
     - 2 h 1 min
   * - Release 1.0's layout: scan shift, four-state reset, floorplan, IR share and hold margin
     - 1 min
   * - ECO 1's layout: clock report and hand-off views
     - 14 min
   * - ECO 1's layout: whole sign-off with the release bars (``signoff/pdcch_eco1.toml``)
     - 2 h 3 min
   * - ECO 1's layout: scan shift, four-state reset, floorplan, IR share and hold margin
     - 1 min

The clone's parent folder held no lock when the run started, so release 1.0's sign-off read the
lock as not applicable. A link to the folder that holds the lock was made beside the clone before
ECO 1's sign-off began, and that run compared it; ``signoff run signoff/pdcch.toml --only lock``
from the same clone, into a folder of its own, passed 3 of 3 items.

Release 1.0's layout
~~~~~~~~~~~~~~~~~~~~

The sign-off's last lines::

    PASS  routing      6 of 6 items passed, 7282 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``frozen`` check is not applicable because release 1.0's configuration freezes nothing. The
project's own checks after it::

    check_log: build/gate/1.0/scan_shift/run.log passed
    check_log: build/gate/1.0/reset/mode_a.log passed
    check_log: build/gate/1.0/reset/mode_b.log passed
    threshold mix: 27264 of 199704 cells SLVT, 13.7%
    check_floorplan: PASS, 0 faults
    ir share: PASS, static drop 0.93% of the supply, share 1.5%
    hold margin: PASS, func_a at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, func_b at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, shift at FF +23.0 ps, margin +15.0 ps

The report's figures: setup +48.1 ps (``func_a``, SS), +312.9 ps in ``func_b`` and ``shift``;
hold +23.0 ps at FF, +34.0 ps at TT and +51.4 ps at SS in every mode; 148.74 mW in the workload
at TT, 113.8 mW of it in the macros; IR drop 0.93%; 161,958 synthesized cells (161,585 without
buffers and ties), 199,704 placed, 26,673 registers; cell area 27,323.4 um2 on a die of
68,466.8 um2; 1,581,445 um of wire and 2,172,788 vias; mutants 96.7% and 90.0%; 77,585 unjudged
DRC markers. These are release 1.0's figures of the fifth whole sign-off run (run 9), and the
record check passed 18 of 18 items against them.

ECO 1's layout
~~~~~~~~~~~~~~

The sign-off's last lines::

    PASS  routing      6 of 6 items passed, 7351 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch-eco1: 31 passed; not applicable: antenna, levels, faults

Its lock check passed 2 of 2 items, its frozen check 7 of 7 and its rebuilt check 18 of 18. The
project's own checks after it::

    check_log: build/gate/eco1/scan_shift/run.log passed
    check_log: build/gate/eco1/reset/mode_a.log passed
    check_log: build/gate/eco1/reset/mode_b.log passed
    threshold mix: 27270 of 200030 cells SLVT, 13.6%
    check_floorplan: PASS, 0 faults
    ir share: PASS, static drop 0.93% of the supply, share 1.5%
    hold margin: PASS, func_a at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, func_b at FF +23.0 ps, margin +15.0 ps
    hold margin: PASS, shift at FF +23.0 ps, margin +15.0 ps

The target's last lines::

    make signoff: layout 1.0: pass
    make signoff: layout eco1: pass

The report's figures equal those of the release runs of 1.1 and 1.2: setup +48.0 ps (``func_a``,
SS), +312.2 ps in ``func_b`` and ``shift``; hold +23.0 ps at FF, +34.0 ps at TT and +51.4 ps at SS
in every mode; 148.75 mW in the workload at TT, 113.8 mW of it in the macros; IR drop 0.93%;
162,020 cells in the logic netlist (161,647 without buffers and ties), 200,030 placed, 26,678
registers; cell area 27,350.3 um2 on a die of 68,466.8 um2; 1,583,432 um of wire and 2,174,967
vias; mutants 96.7% and 90.0%; 77,609 unjudged DRC markers.

CI
--

``.ci/run`` of the tree committed as 534350d, with an empty home folder, passed in 739 s on the
machine of this release run.

Not run in this release: ``make hold_classes``, ``make switch_sim`` and ``make formal``, whose
inputs did not change; their readings stand from runs 9 and 10 (run records *Fifth whole sign-off
run and release 1.0* and *Sign-off runs of ECO 1*).
