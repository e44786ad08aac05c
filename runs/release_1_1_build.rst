=====================================================
Release 1.1 Build: make signoff of 622c476
=====================================================

1. Changes Ahead of the Run
===========================

The top rebuilt on the corrected tile views (run record Timing Views of
Release 1.1, section 5) missed two of sign-off's timing checks. Both were
traced to the flow, and commit 622c476 mends them.

- Hold at FF, -0.36 ps on ``u_tile_2/out_data[98]`` to
  ``u_result_collector.entry_data[226]``, where the flow's hold repair had
  read +5.5 ps. The stages that load SS and FF together read the SPEF with
  one ``read_spef`` for both corners. An OpenROAD session of the rebuilt
  top's final database read that path's hold at FF as +5.48 ps with one
  read and as -0.36 ps, sign-off's figure, with ``read_spef -corner`` for
  each corner; setup and hold at SS read the same either way (+68.90 ps
  on the same endpoint). ``read_corner_spef`` (``flow/backend_common.tcl``)
  now reads the parasitics once per loaded corner in every routed stage
  of both levels. On the tile's routed database it moves the threshold
  ECO's reading of hold at FF from 11.0 to 12.2 ps, and the stage swaps
  the same 35 cells.
- Clock slew at TT, 249.5 ps on ``far_cfg_clear[6]`` against the limit
  of 60 ps. The sink clustering hung that register on
  ``clkbuf_leaf_89_clk``, 150 um away, and no other leaf buffer of the
  ``clk`` tree stands within 75 um of it. ``4_cts`` now hangs a register
  that lies over 75 um from its leaf buffer on a nearer leaf of its tree,
  or reaches it through repeaters every 50 um. On the rebuilt placement
  one register needed it, and got two repeaters; the stage's setup at SS
  moved from +9.4 to +10.1 ps.

2. Run
======

Commit 622c476 was cloned afresh beside the locked limits, with an empty
build folder and an empty home, and ``make signoff
SIGNOFF_FLAGS=--record`` started at 14:02:06 UTC at the default of 8
threads. It built both levels to GDS, the top's SPEF and every hand-off
view by 17:57:02 (3 hours 55 minutes). The following table gives the time
of each stage from the logs' time stamps, beside the release 1.0 build
(run record Release Sign-off). The top's views are now prerequisites of
``make signoff`` and count in the build (7.5 minutes); release 1.0's run
built them beside its scripts.

==========================================  =======  =======
Stage (minutes)                             7760822  622c476
==========================================  =======  =======
Tile synthesis, floorplan                   0.9      1.3
Tile placement                              6.3      8.4
Tile clock tree                             2.5      3.5
Tile routing                                32.1     41.9
Tile threshold ECO, finish, views           4.1      6.3
Top synthesis, floorplan                    0.8      0.7
Top placement                               14.3     11.9
Top clock tree, hold, shift hold            6.4      7.1
Top routing                                 34.7     41.5
Top threshold ECO (``5_eco``)               0.4      0.5
Top hold repair (``5_fix``)                 31.7     67.9
Top cleanup routing (``5_clean``)           0.1      31.3
Top setup ECO, finish, GDS, SPEF, views    2.8      12.9
Build in all                                137      235
==========================================  =======  =======

The tile's stage reports equal those of release 1.0 apart from the hold
at FF that its routing and ECO stages read (12.2 and 11.0 ps, against
11.0 and 10.0 ps): the ECO swapped the same 35 cells and swapped 18 of
them back.

3. Top Stages Against Release 1.0
=================================

Each stage's own report, in the mode that the stage repairs: func for the
clock tree, hold, routing and setup stages, shift for ``4_shift`` and
``5_fix``. Setup is at SS.

=======================  ================================  ================================
Stage                    7760822 (release 1.0)             622c476
=======================  ================================  ================================
``4_cts``                setup +8.6 ps, hold at SS         setup +10.1 ps, hold at SS
                         +25.0 ps; 37,679 cells            +25.0 ps; 37,593 cells
