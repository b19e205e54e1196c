Whole sign-off runs
===================

Each run below is ``signoff run`` whole, in all four modes, on a routed level. The verdicts and the
failing items are copied from the command's summary; the runs' own reports stay in their output
folders, which are not committed. ``runs/signoff.csv`` holds the figures of the runs made with
``--record`` (``make signoff-tile``, ``make signoff-top``).

Tile, layout of commit 2900e3c
------------------------------

The first whole run, on the tile that the CI run of commit 2900e3c took to GDS, at ``-j 8``: 70
minutes and 17 GB at most in one process. Verdict ``SIGNOFF FAIL``: 21 checks passed; gatesim, ir,
drc, slack, electrical and record failed. Excerpts::

    FAIL  gatesim      21 of 24 items passed
          fail synth/test=mbist,sram_fault=u_tile2.u_sel_bank1: ... mbist_fail 0, expected 1
          fail final/test=reset_core: ... unexpected line 0xd6cf4c05 strobes ffffff00ffffffff
          fail final/test=mbist,sram_fault=u_tile2.u_sel_bank1: ... mbist_fail 0, expected 1
    FAIL  drc          3 of 4 items passed
          fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (172.01, 167.26), (175.11, 138.92), (84.59, 90.86)
    FAIL  electrical   24 of 25 items passed
          fail port_buffers: 58 ports meet logic with no buffer or pad between: line_addr[0], ...
    FAIL  slack        70 of 72 items passed
          fail setup/func/SS: -0.047346 ns, feed_valid to u_feed_decoder.data_q[80]$_DFFE_PP_/D;
          67 of 49654 endpoints miss, by 0.9599 ns in all
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.92476 % (at most 0.6), 5.83 mV at clkbuf_leaf_192_clk (74.196, 115.29)
          fail drop/VSS: 0.87492 % (at most 0.6), 5.51 mV at clkbuf_leaf_192_clk (74.196, 115.56)
    ERROR record       runs/signoff.csv has no row for txc_tile

What it decided:

- The memory test with a fault in tile 2 failed on both netlists because the gate-level bench names
  the macro ``u_tile2.\u_u_sel_bank1.u_macro``, which the fault's text ``u_tile2.u_sel_bank1`` did
  not match. The SRAM models now match the text's parts in order (commit 496bc0f).
- The three DRC markers lay on router wires on M1, and the 58 unbuffered ports were outputs driven
  straight from registers. Detailed routing now starts at M2 and placement buffers every port
  (commit 9ae83dc).
- ``reset_core`` on the routed netlist wrote 21 lines with addresses that the bench never sent, in
  cycles 132 to 140, before the test's first core reset; the synthesized netlist and the RTL pass
  it. The case shifts and captures before that reset, and only the routed netlist has chains that
  load its registers with the shifted data. The bench now leaves the lines unjudged from a scan run
  until the core reset after it (commit 5a13a6d).
- The tile's grid drops 0.92% where the limit is 0.6%. The hot spot is under a clock leaf buffer;
  the M5 straps, 5.4 um apart for each net, are the likely cure at 2.7 um.
- Setup misses by 47 ps on the feed inputs, whose ``feed_valid`` enables about 280 registers.

Tile, layout of commit 9ae83dc
------------------------------

