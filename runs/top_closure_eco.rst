Top closure: hold after routing, ring hops in shift, spine grid
==============================================================

The top of 5eba712 missed sign-off in three places: hold at FF into tile 0's pins, setup in shift on
the ring hops between tiles, and the VSS drop at a clock buffer of the spine. We mended each in the
flow and laid the top out again (commit 98564ef); the tile did not change.

Hold into the tiles' pins
-------------------------

Sign-off read two feed paths into tile 0 at -0.7 ps and ``scan_in[0]`` into tile 0 at -2.9 ps at FF.
The routed flow read the same feed path at +8.1 ps, even with sign-off's via resistances in its
extraction. A tile's pin checks hold against the tile's clock pin with the model's hold time (118 ps),
so the whole clock arrival at the west tiles counts, and there the two timers part by about 9 ps::

    sign-off   u_tile0/clk 369.1 ps   u_dispatcher.feed_data[193]/CLK 384.7 ps   slack -0.7 ps
    flow       u_tile0/clk 344.8 ps   u_dispatcher.feed_data[193]/CLK 367.9 ps   slack +8.1 ps

Padding these ports on global routes (margins of 20 and 30 ps) had not reached them. The top now has
two stages after detailed routing (``flow/eco_hold.tcl``), one with the functional constraints and one
with the shift constraints. Each extracts the routed wires with sign-off's via resistances and pads
every path that ends at a tile's input pin to 20 ps at FF. Every standing cell is kept, the new
buffers alone are placed, and only the nets that they split are routed again.

Ring hops in shift
------------------

In shift mode the ring hop from tile 0 to tile 1 is timed from phase 0 to phase 1, one ``clk``
period, and sign-off read it 266.4 ps short at SS. The functional repair had built the hop of the
weakest buffers, as the ring gives it ten periods. A cut of these paths failed the early run of the
placed top as an exception that matches no path, so the top's shift stage now sizes and buffers the
147 cells between the tiles' ring outputs and ring inputs for setup in the shift constraints, with
every other cell kept. No timing exception covers the hops.

Spine grid
----------

The VSS drop of 1.86% lay at ``clkbuf_6_6__f__023813_`` (123.0, 245.7 um), along the M1 rail
between two via stacks 5.4 um apart. The top's M5 straps now stand 2.7 um apart, so that the rails
reach a stack every 2.7 um.

Results
-------

Flow figures of the build of 98564ef (``make`` at 8 threads)::

    shift ring hops: 147 cells between tiles, setup -183.0 ps at SS before
    shift ring hops: setup 91.0 ps at SS after
    hold ECO before: 8.6 ps at FF, 255 block pins under 20 ps; setup 24.2 ps at SS
    hold ECO: 1627 buffers added
    hold ECO after: 40.1 ps at FF, 0 block pins under 20 ps; setup 24.2 ps at SS
    hold ECO before: -7.3 ps at FF, 40 block pins under 20 ps; setup 72.4 ps at SS
    hold ECO: 173 buffers added
    hold ECO after: 33.1 ps at FF, 0 block pins under 20 ps; setup 72.4 ps at SS

Sign-off ``--only slack,electrical,power,ir,levels,clocks`` on that build (``-j 10``)::

    PASS  power        4 of 4 items passed, 730 s
    PASS  electrical   25 of 25 items passed, 1148 s
    FAIL  slack        72 of 77 items passed, 1153 s
          fail pending/hold/func/FF: nothing fails under the pending row txc_top:slack:hold/func/FF
    FAIL  ir           2 of 3 items passed, 1655 s
          fail pending/drop/VSS: nothing fails under the pending row txc_top:ir:drop/VSS

The five slack items and the IR item that failed are the pending rows themselves, which were then
removed. That run was stopped at the constraint audits, which the whole run repeats
(``runs/signoff_runs.rst``). A rebuild from an empty folder at 11467d1 gave the same DEF files at
both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5eba712
     - 98564ef (whole run on 5752417)
   * - hold at FF, func, capture and MBIST
     - -0.7 ps
     - +5.6 ps
   * - hold at FF, shift
     - -2.9 ps
     - +14.4 ps
   * - setup at SS, shift
     - -266.4 ps
     - +68.6 ps
   * - setup at SS, other modes
     - +16.3 ps
     - +27.7 ps
   * - IR drop, VSS and VDD
     - 1.86%, 1.52%
     - 0.86%, 0.93%

Left open: the tile's clock tree and the top's trunk still exceed the plan's insertion budget
(``make check-insertion``: 396 to 449 ps to the tile pins, 52.3 ps apart), and flat timing of the
die still misses at the fabric ports, as it counts port budgets from the die's mean clock arrival.
