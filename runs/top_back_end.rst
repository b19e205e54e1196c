First pass of both levels to GDS
================================

``make gds-top`` took the layout of commit 66f9558 through the tile's clock tree, route, fill,
views and GDS, then the top's designed trunk, route, fill and GDS, in 38 minutes at 8 threads. Both
levels reach GDS at full size. Neither is clean, and neither has had a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - SS setup WNS / TNS
     - FF hold WNS / TNS
     - Router violations
   * - tile
     - detailed route, extracted
     - -103.6 ps / -13.1 ns
     - -1.9 ps / -0.01 ns
     - 0
   * - top
     - clock tree
     - -680.5 ps / -1,831 ns
     - -133.3 ps / -2.1 ns
     - -
   * - top
     - global route
     - -591.8 ps / -386 ns
     - -12.6 ps (SS)
     - -
   * - top
     - detailed route, on global routes
     - -548.0 ps / -473 ns
     - -58.5 ps / -0.53 ns
     - 66

The tile routes clean with no antenna faults and no unrouted net. Its setup misses follow the
tree's skew, as ``tile_back_end.rst`` describes.

At the top the tree reaches the six tile clock pins at 561.6 to 566.5 ps, and the top's own
registers were padded to 774.8 ps to match the tiles' internal insertion. The tiles' routed
timing models, however, are written with their clock tree in place, so their arcs already carry
that insertion: a line data output comes 285 ps after the tile's clock pin in the routed SS model
against 75 ps in the placed one, and a feed data input needs -17 ps of setup against +69 ps. The
top's registers therefore launch about 210 ps late against the tiles, and the largest setup skew
runs from a feed copy clocked at 837 ps to the pin of tile 2 at 524 ps. The top's registers must
be balanced to the tile pins instead. The pin-to-pin spread of 4.9 ps meets
the 30 ps of the plan, but the 565 ps to a tile pin misses the plan's 380 ps.

All 66 router violations are M6 spacing between the top's VDD and the east edge of ``u_tile1`` at
x = 597.834 um, one every 5.4 um up the tile. No other tile shows them, so the top's M6 grid and
that tile's edge meet at a distance that the 0.432 um tile grid does not cure. Because of
the shorts the route was timed on its global routes.

The CI run of commit 2900e3c repeats the pass on a slightly different top placement: the tile's
figures are the same, the top reaches its tile pins at 563.1 to 569.2 ps, misses setup by
548.7 ps (TNS -406 ns) and hold at FF by 110.9 ps, and its 66 violations split between the two
centre tiles, ``u_tile1`` and ``u_tile4``.

Not done: the top's register balance, the M6 keep-out at the tile edges, hold repair at FF, the
trunk's insertion, and every sign-off run of the routed levels.

Second pass: clock balance on global routes
-------------------------------------------

A reading of the top's tree stage (``5_cts.odb`` of the CI run of 2900e3c) with both estimates
showed where the 210 ps came from. The placement estimate put the tile clock pins at 598 to 600 ps
late at SS, and the global routes at 453 to 498 ps; the top's gate went from 496 to 391 ps. The
trunk's double-width wires are what the estimate does not know. The top's registers were then
balanced against the estimate, and the routed tile pins came 100 to 145 ps earlier than that. With
the routes, the top's registers came out only about 25 ps after the tiles' own registers, not 210.

The worst routed path of that run was not a clock path either: a ring output of tile 2 reached the
ring master 1,355 ps after the clock edge under a bound of one core period. The tile's model keeps
the clk arcs of its ring clock mux, which only test mode uses, so in functional and MBIST mode
those arcs are now bounded to a ring period, like the ring inputs' (commit 9dbec33).

The tree stage now routes globally before it measures, pads and repairs (commit 9dbec33), and the
top's grid keeps half a micron off the tiles (commit 67ffdd4). On that layout the top routed with
no violation, the tile clock pins came at 424 to 431 ps at SS, the top's registers at 637 ps
against a target of 636, and the top missed setup by 169.3 ps (TNS -93.0 ns) and hold at FF by
9.3 ps. The derated tile pins still spread by about 50 ps after detailed routing (the centre
column early), against 30 ps planned.

Buffering every port (commit 9ae83dc), which the tile's sign-off run asked for, took the top's
worst path from -169.3 to -500.7 ps (TNS -328.7 ns); hold at FF is -18.5 ps. The worst paths run
from the ``stream_in_data`` pins on the west edge, at y = 227 to 266 um, to ``u_stream_input``,
whose registers placement puts at x = 270 to 320 um, next to the dispatcher that they feed. The
port path has 433 ps of the period, and the repairs string weak buffers over that distance.

