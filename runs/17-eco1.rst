Run 10: ECO 1 on the routed database of release 1.0
===================================================

Release 1.0 had two defects in its RTL, found after the release.

- A CORESET whose first beat was counted in the core a few cycles before a slot boundary froze
  the old configuration set, because ``beats_pending`` made it busy, but the estimator took the
  slot number only when its gated clock started it one or two cycles later. A boundary seen in
  between gave the CORESET the old set and the new slot's number and DMRS, and the drop that
  should have caught the missing beats compared the live slot with that same new number, so it
  never fired. The CORESET was decoded and could raise ``sleep_req`` in a slot of which the block
  had seen nothing.
- The port outputs were gated with the raw reset pins. The port registers reset synchronously,
  so a reset pulse with no clock edge inside left them unchanged, and their old values showed
  again when the pin rose, while the synchronized reset still held the logic behind them.

Both are mended in ``eco/ports_slot.patch``. A ``start_slot`` register on the ungated core clock
follows ``slot_current`` while no beats are pending, so it holds the slot of the edge at which
the first beat made the CORESET busy. The estimator takes it for the CORESET's slot and its Gold
sequence, while its drop still compares with the live slot. Each port output is gated with both
the reset pin and the domain's synchronized reset, which the pin clears at once and which rises
at the second clock edge after the release. The RTL of release 1.0 stays frozen in ``rtl/``.

Tests
-----

Two checks of the top-level testbench join the ``dci_stall`` and ``resets`` runs through the
ECO's design file (``tests/cases/README.rst``). On the RTL of release 1.0 both fail::

    MISS slot race mode A, first beat 6 ns before the boundary to slot 7: STAT_VERDICT 00000202, sleep_req rises 1, expected 00000202 and 0 or 00000102 and 1
    MISS slot race core B, rx A, first beat 7 ns before the boundary to slot 2: STAT_VERDICT 00000202, sleep_req rises 1, ...
    MISS slot race mode B, first beat 11 ns before the boundary to slot 9: STAT_VERDICT 00000202, sleep_req rises 1, ...
    BENCH FAIL slot race: 9 of 25 CORESETs neither dropped nor decoded with the new set at 512113.300 ns (test dci_stall)

    MISS core reset pulse: DCI word 000006486b66e220000000000000000000000000 taken at 192821.370 ns, before the core reset ended
    MISS rx reset pulse: beat with sym_first 1 handed over at 199107.018 ns, before the rx reset ended
    MISS ring reset pulse: ring_out 4 at 211401.300 ns, before the ring reset ended
    BENCH FAIL 6 outputs or transfers seen inside reset pulses without a clock edge at 211993.300 ns (test resets)

On the patched copy both pass: the three race sweeps end with 5, 5 and 7 CORESETs dropped and 3,
3 and 2 decoded whole with the new set, and none of the four pulses lets an output or a transfer
through. The twelve runs of release 1.0's own design file pass on its RTL line for line as before.

The ECO
-------

The frozen layout was first rebuilt from an empty build folder (``make gds``, 28 minutes at eight
threads). Its hold buffer counts in each stage (16,806, 900 and 1,911) and its LEF abstract equal
those of run 9, so the start database is that of release 1.0.

Synthesis of the patched copy gave 157,366 cells against 161,958 for release 1.0, with the same
26,675 registers and the five new ones. The planner (``eco/plan_eco.py``) compared that netlist
with the netlist of the routed database before fill and found what the patch predicts: five new
registers, thirteen registers that read them (``coreset_slot`` and eight bits of the Gold
sequence's ``multiplier``) and eight changed output ports. It copied their logic, 103 cells, and
listed 55 cells of the old logic that drove nothing once the 21 pins were rewired.

The ECO stage (``eco/ports_slot.tcl``) placed each new cell at the mean place of its neighbours
and legalized the new cells alone, with every other cell locked, and routed the changed nets: the
detailed route went from 31 violations to none in three passes. On the router's extraction the
new nets first read setup at -78.4 ps in ``func_a`` at SS, from three slew violations on them,
and hold at -6.5 ps at FF on ``start_slot[2]``, whose data comes straight from ``slot_current``
on the same clock leaf. The flow's routed repair, with its margins of 5 ps for setup and 20 ps
for hold, mended both. Its hold pass also took every other endpoint below the margin on this
extraction up to it, with 276 hold buffers and 88 resized cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 9 (release 1.0)
     - Run 10 (ECO 1)
   * - Setup, ``func_a`` at SS (router's extraction)
     - +38.6 ps
     - +39.2 ps
   * - Hold at FF, every mode (router's extraction)
     - +23.9 ps
     - +23.9 ps
   * - Cells (with taps, fill aside)
     - 199,704
     - 200,030
   * - SLVT share
     - 13.7%
     - 13.6%
   * - Core insertion at SS, ``func_a`` / ``func_b``
     - 319.9 / 335.3 ps
     - 319.9 / 335.4 ps
   * - Largest skew (core, ``func_b``, SS, derated)
     - 70.5 ps
     - 70.6 ps
   * - Detailed route violations
     - 0
     - 0

The five new registers are not on a scan chain. They are plain flops, since the chains were
stitched at placement, so scan does not observe or control them.

A trial of the sign-off's frozen check against the start database counted 381 cells added, 55
removed, 86 resized, one moved and 881 nets rerouted, with ports, pin shapes, pin order and the
outline unchanged. Its configuration now lists the intended changes as exceptions. The ECO stage
and the finishing stage took 8 minutes together.
