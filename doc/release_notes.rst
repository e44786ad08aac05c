=============================================
Channel Estimator Release Notes
=============================================

1. Releases
===========

Tags do not land in this repository, so each release is named by its
commit. Each release builds from its own checkout with the installed
tools, and the latest stands for the block.

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 46

   * - Release
     - Commit
     - Design and flow
     - Sign-off
   * - 1.1
     - The commit that adds section 3 of these notes
     - 771201a
     - Clean ``make signoff`` of 771201a and ``signoff run --release``
       at both levels (run record Release 1.1 Sign-off)
   * - 1.0
     - df22b0c
     - 7760822
     - Clean ``make signoff`` of 7760822 and ``signoff run --release``
       at both levels (run record Release Sign-off)

2. Contents
===========

The following table lists what a release holds. No built view,
database or layout is committed. The layout pictures, the generated test
cases, the pin table of the integration notes and runs/signoff.csv are
committed with the commands that make them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Content
   * - RTL
     - ``rtl/``, one module per file, with the memories, clock gates and
       synchronisers behind wrappers
   * - Testbench and model
     - ``tb/`` (self-checking testbench of the top, all eight tiles in
       place), ``model/`` (bit-exact model) and ``tests/cases/``
       (generated cases)
   * - Constraints
     - ``constraints/``, func and shift mode of each level, with the
       frozen tile port budgets (Tile Port Budget Record)
   * - Flow
     - ``flow/`` (synthesis, scan, floorplan, power grid, placement, clock
       tree, routing, repair and ECO stages of both levels, GDS and
       hand-off views) and ``scripts/`` (own checks, the two view checks
       among them)
   * - Sign-off
     - ``signoff/``, the configuration of each level, the specification's
       limits as locked, and an empty pending list
   * - Documents
     - Channel Estimator Specification, Interface Datasheet, Channel
       Estimator Integration Notes, Tile Port Budget Record, design review
       record and these notes
   * - Run records
     - ``runs/``, one record for each run that decided something, the run
       table and the layout pictures

``make handoff`` builds the views that chip integration takes, for both
levels: GDS (the top's with its tiles merged), abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF and an SDC for each mode. The README lists
them with their paths.

3. Release 1.1
==============

3.1 What Changed and Why
------------------------

A chip team times the block through its Liberty views, and the top's flow
and sign-off time the tiles through the tile's. The views of release 1.0
did not time their block as the block's own timing does (run record
Timing Views of Release 1.1, section 1): the tile's counted the 4 fF
output load twice in every clock-to-output table (12.4 to 15.2 ps late at
SS), the check arcs of both levels carried no derate, and each
clock-to-output arc held the latest arrival only, so hold through an
output read the slowest path. Release 1.1 corrects the views of both
levels, judges them with a check of their own, rebuilds the top on the
tile's corrected views and signs both levels off again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Effect
   * - Views of both levels (``flow/view_arcs.tcl``, ``flow/view_load.tcl``,
       ``flow/view_drive.tcl``)
     - Output load counted once; check arcs carry the block's own 5%
       derate, per mode under a condition on ``scan_en``; clock-to-output
       arcs carry no derate, since the reader derates them, and gain an
       early group for hold; the check arcs leave out the data input's
       driver, and the clock port's driver is left out of every arc;
       ``s_axi_*`` are tied to ``clk`` with a two-cycle path at the chip
       (Integration Notes, section 10.2)
   * - ``make check-tile-liberty``, ``make check-top-liberty``
     - Each level's SS and FF views against the level's own timing, port
       by port, in func and shift, setup at SS and hold at SS and FF, with
       every budget counted from the mean clock arrival (Integration Notes,
       section 10.3). Both run in ``make signoff``. Release 1.0's views fail
       them: 323 of 325 tile ports and 705 of 715 top ports outside the
       rule
   * - Top rebuilt on the tile's corrected views
     - Every top stage ran again on the new views
   * - Routed setup swaps kept off the clock tree (``flow/eco_swap.tcl``)
     - The threshold swaps of ``5_eco`` had moved 76 clock tree cells to
       SLVT and the top's mean clock arrival by 72 ps at SS after the tree
       was balanced; that was the 71 ps between the routed and the final
       SPEF's reading (run record Top Clock Arrival: Routed and Final
       Parasitics)
   * - Parasitics read for each loaded corner (``flow/backend_common.tcl``)
     - Routed stages that load SS and FF read the SPEF once per corner;
       one read had shown hold at FF 5.8 ps better than sign-off on
       tile-to-spine paths (run record Release 1.1 Build, section 1)
   * - Far clock sinks (``flow/top/4_cts.tcl``)
     - A register more than 75 um from every leaf buffer is moved to a
       nearer leaf or reached through repeaters; ``far_cfg_clear[6]``, 150 um
       from its leaf, had read a clock slew of 249.5 ps at TT
   * - Post-route repair without slew margin (``flow/top/5_fix.tcl``)
     - With the parasitics read per corner, the 10% margin had buffered
       the ``det_ready`` trunk for a slew within the limit and cost 88 ps of
       setup at SS (run record Release 1.1 Build, section 4)
   * - No func setup arc into scan inputs
     - ``scan_en`` holds every scan flop on D in the func mode, so the views
       and the checks' reference leave setup into SI and the lockup latches
       out of that mode, as flat timing does; the shift arcs carry them
   * - README corrections
     - The top's synthesised cells (31,636), sign-off's setup figure of the
       top at SS (0.0 ps, where a lockup latch borrows) and the time of a
       clean ``make signoff`` (5 hours 4 minutes for release 1.0)

