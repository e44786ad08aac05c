===============================================
Tile and Spine Paths: Views Against Flat Timing
===============================================

1. Question
===========

The top's flow and its sign-off time the eight tiles through the tile's
Liberty views, and flat timing reads both netlists and both SPEF files.
Release 1.1 corrected the views (Release 1.1 Plan, finding R13): a
clock-to-output arc carries no derate, a check arc carries the tile's own,
and every output has an early arc beside the late one. This record
compares the two readings on every path that crosses a tile's boundary,
on the top rebuilt with the corrected views and on release 1.0.

2. Method
=========

``scripts/tile_paths.tcl`` times one side in one OpenSTA session, and
``scripts/compare_tile_paths.tcl`` matches two such tables. ``make
tile-paths`` runs both sides and the comparison for each mode and corner.
The following table gives what each side reads.

==============  ==================================  ==================================
Input           View side                           Flat side
==============  ==================================  ==================================
Top             Final netlist without filler and    The same
                tap cells, final SPEF
Tiles           The tile's Liberty view of the      The tile's netlist without filler
                corner                              and tap cells, its slow SPEF on
                                                    all eight copies
Constraints     The top's constraints of the mode,  The same, and as flat timing does:
                clocks propagated, the tiles'       setup into scan inputs left out of
                clocks cut while they are read      func, 10% on the tiles' memories
==============  ==================================  ==================================

The netlists without filler and tap cells are the views' netlists, which
equal the final netlists statement by statement apart from those cells
(checked for the release 1.0 tile and top and for the rebuilt top), and
they save about 3.4 million empty instances. A flat session then holds
6.2 to 6.4 GB and takes 4 to 5 minutes, a view session 0.8 GB and 40
seconds.

Each path falls in one of three groups, and each group is matched by its
own key.

============  ==============================================================
Group         Key and path
============  ==============================================================
to_spine      Endpoint at the top, all of them register D pins: the worst
              path from any tile output
to_tile       Tile input: in the view the check at the pin, flat the worst
              path through the pin's loads inside the tile
tile_to_tile  Tile input: a scan chain hop from a tile through the spine
              back into the same tile
============  ==============================================================

Flat, the tile inputs are searched in two groups whose fanout endpoints do
not meet, so that every path found passes exactly one input of its group.
On 19 figures (ten inputs, setup and hold at SS) this gave the slack of
one search per input to 0.001 ps. Pin slack is not used, because on
``u_tile_7/in_data[123]`` of release 1.0 at SS the pin's hold slack read
568.0 ps where the worst hold path through the same pin has 488.9 ps.

3. Rebuilt Top
==============

The rebuilt top is the build of main 95db1b3 on the corrected tile views,
finished with its own views, and its SPEF was written before its view
stage began. ``make tile-paths`` timed it. The following table gives the view-based
slack less the flat slack in the func mode.

============  =====  ======  ========  =============  ============
Group         Check  Corner  Compared  Mean (ps)      Range (ps)
============  =====  ======  ========  =============  ============
to_spine      setup  SS      1,990     +13.4          +11.3 to +16.7
to_spine      hold   SS      1,998     -11.9          -14.3 to -9.7
to_spine      hold   FF      1,998     -6.2           -8.2 to -4.8
to_tile       setup  SS      1,280     +6.7           -14.6 to +66.0
to_tile       hold   SS      1,312     -6.6           -59.4 to +17.9
to_tile       hold   FF      1,312     -4.7           -36.1 to +9.3
tile_to_tile  hold   SS      24        -15.9          -16.0 to -15.7
tile_to_tile  hold   FF      24        -9.7           -9.7 to -9.5
============  =====  ======  ========  =============  ============

Only the view side has the 8 setup checks into the scan lockup latches in
func, which flat timing leaves out. The following table gives the lowest
slack of each group, which falls on the same key in both readings.

========  =====  ======  ====================================================  =====  =====
Group     Check  Corner  Key                                                   View   Flat
========  =====  ======  ====================================================  =====  =====
to_spine  setup  SS      ``u_link_dispatch.slice_valid[57]$_SDFFE_PN0P_``      62.7   49.3
to_spine  hold   SS      ``u_spine_station.g_link[0].spare_data[20]$_DFF_P_``  29.1   41.9
to_spine  hold   FF      ``u_result_collector.entry_data[226]$_DFF_P_``        -0.4   5.2
to_spine  hold   FF      ``u_result_collector.entry_data[215]$_DFF_P_``        -0.2   5.3
to_tile   setup  SS      ``u_tile_6/out_ready``                                33.0   7.6
to_tile   hold   SS      ``u_tile_3/in_valid``                                 152.1  144.1
to_tile   hold   FF      ``u_tile_3/in_valid``                                 69.1   64.6
========  =====  ======  ====================================================  =====  =====

