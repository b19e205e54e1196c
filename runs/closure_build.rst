Closure build of 47076d7
========================

This build took both levels from synthesis to GDS with five changes against the build of 0f76dc1.
The RTL changed in one place, the feed decoder, for the reason that sign-off's timing of the tile
gave. Everything else is in the flow. The figures come from ``make views-tile gds-tile
abstract-tile`` (8 threads, 6 minutes) and ``make gds-top`` (6 threads, 11 minutes) on an empty
layout folder, from the project's routed checks, and from the sign-off runs named below.

Feed decoder fields
-------------------

Sign-off of the tile of 0f76dc1 missed setup by 10.8 ps at SS, from ``feed_valid`` into the feed
decoder's field registers. ``feed_valid`` was the load enable of 276 registers, and the tile keeps
283 ps of the feed port's cycle. The fields now load in every cycle. Every use of them is qualified
by ``valid_q``, which still loads only ``feed_valid`` and the BIST flag, so the outputs of the
decoder change only where nothing reads them. The bench passes 16 of 16 items at both levels.

The same change was tried on the layout of d96264f and not kept (``tile_back_end.rst``). Sign-off
then read -17.4 ps from ``feed_data`` into the registers, because the flow's repairs worked to a
timing 53 ps more pessimistic than sign-off's and padded those paths for hold at FF with buffers
that cost setup at SS. With the flow aimed at sign-off's timing (``flow_timing_aim.rst``) the hold
padding is what sign-off asks for, and the feed paths meet.

Aim, outline and grid
---------------------

- Every stage aims its repairs at table timing with the constraints' derates, as sign-off reads
  it. The tile's setup and hold repairs on global routes took 48 s in place of 460 s, the whole
  tile flow 6 minutes in place of 27, and the repairs placed fewer and slower cells: the top's SLVT share went from 26.5% to 7.7% and its hold buffers from 6.3% to
  0.7% of its cell area.
- The tile's core is sized for 1.06 times the synthesized cell area at 63% (the placement's own
  growth in this build, 5.6%), with two rows of margin in place of four. The placed tile holds
  62.9% of a 284.0 x 173.1 um core, and the outline is 285.1 x 174.2 um (49,660 um2 against the
  goal of 50,900). Three tiles and 10 um channels give a die of 895.4 x 447.9 um (401,050 um2
  against 408,300) with a 79.4 um spine.
- Each macro pair's pin-side halo edge gets a pair of M5 straps 0.1 um outside it, where no core
  strap stands within half a micron (8 of 8 edges here). The rows end at the halo, and the SRAM
  clock buffers at a row's end drew the tile's worst drop through 3.9 um of rail.
- The tile's supply pins are cut into 10.8 um pieces, and the top's M8 and M9 strap pairs stand
  every 12.5 um at 2.0 um (``power_grid.rst``).

Test-mode repairs
-----------------

The functional constraints hold ``scan_en`` at 0, so the flow saw neither the scan enable tree's
slew nor hold within a shift phase. The route stage now repairs slew and load with that case
lifted, and a stage of its own (``6_shift``) repairs hold at the scan inputs and clock gate enables
with the shift constraints alone, adding buffers only. It reads 6_groute, and detailed routing
follows it. A first form ran the shift repair inside the route stage's session. The exceptions
that it set stayed after the functional constraints were read again, and the stage's report then
read functional hold at FF as +9.1 ps where a fresh session read +1.0 ps, so the repair has a
session of its own.

.. code-block:: text

   txc_tile  shift hold before the repair: 1.2 ps at FF, 25.8 ps at SS    Inserted 99 hold buffers
   txc_tile  shift hold after the repair: 10.0 ps at FF, 25.8 ps at SS
   txc_top   shift hold before the repair: -31.5 ps at FF, -0.7 ps at SS  Inserted 297 hold buffers
   txc_top   shift hold after the repair: 10.0 ps at FF, 32.3 ps at SS

Results
-------

Flow figures of the build of 0f76dc1 and of this one (the top's back end of ede6c78, the tile the
same byte for byte), the project's checks of the routed levels, and sign-off's figures where a run
gave them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0f76dc1
     - 47076d7 / ede6c78
   * - tile placed WNS at SS (func)
     - +7.0 ps
     - +8.7 ps
   * - tile routed, flow (SS setup / FF hold)
     - -66.8 ps / -1.6 ps
     - +11.3 ps / +6.2 ps
   * - tile routed, sign-off (SS setup / FF hold)
     - -10.8 ps / +4.8 ps
     - +14.0 ps / +7.7 ps
   * - tile sign-off verdict
     - SIGNOFF OPEN (slack, ir)
     - SIGNOFF PASS (second run)
   * - tile IR drop, sign-off (VDD / VSS)
     - 0.86% / 0.83%
     - 0.42% / 0.43%
   * - tile outline
     - 289.0 x 177.4 um, 51,258 um2
     - 285.1 x 174.2 um, 49,654 um2
   * - top placed WNS at SS (func)
     - +10.3 ps (23d5b0b)
     - +56.3 ps
   * - top routed, flow (SS setup / FF hold)
     - -130.2 ps / -8.0 ps
     - +42.9 ps / +9.6 ps
   * - top routed, sign-off setup at SS
     - -33.8 ps (56bf98e)
     - +47.4 ps (47076d7)
   * - top scan enable pins over the slew limit
     - 126 (56bf98e)
     - 0 (47076d7)
   * - die outline
     - 906.9 x 453.9 um, 411,604 um2
     - 895.4 x 447.9 um, 401,050 um2
   * - SLVT share (die / top)
     - 14.0% / 33.6% (1b37434)
     - 9.0% / 7.7%
   * - hold buffers, share of the die's cell area
     - 4.3% (1b37434)
     - 1.4%
   * - derated insertion and skew over the die
     - 765 ps, 379 ps (1b37434)
     - 729.6 ps, 371.8 ps

Not checked
-----------

- The top's whole sign-off run has not run on this layout. Its slack and electrical checks ran on
  the layout of 47076d7 and its slack again on that of ede6c78 (+45.7 ps of setup, -4.6 ps of
  shift hold at FF on 6 scan port paths), and its IR, DRC, LVS and the other checks not at all, so the new top
  mesh is judged by the power stage's solve alone (``power_grid.rst``).
- Flat timing of the die on the layout of ede6c78 misses setup by 8.0 ps at SS (functional and
  MBIST) and hold by 7.5 ps at FF (functional, MBIST and capture); shift meets both. The hold
  misses are at ``l2_wr_data``, whose output delay counts from a tile's register (on 47076d7,
  -9.6 ps), since the top's registers are clocked earlier than the tiles' sinks.
- ``make check-ir`` needs the top's sign-off report on the new grid and has not run.
- The tile views' minimum period (860.7 ps) has no cause yet, see ``signoff_runs.rst``.