``make signoff-tile`` on the tile that commit 9ae83dc took to GDS (the tile is the same at commit
96dfd4e): 69 minutes, 16 GB at most in one process, figures in ``runs/signoff.csv`` (written by
the sign-off command's ``--record``). Verdict ``SIGNOFF FAIL``: 24 checks passed, among them
bench, coverage, equiv, rtl, crossings, lvs, drc, grid, macros, mutants, electrical, routing,
clocks and sdc; gatesim, ir and slack failed::

    FAIL  gatesim      23 of 24 items passed
          fail final/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
          BENCH ERROR cycle 132: unexpected line 0x8e5f66a9 strobes 0000ff00ffff0000
    FAIL  slack        70 of 72 items passed
          fail setup/func/SS: -0.024538 ns (at least 0), feed_valid to
          u_feed_decoder.data_q[19]$_DFFE_PP_/D; 149 of 49654 endpoints miss, by 1.353 ns in all
          fail setup/mbist/SS: the same
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.0138 % (at most 0.6), 6.39 mV at clkbuf_leaf_104_clk (74.196, 73.17)
          fail drop/VSS: 1.08 % (at most 0.6), 6.8 mV at clkbuf_leaf_104_clk (74.196, 72.9)

Hold passes at +2.5 ps, and the tile draws 73.4 mW in the workload. The port buffers and the router
wires from M2 up cleared electrical and drc; the fault path in the SRAM models cleared the two
memory-test runs. Both IR hot spots of the two runs lie at x = 74.2 um, beside the west SRAM
column, whose halo keeps the core straps off the cells next to it.

Gate-level runs on the final bench
----------------------------------

The scan run at the start of ``reset_core`` loads every register of a netlist with the chains'
data, the ring stops' too, while the RTL and the synthesized netlist have no chains. The bench now
leaves the lines and the tag space unjudged from a scan run until the core reset after it, and the
ring bytes until the ring reset after it, and the case resets the ring as well (commits 5a13a6d,
6e5da83 and a76aea0); the design's own assertions wait for the first resets (commit 113a194).
``signoff run signoff/txc_tile.toml --only gatesim`` on the tile of 9ae83dc then passed all 24
runs, the synthesized and the routed netlist at three seeds and with every register at one.

Top, layout of commit 1b37434
-----------------------------

``make signoff-top`` on the top that the CI run of 1b37434 took to GDS, with the tile's routed views
and the tile run above. Two earlier starts, beside a CI run, ran out of the machine's memory (the
run holds about 27 GB at its peak); the first of them found the eight unread header bits of
``stream_in_data``, now listed under ``[[allow]]`` (commit d9ca851), and all 24 gate-level runs
failing at time 0 on a crossbar assertion, before any reset (commit 113a194). A third start, on the
bench of 113a194, failed gatesim (``reset_core`` at seed 2: the tile's input FIFO assertion
``stage_overrun`` fired after the case's scan run, while the top's registers still held the chains'
data) and crossings (319 crossings in functional and MBIST mode and 18 in capture mode without an
entry: the ring between the ring master and the tiles, whose ring pins the tile's model relates to
both clocks, ``scan_in`` into the tiles' chains, and the resets, which end at the tiles' pins and
not at a flip-flop of the top).

The bench now holds the design's assertions off from a scan run until both resets after it (commit
0e0ba5e), and the top's ``[[crossing]]`` entries name the tiles' pins: the resets into the tiles'
own synchronizers, the ring as one ring domain, ``scan_in`` into chains whose scan enable is low,
and the last scan flop to ``scan_out`` (commit f19284f). ``--only gatesim`` then passed 25 of 25
items and ``--only crossings`` 18 of 18.

The fourth start, at commit f19284f, ran 142 minutes at ``-j 8`` and was then killed by the
machine's memory, when a sign-off run of the tile's timing started beside it. By then::

    PASS  lock, size, structure, design, equiv, bench (16 of 16), coverage, gatesim (24 of 24), rtl,
          placement, lvs, grid, power, crossings (14 of 14), macros
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  drc          3 of 4 items passed
          fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (124.91, 64.49)
          in txc_top, (124.91, 66.79) in txc_top, (124.87, 66.79) in txc_top and 29 more
          note: the deck ran on 838 of the die's 4186 windows
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 10.932 % (at most 1.8), 68.9 mV at u_tile4 (453.357, 355.243)
          fail drop/VSS: 10.703 % (at most 1.8), 67.4 mV at u_tile1 (453.357, 97.993)

and the routing check had found router markers in its window 17 (metal spacing and end-of-line
rules on M3 and M5, among them on ``scan_in[244]`` at (590.83, 7.85) um) without reaching its
verdict.

What it decided:

- The 32 M4 spacing markers lie in every tile at the same place, x = 115.0 um in the tile, on the
  west edge of the endpoint bank ``u_ep_bank1``'s macro, where the router's wires meet its M4
  pins. The tile's own run drew other windows of its die and did not see them.
- The top's drop is 10.9% where the top may drop 1.8%. The worst nodes are the six tiles, each
  drawing its 73.4 mW at one point of the top's grid, but the top's own cells drop up to 8.2% too,
  in the rows between the north tiles and the die's edge; the average is 2.0%. The M8 and M9 mesh
  and the M7 straps over the tiles need a new plan, with the tiles' supply pins as the points where
  their current enters.
- The top's power passes (487 mW in the workload: 46.7 mW of its own cells and 73.4 mW for each
  tile, from the tile's run), and so do its crossings and its gate-level runs.

