Bench coverage
==============

The sign-off's coverage check measures the lines and branches of the RTL reached over all twelve
bench runs together, against 90% of each. It ran on the cases of commit 0432ee7, then
directed slots were added to six of the case files, and it ran again. Both runs used the RTL of that commit
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Cases of 0432ee7
     - New cases
   * - Lines
     - 92.0% (2,609 of 2,835)
     - 93.0% (2,637 of 2,835)
   * - Branches
     - 83.2% (1,144 of 1,375), **fails**
     - 85.6% (1,177 of 1,375), **fails**
   * - Lines, with the exclusions below
     - not run
     - 100% (2,635 of 2,635)
   * - Branches, with the exclusions below
     - not run
     - 99.9% (1,174 of 1,175)

The first run listed 231 branch points that no run reached. 193 of them were case items of the
reliability ROM and 38 were in the logic, and these were the causes:

- No CORESET without candidates. The sequencer's zero count and the planner's empty plan were
  never seen, nor an RB count outside 6, 12 .. 36, bundles of three, or an interleaver size that
  does not divide the bundles.
- Nine of the twelve pairs of RB count and symbol count were never configured (6 RBs in two
  symbols, 12 and 18 RBs in either, 24 in two, 30 in either, 36 in one), and no interleaver had
  two rows.
- ``rb_offset`` was below 16 in every run, so the Gold warm-up never took its 96-bit steps.
- No stream ended short of the configured CORESET, none was a single beat with ``sym_first``
  and ``sym_last``, and no rx reset fell while the estimator waited for queue room.
- No path metric reached 4,095, no offset Y needed the modulus added back, and the UE-specific
  space never went first while Y was still being computed.
- The block was never disabled with sleep enabled, and ``wake_lead_ns`` never reached the slot
  length.

The new slots are listed in ``tests/cases/README.rst``. Each one expects what the model gives for
it. No new slot failed on the RTL.

What is left
------------

Five points in the logic stay unreached, and all ROM entries beyond the mask walk's reach.

- ``seq_reliability_rom``: the walk stops at the K-th usable entry of the reliability order, and
  K is at most 164. The model's reliability walk over every A and aggregation level reaches entry
  203 at N = 256 (level 2, A = 140) and entry 165 at N = 512 (level 4, A = 140), and the workload
  runs both. With its read-ahead the walk addresses pairs up to 104 and 85, and the 193 pairs
  beyond them are never read.
- ``seq_planner``, ``default: state <= IDLE``: the state register only takes the eleven named
  codes of its four-bit type.
- ``verdict_unit``, the two saturations of ``decoded_count`` and ``pass_count`` at 255: both
  counts restart with the last result of every CORESET, which has at most 36 candidates.
- ``polar_decoder``, the failing branch of ``parent_identity``: only an assertion calls the
  function, and the branch is taken only when that assertion fails.
- ``verdict_unit``, the slot timer's stop at its top: it needs more than 1,048,572 ns without a
  boundary. That is reachable, but a slot of that length costs about a millisecond of simulation,
  some 15 s of bench time, so it stays unreached.

The first four are unreachable, and these exclusions are proposed for ``signoff/pdcch.toml``. The
figures with exclusions in the table come from a copy of the configuration with exactly these
entries added. The configuration itself does not hold them yet, so the check stays open.

::

    [[coverage.exclude]]
    module = "seq_reliability_rom"
    text = ["10'h169:", "10'h16a:", "10'h16b:", "10'h16c:", "10'h16d:", "10'h16e:", "10'h16f:",
            "10'h17", "10'h256:", "10'h257:", "10'h258:", "10'h259:", "10'h25a:", "10'h25b:",
            "10'h25c:", "10'h25d:", "10'h25e:", "10'h25f:", "10'h26", "10'h27", "10'h28", "10'h29",
            "10'h2a", "10'h2b", "10'h2c", "10'h2d", "10'h2e", "10'h2f"]
    reason = "entries of the reliability order beyond the furthest K-th usable entry (K <= 164) and the walk's read-ahead; the model's reliability walk over every A and level reaches entry 203 at N = 256 and 165 at N = 512"

    [[coverage.exclude]]
    module = "seq_planner"
    text = ["default: state <= IDLE;"]
    reason = "the state register holds only the eleven named codes of its four-bit type"

    [[coverage.exclude]]
    module = "verdict_unit"
    text = ["(decoded_count == 8'hFF) ? decoded_count", "(pass_count == 8'hFF) ? pass_count"]
    reason = "the counts restart at the last result of every CORESET, which has at most 36 candidates, so they never reach 255"

    [[coverage.exclude]]
    module = "polar_decoder"
    text = ["if (parent[path] != 3'(path)) begin"]
    reason = "the function is called only by an assertion, and this branch is taken only when that assertion fails"

With them the check reported every entry as matching, and noted::

    note: 193 of 1653 points left out, in seq_reliability_rom: entries of the reliability order ...
    note: 1 of 1653 points left out, in seq_planner: the state register holds only the eleven ...
    note: 4 of 1653 points left out, in verdict_unit: the counts restart at the last result of ...
    note: 2 of 1653 points left out, in polar_decoder: the function is called only by an ...
    branches 99.915 % (at least 90), 1174 of 1175 covered; not rtl/verdict_unit.sv:129 (else)

Bench time
----------

The new slots add 336 us of simulated time to the twelve runs (1,685 us before, 2,021 us after).
The machine was shared during the measurement, so the two case sets were run back to back with the
same bench build, four runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Twelve runs, four at a time
     - Cases of 0432ee7
     - New cases
   * - Sum of run times, first pair
     - 37.1 s
     - 44.7 s
   * - Sum of run times, second pair
     - 36.3 s
     - 43.1 s

The bench of commit 0432ee7 took 29.2 s on a quieter machine, which at the same ratio puts the new
cases near 35 s, under the 40 s that the runs are allowed together. On the shared machine the
sign-off noted 41 to 42 s, over that figure. The largest additions are ``dci_stall`` (+82 us),
``search_spaces`` (+77 us), ``frame_wrap_a`` (+76 us), ``sleep`` (+52 us) and ``resets``
(+49 us). The first stall of ``dci_stall`` was shortened from 70 us to 35 us to pay for part of
it.
