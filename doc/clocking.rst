Clocks and resets
-----------------

The block has three clock domains. The core and rx domains each run from a glitch-free switch
between two asynchronous sources, and the ring domain runs from its own source through a test mux.
``clock_reset`` holds the two switches, the ring test mux, one reset synchronizer per domain and
the crossings that tell each domain whether another one is in reset. The only other clock cells
are the two root clock gates in the top.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Domain
     - Source A (mode A)
     - Source B (mode B)
     - Clock and reset inside the block
   * - core
     - ``clk_core_a``, 1.0 GHz
     - ``clk_core_b``, 500 MHz
     - ``clk_core``, ``rst_core_sync_n``
   * - rx
     - ``clk_rx_a``, 245.76 MHz
     - ``clk_rx_b``, 122.88 MHz
     - ``clk_rx``, ``rst_rx_sync_n``
   * - ring
     - ``clk_ring``, 50 MHz
     -
     - ``clk_ring_int``, ``rst_ring_sync_n``

In scan shift (``test_mode`` high) all three domain clocks are ``clk_scan``. ``test_mode`` is
static. A change of it can cut a clock phase short, because it reaches each output gate both as
the scan select and through the functional enables, so every domain is reset after test mode
ends.

Clock switch
~~~~~~~~~~~~

Each switch (``clock_switch``) has one enable chain per source. A chain is a row of flops on the
falling edge of its own source and holds these registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Function
   * - ``chain_a_select1``, ``chain_a_select2``, ``chain_a_select3``
     - The select, synchronized into chain A. The first stage takes the asynchronous select pin.
   * - ``chain_a_peer1``, ``chain_a_peer2``
     - Chain B's token, synchronized into chain A.
   * - ``chain_a_token``
     - Chain A's token bit, which toggles when A hands the output over.
   * - ``chain_a_enable``
     - Enable of source A at the output gate.

Chain B has the same registers named ``chain_b_*``. The output gate is one kit cell,
``AO222x2_ASAP7_75t_R``, wrapped in ``clock_switch_gate``, and computes
``clk_out = (clk_a & enable_a) | (clk_b & enable_b) | (clk_scan & test_mode)``.
Each functional enable reaches its pin through an AND with ``~test_mode``, outside the clock path.

Ownership of the output is a single token shared by the two chains. Chain A owns it while its
token bit equals its copy of B's token bit, and chain B owns it while they differ. A chain sets its
enable only while it owns the token and its synchronized select names its source. When the select
names the other source, the owner first clears its enable, and one falling edge later toggles its
token bit to hand the token over. The other chain sees the token two of its own falling edges
later, sets its enable at the next falling edge, and its source reaches the output at the next
rising edge.

The switch is glitch-free for three reasons:

* An enable changes only at a falling edge of its own source, while that source is low, so every
  high phase of the output is a whole high phase of one source.
* The two enables are never high together, because only the token owner enables its source and
  the token leaves a chain only after that chain's enable is low.
* Between the old source's last high phase and the new source's first, the output stays low at
  least from the new enable's rising (a falling edge of the new source) to the next rising edge of
  that source, which is half its period.

Every high and low phase of a switched clock is therefore at least half the period of the shorter
source, for sources of 50% duty cycle. The token stands in place of the usual cross-coupling, in
which each chain starts once it sees the other chain's enable low. With that coupling a select
that changes back during a handover lets the chain being left start again while the other chain
still has a start in flight, and both enables rise. With a single token this cannot happen.

The switch is autonomous. It follows its synchronized select alone and never waits for the port
logic, so a switch completes while the domain is in reset, while a port is stalled, and when the
select changes back. If the select returns before the old enable falls, the old source may still
miss one cycle. If it returns after the token has moved, the new source may run for a few cycles
before the token comes back. Every stop of a source opens a hold window of its own.

Switch timing
~~~~~~~~~~~~~

In the figures below T_old and T_new are the periods of the old and new source. The first falling
edge of the old source after the select changes is edge 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Time
   * - ``hold`` set
     - At the old rising edge between falling edges 2 and 3
   * - Last rising edge of the old source at the output
     - Between falling edges 3 and 4, with ``hold`` high
   * - Old enable low, output stops
     - Falling edge 4
   * - Token handed over
     - Falling edge 5
   * - New enable high
     - Third falling edge of the new source after the handover
   * - First rising edge of the new source at the output
     - Half a new period later
   * - ``ack`` and ``core_ns_step`` change
     - At the second rising edge of the new source at the output
   * - ``hold`` cleared
     - At the W-th rising edge of the new source at the output

