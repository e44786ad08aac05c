=====================
Top Hand-off Views
=====================

1. Build
========

The views come from the final databases of both levels, which commit
ea6bccc built. The top is the one signed off at f1ee293 (run record Setup
ECO). ``make handoff`` and ``make check-top-liberty`` ran at commit fccf267
with ``THREADS=2``, in a build folder of their own that held copies of the
top's ``6_final.odb``, ``6_final.v``, ``6_final.spef``, ``6_final.def`` and
``6_final.gds`` and of the tile's final database, GDS and views. Every
upstream file was held old (``make -o``, with ``.NOTINTERMEDIATE`` given on
the command line), so that only the view stages and the list ran. The six
top view sessions took 4 minutes together, at about 2 GB each.

The following table gives the top's views.

==============================  ==========  =========================================
File                            Bytes       Content
==============================  ==========  =========================================
``chest_top.lef``               182,229     304.776 x 709.560 um, 716 signal pins on
                                            the south edge (553 shapes on M5, 163 on
                                            M7), VDD and VSS on M9, OBS on M1 to M9
``chest_top.v``                 4,545,173   Final netlist without filler and taps
``chest_top_slow.lib``          587,626     718 pins: 346 with setup arcs, 355 with
                                            hold arcs, 351 outputs with arcs from
                                            ``clk``, 11 without any arc
``chest_top_typical.lib``       586,526     As the slow view
``chest_top_fast.lib``          585,661     As the slow view
``chest_top_slow.spef``         91,470,633  The final database's SPEF, one RC corner
``chest_top_func.sdc``          291,017     Func mode, budgets on reference pins
``chest_top_shift.sdc``         296,350     Shift mode, budgets on reference pins
==============================  ==========  =========================================

``make handoff`` also listed the tile's GDS, LEF, three Liberty views, two
SDC files, netlist and SPEF and the top's GDS (245,622,260 bytes, tiles
merged) in ``build/handoff.txt``. None of these was rebuilt here.

2. Timing Model of the Top
==========================

2.1 Generated Clock
-------------------

``write_timing_model`` ties every arc to a clock defined on a port. The
first SS view, written with ``axi_clk`` on its clock gate's output, had no
arc on any of the 99 ``s_axi_*`` ports and none on ``scan_out``, whose
chains end on ``axi_clk`` registers. The timing session therefore leaves the
budgets on ``axi_clk`` out when it reads the func constraints, and deletes
``axi_clk`` before the model is written. ``clk`` then reaches the AXI4-Lite
registers through the gate. Margins and clock-to-output delays count from
the clock edge, not the period, so they do not depend on which of the two
clocks reaches the registers (section 5 finds no other cause on these
ports). The budgets on
``axi_clk`` are dropped on reading because OpenSTA can crash after an input
delay with a reference pin is deleted with its clock.

The view relates the ``s_axi_*`` pins to ``clk``. Because ``axi_clk`` rises
on every other ``clk`` edge, the chip must time these pins with a two-cycle
setup and a hold at the launch edge (``set_multicycle_path -setup 2`` and
``-hold 1``), as the check of section 4 does.

2.2 Port Timing
---------------

``write_timing_model`` sets the port delays, port loads and derates of the
session aside. The arcs count from the ``clk`` pin and hold the block's own
tree, without OCV. The budgets of the Interface Datasheet, section 2.2,
count from the mean arrival of the clock at the block's registers, which
each timing session writes to its report. The following table gives them.

======  ==================  ======================
Corner  ``clk``             ``axi_clk``
======  ==================  ======================
SS      617.3 ps            629.4 ps
TT      485.8 ps            491.5 ps
FF      412.7 ps            413.8 ps
======  ==================  ======================

An input budget ``b`` is thus an input delay of ``b`` plus the mean arrival
at the ``clk`` pin, and an output budget an output delay of ``b`` less it.
The views are written without a driving cell on ``clk``, as the tile's are,
because ``write_timing_model`` counts it into every arc.

Each output's clock-to-output table was first built on an arrival that
already held the constraints' 4 fF output load, so the view counted the
load twice: at SS its table at 0 fF gave 844.8 ps on ``det_valid``, where
the flat top gave 844.7 ps at 4 fF. The timing session now leaves
``set_load`` out, and the output setup slacks of section 4 rose by 14.5 to
14.8 ps, to within the budget origin of section 5.

2.3 Limits of the View
----------------------

The following table lists what the view does not carry.

=====================================  ==========================================
Item                                   In the view
=====================================  ==========================================
``s_axi_bresp``, ``s_axi_rresp``       No arc and no function, although constant
``s_axi_araddr[1:0]``,                 No arc, the bits are not read
``s_axi_awaddr[1:0]``
``test_mode``                          No arc, held at 0 by the func mode
``scan_en``, ``scan_in``               Hold arcs only, setup into the scan path
                                       is left out as in the flow