The checks that the fourth start had not reached ran afterwards on the same layout and commit, each
group alone: ``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`` at
``-j 8``, ``--only routing,levels,goals,faults`` at ``-j 4`` (27 minutes), and ``--only
bench,goals``, since goals reads the bench's figures::

    PASS  parasitics, corners, routing (6 of 6), goals, bench (16 of 16)
    N/A   faults       no [[fault]] is listed for this run
    FAIL  levels       fail txc_tile: build/signoff/txc_tile/report.json says FAIL
    FAIL  electrical   21 of 25 items passed
          fail slew/func/SS: 101 pins over; worst u_output_merger.line_buffer[1][0][244]$_DFFE_PP_/SE
          0.3478 ns (at most 0.32); the same in shift, capture and mbist
    FAIL  slack        62 of 72 items passed
          fail setup/func/SS: -0.15128 ns, stream_in_data[208] to u_stream_input.head_word[208]$_DFFE_PP_/D;
          437 of 47330 endpoints miss, by 15.26 ns in all (and mbist)
          fail min_period/func/SS: -0.17182 ns, u_tile0/clk; 6 of 6 endpoints miss (and mbist)
          fail hold/func/FF: -0.015907 ns, u_dispatcher.feed_data[721]$_DFFE_PP_/QN to
          u_tile2/feed_data[209]; 12 of 47099 endpoints miss (and mbist)
          fail hold/shift/FF: -0.018304 ns, u_ring_master.u_ring_stop.u_ring_sync.sync_stage1[1]$_DFF_P_/QN
          to u_ring_master.u_ring_stop.u_core_sync.sync_stage2[1]$_DFF_P_/SI; 107 of 47337 endpoints
          (capture: 118; shift and capture at TT: -0.0043 ns, 10 endpoints)

clocks, sdc, constrained and exceptions had no verdict yet when this record was written: the first
group's audit of the functional constraints alone had run 36 minutes, with shift, capture and MBIST
after it. The early run of the placed top, in CI, passes constrained, exceptions and sdc.

What these decided:

- Sign-off reads the top's setup at -151.3 ps, where the flow's own report read -434.5 ps: the flow
  grows the port delays with the period that the missed clock would need, sign-off does not. The
  437 endpoints are the stream input's registers behind ``stream_in_data`` (``runs/top_back_end.rst``).
- The tile's SS view gives the tile's clock pin a minimum period of 1,004.8 ps, which the top's run
  reads as a miss of 171.8 ps at each tile; the tile's own run reads its worst register path at
  -24.5 ps, so the view's figure needs a look at how the layout tool derives it.
- The router's own check of the top, run afresh with the technology LEF's rules, passes: the
  markers in the window reports of the fourth start are not in its verdict, which leaves out the
  checker's false markers at the edges of its windows.
- The top's verdict stands at SIGNOFF FAIL, by class: timing (slack, electrical), power (ir),
  layout (drc), and the tile's own failure (levels); mutants stay open; clocks, sdc, constrained
  and exceptions are still to be judged on the routed top. record was not run: the top has no row
  in ``runs/signoff.csv``, which the killed run would have written.

Top, layout of commit ce9bf82 (the same layout as 1b37434)
-----------------------------------------------------------

A fifth start of ``make signoff-top`` at ``-j 8``, on the layout that a clean-checkout CI run of
ce9bf82 (73 minutes from an empty build, passing) took to GDS, without the tile's whole run beside
or before it. It ran four hours and was stopped with the session, with clocks, sdc, constrained,
exceptions, routing, levels, goals and record still to run. Its verdicts up to then, in seconds from
the start::

    PASS  lock, size, structure, design, bench, equiv, coverage, rtl, crossings (3779 s), lvs (5738 s),
          placement, grid, macros (10809 s), parasitics, corners (12281 s)
    OPEN  mutants      1 of 2 items passed (listed)
    OPEN  drc          3 of 4 items passed, 9024 s (M4.S.2, listed)
    OPEN  electrical   21 of 25 items passed (the scan enable slew, listed)
    OPEN  slack        62 of 72 items passed (every miss listed)

The same items fail as in the runs at f19284f, and each stands in ``signoff/pending``.

The tile view's minimum period
------------------------------

