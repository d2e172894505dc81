Manus-PDCCH specification
=========================

Manus-PDCCH decides in every slot whether the UE was scheduled on one downlink carrier. It takes the
CORESET's subcarriers from the FFT for two receive antennas, estimates the channel from the PDCCH
DMRS, blind-decodes up to 36 polar-coded candidates with a CRC-aided list-8 decoder, and sends every
DCI that carries one of the UE's two RNTIs. When no candidate of the slot carries one, it asks the
receive chain to sleep until shortly before the next slot. The modem carries four copies, one per
aggregated carrier.

The block is one flat level, ``pdcch``, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with 14 SRAM macros. Ports, registers and the rules that are visible at them are in the
interface document. This document gives the design behind them.

Data flow
---------

Data moves west to east through five units on three clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``sym_ingress``
     - rx
     - Accepts 128-bit beats, writes them to the symbol buffer, publishes a Gray-coded beat count
       to the core, and waits for the buffer release toggle before the next CORESET.
   * - ``symbol_buffer``
     - rx, core
     - Eight 128 x 64 two-clock register files, four banks of two (antenna 0 and antenna 1
       halves), 512 beats, of which a 36-RB, two-symbol CORESET uses 432.
   * - ``dmrs_estimator``
     - core
     - Gold sequence per symbol, pilot correlation, average per REG bundle, two-antenna combining,
       QPSK soft bits into the LLR buffer.
   * - ``llr_buffer``
     - core
     - Two 128 x 64 single-port SRAMs, even and odd words, so that the sequencer reads two words a
       cycle.
   * - ``cand_sequencer``
     - core
     - Search-space hashing, CCE-to-REG de-interleaving, descrambling, rate recovery, frozen set,
       and the candidate hand-over to the decoder while the previous candidate decodes.
   * - ``polar_decoder``
     - core
     - List-8 successive-cancellation decoding with 16 processing elements per path, path-LLR
       store in four 64 x 256 SRAMs, per-path CRC-24 with the RNTI mask.
   * - ``verdict_unit``
     - core
     - DCI queue and port, slot timer in nanoseconds, sleep and wake requests.
   * - ``ring_node``
     - ring
     - Ring framing, configuration and status registers, transfer to and from the core.
   * - ``clock_reset``
     - all
     - Two glitch-free clock switches, the ring test mux, reset synchronizers.

Symbols arrive at 491.52 M subcarriers a second in mode A and 245.76 M in mode B. In both modes
that is about one beat every four core cycles, so the estimator keeps pace with the stream and
decoding starts a few tens of cycles after the last beat. A CORESET has at most 36 RBs and two
symbols, that is 72 REGs or 12 CCEs, so aggregation level 16 never occurs and the largest candidate
carries 864 coded bits. Candidates of a slot run back to back, and the sequencer prepares the next
one while the decoder works. The decoder never waits on ``dci_ready``, because a CORESET is decoded
only when the DCI queue has room for a full slot.

.. include:: frontend.rst
   :start-line: 0

.. include:: sequencer.rst
   :start-line: 0

.. include:: decoder.rst
   :start-line: 0

.. include:: clocking.rst
   :start-line: 0

Size
----

The size is counted bottom-up per unit from synthesis at 1.0 GHz with the slow-corner library.
The decoder figure is from a synthesis of the decoder alone after its rework. The other units are
from the first synthesis of the block with its units kept apart. A flat synthesis of the whole
block at the same commit gave 161,972 cells and 26,673 registers.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Unit
     - Cells
     - Registers
     - Largest parts
   * - ``polar_decoder``
     - 114,862
     - 15,731
     - 128 PEs, codeword blocks and their pointers, register arrays, channel-LLR buffer
   * - ``cand_sequencer``
     - 24,162
     - 5,332
     - staging copy of the channel rows (3,072 flops), mask walk
   * - ``verdict_unit``
     - 9,990
     - 2,913
     - DCI queue of 16 x 160 bits
   * - ``dmrs_estimator``
     - 7,230
     - 1,091
     - eight 12 x 12 multipliers
   * - ``ring_node``
     - 3,593
     - 1,107
     - held configuration and status sets
   * - ``symbol_buffer``, ``sym_ingress``, ``llr_buffer``, top
     - 1,901
     - 521
     - macro wrappers and read registers
   * - Total
     - about 161,700
     - about 26,700
     -

The requirements' estimate of about 50,000 placed instances does not hold. The decoder's state
alone is about 15,700 flops, and its path-copy selects, processing elements and register-array
selects come to about 100,000 cells at P = 16. The planned size is therefore corrected to about
160,000 synthesized cells, and nothing was padded or cut. The locked ceiling is 320,000 cells,
twice the corrected size. The sign-off of run 9 counts 161,585 cells, buffers and ties aside.

