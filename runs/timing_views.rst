=====================================================
Timing Views of Release 1.1
=====================================================

1. Views of Release 1.0
=======================

Both levels' Liberty views are read by their users as the block itself:
the top's flow and sign-off read the tile's views, and a chip reads the
top's. Each view is now judged against a reference timing of its own
level, port by port, in the func and the shift mode, for setup at SS and
hold at SS and FF (Integration Notes, section 10.3). The reference reads
the level's final database and parasitics with an ideal edge on ``clk``
and the constraints' derate, uncertainty, drivers and loads, and it
applies each port budget as a number counted from the mean clock arrival
at the level's registers. The view is read as its reader reads it, with
the reader's 5% derate on cell arcs.

The checks of 15dc715 on the views of release 1.0 (the build of run
record Release Sign-off, 7760822) gave the following result, as view
slack less reference slack.

==============  ===========  ==============================================
Views           Outside the  View against reference (ps)
                rule
==============  ===========  ==============================================
``chest_tile``  323 of 325   Inputs +11.8 to +35.2 on every check;
                             outputs -15.6 to -12.9 on setup at SS,
                             +27.3 to +33.3 on hold at SS, +13.2 to +17.5
                             on hold at FF
``chest_top``   705 of 715   Inputs up to +48.0; outputs +0.2 to +0.5 on
                             setup at SS, +17.2 to +33.3 on hold at SS,
                             +8.2 to +24.1 on hold at FF
==============  ===========  ==============================================

The faults behind the figures were these.

- ``write_timing_model`` sets the session's derate aside, so the check
  arcs of both levels carried no derate. A reader does not derate a
  timing check, so every input read better than the block's own timing.
- Each clock-to-output arc held the latest arrival only, so hold through
  an output read the slowest path.
- The tile's view session timed the design with the constraints' 4 fF
  output load before writing, and the writer counted the load twice (run
  record Tile Timing Views: Output Load Counted Twice).
- The check arcs counted the constraints' ``BUFx4`` driver of each data
  input, which the reader adds again.
- The tile's view was written with ``scan_en`` free and a setup false path
  into the scan path, so ``scan_in`` had no setup arc.

2. Views Now
============

The view stage of both levels writes each corner in an OpenROAD session
of its own, as before, with the budgets, the output load and the clock
port's driver left out, and ``flow/view_arcs.tcl`` then times every port
again in the same session and rewrites the check and clock-to-output
groups (Integration Notes, section 10.2). Each step and what it changed
on the tile's SS view, read through the check, is given in the following
table.

========================================  ================================
Step                                      Effect at SS
========================================  ================================
Output load left out while reading the    Clock-to-output 12.4 to 15.2 ps
constraints                               earlier, as measured before
Check arcs timed again with the           Inputs 12 to 35 ps less slack,
constraints' derate, per mode, under a    to the reference's
condition on ``scan_en``
Early clock-to-output group (earliest     Output hold 27 to 33 ps less
arrival, ``min_delay_flag``, own          slack, to the reference's
``sdf_cond``)
Driver delay of a reader's ``BUFx4``      Input hold 1.5 to 2.2 ps less,
taken out of the check arcs               setup as much more
Clock-to-output tables moved to the       Output setup 0.1 to 0.4 ps less
arrival at 4 fF from a fresh session
Clock gates' SE held at 0 in the shift    Gated registers timed in shift
timing
========================================  ================================

Four tool behaviours shaped the stage, each seen on this machine.

- OpenSTA merges timing groups with the same pins, type and conditions and
  keeps the first one, so a second clock-to-output group with
  ``min_delay_flag`` alone read the late values for both. With an
  ``sdf_cond`` of its own the early group stands, and OpenSTA takes the
  larger arc for late paths and the smaller for early ones.
- OpenSTA applies ``when`` conditions under case analysis: a setup arc
  under ``"!scan_en"`` is timed with ``scan_en`` held at 0 and disabled
  with it at 1, and both are timed with it free.
