Build of the special symbol and shift entry fixes
=================================================

Two faults changed the RTL and the constraints: the lane's special symbol search, and the start of
the shift phase counters. Both levels were laid out again, and the sign-off runs on the new layouts
found five more faults in the flow and the constraints, all in the test modes or at the ports. Each
build below went from an empty or partly kept layout folder with ``make gds-top views-tile`` at 8
threads (6 to 8 minutes on this machine for both levels).

Special symbols with long codes
-------------------------------

The lane finds the repeat, run and escape symbols by their code, one length at a time, from the
place that the code's length gives. The place and the per-length offset are taken modulo 4,096, so
``place - offset`` lost a code's bits above bit 11, and no 13- to 16-bit code ever fell into its
length's interval. Commit 6732def restores the upper bits from the first code of the length; a
length holds at most 1,089 codes, so the restored code is exact. The other places where a code
meets arithmetic modulo 4,096 add a code to an offset to form a symbol map place, which is below
4,096, so the sum modulo 4,096 is the place itself.

The limits run (commit 88a8532) gives each of the three symbols a code of 12 to 16 bits, one file
a length in tiles 3 to 5, and uses each in a slice with its count. With the lane tables of 4534a95
the bench fails: the 13-bit slice stops the lane and 63 lines are never written. With those of
6732def it passes, and the run takes 34,877 cycles in place of 26,098.

Weaknesses of that test: each special symbol always has the last code of its length; the three
symbols share one length in each file, so a repeat that fails can hide the run and escape; the
generator builds the canonical codes with the same function as the stream encoder; the model it
checks against assumes the builder's pool order; and the simulator exits 0 on ``BENCH FAIL``, so
the bench's own verdict line must be read.

Shift entry
-----------

The seven phase counter copies and clock gate enables take ``scan_en & test_mode`` directly, and
no mode timed that net. ``constraints/txc_top_shift_entry.sdc`` times both ports to the 14 counter
flops and 7 gates with ``clk`` stopped around a change (interface, Test and BIST ports), and ``make
check-shift-entry`` judges it on the routed top: setup +1,914.9 ps at SS and hold +1,698.8 ps at FF
on the layout of 990b3b5, +1,908.3 ps and +1,698.1 ps on the build of 34117a6. With the shift
constraints' case constants it finds no timed path, and with a change on the running clock it
reads -624 ps; both are bad inputs that it fails on.

Tile views: the clock pins' minimum period
------------------------------------------

Sign-off of the top had read the tiles' minimum period 27.7 ps over the clock on 47076d7, from
views that gave 860.7 ps. The first build here gave 1,096.3 ps at SS. The views are written with
``test_mode`` free, so that the model keeps the scan paths, and ``clk`` then also reaches the ring
stop's 168 registers through the ring clock mux. The ring's own paths among them, which have ten
clk periods in functional mode, set the clock pin's period. Since 764928f the views session proves
by case analysis that with ``test_mode`` at 0 ``ring_clk`` alone clocks those registers, and leaves
clk-to-clk paths into them out of the model; no other line of the model changes, and a copy of the
session with ``test_mode`` at 1 stops with an error. The period at SS is 816.4 ps on that build and
815.4 ps on the last one.

First sign-off runs on the new layout
-------------------------------------

The tile's whole run (``-j 10``, 40 minutes) on the build of 4534a95 with the fixes above::

    FAIL  crossings    other/u_ring_stop.shadow_q, scan_out: matches no crossing
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: feed_valid
    PASS  slack        72 of 72 items passed (setup +23.6 ps at SS, hold +3.6 ps at FF)
    SIGNOFF FAIL txc_tile (not signed off): 26 passed; failed: crossings, electrical

- The stitch of the new netlist ends no scan chain on a ring shadow register, so the crossing entry
  for one matched nothing and is removed (0ecf363).
- The setup repair at placement had removed ``feed_valid``'s port buffer. Placement now keeps each
  port's buffer untouched through every stage and stops if a port has lost it (6b58396).

``--only slack,electrical`` on the top of the same build (``-j 3``, 22 minutes)::

    fail setup/shift/SS: -0.26644 ns, u_tile0/ring_out_valid to u_tile1/ring_in_valid; 4 endpoints
    fail hold/shift/FF: -0.015949 ns, u_ring_master.u_ring_stop.hold_q[54] to shadow_q[54]/D;
         124 endpoints (-10.8 ps at TT, the same paths in capture)
    fail pending/min_period/func/SS, pending/min_period/mbist/SS: nothing fails under the rows

- In shift mode the tiles' ring inputs reach only scan flops, whose SE ``scan_en`` holds at 1, so
  the ring carries nothing from one tile to the next, yet the tiles' functional arcs timed a hop of
  ten clk periods in one. The shift constraints cut the paths into the tiles' ring inputs, and the
  views session proves for all 31 data pins behind them that each belongs to a scan flop with SE
  at 1 (b70eb1a). Flat shift timing of the die went from -261.3 to +317.7 ps with it.
- The ring master's shadow registers hang on their own ring clock tree, and in the test modes
  their data comes from ``clk`` registers about 100 ps earlier; the functional repair sees a
  crossing there and no hold check. The top's shift stage now pads the data pins of every
  register that ``ring_clk`` reaches (0ac784a).

Second and third builds
-----------------------

The tile's whole run on the build of 0ac784a (48 minutes, beside a top run that the machine's
memory stopped) failed twice more::

    FAIL  electrical   port_buffers: feed_valid
    FAIL  slack        hold/shift/FF and hold/capture/FF: -0.002249 ns,
          u_ring_stop.hold_q[56] to u_ring_stop.shadow_q[61]/SI; 26 of 49788 endpoints miss