Moving the 1,084 registers of ``u_stream_input`` and of the merger's L2 outputs into a block at the
spine's west end, in the tree stage, overflowed global routing (4,197 nets across the block's edge
against 3,697 tracks). Moving the stream input's 560 alone routed, but at -907 ps on global routes,
because the stream input's head register feeds the whole spine. Neither was kept: the stream input
needs a register stage at its pins and another beside the dispatcher, which is an RTL change.

The ring clock mux on the root of the top's gated tree (commit 96dfd4e) brought the ring master's
registers in line with the top's other registers in test mode: FF hold in capture mode went from
-144.6 to -37.0 ps and in shift mode from -144.6 to -76.8 ps, and the functional route missed setup
by 358.2 ps and hold by 22.6 ps. The early sign-off run of the placed top then found that the bound
from clk through the tiles' ring outputs matched no path, because sign-off holds test_mode at 0
through the tile's model; the bound now covers all paths through those outputs that end at ring_clk
(commit 1b37434). That changed the top's synthesis input, and the top came out of the CI run of
1b37434 with -434.5 ps of setup at SS (TNS -249.1 ns), -35.0 ps of hold at FF (TNS -6.17 ns), no
router violation, and its tile clock pins at 436.5 to 445.6 ps at SS in the tree stage.

From commit 4aee4f5 the tile's timing views carry the minimum period that sign-off reads inside the
tile (761.2 ps on ``clk``, where the views had 1,004.8 ps; ``runs/signoff_runs.rst``), and nothing
else in them changed. The top's placement, which reads the placed tile's abstract, came out as
before (+3.9 ps); its routed stages, which read the views, came out at -329.9 ps of setup at SS
(TNS -143.5 ns), still the stream input behind ``stream_in_data``, and -21.4 ps of hold at FF (TNS
-1.24 ns) from the dispatcher's feed copy registers to the tiles' feed pins, with no router
violation, no antenna violation and no unrouted net. The tile clock pins arrive at 388.2 to 434.0 ps
at SS (rise, earliest), 45.8 ps apart.

Third pass: port slices at the fabric pins (not kept)
-----------------------------------------------------

The layout tool's list of failing paths on the routed top of 1b37434 (``report_failing_paths``, SS,
on the top's SPEF) splits each worst path into clock skew, logic, buffers and wire, and compares
its wire with the best that repeated wire could do. The stream input's path ran 335 um from its pin
in 594 ps of buffers and 122 ps of wire, 2,138 ps a millimetre against a best of 336; the merger's
output registers behind ``l2_wr_ready`` (508 endpoints, -278.9 ps) and the dispatcher's column
relays (-152.5 ps, 2,977 ps a millimetre) were built alike, and the stream input's registers were
clocked 88 ps before the mean arrival that the port budgets count from. Inside the spine the table
builder's length store missed by 200.1 ps behind 336 ps of logic and a fanout tree of 360 ps.

An RTL change was tried on a branch of its own, with the tile's routed views of 9ae83dc: a two-word
register slice at each fabric port (a FIFO whose entries only its own pointers enable, with a
registered ready), a synchronizer of the ports' own for their resets, and ``stream_in_space`` given
at seven free FIFO words to cover the slice's two. The bench passed all 16 items with the slices
(6,884 blocks per kcycle, all-delta 7,172). The layouts did not:

- Placed as placement chose, the stream slice's registers stood 258 um from their pins (median),
  beside the stream input that they feed, and the top missed by 368.3 ps on global routes, from
  ``stream_in_data`` to the slice.
- Put beside their pins before global placement and held there, the slices drew the stream input,
  the dispatcher and the table builder 150 to 300 um west, away from the spine's centre; the top
  missed by 575.5 ps after its tree and 667.2 ps on global routes, the tree's registers at 734 ps
  against 661 before.
- Moved beside their pins after global placement, with the cells on their way to the pins, and
  locked there, the placed top missed by 124.4 ps (the early reset's fanout into the dispatcher),
  and the tree stage's global routing overflowed at the west end of the die, where 3,455 nets
  cross into 3,810 tracks, up to 204% near (70.7, 266.8) um.

None of the three was kept. The 1,610 slice registers and their gates need room beside 900 pins on
80 um of edge that the merger's assemblers already crowd; what it takes is a wider west end or pins
spread over more of the edge, which changes the floorplan's targets, and a repair that spends on
paths missed by a tenth of the period or more, which the layout tool gives the least effort to.
