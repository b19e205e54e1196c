Runs
====

One row per run that decided something. Figures are at SS with 5% OCV and ideal clocks unless the
stage says otherwise; hold is at FF from the clock tree on. A dash means the stage does not give
the figure. Each record below the table gives the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis
     - before adfc1c7
     - tile
     - synthesis
     - -84
     - -
     - -
     - -
     - -
     - 17,456
   * - trial synthesis
     - before adfc1c7
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 7,883
   * - behavioural clock mux
     - before adfc1c7
     - tile
     - placement
     - -4,453
     - -1,871
     - -
     - -
     - -
     - 19,268
   * - kit-cell clock mux
     - before adfc1c7
     - tile
     - placement
     - -0.6
     - -0.0
     - -2.0
     - -
     - -
     - 19,268
   * - unregistered tile ports
     - before 6821e60
     - top
     - placement
     - -669
     - -375
     - 8.3
     - -
     - -
     - 7,790
   * - lane regions beside their macros
     - d4ebd44
     - tile
     - placement
     - -95
     - -30.1
     - -3.3
     - -
     - -
     - 17,857
   * - lane loop and merger ports
     - e076609
     - tile
     - placement
     - 0.7
     - 0
     - -14.9
     - -
     - -
     - 17,900
   * - lane loop and merger ports
     - e076609
     - top
     - placement
     - -113
     - -
     - -
     - -
     - -
     - -
   * - spine paths before
     - c91c17d
     - tile
     - placement
     - +0.7
     - 0
     - -14.9
     - -
     - -
     - 31,200 (design)
   * - spine paths before
     - c91c17d
     - top
     - placement
     - -96.1
     - -30.3
     - 3.9
     - -
     - -
     - -
   * - table builder region
     - relays, tile pins and a builder region, not committed
     - top
     - placement
     - -417.3
     - -200.0
     - -2.6
     - -
     - -
     - -
   * - two modes in placement
     - 3ccc389 with both modes in placement, not committed
     - top
     - placement
     - -418.3
     - -145.8
     - 19.1
     - -
     - -
     - -
   * - spine pipelining
     - e5b6f39
     - tile
     - placement
     - +15.9
     - 0
     - -11.1
     - -
     - -
     - 30,991 (design)
   * - spine pipelining
     - e5b6f39
     - top
     - placement
     - +4.7
     - 0
     - 21.9
     - -
     - -
     - -
   * - first tile back end
     - e5b6f39
     - tile
     - clock tree
     - -72.6
     - -6.7
     - 0.7 (SS)
     - -
     - -
     - -
   * - first tile back end
     - e5b6f39
     - tile
     - detailed route
     - -137.2 (global route)
     - -22.8
     - -4.3
     - 0
     - 6
     - -
   * - builder loop and mbist register
     - afa8ce3
     - tile
     - placement
     - +8.0
     - 0
     - -13.0
     - -
     - -
     - -
   * - builder loop and mbist register
     - afa8ce3
     - top
     - placement
     - -22.2
     - -0.64
     - 22.3
     - -
     - -
     - -
   * - first pass to GDS
     - 66f9558
     - tile
     - detailed route
     - -103.6
     - -13.1
     - -1.9 (FF)
     - 0
     - 0
     - -
   * - first pass to GDS
     - 66f9558
     - top
     - clock tree
     - -680.5
     - -1,831
     - -133.3 (FF)
     - -
     - -
     - -
   * - first pass to GDS
     - 66f9558
     - top
     - detailed route
     - -548.0 (global route)
     - -473
     - -58.5 (FF)
     - 0
     - 66
     - -
   * - scan bounds (CI run)
     - 2900e3c
     - tile
     - placement
     - +8.0
     - 0
     - -13.0
     - -
     - -
     - -
   * - scan bounds (CI run)
     - 2900e3c
     - top
     - placement
     - +1.2
     - 0
     - 19.5
     - -
     - -
     - -
   * - scan bounds (CI run)
     - 2900e3c
     - tile
     - detailed route
     - -103.6
     - -13.1
     - -1.9 (FF)
     - 0
     - 0
     - -
   * - scan bounds (CI run)
     - 2900e3c
     - top
     - detailed route
     - -548.7 (global route)
     - -406
     - -110.9 (FF)
     - 0
     - 66
     - -
   * - clock balance on global routes
     - 9dbec33
     - tile
     - detailed route
     - -69.6
     - -14.0
     - -5.8 (FF)
     - 0
     - 0
     - -
   * - clock balance on global routes
     - 9dbec33
     - top
     - detailed route
     - -169.3
     - -93.0
     - -9.3 (FF)
     - 0
     - 0
     - -
   * - port buffers, M2 and up
     - 9ae83dc
     - tile
     - detailed route
     - -76.4
     - -14.8
     - -3.3 (FF)
     - 0
     - 0
     - 32,355 (design)
   * - port buffers, M2 and up
     - 9ae83dc
     - top
     - detailed route
     - -500.7
     - -328.7
     - -18.5 (FF)
     - 0
     - 0
     - 325,640 (with tiles)
   * - stream input registers at the pins
     - 9ae83dc, not committed
     - top
     - global route
     - -907.3
     - -1,678
     - -9.5 (FF)
     - 0
     - -
     - -
   * - ring clock mux at the tree's root
     - 96dfd4e
     - top
     - detailed route
     - -358.2
     - -213.5
     - -22.6 (FF)
     - 0
     - 0
     - 325,247 (with tiles)
   * - ring outputs bounded to ring_clk (CI run)
     - 1b37434
     - top
     - detailed route
     - -434.5
     - -249.1
     - -35.0 (FF)
     - 0
     - 0
     - 325,354 (with tiles)
   * - ring outputs bounded to ring_clk (CI run)
     - 1b37434
     - top
     - placement
     - +3.9
     - 0
     - 22.4
     - -
     - -
     - -
   * - tile views with the tile's own minimum period
     - 4aee4f5
     - top
     - detailed route
     - -329.9
     - -143.5
     - -21.4 (FF)
     - 0
     - 0
     - 325,195 (with tiles)
   * - macro pairs 0.3 um clear of the M5 straps
     - 62738de
     - tile
     - detailed route
     - -66.8
     - -9.8
     - -1.6 (FF)
     - 0
     - 0
     - -
   * - macro pairs 0.3 um clear of the M5 straps
     - 62738de
     - top
     - detailed route
     - -291.0
     - -111.6
     - -9.7 (FF)
     - 0
     - 0
     - 325,657 (with tiles)
   * - port slices, placed freely (branch, not kept)
     - f19284f and slices
     - top
     - global route
     - -368.3
     - -1,076
     - -31.9 (SS)
     - -
     - -
     - -
   * - port slices held at their pins in global placement (not kept)
     - f19284f and slices
     - top
     - global route
     - -667.2
     - -6,296
     - -33.7 (SS)
     - -
     - -
     - -
   * - port slices moved to their pins after global placement (not kept)
     - f19284f and slices
     - top
     - clock tree, stopped by global routing overflow
     - -124.4 (placed)
     - -2.8 (placed)
     - 15.3 (placed)
     - 204% at most
     - -
     - -
   * - feed input without its enable (branch, not kept)
     - f19284f and feed change
     - tile
     - detailed route
     - -68.7 (sign-off -17.4)
     - -9.2
     - -0.3 (FF)
     - 0
     - 0
     - -
   * - decap fill, top's tree and route again
     - 0f76dc1
     - top
     - detailed route
     - -130.2
     - -83.5
     - -8.0 (FF)
     - 0
     - 0
     - -
   * - whole sign-off run of the top
     - 0f76dc1 (layout of 56bf98e)
     - top
     - sign-off
     - -33.8
     - -2.6
     - -45.8 (FF, shift and capture)
     - -
     - 0 in the judged rules
     - 17,197.9
   * - whole sign-off run of the tile
     - 0f76dc1
     - tile
     - sign-off
     - -10.8
     - -0.05
     - +4.8 (FF)
     - -
     - 0
     - 19,560.6
   * - layout tool aimed at table timing (re-timed, not rebuilt)
     - 0f76dc1 (settings of d752609)
     - tile
     - detailed route
     - -13.9 (was -66.9)
     - -0.12
     - +11.6 (FF)
     - -
     - -
     - -
   * - closure build, flow aimed at sign-off
     - 47076d7 (feed decoder of d896e62)
     - tile
     - GDS, sign-off whole run
     - +11.3 (sign-off +14.0)
     - 0
     - +6.2 (sign-off +7.7)
     - -
     - 0
     - 18,539
   * - closure build, shift repair widened at the top
     - ede6c78
     - top
     - GDS, sign-off slack and electrical (on 47076d7)
     - +42.9 (sign-off +47.4 on 47076d7)
     - 0
     - +9.6
     - -
     - 0
     - 15,442
   * - top closure: hold after routing, ring hops in shift, spine grid
     - 11467d1 (layout of 98564ef)
     - top
     - GDS, sign-off whole run (on 5752417)
     - +24.0 (sign-off +27.7)
     - 0
     - +8.1 (sign-off +5.6)
     - -
     - 0
     - 16,209