The 1,004.8 ps minimum period of the tile's clock pin (1,005.1 ps on ``ring_clk``) comes from the
layout tool's model writer, which derives it with the tool's aim at sign-off timing left on. In a
probe session on the same routed tile, the model written with that aim off had the same arcs, and
minimum periods of 761.2 ps (``clk``) and 761.0 ps (``ring_clk``); turning off parts of the aim gave
968.7 ps and 912.9 ps. Declaring the two clocks asynchronous, or false paths between them, left the
figure at 1,004.8 ps, so the crossings between the two clocks are not its source. A trial build
wrote the views with the aim off; its tile came out the same, its top's DEF did not, so it waited
for a CI run of its own and the top's slack to be read again on its views.

From commit 4aee4f5 the views are written with that aim off (``flow/views.tcl`` names its stage, and
the layout settings turn the aim off in it). The rebuilt tile is the same as before, with minimum
periods of 761.2 ps and 761.0 ps in its views; the top's routed stages read the new views
(``runs/top_back_end.rst``).

The M4 spacing markers at the endpoint banks
--------------------------------------------

The top's runs found 32 markers of M4.S.2 (40 nm between M4 shapes along a track) at the west
edge of each tile's ``u_ep_bank1`` macro, at (124.87 to 124.91, 64.49 to 66.79) um in the die, that
is x = 114.93 to 114.97 um and y = 54.49 to 56.80 um in the tile. The tile's GDS shows the cause:
one of the tile's M5 straps (114.912 to 115.032 um) lies on the west edge of the macros
``u_ep_bank0`` and ``u_ep_bank1``, which is their pin edge, and the macro grid's vias from that strap
down to the macros' M4 supply bars have M4 pads at 114.973 to 115.019 um. The router's wires end
on the signal pins at 114.936 um, 37 nm from those pads where a pad shares a pin wire's track (at
y = 54.49 and 56.80 um, for example; at 55.36 um the pad stands on another track). The macro column of the endpoint banks
needs to stand off the M5 strap grid (its west edge about half a strap pitch from a strap), or the
macro grid needs to leave out the strap over the pin edge; both change the tile's floorplan or grid
and are for a later layout. ``u_ep_bank0`` has the same geometry; the deck ran on 838 of the die's
4,186 windows, which did not include it. Measured from the tile's power stage, the pin edges of
eight of the sixteen macros stand under 0.3 um from an M5 strap: the endpoint banks 0 and 1 at
0 nm, the selector banks 2 and 3 (east edge) at 44 nm, the maps and row buffers 2 at 150 nm and
those of lane 1 at 280 nm. The selector banks may have the same markers in windows that no run has
drawn.

From commit 62738de the tile's floorplan moves each macro pair east by whole sites until both of
its pin edges stand at least 0.3 um from an M5 strap, with the strap settings shared between the
floorplan and the power stage (``flow/tile_grid.tcl``); ``make check-macro-straps`` holds the
power stage's DEF to that clearance in CI, and fails the bad placement in ``tests/cases``. The pairs
moved 0.92 to 1.19 um, and the nearest pin edge now stands 0.312 um from a strap. In the rebuilt
tile's GDS no M4 via pad stands within 40 nm of a pin wire's end on its track, where the layout of
4aee4f5 had 18 such pairs (nine at each endpoint bank). The top's sign-off DRC has not yet run on
that layout, so ``txc_top:drc:rule/M4.S.2`` stays in ``signoff/pending``. The sign-off command's
early checks of the rebuilt placed tile (``make early-tile``) pass, and both placed netlists are
proved equal to the RTL.


Tile, whole run on the layout of commit 4aee4f5
------------------------------------------------

``signoff run signoff/txc_tile.toml -j 3 --record`` on the tile that the build of 4aee4f5 took to
GDS (the same tile as at 1b37434; its views now carry a minimum period of 761.2 ps). A first start
at ``-j 6`` beside the top's run was stopped by the machine's memory after 40 minutes; the second
ran beside the top's checks and had reached, after four hours, when the session had to land::

    PASS  lock, size, design, structure, placement, lvs, equiv, crossings, coverage, bench, rtl,
          grid, power, parasitics, electrical, corners, macros, gatesim, routing, drc (14210 s),
          mutants (15063 s)
    OPEN  ir           drop/VDD 1.0138 %, drop/VSS 1.08 % (at most 0.6; listed)
    OPEN  slack        70 of 72 items passed: setup/func/SS and setup/mbist/SS -24.5 ps,
          feed_valid to u_feed_decoder.data_q[19]; 149 of 49,654 endpoints, 1.353 ns (listed)