``4_hold`` (func)        2,273 hold buffers; setup         2,400 hold buffers; setup
                         +10.7 ps, hold at FF +14.9 ps     +10.3 ps, hold at FF +15.0 ps
``4_shift``              197 hold buffers; hold at FF      212 hold buffers; hold at FF
                         +15.0 ps                          +15.0 ps
``5_route``              setup -2.7 ps, hold at SS         setup -2.5 ps, hold at SS
                         -3.3 ps; 40,372 cells             +13.3 ps; 40,435 cells
``5_eco``                397 cells to SLVT (2.4%)          42 cells to SLVT (1.5%)
``5_fix`` (shift)        hold at FF -2.8 ps before,        hold at FF +2.4 ps before,
                         +12.5 ps after; 1,817 hold and    +12.6 ps after; 1,698 hold and
                         10 slew buffers; 0 router         13 slew buffers; 401 router
                         violations                        violations
``5_clean``              nothing to do                     401 markers, 5,591 nets routed
                                                           again, 0 violations
``5_setup``              setup -13.5 ps before; 63 cells   setup -87.1 ps before; 73 cells
                         to SLVT; -2.8 ps after            to SLVT; -50.1 ps after
Final cells, SLVT        42,202; 2.5%                      42,149; 1.7%
=======================  ================================  ================================

4. Setup Lost in the Hold Repair
================================

``5_setup`` began at -87.1 ps, where the same stage of release 1.0 began at
-13.5 ps and the rebuilt top of run record Timing Views of Release 1.1 at
0.0 ps. An OpenSTA session in the func mode at SS, with the parasitics
read for the corner, gave the following for ``det_ready`` to
``u_result_collector.spare_data[177]``.

=======================================  ====================  ====================
Point                                    ``5_eco`` database,   ``5_clean`` database,
                                         routed SPEF           its SPEF
=======================================  ====================  ====================
``place11311`` (``BUFx24``, SLVT)        38.7 ps, 89 loads     35.2 ps, 2 loads
``wire20100`` (``BUFx24``, RVT)          none                  43.9 ps, 88 loads
``_44911_`` (``NAND2x1``) with its wire  109.4 ps              177.0 ps
Slack                                    +26.9 ps              -87.7 ps
=======================================  ====================  ====================

``wire20100`` came from the repair stage's ``repair_design -slew_margin
10``. Read for each corner, the det_ready trunk ``net11311`` reaches its
farthest load at 303.7 ps at SS: within the Liberty limit of 320 ps, but
over the 288 ps that a 10% margin aims at. Read with one ``read_spef``, as
every build before this one read it, the same net reads 275.3 ps, so the
margin had worked to about the limit. The repair put its buffer beside the
trunk's driver, so the whole trunk gained a stage, and the new net's wire
to the far loads came out slower. 55 endpoints miss setup at SS before the
setup ECO, 51 of them from ``det_ready``.

The repair stage now takes the Liberty limit without margin (``5_fix``,
main after 622c476), since it reads the parasitics as sign-off does.

5. Sign-off
===========

The record run's sign-off gave the following verdicts (tile from 17:58,
top to 19:04).

.. code-block:: text

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL chest_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal release 1.0's. The top's two failures both lie on
the ``det_ready`` trunk of section 4:

.. code-block:: text

   fail setup/func/SS: -0.050747 ns (at least 0), det_ready to u_result_collector.spare_data[40]$_DFFE_PP_/D; 40 of 11343 endpoints miss, by 1.234 ns in all
   fail slew/func/SS: 43 pins over; worst _44887_/B 0.3567 ns (at most 0.32), _45180_/A2 0.3566 ns (at most 0.32)
   fail slew/func/TT: 45 pins over; worst _44887_/B 0.3711 ns (at most 0.32), _45180_/A2 0.371 ns (at most 0.32)
   fail slew/func/FF: 60 pins over; worst _44887_/B 0.3993 ns (at most 0.32), _45180_/A2 0.3992 ns (at most 0.32)

