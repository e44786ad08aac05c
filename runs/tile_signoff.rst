=========================
Tile Whole Sign-off Run
=========================

1. Run
======

The tile was rebuilt from the netlist of the run record Register Arrays
and the RTL Check, with its chains stitched (run record Tile Scan Chains),
by ``make finish-tile views-tile`` (flow files as at 27c2a09) on 8 threads.
Synthesis to views took about 48 minutes. ``signoff run signoff/chest_tile.toml -j 4 --record``
then ran every check in 26 minutes and wrote ``runs/signoff.csv``.

2. Result
=========

The verdict was SIGNOFF OPEN: 25 checks passed, 3 were open with rows in
``signoff/pending``, and 6 had nothing to judge. The following table gives
the main figures from sign-off's report.

==================================  ==========================
Figure                              Value
==================================  ==========================
Setup WNS, func, SS                 +6.4 ps
Hold WNS, func, FF / SS             +18.5 ps / +42.0 ps
Setup WNS, shift, SS                +3,530.1 ps
Clock latency, skew, port skew      290.4 ps, 34.4 ps, 14.4 ps
Cells after routing, cell area      58,727, 8,101.7 um2
Core, utilization after routing     114.048 x 171.180 um, 62.1%
Synthesized cells, registers        51,193, 7,588
Power, workload run                 78.8 mW (53.4 mW memories)
Static IR drop, VDD                 1.001% (7.01 mV)
Line and branch coverage            99.7%, 99.4%
Mutants, all and control            96.7%, 90.0%
Segment time                        3,004 cycles
==================================  ==========================

The rtl check now passes by full proof, and structure passes with the
chains stitched. Power, IR drop and memory timing rest on the memories'
typical-only views and are estimates.

3. Open Items
=============

Sign-off reported three open items.

::

   fail rules/Min_Area/M1: 4 in .../routing/violations.txt: _48267_ at 114.201 87.021 um, ...
   fail rule/M1.A.1: 4 of 'Min. area of M1 : 504nm2' at (114.74, 88.48) in chest_tile, ...
   fail drop/VDD: 1.001 % (at most 1), 7.01 mV at clkbuf_memory_0_3285 (52.11, 84.51)

The first two are the same four M1 shapes on one net, driven by the tie
cell ``_91866_`` at (111.7, 87.8 um) near the pin edge, whose loads are
four ``write_select`` flops 35 um to the west. The router's own check
passed them. The drop is 0.001 points over the tile's share, at the
clock buffer of a working-buffer memory in the middle of the core, and
needs more strap area over the memory column. Neither was fixed in this
pass. The DRC deck ran on 44 of the tile's 216 windows.