clocks, sdc, constrained, exceptions and goals had no verdict yet after 4 hours 30 minutes, and
the run ended with the session, so it wrote no row into ``runs/signoff.csv``.

Top, checks with ``--only`` on the layout of commit 4aee4f5
-----------------------------------------------------------

A whole run of the top (``-j 8 --record``) started beside the tile's and, after 2 hours 15 minutes,
had passed rtl, gatesim, bench, coverage and placement and left mutants open (1 of 2 items, listed),
with crossings still running: sign-off ran one timing or audit job at a time while the tile's run
held memory beside it, at about half the pace of the fifth start. It could not end within the
session, so it was stopped, and the checks that no routed top has had a verdict from (clocks, sdc,
constrained, exceptions) ran with ``--only`` together with routing, goals, slack and electrical,
into ``build/signoff/txc_top_rest``. After 2 hours 20 minutes that run had no verdict yet; its
timing reports, read directly, show:

- minimum period at each tile's clock pin: 761.2 ps against 833 ps, met by 71.8 ps (the miss of
  171.8 ps is gone with the views of 4aee4f5);
- setup at SS in func and mbist: -117.5 ps, ``stream_in_data[197]`` to
  ``u_stream_input.head_word[197]``, 5 paths in the report (the layout of ce9bf82 read -151.3 ps);
  no setup miss in shift or capture;
- hold at FF in shift: -22.4 ps, at TT -8.6 ps in shift and capture; the FF reports of func,
  capture and mbist were not yet written.

These are report figures, not verdicts; ``signoff/pending`` keeps the misses as the last verdicts
gave them.

One job at a time on the top
----------------------------

Every earlier run of the top ran its timing and audit jobs one after another. The sign-off
command starts a job on a database only while its memory estimate fits the machine, and it scales
that estimate with the database's size. The top's exported database was 733 MB, mostly the
2.66 million one- and two-site filler instances in the spine and the channels, and its estimate
for its own process alone was over the machine's memory, so no two jobs ever ran side by side.
From commit 0f76dc1 decap cells fill the wide gaps first (``flow/finish.tcl``). The top's filled
database fell from 914 MB to 370 MB and the exported one to 215 MB, the tile's from 388 MB to
289 MB, and a timing job on the top now takes 3 GB where it took 9.6 GB. Four jobs then ran side
by side. The tile's views changed in their last digits, so the top's tree and route ran again
(``signoff/pending`` has their figures).

Top, whole run on the layout of commit 56bf98e
----------------------------------------------

``make signoff-top`` (``-j 8 --record``) alone on the machine, on the build of 0f76dc1, the
first whole run of the top to reach its verdict: 3 hours 10 minutes. The tile had no whole run on
this GDS, so levels could not pass, and the tiles drew no current in power and ir::

    PASS  lock, size, structure, design, placement, bench, equiv, coverage, gatesim, grid, macros,
          power, rtl, parasitics, corners, lvs (6905 s), routing (8637 s), goals
    FAIL  crossings    13 of 14 items passed
          fail other/u_ring_master.u_ring_stop.shadow_q: ... matches no crossing that an earlier
          entry has not taken
    OPEN  mutants      1 of 2 items passed (listed)
    OPEN  electrical   21 of 25 items passed: 126 pins over, worst
          u_table_builder.u_length_store.ring[31][71]$_DFFE_PP_/SE 0.3484 ns (at most 0.32)
    FAIL  slack        64 of 76 items passed
          setup/func/SS: -0.033803 ns, l2_wr_ready to u_output_merger.out_addr[3]$_DFFE_PP_/D;
          149 of 47330 endpoints miss, by 2.628 ns in all (and mbist)
          hold/shift/FF: -0.045788 ns, u_ring_master.u_ring_stop.write_data_q[6]$_DFFE_PP_/QN to
          u_ring_master.stream_err[6]$_SDFF_PP0_/SI; 128 of 47337 endpoints (SS -31.0, TT -38.1 ps;
          the same in capture)
          pending/min_period/func/SS, pending/hold/func/FF (and mbist): nothing fails, remove the row
    OPEN  ir           drop/VDD 2.4003 %, drop/VSS 2.3922 % (at most 1.8), at clock leaf buffers
    ERROR clocks, sdc, constrained, exceptions
          openroad had not finished after 60 minutes (patience = 3 triples every time-out);
          see timing/func/SS/audit.log
    FAIL  drc          3 of 4 items passed
          fail pending/rule/M4.S.2: nothing fails under the pending row
          note: 485655 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  levels       fail txc_tile: no run of its own has judged this GDS
    SIGNOFF FAIL txc_top (not signed off)

