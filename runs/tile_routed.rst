=====================
Tile Routed to GDS
=====================

1. Runs
=======

The flow's own placement of ``chest_tile`` (``build/chest_tile/3_place.odb``)
was taken through ``make cts-tile route-tile`` on 4 threads. The tree was
built, and the route stage stopped at its first check, because every memory
pin lay half an M4 pitch off its track:

::

   Pin u_buffer_ram.u_macro_0/rdata_out[0] on M4 lies off its tracks
   [ERROR FLW-0024] 1396 of 1396 macro pin shapes lie off their layer's tracks.

The same netlist was then floorplanned with the macro stacks snapped to
0.048 um from the die's origin, placed with the flow's placement script, and
taken through ``make cts-tile route-tile finish-tile views-tile``. Nothing
else differed.

2. Results
==========

The following table gives the stage results of the second run. Timing after
routing is on parasitics extracted with the kit's rules, and the last column
is ``signoff run --only layout,decks,timing`` on the final database and GDS.

===========================  ==========  ========  ========  ==========
Figure                       Tree        Global    Routed    Sign-off
===========================  ==========  ========  ========  ==========
Setup WNS at SS              9.6 ps      -3.3 ps   5.1 ps    5.1 ps
Setup TNS at SS              0           -4.9 ps   0         0
Hold WNS at SS               40.2 ps     41.5 ps   39.5 ps   met
Hold WNS at FF               13.5 ps     11.7 ps   8.2 ps    9.7 ps
Overflow                                 0
Router violations                                  0         0
Cells                        60,927                60,971
Cell area                    7,789 um2             7,794 um2 7,794 um2
===========================  ==========  ========  ========  ==========

The detailed router went from 10,312 violations after its first pass to
none after its eighth. The following table gives the run times.

==================================  ============
Step                                Time
==================================  ============
Clock tree and repair               2 min 15 s
Global routes and repair            2 min 20 s
Detailed route and extraction       42 min
Filler and final database           under 1 min
GDS                                 about 20 s
Views (three corners, two SDC)      3 min 30 s
==================================  ============

The GDS streamed with the memories as empty references, and sign-off passed
placement, grid, LVS, routing, macros, slack in both modes at every corner,
and DRC on 44 of 216 windows. Hold at FF reads 9.7 ps in sign-off and in the
fast view's own session, against 8.2 ps in the route stage, which loads
both corners in one session.

3. Failures
===========

Sign-off's power and drop checks could not run and 7,318 nets had no
parasitics, because each scan tie cell and its net share a name. Two pins
had more slew than the 320 ps limit at SS (``_66215_/B`` 327.6 ps and
``_66257_/B`` 323.2 ps), so the route stage's design repair now keeps a
margin of 20% in place of 10%, which has not been rerun. ``in_valid`` and
``out_ready`` still reach logic with no port buffer. The full DRC, the
port budgets in flat timing and the top level were not judged here.