Records
-------

- ``trial_synthesis.rst``: cell and flop counts, the choice of ``LANES`` and the scan chain count.
- ``clock_mux.rst``: the ring clock mux that let the core clock into the ring domain.
- ``mutant_baseline.rst``: the design as Yosys reads it differed from the RTL.
- ``lane_timing.rst``: the lane's Huffman loop and the merger's tile ports at placement.
- ``spine_timing.rst``: the paths between the spine and the far tiles, and the shift-mode gate enables.
- ``mutant_survivors.rst``: the tests that caught two more mutants, and the proofs that the seven survivors change no output of their module.
- ``tile_back_end.rst``: the tile's first clock tree and route, and the feed input that was tried without its enable.
- ``top_back_end.rst``: both levels to GDS, the top's clock balance, its router violations, and the port slices that were tried and not kept.
- ``signoff_runs.rst``: the whole sign-off runs of the routed levels, and what each decided.
- ``signoff_time.rst``: where the constraint audits spend their time, and the sign-off runs' workers.
- ``routed_checks.rst``: the project's own checks of the routed levels.
- ``power_grid.rst``: the top's drop, where the solver draws each tile's current, and a denser mesh and pin pieces tried on the power stage.
- ``flow_timing_aim.rst``: why the flow's routed timing of the tile read 56 ps worse than sign-off's, and the aim that now reads within 8 ps of it near the failing line.
- ``closure_build.rst``: the build whose flow aims at sign-off's timing, with the feed decoder's fields loaded in every cycle, the tile at 63%, the edge straps and the test-mode repairs.
- ``ring_test_build.rst``: the special symbol and shift entry fixes, the tiles' minimum period, and the test-mode hold and port buffer faults that the sign-off runs of their builds found.
- ``top_closure_eco.rst``: the top's hold change after routing, the ring hops sized for shift and the denser M5 straps of the spine.
