Design review
=============

The plan was reviewed before design work by engineers who had no part in it and who read only the
requirements and the plan. They worked concrete cases through it and reported faults that they
could show. A second reading of the plan and the requirements added six cases (R1 to R6). Each row
gives the failing case, its severity, the fix taken, and the test or run that covers it. Bench runs
are named as in ``design.json``. The state of each test is kept in the README and in
``signoff/pending``, not here.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - At N = 512 and P = 16 the single-port path-LLR store gives one 128-bit lane word per path
       per cycle, so the arrays of 256, 128 and 64 LLRs cost about 288 cycles against 128, and a
       plain schedule needs about 1,670 cycles per 512-bit candidate.
     - high
     - The schedule is derived from the real store bandwidth, and rate-0 and repetition nodes are
       decoded whole (decoder section of the specification).
     - Model cycle count, decoder unit test, ``FIGURE decode512_cycles`` and
       ``FIGURE verdict_cycles`` of the workload run.
   * - O2
     - No unit descrambled the PDCCH bits, so every CRC fails and a scheduled UE sleeps.
     - high
     - The sequencer descrambles during the gather from a generator state prepared once per
       configuration.
     - Model test of the Gold generator against hand-computed values; bench run with both search
       spaces, non-zero RNTI and scrambling identity.
   * - O3
     - The block had no slot number, so the DMRS and the UE-specific hashing used the wrong slot.
     - medium
     - ``slot_number`` beside the slot toggle, qualified by it.
     - Frame-wrap bench run in both modes (20 and 10 slots).
   * - O4
     - The channel-LLR buffer had no storage in the size estimate.
     - low
     - A 512 x 6-bit flop buffer beside the PE array, refilled after the root's second step, and
       counted in the size table.
     - Size table after the first synthesis; workload run with back-to-back 512-bit candidates.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The clock switch waited for a pending DCI transfer, so a neighbor's own switch could freeze
       the clock or lose a DCI.
     - high
     - The switch is autonomous, and the acks report the source in use. The rx port completes
       no transfer from the old clock's last edge to the W-th new edge. The DCI port can still
       complete one at that last old edge, and none from the first new edge to the (W + 1)-th.
     - Clock switch unit test; core and rx switch bench runs (DCI pending, select flipping back,
       in reset).
   * - L2
     - A reset of rx or ring alone made the core see beats or configuration events that never
       happened.
     - high
     - Reset states cross to the readers, receivers hold and reload without an event, and a
       CORESET in flight is dropped with no verdict.
     - Bench run with a reset of each domain alone in mid-traffic and an access in the first
       cycle after it.
   * - L3
     - Synchronously reset handshake outputs accepted a transfer during reset, also after a reset
       pulse with no clock edge in it.
     - medium
     - ``sym_ready``, ``dci_valid``, ``ring_out``, ``sleep_req`` and ``sleep_wake`` are gated with
       the reset pin and the domain's synchronized reset. Each falls with the pin and stays low
       until the domain's reset ends. The pin stays in the gate because test mode holds the
       synchronized reset inactive.
     - The top-level testbench's resets run, with the reset asserted between edges, with the rx
       clock stopped, and with a pulse of each reset pin that holds no clock edge.
   * - L4
     - The sleep timer counted core cycles, so a switch in mid-slot moved the wake.
     - medium
     - The timer counts nanoseconds (one per ``core_a`` cycle, two per ``core_b`` cycle) and the
       slot boundary is a qualified toggle.
     - Sleep bench run with a switch in mid-sleep, wake time checked in nanoseconds.
   * - L5
     - The switch grant was a half-cycle path across the whole tree.
     - low
     - The switch takes no grant from port logic, the select enters its chain as a constrained
       asynchronous input, and the chain flops are left out of the skew figure.
     - Static timing in ``func_a`` and ``func_b``; the skew report's list of excluded flops.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The same store bandwidth fault as O1, computed independently (about 33,700 cycles per worst
       slot).
     - high
     - As O1.
     - As O1.
   * - B2
     - The state at P = 16 exceeds the size and outline estimates.
     - high
     - Bottom-up size per unit, outline from the first synthesis, P chosen for the cycle budgets
       first, and register arrays read through pointers instead of copied.
     - Cell count of the first synthesis against the size table; placed utilization.
   * - B3
     - 380 ps of insertion cannot be met with the switch at the north edge.
     - high
     - Test select folded into the switch's AO222 gate, switch and root clock gates at the core
       centre, one level of gates, a written stage budget.
     - Insertion and skew report per mode and corner on each layout.
   * - B4
     - The logic budget left out flop overhead, skew and clock derate.
     - medium
     - Budget restated to about 700 ps of logic and wire, and the prune loop kept at two cycles.
     - Placed timing at SS with scan flops, clock gates, derate and uncertainty.
   * - B5
     - The IR estimate spread macro power over the whole core.
     - medium
     - Strap pitch derived for the path-LLR cluster.
     - Static IR run of the sign-off on the first routed layout.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With ``dci_valid`` held high through a switch, a neighbor whose window ends a cycle earlier
       takes the DCI, and the block offers it again.
     - high
     - ``dci_valid`` falls at the old clock's last edge in the block's own window with its data
       kept, and rises again at the window's end. The neighbors keep the same rule.
     - Bench run with the neighbors' windows offset by one cycle in each direction.
   * - R2
     - After a ring-only or core-only reset the held configuration was not transferred when the
       toggle happened to match.
     - medium
     - When both sides are out of reset the held configuration is marked pending and applied at
       the next slot boundary.
     - Ring bench run with odd and even write counts and single-domain resets.
   * - R3
     - In scan shift the functional clocks still passed through the switch gate.
     - high
     - The functional enables are gated with the inverted ``test_mode`` at the AO222 enable pins,
       outside the clock path.
     - Clock switch unit test with the sources running and parked high in test mode; scan shift
       simulation.
   * - R4
     - A core reset during sleep lost the wake request.
     - medium
     - ``sleep_req`` and ``sleep_wake`` are levels, and a core reset forces the awake state
       asynchronously until a new verdict.
     - Sleep bench run with a core reset during sleep.
   * - R5
     - With the inactive source off at power-up the switch could start with the wrong enable set
       and never release.
     - medium
     - Both sources of each switch must run from power-up until the ack equals the select
       (integration rule).
     - Clock switch unit test from every initial enable value.
   * - R6
     - A DCI port stalled into the next slot overflowed the DCI queue.
     - high
     - Decoding of a CORESET starts only with room for a full slot of DCIs in the queue, so the
       symbol buffer is held and ``sym_ready`` backpressures the FFT.
     - Bench run with ``dci_ready`` held low across slots.