Processing elements per path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P, the number of processing elements per list path, moves the size more than any other choice.
The requirements accept 12 to 32. The block takes the smallest P, which brings it nearest its
planned size, for which the decoder keeps 5% of both cycle budgets. A 512-bit candidate may
therefore take at most 1,425 of its 1,500 cycles, and the decoding of a worst slot at most 30,400
of the 32,000 cycles to the verdict. P = 12 and P = 14 were checked against the model's schedule.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 14 14 14 12 12

   * - P
     - 512-bit candidate (cycles)
     - Left of 1,500
     - Worst slot (cycles)
     - Left of 32,000
     - Cells, estimated
     - Cells saved
     - Both margins held
   * - 12
     - 1,453
     - 3.1%
     - 32,048
     - over by 0.2%
     - 156,900
     - 4,680
     - no
   * - 14
     - 1,411
     - 5.9%
     - 31,512
     - 1.5%
     - 159,240
     - 2,340
     - no
   * - 16
     - 1,245
     - 17.0%
     - 28,840
     - 9.9%
     - 161,580
     - 0
     - yes

The figures are obtained as follows:

- The cycle counts come from the schedule of the reference model, for every K from 36 to 164 at
  aggregation levels 1 to 8, taking the worst K of each mother code length. The worst slot is
  8, 12 and 16 candidates of 512, 256 and 128 bits, as in the decoder's schedule. At P = 16 the
  counts are the model's own.
- For P below 16, every step that moves lane words takes one group per P LLRs of its child
  instead of one per 16. A group costs one cycle in a root step and three in a store step (two
  reads and a write), and the parent of 32 needs two more cycles for its second group. Register
  steps use at most eight elements and do not change. Arrays are taken as padded to whole groups,
  so the counts for P = 12 and 14 are the least that such a decoder can reach.
- A synthesis of the block with ``polar_pe`` kept as a unit gives 128 processing elements of 132
  to 163 cells, 146.3 on average. The saving is (16 - P) x 8 x 146.3 cells, taken from the
  161,580 of run 8. It leaves out the operand selects and the store's lane logic, which would
  shrink as well but must be rebuilt for a new lane word.

``python3 pe_schedule.py`` in ``model/`` prints the table, with ``--units`` and ``--cells`` for the
cell columns.

Neither P = 12 nor P = 14 keeps both margins. P = 14 holds the candidate margin but leaves 1.5%
of the slot, and P = 12 misses the slot budget itself. Either would save at most 3% of the
block. The RTL stays frozen at P = 16, and no area-recovery job is recorded for a smaller P.

A P below 16 would also need a new lane word. Each path owns a 128-bit lane of exactly 16 LLRs in
the 1,024-bit word of the path-LLR store, two lanes per macro, and ``polar_decoder`` rejects any
other ``PE_COUNT`` at elaboration. A lane of P LLRs (96 bits at P = 12, 112 at P = 14) changes
the store word and its address map, the lane crossbar and its selects, the channel-LLR rows of 16
LLRs that the sequencer copies in, and the penalty sum of a 16-bit repetition node, which then
spans two groups.

Floorplan
---------

The outline is sized from the synthesized cell area, the area the scan flops add when they are
swapped in, and the 9,194 um2 of macros, at 52% utilization in a 1.3 to 1 rectangle. For the
161,972-cell netlist that gives a core of 289.06 x 222.48 um inside a 4 um margin.

- West band: the ingress channel (20 um) next to the symbol pins, then the symbol buffer as two
  columns of four register files, antenna 0 halves in the west column, pins facing east (MY).
- Centre-west: the estimator channel, then the two LLR buffers stacked with pins facing east
  towards the sequencer.
- Centre-east: the sequencer channel, then the four path-LLR macros as two columns of two. The west
  column faces east (MY) and the east column faces west (R0), so both face the central channel
  that holds the lane crossbar, the processing elements, the sorter and the CRC.
- East band: the verdict unit and the DCI output registers next to the east pins.

The width left beside the macros is shared out by the logic each channel holds: a quarter for the
estimator, a fifth for the sequencer, 35% for the decoder's channel and a fifth for the east band.
No channel is narrower than 18 um, so the rows beside a macro's 2 um keep-out stay at 14 um or
more and get taps. Every column is centred on the core's height and starts on the 48 nm pitch of
the M4 tracks, because the macros' pins are M4 shapes on that pitch and the detailed router reaches
them only on a track. Pins are on M4 and M5: the symbol port on the west edge, DCI, sleep and slot
pins on the east, clocks, resets and the ring on the north, and the test pins on the south. The
core sources and the scan clock enter within 8 um of the core centre and the rx sources above the
middle of the west band, straight above their switches.

