Integration notes
=================

The modem top places four copies of ``pdcch``, one per aggregated downlink carrier. Each copy is
one flat hard block with its own clock switches, resets and supply pins, and it shares nothing
with the other copies. These notes give what the top must provide and what the block assumes at
its boundary. What is seen at the ports is in the interface document, and the clock switch and
reset design is in the specification (Clocks and resets).

The block's current layout is run 10, ECO 1 on the routed database of run 9 (Specification,
Releases). The ECO adds 381 cells and removes 55, and keeps every other cell's place, the pins,
the outline and the clock tree, so the pins, grid, clock tree and most figures below are those of
run 9, the layout of commit ce183dc, and of the fifth whole sign-off run on it (run record *Fifth
whole sign-off run*), unless a row names another source. The clock report of run 10 (run record
*Clock tree of run 10*) matches that of run 9 within 0.1 ps in every row, and the figures that
ECO 1 moves are given for run 10.

Pins
----

Signal pins sit on M4 on the east and west edges and on M5 on the north and south edges. Each pin
is 0.024 um wide and reaches 0.084 um into the die. The pin placer orders the bits of a bus along
the edge by the placement, not by index, so the top connects by name from the LEF. The core
sources and ``clk_scan`` enter within 8 um of the core centre and the rx sources above the middle
of the symbol-buffer band, straight above their switches (Specification, Floorplan), so the top
brings its clock wires to those points.

The table is written from the routed DEF by ``make pin_table`` (``PIN_DEF`` names the DEF). The
copy below is of run 9.

.. include:: pins.rst

Power
-----

The block's supply pins are its M7 straps, which run the full height of the die. VDD and VSS
alternate 0.864 um apart, and each net repeats every 10.8 um. M8 and M9 belong to the top and
carry nothing of the block. The LEF obstructs M1 to M7 over the whole die and nothing above, so
the top's horizontal M8 straps cross the block and drop V7 vias onto the M7 pins.

