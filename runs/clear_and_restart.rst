==============================
Clear Window and Block Restart
==============================

1. Cause
========

Two defects of the RTL at 77f0982 broke rules of the Interface Datasheet
that no run of the testbench exercised. Both were repaired in a87b1c7.

The Interface Datasheet, section 6.3, has the tile apply a profile clear in
a cycle in which no profile update runs, so that it takes effect before the
next update of its antenna. A clear that arrives during an update is applied
when the update ends. Section 7.2 adds that a clear which meets a new
segment of its antenna leaves that segment's update without profile.
``profile_unit`` refused every clear from ``seg_start`` to the last profile
write, because ``update_active`` was set at ``seg_start`` and the clear was
allowed only with ``!update_active && !seg_start``. The update itself runs
in the write-back of the last inverse pass, which begins 1,121 cycles after
the segment starts. A clear written while the segment was still in its
window pass and inverse DFT therefore waited about a thousand cycles and
was applied after the update. The segment averaged with the old profile
where it should have been a plain write.

The repair counts the update from the segment's first tap power beat
(``pw_valid``) to its last profile write and refuses a clear only in that
window. A clear of the segment's own antenna taken between ``seg_start`` and
that beat, or in the ``seg_start`` cycle itself (``clear_take`` in
``use_next``), also clears ``use_profile`` and ``shift``, so the update
stores the tap power unchanged.

By the Interface Datasheet, sections 3.4 and 6.2, no new block starts while
``CTRL.configured`` is clear, and ``pilot_ready`` is then low except to
complete a block that has started. Section 3.3 lets a beat with
``pilot_first`` inside an open block close that block with zero beats, and
start its own block only once ``configured`` is set. ``pilot_ingress``
restarted from such a beat (``middle_first``) in the next cycle whatever
``configured`` said. It loaded the Gold sequence, reserved a tag and took
the block's beats while the bit was clear. The block was descrambled with
whatever ``N_ID`` was set at that time, and its segment ran with the
``TILECFG`` held on the ``cfg_*`` bus. A reset of the AXI4-Lite domain
alone, or ``CTRL`` written 0 to reprogram the registers, could therefore
start a block with settings that were about to change.

The repair keeps the restart in ``restart_pending`` until ``configured`` is
set, holds the header copy (``offer_user``) meanwhile, and holds the first
beat in the input register (``s1_hold``, ``s1_waits_next``). One-beat blocks
are covered as well, because ``middle_first`` does not look at
``pilot_last``.

The testbench of 77f0982 passes on both versions of the RTL. None of its
runs wrote a clear while a segment of the same antenna was in its
transforms, or cut a block short while ``configured`` was clear.

2. Tests
========

2.1 Cases
---------

Commit 3359ef8 adds five cases, which the Channel Estimator Testbench,
sections 1 to 3, and Testbench Cases, section 3, describe. The following
table gives the defect that each one aims at.

================  ===============  ==========================================
Case              Runs             Aim
================  ===============  ==========================================
clear_transforms  clear            Clears written 64, 300 and 1,057 cycles
                                   after the marked block's last beat must
                                   be taken within 64 cycles, before the
                                   update, and the segment must be a plain
                                   write
clear_start       clear            Clears written 5 to 7 cycles before the
                                   last beat, so that some reach the tile
                                   in the cycle of the segment start
clear_update      clear            A clear written at 1,185 cycles, during
                                   the update, must wait for its end and is
                                   neither lost nor repeated
cut_full          backpressure,    A block cut short on beat 100 by a full
                  reset_axi        block while ``configured`` is clear must
                                   wait, and its estimates must follow the
                                   ``NID1`` and ``TILECFG`` written later
cut_single        backpressure,    As ``cut_full``, with a cutting block of
                  reset_axi        one beat
================  ===============  ==========================================

