Tile placement and the ring clock mux
=====================================

The first placement of the tile (2026-12-21, RTL before commit adfc1c7) missed setup by
4,453 ps (TNS -1,871 ns). Every failing path ended at a ring-domain register through
``u_ring_stop``'s clock mux, for example ``ring_in_valid`` to ``u_ring_stop.address_q``.

The mux was written as ``select ? clk1 : clk0``. Synthesis mapped it to an OA222 with the
consensus term ``clk0 & clk1``, so with ``test_mode`` held at 0 by case analysis the core clock
still reached the ring registers, and every ring register was timed against both clocks. The
miss was so large that synthesis and repair relaxed the whole clock and gave up on the lanes.

The mux is now built from kit cells by instance (an INVx1 on the select and an AO22x1), whose
shape synthesis keeps, so case analysis blocks the unselected clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - behavioural mux
     - -4,453 ps
     - -1,871 ns
     - n/a
   * - kit-cell mux
     - -0.6 ps
     - -0.6 ps
     - -2.0 ps

The second figure came with lanes 0 and 3 placed away from their macros by a naming fault of the
floorplan script (escaped instance names); with every lane beside its macro pair the tile placed
at -79 ps, which the RTL timing work takes up.