Edge 1 comes up to one old period after the select changes, and the new chain's first falling edge
up to one new period after the handover. The output is therefore stopped for between
T_old + 2.5 T_new and T_old + 3.5 T_new, and ``ack`` moves between 4 T_old + 3.5 T_new and
5 T_old + 4.5 T_new after the select.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Switch
     - Output stopped
     - Select to ``ack``
     - Hold window after the first new edge
   * - core A to B
     - 6.0 to 8.0 ns
     - 11.0 to 14.0 ns
     - 8 cycles, 16 ns
   * - core B to A
     - 4.5 to 5.5 ns
     - 11.5 to 14.5 ns
     - 8 cycles, 8 ns
   * - rx A to B
     - 24.4 to 32.6 ns
     - 44.8 to 57.0 ns
     - 8 cycles, 65.1 ns
   * - rx B to A
     - 18.3 to 22.4 ns
     - 46.8 to 59.0 ns
     - 8 cycles, 32.6 ns

The slot timer adds ``core_ns_step`` nanoseconds per core cycle (1 for ``clk_core_a``, 2 for
``clk_core_b``). It loses the stopped time less half an old cycle, and counts the first two new
cycles at the old rate. After a switch from A to B the timer is therefore at most 9.5 ns behind, and after
a switch from B to A at most 2.5 ns.

Hold window and ports
~~~~~~~~~~~~~~~~~~~~~

``hold`` (``core_switch_hold``, ``rx_switch_hold``) is a register in the switched domain. The old
chain's middle select stage flags the coming stop two falling edges before the old enable drops,
so ``hold`` is set at the rising edge before the last old one, and that last old edge already sees
it high. A counter then keeps ``hold`` high until W = 8 rising edges of the new clock have seen
it. W is 8 cycles of the new clock in both domains and both directions. Counting the new clock's
first rising edge as 1, edge W + 1 is the first to see ``hold`` low.

The two ports take ``hold`` in different ways. ``sym_ready_q`` is the ingress's ready register
gated by ``hold``, so ``sym_ready`` is already low at the last old edge, and the first beat after
the switch is taken at edge W + 1. ``dci_valid_q`` is registered from ``~hold``, so that no
half-cycle path from the switch reaches the port. It is still high at the last old edge, where a
waiting word can be taken, and low after it with the word kept in its output register. It rises
again with the same word at edge W + 1, so the first word after the switch is taken at edge W + 2
at the earliest. A transfer at the last old edge is an ordinary handshake that both sides see.
The FFT and the PDSCH neighbor follow the same rule with the same W, so each side stays quiet
through its own window and a word moves exactly once.

The port outputs are also gated with the reset pin of their domain and with its synchronized
reset. Each falls with the pin, without waiting for an edge, so no port takes a transfer once its
domain's reset is asserted, even with the clock stopped. It stays low until the synchronized
reset rises at the second edge after the pin's release, also when no clock edge falls inside the
pulse, because the port registers reset synchronously and keep their value while no edge comes.
The pin stays in the gate because ``test_mode`` holds the synchronized reset inactive, and the
outputs must still fall with the pin in test mode.

.. code-block:: text

   sym_ready_q  =  ready & ~rx_switch_hold
   dci_valid_q  <= output_valid_next[show_next] & ~core_switch_hold

   sym_ready    =  sym_ready_q  & rst_rx_n   & rst_rx_sync_n
   dci_valid    =  dci_valid_q  & rst_core_n & rst_core_sync_n
   ring_out     =  ring_out_q   & {4{rst_ring_n & rst_ring_sync_n}}
   sleep_req    =  sleep_req_q  & rst_core_n & rst_core_sync_n
   sleep_wake   =  sleep_wake_q & rst_core_n & rst_core_sync_n

Power-up
~~~~~~~~

The enable chains, the hold counter and the acknowledge synchronizer have no reset, so that a
switch completes while its domain is in reset. They power up in any state. The chains may then
hold an odd number of tokens and any pair of enables, and until they settle the switched clock
can carry short pulses. With both sources running, surplus tokens meet at the chain of the selected
source and cancel in pairs, and the switch reaches its steady state (the selected enable set, the
other clear, one token, ``ack`` equal to the select) within 9 cycles of its slower source. This was
simulated from every one of the 2^14 chain states with either select.

This gives the power-up rule. Both sources of a switch must run from power-up until ``ack`` equals
the select, and for at least 10 cycles of the slower source (20 ns for core, 82 ns for rx), and the
domain's reset pin stays asserted over that time. After a switch away from a source, that source
must keep running until ``ack`` has moved. A source that is stopped holds its chain as it is, and
the switch waits for it.

A four-state simulation cannot resolve these registers from an unknown start, so it must start
``clock_switch`` from two-state values. All zeros is a valid start state (one token, held by chain
A), and so is any random start.

Resets
~~~~~~

