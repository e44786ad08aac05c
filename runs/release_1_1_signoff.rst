=====================================================
Release 1.1 Sign-off: make signoff of 771201a
=====================================================

1. Run
======

Commit 771201a holds the corrected timing views of both levels and their
checks (run record Timing Views of Release 1.1), the flow changes of run
record Release 1.1 Build, section 1, and the post-route repair without
slew margin (same record, section 4). It was cloned afresh beside the
locked limits, so that the lock check compared them, with an empty build
folder and an empty home, and ``make signoff SIGNOFF_FLAGS=--record``
started at 21:27:45 UTC at the default of 8 threads. It built both levels
to GDS, the top's SPEF and every hand-off view by 00:39:25 (3 hours 12
minutes), ran both sign-off runs and every project script, and ended at
02:35:21 with exit status 0 (5 hours 8 minutes in all).

The following table gives the time of each stage from the log's time
stamps, beside the clean runs of release 1.0 (run record Release
Sign-off) and of 622c476 (run record Release 1.1 Build). Nothing else ran
on the machine during the build apart from the continuous integration
run of 771201a (21:30 to 21:52, at the lowest priority) and two short
OpenSTA sessions on earlier builds.

==========================================  =======  =======  =======
Stage (minutes)                             7760822  622c476  771201a
==========================================  =======  =======  =======
Tile synthesis, floorplan                   0.9      1.3      0.9
Tile placement                              6.3      8.4      6.0
Tile clock tree                             2.5      3.5      2.4
Tile routing                                32.1     41.9     31.2
Tile threshold ECO, finish, views           4.1      6.3      6.5
Top synthesis, floorplan                    0.8      0.7      0.5
Top placement                               14.3     11.9     12.6
Top clock tree, hold, shift hold            6.4      7.1      5.4
Top routing                                 34.7     41.5     33.4
Top threshold ECO (``5_eco``)               0.4      0.5      0.3
Top hold repair (``5_fix``)                 31.7     67.9     55.7
Top cleanup routing (``5_clean``)           0.1      31.3     26.9
Top setup ECO, finish, GDS, SPEF, views     2.8      12.9     9.9
Build in all                                137      235      192
==========================================  =======  =======  =======

The build repeated the earlier ones where its inputs had not changed. The
tile's databases came out byte for byte as those of the clean run of
622c476, and runs/signoff.csv's tile rows came out unchanged. The top's
databases up to the threshold ECO (``3_place.odb`` to ``5_eco.odb``) came
out byte for byte as those of 622c476, since only the repair stage
changed after it. From the repair stage on (``5_fix.odb`` to
``6_final.odb``) they came out byte for byte as those of the scratch rerun
of run record Release 1.1 Build, section 9, which ran the same stages at
the same thread count on 622c476's ``5_eco.odb``.

2. Top Stages Against Release 1.0
=================================

Each stage's own report, in the mode that the stage repairs: func for the
clock tree, hold, routing and setup stages, shift for ``4_shift`` and
``5_fix``. Setup is at SS. The stages up to ``5_eco`` are those of run
record Release 1.1 Build, section 3, byte for byte.

=======================  ================================  ================================
Stage                    7760822 (release 1.0)             771201a (release 1.1)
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
                         +12.5 ps after; 1,817 hold and    +13.3 ps after; 1,698 hold and
                         10 slew buffers; 0 router         2 slew buffers; 364 router
                         violations                        violations
``5_clean``              nothing to do                     364 markers, 5,373 nets routed
                                                           again, 0 violations
``5_setup``              setup -13.5 ps before; 63 cells   setup 0.0 ps before (latch),
                         to SLVT; -2.8 ps after            TNS 0; 16 cells to SLVT; 0.0 ps
                                                           after; hold at FF +14.0 ps
Final cells, SLVT        42,202; 2.49%                     42,138; 1.52%
=======================  ================================  ================================

Release 1.1 expected the tile-to-spine paths to read about 12 to 15 ps
better on setup at SS and up to about 10 ps worse on hold at FF through
the corrected tile views. Run record Tile and Spine Paths, section 5,
measured the views' share alone on release 1.0's top: setup at SS moved
by +12.8 to +15.7 ps, as expected, and hold at FF by -13.4 to -17.6 ps,
more than expected, because the load counted twice and the latest
arrival standing in for the earliest had added up. The stage figures
above also carry the new placement and routing of the top, so they do
not separate the views' share.

The mean arrival of ``clk`` at the top's 4,867 registers, read in
OpenSTA on the routed database with its SPEF and on the final database
with the final SPEF, func mode, ``clk`` driven by ``BUFx4`` as the
constraints drive it, is 713.6 and 714.1 ps at SS and 437.1 and 437.4 ps
at FF. In release 1.0 the same readings differed by 71 ps at SS, because
the routed setup swaps moved clock tree cells to SLVT (run record Top
Clock Arrival: Routed and Final Parasitics); with the swaps kept off the
tree the two readings agree within 0.5 ps. The tree that keeps its LVT
cells is 79 ps slower at SS than release 1.0's final tree (635.1 ps).