The RTL, the frozen tile budgets, the floorplans and the stages of both
levels are those of release 1.0. The top's post-route hold margin of 20 ps
and its cleanup routing stage stay as released.

3.2 Release Run
---------------

The release build is the clean build of 771201a, made at the default 8
threads in a clone beside the locked limits, with an empty build folder
and an empty home (run record Release 1.1 Sign-off). ``make signoff
SIGNOFF_FLAGS=--record`` built both levels and every hand-off view in 3
hours 12 minutes, ran both sign-off runs and every project script, and
ended with exit status 0 after 5 hours 8 minutes. ``signoff run --release`` ran at
each level on the same build, in a folder of its own: the tile's beside
the record run's tile sign-off, with the rows of runs/signoff.csv as
committed, which the record run then rewrote unchanged; the top's once
the record run had written the top's rows. The following table gives the
verdicts.

==========  ==============  =============================  ======================
Level       ``--record``    ``--release``                  Not applicable
==========  ==============  =============================  ======================
chest_tile  SIGNOFF PASS,   SIGNOFF PASS, 29 passed        frozen, antenna,
            28 passed                                      rebuilt, levels,
                                                           faults, and record
                                                           in the record run
chest_top   SIGNOFF PASS,   SIGNOFF PASS, 30 passed        frozen, antenna,
            29 passed                                      rebuilt, faults,
                                                           and record in the
                                                           record run
==========  ==============  =============================  ======================

The following table gives the project scripts of the record run.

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

``make handoff`` in the same clone, after the record run, rebuilt nothing,
since every stage was current, and listed the 18 hand-off files of both
levels with their sizes and hashes in ``build/handoff.txt``. ``make
check-tile-liberty`` and ``make check-top-liberty`` then passed again on
those files (1,950 and 4,290 port checks, none outside the rule).

3.3 Figures Before and After
----------------------------

The following table gives the main figures of release 1.0 (run record
Release Sign-off, 7760822) and of release 1.1 (run record Release 1.1
Sign-off, 771201a). The tile's databases are byte for byte those of
release 1.0's build apart from its views, and its figures are unchanged.

