Polar decoder
-------------

``polar_decoder`` decodes one candidate at a time with a CRC-aided successive-cancellation list
decoder of eight paths. It takes the candidate's N channel LLRs (N = 128, 256 or 512) and its
information mask from the sequencer, walks the code tree in decoding order, keeps the eight best
paths after every information bit, checks each path's CRC-24 syndrome against both RNTIs as the
bits are decided, and hands the best path to the verdict unit when it passes. Every path has 16
processing elements (``PE_COUNT``), so one step computes 16 LLRs of all eight paths. The 16-LLR
lane word of the path-LLR store fixes this number, and elaboration rejects any other value.

The unit is built from five modules.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``polar_decoder``
     - Candidate hand-over, channel-LLR buffer and masks, tree walk and step control, register
       arrays, pointers, partial sums, metrics, payload and syndrome per path, final selection.
   * - ``polar_pe``
     - One processing element (f or g of one LLR pair).
   * - ``polar_llr_store``
     - Path-LLR store of four ``ram_64x256`` macros, read register and 8 by 8 lane crossbar.
   * - ``polar_sorter``
     - Two-cycle ranking of the 16 path extensions and selection of the best eight.
   * - ``polar_crc_walker``
     - Walk of the CRC interleaving pattern, giving each information bit's syndrome column and
       payload position.

Ports
~~~~~

All ports are on ``clk`` (the gated core clock) and ``rst_n`` (synchronous, active low).

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - candidate handshake, ``cand_ready`` is high while the decoder is idle
   * - ``cand_n_log``
     - in
     - 4
     - log2 N (7, 8 or 9)
   * - ``cand_k``, ``cand_a``
     - in
     - 8, 8
     - K = A + 24 and A (A is implied by K and is not used)
   * - ``cand_rnti0``, ``cand_rnti1``
     - in
     - 16, 16
     - RNTIs for the CRC mask, ``cand_rnti1`` = 0 means unused
   * - ``cand_meta``
     - in
     - 20
     - passed to ``res_meta`` unchanged, bit 7 is the last candidate of the slot
   * - ``chllr_wr_en``, ``chllr_wr_row``, ``chllr_wr_data``
     - in
     - 1, 5, 96
     - channel-LLR row write, LLR 16 r + j in bits 6 j + 5 .. 6 j
   * - ``chllr_free``
     - out
     - 1
     - the sequencer may write channel rows
   * - ``mask_wr_en``, ``mask_wr_row``, ``mask_wr_data``
     - in
     - 1, 4, 32
     - next-candidate mask row write, bit i of row r is position 32 r + i
   * - ``res_valid``
     - out
     - 1
     - one-cycle result strobe
   * - ``res_pass``, ``res_rnti_idx``
     - out
     - 1, 1
     - a path passed, and which RNTI it matched
   * - ``res_meta``, ``res_last``
     - out
     - 20, 1
     - the candidate's ``cand_meta`` and its bit 7
   * - ``res_payload``
     - out
     - 140
     - a_0 at bit 139 down to a_(A-1) at bit 140 - A, lower bits zero, all zero when no path passed
   * - ``busy``
     - out
     - 1
     - a candidate is in flight or ``res_valid`` is high

The result outputs are registers and hold their values until the next result, also while the
clock is stopped.

Hand-over
~~~~~~~~~

The sequencer writes the mask rows into the next-candidate mask buffer and the channel rows into
the channel-LLR buffer, then raises ``cand_valid``. The decoder takes the candidate in the cycle
in which ``cand_valid`` and ``cand_ready`` are both high. In that cycle it copies the mask buffer
into the current mask, so the sequencer may write the next mask from the following cycle on.
``chllr_free`` falls in the cycle after the handshake and rises in the cycle after the root's
right-child step has read its last channel row, about half-way through the decode. The sequencer
writes channel rows only while ``chllr_free`` is high. The decoder reads only mask positions
below N and channel rows below N / 16.

``res_valid`` is high for one cycle. ``cand_ready`` is high in that cycle, so a waiting candidate
is taken in the same cycle and candidates run back to back with no idle cycle.

Clock gating
~~~~~~~~~~~~