``VDD``, ``VSS``                       Plain inputs without arcs, no ``pg_pin``
Clock-to-output arcs                   Latest arrival only, so that hold on an
                                       output reads up to 32 ps (SS) and 16 ps
                                       (FF) better than the block's own timing
``clk`` clock tree paths at SS         Rise of ``max_clock_tree_path`` 383.6 ps,
                                       below ``min_clock_tree_path`` 576.3 ps
=====================================  ==========================================

The installed OpenSTA takes a tile's clock pin arrival for its clock tree
path without the tile's own tree, so the SS maximum falls below the
minimum. At FF the paths read 234.2 and 463.3 ps. The check of section 4
propagates its clock and does not read them, but a tool that balances a
chip's tree on them would be misled, and the mean arrivals above are the
figures to use.

3. Abstract
===========

``write_abstract_lef -bloat_occupied_layers`` gives the signal pins and an
OBS on every layer. The supply pins are written again from the database's
special wires on M9, 55 straps of VDD and 56 of VSS, 1.6 um wide from
y = 1.071 to 708.489 um. Each bump site of the top's sign-off configuration
(336 of VDD, 322 of VSS) is added as a port of class BUMP, a 1.6 um square
on its strap, and a comment line in the LEF says so. The session stops if a
site lies on no strap of its net.

``scripts/check_top_lef.tcl`` reads the abstract back in OpenROAD beside the
kit's technology LEF alone. It gave:

::

   Macro chest_top 304.776 x 709.560 um, 716 signal pins, shapes M7 163, M5 553
   Supplies: VDD 55 straps and 336 bump sites, VSS 56 straps and 322 bump sites
   LEF CHECK PASS

A copy with ``clk`` moved to the north edge failed as it must:

::

   clk has a shape at y = 709.476 um, off the south edge
   LEF CHECK FAIL: 1 problem(s) in build/test/handoff/north_clk.lef

4. Liberty View against the Budgets
===================================

``scripts/check_top_liberty.tcl`` times the SS view for setup and hold and
then the FF view, each in an OpenSTA session with one instance of the view.
The clock is 941 ps with 30 ps of setup and 10 ps of hold uncertainty. Each
port gets the budget of the Interface Datasheet, section 2.2, plus or less
the mean arrival of the table above, and each output 4 fF. No derate is
applied. The clock is propagated, because with an ideal clock OpenSTA moves
the capture edge back by the view's clock tree path: the first run read
``det_ready`` at -478.0 ps at SS for that reason. Both corners gave
LIBERTY CHECK PASS.

Sign-off's figures come from the slack run of the final top (run record
Setup ECO, section 3), whose timing reports are byte for byte those of a
later slack run on the same database. The folder of the whole sign-off run
held a still later run that had stopped before its SS timing, and its FF
reports are the same again. For an input, sign-off's figure is
the worst slack of the endpoints whose worst path starts at it, so some
inputs have none (``pilot_last`` setup, ``s_axi_aresetn`` hold) and some
figures are not the port's worst (``pilot_valid`` setup at FF). The
following table gives, in ps, the ports that set the worst figure of their
group in the view or in sign-off.

=====================  ======================  ======================
Port                   SS setup                FF hold
                       view / sign-off / diff  view / sign-off / diff
=====================  ======================  ======================
``pilot_valid``        148.6 / 59.2 / +89.3    77.4 / 28.0 / +49.4
``pilot_first``        151.1 / 61.9 / +89.1    61.0 / 8.5 / +52.5
``pilot_last``         259.6 / - / -           56.4 / 3.7 / +52.7
``det_ready``          98.3 / 9.4 / +88.9      70.4 / 16.9 / +53.5
``rst_n``              148.8 / 59.7 / +89.0    65.5 / 12.5 / +53.0
``axi_clk_en``         266.4 / 197.1 / +69.2   100.7 / 55.5 / +45.2
``s_axi_aresetn``      416.9 / 391.0 / +26.0   78.7 / - / -
``s_axi_wdata[6]``     633.7 / - / -           64.2 / 56.2 / +8.0
``pilot_ready``        246.9 / 241.6 / +5.3    129.4 / 112.1 / +17.3
``det_valid``          213.8 / 210.4 / +3.4    97.9 / 82.7 / +15.2
``det_data[63]``       303.8 / 304.9 / -1.0    59.5 / 48.7 / +10.8
``s_axi_rdata[0]``     519.2 / 510.8 / +8.4    148.8 / 133.9 / +14.9
``s_axi_rdata[22]``    717.1 / 718.6 / -1.5    55.4 / 44.7 / +10.7
=====================  ======================  ======================