The generator and the model check refuse a case whose clear changes no
floor, or whose stale ``NID1`` or ``TILECFG`` leaves the second block of a
cut case unchanged. Each refusal was seen once on a changed copy of the
cases. With shift 0 in the ``TILECFG`` of the clear cases the generator
stopped on ``the clear of antenna 2 changes no floor``, and with the
one-beat block of ``cut_single`` set to zero it stopped on ``NID1 inverted
leaves the second block unchanged``. On the committed cases
``python3 model/check_model.py`` prints ``MODEL CHECK PASS``, and
``python3 model/gen_cases.py`` with a scratch folder as its argument
rewrites all 21 generated case folders byte for byte.

2.2 Before and After
--------------------

The testbench of 3359ef8 was built with Verilator directly, with the models
of ``tb/models``, on the RTL of 77f0982 and on that of a87b1c7, and each run
was given ``+period_ns=0.941``. On 77f0982 the three runs that play the new
cases fail on their first new check:

.. code-block:: text

   BENCH FAIL clear: profile clear of antenna 2 written 64 cycles after its block's last beat still read pending 69 cycles later (limit 64) at cycle 38878
   BENCH FAIL backpressure: pilot_ready high with CTRL.configured clear while the block of antenna 13, which cut the one before short, waits to start at cycle 34084
   BENCH FAIL reset_axi: pilot_ready high with CTRL.configured clear while the block of antenna 13, which cut the one before short, waits to start at cycle 27460

The other nine runs play none of the new cases. On a87b1c7 all twelve runs
print ``BENCH PASS``, and sign-off's bench check of the top printed these
lines in runs clear and backpressure:

.. code-block:: text

   clear of antenna 2 ahead of the update: written 64 cycles after the block's last beat, read done 21 cycles later (limit 64)
   clear of antenna 13 ahead of the update: written 300 cycles after the block's last beat, read done 32 cycles later (limit 64)
   clear of antenna 31 ahead of the update: written 1057 cycles after the block's last beat, read done 21 cycles later (limit 64)
   clear of antenna 22 in the update: written 1185 cycles after the block's last beat, read done by 1280 (from 1249 to 1744)
   case cut_full: block cut short after 100 beats with CTRL.configured clear (CTRL written 0)
   case cut_single: 2 segments checked, 2 flagged, longest block-start wait 18 cycles

To see how far each case fails, a copy of the testbench that goes on after
a failure was run on 77f0982. In ``clear_transforms`` the three clears read
done 1,211, 977 and 210 cycles after the write, and all six segments that
they affect differ from the model. In ``clear_start`` 17 of the 32 clears
read done only 1,274 to 1,294 cycles after the write, and their segments
differ. In both cut cases the second segment leaves before ``configured``
is set again, with estimates from the stale ``N_ID``. The first lines of
runs clear and backpressure were:

.. code-block:: text

   BENCH FAIL clear: tile 2 segment 1 (case segment 3) beat 0: det_user 27e080010402, expected 282780010402; lane 0 (1998, 2156), expected (2538, 2732); ...
   BENCH FAIL backpressure: segment of antenna 13 left before CTRL.configured was set again, so its block started while the bit was clear at cycle 37233
   BENCH FAIL backpressure: tile 5 segment 0 (case segment 1) beat 0: det_user 3b1e00011a0d, expected 220b00011a0d; ...

The floor in the first ``det_user`` is 0x4FC1, where the model's plain write
gives 0x504F. ``clear_update`` passes on 77f0982, since that clear waited
for the update there as well. On a copy of ``profile_unit`` that never
defers a clear it fails with ``...during the update, read done by 1209,
before the update's last tap power (1248 at the earliest)``.

2.3 Test Time
-------------

The following table compares the testbench before and after 3359ef8, both
on the RTL of a87b1c7. The times vary with the machine's load.