``clk`` may stop while ``busy`` is low and no candidate is offered. The channel-LLR buffer and
the mask buffer are written by the sequencer while the decoder is idle, so the gate enable must
also be high in every cycle in which ``chllr_wr_en`` or ``mask_wr_en`` is high. Both strobes are
register outputs of the sequencer and may go straight to the enable of the clock gate, beside its
registered term, because the gate samples its enable at the end of the cycle.

Arithmetic
~~~~~~~~~~

Channel LLRs are 6-bit signed values and are sign-extended to the internal 8 bits. Internal LLRs
are 8-bit signed values in -127 .. +127, and a positive LLR favours bit 0.

- f(a, b) has the sign of a XOR the sign of b (a negative value counts as sign 1, zero as sign 0)
  and the magnitude ``min(abs(a), abs(b))``, so f(0, -5) = 0.
- g(a, b, s) is b + a for s = 0 and b - a for s = 1, saturated to -127 .. +127.
- For a node at depth d with LLRs alpha of length 2 S, the left child gets f(alpha_i,
  alpha_(i+S)) and the right child g(alpha_i, alpha_(i+S), beta_i) for i < S, where beta is the
  left child's partial-sum word (its codeword, x = u G).

Path metrics are 12-bit unsigned values that saturate at 4095. Deciding LLR L as bit 0 costs -L
when L < 0 and nothing otherwise, and deciding it as bit 1 costs L when L > 0 and nothing
otherwise. A node decided as all zeros or all ones costs the sum of these penalties over its LLRs
(at most 16 x 127, an 11-bit value), and the metric adds it with saturation.

Node types
~~~~~~~~~~

Every node of up to 16 bits is classified from the current mask when the step that produces its
LLRs is set up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Type
     - Handling
   * - rate-0
     - All bits frozen. Every path adds its zero penalty and the node's codeword is zero.
   * - repetition
     - Only the last bit is an information bit. Every path is extended with both codewords (all
       zeros and all ones) and the list is pruned once. A single information bit is the
       one-bit case of this type.
   * - split
     - Any other node, and every node of 32 bits or more. Its children are produced in turn.

Deciding larger rate-0 and repetition nodes whole would save about 70 cycles at N = 512 and
K = 164. It is left out, because it needs penalty accumulation over store steps, and the budget
holds without it. A one-bit frozen leaf is a rate-0 node.

Storage
~~~~~~~

The channel-LLR buffer holds 32 rows of 16 six-bit LLRs in flops and is read two rows a cycle
(rows k and k + N / 32 for output group k of the root).

Each path owns one 128-bit lane (16 LLRs) of the path-LLR store. The four macros at one address
give the eight lanes, lane l in macro l / 2, bits 128 (l mod 2) and up. The store holds the
arrays of 256, 128, 64 and 32 LLRs of each path.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Array
     - Addresses
     - Word w holds LLRs
   * - 256 LLRs
     - 0 .. 15
     - 16 w .. 16 w + 15
   * - 128 LLRs
     - 16 .. 23
     - 16 w .. 16 w + 15
   * - 64 LLRs
     - 24 .. 27
     - 16 w .. 16 w + 15
   * - 32 LLRs
     - 28 .. 29
     - 16 w .. 16 w + 15

Arrays of 16, 8, 4 and 2 LLRs sit in a 30-entry register file per path, at entry 32 - 2S for an
array of S LLRs. The store is single-port, so every cycle is either a read or a write of all
eight lanes at one address. Read data is registered and passes the lane crossbar. The crossbar
output of a step's a word is registered again, and its b word goes from the read register
through the crossbar straight to the processing elements. The read register still holds the b
word in the processing-element cycle, because the next read of a step comes after it.

The channel-LLR buffer, the register arrays, the partial sums, the codeword blocks, the store's
read and crossbar registers, the processing-element outputs, the channel rows, the penalty sums
and the walker's entry flags, staged entry and queue carry no reset, because each is written
before it is read. Every other flop resets synchronously.

Every path has a pointer per array size, naming the lane or register file that holds its array of
that size. A step that splits a node of size 2S writes every path's own array of size S and
points every path's pointer of size S at itself. On a list selection a new path takes its
parent's pointers, so arrays are shared, never copied. Because all paths write the same size in
the same step, a shared array is never overwritten while another path still needs it.

