Flow timing against sign-off on the routed tile
===============================================

The routed tile of commit 0f76dc1 read -66.9 ps of setup at SS in the flow's final report (TNS
-9.89 ns, -66.8 ps after routing), while the whole sign-off run of the same layout read -10.8 ps
with 12 failing endpoints, all in the feed decoder. Both time the same netlist with the same SS
libraries (the SRAM views differ only in their power groups), the same constraints (5% derates
early and late, 25 ps of setup uncertainty, port delays counted from a register near the mean
clock arrival) and propagated clocks. We timed the flow's ``6_final.odb`` again, one setting at a
time, to find which difference accounts for the gap.

Every flow figure below comes from ``make retime-tile TILE=FOLDER THREADS=4`` at commit d752609,
where FOLDER holds a link to the build's ``6_final.odb``. The figures "before" take the layout
settings of 9d3c6d7 (``LAYOUT_HOOK=`` a copy of its ``tools/layout_hook.tcl``), and they equal the
build's own ``6_final_timing.txt``. Sign-off's figures are those of its run on 0f76dc1
(``timing/func/SS/setup.rpt`` and ``sta.tsv`` at SS and FF). Endpoint comparisons are from
``scripts/slack_offsets.py FOLDER/6_final_retimed_endpoints.txt --setup SS/sta.tsv --hold
FF/sta.tsv``.

Cause
-----

The layout tool's sign-off aim, which the layout settings turned on for every stage, accounts for
53 of the 56 ps. Its default form models crosstalk and adds a factor on late data. Sign-off times
the libraries' tables on one extraction with the constraints' derates and no crosstalk, so that
form overstates every late data stage and leaves the clock paths as they are. On sign-off's worst
path (``feed_valid`` to ``u_feed_decoder.data_q[110]``) the data stages read as follows. The
flow's report lists only its worst three paths, so the default-aim column was read by a path report
through that register's D pin in a session with the same database and settings.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - Flow, default aim
     - Flow, table aim
     - Sign-off
   * - reference register's clock, late
     - 283.4
     - 283.4
     - 283.0
   * - ``input21014`` (BUFx12f)
     - 26.3
     - 22.1
     - 21.7
   * - ``rebuffer70717`` (BUFx16f, 46 loads)
     - 38.2
     - 28.9
     - 28.7
   * - ``_142672_`` (AO32x1)
     - 53.1
     - 47.5
     - 47.1
   * - wire into the register's D pin
     - 8.5
     - 0.0
     - 0.0
   * - data arrival
     - 1,096.0
     - 1,059.1
     - 1,057.4
   * - data required
     - 1,045.2
     - 1,045.2
     - 1,046.5
   * - slack
     - -50.8
     - -13.9
     - -10.8

The flow's own worst path, ``feed_data[236]`` rising into ``data_q[236]``, shows it most clearly:
the port buffer ``input20902`` (BUFx2, 12.2 fF, 98.7 ps slew) took 125.1 ps under the default aim
and 62.3 ps without it. That endpoint reads +21.4 ps after the change and +25.3 ps at sign-off.
From the flow's report before the change, the report after it, and sign-off's report:

.. code-block:: text

    before     125.1  993.2 ^ input20902/Y (BUFx2_ASAP7_75t_R)
    before             -66.9   slack (VIOLATED)
    after       28.9  951.8 v rebuffer70717/Y (BUFx16f_ASAP7_75t_SL)
    after              -13.9   slack (VIOLATED)
    sign-off    46   36.1982    0.0301    0.0287    0.9508 v rebuffer70717/Y (BUFx16f_ASAP7_75t_SL)
    sign-off                                       -0.0108   slack (VIOLATED)

Taking the aim's parts one at a time on the same database (two corners, the flow's extraction;
the settings behind each form are in the Tools document, section Layout):

.. list-table::
   :header-rows: 1

   * - Form of the aim
     - SS setup WNS (ps)
     - SS TNS (ns)
     - Failing at SS
     - FF hold WNS (ps)
   * - default (as built)
     - -66.9
     - -9.89
     - 657
     - -1.7
   * - no factor on late data
     - -56.9
     - -4.40
     - 247
     - -1.5
   * - no crosstalk
     - -1.7
     - -0.004
     - 3
     - 11.6
   * - neither
     - -14.9
     - -0.13
     - 28
     - 11.6
   * - tables, with resistance inside the cells' pins
     - -14.3
     - -0.14
     - 27
     - 11.4
   * - tables alone (now used)
     - -13.9
     - -0.12
     - 27
     - 11.6

