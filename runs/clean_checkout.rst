==================================
Clean-Checkout Build, First Part
==================================

1. Run
======

``make signoff THREADS=8`` was started at 10:09 in a fresh clone of
commit f1ee293, with an empty home and an empty ``build/`` folder, on the
same machine as the recorded builds. The run takes about five hours to its
end. When this record was written, at 12:30, it was in the top's repair
stage ``5_fix``, and it ends with the session; its sign-off runs and
checks had not started.

2. What Matched
===============

Each file below was compared byte for byte with the recorded build's (the
build behind runs/second_pass.rst for the tile, and runs/third_pass.rst and
runs/setup_eco.rst for the top).

==========================================  ==========================================
Level and files                             Result
==========================================  ==========================================
Tile: synthesis netlist stamp, floorplan,   identical
placement, clock tree, routing, threshold
ECO and final databases; final netlist;
LEF; SS, TT and FF Liberty views
Tile stage reports (cells, placement        identical
timing, clock tree, routing, antennas)
Top: synthesis netlist, and the             identical
floorplan, placement, clock tree, both
hold stages, routing and threshold-ECO
databases, with their stage reports
Top routing SPEF                            identical but for its ``*DATE`` line
==========================================  ==========================================

So every stage up to the top's repair stage repeats exactly at 8 threads
from committed files.

3. Found
========

``write_spef`` puts the date in each SPEF's ``*DATE`` line. The stages that
hash a SPEF into their stamp (the tile's ``5_eco``, the top's ``5_eco`` and
``5_fix``) therefore get a new stamp whenever that SPEF is written again,
and run again with identical results. The clean build is unaffected; a
later build in the same folder does redundant work. Hashing the SPEF
without that line changes those stamps once, and waits for the next
rebuild of those stages.

4. Open
=======

The repair stage, cleanup routing, setup ECO, finishing, both sign-off
runs and the project checks of ``make signoff`` remain to be seen from a
clean checkout. A whole run needs to start early in a session.