Stacked macros never abut, because the wire into a pin just above the joint breaks M4 spacing to
the obstruction of the macro below. The symbol-buffer columns leave 0.48 um between macros. The LLR
and path-LLR columns leave 3.84 um, just under their two keep-outs, so that no row fits in the gap.
It serves as a channel on M2 and M4 for the wires between the sequencer and the decoder, which
otherwise cross the columns on M6 alone.

Each path-LLR macro brings over 500 pins to its inner edge. A soft placement blockage 4 um deep in
front of each column's pin edge, reaching 5 um past the column at both ends, keeps global placement
out of the strip where those pins' wires leave, while legalization and hold repair may still use it.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps with M5 over every macro, and M7 straps as the
block's supply pins. Nothing is routed above M7. The strap pitch is derived for the path-LLR
cluster, which draws 36 mW in 6,224 um2, about 2.7 times the block's mean density. The static drop
over that cluster has not been measured yet.

Clock trees
-----------

The core switch and both root clock gates stand at the core centre, the rx switch in the middle of
the west band and the ring mux under the ring pins. The switch gates, the ring mux and the root
clock gates are the strongest SLVT forms of their cells (``AO222x2``, ``AO22x2``, ``ICGx4``). Each
source clock runs from its pin straight down to its switch on M6 and M7. Behind the switch the tree
uses SLVT buffers from x4 to x24, with clusters of at most 24 sinks within 40 um, a slew aim of
70 ps at SS and a skew aim of 50 ps, and its trunk on M5 to M7 with a non-default rule on the upper
levels. The 14 macro clock pins hang on the register tree of their domain.

The tree builder treats the switches' enable-chain flops as sinks of the source clocks and balances
them against the domain. They belong to no domain, so after the tree each of them goes back to the
source net at its switch gate's input, and the delay buffers left without a load are removed.

Behind the tree the constraints are read again, so that the port budgets count from the mean clock
arrival, and setup is repaired at SS and hold at FF in all three modes on the one tree, with 10 ps
kept in hand for the step from estimated to extracted wires. The project's clock report gives the
insertion delay and skew of every layout per mode, corner and domain (``make clock_report``).

Scan
----

After the floorplan the 26,639 functional flops are swapped to mux-D scan flops. After global
placement they are stitched by location into 16 chains, each inside one clock domain: 14 core
chains of about 1,845 flops, one ring chain of 644 and one rx chain of 177. A chain of 1,845 flops
shifts in 18.5 us at 100 MHz. The reset synchronizers and the switches' enable chains stay out of
the chains. Every scan flop inverts its data in shift, because the kit's scan flop has only an
inverted output, so a pattern arrives inverted after an odd number of flops.

Routing
-------

Signals route on M2 to M7 and clock trunks on M5 to M7; nothing is drawn above M7. The global route
keeps a quarter of the M2 to M4 tracks for pin access and vias and a tenth of M5 to M7, whose
straps already take 7% of M6 and M7. The route is accepted when every gcell edge that still exceeds
the reserve does so by one track and has free tracks left, by the router's own count. After the
global route, setup and hold are repaired again on the routes' wire estimates. Hold is repaired at
FF in every mode to +25 ps on wire estimates, behind the tree and at global route, and to +20 ps on
extracted wires in the ECO stage, so that a top whose flat timing reads the block's inner hold 4 to
6 ps worse still finds at least +15 ps. The detailed router
then routes on the tracks and cures antenna violations, and an ECO stage repairs the last misses on
extracted wires and routes only the changed nets. The finishing stage fills every gap in the rows
with decap and filler cells of all three threshold flavours, extracts the parasitics and writes the
hand-off views.

RTL freeze
----------

The RTL is frozen as of commit da624cb, the last commit that changed ``rtl/``. The freeze was
declared once the global route met timing in every mode at both corners, the gate-level scan and
reset simulations passed on the placed netlist, and the mutant and coverage checks passed, and CI
runs the coverage check from then on. A later change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, stated in its commit message.

Releases
--------

Version 1.0 of the block is commit 78ef0b8. Its layout is that of run 9, which the flow rebuilt
from an empty build folder at commit 575c595 with the same content in every stage; the commits
between the two changed only documents and the record of figures. The whole sign-off run with the
release bars gave the verdict ``SIGNOFF PASS`` (run record *Fifth whole sign-off run and release
1.0*).

