Interface
=========

Manus-PDCCH takes the subcarriers of one CORESET per slot from the FFT on the symbol port, decodes
the PDCCH candidates of the configured search spaces, sends every DCI that passes its CRC with one
of the two RNTIs on the DCI port, and drives the sleep and wake requests of the receive chain. It
is configured and observed over a 4-bit register ring. This document gives what is seen at the
ports and registers, and it is the reference for the testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core_a``, ``clk_core_b``
     - in
     - 1
     -
     - Core clock sources, 1.0 GHz and 500 MHz, asynchronous to each other
   * - ``clk_rx_a``, ``clk_rx_b``
     - in
     - 1
     -
     - Receive clock sources, 245.76 MHz and 122.88 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 50 MHz
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``clk_core_sel``, ``clk_rx_sel``
     - in
     - 1
     - asynchronous
     - Source select, 0 for A and 1 for B
   * - ``clk_core_ack``, ``clk_rx_ack``
     - out
     - 1
     - asynchronous
     - Source in use, 0 for A and 1 for B
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - Reset of the core, rx and ring domain, active low
   * - ``ring_in``
     - in
     - 4
     - ring
     - Ring nibble from the previous node
   * - ``ring_out``
     - out
     - 4
     - ring
     - Ring nibble to the next node
   * - ``sym_data``
     - in
     - 128
     - rx
     - Two subcarriers of two antennas
   * - ``sym_valid``, ``sym_first``, ``sym_last``
     - in
     - 1
     - rx
     - Beat valid, first beat and last beat of a CORESET
   * - ``sym_ready``
     - out
     - 1
     - rx
     - Beat accepted at the rising edge where ``sym_valid`` is also high
   * - ``dci_data``
     - out
     - 160
     - core
     - Decoded DCI word
   * - ``dci_valid``
     - out
     - 1
     - core
     - DCI word valid
   * - ``dci_ready``
     - in
     - 1
     - core
     - DCI word taken at the rising edge where ``dci_valid`` is also high
   * - ``sleep_req``, ``sleep_wake``
     - out
     - 1
     - core
     - Sleep and wake requests to the receive chain, levels
   * - ``slot_toggle``
     - in
     - 1
     - asynchronous
     - Changes level at every slot boundary
   * - ``slot_number``
     - in
     - 5
     - asynchronous
     - Slot number in the frame, set with the toggle's change and stable until the next one
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - Scan mode and scan shift enable, both 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - Scan chain outputs, driven low in the RTL until the chains are stitched

Every output is driven from a register of its domain, except that ``sym_ready``, ``dci_valid``,
``ring_out``, ``sleep_req`` and ``sleep_wake`` are also gated with their domain's reset pin
(``rst_rx_n``, ``rst_core_n``, ``rst_ring_n``) and with the domain's synchronized reset. Each of
them falls with the pin at once, without waiting for a clock edge, and stays low until the
domain's reset ends (see Resets), also when no clock edge falls while the pin is low. ``sym_ready``
and ``dci_valid`` are also held low in their domain's switch window (see Clock switches).

Symbol port
-----------

Beat format
^^^^^^^^^^^

A beat carries two adjacent subcarriers of both antennas. Beat b, counted from 0 at the beat with
``sym_first``, carries subcarriers 2b and 2b+1 of the CORESET, counted symbol-major. Beats 0 to
6 n_rb - 1 are symbol 0, starting from the lowest subcarrier of the CORESET's lowest RB, and the
next 6 n_rb beats are symbol 1 if the CORESET has two symbols.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits of ``sym_data``
     - Content
   * - 127:96
     - Antenna 1, subcarrier 2b+1
   * - 95:64
     - Antenna 1, subcarrier 2b
   * - 63:32
     - Antenna 0, subcarrier 2b+1
   * - 31:0
     - Antenna 0, subcarrier 2b

Within a subcarrier, bits 31:16 are Q and bits 15:0 are I, both 16-bit two's complement. A
CORESET has 6 n_rb beats per symbol, so 36 to 432 beats.

