First clock tree
================

The first tree of run 3 was built with the tree builder's own balancing from the placed design of
commit 0432ee7's flow. It met skew but missed the insertion cap and broke the switches' own
timing.

::

    CTS-0901  clk_core_a  Latency 372.6 - 398.4 ps, skew 25.9 ps, largest slew at a register 58.5 ps
    CTS-0102  Path depth 10 - 16
    gated clock  u_clock_reset.u_core_switch.u_gate.u_cell/A2   slack -438.6 ps (func_a, SS)

Two causes showed in the clock paths.

- The tree builder counted the flops of the switches' enable chains as sinks of the source clocks
  and balanced them against the whole core domain, with a string of thirteen BUFx4 cells in
  front of them. The chains run on the source clocks by design and belong to no domain. Their
  late edge made the enable at the switch gate arrive 438 ps after the gate's next edge.
- The switch gate (``AO222x2``, RVT) and the root clock gates (``ICGx1``, RVT) were the weakest
  cells on the path, and the source pins sat on the north edge 90 um west of the core switch.

The fixes, all in the clock tree stage and the floorplan:

- The switch gates, the ring mux and the root clock gates become their strongest SLVT forms
  before the tree is built.
- After the tree the chain flops go back onto the source net at their switch gate's input, and
  the buffers left without a load are removed (28 flops, 35 buffers).
- The core sources and the scan clock enter within 8 um of the core centre, and the rx sources
  above the rx switch.

The modes were also read wrongly behind the tree: each mode's constraints were read before its
scenes existed, so the port budgets of ``func_b`` and ``shift`` were not counted from the mean
clock arrival and hold repair chased 90 ps of false misses at ``dci_ready``. The scenes now come
first. The scan ports and the functional ports in shift had been timed from the ideal clock and
now count from the mean arrival as every other port does.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS)
     - First tree
     - Chains moved, SLVT gates
     - Pins above the switches
   * - Core latency at the tree (tree builder's figure)
     - 372.6 - 398.4 ps
     - 297.3 - 320.0 ps
     - 302.5 - 320.3 ps
   * - Tree skew (tree builder's figure)
     - 25.9 ps
     - 22.7 ps
     - 17.8 ps
   * - Enable-chain delay buffers
     - 13 a chain
     - 0
     - 0

The middle column's tree was repaired and timed on estimated wires by the project's clock
report: core insertion 343.7 ps in ``func_a`` and 357.3 ps in ``func_b`` at SS with derates,
skew 70.7 ps and 73.1 ps judged with derates and no common-path credit (22.8 ps without
derates). Setup met in every mode (worst +1.0 ps in ``func_a`` at SS) and hold met at FF in both
functional modes after 4,227 hold buffers.
