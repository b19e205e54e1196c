Project checks of the routed levels
===================================

``make checks-routed`` on the layout of commit 1b37434 (the tile as at 9ae83dc), with the routed
databases, their netlists and parasitics, and the routed tile's SS view. The top of 96dfd4e, before
the ring output bound changed and the top was synthesized again, gave the figures in brackets. Each check has failed on
its bad input (``make checks-bad``). The IR check needs both whole sign-off runs and is recorded in
``signoff_runs.rst``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - SLVT share
     - fail
     - 14.01% of the die's 908,863 cells; tile 11.45%, top 33.58% against 32% (28.15%)
   * - hold buffer area
     - pass
     - 4.30% of the die's cell area (tile 4.00%, top 6.30%), limit 7%
   * - shift edge shares and chains
     - pass
     - busiest phase 28.83% of the scan flops, limit 35%; longest chain 484 flops in a tile, 540 at
       the top, limit 600
   * - scan shift through every chain
     - pass
     - tile: 50 chains, 3,279 bits checked; die: 342 chains through the four-phase sequencer,
       39,232 bits checked
   * - four-state reset
     - pass
     - no control output unknown 600 core cycles after release
   * - clock insertion and skew
     - fail
     - tile 230.1 to 252.6 ps nominal at SS (limit 210), skew 22.5 ps (35); top 426.9 to 476.3 ps
       to the tile pins (380), 49.4 ps between them (30); die derated 765.3 ps (650), skew with the
       common path removed 378.6 ps (120). (Top 401.7 to 458.5 ps, 56.8 ps; die 746.7 and 384.0 ps.)
   * - flat timing, SS setup
     - fail
     - func and MBIST -208.3 ps; shift +88.6 ps; capture +873.4 ps (-190.5, +184.5, +891.6)
   * - flat timing, FF hold
     - fail
     - func, MBIST and capture -31.5 ps; shift -19.0 ps (-25.1 and -27.9)

The insertion figures are at SS, so they are slower than the plan's nominal budget. The die's skew
counts every sink of ``clk``, among them the shift phase counters that stand beside the clock gates
on the branch nets (353 ps derated early); without them it is the spread between the top's
registers and the tiles' registers.

In shift mode the flat run gives every pair of shift phases its own worst setup and hold. Between
phases every hold is positive (1,684 ps at least, at FF); within a phase the tiles hold by 2.6 ps at FF
and the top's own registers miss by 19.0 ps. Before the ring clock mux moved to the root of the
top's tree (commit 96dfd4e) the top's registers missed hold within their phase by 137 ps.

The worst flat setup paths start at the fabric ports: ``l2_wr_ready`` into the merger's output
registers and ``stream_in_data`` into the stream input, which placement puts about 300 um from
their pins (``top_back_end.rst``).