Each domain has one reset pin (``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``) and one synchronizer
(``reset_sync``) clocked by the domain's own switched or test-muxed clock. The pin clears both
flops (``stage1``, ``stage2``) at once, and the release passes through them, so the synchronized
reset falls with the pin and rises at the second clock edge after the pin rises. Every other flop
of the block, apart from the switch registers named under Power-up, resets synchronously from its
domain's synchronized reset, because the kit's scan flops have no asynchronous reset. The synchronized reset is ``stage2 | test_mode``, an OR after the
second stage, which holds it inactive during scan shift whatever the pins do.

Each domain's reset state crosses to the domains that read its pointers or toggles, through
``sync_bits`` in the reading domain. A crossing clears to "in reset" while the reader itself is in
reset, so a reader that leaves reset first treats the other domain as in reset until the crossing
has settled.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - Domain
     - Meaning
   * - ``core_in_reset_rx``
     - rx
     - Core in reset, from ``rst_core_sync_n``
   * - ``core_in_reset_ring``
     - ring
     - Core in reset, from ``rst_core_sync_n``
   * - ``rx_in_reset_core``
     - core
     - rx in reset, from ``rst_rx_sync_n``
   * - ``ring_in_reset_core``
     - core
     - Ring in reset, from ``rst_ring_sync_n``

Each rises at the second reader edge after the far domain's reset pin falls, and falls at the
second reader edge after the far domain's synchronized reset rises.

Ring clock and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_test_mux`` gives ``clk_ring_int``. It is one ``AO22x2_ASAP7_75t_R`` cell that passes
``clk_ring`` with ``test_mode`` low and ``clk_scan`` with it high, with the inverted test select
outside the clock path.

Root clock gates sit at one level only, in the top, and are built from ``clock_gate``, which wraps
the kit's latch-based gate ``ICGx1_ASAP7_75t_R``. The top has two, one for the polar decoder and
one for the DMRS estimator. Each enable is a core register, and ``scan_en`` drives the test
enable, so the gated clocks run during scan shift.

Clock trees and timing
~~~~~~~~~~~~~~~~~~~~~~

The enable chains run on the source clocks ahead of the output gate, not on the switched tree, so
their flops are left out of the insertion and skew figures of both domains. The hold register, the
hold counter and the acknowledge synchronizer are on the switched tree and count as usual.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Path
     - Timing
   * - Select pin to ``chain_*_select1``
     - Asynchronous input
   * - ``chain_a_token`` to ``chain_b_peer1``, ``chain_b_token`` to ``chain_a_peer1``
     - Crossing between the sources, into a synchronizer
   * - ``chain_*_enable`` to the gate's ``A2`` and ``B2`` pins
     - Clock gating check, launched at the falling edge of the same source
   * - Running chain to the hold counter and register
     - Half a cycle, from the falling edge of the source to the rising edge of the switched clock
   * - Idle chain to the hold counter and register
     - Static in the mode, because the idle chain does not change
   * - ``chain_b_enable`` to ``u_ack_sync/stage1``
     - Crossing into a synchronizer
   * - Synchronized resets to the reset-state crossings
     - Crossing into a synchronizer
   * - Reset pins to ``reset_sync`` flops
     - Asynchronous, because the release passes both stages before it reaches the domain

In ``func_a`` the case analysis sets the ``B2`` pins of both gates to 0, and in ``func_b`` the
``A2`` pins, because the idle source's enable is low once a switch has settled. In ``shift`` the
AND gates hold both pins at 0 and ``C2`` is 1.

The enable chains (falling-edge flops on the source clocks) and the reset synchronizers (flops
with an asynchronous reset) stay out of the scan chains. The switches' hold and acknowledge
registers and the reset-state synchronizers run on their domain's clock and are scan flops like
the rest of the domain. A chain must not end on a synchronizer's first stage, and the
floorplan check fails a chain that does.

Instance names
~~~~~~~~~~~~~~

The constraints find these cells by their path below the ``clock_reset`` instance.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Cell or register
   * - ``u_core_switch/u_gate/u_cell``, ``u_rx_switch/u_gate/u_cell``
     - Output gate, pins ``A1`` (source A), ``A2`` (enable A), ``B1`` (source B), ``B2``
       (enable B), ``C1`` (``clk_scan``), ``C2`` (``test_mode``), ``Y``
   * - ``u_core_switch/chain_a_*``, ``u_core_switch/chain_b_*``
     - Core enable chains, on ``clk_core_a`` and ``clk_core_b``
   * - ``u_rx_switch/chain_a_*``, ``u_rx_switch/chain_b_*``
     - rx enable chains, on ``clk_rx_a`` and ``clk_rx_b``
   * - ``u_*_switch/hold_count``, ``u_*_switch/hold``, ``u_*_switch/u_ack_sync/stage*``
     - Hold window and acknowledge, on the switched clock
   * - ``u_ring_mux/u_cell``
     - Ring test mux, pins ``A1`` (``clk_ring``), ``A2``, ``B1`` (``clk_scan``), ``B2``
       (``test_mode``), ``Y``
   * - ``u_core_reset``, ``u_rx_reset``, ``u_ring_reset``
     - Reset synchronizers, ``stage1`` and ``stage2``
   * - ``u_core_state_rx``, ``u_core_state_ring``, ``u_far_state_core``
     - Reset-state synchronizers, ``stage1`` and ``stage2``