=========================================  =====================  =====================
Figure                                     Release 1.0            Release 1.1
=========================================  =====================  =====================
Tile setup at SS, hold at FF (sign-off)    +2.6, +16.5 ps         +2.6, +16.5 ps
Top setup at SS, func (sign-off)           0.0 ps (latch)         0.0 ps (latch)
Top worst flop path at SS (flat timing)    +1.2 ps                +14.7 ps
Top setup at TT, FF, func                  +35.9, +83.3 ps        +52.9, +108.0 ps
Top hold at SS                             +38.7 ps               +15.7 ps
Top hold at FF, func and shift             +18.6, +13.8 ps        +14.0, +12.7 ps
Top clock latency, skew at SS              635.1, 137.5 ps        714.1, 146.9 ps
Top port skew at SS, clock slew at TT      23.3, 58.5 ps          22.9, 42.7 ps
Top worst data slew at SS (limit 320 ps)   286.0 ps               318.6 ps
Top static IR drop                         1.249% on VSS          1.249% on VSS
Top power at TT, workload                  646.8 mW               646.6 mW
Top cells, cell area                       42,202, 5,671.9 um2    42,138, 5,653.4 um2
Top wire length                            583,139 um             581,655 um
Top SLVT cells                             2.49%                  1.52%
Flat timing, tile contexts, setup / hold   +10.5 / +14.9 ps       +10.5 / +18.2 ps
Views outside the rule, tile / top         323 of 325 /           none of 1,950 /
                                           705 of 715 ports       none of 4,290 checks
=========================================  =====================  =====================

3.4 Checks Not Run in Full, Waived or Not Met
---------------------------------------------

No check failed, and ``signoff/pending`` is empty. Every entry of release
1.0's section 4.2 stands for release 1.1 with the figures of this run:
the ``drc`` deck ran on 441 of the top's 2,201 windows and judged no
marker in the 18 rules that stock blocks break; ``equiv`` and ``rtl``
compared with ``scan_en`` at 0 and left 36 compare points of the top on
20,000 random cycles; the top's mutants caught 27 of 30 and 20 of 20 in
control logic, with the three survivors of release 1.0. The following
checks are new or changed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Reason
   * - ``make check-tile-liberty``, ``make check-top-liberty``
     - The SS and FF views are checked; the TT views are written the same
       way and not checked. The checks read each level's own flow SPEF,
       not sign-off's extraction.
   * - Tile-to-spine paths through the views against flat timing (``make
       tile-paths``)
     - Not part of ``make signoff`` and not run on the release 1.1 build.
       Its figures come from an earlier rebuild of the top (run record
       Tile and Spine Paths).
   * - ``make handoff``
     - Run in the clone of 771201a after the record run, with
       runs/signoff.csv as the record had rewritten it. The release commit
       changes only documents, the record and the layout pictures against
       771201a, so ``make handoff`` was not run again there.
   * - ``record``
     - Not judged in the record run, which wrote its figures to
       ``runs/signoff.csv``. The release runs compared their figures with
       the record and passed; the tile's read the rows as committed, which
       the record run then wrote again unchanged.

3.5 Known Weaknesses
--------------------