What it decided:

- The M4 spacing markers at the endpoint banks are gone with the floorplan of 62738de; the row
  was removed.
- Setup at SS improved from -151.3 to -33.8 ps. The stream input meets it now; the worst ends are
  the merger's output address registers behind ``l2_wr_ready``. The tiles' minimum period and the
  functional hold at FF are met, and their four rows were removed.
- Scan-path hold misses in shift and capture at every corner, on the ring master's scan chain.
  The flow repairs hold with the functional constraints, which hold ``scan_en`` at 0, so those
  paths were never repaired. The scan enable slew is the same blind spot.
- The crossing entry from the ring stop's shadow registers to ``scan_out`` matched the chains of
  the layouts up to ce9bf82. The chains are stitched again at each placement, and in this layout
  the run's list of crossings has none into ``scan_out``, so the entry was removed. ``--only
  crossings`` on the same layout then passed 13 of 13 items (304 s).
- The drop without the tiles' current, 2.40%, is the top's own cells on the old mesh, highest at
  the clock leaf buffers in the spine (``runs/power_grid.rst``).
- The constraint audits need more than an hour each on the routed top. The top's patience is 8
  from this record on.

The die's IR check (``make check-ir``, with the routed databases of 0f76dc1) ran on this run's
reports and on the tile's run on the layout of 4aee4f5, and fails::

    FAIL  VDD: 4.26% of 0.63 V at 1.25 times the workload's power (limit 3%): txc_tile 1.27%
          (1.25 x 6.39 mV at 73.4 mW), txc_top 3.00% (1.25 x 15.10 mV at 45.4 mW)
    FAIL  VSS: 4.35% ... txc_tile 1.35%, txc_top 3.00%
    PASS  VDD: 1.73% at 1.25 times the power of scan shift; VSS 1.75%

The top's part leaves out the tiles' current, which this run did not have, so the figure is low
on the old mesh.

Tile, constraint audits on the GDS of 0f76dc1
---------------------------------------------

``--only clocks,sdc,constrained,exceptions,goals`` on the tile, started after the top's run, beside
a clean-clone CI run: after 70 minutes its audits of func, shift and capture at SS had run 40
minutes with the one of mbist still waiting, and it was stopped without a verdict when the session
had to land. No whole run of the tile has judged this GDS.

Tile, whole run on the layout of commit 0f76dc1
-----------------------------------------------

``signoff run signoff/txc_tile.toml -j 8 --record`` alone on the machine, on the tile GDS of the
build of 0f76dc1: 108 minutes, ``SIGNOFF OPEN``, and its row in ``runs/signoff.csv``. A first start
failed crossings after 8 minutes and was stopped::

    FAIL  crossings    9 of 11 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_stop.shadow_q[90]
          (ring_clk) to scan_out[6] (clk) (and mbist)

The chains are stitched again at each placement, and in this tile the ring stop's shadow register
now ends chain 6, as it did at the top before 56bf98e. The tile's configuration lists it with the
same reason as the top's entry had, and the second start gave::

    PASS  lock, size, placement, design, structure, grid, bench, coverage, crossings (12 of 12),
          equiv, rtl, lvs, macros, parasitics, electrical (25 of 25), corners, power, gatesim
          (24 of 24), drc, routing, mutants (2 of 2), exceptions, clocks (26 of 26),
          constrained (33 of 33), sdc (39 of 39)
    OPEN  slack        70 of 72 items passed
          fail setup/func/SS: -0.010841 ns, feed_valid to u_feed_decoder.data_q[110]$_DFFE_PP_/D;
          12 of 49654 endpoints miss, by 0.05137 ns in all (and mbist)
    OPEN  ir           drop/VDD 0.86222 % (at most 0.6), 5.43 mV at clock_macro81629
          (155.466, 42.39); drop/VSS 0.82698 %, 5.21 mV at clock_macro81631 (177.984, 42.66)
    SIGNOFF OPEN txc_tile (not signed off): 25 passed; open: ir, slack