=====================================  ================  ================
Measure                                Before            After
=====================================  ================  ================
Sign-off's ``rtl_simulation_s``, top   15.0 s            17.3 s
Twelve runs one after another          9.17 s            11.20 s
Run clear                              0.56 s, 34,142    1.97 s, 88,836
Run backpressure                       0.73 s, 37,574    0.99 s, 52,024
Run reset_axi                          0.64 s, 27,144    0.95 s, 41,550
=====================================  ================  ================

The cycle counts are the runs' ``FIGURE cycles``. Sign-off asks that all
runs together stay under 40 s, because its gate-level and mutant checks
repeat them.

2.4 Coverage and Mutants
------------------------

Sign-off's design, bench, coverage and mutants checks were run at both
levels, on the RTL of a87b1c7, with the testbench before and after
3359ef8. Lock, design and bench of the top pass with the new testbench. The
following table gives the figures.

=========================================  ==========  ==========  ==========
Measure                                    Before      After       Bar
=========================================  ==========  ==========  ==========
Top, line coverage                         99.71%      99.71%      90%
Top, branch coverage                       99.49%      99.49%      90%
Top, mutants caught, all modules           27 of 30    27 of 30    26 of 30
Top, mutants caught, control logic         19 of 20    20 of 20    14 of 20
Tile, line coverage                        99.75%      99.75%      90%
Tile, branch coverage                      99.36%      99.36%      90%
Tile, mutants caught, all modules          28 of 30    28 of 30    26 of 30
Tile, mutants caught, control logic        19 of 20    19 of 20    14 of 20
=========================================  ==========  ==========  ==========

The mutants drawn are the same with both testbenches. The draws differ
from those of the run record Clear in the Threshold Passes, because the
repair rewrote the expression that chooses an averaged update, and each
level now draws a mutant in it. In both top runs sign-off set aside control
mutant 103 by its own rule (it changes only a RAM's idle pins, unused reads
or order of words, or scan mode) and drew another.

With the earlier testbench the top's control logic kept one survivor. It
loses a clear that reaches the tile in the cycle of the segment start, and
``clear_start`` now catches it:

.. code-block:: text

   note: survivor 94 (control): rtl/profile_unit.sv:50: 'clear_take[seg_antenna]' stuck at 0 in '!clear_take[seg_antenna]', in the logic of u_tile_7.u_profile_unit.use_next

The survivors that remain are those that the Channel Estimator
Specification, section 11, lists: in the top the saturation constant of
the half difference, the mask write reset and a clock gate's test pin, and
in the tile a clock gate's test pin, the refill bit of the receiver's
choice of bank and this new one:

.. code-block:: text

   note: survivor 23 (all): rtl/profile_unit.sv:50: '!seg_flagged' stuck at 1 in '!seg_flagged && profile_valid[seg_antenna]', in the logic of u_profile_unit.use_next

It lets a flagged segment read the profile and run the update arithmetic.
By the RTL it changes no output, because a flagged segment writes no
profile, keeps every tap and reports a floor of 0. This was found by
reading the RTL and is not proved.

3. Weaknesses
=============

- ``clear_update`` meets the update only because processing starts within
  a few cycles of the block's last beat on an idle tile. A probe bound into
  the tiles, which is not part of the testbench, put the update at about
  1,128 to 1,265 cycles after that beat, and the clear is written at 1,185.
  If the start of processing or the step times of the Channel Estimator
  Specification, section 4.1, change, the clear can reach the tile outside
  the update. Its pending bit then reads 0 before 1,249 cycles and the
  case fails although the design may be correct, so the testbench's bounds
  must be derived again.
- ``clear_start`` hits the cycle of the segment start only through the
  present latencies and the random channel delays of the AXI4-Lite master.
  The same probe saw 16 of the 32 clears arrive in that cycle, at least
  once on every tile. If those delays change, the case can pass without
  hitting it, and mutant 94 of the top would survive again. It cannot
  fail falsely, because a clear taken before the segment start or before
  its first tap power beat gives the same plain write.
