West end at 0f76dc1
===================

We measured the west end of the routed top of commit 0f76dc1 (its final DEF, database and SPEF)
to size the port band of the plan's section West end. Nothing was rebuilt. The figures after the
change are estimates from these measurements and have not been placed or routed.

Where the port registers stand
------------------------------

The 900 fabric pins sit on the west edge between y = 188.4 and 265.2 um, 533 on M4 and 367 on M6.
Their first registers stand far from them, measured as Manhattan distance from the pin to the
nearest register of its bit:

.. list-table::
   :header-rows: 1

   * - Pins
     - First register
     - Median
     - Largest
   * - ``stream_in_data`` (248 kept bits)
     - ``u_stream_input.head_word``, ``skid_word``
     - 319.8 um
     - 331.6 um
   * - ``stream_in_space``
     - ``u_dispatcher.stream_space``
     - 213.9 um
     - 261.4 um
   * - ``l2_wr_addr``
     - ``u_output_merger.out_addr``
     - 184.0 um
     - 189.3 um
   * - ``l2_wr_data``
     - ``u_output_merger.out_data``
     - 76.9 um
     - 125.1 um
   * - ``l2_wr_strb``
     - ``u_output_merger.out_strb``
     - 54.4 um
     - 78.1 um

Of the 888 bits counted, 13 have their register within 50 um of the pin. The layout tool timed the
routed database with its SPEF at SS, grouped by port:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Failing
     - Worst slack
   * - from ``stream_in_data``
     - 528
     - 518
     - -112.4 ps
   * - from ``stream_in_valid``
     - 251
     - 251
     - -102.5 ps
   * - to ``stream_in_ready``
     - 1
     - 1
     - -8.6 ps
   * - to ``stream_in_space``
     - 32
     - 0
     - 58.0 ps
   * - from ``l2_wr_ready``
     - 607
     - 607
     - -130.3 ps
   * - to ``l2_wr_data``, ``l2_wr_addr``, ``l2_wr_strb``
     - 608
     - 0
     - 14.2 ps
   * - to ``l2_wr_valid``
     - 1
     - 0
     - 75.5 ps

The worst stream path shows why the inputs fail. The wire is buffered by six BUFx12f over 320 um,
hold buffers sit on the same path, and the capture register is clocked 77 ps before the mean
arrival that the input delay counts from::

   617.3  617.3   clock network delay (propagated)
   375.0  992.3 v input external delay
    30.5 1031.6 v rebuffer15502/Y (BUFx12f_ASAP7_75t_SL)
    ...
    43.3 1396.1 v hold99991/Y (BUFx4_ASAP7_75t_R)
    46.3 1442.4 v u_stream_input.head_word[89]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   540.0 1373.0   clock network delay (propagated)
  -112.4   slack (VIOLATED)

``l2_wr_ready`` reaches 607 registers, the merger's output registers and its grant. On the worst of
them it passes 12 buffers, an inverter and two gates.

Routing across the spine
------------------------

We counted the nets with a horizontal wire that crosses a vertical line at x within the spine
(y = 187.39 to 266.19 um), and traced each through buffers and inverters to the registers and
ports at its ends. Crossings at x = 100 um by what they connect:

.. list-table::
   :header-rows: 1

   * - Nets at x = 100 um
     - Count
   * - assembler slots and the output select
     - 781
   * - gates between them, with no register or port at either end
     - 594
   * - fabric pins
     - 559
   * - line relays of tiles 1, 2, 4 and 5
     - 384
   * - ports of tiles 0 and 3
     - 140
   * - relays into the assemblers, other merger nets, clock and test
     - 105
   * - total
     - 2,563

The free tracks come from the top's grid in the power stage's DEF. Across the 78.8 um spine, M4
has 1,642 tracks, and the VIA34 and VIA45 pads of the rail-to-M5 stacks under each M5 strap pair
close 555 of them. M6 has 1,231 tracks, of which the 0.288 um straps close 185. That leaves 2,133
on M4 and M6. In the west channel (x = 1.08 to 9.94 um) M7 has 139 vertical tracks with 22 under
its strap pair, M5 184 with 20 under its two strap pairs, and M3 246.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Measure
     - 0f76dc1, measured
     - port band, estimated
   * - first register from its pin, largest
     - 331.6 um
     - 46 um
   * - worst port slack at SS
     - -130.3 ps
     - +178 ps
   * - registers loaded by ``l2_wr_ready``
     - 607
     - 4
   * - nets across x = 60 um, share of free M4 and M6 tracks
     - 2,029, 95%
     - 1,025, 48%
   * - nets across x = 100 um
     - 2,563, 120%
     - 1,225, 57%
   * - largest share inside the west end
     - 120% (x = 100 um)
     - 66% (x = 150 um)

Not done
--------

- No layout of the port band, the assembler row or the select chain. Every figure in the right-hand
  column is an estimate from cell sizes, the 1.4 ps/um wire figure and the counts above.
- The FF corner and hold were not timed for the new paths.
- The crossing counts are of nets, not wire segments, and take no account of M2, which the cells
  share. Nets made only of gates were not traced to their registers.
- Whether synthesis keeps the select chain's order, and the eight copies of each strobe bit, is
  untested.
