Front end
---------

The front end takes one CORESET per slot from the FFT and leaves one soft bit per coded PDCCH bit
in the LLR buffer. ``sym_ingress`` runs on the rx clock and writes every beat into the symbol
buffer. ``dmrs_estimator`` runs on the core clock, reads the beats back as soon as the beat count
says they are in, estimates the channel of every REG bundle from its DMRS, combines the two
antennas and writes the soft bits. The symbol buffer is freed for the next CORESET by a toggle from
the core, and the LLR buffer is handed to the sequencer with ``llr_done``.

Symbol buffer
~~~~~~~~~~~~~

A beat carries two neighbouring subcarriers of both antennas.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``sym_data`` bits
     - Content
   * - 127:64
     - Antenna 1, laid out as bits 63:0
   * - 63:32
     - Antenna 0, subcarrier 2b + 1 (Q in 63:48, I in 47:32)
   * - 31:0
     - Antenna 0, subcarrier 2b (Q in 31:16, I in 15:0)

I and Q are 16-bit two's complement. Beat b of a CORESET holds subcarriers 2b and 2b + 1 counted
symbol-major, so beats 0 to 6 n_rb - 1 are the first symbol and the next 6 n_rb beats the second.
Each REG is therefore six consecutive beats, and REG (rb, l) starts at beat 6 n_rb l + 6 rb. A
CORESET of 36 RBs and two symbols fills 432 of the 512 beats.

The buffer has four banks of two ``fakeregfile_128x64`` macros. Beat address bits 8:7 select the
bank and bits 6:0 the row. Macro 2k of bank k holds antenna 0 (bits 63:0) and macro 2k + 1 holds
antenna 1 (bits 127:64). The write port is on the rx clock and the read port on the core clock,
which is never gated for this unit. Read data is valid two cycles after ``rd_en``, after the macro
and one output register. The bank select, a 4:1 AND-OR, is the only logic between the macro and
that register. It adds some 60 ps to the 240 ps read and saves 384 flops of per-bank registers.

Ingress
~~~~~~~

The ingress accepts a beat when ``sym_valid`` and ``sym_ready`` are both high at an rx edge. It
registers the beat and writes it to the buffer in the next cycle at the address given by its beat
count. It has three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - Open
     - Count 0. A beat with ``sym_first`` is written to address 0 and opens the CORESET. Beats
       without ``sym_first`` are accepted and dropped.
   * - Fill
     - Each beat is written at the count, which then increments. ``sym_first`` is ignored here.
       ``sym_last``, or the 512th beat, ends the stream.
   * - Full
     - ``sym_ready`` is low until the release toggle from the core changes. The count then returns
       to 0 and the ingress opens again.

``sym_ready_q`` is a registered ready gated by ``rx_switch_hold``, so no beat is taken in a
switch window. The ready register is low in reset, for six cycles after every return to the open
state (the settle time), and while the core is in reset. The top ANDs ``sym_ready_q`` with
``rst_rx_n`` and ``rst_rx_sync_n``, so the port drops as soon as the reset pin is asserted and
stays low until the synchronized rx reset ends.

A release that arrives before the stream has ended, which happens when the stream is longer than
the configured CORESET or when the estimator has dropped a short one, is remembered and opens the
ingress when the stream ends, at ``sym_last`` or at the 512th beat. The settle time then counts
from the closing beat.

Crossings
~~~~~~~~~

Four signals cross between rx and core. Every one of them leaves a flop in its source domain and
enters a two-flop ``sync_bits`` in the receiving domain.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Signal
     - Direction
     - Receiver
   * - ``beat_count_gray[9:0]``
     - rx to core
     - Gray code of the beats written, 0 to 512. After the synchronizer it passes one more flop,
       then a Gray-to-binary decode into ``beats_written``.
   * - ``rst_rx_sync_n``
     - rx to core
     - Gives ``rx_in_reset``. While rx is in reset ``beats_written`` holds its value.
   * - ``release_toggle``
     - core to rx
     - After the synchronizer an edge detector. An edge is a release.
   * - ``core_active``
     - core to rx
     - Low in core reset and for 64 core cycles after it. The ingress treats it as the core's
       reset state.

