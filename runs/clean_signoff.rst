=====================================================
Clean Sign-off: make signoff from a Clean Checkout
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
5b7fa84, with an empty build folder and an empty home, at the default of 8
threads. It started at 13:42:22 UTC and ended at 18:53:01, after 5 hours
11 minutes, with ``make signoff: failed: flat-timing``. Both sign-off runs
gave SIGNOFF PASS, and every project script passed except flat timing,
which found no top SPEF to read.

The following table gives the time of each stage, from the log's time
stamps.

==========================================  ========
Stage                                       Minutes
==========================================  ========
Tile synthesis, floorplan                   1.0
Tile placement                              7.5
Tile clock tree                             2.9
Tile routing                                37.4
Tile threshold ECO, finish, views           4.0
Top synthesis, floorplan                    0.6
Top placement                               14.3
Top clock tree, hold, shift hold            5.7
Top routing                                 40.9
Top threshold ECO (``5_eco``)               0.5
Top hold repair (``5_fix``)                 68.7
Top cleanup routing (``5_clean``)           33.1
Top setup ECO (``5_setup``), finish, bumps  1.8
GDS of both levels                          1.8
Tile sign-off                               20.3
Top sign-off                                59.9
Project scripts                             10.1
==========================================  ========

2. Verdicts
===========

The following table gives both sign-off verdicts. ``--record`` rewrote
runs/signoff.csv with exactly the content that it had, so the file is
unchanged.

==========  ============  ======  =============================================
Level       Verdict       Passed  Not applicable
==========  ============  ======  =============================================
chest_tile  SIGNOFF PASS  27      lock, frozen, antenna, rebuilt, levels,
                                  faults, record
chest_top   SIGNOFF PASS  28      lock, frozen, antenna, rebuilt, faults,
                                  record
==========  ============  ======  =============================================

The lock check had nothing to compare, because the clone's folder has no
locked limits beside it. ``signoff lock``
in the project's own checkout at the same commit gave LOCK PASS, and the
limits that both runs read are the locked files, taken in at 5b7fa84.

The following table gives the project scripts that ``make signoff`` ran
after the sign-off runs.

===========================  ========  ==============================================
Script                       Result    Figure
===========================  ========  ==============================================
``make xcheck``              PASS      no control output unknown in 4,112 cycles
``make latency``             PASS      wait 18 of 32, input 6 of 6, output 5 of 5
``make check-floorplan``     PASS      every item of tile and top
``make flat-timing``         FAIL      missing input: top parasitics
                                       ``build/chest_top/6_final.spef``
``make ir-shares``           PASS      tile 0.449%, top 1.249%, sum 1.699% of 3%
``make slvt-tile``           PASS      0.52% SLVT cells of 25%
``make slvt-top``            PASS      4.29% SLVT cells of 25%
``make scan-shift`` (tile)   PASS      4 chains, 7,588 flops
``make scan-shift`` (top)    PASS      8 chains, 65,727 flops
===========================  ========  ==============================================

3. The Flat Timing Miss
=======================

Flat timing reads the top's final SPEF, which the ``finish-top`` target
writes but no prerequisite of ``signoff`` named. The recorded builds had it
from an earlier ``make finish-top``, so the gap never showed. Commit
af702d8 adds ``build/chest_top/6_final.spef`` to the prerequisites of
``signoff``.

In the same clone, at 5b7fa84, ``make build/chest_top/6_final.spef`` and
then ``make -j2 flat-timing`` were run after ``make signoff`` had ended.
They took 13 minutes and gave FLAT TIMING PASS in all four runs (section
6). This is not one clean run with every script passing, so that run is
still to be made.

4. Reproduction
===============

Every database, netlist and view that the run built is byte for byte the
one that the recorded builds gave (the tile of run record Second Pass, the
top of run record Setup ECO, built at ea6bccc): 22 files from the tile's
synthesis to the top's final DEF, compared by SHA-256. The three SPEF files
compared differ only in their ``*DATE`` line, and both GDS files only in
the date stamps of their BGNLIB and BGNSTR records (123 records in the
tile, 291 in the top). The sign-off figures are those of the recorded
runs.

The following table gives the main figures of this run.

=========================================  ===================  =====================
Figure                                     chest_tile           chest_top
=========================================  ===================  =====================
Setup at SS, func                          +2.6 ps              +9.4 ps (``det_ready``
                                                                to ``spare_data[169]``;
                                                                a borrowing lockup latch
                                                                reads 0)
Setup at TT, FF, func                      +105.1, +130.9 ps    +47.2, +95.6 ps
Hold at FF, func and shift                 +16.5, +18.5 ps      +3.7 ps (``pilot_last``)
Clock latency, skew                        291.6, 30.1 ps       640.9, 125.5 ps
Port skew, clock slew                      10.7 ps, 22.8 ps     35.3 ps, 56.1 ps
Static IR drop                             0.449%               1.249% on VSS
Power at TT, workload                      78.8 mW              646.5 mW (estimate)
Cells                                      58,728 placed        42,182; 411,605 with
                                                                the tiles
Die area (goal)                            20,143 um2 (20,144)  216,257 um2 (216,257)
Router violations, DRC                     0, 0                 0, 0
=========================================  ===================  =====================

5. Stamps and Threads
=====================

The stamp and thread changes are in 5b7fa84. Stage stamps hash a SPEF without its
``*DATE`` line (``scripts/hash_inputs.sh``), so tile ``5_eco``, top
``5_eco`` and ``5_fix`` no longer run again when their SPEF is written
again unchanged; a stamp changes with the SPEF's content, and a missing
file fails the stage. ``THREADS`` defaults to 8, the count of the recorded
builds, and this run, started without it, gave them byte for byte.


6. Flat Timing
==============

The following table gives the worst slack in picoseconds of ``make -j2
flat-timing`` on this build (the clone at 5b7fa84, after ``make
build/chest_top/6_final.spef``). Every context meets the frozen budgets.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   +10.5     +43.2     +3,549.0  +43.2     +18.5     +18.5
``u_tile_1``   +10.5     +43.2     +3,563.4  +43.2     +18.5     +18.5
``u_tile_2``   +10.5     +43.2     +3,509.0  +43.2     +18.5     +18.5
``u_tile_3``   +10.5     +41.5     +3,465.4  +41.5     +18.0     +18.0
``u_tile_4``   +10.5     +42.1     +3,405.8  +42.1     +18.5     +18.5
``u_tile_5``   +10.5     +41.5     +3,297.6  +41.5     +18.3     +18.3
``u_tile_6``   +10.5     +43.3     +3,158.8  +43.3     +18.5     +18.5
``u_tile_7``   +10.5     +43.3     +3,168.5  +43.3     +18.5     +18.5
Top's own      +9.4      +40.5     +3,454.5  +40.5     +3.7      +3.7
=============  ========  ========  ========  ========  ========  ========
