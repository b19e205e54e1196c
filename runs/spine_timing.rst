Spine paths at placement
========================

At commit c91c17d the tile placed at +0.7 ps and the top at -96.1 ps with a TNS of -30.3 ns over
1,073 ends. The top's repair took the target to be out of reach after its first steps, because
the scan ports, which are timed in the functional constraints, started at -925 ps. Grouped by
endpoint, the misses were:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Cause
   * - ``u_dispatcher.feed_data`` (376)
     - -96.1
     - 508 um from the send register to the east tiles' copies, 8 BUFx3 of about 90 ps each
   * - ``u_table_builder`` (115)
     - -90.3
     - deep logic behind the length store, R-Vt cells after the repair stopped
   * - ``u_tile2/line_ready``
     - -89.6
     - ``ready_out`` 477 um from the tile pin, and 390 ps of setup behind the pin in the tile
   * - ``scan_out``, tile ``scan_in`` (344)
     - -83.5
     - scan ports in functional mode
   * - ``u_dispatcher.done_return``, ``credit_return``
     - -79.2
     - the east tiles' pulses in one cycle to the dispatcher
   * - ``u_output_merger.cap_data``
     - -70.7
     - 376 um from the tile pin to the port register and 263 um on to the assembler

At SS a buffered wire on the placement estimate costs about 1.4 ps/um, and the east tiles' ports
lie up to 700 um from the dispatcher and the merger at the spine's west end.

Changes
-------

- Feed relays: one register per column of tiles between the send register and the tile copies.
- Two registers on the way back for ``lane_credit``, ``lane_done`` and ``feed_ready``.
- The merger's beats pass a port register and a relay, ``line_ready`` comes from a port register
  beside the tile, and each assembler holds two lines.
- The tile's line buffer keeps its two beats in slots with pointers, so that ``line_ready`` moves
  three flops. Before, it enabled 340, and its tree took 300 ps.
- Tile port budgets: 550 ps for the top and 283 ps for the tile (333 ps for the line data).
- Scan ports are false paths in functional and MBIST mode at the top.
- The line and feed ports take the west end of the tile's spine edge.
- Setup repair closes the reachable ends when the clock is missed.

A first try also placed the table builder in a region at the spine's centre, as the floorplan
section of the plan suggests. The placer left the region empty and packed everything else into
the west end and the channels, and the top placed at -417 ps. The region was dropped.

The two-line assembler also lifted the workload from 6,221 to 6,850 blocks per kcycle, because a
tile no longer waits for its line to leave before it sends the next.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Measure
     - c91c17d
     - after
   * - tile
     - placed WNS / TNS, func
     - +0.7 ps / 0
     - +15.9 ps / 0
   * - top
     - placed WNS / TNS, func
     - -96.1 ps / -30.3 ns
     - +7.7 ps / 0
   * - top
     - placed WNS, shift
     - not measured
     - -278.6 ps
   * - top
     - registers
     - 17,405
     - 22,652
   * - bench
     - blocks per kcycle
     - 6,221
     - 6,850

The shift mode then missed by 278.6 ps on the path from the phase counter to the clock gate
enables of the north tiles, which only the shift constraints time. An AO21x1 drove the enable
net alone for 1,286 ps, because the functional constraints, which placement uses, hold that net
constant. Timing the functional and the shift mode together in placement made the top worse
(-418.3 ps): the repair judged the gate enables out of reach and was taken back. Each clock gate
now has its own copy of the phase counter beside it instead (commit b744e7b).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - WNS (ps)
     - TNS (ns)
   * - tile
     - func, mbist
     - +15.9
     - 0
   * - tile
     - shift, capture
     - +772.6
     - 0
   * - top
     - func, mbist
     - +4.7
     - 0
   * - top
     - shift
     - +198.6
     - 0
   * - top
     - capture
     - +156.4
     - 0

These figures are from the layout of commit e5b6f39 at 8 threads. Hold is not repaired before the
clock tree, and the tile's ideal-clock hold WNS of -11.1 ps is left to the tree stage.