Version 1.1 mends two defects of 1.0 by an ECO, ECO 1, on the routed database of run 9 before
fill. A CORESET now takes its slot at the core edge where its first beat makes it busy, the edge
at which its configuration set is frozen, and the port outputs stay low until their domain's
reset ends, also after a reset pulse that holds no clock edge. The RTL of 1.0 stays frozen in
``rtl/``; the change is ``eco/ports_slot.patch``, which the build applies to a copy. The ECO's
layout is run 10 (run record *Run 10: ECO 1 on the routed database of release 1.0*), and its
sign-off configuration, ``signoff/pdcch_eco1.toml``, holds the same limits, a frozen table against
the start database and the hold margin below. Version 1.1 is commit e7a68fb. The whole
sign-off run with the release bars, from a clone whose build folder started empty, gave the
verdict ``SIGNOFF PASS`` on run 10, with setup +48.0 ps (``func_a``, SS), hold +23.0 ps at FF in
every mode, 148.75 mW in the workload at TT and an IR drop of 0.93%, and the project's own checks
after it passed (run record *Sign-off runs of ECO 1*).

Version 1.2 changes only the build. ``make signoff`` builds release 1.0's layout, ECO 1 on it,
its GDS and its logic netlist before it signs off, so that it runs from a clean checkout alone.
The layout, the hand-off views and the figures are those of version 1.1. Version 1.2 is commit 188e50d. ``make signoff`` with
the release bars, from a clone whose build folder started empty and with nothing built before
it, gave the verdict ``SIGNOFF PASS`` on run 10 with the figures of version 1.1, and the
project's own checks after it passed (run record *Release 1.2: the sign-off target from a clean
checkout*).

Version 1.3 changes only the build and the committed views. ``make signoff`` signs off both
layouts whose figures the record keeps: release 1.0's layout (run 9) with ``signoff/pdcch.toml``
and ECO 1 on it (run 10) with ``signoff/pdcch_eco1.toml``. For each, in that order, it builds the
clock report and the hand-off views, runs the whole sign-off, and then the project's own checks on
that layout: the scan shift and four-state reset simulations of its routed netlist, the
floorplan, scan and threshold check, the IR share and the hold margin. The target fails unless
both verdicts are ``SIGNOFF PASS`` and every own check passes. Release 1.0's text views are kept
in ``handoff/release-1.0/`` and ECO 1's in ``handoff/``, and each sign-off holds its layout's
built views equal to its own copies. Neither layout changes. Version 1.3 is commit 534350d.
``make signoff`` with the release bars, from a clone whose build folder started empty, gave the
verdict ``SIGNOFF PASS`` on both layouts, with the figures that the record keeps for each, and
the project's own checks passed on both (run record *Release 1.3: both layouts signed off by make
signoff*).

Versions 1.1 to 1.3 keep at least +15 ps of hold slack at FF in every mode inside the block, beyond the
hold uncertainty, for a top whose flat timing reads the block's inner hold 4 to 6 ps worse.
``make hold_margin`` holds the sign-off run's figures to it and runs in ``make signoff``.

The hand-off holds the routed database and its DEF, the GDS, the LEF abstract, the routed netlist,
the SPEF of the kit's one extraction corner, the self-contained SDC of ``func_a``, ``func_b`` and
``shift``, a timing model for each mode at SS and at FF, and the clock latency view of each mode
and corner. ``make handoff`` builds them from the release's layout, and the text views are kept in
``handoff/`` (release 1.0's in ``handoff/release-1.0/``). The integration notes list them with their sizes and say what the top must provide.

Known limits of versions 1.1 to 1.3:

- The global route ends with two gcell edges one track over its reserve, with free tracks on both
  by the router's count, and the detailed route is clean. The target of no overflow stays open in
  the pending list, with one edge as the best figure.
- The SRAM macros have typical timing views only and no drawn layout, so paths through them,
  their power and the IR drop are estimates, and the GDS holds their outlines and pins.
- The DRC deck ran on 144 of the die's 720 windows and found no violation there. The other 576
  windows were not checked, and 77,609 markers (run 10) in 15 rules that stock blocks break too
  are not judged.
- No synchronizer goes metastable in any simulation; their settling rests on the constraints'
  bounds alone.
- The timing models leave out the exceptions that end at a port, so ``clk_core_ack`` and
  ``clk_rx_ack`` read tighter there than in the block's own timing.
- The five ``start_slot`` registers that ECO 1 adds are plain flops on no scan chain, so scan
  neither loads nor observes them.
- The equivalence check compares the layout with release 1.0's synthesis netlist with the ECO's
  edits, not with a new synthesis of the patched RTL, because the two syntheses choose
  differently where the RTL leaves a value open in states that are never reached. The rtl check
  compares the layout with the patched RTL.