With patience 6 the four constraint audits ended in 32 to 41 minutes each, three side by side, and every check that
the layouts up to 4aee4f5 left without a verdict now passes. Hold is met at +4.8 ps. Against the
whole run on the layout of 4aee4f5:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4aee4f5
     - 0f76dc1
   * - Setup at SS (ps)
     - -24.5
     - -10.8
   * - Failing endpoints, sum (ns)
     - 149, 1.353
     - 12, 0.051
   * - Hold (ps)
     - +2.5
     - +4.8
   * - IR drop VDD / VSS (%)
     - 1.01 / 1.08
     - 0.86 / 0.83
   * - Cell area (um2)
     - 19,521.3
     - 19,560.6
   * - Workload power (mW)
     - 73.4
     - 73.3

The layout differs from that of 4aee4f5 in the macro pairs moved clear of the straps (62738de) and
in the decap fill, and which of the two lowered the drop was not measured. Its worst point moved
from the west SRAM column to the SRAM clock buffers beside the macro column near x = 155 um, in the
south quarter of the core. The slack is still the feed decoder's registers behind ``feed_valid``.

Top, power, ir and levels with the tile's report
------------------------------------------------

``--only levels,power,ir`` on the top's layout of 56bf98e, after the tile's whole run, into its own
output folder (42 minutes)::

    PASS  power        4 of 4 items passed
          note: each txc_tile counts with the 73.31 mW of its own run
    OPEN  ir           drop/VDD 10.916 % (at most 1.8), 68.8 mV at u_tile4 (453.357, 355.243);
          drop/VSS 10.669 %, 67.2 mV at u_tile1 (453.357, 97.993)
    OPEN  levels       fail txc_tile: build/signoff/txc_tile/report.json says OPEN
    figures: power_mw=485.26

The drop is the one that the runs up to ce9bf82 gave, at the tiles' centre lines
(``runs/power_grid.rst``). ``make check-ir`` on these reports fails::

    FAIL  VDD: 14.73% at 1.25 times the workload's power (limit 3%): txc_tile 1.08%, txc_top 13.65%
    FAIL  VSS: 14.37% ...: txc_tile 1.03%, txc_top 13.33%
    FAIL  VDD: 4.17% at 1.25 times the power of scan shift: txc_tile 0.29%, txc_top 3.88%
          (1.25 x 19.55 mV at 137.8 mW)
    FAIL  VSS: 4.06% ...