The beat count changes by one per beat, so a sampled value is always the old or the new count.
It is published in the cycle in which the macro writes the beat, and the core reads a beat at
least three core cycles after it sees the count, so no read overtakes its write. A return to
count 0 changes many bits at once. The core only waits for that 0 and starts a CORESET on the next
non-zero count, and the ingress holds 0 for at least its six settle cycles, so a mixed value is
never taken as beats.

The reset rule is that a receiver holds while the far side is in reset and reloads without an
event when it leaves. The count passes one flop more than the rx reset state, so a count cleared
by an rx reset reaches ``beats_written`` only after ``rx_in_reset`` has stopped its update. Edges
of the release toggle are ignored while the core is inactive and during the settle time after an
rx reset, which covers the two cycles in which the synchronizer loads the toggle's present value.
A core reset clears the toggle and ``core_active`` at the same edge, so the ingress may see the
toggle's change one cycle before the reset state. That false release is harmless, because the
core reset empties and opens the ingress in the next cycle anyway.

``core_active`` stays low for 64 core cycles after the core reset, because a core reset can be as
short as two core cycles, and with the core at 1 ns and rx at 8.14 ns the ingress must still see
it for at least two rx cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - rx alone
     - The ingress restarts in the open state with count 0. Its first beat is taken at the eighth
       rx edge after the synchronized rx reset is released, two cycles for the core state to pass
       the synchronizer and then the six settle cycles. The estimator sees ``rx_in_reset``, drops
       the CORESET in flight with no ``llr_done`` and no release, and waits for count 0. LLR
       words already written stay in the LLR buffer, and the sequencer never sees them.
   * - core alone
     - The estimator, the core side of the symbol buffer and the LLR buffer's read register
       reset. The ingress sees ``core_active`` low, drops the CORESET (count 0, open state) and
       holds ``sym_ready`` low until ``core_active`` returns, 64 core cycles after the
       synchronized core reset is released, and about eight rx cycles more. Beats of the dropped
       CORESET that arrive after that are accepted as beats without ``sym_first`` and dropped. The
       estimator
       starts a CORESET only after ``core_active`` is high and it has seen count 0.

Either reset therefore costs the CORESET in flight. No ``llr_done`` is given for it, so that slot
has no verdict and the receive chain stays awake.

Estimator
~~~~~~~~~

The estimator follows 3GPP TS 38.211, section 7.4.1.3. The estimator assumes that the CORESET starts at symbol
0 of the slot, so its DMRS uses l = 0 and l = 1. The pilots of RB rb of the CORESET are
r_l(m) = (a + jb) / sqrt(2) with a = 1 - 2c(2m), b = 1 - 2c(2m + 1) and m = 3 (rb_offset + rb) +
p for the pilot p = 0, 1, 2 on subcarrier 4p + 1 of the RB. The sequence c has