Partial sums of nodes of up to 32 bits are kept per path as one word per node size (1, 2, 4 ..
32 bits, 63 bits in all). The word of size S holds the codeword of the current node of size S
so far. It is cleared when a node of size S is produced (after the right child's g step has read
it), and a decided repetition node at position p with S_d bits and bit u adds u to bit t of the
word of every size S' >= S_d when t has no set bit outside p OR (S_d - 1), taken modulo S'. The
word of size S is therefore the left sibling's codeword when the right child of size S is
produced.

Nodes of 64 bits and more keep no partial-sum word. When a node of 32 bits is finished, every
path writes its word of 32 bits (the node's codeword) into its own slot of a codeword block
store, at block (p / 32) mod 8 for a node at position p, and points its block pointer there. The
write comes in the first cycle of the right child that follows the node and takes the word as
that cycle's copy leaves it. A selection copies the
eight block pointers of a path like its array pointers. The left sibling of S >= 64 bits starting
at block b0 holds the blocks b0 .. b0 + S / 32 - 1, and bit t of its codeword is the XOR of bit
t mod 32 of every block r of it for which (r - b0) holds every set bit of t / 32. A block is
overwritten only by the block eight places on, which comes after the root's right child has
read it, so eight blocks serve every length. This replaces 3,584 copied partial-sum bits by
2,048 block bits and 192 pointer bits.

Schedule
~~~~~~~~

The decoder works in steps, and each step produces the LLRs of one node from its parent. After a
split node its left child follows. After a rate-0 or repetition node at position p with S bits,
the next node starts at q = p + S and has the size of the lowest set bit of q, and it is a right
child. The decode ends when q = N. The position q and its size are registered in the first cycle
of every step, so a rate-0 or repetition step takes at least two cycles. Each step has a fixed
length, so the cycle count depends only on N and the mask.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Cycles
     - Timing within the step
   * - root, child of N / 2 into the store
     - N / 32 + 2
     - channel rows of group k read in cycle k, processing elements in k + 1, store write in
       k + 2
   * - store parent, child of 32 or more
     - 3 M + 3
     - M = S / 16 groups, reads of parent words k and k + M in cycles 3 k and 3 k + 1,
       processing elements in 3 k + 4, write in 3 k + 5
   * - parent of 32, split or rate-0 child of 16
     - 5
     - reads of words 28 and 29 in cycles 0 and 1, processing elements and register write in 4
   * - parent of 32, repetition of 16
     - 8
     - processing elements in 4, penalty sums in 5, metric add in 6, rank and selection in 7
   * - register parent, split child
     - 1
     - processing elements and register write in cycle 0
   * - register parent, rate-0 child
     - 2
     - processing elements in cycle 0
   * - register parent, one-bit repetition
     - 3
     - metric add in cycle 1, rank and selection in 2, the copy cycle is the next step's first
   * - register parent, repetition of 2 .. 8 bits
     - 4
     - penalty sums in cycle 1, metric add in 2, rank and selection in 3

A rate-0 node of one bit adds its penalty in the cycle after its processing-element cycle, and a
larger one in the second cycle after it, while the next steps run. No metric update can meet a
selection, because a larger rate-0 node is followed by a step of at least two cycles. The
result follows the last step by four cycles (two drain cycles, the syndrome compare and the
selection), and the decode length is the cycle count from the handshake (cycle 0) to
``res_valid``.

The decode length is one cycle for the handshake, plus the lengths of all steps, plus four.
The worst K of every mother code length, with the information sets of the rate matching, gives
these counts. At N = 512 the count is the same for E = 432. Every K from 36 to 164 was searched
for each length with the model.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cycles
     - N = 512, K = 164, E = 864
     - N = 256, K = 164, E = 216
     - N = 128, K = 108, E = 108
   * - root steps
     - 36
     - 20
     - 12
   * - store steps (parents of 256, 128 and 64)
     - 372
     - 132
     - 36
   * - steps from 32 into registers
     - 169
     - 83
     - 40
   * - register split steps
     - 139
     - 140
     - 95
   * - register rate-0 steps
     - 20
     - 6
     - 2
   * - one-bit decisions
     - 420
     - 450
     - 324
   * - larger repetition decisions
     - 84
     - 52
     - 0
   * - start and result
     - 5
     - 5
     - 5
   * - decode length
     - 1,245
     - 888
     - 514

A worst slot of 8 candidates of 512, 12 of 256 and 16 of 128 takes 8 x 1,245 + 12 x 888 +
16 x 514 = 28,840 cycles of decoding, against 30,400. A 512-bit candidate takes at most 1,245
cycles against 1,425. The schedule grew from 1,075 cycles for timing (rate-0 steps of two
cycles) and for size (arrays of 32 LLRs in the store).

List management
~~~~~~~~~~~~~~~

At the handshake path 0 is valid with metric 0 and paths 1 to 7 are invalid. A repetition node
extends path l with bit u as candidate 2 l + u, whose metric is the path metric plus the node's
penalty for u. Candidate j ranks ahead of candidate i when j's path is valid and i's is not, or
both have the same validity and j's metric is smaller, or the metrics are equal and j < i. New
path k takes the candidate of rank k, for k = 0 .. 7, with its metric and its parent's validity.
So the ranking is a strict order and the new paths come out sorted, best first.

The selection takes two cycles. The first adds the penalties and compares all 120 pairs, the second
counts each candidate's rank and picks the candidate of every rank with a one-hot match,
registering the parent and the bit of each new path. The cycle after the selection is the copy
cycle. At its end the partial sums, array pointers, block pointers, payload bits and syndromes of
all paths take their parents' values, about 2,200 flops. The parent map is the identity in every
other cycle.

The next step already works on the new list in the copy cycle, and nothing in its operand path
goes through the parent map. A register step reads its parent array through a one-hot read
select per path, which is loaded when the step before it ends. After a decision it is formed in
the selection cycle from the sorter's one-hot parents and the parents' pointers of the next
array size. The new bit's share of the next step's beta is formed in the selection cycle as
well and registered, so only 16 partial-sum bits per path pass the parent map before a
processing element, and they enter it last.

CRC
~~~

The interleaving pattern of 3GPP TS 38.212, section 5.3.1.1, Table 5.3.1.1-1 (164 entries) is a
constant in ``polar_crc_walker``. The j-th information bit in decoding order is c_Pi(j), where Pi
keeps the pattern entries v >= 164 - K in table order and Pi(j) = v - (164 - K). Its syndrome
column is D^(K-1-Pi(j)) = D^(163-v) modulo gCRC24C(D) (3GPP TS 38.212, section 5.1), which does
not depend on K, and it is a payload bit exactly when v < 140, at payload position v - 164 + K.

The walker registers the threshold 164 - K at the handshake and, in the next cycle, a flag for
every pattern entry that passes it. It then reads the flags in rows of 16, takes the first
flagged entry of the row after the last one it took, and moves to the next row when no other
entry of the row is flagged. The rows shift down in the cycle after a row is done, so the
current row is always the lowest and the search pauses for that cycle. A taken entry's value
and column are looked up in a stage of their own before it enters the queue. The queue holds up
to four entries, each with its column, payload flag and position, and the copy cycle of every
decision pops one. The model follows this timing and checks for every candidate that the entry
is queued before its decision.

Each path's syndrome adds the column of every bit decided as 1, and the payload bit is written
at its position in the path's 140-bit payload word, so the payload needs no reordering. The CRC
of 3GPP TS 38.212, section 7.3.2 is computed over 24 ones followed by the payload, and the RNTI
(most significant bit first) is added to the last 16 parity bits. The syndrome of a correct frame
is therefore (D^23 + ... + D + 1) D^K modulo gCRC24C(D) with the RNTI added to its low 16 bits.
The first term is formed by K shift steps after the handshake, long before the decode ends.

Two cycles after the last step, when the metrics have settled, a path passes for RNTI 0 when it
is valid, its metric equals the smallest metric of all valid paths and its syndrome equals the
RNTI 0 value. It passes for RNTI 1 under the same conditions when ``cand_rnti1`` is not zero and
the syndrome equals the RNTI 1 value. Both flags are registered, and in the next cycle the winner
is the lowest passing path. ``res_rnti_idx`` is 0 when the winner passes for RNTI 0.

Final selection
~~~~~~~~~~~~~~~

The list keeps the transmitted frame together with copies that differ from it only in CRC bits. The
last decided bits are CRC bits masked by the RNTI. A noiseless frame for RNTI X at N = 512, and at
N = 256 and 128 with small K, leaves seven paths whose syndromes match X XOR 1 to X XOR 7, each 127
above the smallest metric. With larger K at N = 256 and 128 the seven copies match other RNTIs, 48
or 96 above, and with the largest K none passes. If any passing path could win, a UE would take the
DCI of another UE whose RNTI differs only in these bits. Only a path at the smallest metric may
therefore pass.

The rule was chosen from measurements with the receive-chain model. The transmitter built slots
with four DCIs each on the 36-RB, two-symbol CORESET of the bench cases, 900 slots at each of
0, 3, 6, 10, 14 and 20 dB (21,320 DCIs). They went through the DMRS estimate, descrambling, rate
recovery and the list decoder, and for every DCI the final metric, syndrome and
payload of all eight paths were recorded. Two gaps above the smallest metric were collected:

- (a) the gap of the path with the transmitted payload and RNTI, for every DCI that has this path
  in its list,
- (b) the gap of every path that passes for an RNTI other than the transmitted one.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Gap
     - (a) 512
     - (a) 256
     - (a) 128
     - (b) 512
     - (b) 256
     - (b) 128
   * - 0
     - 2,365
     - 7,326
     - 10,087
     - 0
     - 0
     - 40
   * - 1 .. 4
     - 0
     - 26
     - 114
     - 0
     - 9
     - 665
   * - 5 .. 16
     - 0
     - 13
     - 43
     - 0
     - 104
     - 7,106
   * - 17 .. 64
     - 0
     - 0
     - 0
     - 42
     - 1,976
     - 26,289
   * - 65 .. 126
     - 0
     - 0
     - 0
     - 800
     - 3,122
     - 5,926
   * - 127 and more
     - 0
     - 0
     - 0
     - 15,496
     - 11,820
     - 2,716

Gap (a) is never above 16, and it is above 0 only at N = 256 and 128 and only at 10 dB or less.
Gap (b) goes down to 0 at N = 128 and to 1 at N = 256, where the copies' CRC bits are decided on
weak sub-channels. The two ranges overlap, so no margin T above the smallest metric separates
them. At 14 dB, where no DCI needs a margin, a margin of T = 8 would let 157 of 3,544 DCIs pass
for another RNTI and T = 16 would let 374 pass. The decoder therefore uses T = 0. The table compares the
selection before the change (any passing path, smallest metric first) with the rule above.
A DCI counts as decoded when the winner carries its RNTI and payload, and as passing for another
RNTI when at least one other RNTI would pass.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - SNR
     - DCIs
     - decoded before
     - decoded after
     - other RNTI before
     - other RNTI after
   * - 0 dB
     - 3,562
     - 2,702
     - 2,582
     - 1,971
     - 23
   * - 3 dB
     - 3,557
     - 3,226
     - 3,163
     - 2,523
     - 12
   * - 6 dB
     - 3,546
     - 3,443
     - 3,433
     - 2,731
     - 1
   * - 10 dB
     - 3,567
     - 3,539
     - 3,536
     - 2,788
     - 4
   * - 14 dB
     - 3,544
     - 3,528
     - 3,528
     - 2,765
     - 0
   * - 20 dB
     - 3,544
     - 3,536
     - 3,536
     - 2,818
     - 0

At 14 dB, the SNR of the bench cases, and above, the rule loses no DCI. Below that it loses up
to 3.4% of the DCIs at 0 dB, all at N = 256 and 128. The passes for another RNTI that remain are
DCIs whose best path itself carries another RNTI's syndrome, or ties at the smallest metric, and
no selection can tell those apart. Ties are allowed on purpose, because letting only the lowest
path at the smallest metric pass lost two more DCIs at 14 dB and two at 20 dB.

Timing
~~~~~~

Every macro output and processing-element output is registered, and so is every control word
that fans out to many bits. The measures that carry the decoder to 1.0 GHz are these.

- The copy cycle no longer reads through the parent map. A register step reads its operands
  through one-hot read selects, two copies per path, which the selection cycle loads. The new
  bit's beta share is registered, and each processing element forms b + a and b - a before beta
  picks one.
- The child size is held one-hot in two copies per register file, and one register per path
  enables the root, store or register operands, so no step register steers the operand selects.
- The following position of a decided node and its size are registered in the first cycle of
  every step, so the next-step set-up starts from registers. This makes rate-0 register steps two
  cycles long.
- A store step counts its group and phase in registers instead of dividing the step count by
  three, and the bases and offsets of the store addresses are ORed.
- The lane select is registered one-hot, one copy for every four lanes of a path, and the group of
  the processing elements, the blocks of a codeword read and the lane mask of the penalty sums
  are registered one cycle ahead.
- The penalty sums add the lanes in a balanced tree, and a negative LLR enters them as its
  complement plus a carry, also in the sorter's metric add.
- The sorter's survivors are one-hot matches of the ranks.
- The interleaver walker registers the threshold flags of all entries once per candidate, shifts
  its rows instead of selecting them, and looks up the entry's value and column in a stage of its
  own.

The decoder alone was synthesized at a 1,000 ps clock with 30 ps of setup uncertainty, inputs and
outputs at 0 ps, the kit's slow corner and the block's synthesis settings (registers kept, the
same cells left out). The worst slack below is that of the synthesis timing report, which counts
wires by fan-out and puts no buffers on wide nets.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Decoder alone
     - Worst slack
     - Cells
     - Flops
   * - before, as first synthesized
     - -818 ps
     - 148,262
     - 19,281
   * - after the timing measures, before the size measures
     - -56 ps
     - 143,640
     - 19,843
   * - final RTL, block settings, two draws
     - -40 ps, -47 ps
     - 114,862, 114,854
     - 15,731
   * - final RTL, synthesis aiming at 920 ps
     - +27 ps
     - 116,140
     - 15,731
   * - final RTL, synthesis aiming at 900 ps, two draws
     - +71 ps, +46 ps
     - 118,166, 116,278
     - 15,731
   * - final RTL, synthesis aiming at 880 ps, two draws
     - +55 ps, +82 ps
     - 117,153, 116,858
     - 15,731

With the block's settings synthesis trades spare time for area until its own layout estimate,
which buffers wide nets, just meets the clock (0 to 4 ps to spare in every run). The timing
report then shows the last 30 to 90 ps of that trade on whichever path it ended on, and that
path moved from round to round (penalty sums, the sorter's compare, the crossbar into the
processing elements). A draw is a build with another seed of the synthesis, and the worst slack
moves by 30 ps or so between draws of one RTL. When synthesis aims at 880 to 900 ps, every path
of the decoder meets the clock by 46 to 82 ps in the same report, for about 2% more cells. The
60 ps kept for wires and placement therefore needs synthesis to aim below the period,
which the block's synthesis settings do not ask for yet, and even then it is not reached in
every draw.

The longest paths left are the register step (read select, operand select, processing element,
register file), the b operand of a store step (read register, crossbar, processing element), the
penalty sums, and the sorter's metric add and compare.

Size
~~~~

The flop count follows from the storage above and was counted in the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Flops
     - Count
   * - channel-LLR buffer
     - 3,072
   * - next and current mask
     - 1,024
   * - register arrays (8 x 30 x 8)
     - 1,920
   * - partial sums of nodes up to 32 bits (8 x 63)
     - 504
   * - codeword blocks (8 x 8 x 32)
     - 2,048
   * - payload words (8 x 140)
     - 1,120
   * - syndromes, array and block pointers, metrics, validity, parents, decided bits
     - 712
   * - processing-element outputs
     - 1,024
   * - store read register and crossbar register
     - 2,048
   * - read, lane and size selects and operand sources
     - 472
   * - channel rows, penalties, selection, walker, result, control
     - 1,787
   * - total
     - 15,731

The first synthesis of the block with the kit's library gave the decoder 146,586 cells and
19,266 flops. The decoder alone now takes 114,862 cells. The savings come from the codeword
blocks, which replace 3,584 copied partial-sum bits (about 17,000 cells), from the arrays of 32
LLRs in the store instead of registers (2,048 flops and half of the operand selects, about
12,000 cells, for 147 cycles at N = 512), and from the b operand that leaves the crossbar without
a holding register (1,024 flops). To find the largest parts left, copies of the decoder were synthesized
with one part cut out each, and the differences in cells were taken.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Cells
   * - the 128 processing elements
     - about 16,700
   * - codeword blocks, their pointers and reads
     - about 16,200
   * - register arrays and their operand selects
     - about 12,500
   * - channel-LLR buffer with its write and read selects
     - about 11,700
   * - copy selects of the payload words
     - about 4,600

The decoder is still above the share of the block's cell ceiling that the other units leave it.
Differences between builds of one RTL are up to about 2,000 cells, because synthesis trades
time for area differently in each.

Two more changes were built and left out. Payload words in segments of 16 bits behind pointers,
written like the codeword blocks, saved 1,200 to 1,600 cells, but one draw at 880 ps left the
walker's head to the segment write enables at -131 ps. One adder per processing element for
both g values, with beta inverting a, saved no cells and lost 30 to 100 ps.

``PE_COUNT`` stays at 16, because the 16-LLR lane word of the store fixes it and elaboration
rejects other values. A size at 12 processing elements per path would need a different store
word, so none was synthesized.

Verification
~~~~~~~~~~~~

The Python model ``pdcch_model.polar_decoder`` follows the same steps, arithmetic, tie rules and
cycle counts, and its ``decode`` returns the result and the decode length. The unit test in
``tests/unit/polar_decoder`` generates candidates with the model and runs them back to back in
the RTL under Verilator, comparing the pass flag, the RNTI index, the payload, the meta word and
the cycle count of every candidate. Its 16 fixed candidates cover all three lengths, K from 36 to
164, noiseless and noisy frames, pre-frozen prefixes, a pass on either RNTI, failing candidates
and noiseless frames offered only to RNTIs that differ from the transmitted one in their lowest
three bits. 40 seeded random candidates follow, some with information sets drawn at random.

The bench clocks the decoder through a clock gate built as in the top, whose enable is the
registered ``busy``, ``cand_valid`` and reset term together with the two write strobes. It writes
the next candidate's channel rows as soon as ``chllr_free`` rises, so most candidates are taken
in the cycle of the previous result. Before every fourth candidate it waits until the decoder is
idle, lets the clock stop for 20 cycles and checks that the result outputs hold. At the end it
resets the decoder 300 cycles into a decode, checks the idle outputs, and decodes one more
candidate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - model checks (``check_model.py``), encoder rows, CRC polynomial, attachment and syndrome,
       noiseless frames of every length, seven noiseless frames for X offered to X XOR 1 .. X XOR 7
       and to the RNTIs of all other surviving paths, 12 noisy frames at sigma 0.5 and 60 at
       sigma 0.8, cycle budgets
     - pass, 12 of 12 and 60 of 60 noisy frames decoded
   * - model tests (``model/tests``)
     - pass, 92 tests
   * - unit bench, 57 candidates, 14 idle gaps, one reset
     - pass, all results and cycle counts equal
   * - unit bench, 317 candidates each (seeds 11, 12 and 13, 300 random), 79 idle gaps, one reset
     - pass
   * - unit bench, 57 candidates, in the four-state simulator
     - pass
   * - Verilator lint with all warnings, decoder alone and inside the block
     - clean, one waiver (``cand_a`` unused)
   * - block bench, all twelve runs, on the bench cases generated with this schedule
     - pass, worst verdict 28,594 cycles in the workload run

One intermediate RTL widened a complemented LLR before the complement, so a single-bit penalty
of -1 came out as 1,920. The 57-candidate run passed with it, and the seed 11 run failed on two
candidates (a pass reported as a failure), so the three 317-candidate sets run on every
change of the RTL. The following runs were made on the RTL before the timing and size changes
and were not repeated.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - model checks with the selection before the smallest-metric rule
     - fails, each of the seven noiseless frames passes for another RNTI
   * - unit bench with that selection in the RTL
     - fails on the three neighbour-RNTI candidates
   * - unit bench with the gate enable lacking the write strobes
     - fails, the first candidate's mask and LLRs are lost

The CRC polynomial is checked against its exponents in the standard, but not against a
known-answer vector from outside the project. Timing and size come from synthesis of the
decoder alone. The block has not been synthesized again with this RTL.
