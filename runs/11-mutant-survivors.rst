Mutant survivors answered
=========================

The second whole sign-off run left five survivors of the mutant draw, three over all modules and
two in control logic (run record *Second whole sign-off run*). Each was read against the RTL and
the specification. Two now fail a bench run. The other three cannot change any output of the
block, and three property checks in ``tb/formal`` (``make formal``) show why. The RTL and the draw
are unchanged.

Caught by new bench checks
--------------------------

Mutant 28 holds ``owner_a`` of the rx switch at 1 in chain A's enable, so chain A starts its
source about three periods after the select, while chain B still owns the output. Clocks and
resets, Switch timing gives the earliest ack as 4 T_old + 3.5 T_new after the select. The bench
now holds every switch that starts settled (ack showing the old source, no select change for
150 ns) to that bound, in both domains and both directions, from the ports alone. The existing
runs ``rx_switch`` and ``windows`` make the B-to-A switch that shows it::

    BENCH FAIL clk_rx_ack became 0 only 33.02 ns after clk_rx_sel at 24885.110 ns (test rx_switch)

The unchanged design acknowledges that switch after 53.2 ns against a bound of 46.8 ns.

Mutant 15 lets the ring's ``status_last`` follow the synchronized toggle while a capture is
still being confirmed. With the core clock running it only drops one offer, and the core offers
again within three ring cycles, so no run with running clocks shows it. It shows when the core
clock stops just after an offer that the node acknowledged without capturing. ``ring_midslot``
now ends with twelve such stops: the idle core source is parked, ``slot_toggle`` changes, the
parked source is selected five ring cycles later, and ``STAT_SLOT`` must show the new count
450 ns after that::

    BENCH FAIL STAT_SLOT reads 00000005 with the core clock stopped, expected 00000006 at 114633.300 ns (test ring_midslot)

Only one of the twelve trials catches it, the same one for seeds 1 to 7. A sweep of the two
offsets showed the unchanged design passing over 0 to 24 ns of select offset and the mutant failing
over 0 to 18 ns, so the chosen 10 ns has margin on both sides.

The same sweep showed a limit of the design. A figure that changes less than one status round
trip (five ring cycles) before the core clock stops stays unreported until the core clock runs
again, which the 500 ns rule of Interface, Configuration and status transfer did not allow for.
That section now states it. The bench's stops come a whole round trip after the boundary.

Shown unobservable
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Why no output can change
   * - 7
     - ``valid[1]`` of the sorter stuck at 1 in the pairwise order
     - It acts only with path 1 invalid and a later path valid. ``sorter_order`` proves the
       order to be that of (invalid, metric, index), so the valid paths always form a prefix of
       the list. The step from a strict order to a permutation of ranks and the rule that path
       validity loads only at accept and selection are argued from the RTL, not proved (the
       solver did not finish the first in 25 minutes).
   * - 90
     - reset of one queue store entry lost
     - ``dci_queue_store`` proves by induction that every word moved to an output register was
       written after the last reset.
   * - 91
     - run-and-first-cycle term of the pointer write held at 1
     - The wider write changes a pointer only in the copy cycle after a selection, which is always
       the first cycle of the next step. ``decoder_control`` proves this by induction at depth 12
       with the information mask and the sorter's metrics as free inputs.

Each property check fails on a faulty copy of its unit (``tb/formal/README.rst``). A monitor bound
into the RTL over all twelve bench runs, not kept, saw none of the needed states: no ranking with
valid paths outside a prefix in 89,551 selections, no pointer change from the wider enable, and
no read of a queue entry unwritten since reset in 182 reads.

Mutant check on the new bench
-----------------------------

The sign-off's mutant check, run with the function half of CI on commit ad54c2d in a separate
checkout, with the same draw::

    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are 7, 90 and 91, as above. The new checks have not yet run on the netlists.

Bench time
----------

The bench runs took 34 s together in the third whole sign-off run and 39 s on a quiet machine in
a separate check, and 46 s in the mutant check above, beside other work. ``ring_midslot`` gains
about 0.2 s. That leaves almost no room under the sign-off's guide of 40 s for further runs.