c_init = (2^17 (14 n_slot + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31.

Only the low 14 bits of the product reach c_init, so the estimator forms them by nine shift-add
steps and adds 2 N_ID + 1 for the second symbol. A Gold generator is then warmed up per symbol by
25 steps of 64 bits (the 1,600-bit offset), rb_offset div 16 steps of 96 bits and rb_offset mod
16 steps of 6 bits. The first symbol's generator is ready at most 85 cycles after the CORESET
starts and the second at most 160 cycles after it, about when the second symbol of the smallest
CORESET begins to arrive. After that, each REG takes the next six bits of its symbol's generator.

REGs are numbered time first (r = rb nsym + l) and bundle b holds REGs bL to bL + L - 1, as in
3GPP TS 38.211, section 7.3.2.2. L is 6 without interleaving and 2, 3 or 6 with it (code 3 of
``cfg_bundle_code`` is taken as 6). The estimator walks the REGs in this order twice.

* The pilot walker reads the three pilot beats of each REG (beats 0, 2 and 4, whose odd
  subcarrier is the pilot) and adds y conj(a + jb) per antenna into the bundle sums. It reads a
  pilot beat only when the beat after it is also in the buffer, so a bundle whose pilots are
  summed is wholly in the buffer.
* The data walker starts a bundle once its sums are complete. It turns the sums into the bundle's
  estimate and reads all six beats of each REG, one data element per cycle.

A REG takes nine cycles of the data walker, one per data element, in the order of the soft bits.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Phase
     - Beat read
     - Element
     - Note
   * - 0, 3, 6
     - 0, 2, 4
     - k = 0, 4, 8
     - Lower subcarrier of the beat
   * - 1, 4, 7
     - 1, 3, 5
     - k = 2, 6, 10
     - Lower subcarrier, the upper one is kept
   * - 2, 5, 8
     - none
     - k = 3, 7, 11
     - Kept upper subcarrier, the read port goes to the pilot walker

The pilot walker uses the three free read slots of every data REG, and all slots while the data
walker waits, so it sums bundle b + 1 while bundle b is combined. One bundle sum is held at a
time, and the estimate moves into the combiner with the first element of its bundle.

Arithmetic
~~~~~~~~~~

All arithmetic is on integers and is exact. The model (``pdcch_model.dmrs``) defines it and the
RTL matches it bit for bit. The pilot sums use the full 16-bit elements. The combining uses
12-bit estimates and the 12 high bits of each element, because the soft bits keep only 8 bits of
the result and the decoder 6, and 12-bit operands halve the multipliers.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Quantity
     - Definition
     - Width (signed)
   * - Pilot product
     - (a yI + b yQ) + j (a yQ - b yI)
     - 18 bits, magnitude at most 65,536
   * - Bundle sum
     - Sum of the 3L pilot products per antenna
     - 22 bits
   * - Estimate h
     - floor(sum / 2^s) with s = 8, 9, 10 for L = 2, 3, 6
     - 12 bits, magnitude at most 1,536
   * - Element y'
     - floor(y / 16) for I and Q
     - 12 bits
   * - Combined z
     - Sum over both antennas of (hI y'I + hQ y'Q) + j (hI y'Q - hQ y'I)
     - 25 bits
   * - Soft bit
     - floor(z 2^8 / 2^llr_shift) saturated to [-127, 127]
     - 8 bits

The real part of z gives soft bit 2i and the imaginary part soft bit 2i + 1 of data element i of
the REG, so a positive soft bit means that bit 0 is more likely (3GPP TS 38.211, section 5.1.3).
The sum is not divided by 3L, the shift s only keeps h in 12 bits, and the factor 2^8 lets
``llr_shift`` count as it would for 16-bit operands. For a noiseless channel with a gain of
magnitude g_a on antenna a and QPSK components of amplitude A at the port, a soft bit is about
c A^2 (g_0^2 + g_1^2) / 2^llr_shift with c = 0.75 for L = 2 and 0.5625 for L = 3 and 6. With
A = 1,448 (elements of rms 2,048), ``llr_shift`` = 16 and a Rayleigh channel of unit mean power per
antenna, the mean soft bit is about 47 and some 4% of the soft bits saturate.

The combiner holds the only multipliers of the front end, eight signed 12 x 12 products (four per
antenna), one element per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - 1
     - Eight 12 x 12 products, registered at 23 bits
   * - 2
     - Four-operand sums for the real and the imaginary part
   * - 3
     - Scaling by 2^8, arithmetic shift by ``llr_shift`` and saturation

ASAP7 has no multiplier cell. Trial syntheses at the slow corner with RVT cells used a 780 ps
clock, which is the 865 ps that uncertainty, skew and derate leave of the period, less some 85 ps
of margin. One registered 12 x 12 product met it, while a 16 x 16 product missed it by 31 ps and
took 1.8 times the area, so wider operands would have needed two stages and twice the cells. A
data element enters the combiner three cycles after its read and leaves it three cycles later. Its
two soft bits join the LLR word, which is written when it is full.

LLR buffer
~~~~~~~~~~

REG r occupies words 3r to 3r + 2 of the LLR buffer. Soft bit i of the REG is in word 3r + i div 8,
bits 8 (i mod 8) + 7 to 8 (i mod 8), and bits 18 to 23, the last six lanes of word 3r + 2, are
zero. A CORESET of 72 REGs uses 216 of the 256 words.

Even words are in one ``fakeram7_128x64`` and odd words in the other, at row w div 2, so a read of
an even word w returns {word w + 1, word w} two cycles later. The estimator writes one word at a
time and the sequencer reads pairs. The two never meet on the buffer, because the estimator writes
the first word of a CORESET only while ``llr_buffer_free`` is high. A read in a cycle with a write
returns stale data for the written macro.

Hand-over
~~~~~~~~~

``llr_done`` is a one-cycle pulse one cycle after the last word is written, and ``llr_slot`` holds
the CORESET's slot (``start_slot`` as taken at its start) until the next ``llr_done``. The
sequencer must lower ``llr_buffer_free`` in the cycle after ``llr_done`` and raise it when it has
gathered every candidate. The estimator samples it only before its first word of a CORESET,
which comes at least 40 cycles after the previous ``llr_done``, because the next CORESET must
first enter the buffer and its Gold generator must warm up.

The symbol buffer is released (``release_toggle`` changes) when the data walker has read the last
beat and ``queue_room`` from the verdict unit is high. With the DCI queue short of room the
ingress stays full, and the FFT is held off at the port rather than a CORESET being lost.

A CORESET's slot is taken in the top on the ungated core clock. ``start_slot`` follows the current
slot while no beat is pending and holds it from the edge at which ``beats_pending`` rises. That is
the edge at which the CORESET makes the core busy, so it is also the edge at which the pending
configuration set is frozen, and a CORESET's slot and set come from the same side of any
boundary. The estimator starts a cycle or two later, when, idle, it sees a non-zero count. It
then takes the configuration ports and ``start_slot``, which gives the CORESET's slot and the slot
of its DMRS sequence. An RB count that is not a multiple of 6 from 6 to 36 is rounded down to one
(6 at least), so that every bundle is whole and the estimator always ends.

Should the stream end short of the configured length, the estimator would wait for beats that
never come. It therefore drops the CORESET, without ``llr_done``, when the current slot
(``slot_number``) differs from the CORESET's slot while beats are still missing, and releases the
buffer. A CORESET whose first beat was counted before a boundary and whose beats are not all in
when the core sees that boundary is dropped in the same way. One whose first beat is counted after
the boundary is the new slot's and is decoded whole with the set in force after it.

``busy`` is high in every state but idle, which covers every read, write and output pulse, and
the waits for count 0 and for the end of the 64 cycles after a core reset. The top gates the
estimator's clock with the registered ``busy | beats_pending | ~rst_core_sync_n``.
``beats_pending`` comes from the ungated side of the symbol buffer, so the first beat of a
CORESET restarts the clock.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A beat arrives every 4.07 core cycles in mode A (rx 4.069 ns, core 1 ns) and in mode B
(8.138 ns, 2 ns). The data walker needs nine cycles per REG, 1.5 cycles a beat, plus one cycle per
bundle, and its free read slots carry the pilots, so the estimator keeps pace in both modes.
Nothing of a two-symbol bundle can be combined before its second symbol arrives, so the latency
after ``sym_last`` is set by the last bundle, its 9L cycles of combining and about 20 cycles of
crossing and pipeline.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - CORESET
     - Mode A
     - Mode B
     - Core B, rx A
   * - 6 RBs, one symbol, L = 6
     - 75
     - 75
     - 73
   * - 18 RBs, one symbol, L = 3
     - 48
     - 48
     - 130
   * - 36 RBs, two symbols, L = 2
     - 39
     - 39
     - 249
   * - 36 RBs, two symbols, L = 6
     - 75
     - 75
     - 204

The figures are core cycles from the handshake of the ``sym_last`` beat to ``llr_done``, measured
in the unit bench with a full-rate stream, and they vary by a cycle with the phase of the clocks.
The last column is the mixed pair that occurs only between the two switches of a mode change,
measured with 20% idle beats and switch windows. There a beat can come every two core cycles, so
the estimator falls behind and catches up after the stream.

Size
~~~~

The figures below come from trial syntheses of each unit alone at the slow corner with RVT cells,
the core units at a 780 ps clock and the ingress at the rx period. They are estimates, and the
macro areas rest on the macros' abstract.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Unit
     - Cells
     - Flops
     - Timing at 780 ps
   * - ``sym_ingress``
     - 394
     - 170
     - met at 4,069 ps
   * - ``symbol_buffer``
     - 814
     - 182
     - met, 70 ps to spare
   * - ``dmrs_estimator``
     - 9,379
     - 1,054
     - 6 ps short, on a 12 x 12 product
   * - ``llr_buffer``
     - 286
     - 129
     - met, 72 ps to spare

Of the estimator, the combiner takes about 3,060 cells and the Gold generator about 1,300.

Ports
~~~~~

``sym_ingress`` (rx clock)

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - rx clock, rx synchronized reset
   * - ``sym_data``
     - in
     - 128
     - beat
   * - ``sym_valid``, ``sym_first``, ``sym_last``
     - in
     - 1
     - port handshake and framing
   * - ``sym_ready_q``
     - out
     - 1
     - ready before the top's reset gating
   * - ``rx_switch_hold``
     - in
     - 1
     - rx switch window
   * - ``buf_wr_en``, ``buf_wr_addr``, ``buf_wr_data``
     - out
     - 1, 9, 128
     - symbol buffer write
   * - ``beat_count_gray``
     - out
     - 10
     - Gray beat count, rx register
   * - ``release_toggle``, ``core_active``
     - in
     - 1
     - from core registers, synchronized inside

``symbol_buffer`` (write on rx, read on the ungated core clock)

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wr_clk``, ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 1, 9, 128
     - rx write port
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - 1
     - core clock, core synchronized reset
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 9
     - core read
   * - ``rd_data``
     - out
     - 128
     - read data, two cycles after ``rd_en``
   * - ``beat_count_gray``, ``rx_rst_n``
     - in
     - 10, 1
     - from rx registers, synchronized inside
   * - ``beats_written``
     - out
     - 10
     - beats in the buffer, binary
   * - ``beats_pending``
     - out
     - 1
     - non-zero count, for the estimator's clock gate
   * - ``rx_in_reset``
     - out
     - 1
     - rx reset state in the core domain
   * - ``core_active``
     - out
     - 1
     - core reset state, to rx

``dmrs_estimator`` (gated core clock)

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock, core synchronized reset
   * - ``cfg_n_rb``, ``cfg_two_symbols``, ``cfg_interleaved``, ``cfg_bundle_code``
     - in
     - 6, 1, 1, 2
     - CORESET register fields
   * - ``cfg_dmrs_n_id``, ``cfg_rb_offset``, ``cfg_llr_shift``
     - in
     - 16, 9, 5
     - DMRS register fields
   * - ``slot_number``
     - in
     - 5
     - current slot, for the drop of a CORESET whose slot has ended
   * - ``start_slot``
     - in
     - 5
     - slot in force when the CORESET's first beat was counted
   * - ``beats_written``, ``rx_in_reset``, ``core_active``
     - in
     - 10, 1, 1
     - from the symbol buffer
   * - ``buf_rd_en``, ``buf_rd_addr``
     - out
     - 1, 9
     - symbol buffer read
   * - ``buf_rd_data``
     - in
     - 128
     - symbol buffer read data
   * - ``release_toggle``
     - out
     - 1
     - buffer release, to rx
   * - ``queue_room``
     - in
     - 1
     - DCI queue has room for a slot
   * - ``llr_wr_en``, ``llr_wr_addr``, ``llr_wr_data``
     - out
     - 1, 8, 64
     - LLR buffer write
   * - ``llr_buffer_free``
     - in
     - 1
     - sequencer has gathered the previous CORESET
   * - ``llr_done``, ``llr_slot``
     - out
     - 1, 5
     - CORESET written, its slot number
   * - ``busy``
     - out
     - 1
     - work in flight, keeps the clock running

``llr_buffer`` (core clock)

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core synchronized reset
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - in
     - 1, 8, 64
     - estimator write
   * - ``rd_en``, ``rd_word``
     - in
     - 1, 8
     - sequencer read of an even word
   * - ``rd_data``
     - out
     - 128
     - {word + 1, word}, two cycles after ``rd_en``

Verification
~~~~~~~~~~~~

The unit bench (``tests/unit/frontend``, run by its ``run.sh``) connects the four units with the
macro models, a model of the top's clock gate on the estimator and two reset synchronizers. Its
vectors are written by a script from ``pdcch_model.dmrs`` on CORESETs built from random data, the
DMRS, a random channel per bundle and antenna, and noise. The script stops if the model's soft bits
disagree with the transmitted bits on more than a quarter of the elements. The bench plays the
sequencer, reads every LLR word after ``llr_done`` and compares it with the model, checks
``llr_slot``, and fails on a beat taken in a switch window, on an LLR write while it owns the
buffer, and on a CORESET's first beat taken while ``queue_room`` is low.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Content
     - Clocks (core, rx)
   * - ``basic_a``, ``basic_b``
     - Nine CORESETs with every bundle size, 6 to 36 RBs, one and two symbols, full-scale
       samples, a sequencer that holds the buffer for 3,000 cycles, ``queue_room`` low for 2,000
       cycles, and the illegal RB counts 40 and 13
     - 1 and 4.069 ns, 2 and 8.138 ns
   * - ``basic_mixed``
     - As above, with 20% idle beats and rx switch windows
     - 2 and 4.069 ns
   * - ``reset_a``, ``reset_b``, ``reset_slow_rx``
     - rx reset at beat 100 with the rest of the stream sent, core reset at beat 100, rx reset
       with the next CORESET's first beat offered at once, a stream six beats short, each followed
       by a CORESET that must be exact. Then a stream six beats long, a 36-beat CORESET in a
       520-beat stream, an rx reset while the estimator waits for ``queue_room``, and a core reset
       with the estimator idle and the next first beat offered during the reset.
     - 1 and 4.069 ns, 2 and 8.138 ns, 1 and 8.138 ns
   * - ``late_basic``, ``late_reset``
     - The basic and reset vectors with a bench model of the synchronizer in which a bit that
       changed since the last edge is caught late at random
     - 1 and 4.069 ns, 2 and 4.069 ns

All eight runs pass, and ``late_reset`` also passes with eight other seeds in both clock pairs.
A run with one expected word changed fails with that word reported. The bench switches no clock,
it only raises ``rx_switch_hold``. Hand-made faults in the RTL are found by the runs: ready
during a switch window, a release without ``queue_room``, a write without ``llr_buffer_free``,
and no drop of a short stream. A fault that lets ``beats_written`` follow the count during an rx
reset is not found, because the estimator drops the CORESET on ``rx_in_reset`` in the same cycles
and ignores the count until rx is out of reset, so the hold is a second guard.