- OpenSTA keeps each net's reduced parasitics from the first timing of a
  session. After ``set_load`` on a port the same session read
  ``out_data[64]`` at 389.08 ps with 4 fF, where a session that read the
  load from the start gave 390.04 ps. The outputs at the constraints' load
  are therefore timed in a session of their own (``flow/view_load.tcl``).
  The same cause made the writer count the load twice.
- An ASAP7 clock gate whose SE is held at 1 passes no edge in OpenSTA, so
  the shift timing holds every gate's SE at 0, as the view checks and
  flat timing do.

The kit's scan flop checks SI whatever SE holds, so a view timed in the
func mode first carried a setup arc into each ``scan_in`` pin, which
release 1.0's tile view, written with a setup false path into the scan
path, had not. The rebuilt top's routed setup stage, which reads the
constraints as sign-off does, then read ``scan_in[7]`` to ``u_tile_7``
384.5 ps short at the core clock, over the 1.6 ns of scan wiring to the
far tile. ``scan_en`` holds every scan flop on D in the func mode, so
setup into SI and into the lockup latches is no path of that mode. The
views carry no func setup arc into those pins, and the check's reference
leaves them out in func, as flat timing does, each after checking that SE
reads 0 on every scan flop (585d853). The shift arcs carry those paths.

3. Checks on the Rebuilt Views
==============================

The rebuilt tile's views (585d853) passed ``make check-tile-liberty``
in the func and shift modes at SS and FF: 1,950 port checks, none outside
the rule. Every port lies within 0.4 ps of the reference, and none reads
better. The largest differences are the early clock-to-output arcs
(``out_data[64]``, 0.3 ps worse at SS and 0.4 ps at FF), whose tables
follow the output buffer's own away from the arrival at which they are
moved.

4. Top Rebuilt on the Corrected Views
=====================================

The top was rebuilt from placement on the corrected tile views, in a build
folder that held the release build (tile stages unchanged, byte for
byte), with the threshold swap fix of run record Top Clock Arrival:
Routed and Final Parasitics. Its stages up to ``5_fix`` read the tile
views of 95db1b3, which still carried the func setup arcs into
``scan_in``. The flow leaves setup into the scan path out, so only
``5_eco`` read them, and it swapped 75 cells on the far tile's scan path
to SLVT without effect. ``5_setup`` and every later stage read the views
of 585d853. The following table gives each stage's report against the
release build, in ps, with the cells added.

===============  =====================  =====================  ===============
Stage            Setup at SS,           Hold at FF,            Cells added,
                 release / rebuilt      release / rebuilt      release /
                                                               rebuilt
===============  =====================  =====================  ===============
``4_cts``        +8.6 / +9.4            hold at SS +25.0 /     37,679 /
                                        +25.0                  37,591 cells
``4_hold``       +10.7 / +10.3          +14.9 / +15.0          2,273 / 2,400
``4_shift``      shift                  +15.0 / +15.0          197 / 212
``5_route``      -2.7 / +6.8            hold at SS -3.3 /      223 / 230
                                        +9.9
``5_eco``        0.0 / -262.5 (scan     not timed              397 / 75
                 path, see above)                              swaps
``5_fix``        shift                  +12.5 / +5.5 (flow's   1,830 / 1,932
                                        reading, shift)
``5_setup``      -2.8 / 0.0             +18.2 / +5.5           63 / 0 swaps
===============  =====================  =====================  ===============

``5_fix`` found 1,923 endpoints under its hold margin, against 1,813,
and added 1,918 hold buffers and 11 slew buffers (1,817 and 10 before),
rerouting 12,988 nets with no violation; ``5_clean`` again had nothing to
do. The routed top met setup at SS before any swap (+6.8 ps, against
-2.7 ps), because the tree is no longer sped up by swaps and the tile's
outputs no longer count their load twice, so ``5_setup`` swapped
nothing, and the SLVT share is 1.6%.

