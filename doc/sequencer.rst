Candidate sequencer
-------------------

``cand_sequencer`` turns the soft bits of one CORESET into a stream of decoder candidates. For
every CORESET it works out the slot's candidates from the configuration and the slot number, and
for each candidate it reads the soft bits of the candidate's REGs from the LLR buffer, descrambles
them, undoes the rate matching and the sub-block interleaving, and writes the result into the
decoder's channel-LLR buffer together with the information-bit mask. It then offers the
candidate with ``cand_valid``. The next candidate is prepared while the decoder works on the
current one, so the decoder runs candidates back to back.

The unit is built from six modules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``seq_planner``
     - Bundle geometry of the CORESET, the per-slot candidate limits and count, and the first CCE
       of every candidate. It uses ``seq_divider`` (one quotient bit a cycle) and ``seq_hash``
       (the UE-specific offset Y, one radix-4 multiply step a cycle).
   * - ``seq_gold_prep``
     - Gold sequence states at c(0) for the common and the UE-specific space, prepared once per
       configuration.
   * - ``seq_reg_reader``
     - Walks the REGs of a candidate in mapping order, reads two LLR words a cycle, descrambles
       and quantizes every soft bit.
   * - ``seq_rate_recover``
     - Window of REGs, rate recovery block by block into a staging copy of the channel-LLR buffer
       (32 rows of 16 six-bit LLRs), and the copy into the decoder.
   * - ``seq_mask_walk``
     - Walk of the reliability order (``seq_reliability_rom``) that marks the K information
       sub-channels, and the copy of the mask into the decoder.
   * - ``cand_sequencer``
     - Configuration hold, CORESET start, candidate load, hand-over and LLR buffer release.

Ports
~~~~~