The shift mode fails the same slews. So the repair's buffer did not even
mend the slew it was put in for: the far loads of the new net read 357 ps
at SS, where the trunk's farthest load read 303.7 ps before the repair.

The two misses of the earlier rebuilt top are gone. Clock slew at TT is
43.5 ps on ``u_control_registers.read_address[1]`` (limit 60 ps, 0 of
5,039 pins over), and hold at FF is +12.2 ps in both modes, on
``u_tile_2/out_data[89]`` to ``u_result_collector.entry_data[217]``, where
the repair stage read +12.6 ps in the shift mode. The following table gives
the top's other figures beside release 1.0's.

==========================  ==============  ==============
Figure                      7760822         622c476
==========================  ==============  ==============
Setup at SS, func           0.0 ps (latch)  -50.7 ps
Setup at TT, FF, func       +35.9, +83.3    +18.4, +43.0 ps
Hold at SS, func, shift     +38.7, +38.6    +17.0, +17.0 ps
Hold at FF, func, shift     +18.6, +13.8    +12.2, +12.2 ps
Clock slew at TT            58.5 ps         43.5 ps
Mean clk arrival, SS, FF    635.1, 413.6    714.4, 437.5 ps
Cells, cell area            42,202,         42,149,
                            5,671.9 um2     5,654.6 um2
Wire length                 583,139 um      581,674 um
Power                       646.75 mW       646.56 mW
IR drop                     1.25%           1.25%
==========================  ==============  ==============

``--record`` wrote these figures to the run's copy of runs/signoff.csv.
They belong to a build that fails, so the committed record keeps release
1.0's rows.

6. Release Bars of the Tile
===========================

The tile's ``signoff run --release`` first started at 17:45:05 from the
same clone, before ``make signoff`` had written the tile's GDS, and
failed ``drc`` and ``lvs`` for want of that file (27 passed). It ran
again from 18:02:58 to 18:25:50, in ``build/signoff_release/chest_tile``,
beside the record run's tile sign-off, with ``-j 4``:

.. code-block:: text

   SIGNOFF PASS chest_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the tile's figures with runs/signoff.csv as
committed, and the record run then wrote the tile's rows unchanged
(setup +2.55 ps, hold +16.46 ps, 51,193 synthesised cells).

7. Project Scripts
==================

The scripts ran after both sign-off runs, from 19:04. ``make signoff``
ended at 19:35:45 with exit status 2 and ``make signoff: failed: chest_top
flat-timing``, 5 hours 31 minutes after its start.

===========================  ========  ==============================================
Script                       Result    Figure
===========================  ========  ==============================================
``make xcheck``              PASS      no control output unknown in 4,112 cycles
``make latency``             PASS      wait 18 of 32, input 6 of 6, output 5 of 5;
                                       17 clock gates passed no edge while closed
``make check-floorplan``     PASS      every item of tile and top
``make flat-timing``         FAIL      SS func: setup -50.7 ps in chest_top, the
                                       ``det_ready`` paths of section 5; SS shift,
                                       FF func and FF shift PASS
``make ir-shares``           PASS      tile 0.449%, top 1.249%, sum 1.699% of 3%
``make check-tile-liberty``  PASS      1,950 port checks, 0 outside the rule, every
                                       view within 0.3 ps below its reference
``make check-top-liberty``   PASS      4,290 port checks, 0 outside the rule, every
                                       view within 0.6 ps below its reference
                                       (``det_ready`` -4.6 ps in both at SS)
``make slvt-tile``           PASS      0.52% SLVT cells of 25%
``make slvt-top``            PASS      1.66% SLVT cells of 25%
``make scan-shift`` (tile)   PASS      4 chains, 7,588 flops
``make scan-shift`` (top)    PASS      8 chains, 65,727 flops
===========================  ========  ==============================================

Both view checks thus pass on the views of a clean ``make signoff`` at a
committed state (622c476). The top's reference reads ``det_ready`` at
-4.6 ps of setup at SS, since the top's own timing misses there, and its
view reads the same.

