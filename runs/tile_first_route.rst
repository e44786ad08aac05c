=====================
Tile First Route
=====================

1. Runs
=======

The tile was taken from its clock tree to GDS three times with
``flow/tile/5_route.tcl`` and ``flow/tile/6_finish.tcl``, on the synthesized
tile netlist placed in the back-end work area. The first two runs stopped in
routing. The third routed clean and was streamed, turned into views and
judged by ``signoff run --only layout,decks,timing``. All ran on 4 threads.

2. Incremental Global Routing
=============================

Repair on the global routes was first run between ``global_route
-start_incremental`` and ``-end_incremental``. Setup repair stopped twice at
the same place, once with and once without the tree's non-default rules on
the clock nets:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (196, 11) usage=65503 limit=3300
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (196, 11) usage=65514 limit=3300

The usage is a count that has gone below zero. Repair now works on the
first global routes without the incremental mode, and every net is routed
again after detailed placement. The second global route takes 25 s.

3. Memory Pins off Their Tracks
===============================

The second run reached detailed routing and stopped in its first iteration:

::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_memory_315608 in worker of routeBox ( 47880 119700 ) ( 51870 123690 ).
   Error: 5_route.tcl, 82 DRT-0255

Every failing box lay on a memory's pin edge. The memory pins sit every
0.144 um from 0.06 um above the macro's origin, and the M4 tracks every
0.048 um from 0.012 um above the die's origin. The floorplan snapped the
macros to 0.048 um from the core's corner, which lies 1.08 um (22.5
pitches) above the die's, so all 1,396 memory pin shapes lay half a pitch
off their tracks. With the macros snapped to 0.048 um from the die's origin
every pin lies on a track. The route stage now checks this before it
starts, and stops with ``FLW-0024`` when a macro pin is off its tracks.

4. Result
=========

The third run, with the macros on the track grid, gave the figures in the
following table. Global-route and detailed-route figures are the router's,
timing after routing is from the RC extraction rules of the kit, and the
last column is sign-off's own extraction.

===========================  =============  ============  ===========
Figure                       Global route   Routed        Sign-off
===========================  =============  ============  ===========
Setup WNS at SS              -4.5 ps        -1.4 ps       -1.4 ps
Setup TNS at SS              -18.3 ps       -1.4 ps
Hold WNS at SS               42.4 ps        38.6 ps       met
Hold WNS at FF               14.6 ps        4.9 ps        4.8 ps
Overflow                     0
Router violations                           0             0
Wire length                  399,827 um
Cell area                    7,843 um2
===========================  =============  ============  ===========

Global routing used 45% of M2 and 48% of M3 after their reductions, and
14%, 19% and 3% of M4, M5 and M6. Detailed routing took 38 minutes of the
stage's 45 and peaked at 18 GB, with 1,937 violations after its first pass
and none after its fifth. The GDS streamed in 21 s, and sign-off passed
placement, grid, routing, macros, DRC (44 of 216 windows) and LVS on
it.

5. Open Points
==============

Sign-off's power and drop checks could not run, and 7,318 nets had no
parasitics, because each scan tie cell and its net carry the same name
(``_93071__scan_tie``), which the netlist reader and the SPEF reader both
refuse. One pin (``_66221_/B``) had 338 ps of slew at SS against a limit of
320 ps, and ``in_valid``, ``out_ready`` and ``test_mode`` reach logic with
no port buffer. The hold margin of 15 ps set at
the tree left 4.9 ps at FF after extraction, which is the figure the
flat-timing allowance of 4 to 6 ps has to come out of.