All ports are on ``clk_core``, and ``rst_n`` is the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized active-low reset
   * - ``cfg_enable``
     - in
     - 1
     - CTRL bit 0
   * - ``cfg_n_rb``, ``cfg_two_symbols``, ``cfg_interleaved``
     - in
     - 6, 1, 1
     - CORESET bits 5:0, 6 and 7
   * - ``cfg_bundle_code``, ``cfg_rows_code``, ``cfg_shift``
     - in
     - 2, 2, 9
     - CORESET bits 9:8 (L), 11:10 (R) and 24:16 (n_shift)
   * - ``cfg_rnti0``, ``cfg_rnti1``
     - in
     - 16, 16
     - RNTI register
   * - ``cfg_uss_n_id``, ``cfg_cell_id``
     - in
     - 16, 10
     - SCRAMBLE register
   * - ``cfg_css_counts``, ``cfg_css_size``
     - in
     - 16, 8
     - CSS bits 15:0 (AL1 count in 3:0 to AL8 count in 15:12) and 23:16 (A)
   * - ``cfg_uss_counts``, ``cfg_uss_size``
     - in
     - 16, 8
     - USS bits 15:0 and 23:16
   * - ``cfg_coreset_id``, ``cfg_n_ci``
     - in
     - 4, 4
     - USS bits 27:24 (p) and 31:28 (n_CI)
   * - ``llr_done``, ``llr_slot``
     - in
     - 1, 5
     - the estimator has written a CORESET, and its slot number
   * - ``llr_buffer_free``
     - out
     - 1
     - the estimator may write the LLR buffer
   * - ``llr_rd_en``, ``llr_rd_word``
     - out
     - 1, 8
     - LLR buffer read of words ``llr_rd_word`` + 1 and ``llr_rd_word`` (always even), registered
   * - ``llr_rd_data``
     - in
     - 128
     - {word + 1, word}, two cycles after the request
   * - ``queue_room``
     - in
     - 1
     - the DCI queue has room for a slot
   * - ``slot_count_valid``, ``slot_count``, ``slot_skipped``
     - out
     - 1, 6, 7
     - one-cycle report of the CORESET's candidate count and of the configured candidates left out
   * - ``cand_valid``, ``cand_ready``
     - out, in
     - 1, 1
     - candidate hand-over
   * - ``cand_n_log``, ``cand_k``, ``cand_a``
     - out
     - 4, 8, 8
     - log2 N (7, 8 or 9), K = A + 24 and A
   * - ``cand_rnti0``, ``cand_rnti1``
     - out
     - 16, 16
     - RNTIs of the CRC check
   * - ``cand_meta``
     - out
     - 20
     - {search space, AL code, first CCE, slot, last of slot, 7'b0}
   * - ``chllr_free``
     - in
     - 1
     - the decoder's channel-LLR buffer may be overwritten
   * - ``chllr_wr_en``, ``chllr_wr_row``, ``chllr_wr_data``
     - out
     - 1, 5, 96
     - channel LLRs 16 r to 16 r + 15 of row r, LLR 16 r + j at bits 6 j + 5 to 6 j
   * - ``mask_wr_en``, ``mask_wr_row``, ``mask_wr_data``
     - out
     - 1, 4, 32
     - bit i of row r set when sub-channel 32 r + i carries an information bit

CORESET start
~~~~~~~~~~~~~

The configuration ports are sampled into a held copy in every cycle in which no CORESET is in
progress, and the copy is frozen from the start of a CORESET until its last candidate is taken by
the decoder. A register write that lands while a CORESET is decoded therefore takes effect with
the next CORESET.

``llr_done`` marks the CORESET as pending and stores ``llr_slot``. A pending CORESET starts when
no CORESET is in progress and ``queue_room`` is high. ``llr_buffer_free`` is low from the cycle
after ``llr_done`` until the last candidate's reads have returned, and goes high again directly
after the count when the CORESET has no candidate.

Candidate list
~~~~~~~~~~~~~~

Candidates come in this order: the common space, then the UE-specific space, within a space
aggregation levels 8, 4, 2 and 1, and within a level m = 0, 1, and so on. The CORESET has
N_CCE = n_rb x symbols / 6 CCEs. The first CCE of candidate m at level L follows 3GPP TS 38.213,
section 10.1::

  first CCE = L x ((Y + floor(m N_CCE / (L M)) + n_CI) mod floor(N_CCE / L))

M is the configured count of the level. In the common space Y = 0 and n_CI = 0. In the
UE-specific space Y is Y_p,n for n equal to the slot number, with Y_p,-1 = rnti0,
Y_p,n = (A_p Y_p,n-1) mod 65537, and A_p = 39827, 39829 or 39839 for p mod 3 = 0, 1 or 2
(p = ``cfg_coreset_id``). n_CI is ``cfg_n_ci``. Y takes slot + 1 multiplications of nine cycles
each, which run in parallel with the common space.

A group of candidates (one space at one level) is decoded only when all of these hold:

- the block is enabled and the CORESET geometry is valid (see special cases),
- L <= N_CCE,
- 12 <= A <= 140,
- K = A + 24 <= E = 108 L, so A <= 84 at level 1.

The candidates of the usable groups are then taken in the order above while the slot stays within
its limits: at most 8 candidates of N = 512 (levels 4 and 8), 12 of N = 256 (level 2), 16 of
N = 128 (level 1) and 36 in all. A candidate that would pass a limit is left out, and every later
candidate of its group too. ``slot_count`` is the number of candidates that will be decoded and
``slot_skipped`` the number of configured candidates (the sum of the eight count fields) that will
not, whatever the reason. Both are reported with ``slot_count_valid`` some 70 cycles after the
start. A count of zero means that no candidate follows, so the verdict can be given at once.

Candidates that share CCEs, such as the repeats of a common-space level whose count exceeds
floor(N_CCE / L), are decoded each time. The last decoded candidate carries last of slot in
``cand_meta``.

REGs and bit order
~~~~~~~~~~~~~~~~~~

REGs are numbered time-first, r = rb x symbols + symbol. Following 3GPP TS 38.211, section
7.3.2.2, REG bundle b holds REGs b L to b L + L - 1, and CCE j holds the bundles f(x) for
x = 6 j / L to 6 j / L + 6 / L - 1. With interleaving f(x) = (r C + c + n_shift) mod (N_REG / L)
with x = c R + r and C = N_REG / (L R). Without it L = 6 and f(x) = x, which the hardware runs as
the interleaved case with R = 1 and n_shift = 0.

The coded bits of a candidate fill its REs in increasing subcarrier first and then in increasing
symbol (3GPP TS 38.211, section 7.3.2.5). Each REG carries nine data REs and so 18 soft bits, so
the candidate's REGs are taken symbol by symbol, and within a symbol in increasing RB. Soft bit
18 g + i of the candidate is soft bit i of the g-th REG in that order. With interleaving this
order is not the order of the CCEs. ``seq_reg_reader`` finds it by scanning all bundles of the
CORESET once per symbol, tracking (r, c) with counters and testing f^-1(b) against the
candidate's range of x.

Reading and descrambling
~~~~~~~~~~~~~~~~~~~~~~~~

A REG takes two reads. For an even REG r the reads are at words 3 r and 3 r + 2 and give soft
bits 0 to 15 and 16 to 17. For an odd REG they are at words 3 r - 1 and 3 r + 1 and give soft
bits 0 to 7 and 8 to 17.

The PDCCH bits are scrambled from c(0) with c_init = (n_RNTI 2^16 + n_ID) mod 2^31 (3GPP TS
38.211, section 7.3.2.3). In the UE-specific space n_RNTI = rnti0 and n_ID = ``cfg_uss_n_id``, in
the common space n_RNTI = 0 and n_ID = ``cfg_cell_id``. ``seq_gold_prep`` runs the 1,600-step
warm-up for both spaces, 16 steps a cycle (100 cycles), whenever either c_init of the held
configuration differs from the one it last prepared. A candidate is loaded only when both states
are ready. Each candidate starts from the prepared state and advances it 18 steps per REG, so the
sequence bit of soft bit k is c(k).

Rate recovery
~~~~~~~~~~~~~

Each soft bit s in [-127, 127] of the LLR buffer becomes a channel LLR in one step, where c is its
sequence bit::

  q = sign(s) x min(31, (|s| + 2) >> 2), negated when c = 1

so ``|s| / 4`` is rounded to the nearest integer, halves away from zero. The channel LLRs y_n
of the sub-block interleaver output follow from q_k, k = 0 .. E - 1, by the inverse of the bit
selection of 3GPP TS 38.212, section 5.4.1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Level
     - Case
     - y_n
   * - 8 (E = 864, N = 512)
     - repetition
     - q_n + q_(n+512) saturated to [-31, 31] for n < 352, q_n above
   * - 4 (E = 432, N = 512)
     - puncturing
     - 0 for n < 80, q_(n-80) above
   * - 2 (E = 216, N = 256)
     - puncturing when A <= 70
     - 0 for n < 40, q_(n-40) above
   * - 2
     - shortening when A > 70
     - q_n for n < 216, +31 above
   * - 1 (E = 108, N = 128)
     - puncturing when A <= 23
     - 0 for n < 20, q_(n-20) above
   * - 1
     - shortening when A > 23
     - q_n for n < 108, +31 above

Puncturing applies when 16 K <= 7 E (3GPP TS 38.212, section 5.4.1.1). The decoder receives the
LLR of code bit x_J(n) equal to y_n, with J(n) = P(floor(32 n / N)) N / 32 + n mod (N / 32) and P
from Table 5.4.1.1-1. The repeated bits are added after quantization, so a position received
twice carries the saturated sum of two rounded values.

The hardware works in blocks of N / 32 positions (4, 8 or 16). The offsets 20, 40 and 80 are whole
blocks and E is 27 or 54 blocks, so every block is either constant (0 or +31) or a run of N / 32
consecutive soft bits. Block i is taken from a window of four REGs at an even offset and written
to block P(i) of the staging buffer, where each position keeps its lane (j mod 16). For the
repetition a second pass over blocks 0 to 21 reads the staging row back and adds the second
values. A candidate takes 32 block steps, or 54 at level 8, at one a cycle when the window has the
data.

Information mask
~~~~~~~~~~~~~~~~

The information sub-channels are the K most reliable ones of the reliability order for N (3GPP TS
38.212, section 5.3.1.2, Table 5.3.1.2-1) that are not pre-frozen (section 5.4.1.1, n_PC = 0). For
the sizes used here the pre-frozen set is a range.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Pre-frozen sub-channels
   * - repetition (level 8)
     - none
   * - puncturing at N = 128, 256, 512
     - below 42, 84 and 168, that is below max(N - E, ceil(3N/4 - E/2))
   * - shortening at N = 128, 256
     - from 108 and from 216 (E) on

``seq_mask_walk`` reads the order from the most reliable end, two entries a cycle, and stops at
the K-th usable entry. The walk takes at most 128, 204, 166 and 164 entries for levels 1, 2, 4 and
8, that is 64, 102, 83 and 82 cycles. The mask of the previous candidate is kept when the level
and K repeat, which is the case for every candidate of a group after the first. The ROM (``rtl/seq_reliability_rom.sv``) is generated
from the model's table by ``python3 -m pdcch_model.ratematch``.

Hand-over to the decoder
~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is loaded into the reader, the rate recovery and the mask walk as soon as the
previous candidate has been copied out. When all three are done, the sequencer copies N / 16
channel rows and N / 32 mask rows into the decoder, one row of each per cycle, and then raises
``cand_valid`` with the candidate's fields. The copy starts only when

- ``cand_valid`` is low, so the decoder has taken the previous candidate and its mask,
- ``chllr_free`` is high, and
- ``chllr_free`` has been seen low since the last handshake.

The last rule keeps the copy out of the decoder's buffer until the decoder has shown that it took
the buffer, however late its ``chllr_free`` falls. The decoder must therefore lower
``chllr_free`` after every handshake (the decoder does so in the next cycle) and raise it once
the root has read the buffer for the last time. ``cand_valid`` stays high with its fields until
``cand_ready``.

Cycle budget
~~~~~~~~~~~~

A candidate costs its gather, the larger of the reads and block steps or the mask walk, plus the
copy and a few cycles of hand-over. The reads take two cycles per REG (12 L) plus one cycle for
every bundle outside the candidate in each symbol's scan, and they overlap the block steps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (core cycles)
     - N = 128
     - N = 256
     - N = 512 (level 4)
     - N = 512 (level 8)
   * - reads, two per REG
     - 12
     - 24
     - 48
     - 96
   * - bundle scan, worst extra
     - 66
     - 60
     - 48
     - 24
   * - block steps
     - 32
     - 32
     - 32
     - 54
   * - mask walk, worst K
     - 64
     - 102
     - 83
     - 82
   * - copy into the decoder
     - 8
     - 16
     - 32
     - 32
   * - candidate interval, measured worst
     - 93
     - 126
     - 174 (levels 4 and 8 together)
     -

The interval is the time between two handshakes with a decoder that takes every candidate at
once, which is the time the sequencer needs per candidate. The shortest decode is that of a
128-bit candidate with A = 12, 195 cycles in the decoder's model, so every gather fits inside the
decode of the candidate before it. The tightest case is a level-1 candidate of the common space
followed by a level-8 candidate of the UE-specific space in a 36-RB, two-symbol CORESET with
bundles of two, where 21 cycles are left. The bench's slow decoder, at 192 cycles for N = 128,
never waited for a candidate.

The count reaches the verdict unit 72 cycles after ``llr_done`` (three divisions of the geometry
and eight limit steps). In the bench the first candidate was offered 162 to 271 cycles after
``llr_done`` when the start was not held by ``queue_room``, with the 100-cycle warm-up of a new
configuration running in parallel. Y needs up to 20 multiplications of nine cycles from the
start, so a slot whose first candidate is in the UE-specific space can wait up to about 110
cycles more.

Special cases
~~~~~~~~~~~~~

- A geometry that 3GPP TS 38.211, section 7.3.2.2, does not allow gives no candidate: ``n_rb``
  other than 6, 12, ..., 36, L = 3 (code 1) with interleaving, which needs three symbols, and an
  interleaver whose R does not divide N_REG / L. Codes 3 of L and R are read as 6. Without
  interleaving the L and R codes are ignored.
- ``cfg_enable`` low gives no candidate.
- rnti0 = 0 gives Y = 0 in every slot, because the standard assumes a non-zero n_RNTI.
- A core reset drops the CORESET in progress together with its count and candidates.

Verification
~~~~~~~~~~~~

The unit bench (``tests/unit/cand_sequencer/run.sh``) lints the RTL with Verilator ``-Wall``,
writes vectors from the model with ``gen_vectors.py`` and runs the bench in Verilator. Every
CORESET has its own configuration and random soft bits in the LLR buffer. Six configurations are
directed (the limits, a narrow CORESET with large payloads, the longest mask walks, the longest
gather, a bad geometry and a disabled block), two of them run twice, and the rest are random. The bench checks the count report, every field of
every candidate, and every channel row and mask row against the model. It also checks that no
channel row is written while the decoder owns its buffer, that ``llr_buffer_free`` falls in the
cycle after ``llr_done`` and rises once, and that no LLR read follows its rise. Every third
CORESET runs with a slow decoder, the others with one that takes candidates at once. The slow
decoder takes 24 cycles per channel row, keeps ``chllr_free`` high for 50 cycles after the
handshake, and then low for half the decode time. While a CORESET runs, the bench writes other
values to the count, size and RB ports, which the held configuration must ignore.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Run (30 CORESETs, seed 20, 0.2 s of simulation)
     - Result
   * - candidates checked against the model
     - 321 (318 and 3 before a reset), no difference
   * - CORESETs without candidates (bad geometry, disabled, none usable)
     - 3, count 0 and buffer released
   * - limits reached (36 candidates, 19 left out)
     - 1
   * - start held by ``queue_room`` for 200 cycles
     - 1
   * - core reset after three candidates, CORESET restarted in the first cycle after it
     - 1, outputs idle in reset, all 21 candidates equal after the restart
   * - scrambling identity changed during the warm-up
     - 1
   * - decoder waiting for a candidate (slow decoder)
     - 0 cycles

The bench was seen to fail on a wrong expected row and on a wrong count. Of 15 hand-made RTL
faults it caught all but one. They were the rounding, a pattern entry, A_p for p mod 3 = 1 and 2,
a candidate limit, n_CI, the interleaver column step, the negative saturation, the ``chllr_free``
interlock, the K count of the second walk lane, the mask reuse key, the REGs per bundle, the
warm-up length, the puncturing limit of level 2, and the pre-frozen limit of N = 256 moved from 84
to 83. The last is the one missed. That fault is equivalent,
because sub-channel 83 ranks 143rd among the usable ones and K is at most 94 when puncturing
applies.

The model was checked against an independent implementation of the same rules in the
transmitter model (rate matching and information set for every A at every level, candidate
lists and RE order for 3,000 random configurations). Not run for this unit: synthesis and static
timing.
