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
failing at time 0 on a crossbar assertion, before any reset (commit 113a194).

In gate-level ``reset_core`` on the routed top, with seed 2, the tile's input FIFO assertion
``stage_overrun`` (``txc_input_fifo.sv:185``) fired after the case's scan run, while the top's
registers still held the chains' data; the bench holds its own checks off in that window, not yet
the design's assertions.

Later checks of the same run: power passed (3,633 s), and crossings failed (4,142 s) on 319
unlisted crossings in functional and MBIST mode and 18 in capture mode, mostly the ring between the
ring master and the tiles, whose ring pins the tile's model puts on both clocks, and on the resets,
which reach the tiles' pins and not a flip-flop of the top. The top's ``[[crossing]]`` entries do
not yet name the tiles' pins as the endpoints of a hardened block.