5. Timing of the Rebuilt Top
============================

Sign-off's timing group (``signoff run signoff/chest_top.toml --only
timing``, own folder, 585d853 with the tile views of that commit) on the
rebuilt top gave SIGNOFF FAIL with two checks failing and six passing
(corners, parasitics, electrical, exceptions, constrained, sdc):

.. code-block:: text

   slack hold/func/FF fail -0.00036 ns (at least 0), u_tile_2/out_data[98] to
         u_result_collector.entry_data[226]$_DFF_P_/D; 2 of 11375 endpoints miss
   clocks slew/func/TT fail 249.49 ps (at most 60), far_cfg_clear[6]$_SDFF_PN0_/CLK;
         1 of 5039 pins over
   figures: setup_slack_ns=0 hold_slack_ns=-0.00036

Setup at SS is 0.0 ps, on the lockup latch that borrows, as in release
1.0. Flat timing (``make flat-timing``) passed in all four runs. Its
thinnest figures are setup at SS +7.6 ps into ``u_tile_6`` and +12.4 ps
on the top's own paths, and hold at FF +5.2 ps out of ``u_tile_2`` and
+14.4 ps on the top's own paths. The release build gave +10.5 ps setup
and +14.9 ps hold in every tile context, and +1.2 and +13.9 ps on the
top's own paths.

The following lines are the summary of ``make flat-timing`` on the
rebuilt top, in ps.

.. code-block:: text

   context      SS func setup    SS func hold  SS shift setup   SS shift hold    FF func hold   FF shift hold
   u_tile_2              10.5            43.2          3471.4            43.2             5.2             5.2
   u_tile_6               7.6            43.1          3280.2            43.1            18.5            18.5
   chest_top             12.4            22.1          3335.6            22.1            14.4            12.5
   all                    7.6            22.1          3120.4            22.1             5.2             5.2
   FLAT TIMING PASS

Both misses are the next work, and neither is waived:

- Clock slew. The tree builder put ``far_cfg_clear[6]``, which stands at
  y = 588 um, on a leaf whose buffer and seven other sinks stand 140 to
  185 um south of it, with no buffer on the wire. In the release build
  the same register had a repeater of its own. No stage holds the
  specification's 60 ps clock slew limit at TT, so the fix is a check of
  every leaf's sinks against their buffer after the tree, in
  ``4_cts``, which needs the top rebuilt.
- Hold at FF. The path leaves ``u_tile_2`` through the early
  clock-to-output group (212.4 ps at FF, derated) and misses by 0.36 ps,
  where flat timing reads the same context +5.2 ps. ``5_fix`` read hold at
  FF +5.5 ps after its repair, so the flow and sign-off differ by about
  6 ps on these paths; the cause is not traced.

6. Checks on the Rebuilt Top's Views
====================================

The rebuilt top's views (585d853, written by ``make views-top`` on the
tile views of that commit) passed ``make check-top-liberty``: 4,290 port
checks in the func and shift modes at SS and FF, none outside the rule.
Every port lies within 0.6 ps of the reference and none reads better,
``s_axi_*`` among them, with the two-cycle path and no reconvergence
credit. ``det_ready`` reads +61.8 ps of setup at SS in both, against a
budget counted from the mean arrival of 701.7 ps. The ten ports without a
path on either side are the constant ``s_axi_bresp`` and ``s_axi_rresp``,
the unread ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, ``scan_en``
and ``test_mode``.

7. Not Run
==========

- No clean ``make signoff`` of release 1.1 was run. The top was rebuilt in
  the release build's folder, its first stages on the tile views of
  95db1b3, and only sign-off's timing group was run on it, not the whole
  sign-off, the levels check or the project's other scripts.
- The TT views were written and not checked.
- The flow's and sign-off's readings of hold at FF on the tile-to-spine
  paths differ by about 6 ps, and the cause is not traced.