8. Result
=========

The build is no release. The tile signs off, passes its release bars and
its view check; the top misses setup at SS by 50.7 ps and the slew limit
on the ``det_ready`` trunk, both from one buffer of the post-route repair,
and its views pass their check. The repair's slew margin is removed in
the flow (section 4). The stage's inputs in a clean build of that change
equal this build's, since every stage ahead of it is unchanged, so the
repair stage was started again on this build's routed database
(``5_eco.odb``) with the change, at 8 threads in a scratch folder. Section
9 gives how far it came. The next clean ``make signoff`` is the test of
the change.

9. The Repair Stage Without Slew Margin
=======================================

``flow/top/5_fix.tcl`` of 0434d9b ran on this build's ``5_eco.odb``,
``5_route.spef`` and tile views in a scratch folder at 8 threads, from
19:17 to 20:13 (two earlier starts at 6 threads, beside the record run's
top sign-off, were stopped by the kernel's out-of-memory killer in
detailed routing). Its report reads as follows.

.. code-block:: text

   before     SS    setup WNS   3054.8 ps  TNS        0.0 ps  hold WNS     13.0 ps
   before     FF    setup WNS   3384.1 ps  TNS        0.0 ps  hold WNS      2.4 ps
   fix        4 tie cells added, 11944 nets routed again, 364 router violations
   fix        SS    setup WNS   3033.3 ps  TNS        0.0 ps  hold WNS     16.3 ps
   fix        FF    setup WNS   3366.9 ps  TNS        0.0 ps  hold WNS     13.3 ps
   fix        cells 42138, cell area 5653.4 um2

``repair_design`` found 2 slew violations (13 in the clean build), and
``repair_timing`` put in 1,698 hold buffers for 1,693 endpoints, as in the
clean build. An OpenSTA session of the stage's database and SPEF, in the
func mode at SS with the parasitics read for the corner, gave:

- ``net11311`` still drives its 90 loads; its farthest load reads 263.6 ps
  at SS, and no pin is over the slew limit at SS;
- the worst ``det_ready`` path has +12.3 ps of setup (``place11303``,
  ``BUFx10``, 75 loads, to ``_44871_``), against -87.7 ps after the clean
  build's repair;
- no endpoint misses setup at SS; the worst is the lockup latch
  ``scan_lockup_axi_7`` at 0.0 ps, which borrows, as in release 1.0.

The later stages then ran in the same folder at 8 threads. The cleanup
stage mended the 364 violations (5,373 nets routed again, 0 violations,
20:13 to 20:42), and the setup ECO read the following.

.. code-block:: text

   before     SS    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     15.7 ps
   before     FF    setup WNS    108.4 ps  TNS        0.0 ps  hold WNS     14.0 ps
   setup      16 cells swapped to SLVT, 0 of them back for hold under 5.0 ps at FF, SLVT share 1.5%
   setup      SS    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     15.7 ps

Against the clean build of 622c476 (-87.1 ps before the ECO, 73 swaps,
-50.1 ps after) and release 1.0 (-13.5 ps before, 63 swaps, -2.8 ps
after), the func mode at SS now reaches the ECO met. The finished
database and SPEF were written at 20:43, and ``signoff run --only timing``
with its own ``--out`` ran on them from 20:43 to 21:04:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 537 s
   PASS  slack        30 of 30 items passed, 538 s
   PASS  clocks       13 of 13 items passed, 806 s
   SIGNOFF PARTIAL chest_top (not signed off): 8 passed; not run: lock, design, ...

Setup at SS in the func mode is 0.0 ps (the lockup latch borrows), hold
at FF +14.0 ps (func) and +12.7 ps (shift), hold at SS +15.7 ps, clock
slew at TT 42.7 ps. The other groups (drc, lvs, power, IR and the rest),
flat timing and the view checks were not run on this database, so this
is no substitute for the clean ``make signoff``.