The grid below the pins, from the power grid script and the DEF's special nets of run 9:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Layer
     - Width (um)
     - Direction
     - Pitch (um)
     - First strap (um from the die's south or west edge)
   * - M1, M2
     - 0.018
     - horizontal
     - 0.54
     - Rails on every row, VSS at 4.050, VDD at 4.320
   * - M5
     - 0.120
     - vertical
     - 5.4, 2.7 over macros
     - VSS at 4.350, VDD at 4.542, and over every macro's M4 rails
   * - M6
     - 0.288
     - horizontal
     - 5.4
     - VSS at 4.550, VDD at 4.934
   * - M7
     - 0.544
     - vertical
     - 10.8
     - VSS at 5.050, VDD at 5.914 (supply pins)

The requirement of at most 3% static IR drop per rail is shared between the levels, because their
drops add. The block takes 1.5% from its M7 pins to the cells, and the top's grid must keep its
own drop, from its supply down to the block's M7 pins, within the other 1.5%. The sign-off's IR
check feeds each net over the block's M7 pins, so its figure is the block's share alone.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Share or limit
     - Run 9
   * - Static drop, VDD
     - 1.5%
     - 0.93% (6.5 mV at 0.70 V), at symbol-buffer macros
   * - Static drop, VSS
     - 1.5%
     - 0.83%
   * - Power in the workload at TT
     -
     - 148.7 mW, of which 113.8 mW in the macros (estimate, because the SRAMs' power is what
       their views state)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - Port
     - Clock
     - Frequency
     - Use
   * - ``clk_core_a``
     - ``core_a``
     - 1.0 GHz
     - Modem PLL, core clock in mode A
   * - ``clk_core_b``
     - ``core_b``
     - 500 MHz
     - Low-power PLL, core clock in mode B, asynchronous to ``core_a``
   * - ``clk_rx_a``
     - ``rx_a``
     - 245.76 MHz
     - FFT clock in mode A, asynchronous to the core clocks
   * - ``clk_rx_b``
     - ``rx_b``
     - 122.88 MHz
     - FFT clock in mode B
   * - ``clk_ring``
     - ``ring``
     - 50 MHz
     - Register ring, asynchronous to the others
   * - ``clk_scan``
     - ``scan``
     - 100 MHz
     - Scan shift only, with ``test_mode`` high. Held low in the functional modes.

The core and rx clocks are each switched inside the block by a glitch-free switch, selected by
``clk_core_sel`` and ``clk_rx_sel`` (0 for A, 1 for B). The top must keep two rules for each
switch:

- Both sources must run from power-up until the ack (``clk_core_ack``, ``clk_rx_ack``) equals the
  select, and for at least 10 cycles of the slower source (20 ns for core, 82 ns for rx). The
  switch's enable chains have no reset and can only be cleared by their own source's edges.
  After a switch away from a source, that source must keep running until the ack has moved. A
  stopped source holds the switch where it is.
- The ports of a switched domain close in that domain's switch window, which begins at least
  one rising edge of the old clock before the old clock stops and ends W = 8 cycles of the new
  clock after its first rising edge. ``sym_ready`` is already low at the old clock's last rising
  edge, and the first beat after the switch is taken at the (W + 1)-th rising edge of the new
  clock, counting its first edge as 1. A DCI word can still be taken at the old clock's last
  rising edge. ``dci_valid`` is low after it with its word kept and rises again at the (W + 1)-th
  edge, so the first word after the switch is taken at the (W + 2)-th edge at the earliest. The
  FFT and the PDSCH neighbor must close their own side of these ports in their own window with
  the same W, by holding ``sym_valid`` and ``dci_ready`` low. W in ns is given in the interface
  (Clock switches), and the time from select to ack in the specification (Switch timing).

The selects are asynchronous, and each copy of the block switches on its own. The ack is the
only indication that a switch has completed.

Resets
------

Each domain has one active-low reset pin (``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``). A reset
is asserted at once and released through a two-flop synchronizer on the domain's own switched
clock, so a domain leaves reset at the second rising edge after its pin rises. Its clock must run
for the release to happen. The top brings the block up in this order:

1. Start every source clock, and hold ``test_mode``, ``scan_en``, ``clk_scan`` and ``scan_in`` low.
2. Hold all three reset pins low while both acks come to equal their selects, and for at least
   20 ns (core) and 82 ns (rx).
3. Release the resets in any order. A domain that leaves reset first treats the others as in
   reset until their state has crossed, and no reset creates an event in another domain.
4. Keep ``ring_in`` idle across the ring node's release.
5. Write the configuration over the ring. The core applies it at the first slot boundary that
   finds no CORESET in the core, and raises no sleep request before the first boundary after its
   own reset.

A reset of one domain alone is allowed at any time, and its effect on every port is in
Interface, Resets. After ``test_mode`` has been high, all three domains must be reset, because a
change of ``test_mode`` can cut a clock phase short.

Port budgets
------------

The block was timed with these outside delays, counted from the mean clock arrival at the
block's registers in the domain of the port (see the next table). Every minimum delay is 0 ps.
Inputs were driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the clock pins), and every
output carried 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 17 17 16

   * - Ports
     - Delay
     - Clock
     - ``func_a``
     - ``func_b``
     - ``shift`` (``scan``)
   * - ``sym_data``, ``sym_valid``, ``sym_first``, ``sym_last``
     - input
     - rx
     - 45%, 1,831 ps
     - 45%, 3,662 ps
     - 30%, 3,000 ps
   * - ``sym_ready``
     - output
     - rx
     - 55%, 2,238 ps
     - 55%, 4,476 ps
     - 30%, 3,000 ps
   * - ``dci_data``, ``dci_valid``, ``sleep_req``, ``sleep_wake``
     - output
     - core
     - 55%, 550 ps
     - 55%, 1,100 ps
     - 30%, 3,000 ps
   * - ``dci_ready``
     - input
     - core
     - 45%, 450 ps
     - 45%, 900 ps
     - 30%, 3,000 ps
   * - ``ring_in``
     - input
     - ring
     - 50%, 10,000 ps
     - 50%, 10,000 ps
     - 30%, 3,000 ps
   * - ``ring_out``
     - output
     - ring
     - 50%, 10,000 ps
     - 50%, 10,000 ps
     - 30%, 3,000 ps
   * - ``scan_in``
     - input
     - scan
     - held low
     - held low
     - 30%, 3,000 ps
   * - ``scan_out``
     - output
     - core
     - 30%, 300 ps
     - 15%, 300 ps
     - 30%, 3,000 ps

The selects, resets, ``slot_toggle`` and ``slot_number`` are asynchronous inputs, and the acks are
asynchronous outputs. The block bounds its own delay from each of them to the first synchronizer
stage, or from the last register to the ack pin, without clock latency and with no hold check.
The bounds are 1,000 ps for ``clk_core_sel``, 4,069 ps for ``clk_rx_sel`` and 20,000 ps for
``rst_ring_n``. ``rst_core_n``, ``slot_toggle``, ``slot_number`` and ``clk_core_ack`` get one core
period of the mode, and ``rst_rx_n`` and ``clk_rx_ack`` one rx period (10,000 ps in ``shift``).
``slot_number`` must reach the pins no later than the change of ``slot_toggle`` (Interface, Slot
boundary). ``test_mode`` and ``scan_en`` are static in a mode.

