=====================================================
Release Sign-off: make signoff of 7760822
=====================================================

1. Run
======

Commit 7760822 was cloned afresh beside the locked limits, so that the
lock check compared them, with an empty build folder and an empty home,
and built at the default of 8 threads. It is the first clean build of the
top's new clock tree and hold stages (run record Top Port Clock: Hold
Repaired at Its Cause).

``make signoff SIGNOFF_FLAGS="--record --release"`` started at 20:20:26
UTC and built both levels to GDS and the top's SPEF by 22:37:42 (2 hours
17 minutes). Both sign-off runs then stopped at once with ``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of
your own``, since ``--record`` and ``--release`` cannot be given together.
The project scripts ran after them and passed, except ``ir-shares``, which
found no sign-off report to read. The run ended at 23:10:07 with ``make
signoff: failed: chest_tile chest_top ir-shares``.

``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone from
23:10:10 to 01:11:26 (2 hours 1 minute). Every stage stamp matched its
inputs, so it built nothing, ran both sign-off runs and every project
script, and ended with exit status 0: SIGNOFF PASS at both levels and
every script passed. ``signoff run --release`` ran at both levels on the same
build, each in a folder of its own (section 3).

The following table gives the time of each stage, from the log's time
stamps, beside the clean run of 5b7fa84 (run record Clean Sign-off).

==========================================  =======  =======
Stage (minutes)                             5b7fa84  7760822
==========================================  =======  =======
Tile synthesis, floorplan                   1.0      0.9
Tile placement                              7.5      6.3
Tile clock tree                             2.9      2.5
Tile routing                                37.4     32.1
Tile threshold ECO, finish, views           4.0      4.1
Top synthesis, floorplan                    0.6      0.8
Top placement                               14.3     14.3
Top clock tree, hold, shift hold            5.7      6.4
Top routing                                 40.9     34.7
Top threshold ECO (``5_eco``)               0.5      0.4
Top hold repair (``5_fix``)                 68.7     31.7
Top cleanup routing (``5_clean``)           33.1     0.1
Top setup ECO (``5_setup``), finish, bumps  1.8      1.3
GDS of both levels, top SPEF                1.8      1.5
Build in all                                220      137
Tile sign-off                               20.3     19.9
Top sign-off                                59.9     64.6
Project scripts                             10.1     36.6
==========================================  =======  =======

The project scripts now include flat timing (26 minutes), which the run
of 5b7fa84 stopped at once for want of the top's SPEF, and they ran beside
the top's release run. The tile's databases, netlists and views came out
byte for byte as those of the clean run of 5b7fa84, since the tile's flow
and inputs have not changed. The two hand-off SDC files alone differ,
in the order of the memories' derate lines. The top's databases up to ``5_route`` came
out byte for byte as the routed top judged in run record Top Port Clock.

2. Verdicts
===========

The following table gives the verdicts of the record run. ``--record``
rewrote runs/signoff.csv. The tile's rows are unchanged, and four of the
top's changed: cell area 5,663.38 to 5,671.88 um2, hold slack 0.003689 to
0.013843 ns, power 646.462 to 646.752 mW and wire length 583,432 to
583,139 um.

==========  ============  ======  =============================================
Level       Verdict       Passed  Not applicable
==========  ============  ======  =============================================
chest_tile  SIGNOFF PASS  28      frozen, antenna, rebuilt, levels, faults,
                                  record
chest_top   SIGNOFF PASS  29      frozen, antenna, rebuilt, faults, record
==========  ============  ======  =============================================

The following table gives the project scripts of the record run.

===========================  ========  ==============================================
Script                       Result    Figure
===========================  ========  ==============================================
``make xcheck``              PASS      no control output unknown in 4,112 cycles
``make latency``             PASS      wait 18 of 32, input 6 of 6, output 5 of 5;
                                       17 clock gates passed no edge while closed
``make check-floorplan``     PASS      every item of tile and top
``make flat-timing``         PASS      all four runs; tiles +10.5 ps setup, hold
                                       +14.9 ps or more; top +1.2 and +13.9 ps
``make ir-shares``           PASS      tile 0.449%, top 1.249%, sum 1.699% of 3%
``make slvt-tile``           PASS      0.52% SLVT cells of 25%
``make slvt-top``            PASS      2.49% SLVT cells of 25%
``make scan-shift`` (tile)   PASS      4 chains, 7,588 flops
``make scan-shift`` (top)    PASS      8 chains, 65,727 flops
===========================  ========  ==============================================

3. Release Bars
===============

``signoff run --release`` ran on the build of the record run, each level
in a folder of its own (``build/signoff_release/``). The tile's started at
23:04:28 from the run's first build, while the record run's tile sign-off
ran beside it; the top's started at 00:35:35, once the record run had
written the top's figures, which the release bars compare. The following
table gives the verdicts.

==========  ============  ======  ===================  ===================
Level       Verdict       Passed  Not applicable       Time
==========  ============  ======  ===================  ===================
chest_tile  SIGNOFF PASS  29      frozen, antenna,     23:04:28 to
                                  rebuilt, levels,     23:25:25
                                  faults