- A block whose header was offered, and whose Gold sequence was loaded,
  before ``CTRL`` was written 0 is transferred once ``configured`` is set
  again, descrambled with the ``N_ID`` read before the write. The Interface
  Datasheet, section 5.1, allows this, since a write of ``NID0`` or
  ``NID1`` in that window may or may not apply. No case of the project
  covers it.

Gate-level simulation of the new cases was not run, since sign-off's
gate-level check needs the final netlists.

4. Layout
=========

``profile_unit`` is in the tile and ``pilot_ingress`` in the top, so both
levels were built again on a87b1c7, at 8 threads. The first build, from a
clean clone with an empty build folder (``make signoff
SIGNOFF_FLAGS=--record``), was stopped once the tile's sign-off, run beside
it, showed two misses of the flow rather than the RTL.

- Goals. The floorplan sized the core from the netlist's area at 54%, and
  the repaired netlist is 0.4% larger (51,422 cells), so the die grew to
  116.424 by 173.880 um and sign-off read ``die_area_um2`` 20,244 against
  the locked 20,144. The top, which is sized from the tile, grew to 305.208
  by 711.720 um. The floorplan now holds the core at the frozen 114.048 by
  171.180 um (54.1%, e412e93), and the top returns to 304.776 by 709.560 um.
- Electrical. Two AO21x1 read muxes of the profile memory read 362.2 and
  326.1 ps at SS on their detailed wires (371.8 ps at the worst load),
  against the kit's 320 ps. Routing repairs slew on global routes only.
  The ECO stage now swaps the driver of each net over the limit to the
  next faster flavour, which keeps footprint and wires, and the LVT twins
  took the worst load to 269.9 ps.

In the second build (outline held) the swaps left one net of eleven loads
driven by a BUFx5 SLVT placement buffer at 321.2 ps, with no faster flavour
left. The stage now resizes such a driver to the smallest drive that leaves
its loads 10 ps under the limit (BUFx8, 301.6 ps on the present wires),
legalises, and routes again the nets of every moved cell and of its row
neighbours (505360e). Written after extraction, the database lost the
router's patches, and sign-off's LVS found six M2 shapes missing from the
GDS. The stage now writes it before extraction, as the routing stage does
(33ed948), and LVS passes.

The tile of the following table was built in the development checkout at
33ed948's flow: placement to routing of the second build (clean clone of
e412e93, whose tile stages up to routing are those of 33ed948), then the
ECO stage, finishing and views. Its stage reports are the following.

=============================  ===========  ==========  =====================
Stage                          Setup at SS  Hold at FF  Cells, area
=============================  ===========  ==========  =====================
Clock tree (``4_cts``)         -2.3 ps      -8.3 ps     53,392, 7,572.4 um2
Routing (``5_route``)          -1.6 ps      +5.8 ps     54,395, 7,677.2 um2
ECO, 12 SLVT swaps (6 back)    +10.2 ps     +5.8 ps
ECO, slew: 3 swaps, 1 resize   +10.8 ps     +5.4 ps     0 pins over the limit
=============================  ===========  ==========  =====================

``signoff run --record signoff/chest_tile.toml`` on that tile gave SIGNOFF
PASS with 28 checks (lock compared), and renewed the tile rows of
runs/signoff.csv. Its figures are given in the following table beside
those of the tile of the Repair Margin Record, on the RTL before the
repairs.

======================================  ===============  ===============
Figure                                  Before repairs   a87b1c7
======================================  ===============  ===============
Die                                     116.208 x        116.208 x
                                        173.340 um       173.340 um
Cells, cell area                        54,070,          54,395,
                                        7,623.2 um2      7,677.2 um2
Setup at SS                             +11.0 ps         +10.1 ps
Hold at FF, TT, SS                      +4.8, +13.1,     +5.4, +10.8,
                                        +17.7 ps         +12.1 ps