Changes after the review
------------------------

These changes to the plan came out of the design work. Each was worked through the same way, with
the case that forced it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - With the plain cross-coupled enable chains, a select that changes back in mid-switch set
       both enables and gave pulses of about 40 ps.
     - high
     - Each chain holds an ownership token and only the token holder may raise its enable. The
       token passes one falling edge after the old enable is low.
     - Clock switch unit test (select flipping back, every start state).
   * - C2
     - With eight paths, every variant of the last RNTI-masked CRC bits survives, so a noiseless
       frame to one RNTI also passed for neighbouring RNTIs and the UE would take another UE's
       DCI.
     - high
     - A path may pass only at the smallest list metric (ties allowed), and the lowest such path
       wins.
     - Decoder unit test with neighbouring RNTIs; model measurement over 21,320 DCIs in the
       decoder section.
   * - C3
     - A ring node that delays the ring by one cycle cannot mark a frame as acknowledged, because
       the hop count arrives one nibble after the command.
     - medium
     - Each node delays the ring by two cycles.
     - Ring unit test; every ring access of the bench.
   * - C4
     - The planned 50,000 instances do not hold. The decoder alone is about 115,000 cells at
       P = 16, and P cannot shrink below the 16-LLR lane word.
     - medium
     - The planned size is corrected in the specification to about 160,000 synthesized cells,
       and the locked cell ceiling to 320,000, twice that size. Nothing was padded or cut.
       P = 12 and P = 14 were checked against the cycle budgets and neither keeps the 5% margin
       (Specification, Size).
     - First synthesis and run 2 of the run table; the size check of the sign-off run of run 9.
   * - C5
     - The decoder decides whole only rate-0 and repetition nodes of up to 16 bits, not the
       single-parity-check, rate-1 and four-bit nodes of the plan.
     - low
     - The schedule was derived with these node types and meets the margin (1,245 cycles for a
       512-bit candidate, 28,840 for the worst slot).
     - Decoder unit test and the workload's figures.