An OpenROAD session as the top's sign-off reads the design (the final
database, its SPEF, the func constraints with ``BUFx4`` on ``clk``, the
tile's FF view) gave the same hold at FF:

.. code-block:: text

   u_result_collector.entry_data[226]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  512.34  511.98   -0.36 (VIOLATED)
   u_result_collector.entry_data[215]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  503.25  503.06   -0.19 (VIOLATED)

The flow's reports on the same database gave 5.5 ps (hold repair) and
0.9 ps (the top's view session, which drives ``clk`` by an ideal edge) as
the worst hold at FF. Read through the views with the constraints' driver
on ``clk``, the rebuilt top misses hold at FF by 0.4 ps on two
tile-to-spine paths that flat timing meets by 5.2 ps.

4. Causes
=========

4.1 Clock Transition at the Tile
--------------------------------

Every tile-to-spine path reads 11 to 17 ps better through the view for
setup at SS, 10 to 14 ps worse for hold at SS and 5 to 8 ps worse at FF. The view's clock-to-output
tables are indexed by output load alone and hold the tile's arrivals for
an ideal edge at ``clk``, which is how the view is written and judged
(Release 1.1 Plan, finding R17). In the top the clock reaches each tile's
first clock buffer (``delaybuf_3_clk``) with a transition of 56 to 76 ps
at SS, where the tile alone has 8.1 ps, and that buffer is about 10 ps
slower for it. The difference follows the transition tile by tile, as
the following table of the rebuilt top shows.

======  ====================  ===============  ===============  ===============
Tile    Transition at         to_spine setup   to_spine hold    to_spine hold
        ``delaybuf_3_clk``,   SS (ps)          SS (ps)          FF (ps)
        SS (ps)
======  ====================  ===============  ===============  ===============
0       57.5                  +12.5            -10.5            -5.2
1       57.1                  +12.3            -10.3            -5.0
2       58.7                  +13.4            -11.2            -5.4
3       75.7                  +13.8            -14.1            -7.7
4       67.1                  +15.1            -12.9            -6.9
5       71.9                  +16.2            -13.8            -7.4
6       56.2                  +12.0            -10.4            -5.4
7       55.9                  +11.9            -10.4            -5.4
======  ====================  ===============  ===============  ===============

A probe confirmed the cause on the release 1.0 top read with the
corrected views, which are the same tile and views as the rebuilt top's.
The flat session was run again with the tile-alone transitions assigned
at the two loads of each tile's ``clk`` net (8.118 ps at
``delaybuf_3_clk/A``, 21.823 ps at ``clkbuf_0_clk/A``, from an OpenROAD
session of the tile's final database with an ideal edge at ``clk``). The
probe is not part of the flow.

.. code-block:: tcl

   foreach pin $tile_clock_loads {
     set local [join [lrange [split [get_full_name $pin] /] 1 end] /]
     set_assigned_transition [dict get $::env(PROBE_CLOCK_SLEW) $local] $pin
   }

=================  =====  ================  ==================
Group              Check  As timed (ps)     Tile-alone clock
                                            transition (ps)
=================  =====  ================  ==================
to_spine, SS       setup  +10.7 to +17.1    -2.0 to +0.2
to_spine, SS       hold   -14.8 to -9.3     -0.2 to +1.8
=================  =====  ================  ==================

What is left, within 2 ps, comes from the real top nets against the
view's table at its load. The same clock transition makes the tile's
capture clock later in flat timing, which counts against the view on
spine-to-tile setup (about 12 ps at SS where the data transition is
small) and for it on hold.

4.2 Data Transition at Tile Inputs
----------------------------------

A check arc of the view is one number for each edge, measured with
``BUFx4`` driving the pin, and the top drives some tile inputs over long
nets with transitions up to 275 ps at SS on the rebuilt top. Flat timing
sees the slow transition through the tile's input and hold buffers, whose
delay grows with it, so the view reads setup better and hold worse as the
transition grows. On ``u_tile_6/out_ready`` of the rebuilt top the falling edge
reaches the tile's input buffer ``input2900`` (``BUFx2``) with 147 ps,
and that buffer takes 64.7 ps, where ``place2283``, also a ``BUFx2``, takes
29.1 ps further down the same path from 26 ps at more load. The following
table gives the spine-to-tile differences of the rebuilt
top by the transition at the tile pin, as read on the view side.

===================  ======  ===============  ===============  ===============
Transition (ps)      Inputs  setup SS (ps)    hold SS (ps)     hold FF (ps)
===================  ======  ===============  ===============  ===============
under 20             86      -11.9            +7.6             +4.3
20 to 40             109     -8.7             +9.9             +1.5
40 to 60             282     -1.2             +2.0             -3.9
60 to 80             330     +2.6             -3.5             -9.3
80 to 120            261     +12.5            -13.0            -15.4
120 to 160           141     +27.1            -25.9            -22.9
160 to 200           54      +37.2            -35.5            -27.3
200 to 300           17      +56.1            -50.3            -31.4
===================  ======  ===============  ===============  ===============

The counts are those of setup at SS, the FF column bins by the transition
at FF, and each figure is the mean difference. The input with the lowest
flat setup slack, ``u_tile_6/out_ready`` at 174 ps, reads 25.4 ps better
through the view (33.0 against 7.6 ps).

4.3 Reconvergence Inside the Tile
---------------------------------

The 24 scan chain hops from ``scan_out[i]`` to ``scan_in[i+1]`` of the same
tile start and end on the tile's clock tree. Through the view, the common
clock path ends at the tile's ``clk`` pin, and flat timing also credits
the tile's own clock tree up to the branch point of the two flops. The
view reads these hops 15.9 ps worse at SS and 9.7 ps at FF, with 140.3 ps
of hold or more left. On ``u_tile_2/scan_in[3]`` of the rebuilt top at SS
the view credits 49.4 ps of reconvergence and flat timing 67.6 ps.

5. Release 1.0 Against the Rebuilt Top
======================================

The top was placed and routed again, so the same endpoint differs by up
to 180 ps between the two tops in either reading, and only the worst
slacks and the views' own share compare. The following table gives the
worst tile-to-spine slacks.

====================  =========  =========  =========  =========
Reading               Setup SS   Setup SS   Hold FF    Hold FF
                      1.0 (ps)   1.1 (ps)   1.0 (ps)   1.1 (ps)
====================  =========  =========  =========  =========
Views, D pins         48.8       62.7       26.0       -0.4
Flat                  51.1       49.3       14.9       5.2
====================  =========  =========  =========  =========

In func the 1.0 views also gave setup into ``scan_lockup_tile_6/D`` 15.1 ps,
which flat timing does not time. The views' share alone was measured on
the release 1.0 top, read once through the 1.0 views and once through the
corrected ones, which leaves the netlist and parasitics unchanged.

=============  =====  ======  ========  =========  ==============
Group          Check  Corner  Compared  Mean (ps)  Range (ps)
=============  =====  ======  ========  =========  ==============
to_spine       setup  SS      1,998     +14.5      +12.8 to +15.7
to_spine       hold   SS      1,998     -31.1      -35.5 to -26.6
to_spine       hold   FF      1,998     -15.7      -17.6 to -13.4
to_tile        setup  SS      1,280     -20.5      -35.2 to -18.9
to_tile        hold   SS      1,312     -22.8      -57.3 to -20.7
to_tile        hold   FF      1,312     -13.0      -30.6 to -11.8
=============  =====  ======  ========  =========  ==============

Tile-to-spine setup at SS gains what the 1.0 views counted twice. Hold at
FF loses 13 to 18 ps, more than the 10 ps looked for: the 4 fF counted
twice (6.0 to 6.7 ps) and the latest arrival standing in for the earliest
(about 9 ps on ``in_ready``) add up. Against flat timing, the 1.0 views
read tile-to-spine setup at SS within -4.4 to +3.6 ps, because their
double-counted load nearly offset the clock transition of section 4.1,
and hold 5.0 to 12.4 ps better at FF.

6. Shift Mode
=============

The shift mode gave the same differences as func on every group, at SS
and FF, on both tops. In shift the flat side also times setup into the
scan inputs, which adds the 24 scan hops (-16.8 to -16.5 ps on the
rebuilt top, section 4.3) and the 32 tile scan inputs to the setup
groups.

7. Not Checked
==============

- Sign-off extracts the top's parasitics afresh, and these sessions read
  the flow's final SPEF. Both sides read one RC corner at SS and FF, as
  flat timing does.
- The view side runs in OpenSTA on the netlist, not in OpenROAD on the
  database. One path (section 3) was read both ways and gave -0.36 ps in
  both.
- Each key is compared on its worst path, and the two sides' worst paths
  may pass different tile ports; the tables name the port of each.
- TT was not timed. Paths between two different tiles do not exist; the
  only tile-to-tile paths are the scan hops of section 4.3.
- The clock transition cause was probed on the release 1.0 top only, with
  the corrected views, and at SS only.
- Flat timing (``make flat-timing``) reads the slack into and out of each
  tile as pin slack, which section 2 found 79 ps optimistic for hold on
  one pin, so its columns into and out of the tiles may read hold too
  well. Its verdict also reads the worst endpoint slack of the whole
  design, which is not affected.