Beat transfer
^^^^^^^^^^^^^

A beat is taken at a rising edge of the rx clock with ``sym_valid`` and ``sym_ready`` both high.
``sym_data``, ``sym_first`` and ``sym_last`` are sampled with it. ``sym_ready`` does not depend
on ``sym_valid``, and ``sym_valid`` may fall before the beat is taken.

* The buffer is open when no CORESET is held. An open buffer takes beats, and the first beat with
  ``sym_first`` starts a CORESET. Beats taken while the buffer is open without ``sym_first`` are
  discarded.
* Once a CORESET has started, every beat taken is stored in order. ``sym_first`` on a later beat
  of the same CORESET is ignored and the beat is stored as data.
* The beat with ``sym_last``, or the 512th beat, closes the CORESET and ends the stream. Every
  CORESET must end in one of these two ways. A stream that stops without them takes the next
  CORESET's beats as its own data up to a ``sym_last``, so the next CORESET is lost too.
* After the closing beat ``sym_ready`` stays low until the core has read the CORESET and released
  the buffer, and for 6 rx cycles after the later of the release being seen in rx and the closing
  beat. A release that comes before the stream has ended (a stream longer than the configured
  CORESET, or a short one that the core has dropped) opens the buffer when the stream ends, at
  ``sym_last`` or at the 512th beat. A beat after the 512th is never taken into that CORESET.
* ``sym_ready`` is low during the rx switch window, from the fall of ``rst_rx_n`` until the rx
  reset ends, and while the core domain is in reset as seen from rx.

The core releases the buffer once the DMRS estimator has read the whole CORESET and the DCI
queue shows room (see DCI port). The estimator writes a CORESET's soft bits only after the
sequencer has read the previous one, and the sequencer starts a CORESET only when the queue shows
room. A held-up DCI port therefore backpressures the FFT through ``sym_ready`` and never drops a
DCI of a CORESET whose decoding has started.

DCI port
--------

DCI word
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits of ``dci_data``
     - Field
   * - 159
     - Search space, 0 common (CSS), 1 UE-specific (USS)
   * - 158
     - RNTI that matched the CRC mask, 0 for ``rnti0``, 1 for ``rnti1``
   * - 157:156
     - Aggregation level code, 0 to 3 for aggregation levels 1, 2, 4 and 8
   * - 155:152
     - First CCE index of the candidate, 0 to 11
   * - 151:147
     - Slot number of the slot in which the CORESET started
   * - 146:140
     - Zero
   * - 139:0
     - Payload a_0 to a_{A-1}, with a_0 at bit 139 and a_{A-1} at bit 140-A, lower bits zero

Word transfer
^^^^^^^^^^^^^

A word is taken at a rising edge of the core clock with ``dci_valid`` and ``dci_ready`` both
high. ``dci_valid`` does not depend on ``dci_ready``. Once raised, the same word stays on
``dci_data`` until it is taken, and ``dci_valid`` falls only when it is taken, in a core switch,
or with ``rst_core_n``. In a core switch the old clock's last rising edge can still take a word.
``dci_valid`` is then low with its word kept until the (W + 1)-th rising edge of the new clock,
counting its first edge as 1, so the first word after the switch is taken at the (W + 2)-th edge
at the earliest. A word is therefore taken exactly once.

Every candidate whose CRC passes with one of the RNTIs gives one DCI word. Words leave in the
candidate order of the slot: the common search space first, then the UE-specific one; within a
space aggregation level 8, 4, 2 and then 1; within a level candidate 0, 1 and so on. The words of
one slot leave before those of the next.

Words wait in a queue of 16 entries, two of which are the output registers. The sequencer starts
the decoding of a CORESET only when at least 12 entries are free and no result of an earlier
candidate is still outstanding. A CORESET with more passing candidates than free entries loses the
words that find the queue full (see Where requests meet). In any other case a stalled
``dci_ready`` loses nothing, however long it stays low.

Slot boundary
-------------