Its first reading of the shift case was 0.88%, because the script took the sign-off report's power
figure as the top's own cells and so did not see that the solve held the tiles' current. That
figure counts the tiles whenever the tile's run exists. The script now tells it from the solved
power (at least six tiles' workload power), and adds the tiles' shift power to the top's.

Top, constraint audits at patience 8
------------------------------------

``--only clocks,sdc,constrained,exceptions -j 4`` on the top's layout of 56bf98e, into its own
output folder: 3 hours 53 minutes, two audits side by side. Each audit took about 100 minutes
(func and shift from 09:59 to 11:39, then capture and mbist). Every item of the four checks
passed; each failed only on its pending row, which nothing fails under any more::

    FAIL  clocks       26 of 27 items passed
          fail pending/*: nothing fails under the pending row txc_top:clocks: remove the row
    FAIL  sdc          39 of 40 items passed (the same)
    FAIL  constrained  33 of 34 items passed (the same)
    FAIL  exceptions   3 of 4 items passed (the same)
    figures: timed_endpoints=1.9332e+05 exceptions=44 excepted_endpoints=4024

The four rows are removed, so no check of the top is left without a verdict.

Tile, layout of commit 47076d7
------------------------------

The whole run on the tile of the closure build (``runs/closure_build.rst``), ``-j 8 --record``,
alone on the machine for its first half and beside the top's build later: 2 hours and 12 GB at
most in one process. Every item of every check passed. The verdict is ``SIGNOFF FAIL`` only
because the run read the pending rows of the tile's setup, IR and outline misses, which its own
passes made stale::

    FAIL  slack        72 of 74 items passed
          fail pending/setup/func/SS: nothing fails under the pending row txc_tile:slack:setup/func/SS
    FAIL  ir           2 of 4 items passed (the two pending rows failed the same way)
    FAIL  goals        1 of 2 items passed (the pending row of die_area_um2)
    figures: die_area_um2=49654 core_area_um2=49159 cell_area_um2=18539 power_mw=72.783
             setup_slack_ns=0.014034 hold_slack_ns=0.007746
    SIGNOFF FAIL txc_tile (not signed off): 25 passed; failed: ir, slack, goals

The drop is 0.42% (VDD) and 0.43% (VSS), half of the 0.86% of 0f76dc1. The rows are removed.

Tile, layout of commit 47076d7, second run
------------------------------------------

The same layout (the tile of later builds is the same byte for byte), at commit 14917f9 with the
stale rows removed, ``-j 10 --record``: 1 hour 34 minutes and 14 GB at most in one process, beside
the top's build and slack runs for part of it::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS txc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, slack and electrical on the layout of 47076d7
--------------------------------------------------

``--only slack,electrical -j 4``, 35 minutes. Setup passes at SS in every mode (+47.4 ps), and no
scan enable pin stands over the slew limit any more. Three kinds of miss remain::

    fail min_period/func/SS: -0.027728 ns (at least 0), u_tile0/clk; 6 of 6 endpoints miss
    fail hold/shift/FF: -0.046284 ns (at least 0), scan_in[62] to u_tile1/scan_in[12]; 12 of 47337
    fail hold/capture/FF: -0.011096 ns, u_ring_master.u_ring_stop.write_request_q$_DFFE_PP_/QN to
         u_ring_master.u_ring_stop.u_core_sync.sync_stage1[0]$_DFF_P_/D; 2 of 47316 endpoints miss

The tile's views give both clock pins a minimum period of 860.7 ps, against 786.3 ps and 760.4 ps
in the views of 0f76dc1. It reads the same with the layout tool's aim off and with clk and
ring_clk declared asynchronous in the views session, so its cause is still open. The shift stage
left the scan ports out, and the ring master's synchronizers take clk only in test mode, so the
top's shift stage now pads both (``SHIFT_HOLD_WIDE``).

Top, slack on the layout of ede6c78
-----------------------------------

``--only slack -j 3``, 43 minutes beside the tile's second whole run. With the scan ports and the
synchronizers' first stages padded at the top, hold in shift at SS and TT and in capture at FF is
met, and one miss of hold is left, 6 endpoints at FF in shift; setup at SS is +45.7 ps::

    fail hold/shift/FF: -0.004595 ns (at least 0), scan_in[53] to u_tile1/scan_in[3]; 6 of 47337
         endpoints miss, by 0.01288 ns in all
    fail min_period/func/SS: -0.027728 ns (at least 0), u_tile0/clk; 6 of 6 endpoints miss
    figures: period_ns=0.833 setup_slack_ns=0.045723 hold_slack_ns=-0.004595

Top, whole runs on the layout of commit 11467d1
-----------------------------------------------

The first whole run (``-j 10``) failed crossings in functional and MBIST mode: the stitch of the new
placement ends a scan chain on ``u_ring_master.ring_out_data[5]``, a ring register that drives
``scan_out[341]``. The run was stopped, and 5752417 adds a crossing entry for it. The second run
took 2 hours 10 minutes::

    PASS  crossings    14 of 14 items passed, 308 s
    OPEN  mutants      1 of 2 items passed, 1544 s
    PASS  slack        72 of 72 items passed, 1748 s
    PASS  ir           2 of 2 items passed, 2017 s
    PASS  sdc          39 of 39 items passed, 5750 s
    PASS  drc          3 of 3 items passed, 6103 s
    PASS  routing      6 of 6 items passed, 7042 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail txc_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL txc_top (not signed off): 27 passed; failed: levels; open: mutants

Setup is met by 27.7 ps at SS and hold by 5.6 ps at FF in every mode, and the drop is 0.93% on
VDD and 0.86% on VSS. The tile's layout is that of 5eba712, but its GDS file is written without a
time stamp since 11467d1, so its bytes differ from the file that the tile's run judged. The tile
was run again on the new file (below), and the top's levels check read after it.

Tile, whole run on the GDS of 11467d1
-------------------------------------

``-j 8``, 74 minutes, with the tests of 9cdeac5 and beside other work. The layout is that of
5eba712; only the GDS file and the bench are new::

    PASS  mutants      2 of 2 items passed, 3312 s
          note: survivor 16 (all): rtl/txc_ring_stop.sv:65: u_ring_stop.addressed_q inverted
    SIGNOFF PASS txc_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +9.7 ps at SS and hold +7.4 ps at FF, as before. The three new checks of the errors,
all-delta and ring runs catch their mutants (29 of 30 drawn, 20 of 20 control). The top's levels
check then passes (``--only levels``, 19 s). The merged GDS of the tile differed in its bytes from
that of a build of the same commit in another folder, although the DEF files are equal.
