=======================
Tile Scan Chains
=======================

1. Runs
=======

The scan flops were swapped in at the floorplan stage since the first pass,
with their scan inputs and enables tied low. ``flow/tile/place.tcl`` now
stitches them after global placement into four chains, and
``make finish-tile views-tile`` took the stitched tile to its hand-off
views on 8 threads.

2. Scan Enable at the Functional Clock
======================================

The first stitched placement missed setup by 1,058.6 ps. Every failing path
ran from ``scan_en`` through a string of 19 buffers that ``repair_design``
had built for its 7,677 loads:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_profile_unit.profile_normal[2][7]$_DFF_P_
        450.0  450.0 ^ input external delay
    ...  74.3   62.0 1087.0 ^ load_slew3280/Y (BUFx16f_ASAP7_75t_R)
    ...  91.3   19.0 1918.7 ^ u_profile_unit.profile_normal[2][7]$_DFF_P_/SE
                    -1058.6   slack (VIOLATED)

``scan_en`` changes only between shift and capture at the 125 MHz test
clock, and is low in functional operation. The func constraints now hold
it at 0 by case analysis, as they hold ``test_mode``. The flow frees it
again (``free_scan_enable`` in ``flow/common_pnr.tcl``), so that hold repair
sees the chains, and leaves out setup on every path that only shifts. The
run was stopped at the clock tree and started again from placement.

3. Result
=========

The following table compares the stitched tile with the first routed tile
of the run record Routed Tile and Its Sign-off. The flow's hold margin was
raised from 15 to 25 ps at the clock tree and at global route, because the
first routed tile kept only 5 ps of it at FF.

==================================  ================  =================
Figure                              Chains tied off   Chains stitched
==================================  ================  =================
Chains                              none              1,919 to 1,920 flops
Setup WNS after placement, SS       +23.0 ps          +22.1 ps
Setup WNS after routing, SS (view)  +18.5 ps          +5.0 ps
Hold WNS after routing, FF (view)   +5.0 ps           +15.1 ps
Router violations                   0                 0
Cells after routing                 60,361            59,304
==================================  ================  =================

The view figures are from ``7_views.tcl`` on the extracted layout. The
floorplan check traced all four chains from ``scan_in`` to ``scan_out`` and
found every one of the 7,677 scan flops on exactly one of them, and it
refuses a copy of the placement with one scan input cut
(``tests/floorplan/break_chain.tcl``).

A whole sign-off run on this tile was stopped when the synthesis change of
the run record Register Arrays and the RTL Check arrived, because it would
have read the new synthesized netlist against the old layout. Before the
stop, design, size, equivalence, LVS, parasitics, electrical, slack,
corners, crossings, grid, placement, clocks and the SDC checks had passed,
and structure had passed 5 of 6 items.

4. Not Run
==========

The tile was rebuilt from the new netlist, so this layout was not carried
to the top. The scan shift simulation was not run on it.
