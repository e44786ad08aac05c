=====================================
Tile Clock Tree and the Memory Clocks
=====================================

1. Runs
=======

Both runs built the clock tree of ``chest_tile`` with ``flow/tile/4_cts.tcl``
on the same placed database: the tile netlist of the first synthesis, put
through the project's floorplan and a placement in the back-end work area
(not the placement stage of the flow). Both read SS and FF in one session
and repaired setup with a margin of 10 ps and hold with 15 ps. The design
and the placement were the same in both, so the differences below come from
the script alone.

2. Cause
========

The first run took the eight memories' clock pins off before the tree was
built and then joined each pin to the register leaf net whose driver stood
nearest. The working-buffer macros found a leaf within 6 um. The profile
macros at the west edge found none nearer than 33 and 40 um, so two leaves
carried long wires and a memory load each, and the memory under them was
clocked last:

::

   284.38         network latency u_profile_unit.u_tap_threshold.lane_power[2][18]$_SDFF_PP0_/CLK
           430.21 network latency u_profile_unit.u_profile_ram.u_macro_0/clk
   ---------------
           145.83 skew

The memories' inputs need 50 ps of hold. Hold repair used plain buffers,
since the kit's delay cells (HB1xp67 to HB4xp67) are barred with the other
xp cells, and strung up to six of them ahead of every memory input:

::

   [INFO RSZ-0046] Found 957 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3143 hold buffers.

3. Fix
======

Each memory clock pin now gets a buffer of its own, of the leaf's cell,
driven from the net one level above the nearest register leaf and placed at
the pin. Hold repair is given the delay cells for its own step and bars them
again afterwards. The second run gave:

::

   [INFO RSZ-0046] Found 848 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1066 hold buffers.

The following table compares the two runs after timing repair, with
placement wire estimates.

=================================  ===========  ===========
Figure                             Leaf nets    Own buffer
=================================  ===========  ===========
Latest memory clock (SS)           430 ps       364 ps
Clock latency range (SS)           284-430 ps   286-364 ps
Hold buffers                       3,143        1,066
Cell area after the stage          8,424 um2    8,307 um2
Setup WNS at SS                    -125.7 ps    -125.9 ps
Hold WNS at FF                     14.6 ps      14.7 ps
Hold WNS at SS                     39.5 ps      41.0 ps
Stage runtime (4 threads)          7.5 min      5.5 min
=================================  ===========  ===========

4. Open Points
==============

Setup was not met in either run. The worst paths run from the port
``out_ready`` through 14 gates to ``u_segment_control.state``, which takes
about 500 ps of the 461 ps that the input budget leaves inside the tile. A
later netlist, in which that path was shortened, met setup after the tree
with 10.3 ps to spare.

The two profile macros at the west edge are still the latest sinks, 78 ps
after the earliest register, because their buffer is fed from a net whose
driver lies over 30 um away. Clock skew was read from placement estimates only, and
no run here was routed or extracted.