chest_top   SIGNOFF PASS  30      frozen, antenna,     00:35:35 to
                                  rebuilt, faults      01:36:15
==========  ============  ======  ===================  ===================

The ``record`` check compared the figures with runs/signoff.csv and
passed at both levels. The tile's run read the rows as committed, which
the record run then rewrote unchanged, and the top's read the rows that
the record run had written. ``signoff/pending`` was empty.

``make handoff`` built every hand-off view of both levels in the same
clone from the final databases, while the first invocation ran its
scripts, and made only the top's views (the top's LEF read back with LEF
CHECK PASS: 716 signal pins, 55 VDD and 56 VSS straps, 336 and 322 bump
sites). ``make pictures`` then drew runs/chest_top_final.png of the
release top. After the record run, ``make check-top-liberty`` on the
top's SS and FF views, against the record run's sign-off timing, gave
LIBERTY CHECK PASS at both corners. The views show more slack than sign-off on the same
ports, by up to 88 ps on inputs at SS and 57 ps at FF, and by -1.1 to
+7.7 ps of setup and up to 34 ps of hold on outputs, as the views of the
earlier top did (run record Top Hand-off Views). The differences were not
traced port by port.

The verdict lines of the four sign-off runs read as follows.

.. code-block:: text

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS chest_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Post-route Stages of the Top
===============================

The following table gives what each of the top's post-route stages found
and changed, on the stages before the change (clean run of 5b7fa84) and
after it (this run). Setup and hold are the stage's own figures.

=======================  ================================  ================================
Stage                    5b7fa84                           7760822
=======================  ================================  ================================
``5_route``              41,452 cells; setup at SS         40,372 cells; setup at SS
                         +7.5 ps                           -2.7 ps (TNS -13.3 ps)
``5_eco``                535 cells to SLVT                 397 cells to SLVT
``5_fix``                hold at FF -22.6 ps in shift;     hold at FF -2.8 ps in shift;
                         632 endpoints under 20 ps,        1,813 endpoints under 20 ps,
                         717 hold and 10 slew buffers,     1,817 hold and 10 slew buffers,
                         4 tie cells; 6,316 nets routed    4 tie cells; 12,283 nets routed
                         again; a second routing after     again; 0 router violations;
                         DRT-1231 left 227 violations;     hold at FF +12.5 ps
                         hold at FF +13.0 ps
``5_clean``              227 markers, 3,078 nets routed    0 markers, nothing routed
                         again, 0 violations               (the database passes through)
``5_setup``              setup at SS -35.8 ps before;      setup at SS -13.5 ps before;
                         467 cells to SLVT, -0.0 ps after  63 cells to SLVT, -2.8 ps after
Final cells, SLVT        42,182; 4.29% SLVT                42,202; 2.49% SLVT
=======================  ================================  ================================

The hold repair stage's report in this run reads as follows.

.. code-block:: text

   before     SS    setup WNS   3481.4 ps  TNS        0.0 ps  hold WNS     29.8 ps
   before     FF    setup WNS   3618.5 ps  TNS        0.0 ps  hold WNS     -2.8 ps
   fix        4 tie cells added, 12283 nets routed again, 0 router violations
   fix        SS    setup WNS   3462.1 ps  TNS        0.0 ps  hold WNS     38.2 ps
   fix        FF    setup WNS   3616.7 ps  TNS        0.0 ps  hold WNS     12.5 ps
   fix        cells 42202, cell area 5671.9 um2

The hold stages ahead of routing now leave the routed top with -2.8 ps of
hold at FF, against -22.6 ps, and ``5_fix`` routes without the DRT-1231
stop, so ``5_clean`` has nothing to do and the back end takes 83 minutes
less. ``5_fix`` still does work. Its 20 ps margin was set when the flow read
``pilot_last``'s hold 15 ps better than sign-off did. It lies above the
15 ps of the stages ahead of routing, so the stage buffers 1,813
endpoints of which only a few miss. With the constraints now read on the
parasitics, the stage's own hold at FF (+12.5 ps, shift mode) is within
1.3 ps of sign-off's (+13.8 ps), so a margin of about 5 ps would serve.
``5_setup`` mends the setup that those buffers cost (-13.5 ps at SS before
it). ``5_clean`` had no work in this run and stays as a guard that passes
a clean database through. A lower margin and the stage list are left to
the next build, so that this run stays the release.

5. Port Clock Arrivals on the Final Top
=======================================

The following table gives the clock arrival of the port registers on the
final top of this run, relative to the mean arrival of the 5,031 ``clk``
registers, on its extracted parasitics (634.3 ps at SS and 413.2 ps at FF),
beside the final top of run record Setup ECO, which the clean run of
5b7fa84 rebuilt.

===============  ====  ==================  ==================
Registers        Cnt   SS, before / after  FF, before / after
                       (ps)                (ps)
===============  ====  ==================  ==================
``det_ready``    611   -4 to +36 /         -4 to +31 /
                       -17 to +6           -18 to -6
``pilot_data``   256   -5 to +22 /         -4 to +28 /
                       -22 to -2           -21 to -10
