Tile clock tree and route
=========================

The tile's first pass through the clock tree and routing ran on the placement of commit e5b6f39
and again on that of 8de2bd9, with the stage scripts of ``flow/backend.mk`` at 8 threads. The tree
takes the SRAM clock pins off the clock, builds the register tree with SLVT buffers, and hangs each
macro on the branch of its nearest leaf.

.. list-table::
   :header-rows: 1

   * - Stage (8de2bd9)
     - SS setup WNS / TNS
     - FF hold WNS / TNS
     - Router violations
   * - placement (ideal clocks)
     - -1.4 ps / -0.0 ns
     - -12.9 ps (SS, ideal)
     - -
   * - clock tree
     - -65.1 ps / -9.0 ns
     - -2.2 ps / -0.01 ns
     - -
   * - global route
     - -149.1 ps / -40.5 ns
     - -4.4 ps / -0.04 ns
     - -
   * - detailed route, extracted
     - -78.2 ps / -5.4 ns
     - -5.1 ps / -0.12 ns
     - 0

Insertion from the tile's clock pin is 197.5 to 272.2 ps at SS and 131.7 to 175.0 ps at FF, with
74.7 ps of skew at SS. The latest sinks are the SRAM clock pins behind their own buffers, and the
earliest are lane registers on short branches. The plan allows 210 ps nominal and 35 ps of skew,
so the tree misses both. The largest setup skew runs from a feed register clocked at 266 ps to a
lane register clocked at 201 ps, and the setup misses after the tree follow that skew.

On e5b6f39 the first detailed route left six violations (a short, cut spacing and end-of-line
keep-out) in one knot of three nets at (189.3, 55.2) on M3 and M4, and extraction refused the
layout. The route stage now calls the router a second time when violations remain; on 8de2bd9 the
first call ended clean. Antenna checks found nothing, because the kit's technology LEF has no
antenna rules.

Not yet done: the tree's skew, hold repair to zero at FF, and the tile's routed views for the top.

Second pass
-----------

The SRAM clock buffers were BUFx4f cells, weaker than the leaf buffers of the registers beside
them, and on the routed tile of 2900e3c the macros came 50 to 75 ps after those registers and
launched the worst setup paths. With each macro's buffer the same cell as its neighbours' leaf
buffer (commit d96264f), the routed tile missed setup by 69.6 ps at SS (TNS -14.0 ns), the derated
spread of its sinks fell from 74.7 to 57.6 ps, and the latest sinks are now registers of the
lanes' endpoint predictor history. A tree built with a skew limit of 30 ps in place of none came out the
same (12.8 ps at the builder, 237.5 to 250.3 ps): the spread after routing comes from the 5% OCV
on about 250 ps, not from the tree.

The whole sign-off run asked for a buffer on every port and for no router wires on M1 (commit
9ae83dc). The routed tile then missed setup by 76.4 ps in the flow's report (TNS -14.8 ns) and
hold at FF by 3.3 ps; sign-off's timing of the same layout reads -24.5 ps of setup and +2.5 ps of
hold. 734 endpoints missed in the flow's report of the layout of d96264f: 246 on the feed inputs
behind ``feed_valid`` (to -68 ps), and the rest in the lanes' decoder and table lookups (to -59 ps).

Feed input without its enable (not kept)
----------------------------------------

All 149 endpoints that missed in the tile's sign-off timing (-24.5 ps) were the feed decoder's input
registers, with ``feed_valid`` as their enable. On a branch the register took the operation's fields
in every cycle, since each use of them in the tile is qualified by the registered valid. The bench
passed as before. CI's flow took both levels to GDS in 20 minutes at 8 threads: the tile placed at
-55.2 ps (a lane's table lookup, whose adder chain came out slower in the new netlist), routed at
-68.7 ps in the flow's report (TNS -9.2 ns) with -0.3 ps of hold at FF, and the top routed at
-393.3 ps (TNS -915 ns) and -24.7 ps of hold. Sign-off's timing of that tile
(``--only slack``) read -17.4 ps from ``feed_data[179]`` to ``u_feed_decoder.data_q[179]``, 26
endpoints, and in shift and capture mode -2.0 ps of hold on 9 endpoints of the ring stop's shadow
registers. The enable was a part of the miss; the rest is the way from the feed pins to registers
that placement puts beside the lanes they feed. The change was not kept: it left setup failing,
added hold misses, and the register beside the pins is the fix that it points to.
