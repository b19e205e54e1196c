Lane loop and merger ports at placement
=======================================

With every lane placed beside its macro pair (commit d4ebd44) the tile placed at -95 ps, TNS
-30.1 ns, and synthesis already missed by 45 to 80 ps with ideal clocks. The worst paths ran
inside one lane:

- ``u_tables.limit_held`` to ``u_decoder.window_count``, through the table select, the 16
  compares and the window refill count,
- ``u_input.chunk_data`` to ``u_decoder.window``, 19 stages of small AO cells through the refill
  shifter,
- ``u_lookup.entry_need`` to ``u_lookup.place``, an entry select, a priority pick and the place
  adder.

The decoder now registers the refill shift and the remaining bit count in the first phase of its
two-cycle turn, and picks the second symbol's length from the compare's one-hot result, so the
refill shifter is off the window path. The symbol lookup receives each symbol's place offset with
its record, which leaves one register mux and one adder to issue a lookup. The predictor registers
the history offset and the symbol range checks with the record.

At the top the tiles' line ports fed the merger's arbiter directly: the east tile's ``line_last``
crossed about 600 um of spine (7 buffers, 450 ps) before 25 levels of arbiter logic, -669 ps.
Each tile's beats now go straight into top-side registers, ``line_ready`` comes from one register
per tile, and the grant is registered.

.. list-table::
   :header-rows: 1

   * - Level
     - Measure
     - Before
     - After (commit e076609)
   * - tile
     - synthesis slack, ideal clocks
     - -45 ps
     - -19 ps
   * - tile
     - placed WNS / TNS
     - -95 ps / -30.1 ns
     - +0.7 ps / 0
   * - top
     - placed WNS
     - -198 ps
     - -113 ps (``u_dispatcher.feed_data`` to ``u_tile5``)
   * - bench
     - blocks per kcycle
     - 6,613
     - 6,219

The tile's placed figure varied from -94 to +18 ps over ten runs of nearly the same RTL, because
synthesis relaxes the clock when it misses by more than about 30 ps and a different arithmetic
path then fails. The merger change costs 6% of the workload figure: a line frees its assembler
only once the output register is empty, which keeps ``l2_wr_ready`` out of the ready logic. The
top's remaining paths are the shared feed bus register at the west end of the spine and the table
builder's bit reader.