3. Sign-off
===========

The record run's sign-off gave the following verdicts (tile from
00:39:26 to 00:52:31, top from 00:52:36 to 01:45:46).

.. code-block:: text

   SIGNOFF PASS chest_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS chest_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` rewrote runs/signoff.csv. The tile's rows are unchanged, and
five of the top's changed against release 1.0: cell area 5,671.88 to
5,653.42 um2, hold slack 0.013843 to 0.012689 ns, power 646.752 to
646.565 mW, timed endpoints 23,388 to 23,420 and wire length 583,139 to
581,655 um. The following table gives the top's figures from sign-off's
report beside release 1.0's.

==============================  ==================  ==================
Figure                          7760822             771201a
==============================  ==================  ==================
Setup at SS, func               0.0 ps (latch)      0.0 ps (latch)
Setup at TT, FF, func           +35.9, +83.3 ps     +52.9, +108.0 ps
Hold at SS, func and shift      +38.7, +38.6 ps     +15.7, +15.7 ps
Hold at FF, func, shift         +18.6, +13.8 ps     +14.0, +12.7 ps
Clock latency, skew at SS       635.1, 137.5 ps     714.1, 146.9 ps
Port skew at SS, clock slew     23.3, 58.5 ps       22.9, 42.7 ps
at TT
Worst data slew at SS           286.0 ps            318.6 ps
Static IR drop                  1.249% on VSS       1.249% on VSS
Power at TT, workload           646.8 mW            646.6 mW
Cells, cell area                42,202,             42,138,
                                5,671.9 um2         5,653.4 um2
Wire length                     583,139 um          581,655 um
Mutants, all / control          27 / 20 of 30 / 20  27 / 20 of 30 / 20
Router violations, DRC          0, 0                0, 0
==============================  ==================  ==================

Hold at FF in the shift mode runs from ``s_axi_awaddr[3]`` to
``u_control_registers.write_address[1]``, and in func from
``u_pilot_ingress.offer_user[4]`` to the scan input of
``det_data[101]``. Clock slew at TT is on
``u_control_registers.read_address[1]``. The worst data slew lies on the
129 um wire from ``_32426_`` (``AO22x2``, carrying ``u_tile_0/out_floor[13]``
to the result collector) to its buffer ``place11679``, read in an OpenSTA
session of the final database at SS: 259.2 ps at the driver and 318.6 ps
at the buffer, on a path with 209.4 ps of setup to spare. The repair
stage now takes the limit of 320 ps without margin (run record Release
1.1 Build, section 4), so it left that net as it was.

4. Release Bars
===============

``signoff run --release`` ran on the build of the record run, each level
in a folder of its own (``build/signoff_release/``), from a watcher
script in the same clone. The tile's started at 00:38:42, once the tile's
GDS was written, beside the record run's streaming of the top's GDS and
its tile sign-off, and compared the tile's figures with runs/signoff.csv
as committed, whose tile rows the record run then wrote again unchanged.
The top's started at 01:45:52, once the record run had written the top's
rows, beside the project scripts.

==========  ============  ======  ===================  ===================
Level       Verdict       Passed  Not applicable       Time
==========  ============  ======  ===================  ===================
chest_tile  SIGNOFF PASS  29      frozen, antenna,     00:38:42 to
                                  rebuilt, levels,     00:59:22
                                  faults
chest_top   SIGNOFF PASS  30      frozen, antenna,     01:45:52 to
                                  rebuilt, faults      03:03:29
==========  ============  ======  ===================  ===================

The ``record`` check compared the figures with runs/signoff.csv and
passed at both levels (16 of 16 items each). The top's run ran its DRC
deck on 441 of 2,201 windows, as many as the record run; which windows
each drew was not compared. The verdict
lines read as follows.

.. code-block:: text

   SIGNOFF PASS chest_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS chest_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then ran in the same clone. It rebuilt nothing, since
every stage was current, and listed the 18 hand-off files of both levels
with their sizes and hashes in ``build/handoff.txt`` (its header names
checkout 771201a with changes, which is runs/signoff.csv as the record
rewrote it). ``make check-tile-liberty`` and ``make check-top-liberty``,
run again on those files into a folder of their own, gave LIBERTY CHECK
PASS at both levels (1,950 and 4,290 port checks, none outside the rule,
02:36 to 02:43). ``make runs/chest_top_place.png runs/chest_top_final.png``
drew the top's pictures of this build.

5. Project Scripts
==================

The scripts ran after both sign-off runs, from 01:45:56. ``make signoff``
ended at 02:35:21 with exit status 0, 49 minutes later.

===========================  ========  ==============================================
Script                       Result    Figure
===========================  ========  ==============================================
``make xcheck``              PASS      no control output unknown in 4,112 cycles
``make latency``             PASS      wait 18 of 32, input 6 of 6, output 5 of 5;
                                       17 clock gates passed no edge while closed
``make check-floorplan``     PASS      every item of tile and top
``make flat-timing``         PASS      all four runs; tiles +10.5 ps setup, hold
                                       +18.2 ps or more; top +14.7 and +12.6 ps
``make ir-shares``           PASS      tile 0.449%, top 1.249%, sum 1.699% of 3%
``make check-tile-liberty``  PASS      1,950 port checks, none outside the rule,
                                       every view within 0.3 ps of its reference
``make check-top-liberty``   PASS      4,290 port checks, none outside the rule,
                                       every view within 0.6 ps of its reference
``make slvt-tile``           PASS      0.52% SLVT cells of 25%
``make slvt-top``            PASS      1.52% SLVT cells of 25%
``make scan-shift`` (tile)   PASS      4 chains, 7,588 flops
``make scan-shift`` (top)    PASS      8 chains, 65,727 flops
===========================  ========  ==============================================

Flat timing gave the following worst slacks in picoseconds.

.. code-block:: text

   context      SS func setup    SS func hold  SS shift setup   SS shift hold    FF func hold   FF shift hold
   u_tile_0              10.5            43.1          3555.4            43.1            18.5            18.5
   u_tile_1              10.5            43.2          3516.4            43.2            18.5            18.5
   u_tile_2              10.5            43.2          3491.8            43.2            18.5            18.5
   u_tile_3              10.5            41.8          3447.8            41.8            18.2            18.2
   u_tile_4              10.5            42.0          3323.2            42.0            18.5            18.5
   u_tile_5              10.5            41.7          3253.4            41.7            18.4            18.4
   u_tile_6              10.5            43.1          3195.1            43.1            18.5            18.5
   u_tile_7              10.5            43.2          2973.8            43.2            18.5            18.5
   chest_top             14.7            15.7          3336.4            15.7            14.0            12.6
   all                   10.5            15.7          2973.8            15.7            14.0            12.6
   FLAT TIMING PASS

The top's own setup at SS (+14.7 ps, ``u_control_registers.pending[46]``
to ``s_axi_rdata[14]``) is its worst flop path; the lockup latch that
sign-off reads at 0.0 ps borrows. Its hold agrees with sign-off's on the
tile's views within 0.1 ps (+14.0 ps func and +12.6 against +12.7 ps
shift at FF, +15.7 ps at SS). Both view checks passed on this build's
views: the tile's 1,950 port checks lie within 0.3 ps of the reference
and the top's 4,290 within 0.6 ps, none better, ``det_ready`` reading
+62.7 ps of setup at SS in view and reference alike.

6. Top Clock Arrival and the AXI Clock Gate
===========================================

The views' timing sessions read the mean arrival of each clock at the
top's registers from the ``clk`` pin without a driving cell, which the
integration notes give the chip (section 5): ``clk`` 700.6, 531.0 and
431.3 ps at SS, TT and FF, ``axi_clk`` 690.5, 525.9 and 428.7 ps, against
623.3, 485.4 and 408.2 ps for ``clk`` in release 1.0. An OpenSTA session
of the final database at SS, with the constraints' driving cell, read the
AXI clock gate's clock pin at 603.6 ps on the early path against a mean
of 714.1 ps (378.0 against 437.4 ps at FF), where release 1.0's read 531.9
against 635.1 ps, so the gate still sees the edge before the mean and
the enable's minimum budget of 0 ps holds; the clock-gating check passed
with 136.7 ps of hold at SS and 63.3 ps at FF.

7. Result
=========

Both levels are signed off on one clean build of 771201a: SIGNOFF PASS
at both levels in the record run, every project script passed, both view
checks among them, and ``signoff run --release`` passed at both levels.
``signoff/pending`` stays empty. The build is release 1.1, whose notes
give the changes and the figures before and after (Channel Estimator
Release Notes, section 3).

8. Not Run or Not Checked
=========================

- ``make tile-paths`` was not run on this build, so the views' clock and
  data transition figures of the integration notes (section 10.4) come
  from the earlier rebuild of run record Tile and Spine Paths.
- The TT views were written and not checked.
- The worst data slew (318.6 ps of 320 ps at SS) was read and traced to
  its net, and not mended, since the repair stage's margin is the job
  after this release.
- The tile's GDS differs from release 1.0's only in the date fields of
  its library and structure headers (123 records, same length); its
  databases and netlist are byte for byte release 1.0's.
