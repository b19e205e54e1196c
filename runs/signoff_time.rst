Sign-off run time
=================

The top's four constraint audits (checks clocks, sdc, constrained and exceptions) took about 100
minutes each, and they set the length of the top's whole run. This record finds where an audit
spends its time, why the top's take three times as long as the tile's, and how the runs are now
arranged so that ``make signoff`` fits in six hours on this machine (15 cores, 47 GB).

Where the time goes
-------------------

Each audit is one single-threaded timer session (``openroad -threads 1`` on ``audit.tcl``) for one
mode at SS, shared by the three corners of that mode. In the audit run of the top
(``signoff run signoff/txc_top.toml --only clocks,sdc,constrained,exceptions -j 4`` on the layout
of 56bf98e) the twelve timing sessions ran from 09:32 to 09:59, then two audits at a time:

======== ============= ============= =========
Mode     Started       Ended         Minutes
======== ============= ============= =========
func     09:59:12      11:39:19      100
shift    09:59:12      11:38:46      100
capture  11:38:47      13:20:19      102
mbist    11:39:20      13:22:19      103
======== ============= ============= =========

The audit log holds no times, so we ran a copy of the func audit's script with a time stamp after
each step, on one thread, searching twelve ports of each bus in each census instead of all
of them (build folder, not committed; 27 minutes, 3.3 GB at most). The fields are seconds since
the start, seconds for the step, and for a port its search time and the rows it found::

    TICK    503.0    103.3 worst_slack
    TICK    779.7    267.5 census before clock pairs
    PORT before input stream_in_data[0] 5.366 2
    PORT before input stream_in_data[100] 3.645 2
    PORT before input scan_in[0] 4.021 2
    PORT before output l2_wr_data[0] 0.000 2
    TICK    954.2    174.5 census_before
    TICK   1065.5      1.0 replay_rest
    TICK   1403.7    338.2 census after clock pairs
    TICK   1579.4    175.7 census_after
    TICK   1615.8     36.4 port_registers

The 40 input searches of each census took 4.34 s and 4.37 s on average, the 73 output searches
0.01 s, and each of the 11 exceptions about 5 s.

Scaled to all ports, the audit of func spends its time as follows:

========================================================= ========== =========
Step                                                      Seconds    Share
========================================================= ========== =========
reading the layout, SDC and parasitics, first update      503        8%
census of clock pairs, before and after the exceptions    606        9%
exceptions (11 searches), registers at ports              100        2%
searches from each of 602 inputs, before and after        5,240      81%
searches to each of 995 outputs, before and after         20         0%
total (the whole audit took about 6,000)                  6,470
========================================================= ========== =========

Four fifths of an audit are 1,204 searches of about 4.3 s, one from each input port, made once
before the exceptions are applied and once after.

Cause
-----

A search from one input port with no endpoint named gathers path ends over every endpoint of the
design, however few of them the port reaches. With on-chip variation, clock reconvergence
pessimism removal gives every register's clock pin its own clock information, so the top's timing
graph holds 16.4 million paths. A timing session of our own on the same layout and SDC (func, SS)
showed this directly:

============================================= ============ ============ ==========
Search                                        Endpoints    Seconds      Paths in
                                              found                     the graph
============================================= ============ ============ ==========
from ``stream_in_data[0]``                    2            4.69         16,434,697
the same, ``-to`` its two endpoints           2            0.055        16,434,697
from ``scan_in[300]``                         1            5.29         16,434,697
the same, ``-to`` its endpoint                1            0.031        16,434,697
from ``stream_in_data[0]``, pessimism
removal off (diagnosis only)                  2            0.62         1,513,160
============================================= ============ ============ ==========

The graph then had 48,364 endpoints, 93,248 tags and 45,366 clock infos (10 with the removal off).
The filtered search itself found 75 arrivals. A search to an output port names its endpoint and
costs 10 ms, so outputs do not count.

The top takes longer than the tile for two reasons, which multiply:

- The top has 602 input ports and the tile 340. The scan inputs account for most of the
  difference: 342 chains at the top (50 in each of six tiles and 42 of its own) against 50.
- A search costs 4.3 s on the top and 2.0 s on the tile (the same session of our own on the
  tile's layout of 0f76dc1 gave 1.9 to 2.6 s from eight inputs), because the top's graph, with
  the six tiles' timing models, holds 16.4 million paths against the tile's 9.3 million.

The port searches of an audit therefore take about 87 minutes on the top and 23 on the tile. On
top of that the audits queue. Sign-off hands the twelve timing sessions, in mode order with three
corners each, to as many workers as ``-j`` gives, and the three sessions of a mode all wait on
its one audit. At ``-j 4`` two audits run at a time, at ``-j 8`` three, and the fourth waits for
the first to end, so both levels ran their audits in two rounds.

The constraints cannot shorten a search without weakening them. The cost per search comes from
the sign-off analysis itself (variation and pessimism removal, which the SDC must not switch off),
and the number of searches from the number of ports. Sign-off searches a bus as one only in its
early runs.

Fix
---

``make signoff-tile`` and ``make signoff-top`` now run with ``-j 10`` (``SIGNOFF_JOBS`` in the
Makefile), the fewest workers that start all four audits together, and ``make signoff`` runs the
tile and then the top. No check is left out, no constraint or limit changed, and patience stays at
8 on the top and 6 on the tile.

Sign-off also starts a session on the layout only while its memory estimate fits: 22 bytes per
byte of the exported database for each session, beside 60 for its own process, within 80% of the
memory. For the top's 215 MB database that is 4.7 GB a session and 12.9 GB of its own, room for
five sessions; the tile's 186 MB allows six. A measured audit session of the top took 3.3 GB.

Expected time
-------------

================================= ====================== ======================
Run                               Before (``-j 8``)      Expected (``-j 10``)
================================= ====================== ======================
tile, whole                       108 min (0f76dc1)      about 90 min
top, whole                        about 4 h 15 min       about 3 h 15 min
``make signoff``                  about 6 h              about 4 h 45 min
================================= ====================== ======================

The tile's whole run at ``-j 8`` ended with its MBIST audit (09:40 to 10:12), after the three
others had run 34 to 41 minutes side by side. With all four together its last checks are mutants
(88 minutes) and routing (86). In the top's whole run at ``-j 8`` on the layout of 56bf98e the
audits started 47 minutes in and DRC ended at 3 hours 10 minutes. Three audits followed by the
fourth at about 103 minutes each end near 4 hours 15 minutes, and four together near 2 hours 30
minutes, which leaves DRC last.

What was not measured
---------------------

- No whole run was made with ``-j 10``. The figures above are the earlier runs' times with the
  audits rearranged.
- If other sessions hold the top's memory estimate when the audits start (LVS and routing were
  still running at that point before), the fourth audit waits for one to end, and the top takes
  about 4 hours 15 minutes again. ``make signoff`` then comes to about 5 hours 45 minutes.
- Four audits beside DRC, LVS and routing may each run slower than the 100 minutes measured with
  two side by side. Patience 8 gives each 160 minutes.
- The instrumented audit searched a sample of the ports, and the whole audit time is scaled from
  it. It covered func only. shift, capture and MBIST search the same 602 inputs, and their audits
  took as long.
- The layout build that a clean checkout needs before sign-off is not included.
