First mutant run
================

The first run of the mutant check on the complete RTL caught 15 of 20 control mutants (9 failed a
run, 6 hung it), which passes the 70% bar, and 18 of 30 over all modules (16 failed, 2 hung, one
more proved equivalent and replaced), which misses the 85% bar. It took 880 s on twelve cores.

The twelve survivors of the draw over all modules follow, each with a first reading of what the
bench does not observe. The readings come from the mutant's text alone and are not yet confirmed
by a directed case.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - First reading
   * - 0
     - one bit of a PE's ``difference_value`` inverted (``polar_pe``)
     - a candidate whose decode uses that lane of path 5 at that magnitude
   * - 1
     - pointer write size compare inverted (``polar_decoder``)
     - list copies at every tree depth
   * - 2
     - estimator pilot pipeline flush inverted (``dmrs_estimator``)
     - a flush with pilots in flight
   * - 3
     - Gold bit 2 of the estimator stuck at 1 (``gold_step``)
     - the workload decodes through one wrong pilot in eight, so the bench needs an SNR low enough
       for a wrong pilot to cost a DCI
   * - 7
     - sorter valid bit stuck at 1 (``polar_sorter``)
     - a list of fewer than eight paths with a tie on the stale entry
   * - 8
     - verdict backlog bit stuck at 0 (``verdict_unit``)
     - three results outstanding at once
   * - 15
     - ring status event always taken (``ring_node``)
     - a status read that would see a stale value
   * - 16
     - one crossbar read bit inverted (``polar_llr_store``)
     - path 1 reading lane 178's source
   * - 21
     - slot counter byte flag reset kept (``verdict_counter``)
     - a slot count past 255
   * - 25
     - hash modulus correction dropped (``seq_hash``)
     - an RNTI and slot whose product wraps past 65,537
   * - 26
     - LLR buffer write bit stuck at 1 (``ram_128x64``)
     - the same as mutant 3: the decoder corrects one bit of soft information
   * - 28
     - rx switch ownership stuck (``clock_switch``)
     - the two enables overlap only for a fraction of a cycle, which a zero-delay simulation at
       the ports does not show

Each survivor gets a directed case or a lower-SNR slot in the bench. The design is not changed to
remove any of them.

Directed cases for the survivors
--------------------------------

Each survivor was read against the RTL line that its mutant changes, and a slot was added to the
case files where the change can show at the ports. The expected words and verdicts of every new
slot come from the model, and all of them pass on the RTL as it is. The check was then run again
with the same draw, four runs at a time on a shared machine, and took 1,355 s.

::

    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    pending/* fail nothing fails under the pending row pdcch:mutants: remove the row

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 28

   * - Mutant
     - What shows it
     - New slot
     - Failure
   * - 0
     - path 5 is among the survivors when a weak path wins
     - ``frame_wrap_a`` slot 6, 0 dB, ``llr_shift`` 20
     - DCI 20 differs
   * - 1
     - after a split of another size, a path's pointer points at its own lane, not its
       parent's
     - ``frame_wrap_a`` slot 5, -2 dB
     - DCI 19 missing
   * - 2
     - the last beat read, left in the read register, enters the next CORESET's first bundle
       sum
     - ``search_spaces`` slot 2 ends on a full-scale beat, slot 3 is one bundle
     - slot 3 sleeps, its three DCIs lost
   * - 3
     - pilot 1 of every RB with a wrong sign
     - ``frame_wrap_a`` slot 4, -2 dB
     - DCI 13 differs
   * - 8
     - two CORESETs handed to the sequencer at once, then a boundary while the second is being
       planned with a set pending
     - ``dci_stall`` slots 6 to 8
     - DCI 30 differs
   * - 16
     - path 1 reading its own lane, LLR 6 off by 4
     - ``frame_wrap_a`` slot 4, -2 dB
     - DCI 15 differs
   * - 21
     - core reset with ``STAT_SLOT`` at 255
     - ``resets``, 255 short boundaries, core reset, one boundary
     - ``STAT_SLOT`` reads 0x101, expected 1
   * - 25
     - a multiplication step of Y below a multiple of 2^16
     - ``search_spaces`` slot 4, RNTI 0x00CD, p = 3, slot 19
     - DCI 11 differs
   * - 26
     - soft bit lanes 0 of even words off by 4
     - ``frame_wrap_a`` slot 5, -2 dB
     - DCI 19 missing
   * - 95
     - a CORESET starting with 12 free entries while a passing result is outstanding
     - ``dci_stall`` slots 6 to 8
     - slot 8 sleeps, its DCIs lost
   * - 101
     - more than two words in the store at once
     - ``dci_stall`` slot 7, twelve words held
     - DCI 36 differs
   * - 102
     - path metrics cleared after every selection
     - (already by ``search_spaces`` slot 2 and the marginal slots)
     - DCI 5 differs

The first run did not list the survivors of the control draw. A run made while the case files
were being regenerated left 90, 91, 95, 101 and 102, and the table holds the three of them that
the new slots catch. The marginal slots of ``frame_wrap_a`` were chosen with the model, by
changing single soft bits, pilot signs, path LLRs or path metrics as these mutants do and keeping
seeds whose outcome moved. For mutant 0 one of 368 slots tried moved, so that case hangs on one
seed.

These survivors remain:

- 7 (sorter validity of path 1 stuck at 1 in the pairwise order). The valid paths are always a
  prefix of the list, because path 0 starts valid and every new path takes its parent's validity
  in rank order. The changed term is read only when paths 1 and i/2 differ in validity with
  i/2 > 1, which needs path 1 invalid and a later path valid. The model held the prefix in all
  4,800 sorts of 50 decodes, so the mutant is taken as equivalent, without a proof.
- 15 (ring status acknowledge taken during a capture's confirmation). The ring then skips every
  other status offer. By this reading its copy is then at most about 200 ns older, inside the
  500 ns that the interface allows a status read, so no test of the interface can tell the two
  apart. This was reasoned, not simulated.
- 28 (chain A of the rx switch enabling without the token). On a switch from B to A both enables
  are high for a few cycles, and the switched clock carries both sources. The switch's hold is
  high over that time, so no transfer happens and nothing differs at the ports of a zero-delay
  simulation. The clock and reset unit bench catches it: with the same change in a copy of the
  RTL it reports ``both enables high`` and ``phase of 284 ps, below 2034 ps`` for the rx switch.
  That bench is not among the ones the sign-off counts.
- 90, control (reset of the DCI store entries dropped). An entry is read only after a word has
  been written to it since the reset, so the reset value never reaches a port.
- 91, control (pointer write in every cycle of a split step). Outside the first cycle of a split
  step the parent map is the identity, so the pointer takes the value it already has, and outside
  the decode no pointer is read before the next candidate writes it.

The readings of 90 and 91 are reasoned from the RTL, and neither was proved.

The pending row ``pdcch:mutants`` now fails the check because nothing fails under it, and must
be removed.