The slot boundary is the change of ``slot_toggle``, in either direction. ``slot_number`` must have
its new value no later than the toggle's change and hold it until the next change. The core
synchronizes the toggle and samples ``slot_number`` when it sees the change, 2 to 4 core cycles
after it. A boundary that falls in a switch window or while the core clock is paused is seen
when the clock runs again, and before any beat that came during the pause, so a CORESET whose
first beat came in the pause is the new slot's. Boundaries while the core is in reset are not
seen and not counted. Two changes less than 10 core cycles apart are not supported.

A CORESET takes the slot in force when the core counts its first beat (see Registers). The first
beat of a slot's CORESET must therefore not be taken before the toggle's change, which the FFT's
delay of at least one symbol gives with a wide margin. A first beat taken sooner can be counted
before the core sees the boundary, and its CORESET is then the ending slot's (see Where requests
meet).

At every boundary seen, the core:

* restarts the slot timer at 0 ns,
* applies a pending configuration set, if no CORESET is in the core (see Registers),
* ends a sleep or wake request of the previous slot,
* counts the slot in ``STAT_SLOT``.

Sleep and wake
--------------

The verdict of a slot is the result of its last candidate. A slot also has a verdict when its
CORESET yields no candidate, as soon as the sequencer has counted them, and when ``enable`` is 0
in the set in force after the boundary, in which case ``sleep_req`` can rise 5 to 7 core cycles
after the toggle's change. A verdict is "scheduled" when at least one candidate of the CORESET
passed its CRC.

``sleep_req`` rises when a verdict is not scheduled and all of these hold:

* ``sleep_enable`` is 1,
* the CORESET started in the current slot (its slot number equals the current one),
* the slot timer has not reached the wake time,
* neither ``sleep_req`` nor ``sleep_wake`` has been raised in this slot,
* no rx reset has been seen in this slot and the core has seen a boundary since its own reset.

``sleep_req`` rises exactly 2 core cycles after the last CRC result: if the decoder's result of
the last candidate is valid in core cycle n, ``sleep_req`` is high from cycle n+2. For a CORESET
without candidates the same holds from the sequencer's count.

The slot timer counts nanoseconds from the boundary, one per core cycle on ``clk_core_a`` and two
per core cycle on ``clk_core_b``. The wake time is the slot length less ``wake_lead_ns``, where the
slot length is 1,000,000 ns for ``mu`` = 0 and 500,000 ns for ``mu`` = 1, and it is 0 when
``wake_lead_ns`` is the slot length or more. When the timer reaches the wake time, ``sleep_req``
falls and ``sleep_wake`` rises in the same cycle. ``sleep_wake`` falls at the next boundary. If the
next boundary comes first, ``sleep_req`` falls at it and ``sleep_wake`` does not rise.

Measured from the change of ``slot_toggle``, the edge of ``sleep_wake`` comes 4 ns to 13 ns after
the wake time in a slot without a clock switch. Each core clock switch in the slot may delay it by
up to 12 ns more, which is the time the core clock stops plus two cycles counted at the old rate.
``sleep_req`` and ``sleep_wake`` fall 2 to 4 core cycles after the change that ends the slot.

For example, with ``mu`` = 1 and ``wake_lead_ns`` = 20,000, the wake time is 480,000 ns. If the
last candidate's result comes 40 us into the slot and no candidate passed, ``sleep_req`` rises two
core cycles later, falls between 480,004 ns and 480,013 ns after the toggle's change together with
the rise of ``sleep_wake``, and ``sleep_wake`` falls with the next boundary at 500,000 ns.

A verdict can be given after the boundary that ends its CORESET's slot, when the queue held up
the CORESET. Its DCIs are sent as usual, but it never raises ``sleep_req``.

Register ring
-------------

Framing
^^^^^^^

Nodes form a ring on ``clk_ring``, and a node delays the ring by exactly two ring cycles:
``ring_out`` carries in cycle t+2 what ``ring_in`` carried in cycle t, or the node's replacement.
The node takes two cycles because the node learns from the hop count whether it acts, and the hop count
comes one nibble after the command that the acting node replaces.