Every weakness of section 4.3 stands for release 1.1, apart from the two
that release 1.1 mends: the tile views no longer count the output load
twice, and the top's views carry the split derate and early arcs. Channel
Estimator Integration Notes, sections 10.4 and 11, give the figures that
chip integration needs. The following table lists what changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Effect
   * - Thin margins
     - Sign-off's setup at SS at the top is 0.0 ps, where the lockup latch
       ``scan_lockup_axi_7`` borrows; the worst flop path reads +14.7 ps in
       flat timing. Hold at FF is +12.7 ps at the top in the shift mode,
       from ``s_axi_awaddr[3]``, and +16.5 ps in the tile. Clock slew at
       the top is 42.7 ps against its 60 ps limit (58.5 ps in release 1.0).
   * - Data slew at the limit
     - The post-route repair now takes the slew limit without margin, so
       the top's worst data slew at SS is 318.6 ps against 320 ps, on a
       129 um wire from ``_32426_`` to its buffer ``place11679`` (286.0 ps
       in release 1.0).
   * - Clock arrival of the top
     - The top's clock tree keeps its LVT cells, so the mean arrival of
       ``clk`` is 700.6 ps at SS without a driving cell (623.3 ps in
       release 1.0). A chip that took release 1.0's arrivals must take the
       new ones (Integration Notes, section 5).
   * - Views: clock and data transition
     - The views hold an ideal edge at ``clk`` and one check value per
       data input. On a top rebuilt on them, tile-to-spine setup read 11 to
       17 ps better than flat timing and hold 5 to 14 ps worse, and
       spine-to-tile setup with slow edges up to 66 ps better (run record
       Tile and Spine Paths, an earlier rebuild of the top). Flat timing
       stays the proof.
   * - Views: other gaps
     - Ports without arcs, supplies as plain inputs, clock tree path
       attributes that cannot be used at SS, TT views unchecked
       (Integration Notes, section 10.4).
   * - Post-route hold repair
     - Its 20 ps margin stays, and its routing left 364 violations, which
       the cleanup stage mended in 27 minutes; release 1.0's routing left
       none.

4. Release 1.0
==============

Release 1.0 of ``chest_top`` is the commit that adds these notes. It holds
the design, the flow that builds it and the records of its sign-off, and
builds from its own checkout with the installed tools. Its design, flow
and constraints are those of commit 7760822, and the commits after that
change only documents. ``make signoff`` at 7760822, run in a clean clone
with an empty build folder and an empty home, built both levels to GDS,
gave SIGNOFF PASS at both levels and passed every project script that it
runs, and ``signoff run --release`` passed at both levels on the same
build (run record Release Sign-off).

4.1 Release Run
---------------

The release build is the clean build of 7760822, made at the default 8
threads in a clone beside the locked limits, so that the lock check
compared them. The first ``make signoff``, given ``--record`` and
``--release`` together, built both levels in 2 hours 17 minutes and then
stopped at sign-off with a flag error, since the release bars compare the
figures with the record. A second ``make signoff SIGNOFF_FLAGS=--record``
in the same clone rebuilt nothing and ran both sign-off runs and every
project script. ``signoff run --release`` then ran at each level on the
same build. The following table gives the verdicts.

==========  ==============  =============================  ======================
Level       ``--record``    ``--release``                  Not applicable
==========  ==============  =============================  ======================
chest_tile  SIGNOFF PASS,   SIGNOFF PASS, 29 passed        frozen, antenna,
            28 passed                                      rebuilt, levels,
                                                           faults, and record
                                                           in the record run
chest_top   SIGNOFF PASS,   SIGNOFF PASS, 30 passed        frozen, antenna,
            29 passed                                      rebuilt, faults,
                                                           and record in the
                                                           record run
==========  ==============  =============================  ======================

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

The main figures are in section 3.3 and in the run record.

4.2 Checks Not Run in Full, Waived or Not Met
---------------------------------------------