Over every port with a figure of both, the view read more than sign-off by
81 to 89 ps on the ``clk`` inputs at SS (``axi_clk_en`` 69 ps), 15 to 26 ps
on the ``s_axi_*`` inputs, -1.5 to +8.4 ps on the outputs' setup and 21 to
34 ps on their hold. At FF the ``clk`` inputs' hold read 45 to 55 ps more,
the ``s_axi_*`` inputs' 8 to 10 ps, and the outputs' hold 11 to 19 ps.

5. Causes of the Differences
============================

``runs/top_views/port_slack.tcl`` timed the final database with its own
SPEF and the func constraints in OpenROAD, with and without the 5% derate,
and with and without the driving cell on ``clk``. With both, it gave
sign-off's figures to the tenth of a picosecond (``det_ready`` +9.4 ps at SS,
``pilot_last`` +3.7 ps at FF), so the flow's extraction is not a cause. The
following table splits each difference in ps.

=====================  ======  ==========  ======  ============  ========
Port                   Check   Difference  Derate  Clock driver  Residual
=====================  ======  ==========  ======  ============  ========
``det_ready``          SS      +88.9       +79.9   +1.2          +7.8
                       setup
``pilot_valid``        SS      +89.3       +80.4   +1.1          +7.9
                       setup
``axi_clk_en``         SS      +69.2       +60.3   +1.1          +7.9
                       setup
``s_axi_aresetn``      SS      +26.0       +29.9   0.0           -4.0
                       setup
``det_valid``          SS      +3.4        +11.0   0.0           -7.6
                       setup
``s_axi_rdata[0]``     SS      +8.4        +16.2   0.0           -7.8
                       setup
``pilot_last``         FF      +52.7       +46.9   +0.5          +5.3
                       hold
``det_ready``          FF      +53.5       +47.7   +0.5          +5.3
                       hold
``s_axi_wdata[6]``     FF      +8.0        +9.9    0.0           -1.9
                       hold
``pilot_ready``        FF      +17.3       +6.4    0.0           +10.9
                       hold
``det_valid``          FF      +15.2       +4.9    0.0           +10.3
                       hold
=====================  ======  ==========  ======  ============  ========

The causes are these:

- Derate. The view carries no OCV, while sign-off applies 5% early and late
  to clock and data. An input's budget counts from a reference register's
  late arrival and is captured by an early one, so both clock paths of
  about 620 ps at SS lose their 5%. For the ``s_axi_*`` inputs sign-off
  gives back most of it as clock reconvergence credit (65.2 ps on
  ``s_axi_aresetn`` at SS), for the ``clk`` inputs none (0.0 ps on
  ``det_ready``), which is why their share is nearly three times larger.
  ``axi_clk_en`` is captured by the clock gate at the root of the tree and
  loses less. On an output, the launch clock and data path lose 5% against
  the reference register's late arrival, 4 to 16 ps.
- Clock driver. The views leave out the driving cell of ``clk``, as the
  tile's do, which is worth 0.4 to 1.2 ps on the ``clk`` inputs.
- Budget origin. The constraints count a maximum budget from the reference
  register's late arrival and a minimum from its early one, which at SS
  without derate are 625.1 and 608.6 ps on ``beat_data[203]``, against the
  mean of 617.3 ps that the datasheet and the check use. This gives the
  residual of +7.8 ps on input setup and -7.8 ps on output setup at SS, and
  5.3 ps at FF. On ``axi_clk`` the reference register is 4.0 ps early.
- Latest arrival. The view's clock-to-output arcs hold the latest arrival
  only, so on output hold they read 13 to 16 ps more at FF beyond the budget
  origin, and up to 32 ps at SS.

The derate and the latest arrival come from ``write_timing_model``, the
clock driver is left out for it, and the budget origin comes from the
constraints. The view reads better than sign-off on every port but a few
outputs' setup, which it reads at most 1.5 ps worse. A chip timed on the
views with its own OCV will see part of the derate again, but it should
keep the output hold margin of section 2.3.

6. Check on a Bad Input
=======================

A copy of the SS view without the pin ``det_ready`` was given to
``make check-top-liberty TOP_LIBERTY_SLOW=...``, which failed as it must:

::

     det_ready is not a port of the view
   LIBERTY CHECK FAIL: 1 problem(s) at SS
   LIBERTY CHECK FAIL

7. Open
=======

- ``make handoff`` ran here with every database, the tile's views and both
  GDS held as built. Neither it nor the GDS rules have been run from a
  clean checkout.
- The tile's views come from the same ``write_timing_model`` and read the
  tile's constraints with their 4 fF output load, so their output tables
  probably count it twice as well. This was not measured. Changing the
  tile's view script would rebuild the top, which these views do not need.
- The Liberty views cover the func mode only. The shift mode's scan
  budgets are not in them.
- The first test run held the upstream files old with ``make -o`` alone.
  Since every target is secondary, make still descended into their
  prerequisites and began the tile from synthesis in the views' own build
  folder. The run was stopped at routing and its files removed, and every
  later run added ``.NOTINTERMEDIATE`` for those files after a dry run.