Power at TT (workload)                  78.5 mW          78.6 mW
Static IR drop                                           0.464%
Clock skew, port skew                                    37.0, 10.9 ps
DRC violations, router violations       0, 0             0, 0
Line and branch coverage                                 99.7%, 99.4%
Mutants caught, all and control                          28 of 30,
                                                         19 of 20
======================================  ===============  ===============

The top was then built on this tile's views in the same checkout, at
6f32457's flow. Its stage reports are the following; hold is the func
mode's unless the row says otherwise.

=================================  ===========  ===================  =====================
Stage                              Setup at SS  Hold                 Cells, area
=================================  ===========  ===================  =====================
Clock tree (``4_cts``)             +10.4 ps
Func hold (``4_hold``)                          +7.8 ps at FF        38,775
Shift hold (``4_shift``)                                             38,859, 5,440.2 um2
Routing (``5_route``)              -1.4 ps      -9.7 ps at SS        39,088, 5,471.5 um2
Threshold ECO (``5_eco``)          +10.3 ps     -8.8 ps at SS
Repair (``5_fix``, shift mode)                  +8.6 ps at SS,       39,290, 5,486.4 um2
                                                +2.2 ps at FF
Cleanup and setup (``5_setup``)    +17.6 ps     +11.6 ps at SS,      39,290, 5,486.4 um2
                                                -3.2 ps at FF
=================================  ===========  ===================  =====================

The func hold miss at SS after routing is hold on clk-domain registers,
which the repair stage reads in the shift mode: both modes count from the
same tree with min budgets of 0. ``5_fix`` read it as -9.9 ps at SS before
its repair and +8.6 ps after, and ``5_setup`` read the func mode at SS as
+11.6 ps. The stage made no swap, since setup at SS was already 17.6 ps.

Sign-off of that top (``signoff run --record``) failed ``slack``: hold at
FF of -3.2 ps in func and shift on nine endpoints, all from
``u_tile_2/out_data`` to ``u_result_collector.entry_data`` (a tile output,
an AO22x1 and an OR4x1). The checks that ran before it was stopped, once
the cause was found, passed: lock, size, design, structure, equiv, bench,
coverage, rtl, gatesim, mutants, lvs, crossings, parasitics, electrical,
corners, power, grid, placement and macros. Flat timing (``make
flat-timing``) failed in two places:

- setup at SS of -18.5 ps from ``u_spine_station`` into ``u_tile_6``
  (``out_ready``; -14.4 ps on ``cfg_*``, and +15.6 ps into ``u_tile_7``);
- hold at FF of -0.3 ps, in func and shift, on one scan path inside the
  spine (``bus_data[71]`` to the SI of ``bus_data[64]``).

Both come from clock arrival, not from the repaired RTL. The tile clock
trunk of ``4_cts`` gives each pair of tiles a row buffer and balances the
four rows with delay buffers on placement estimates; its report read the
rows' clock pins within 9 ps at SS (444.3 to 453.3 ps). On the routed
wires the far row, which alone passes the trunk's whole length, reached
its pins 50.7 ps before the near row, and the second and third rows 10.0
and 20.0 ps before it. Flat timing read the mean flop arrival of
``u_tile_6`` and ``u_tile_7`` as 643 ps at SS against 694 ps for
``u_tile_0``, so the spine-to-tile paths of the far row lost their setup,
while the port budgets assume a shared mean arrival. ``u_tile_2``, in the
second row, launched early, which cost the hold of its outputs.

The top's new stage ``5_balance`` (flow/top/5_balance.tcl) mends both on
the routed database by flavour swaps alone, which keep every wire:

- Rows. Each tile trunk buffer whose rows all reach their tiles more than
  5 ps before the latest row goes from LVT to RVT, the one that serves the
  most such rows first. Five swaps (``tile_clock_trunk_1`` above the
  second to fourth rows, ``tile_clock_trunk_3`` above the third and
  fourth, and ``tile_clock_trunk_5``, ``tile_clock_trunk_6`` and
  ``tile_clock_row_3`` on the fourth row's own branch) took the rows to
  within 2.1 ps at SS.
- Hold. Each LVT cell on the worst hold path of an endpoint under 7 ps at
  FF goes to RVT unless a path through it, into it or out of it then has
  less than 30 ps of setup at SS. The floor is ``5_setup``'s; the margin
  covers the 11 to 17 ps by which the tile's views read tile-to-spine
  setup better than flat timing (run record Tile and Spine Paths).

A first version of the stage judged a register's setup on its outputs
alone. It swapped the register that captures ``u_tile_3/in_ready`` to
RVT, and flat timing then read that path at -5.3 ps of setup at SS. The
stage now counts a register's captured paths too, and the build below is
of that version. Its hold swaps are 121 registers and 17 OR4x1 (the list
is ``build/chest_top/5_balance.swaps``):

=================================  ===========  ===================  =====================
Stage                              Setup at SS  Hold at FF           Cells, area
=================================  ===========  ===================  =====================
``5_balance`` before               +17.6 ps     -3.2 ps
Rows: 5 trunk buffers to RVT       0.0 ps (*)   -0.3 ps
Hold: 138 cells to RVT (5 back)    0.0 ps (*)   +2.4 ps              39,290, 5,486.4 um2
=================================  ===========  ===================  =====================

(*) The worst setup is a scan lockup latch in the func mode,
``scan_lockup_tile_7``, which borrows 20.6 ps; the latch passes data
only in the shift mode, where setup has a 4 ns budget, and flat timing
leaves the latches' D out of the func mode.

``signoff run --record signoff/chest_top.toml`` on the finished top gave
SIGNOFF PASS with 29 checks (lock compared, ``levels`` reading the tile's
PASS above), and renewed the top rows of runs/signoff.csv. ``make
flat-timing`` passed in all eight contexts, as did every other project
script of ``make signoff``, run one by one on the same build. The
following table gives the figures.

======================================  ======================================
Figure                                  Top of a87b1c7
======================================  ======================================
Die                                     304.776 x 709.560 um
Cells, cell area                        39,290, 5,486.4 um2
Setup at SS (sign-off)                  0.0 ps at ``scan_lockup_tile_7``,
                                        which borrows in the func mode
Setup at TT (sign-off)                  +59.7 ps
Hold at FF (sign-off)                   +2.4 ps func, +1.3 ps shift
                                        (``s_axi_wdata[20]``)
Hold at SS (sign-off)                   +11.6 ps
Flat setup at SS, worst context         +2.1 ps (``u_tile_3/in_ready``
                                        to the link dispatcher)
Flat hold at FF, top's own paths        +2.4 ps func, +1.4 ps shift
Flat, inside every tile                 setup +22.7 ps at SS,
                                        hold +5.4 ps at FF
Power (workload)                        645.3 mW
Static IR drop, top share               1.08% VDD, 1.25% VSS
DRC violations, router violations       0, 0
View checks                             LIBERTY CHECK PASS, 3,250 tile and
                                        7,150 top port checks, none outside
Scan shift                              SCAN PASS at both levels: 4 chains,
                                        7,588 flops (tile); 8 chains,
                                        65,727 flops (top)
SLVT share                              1.11% top
======================================  ======================================

The rest of ``make signoff`` also passed on this checkout: ``make xcheck``
(no unknown control output in 4,112 cycles), ``make latency``,
``make check-floorplan``, ``make slvt-tile`` and ``make ir-shares`` (sums 1.55% VDD and 1.65% VSS of
3%). ``signoff run --release``, each level in an output folder of its
own, then passed at both levels on the same build: the tile with 29
checks and the top with 30, the record check comparing the figures with
runs/signoff.csv. Neither level was built again from a clean clone on the
final flow. The thinnest margins are those
of the table: hold at FF of 1.3 ps in sign-off and setup of 2.1 ps in flat
timing on ``u_tile_3/in_ready``, whose tile moved 9.8 ps later with its
row.
