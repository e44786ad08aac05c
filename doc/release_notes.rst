=============================================
Channel Estimator Release Notes
=============================================

1. Release 1.0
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

2. Contents
===========

The following table lists what the release holds. No built view,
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
       hand-off views) and ``scripts/`` (own checks)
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

3. Release Run
==============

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

The main figures are in the README's target table and in the run record.

4. Checks Not Run in Full, Waived or Not Met
============================================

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

5. Known Weaknesses
===================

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
