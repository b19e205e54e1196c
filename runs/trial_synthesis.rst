Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL at ``LANES`` = 4 ran on the morning of 2026-12-21, on the
RTL of the tile, lane, top and table builder as first written (before commit adfc1c7), with the
flow's SS libraries of all three thresholds at 833 ps and registers kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Plan
   * - ``txc_tile``
     - 121,719
     - 26,710
     - 17,456
     - 48,000 cells, 17,000 flops, 9,700 um2
   * - ``txc_top`` (tiles as boxes)
     - 52,996
     - 14,082
     - 7,883
     - 32,000 cells, 9,000 flops

A lane came to about 29,000 cells and 5,800 flops, three times its budget. About 3,300 of its
flops are the structures the plan asks for (limits, place offsets and steering in flops, the
64-entry selector history, the line buffer and the staged input word). ASAP7's flops have only
an inverted output, and synthesis keeps each register's polarity, so nearly every flop also
carries an inverter.

Decision on ``LANES``
---------------------

By cells alone ``LANES`` = 2 comes nearest the planned 48,000 (about 64,000), but 12 lanes at the
measured 3.1 cycles a block give at most about 3,900 blocks per kcycle, under the 5,700 goal.
``LANES`` = 3 (about 93,000 cells) gives at most about 5,800 with no margin for loads and
conflicts. No value comes near the plan and meets the goal, so we keep ``LANES`` = 4. The tile is
then inside 1.5 times the planned 96,000 cells that its size check allows, and it keeps the 96
macros of the plan.

Scan chains
-----------

With 26,710 flops a tile, 32 chains would hold 835 flops each, over the 600 limit. We set 50
chains a tile (at most 534 flops at 26,710) and 28 at the top (503 at 14,082), which leaves room
for ECO flops under the 560 planned.

After the kit-cell clock mux and the narrower BIST collars (commit d8d5f46) the tile synthesizes
to 104,846 cells, 23,456 flops and 27,434 um2 with macros.
