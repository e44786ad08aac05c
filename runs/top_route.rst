===================
Top Route and GDS
===================

1. Runs
=======

``make finish-top`` took the top from its placement (-42.4 ps at SS with
ideal clocks) through the clock tree (``4_cts``, SS alone), hold repair at
FF (``4_hold``, FF alone), routing and filler, with the tile views of the
rebuilt tile, on 8 threads. The first routing run was stopped by the
machine in its detailed route after 35 minutes, while a tile sign-off run
was also holding memory, at 31 GB for the router. The second ran alone.

2. Result
=========

The following table gives the figures of each stage at SS from the
stages' own reports. Timing after routing is on the flow's extraction.

==============================  =============  ==========  ==========
Stage                           Setup WNS      TNS         Hold WNS
==============================  =============  ==========  ==========
Clock tree, before repair       -143.4 ps      -23.3 ns    -162.6 ps
Clock tree, after repair        +10.4 ps       0           +25.0 ps
Hold repair at FF (FF)          +160.7 ps      0           +5.0 ps
Global route                    -93.1 ps       -16.5 ns    +21.4 ps
Global route, after repair      -28.7 ps       -0.5 ns     +24.4 ps
Detailed route, extracted       -87.4 ps       -1.1 ns     -92.6 ps
==============================  =============  ==========  ==========

The top holds 37,610 cells (5,323 um2) after routing. Global routing had
no overflow. The router kept about 100 violations from its fifth
iteration on and stopped at its limit with 100:

::

   violation type: Metal Spacing   54
   violation type: Short           34
   violation type: Lef58EolKeepOut 10
   violation type: Lef58SpacingEndOfLine 2
   bbox = (187.4270, 7.3440) - (187.4880, 7.3680) on Layer M4

Every one lies at x = 187.3 to 187.5 um, the pin edge of the four mirrored
tiles in the east column, on M4 and M6, and none at the pin edge of the
west column. The mirrored tiles' pins and the tile abstract's blockage
meet there, and their access from the spine needs a look in the next
pass.

3. Fixes Along the Way
======================

- The clock stage named each trunk buffer's output net after the buffer,
  and sign-off's Verilog reader refused the final netlist. The finish
  stage renames such nets, and a new stage writes the top's SPEF after it.
- The GDS writer placed the mirrored tiles one tile width west of their
  place, because KLayout's DEF reader looked for the tile's LEF in the
  DEF's folder. Every LEF is now given by its full path.

4. Not Done
===========

Setup and hold were not closed on the routed top, and no ECO was run on
it.