- The timing-driven global placement had already buffered ``feed_valid``, so ``buffer_ports``
  left it alone, and the first rule, which kept only buffers that ``buffer_ports`` had placed, left
  that one to the setup repair. Placement now keeps every port's single buffer (34117a6): 582 at
  the tile, 1,599 at the top.
- The shift stage's first pass padded scan inputs to 10 ps on global routes, and the routed tile
  came out 12 ps shorter on this path behind the ring clock mux. Both passes now pad to 25 ps.

The flow's own report of the build of 34117a6: tile +8.7 ps setup at SS and +10.3 ps hold at FF,
top +28.9 ps and +4.5 ps, no router or antenna violation and no unrouted net at either level.

``--only slack,electrical`` on the top of 34117a6 (``-j 10``, 18 minutes, alone): electrical
passes 25 of 25, setup is +24.0 ps at SS in every mode, and the shift and capture misses above are
gone, as are the tiles' minimum period rows. One miss is left::

    fail hold/func/FF: -0.00466 ns, u_dispatcher.feed_data[850] to u_tile3/feed_data[82];
         4 of 47080 endpoints miss, by 0.009779 ns in all (the same in capture and MBIST)

The flow reads the same path +4.5 ps routed. Sign-off has tile 3's clock pin 21 ps later and the
dispatcher's register 13 ps later than the flow does. Two tries to pad it were not kept: a margin
of 20 ps in the top's repair after the tree, and a last repair of the feed ports alone to 30 ps on
global routes. On global routes the path read over 30 ps, so neither touched it, and it came out
at +7.4 and +6.9 ps routed. The path has over 600 ps of setup at SS, so a hold repair after
routing will mend it; the three rows stand in ``signoff/pending`` until then, and the top's
layout is that of 34117a6 again.

Last build and the tile's sign-off
----------------------------------

The tile's whole run on the build of 34117a6 (44 minutes) passed every check but slack::

    fail hold/shift/FF and hold/capture/FF: -0.003804 ns, tile_id[0] to
         u_ring_stop.addressed_q/D; 2 of 49788 endpoints miss

In the test modes the ring stop's registers take ``clk`` through the ring clock mux, and the
tile's shift stage had cut every path from a functional port, ``tile_id`` among them. Since
5eba712 the stage finds the registers behind the ring clock mux from the mux's fan-out (168 in the
tile, 182 at the top) and pads their data pins at both levels, from the functional ports too.

The tile's whole run on the build of 5eba712 (``make signoff-tile``, ``-j 10 --record``, 44
minutes, beside the project's routed checks)::

    PASS  slack        72 of 72 items passed (setup +9.7 ps at SS, hold +7.4 ps at FF)
    PASS  ir           drop/VDD 0.42 %, drop/VSS 0.42 % (at most 0.6)
    PASS  mutants      2 of 2 items passed; survivors 11, 16, 21 and 26 noted
    SIGNOFF PASS txc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: cell area 19,285 um2 (18,539 before the 25 ps shift
margin), outline 49,635 um2, power 72.4 mW. The four surviving mutants (``txc_tile.sv:608``
address 0x9 stuck at 1 in the ERR_CLEAR decode, ``txc_ring_stop.sv:65`` ``addressed_q``
inverted, ``txc_line_arbiter.sv:78`` bit 3 of the eligibility mask stuck at 1,
``txc_huffman_decoder.sv:629`` ``held_delta`` inverted) have no test that catches them yet.

The project's routed checks on 5eba712: SLVT 7.1% of the die's 900,728 cells, hold buffers
5.47% of its cell area (tile 5.62%: the shift stage's 25 ps margin put 14,143 buffers into the
tile), shift edge shares 28.8% at most, scan shift through all 342 chains, shift entry +2,000.2 ps
setup and +1,663.5 ps hold.

The top's ``--only slack,electrical,levels,power,ir`` on 5eba712 (``-j 10``, 29 minutes)::

    PASS  power        4 of 4 items passed (476.1 mW on the workload)
    PASS  electrical   25 of 25 items passed
    FAIL  slack        68 of 72 items passed; setup +16.3 ps at SS
          hold/func/FF, capture/FF, mbist/FF: -0.000701 ns, u_dispatcher.feed_data[193] to
          u_tile0/feed_data[193]; 2 of 47080 endpoints
          hold/shift/FF: -0.00289 ns, scan_in[0] to u_tile0/scan_in[0]; 1 of 47283 endpoints
    FAIL  ir           drop/VDD 1.5241 %, drop/VSS 1.8622 % (at most 1.8), 11.7 mV at
          clkbuf_6_6__f__023813_ (122.958, 245.7)
    PASS  levels       build/signoff/txc_tile/report.json says PASS

The feed port miss moved to tile 0, the west tile whose clock pin arrives latest (500 ps nominal
against 398 ps for the centre tiles, ``make check-insertion``). The top's whole run did not start
in this build; the misses stand in ``signoff/pending``.

The cut of the ring inputs in shift
-----------------------------------

A clean-clone CI run on 3d50cfa failed in the early sign-off run of the placed top. The cut
through the tiles' ring inputs overrode the bound to and from ``ring_clk`` (``constrained``) and
left the phase clocks no hold path of their own (``exceptions``). Narrowed to setup between the
phase clocks it still failed there, as an exception that matches no path, since the placed tile's
abstract gives those pins no path between phase clocks. The cut is taken out again: the shift
constraints are those of 4534a95, and ``txc_top:slack:setup/shift/SS`` stands in
``signoff/pending`` with the 266.4 ps miss. The top's slack above was read with the cut in place,
and flat shift timing read +98.3 ps with it and -261.3 ps without it.