The port budgets were timed against these mean clock arrivals at the registers, in ps from the
clock pin, from the sign-off's own extraction of run 9 in the release run. On run 8 the
registers on port paths lay within 11.8 ps of the mean in the functional modes
and 23.4 ps in ``shift``; that spread was not measured again on run 9.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - ``func_a``
     - ``core_a``
     - 285.0
     - 217.2
     - 182.7
   * - ``func_a``
     - ``rx_a``
     - 192.0
     - 144.3
     - 120.2
   * - ``func_b``
     - ``core_b``
     - 303.3
     - 230.6
     - 193.4
   * - ``func_b``
     - ``rx_b``
     - 206.9
     - 155.2
     - 128.8
   * - ``func_a``, ``func_b``
     - ``ring``
     - 138.4
     - 104.8
     - 87.0
   * - ``shift``
     - ``scan``
     - 296.0
     - 224.8
     - 188.2

Hold margin
-----------

A top's flat timing reads a block's inner hold paths 4 to 6 ps worse than the block's own timing.
The block therefore keeps at least +15 ps of hold slack at FF in every mode, beyond the 10 ps hold
uncertainty, and the flow repairs hold to +20 ps on extracted wires for it. ``make hold_margin``
fails when the whole sign-off run reads less than +15 ps at FF in any mode, and ``make signoff``
runs it. On run 10 the release run's timing reads +23.0 ps at FF in every mode, on its own
extraction, so a top that reads the block's inner hold 6 ps worse still has +17 ps (run record
*Sign-off runs of ECO 1*), and ``make hold_margin`` passes on that run's report.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Hold slack
     - SS
     - TT
     - FF
   * - Aim
     -
     -
     - +15 ps
   * - Run 9, every mode
     - +51.4 ps
     - +34.0 ps
     - +23.0 ps
   * - Run 8, every mode
     - +27.0 ps
     - +15.9 ps
     - +8.0 ps

Scan
----

The block has 16 scan chains, each inside one clock domain and stitched by location. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. Shift runs with ``test_mode`` and ``scan_en`` high on
``clk_scan`` at 100 MHz, which the switches and the ring mux pass to all three domains, and the
longest chain shifts in 18.45 us. The kit's scan flop has only an inverted output, so a chain of
odd length returns its pattern inverted. The reset synchronizers and the switches' enable chains
are in no chain. Only shift is timed, and no capture mode is defined.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Chains
     - Domain
     - Flops each
     - Pattern at ``scan_out``
   * - 0 to 12
     - core
     - 1,845
     - inverted
   * - 13
     - core
     - 1,833
     - inverted
   * - 14
     - ring
     - 644
     - as shifted in
   * - 15
     - rx
     - 177
     - inverted

The chains are those of the stitch report of runs 8 and 9, which share one placement. A new
placement can change the lengths.

Insertion delay and skew
------------------------

The core tree is built for at most 380 ps of insertion delay from the ``clk_core_a`` or
``clk_core_b`` pin, through the switch, to every flop and macro clock pin, in both functional
modes. The FFT and PDSCH neighbors balance their trees on this clock to the same figure. Skew is
held to 80 ps in every domain and mode.

The project's clock report (``make clock_report``) measures each layout as follows:

- The finished database is read with the parasitics that the finishing stage extracted, in one
  session per corner (SS and FF) with each mode as a scene, its constraints read as behind the
  tree and every clock propagated.
- A sink is every flop clock pin and every clock pin of a macro (14 in core, the 8 write clocks in
  rx). Clock gates are not sinks.
- A latency is the arrival at the sink less the clock's edge at its source pin, which is driven
  by ``BUFx4_ASAP7_75t_R``. It runs through the switch's output gate (or the ring mux), and a sink
  belongs to the domain whose gate its clock path passes.
- Early arrivals carry the 0.95 derate and late arrivals the 1.05 derate, on cells and wires.
- Insertion is the latest late arrival of the domain. Skew is the latest late arrival less the
  earliest early one, with the derates on the whole path and no credit for the common path.
- The 28 flops of the four switch enable chains run on the source clocks ahead of the switches
  and are left out. Any other sink without a clock, with an ideal clock or reached from two
  domains, and any clock net without parasitics, fails the report.