No check failed, and ``signoff/pending`` is empty. The following table
lists each check that had nothing to judge, was run on a part of the
design only, or has an entry that allows an exception, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check or entry
     - Reason
   * - ``antenna``, both levels
     - Not applicable. The kit has no antenna rules.
   * - ``frozen``, ``rebuilt``, ``faults``, both levels
     - Not applicable. The configurations freeze no layout, list no
       committed view to compare and plant no fault of their own.
   * - ``record``
     - Not judged in the record run, which wrote its figures to
       ``runs/signoff.csv``. The release runs compared their figures with
       them and passed.
   * - ``drc``
     - The deck runs on a sample of windows (44 of 216 on the tile, 441 of
       2,201 on the top). Markers in the rules that the kit's own cells
       break (13 rules on the tile, 18 on the top) are not judged. The
       memories are black boxes taken as their LEF pins.
   * - ``lvs``
     - The kit has no LVS deck. The GDS's metal and vias are traced to
       the cells' pins and no device is extracted. At the top the tiles are
       traced to their pins and not checked inside.
   * - ``equiv``, ``rtl``
     - Compared with ``scan_en`` at 0 (and the tiles' scan inputs at 0 at
       the top), so the scan outputs are not compared. 8 compare points of
       the tile and 36 of the top rest on 20,000 random cycles, not a
       proof.
   * - ``crossings``
     - The shift mode only shifts the chains and is not searched.
   * - ``power``, ``ir``
     - Activity from a run without cell delays, so glitch power is left
       out. The memories' power is the fixed figure of their typical view.
   * - ``mutants``
     - 27 of 30 caught at the top and 29 of 30 in the tile, 20 of 20 and
       19 of 20 in control logic. The survivors stand with their reasons in
       the Channel Estimator Specification, section 11: a clock gate's
       test pin held high (both levels; the latency script's
       clock gate check catches it), the saturation constant of the last
       inverse pass and the lost reset of the mask write enable (top), and
       the refill bit of a bank stuck at 0 (tile). The top's control draw
       set one mutant aside by the command's own rule.
   * - ``[[allow]]``, top
     - The 16 lockup latches of the scan chains, the constant
       ``s_axi_bresp`` and ``s_axi_rresp`` (every access completes with
       OKAY), and the unread low address bits of the AXI4-Lite port
       (Interface Datasheet, section 6.1).
   * - ``[[inserted]]``, both levels
     - The scan ports, which the chains drive after synthesis.
   * - ``[[retimed]]``, tile
     - The profile memory's write data register, merged by synthesis with
       the profile unit's register that loads the same data.

4.3 Known Weaknesses
--------------------

The following table lists what the release does not show, or shows with
a thin margin. Channel Estimator Integration Notes, section 11, gives the
figures that chip integration needs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Weakness
     - Effect
   * - Memory views are typical only
     - Memory timing is derated by 10% at every corner and the memories'
       power is a fixed figure, so IR drop, power and every path through a
       memory are estimates.
   * - Thin margins
     - Setup at SS at the top is +1.2 ps on its worst flop path, from
       ``det_ready``, in sign-off and in flat timing alike. Sign-off's own
       setup figure is 0.0 ps, because the scan lockup latch
       ``scan_lockup_axi_7`` borrows in the func mode. The tile's setup is
       +2.6 ps on its budgets.
       Clock slew at the top is 58.5 ps against its 60 ps limit. Hold at FF
       is +13.8 ps at the top and +16.5 ps in the tile (+14.9 ps in flat
       timing). The chip's side of ``det_ready`` therefore has no slack to
       give.
   * - Post-route hold margin
     - The top's routed hold repair works to a 20 ps margin, set when the
       flow read hold 15 ps better than sign-off. In the release run it read
       within 1.3 ps of sign-off, so it added 1,830 cells where a margin of
       about 5 ps would have served, and those cost setup that the setup
       ECO mended. The cleanup routing stage had no work. Both are left to
       the next build (run record Release Sign-off, section 4).
   * - Tile views count the output load twice
     - The top's sign-off reads every tile output 6.0 to 6.7 ps late at
       FF and 12.4 to 15.2 ps late at SS (run record Tile Timing Views:
       Output Load Counted Twice), so hold on tile-to-spine paths reads
       better there than it is. Flat timing reads the tile's netlist and
       met every context.
   * - Top timing views without OCV
     - The top's Liberty views carry no derate, and hold on its outputs
       reads up to 32 ps better than the block has (run record Top
       Hand-off Views). The ``s_axi_*`` pins are tied to ``clk`` and need
       a two-cycle path at the chip.
   * - One extraction corner
     - One SPEF of each level serves every corner.
   * - No memory layouts
     - The GDS holds empty memory cells, so DRC and LVS with the memories
       are first run by the chip.
   * - ``scan_en`` and ``test_mode`` not timed in the func mode
     - Held by case analysis, so the chip times its own changes of both,
       and no capture mode is timed.