Verification
~~~~~~~~~~~~

The unit testbench in ``tests/unit/clock_reset`` runs ``clock_reset`` and one ``clock_gate`` with
the kit's cell models. The sources of B run a few picoseconds off their nominal period, so that
their phase drifts against the A sources and select changes meet every phase.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Pass condition
   * - Phase widths
     - Every high and low phase of ``clk_core`` and ``clk_rx`` is at least half the shorter source
       period (500 ps, 2,034 ps), over 400 core and 200 rx switches at random times, 300 and 150
       select changes reversed after a random delay, and bursts of changes closer than a switch
   * - Enables
     - The two enables of a switch are never high together
   * - Hold window
     - The last old rising edge sees ``hold`` high, the first W new edges see it high, and the
       next edge sees it low unless another stop has begun
   * - Acknowledge
     - At every rising edge ``ack`` shows the source of the edge two before it
   * - Switch in reset
     - With the reset pins low, both switches complete and the synchronized resets stay low, also
       when the pins rise during the switch
   * - Start-up
     - From each of the 2^14 chain states with either select and random source phases, the
       switch settles with ``ack`` equal to the select
   * - Test mode
     - All three domain clocks equal ``clk_scan`` with the sources running and with them parked
       high, and the synchronized resets stay high with the reset pins low
   * - Resets
     - Release at the second edge, assertion at once with the clock stopped, and the reset-state
       crossings set and cleared
   * - Clock gate
     - Full phases with a random enable, and the source passed with the test enable high

``make lint`` runs Verilator with ``-Wall`` on ``clock_reset`` and ``clock_gate`` with the kit's
cell models, and is clean. ``make verilator`` runs the testbench with all start states, and
``make icarus`` runs it in the event-driven simulator with the first 2,048 start states per
select. Both pass, and Verilator passes with seeds 1 to 9. The figures of the Verilator run with
seed 1 follow. Core B ran at 2,003 ps and rx B at 8,141 ps, so figures that involve the B sources
lie up to 0.15% above their nominal values. Rising edge to rising edge is the stopped time plus half
an old period.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - core
     - rx
   * - Shortest high and low phase (limit)
     - 500 and 500 ps (500)
     - 2,034 and 2,035 ps (2,034)
   * - Rising edge to rising edge, A to B
     - 6.53 to 8.48 ns
     - 26.5 to 34.3 ns
   * - Rising edge to rising edge, B to A
     - 5.51 to 6.50 ns
     - 22.5 to 26.4 ns
   * - Select to ``ack``, A to B
     - 11.1 to 13.9 ns
     - 45.2 to 56.6 ns
   * - Select to ``ack``, B to A
     - 11.6 to 14.4 ns
     - 47.8 to 58.5 ns
   * - Longest stop with reversed select changes, edge to edge
     - 16.4 ns
     - 48.8 ns
   * - Settling from the worst start state
     - 18.0 ns
     - 73.3 ns
   * - Start states with short pulses before settling
     - 14,643 of 32,768
     - 14,654 of 32,768
   * - Errors
     - 0
     - 0

A reversed select change can stop the clock longer than a plain switch, because the token may
travel to the new chain and back. The event-driven run saw stops of up to 20.0 ns in core and
69.2 ns in rx, edge to edge. The timer error of such a switch grows by the extra stopped time.

The routed netlist of run 9 was also simulated with the delays of its extracted layout, at SS
and at FF (``make switch_sim``). Each switch changed source in each direction while symbol beats
streamed in and a DCI waited, and no phase at either gate came below half the faster source's
period less the measured delay spread (475.5 ps core and 2,009.0 ps rx at SS). Every symbol word
was written once and every DCI crossed once (run record *Clock switch simulation of run 9*). The
routed netlist of run 10, ECO 1 on that layout, gave the same phases, bounds and counts, with 21
late timing checks at synchronizers against 20 and none elsewhere (run record *Clock switch
simulation of run 10*).

These were not run:

* No simulation in which a synchronizer's first stage goes metastable. The netlist simulation
  reports timing checks but keeps the flops' values, so settling time is not covered.
* No static timing of the paths in the timing table. The constraints carry them.
* No four-state start of the switches, which cannot resolve (see Power-up).