A frame is 12 nibbles, back to back, first nibble first.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Nibble
     - Content
   * - 0
     - Command: 0x0 idle, 0x9 write, 0xA read. A node that acts returns 0xD for a write and 0xB
       for a read
   * - 1
     - Hop count. A node acts when it is 0, and otherwise forwards it decreased by 1
   * - 2, 3
     - Register address, high nibble first
   * - 4 to 11
     - Data, most significant nibble first. An acting node replaces it with the register's
       value for a read

An idle nibble in the command position means that no frame starts. A command other than 0x9 and
0xA, including 0xD and 0xB, is forwarded unchanged with the rest of its frame, hop count
included. A write lands in the register after the frame's last nibble. A write to an undefined
or read-only address is acknowledged with 0xD and changes nothing, and a read of an undefined
address returns 0.

The node takes its first nibble at the first rising edge of ``clk_ring`` after its reset ends
(see Resets), and takes the first nonzero nibble as a command. A frame that is partly inside the node when its reset
ends is therefore parsed from the wrong nibble. The ring controller keeps ``ring_in`` idle across
a node's reset release, or repeats a frame that was lost.

Register map
^^^^^^^^^^^^

Registers are 32 bits. Undefined bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 64

   * - Address
     - Name
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - 0x50444343
     - Block identity, read only
   * - 0x01
     - ``CTRL``
     - 0x00000000
     - Bit 0 ``enable``, bit 1 ``sleep_enable``, bit 2 ``mu`` (0 for 15 kHz and a 1 ms slot,
       1 for 30 kHz and a 0.5 ms slot)
   * - 0x02
     - ``CORESET``
     - 0x00000006
     - Bits 5:0 ``n_rb`` (6 to 36, a multiple of 6), bit 6 two symbols, bit 7 interleaved, bits
       9:8 REG bundle size L code (0 for 2, 1 for 3, 2 for 6), bits 11:10 interleaver size R
       code (same codes), bits 24:16 shift index n_shift (0 to 274), as in TS 38.211, section
       7.3.2.2
   * - 0x03
     - ``DMRS``
     - 0x20000000
     - Bits 15:0 DMRS scrambling identity N_ID (TS 38.211, section 7.4.1.3), bits 24:16
       ``rb_offset`` (RBs from the reference point to the CORESET's first RB), bits 29:25
       ``llr_shift``, the right shift applied before soft bits saturate to 8 bits
   * - 0x04
     - ``RNTI``
     - 0x00000000
     - Bits 15:0 ``rnti0`` (C-RNTI, also n_RNTI of the UE-specific scrambling and hashing), bits
       31:16 ``rnti1`` (0 when unused)
   * - 0x05
     - ``SCRAMBLE``
     - 0x00000000
     - Bits 15:0 ``uss_n_id`` (data scrambling identity of the UE-specific space), bits 25:16
       ``cell_id`` (n_ID of the common space), as in TS 38.211, section 7.3.2.3
   * - 0x06
     - ``CSS``
     - 0x00000000
     - Candidates of the common space per aggregation level (bits 3:0 level 1, 7:4 level 2,
       11:8 level 4, 15:12 level 8), bits 23:16 payload size A (12 to 140)
   * - 0x07
     - ``USS``
     - 0x00000000
     - As ``CSS`` for the UE-specific space, plus bits 27:24 CORESET identity p (A_p by p mod
       3) and bits 31:28 carrier indicator n_CI, as in TS 38.213, section 10.1
   * - 0x08
     - ``SLEEP``
     - 0x00000000
     - Bits 19:0 ``wake_lead_ns``
   * - 0x10
     - ``STAT_SLOT``
     - 0x00000000
     - Slot boundaries seen by the core since its reset, read only
   * - 0x11
     - ``STAT_DCI``
     - 0x00000000
     - DCI words taken on the DCI port since the core's reset, read only
   * - 0x12
     - ``STAT_VERDICT``
     - 0x00000000
     - Of the last verdict: bit 0 scheduled, bit 1 ``sleep_req`` raised by this verdict (0 when
       ``sleep_req`` was already high, as for a CORESET's verdict in a slot with ``enable`` 0),
       bits 15:8 candidates decoded, bits 23:16 candidates that passed, read only

A slot decodes at most 36 candidates, of which at most 8 have a mother code of 512, 12 of 256
and 16 of 128. Candidates beyond these limits, in the order of the DCI port, are skipped.

Configuration and status transfer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A write changes the ring copy of the register at once, and a read of a configuration register
returns the ring copy. The ring node offers its whole configuration set to the core again and
again, each time the core has acknowledged the previous offer. The core keeps the last set it
took as pending, and applies it as a whole at a slot boundary. The configuration in force changes
at no other time.

A pending set waits while a CORESET is in the core, from its first beat counted in the core
domain until the result of its last candidate, and it applies at the first boundary that finds
no CORESET in the core. The CORESET's slot number is taken at the same core edge, the one at which
its first beat is counted. A CORESET is therefore decoded with one set from its first beat to its
verdict, and its set and its slot always come from the same side of a boundary.

Status crosses the other way in the same manner. A read of ``STAT_SLOT``, ``STAT_DCI`` or
``STAT_VERDICT`` returns the core's figures of at most 500 ns before the read's address nibbles
reached the node. While the core is in reset, as seen from the ring, they read as 0.

The figures reach the ring only with the core's offers, so they move only while the core clock
runs. A figure that changes less than one status round trip (five ring cycles) before the core
clock stops, as in a switch to a stopped source, is reported once the core clock runs again.

Clock switches
--------------

Each of the core and rx domains runs from a glitch-free switch of its two sources. The switch
follows its select alone and never waits for the ports, so it completes in reset, with a port
stalled, or with the select changing back. ``clk_core_ack`` and ``clk_rx_ack`` show the source in
use and change after a switch has completed.

Both sources of a switch must run from power-up until the ack equals the select. After a switch
away from a source, that source must keep running until the ack has moved. The switches' enable
chains have no reset, so a chain that powers up in the wrong state is cleared only by its own
source's edges.

A switch stops the old source after at least one more falling edge, then starts the new one. The
switch window begins at least one rising edge of the old clock before the old clock stops, and
ends W = 8 cycles of the new clock after the new clock's first rising edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Domain and new source
     - W in ns
   * - core, ``clk_core_a``
     - 8
   * - core, ``clk_core_b``
     - 16
   * - rx, ``clk_rx_a``
     - 32.6
   * - rx, ``clk_rx_b``
     - 65.1

In its window a domain completes no transfer on its ports after the window's first rising edge,
which is the old clock's last one. ``sym_ready`` is already low at that edge. A word on the DCI
port can still be taken there, and ``dci_valid`` is low after it with its word kept, so the first
word after the switch is taken one edge later than the first beat (see Word transfer). The FFT
and the PDSCH neighbor keep the same rule with the same W on their own side, holding
``sym_valid`` and ``dci_ready`` low in their own window. Because both sides stay quiet in their
own windows, a transfer happens only at an edge that neither window closes, and windows that are
offset by up to W cycles lose and repeat nothing. If the select changes back before a switch
completes, each stop of a source opens its own window, and the ports open again as above,
counting the new clock's edges from the last first edge.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its
domain, so a domain's reset ends at the second rising edge of its clock after the pin rises, or
at the third when the release falls in the first flop's recovery window. The outputs named under
Ports fall with the pin at once and stay low until the domain's reset ends, also when no clock
edge falls while the pin is low. With ``test_mode`` high the synchronized resets are held
inactive, and these outputs then follow the pin alone.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seen at
     - ``rst_ring_n`` alone
     - ``rst_rx_n`` alone
     - ``rst_core_n`` alone
   * - Ring port
     - ``ring_out`` low at once and until the node's reset ends, frames in the node lost, parsing
       restarts after release
     - Not affected
     - Not affected
   * - Registers
     - Configuration back to reset values in the ring copy, status reads 0 until the first
       transfer after release
     - Not affected
     - Ring copy kept, status reads 0 while the core is in reset and restarts from 0
   * - Configuration in force
     - Reset values become pending and apply at the next boundary with no CORESET in the core
     - Not affected
     - Reset values until the first boundary that comes at least 200 ns after the release, where
       the ring's set applies. An earlier boundary keeps the reset values or applies the set that
       the ring offered before the release, which can lack writes made during the reset
   * - Symbol port
     - Not affected
     - ``sym_ready`` low at once and until the rx reset ends, the CORESET being received is lost
     - ``sym_ready`` low once the core reset is seen in rx, until 64 core cycles and 6 rx cycles
       after release
   * - CORESET in the core
     - Decoded with the set in force
     - Dropped without a verdict until the estimator has finished it, decoded as usual after
       that, and the slot stays awake in both cases
     - Dropped without a verdict
   * - DCI port
     - Not affected
     - Queued words still leave
     - ``dci_valid`` low at once and until the core reset ends, queued words lost
   * - Sleep port
     - Not affected
     - No ``sleep_req`` rises in the current slot after the reset, and one already raised stays
     - Both outputs low at once and until the core reset ends, then awake until a verdict after
       the first boundary after release
   * - Clock switches
     - Not affected
     - Switch still completes
     - Switch still completes

A reset of one domain never creates an event in another. Every reader of another domain's
pointer or toggle holds while that domain is in reset, and reloads without an event when it
leaves reset. A configuration set is never half applied, whatever the order and the number of
writes before a reset.

In the first cycle in which a port is open after its reset ends, a transfer is taken as usual: a
frame whose command enters ``ring_in`` in the first ring cycle after the node's reset has ended is
acted on, and a beat offered in the first cycle in which ``sym_ready`` is high is stored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write near a slot boundary
     - The set applies at that boundary if the frame's last nibble entered ``ring_in`` at least
       200 ns before ``slot_toggle`` changed, and at a later boundary if it entered after the
       change. In between, either, and the set applies whole. The 200 ns count only time in which
       the core clock runs.
   * - Several writes meant for one boundary
     - All apply together if the last of them meets the 200 ns rule.
   * - Configuration change while a CORESET is decoded
     - The set waits until the first boundary with no CORESET in the core.
   * - DCI queue full when a result passes
     - The word is dropped and not counted in ``STAT_DCI``. The verdict still counts the pass.
       This happens only when a CORESET has more passing candidates than free entries at its
       start, which is at least 12.
   * - Result and a transfer in one cycle with a full queue
     - The result is dropped, because the entry of the word taken is free only from the next
       cycle.
   * - Buffer release and a new CORESET's first beat
     - The beat waits with ``sym_valid`` high until ``sym_ready`` rises after the release, as
       given under Beat transfer.
   * - ``sym_first`` while a CORESET is open
     - Ignored, and the beat is stored as data of the open CORESET.
   * - Slot boundary during a CORESET
     - A CORESET belongs to the slot in which the core counted its first beat. If its beats are
       not all in the core when the core sees the boundary, it is dropped without a verdict and
       its buffer is released, also when the core counted its first beat in the same cycle. A
       CORESET whose first beat is counted after the core has seen the boundary is the new
       slot's and is decoded whole with the set in force after that boundary. A CORESET already
       complete keeps its slot number and its set, and its DCIs leave, but its verdict raises no
       ``sleep_req`` once the slot has ended.
   * - Slot boundary and a verdict in one cycle
     - The boundary wins, and the verdict raises no ``sleep_req``.
   * - Wake time and a verdict in one cycle
     - No ``sleep_req``.
   * - Core switch with ``dci_valid`` high
     - The word can still be taken at the old clock's last rising edge. Otherwise ``dci_valid``
       falls there and rises again with the same word, as given under Word transfer.
   * - Select flipping back during a switch
     - The switch ends on the select's final value, and the ports stay closed as above.
   * - Status read while the core updates a counter
     - The read returns the value before or after the update, never a mix.