The crosstalk term is most of the gap. With it off and the default factor kept, the flow reads
better than sign-off and misses 9 of its 12 failing endpoints, so that form would let repairs stop
short. Timing by the tables alone (factors of 1, no crosstalk, no extra delay for gates whose
inputs switch together, port delays fixed) is the form that matches sign-off's method, and it
times the tile exactly as with the aim turned off.

The other candidates were ruled out on the same paths. Derates, uncertainty, port delays and
the cells' delays at equal loads are the same in both, the SRAMs' clock-to-output agrees (239.8
ps), the clock tree's arrivals differ only through the parasitics, and neither tool gives
common-path credit on these port paths.

Fix
---

The layout settings now aim every stage at timing by the tables alone. The tile's SS and FF timing
views written so are the same as those of the build, which were written with the aim off, so the
exception for the views stage was removed (the TT view was not written). ``make retime-tile``
times a routed tile again with the current settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
   * - SS setup WNS (ps)
     - -66.9
     - -13.9
     - -10.8
   * - SS setup TNS (ns)
     - -9.89
     - -0.12
     - -0.05
   * - SS failing endpoints
     - 657
     - 27 (all 12 of sign-off's among them)
     - 12
   * - SS hold WNS (ps)
     - 1.4
     - 33.8
     - 33.0
   * - FF setup WNS (ps)
     - 71.5
     - 94.1
     - 96.9
   * - FF hold WNS (ps)
     - -1.7
     - 11.6
     - 11.6
   * - SS setup, flow minus sign-off, 274 endpoints under 50 ps (ps)
     - -43.0 (-92.2 to -24.2)
     - -3.9 (-7.8 to -1.7)
     - 
   * - FF hold, flow minus sign-off, every endpoint (ps)
     - -8.9 (-108.9 to -2.7)
     - +0.6 (-24.2 to +9.4)
     - 

The first three endpoints are now the same as sign-off's (``data_q[110]``, ``[146]`` and
``[191]``), each read 3 to 4 ps worse.

What remains
------------

The remaining 3 ps on ``data_q[110]`` split into parasitics and the choice of reference register.

- The flow's extraction has 8.9% more capacitance than sign-off's (185.6 against 170.4 pF over
  the 135,965 nets) and 1.9% less resistance. The excess is 20% on nets under 0.5 fF and 3% on
  nets over 20 fF, where a tenth of the nets read less than sign-off. These totals were summed
  from the two SPEF files' nets by a one-off script that is not kept. The extraction's own settings
  (coupling threshold, search reach, context depth and its older versions) were tried without
  closing the gap. With sign-off's SPEF (``RETIME_SPEF=``) the flow reads -13.6 ps and 23 failing
  endpoints.
- On this path the flow's data stages are 1.3 ps slower and its capture clock 1.8 ps earlier
  than sign-off's, both from the parasitics.
- The port delays count from the register that ``at_mean_arrival`` finds nearest the mean
  arrival. With both corners loaded the flow's session picks a register whose SS arrival is up to
  2.6 ps later than the one sign-off picks at SS alone. At SS alone on sign-off's SPEF
  (``RETIME_CORNERS=SS``) the required time equals sign-off's and the arrival is 0.4 ps earlier,
  because the procedure's version for the layout tool picks a register 0.6 ps earlier. The slack is then
  -10.5 ps. A single corner is no better in general, since at SS alone on the flow's own
  extraction one of sign-off's 12 failing endpoints reads as passing.

Not checked
-----------

- Nothing was rebuilt. The repairs of placement, the clock tree and routing will now see the tile
  as sign-off does, and their result is untried. The placed-stage mode timing and the clock
  insertion check read the same settings, so their figures will move in the next CI run.
- The top was not timed again, and its sign-off run was on another layout. Only the functional
  mode was compared, and TT is not a flow corner.
- Output ports read up to 38 ps worse in the flow than at sign-off (``scan_out[2]``, +383.4
  against +421.4 ps), because the flow's required time takes the reference register's early
  arrival with common-path credit. Hold at the ``line_data`` outputs reads up to 24 ps worse. None
  is near failing.
- SRAM read paths into the MBIST engine read up to 12 ps better in the flow
  (``u_mbist_engine.map_word_q[117]``, +306.6 against +294.6 ps), from the flow's lower
  capacitance on their long nets. On sign-off's SPEF the flow reads +294.6 ps there. These paths
  have more than 290 ps to spare.