Run 9, in ps, earliest early to latest late arrival, and skew (table in run record *Clock tree of
run 9*). Without the derates, skew is at most 22.5 ps at SS and 29.9 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 20 10 20 10

   * - Mode
     - Domain
     - Clock
     - SS
     - SS skew
     - FF
     - FF skew
   * - ``func_a``
     - core
     - ``core_a``
     - 252.7 to 319.9
     - 67.2
     - 153.1 to 208.5
     - 55.4
   * - ``func_a``
     - rx
     - ``rx_a``
     - 177.4 to 210.4
     - 32.9
     - 110.6 to 130.9
     - 20.2
   * - ``func_b``
     - core
     - ``core_b``
     - 264.8 to 335.3
     - 70.5
     - 160.2 to 217.6
     - 57.4
   * - ``func_b``
     - rx
     - ``rx_b``
     - 188.6 to 223.8
     - 35.2
     - 116.6 to 138.5
     - 21.9
   * - ``func_a``, ``func_b``
     - ring
     - ``ring``
     - 125.5 to 152.0
     - 26.5
     - 78.6 to 95.8
     - 17.2
   * - ``shift``
     - core
     - ``scan``
     - 258.8 to 327.9
     - 69.1
     - 156.2 to 213.4
     - 57.2
   * - ``shift``
     - rx
     - ``scan``
     - 273.7 to 318.8
     - 45.1
     - 169.3 to 197.7
     - 28.5
   * - ``shift``
     - ring
     - ``scan``
     - 285.6 to 331.7
     - 46.1
     - 178.6 to 208.4
     - 29.8

The mean arrivals under Port budgets are the sign-off's, on its own extraction, and differ from
the clock report's means by up to 6 ps in the functional modes (5.8 ps for ``core_b`` at SS in
run 9).

Hand-off views
--------------

``make handoff`` gathers the views of one routed layout. The modes are ``func_a``, ``func_b`` and
``shift``. The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C). The kit's extraction rules
hold one process corner, so one SPEF serves both corners.

- The SDC of each mode is self-contained. It sources nothing, gives the port budgets as
  evaluated numbers against the mean clock arrivals, and carries every exception with its
  reason.
- Each timing model is written in a session with its corner alone, from the mode's SDC without
  ``set_driving_cell``, so that the clock port's driver is not counted into the arcs. The models
  leave out the exceptions that end at a port (the bounds on ``clk_core_ack`` and
  ``clk_rx_ack``), so those two outputs read tighter there than in the block's own timing.
- The clock latency views are SDC files of ``set_clock_latency`` on the copy's clock pins, with
  ``pdcch_instance`` set to the copy's hierarchical name. They serve the top's ideal clocks and
  its tree building. Once the top's clocks are propagated, the timing model's own clock arcs
  take their place.

The router's database of the finished layout, from which the DEF, the netlist and the SPEF are
written, is ``build/eco/route/2_finish.odb`` (``build/route/12_finish.odb`` for release 1.0).
``make handoff`` reads it and leaves it there. The list below is written by ``make handoff``. The
text views are also committed in ``handoff/`` (release 1.0's in ``handoff/release-1.0/``), and
each layout's sign-off holds them equal to the built ones.

.. include:: ../handoff/pdcch_views.rst

The clock latency of each clock, mode and corner, from the same views:

.. include:: ../handoff/latency/pdcch_latency.rst

Known limits and open items
---------------------------

- Release 1.0 is commit 78ef0b8, the layout of run 9, with the verdict ``SIGNOFF PASS`` of the
  whole sign-off run with the release bars. Release 1.1 is commit e7a68fb, ECO 1 on that layout
  (run 10), with the verdict ``SIGNOFF PASS`` of its whole sign-off run with the release bars.
  Release 1.2 is commit 188e50d, the same layout and views with a build whose ``make signoff``
  runs from a clean checkout, with the same verdict. Release 1.3 is commit 534350d, the same
  layout and views; its ``make signoff`` signs off both release 1.0's layout and ECO 1's, each
  with the verdict ``SIGNOFF PASS`` and the project's own checks passed (Specification,
  Releases).
- The global route of run 9 ends with two gcell edges one track over its reserve, at the lower
  corner of the west path-LLR column and in the decoder channel east of it (``signoff/pending``).
  The detailed route has no violation, and the block's boundary is not affected.
- Hold at FF is +23.0 ps in every mode in the sign-off's timing of run 10. A top whose flat
  timing reads the block's inner hold more than 8 ps worse than the block's own timing falls below
  the +15 ps aim, and a top that reads it more than 23 ps worse misses hold.
- The five ``start_slot`` registers that ECO 1 adds are on no scan chain.
- The SRAM macros have typical views only, so their timing is derated by 10% and every path
  through them, and their power, are estimates. The kit has no drawn layout for them, so the GDS
  keeps their LEF outline and pins.
- The DRC deck ran on 144 of the die's 720 windows and found no violation there. The other 576
  windows were not checked, and 77,609 markers (run 10) in 15 rules that stock blocks break too
  are not judged.
- The clock switch simulation of the routed netlist runs with the layout's delays at SS and FF,
  but no synchronizer goes metastable in it, so their settling is covered by the constraints'
  bounds alone. It meets one phase of each switch's sources per seed.
- The timing models leave out the exceptions that end at a port, so ``clk_core_ack`` and
  ``clk_rx_ack`` read tighter in them than in the block's own timing.
- Pin positions and chain lengths are those of runs 8 and 9, and both move with a new layout.
