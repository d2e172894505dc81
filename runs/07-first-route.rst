First global and detailed routes
================================

Four attempts took the repaired tree of run 3 through global and detailed routing. Each fix
came from the congestion report or the router's violation report of the attempt before it.

Global route
------------

The first global route, with a quarter of every layer's tracks kept in reserve, ended with 323
tracks of overflow on 318 gcell edges, 189 of them on M6. Every crowded edge still had free
tracks beyond the reserve. The router put its tightest area at (229.1, 41.0) to (231.4, 43.3) um,
at 107% of what detailed routing can fill.

The markers sat in front of the path-LLR columns' pin edges, around their lower corners and
over the central channel. M5 to M7 carry no pin access, and the straps already take 7% of M6
and M7, so their reserve went to 15% and then to 10%. A soft blockage 4 um deep in front of the
path-LLR pin edges did not lower the count (88 before, 94 after), because the crowded edges lay
over the columns, where the pins' wires climb to M6 to cross them. It stays, since it keeps the
pin fronts free for hold buffers. With all 100 congestion rounds, four edges at the columns'
lower corners stayed one track over the reserve. The stage accepts exactly that count, and the
last run (commit 01f00fb) ended with two.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reserve on M5 to M7, rounds
     - 25%, early end
     - 15%, early end
     - 10%, 100 rounds
   * - Overflow (tracks over the reserve)
     - 323
     - 88
     - 4 (2 in the last run)
   * - Edges short of real tracks
     - 0
     - 0
     - 0

Detailed route
--------------

The first detailed route stopped at once:

::

    DRT-0073 No access point for u_symbol_buffer.g_bank\[0\].u_antenna0.u_macro/rdata_out[4]
             (fakeregfile_128x64). 3976 pins have none

The macros' pins are M4 shapes on the 48 nm M4 pitch from the macro's origin, and the columns
had started on the row grid, off the M4 tracks. The columns now start on the M4 pitch.

The second detailed route ended with 1,701 violations after seven rounds, every one of them at
the pin edge of the east symbol-buffer column (x = 60.7 um): M4 spacing, end-of-line and corner
faults between the wires into its pins and the register file's own M4 supply stripes, which end
24 nm inside the pin edge. The west column has the same macro, pins and stripes and had none.
The M3 and M5 tracks and the sites line up every 0.432 um, and the east column had stood 0.108
um out of step with the west one. It now stands a whole number of those periods from it.

The third detailed route ended with three violations, all M4 spacing between a pin's wire and
the macro stacked below it, at the abutment line y = 115.248 um of the LLR column and of both
path-LLR columns. These are fixed shapes, which the ECO's routing does not move. The next
floorplan leaves a gap of a whole number of M4 pitches between stacked macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Detailed route
     - Columns on the row grid
     - On the M4 pitch
     - East column in step
   * - Violations left
     - stopped, no pin access
     - 1,701
     - 3