``pilot_first``  60    +5 to +22 /         -4 to +14 /
                       -3 to +12           -13 to +1
``pilot_last``   4     +13 to +21 /        +10 to +13 /
                       +7 to +8            -2
``pilot_user``   30    +2 to +35 /         -5 to +30 /
                       -10 to +6           -17 to -6
``pilot_valid``  63    +5 to +22 /         -4 to +14 /
                       -3 to +12           -13 to +1
``pilot_ready``  1     +13 / +8            +10 / -2
===============  ====  ==================  ==================

The port registers now sit within 22 ps of the mean at SS and come early
at FF, where they were up to 36 ps late. The arrivals of run record Top
Port Clock, section 6, were read on the routed top's SPEF with a mean of
705.3 ps at SS, 71 ps above the final top's, and put the branch 9 to
27 ps late. The cause of that difference was not traced, and the final
figures above replace them.

6. Figures
==========

The following table gives the main figures of the record run. The tile's
are those of the clean run of 5b7fa84.

=========================================  ===================  =====================
Figure                                     chest_tile           chest_top
=========================================  ===================  =====================
Setup at SS, func                          +2.6 ps              +1.2 ps (``det_ready``
                                                                to ``spare_data[35]``;
                                                                a borrowing lockup
                                                                latch reads 0)
Setup at TT, FF, func                      +105.1, +130.9 ps    +35.9, +83.3 ps
Hold at FF, func                           +16.5 ps             +18.6 ps (``link_data``
                                                                scan path)
Hold at FF, shift                          +18.5 ps             +13.8 ps
                                                                (``s_axi_wdata[12]``)
Hold at FF on ``pilot_last``               n/a                  over +19.7 ps, not among
                                                                the ten worst paths
Clock latency, skew at SS                  291.6, 30.1 ps       635.1, 137.5 ps
Port skew, clock slew                      10.7 ps, 22.8 ps     23.3 ps (47.05), 58.5 ps
                                                                (60)
Static IR drop                             0.449%               1.249% on VSS
Power at TT, workload                      78.8 mW              646.8 mW (estimate)
Cells                                      58,728 placed        42,202; 411,605 with
                                                                the tiles
SLVT cells                                 0.52%                2.49%
Die area (goal)                            20,143 um2 (20,144)  216,257 um2 (216,257)
Mutants, all / control                     29 / 19 of 30 / 20   27 / 20 of 30 / 20
Router violations, DRC                     0, 0                 0, 0
=========================================  ===================  =====================

Against the top of the clean run of 5b7fa84, setup at SS fell from +9.4 to
+1.2 ps, since the port registers are no longer clocked late, which had
lent ``det_ready`` that time. Hold at FF rose from +3.7 to +13.8 ps, port
skew fell from 35.3 to 23.3 ps and SLVT cells from 4.29% to 2.49%. Clock
slew rose from 56.1 to 58.5 ps against its 60 ps limit, at
``far_cfg_clear[6]``, and clock skew from 125.5 to 137.5 ps.

7. Flat Timing
==============

``make flat-timing`` ran twice within the two invocations of ``make
signoff`` and gave the same table both times, FLAT TIMING PASS in all four
runs. The following table gives the worst slack in picoseconds. The Tile
Port Budget Record, section 5, takes it as the final proof of the frozen
budgets.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   +10.5     +43.2     +3,599.4  +43.2     +18.5     +18.5
``u_tile_1``   +10.5     +43.2     +3,567.5  +43.2     +18.5     +18.5
``u_tile_2``   +10.5     +43.4     +3,503.3  +43.4     +14.9     +14.9
``u_tile_3``   +10.5     +41.6     +3,472.4  +41.6     +18.1     +18.1
``u_tile_4``   +10.5     +42.1     +3,363.1  +42.1     +18.5     +18.5
``u_tile_5``   +10.5     +41.5     +3,293.9  +41.5     +18.3     +18.3
``u_tile_6``   +10.5     +43.3     +3,285.9  +43.3     +18.5     +18.5
``u_tile_7``   +10.5     +43.3     +3,153.0  +43.3     +18.5     +18.5
Top's own      +1.2      +38.7     +3,463.9  +38.7     +18.6     +13.9
=============  ========  ========  ========  ========  ========  ========

The top's own setup at SS (+1.2 ps) and shift hold at FF (+13.9 ps) agree
with sign-off's on the tile's views (+1.2 and +13.8 ps).

8. Not Run or Not Checked
=========================

- The first invocation's sign-off runs did not run (flag error), and its
  ``ir-shares`` failed for want of their reports. Both ran in the second
  invocation, on the same build.
- The causes of the 71 ps difference between the mean arrival read on
  the routed top's SPEF and on the final SPEF (section 5) were not traced.
- The lower post-route hold margin and the removal of ``5_clean`` were
  not tried (section 4).
- The hand-off views of this build were made by ``make handoff`` in the
  same clone (LEF check passed, every view listed in
  ``build/handoff.txt``), and ``make check-top-liberty`` ran on them
  (section 3), but not the port-by-port comparison of run record Top
  Hand-off Views.
