=====================================================
Top Port Clock: Hold Repaired at Its Cause
=====================================================

1. Cause
========

The top's last setup miss (run record Setup ECO) came from three hold
buffers on the trunk of ``det_ready``, which fans out to 611 registers with
471 ps of budget at SS. Three causes put them there, and a fourth was found
while judging the fix.

- The register tree clocked the port registers late. On the final top of
  the setup ECO the 962 ``clk`` registers on a path from or to a top port
  were clocked from 5 ps before to 36 ps after the mean arrival of the
  ``clk`` registers at SS, 13 ps late on average (16 ps at the end of the
  hold stages), because they crowd the south end of the spine where the
  tree builder's leaves come late. The register that ``axi_clk_en`` feeds,
  next to the clock gate near the root, is left out of these figures.
- ``4_hold`` repaired hold at FF alone with ``-allow_setup_violations``,
  and ``4_shift`` at a 20 ps margin against 15 ps in the func mode, so the
  shift stage added buffers to paths that the func stage had met, and
  neither saw the func mode's setup.
- ``4_shift`` read the clock gate's SE at 1, as the shift mode sets it. With
  SE at 1 OpenSTA passes no rising edge through the ICG, so the 184
  registers behind the AXI clock gate went untimed until the routed repair
  ``5_fix``, which rerouted their neighbours and needed ``5_clean``.
- Every stage read its constraints before its parasitics. The port
  budgets take as reference the register nearest the mean arrival
  (``at_mean_arrival``), chosen when the constraints are read, so each stage
  timed the ports against a register picked on bare pin loads. In
  ``4_hold`` it was ``far_cfg_clear[6]``, behind a long-wire repeater and
  80 ps after the mean at SS once wires were estimated, which put the
  flow's setup at ``det_ready`` 74 ps below what the clock tree stage had
  read on the same database. Sign-off picks the reference on extracted
  parasitics.

2. Changes
==========

The following table lists the changes, all in the top's clock tree and
hold stages and in the stages that read parasitics.

================  ==========================================================
Stage             Change
================  ==========================================================
``4_cts``         The port registers on ``clk`` are taken off before the
                  register tree is built and hung on ``port_clock_root``,
                  which the tree builder gives a tree of its own. Once the
                  tiles' trunk and the gated branch are balanced, the root
                  moves to the register tree's root net at the south edge
                  and delay buffers bring the branch to the mean of the
                  other ``clk`` registers at SS.
``4_hold``        SS and FF loaded, hold repaired at 15 ps without
                  ``-allow_setup_violations``, so setup at SS is in view.
                  Paths of ``axi_clk`` are left out of this session alone,
                  because its latency up to the gate mixes the corners.
``4_shift``       The clock gate's SE held at 0 in the session, so the
                  ``axi_clk`` registers are timed and repaired through the
                  open gate before routing. Margin 15 ps, as in ``4_hold``.
``4_hold`` to     Constraints read again once wires are estimated,
``5_setup``       extracted or routed, so that the reference register is
                  chosen as sign-off chooses it.
================  ==========================================================

3. Clock Arrivals
=================

The following table gives the arrival of the port registers' clock
relative to the mean arrival of the ``clk`` registers, at the end of the
hold stages (``4_shift``, wires estimated). Before is the flow at
``ea6bccc`` (the top of run record Setup ECO), after is the flow of this
record. The last column is the final routed top of run record Setup ECO
on its extracted parasitics.

===============  ====  ==================  ==================  ==================
Registers        Cnt   SS before / after   FF before / after   Final before,
                       (ps)                (ps)                SS / FF (ps)
===============  ====  ==================  ==================  ==================
``det_ready``    611   +4 to +27 /         0 to +22 /          -4 to +36 /
                       -9 to +7            -25 to -13          -4 to +31
``pilot_data``   256   +3 to +25 /         0 to +22 /          -5 to +22 /
                       -7 to +2            -23 to -18          -4 to +28
``pilot_first``  60    +3 to +16 /         -2 to +11 /         +5 to +22 /
                       -4 to +8            -22 to -11          -4 to +14
``pilot_last``   4     +12 to +15 /        +10 to +11 /        +13 to +21 /
                       +4 to +5            -14 to -13          +10 to +13
``pilot_user``   30    +4 to +26 /         -2 to +21 /         +2 to +35 /
                       -9 to +7            -25 to -14          -5 to +30
``pilot_valid``  63    +3 to +16 /         -2 to +11 /         +5 to +22 /
                       -4 to +8            -22 to -11          -4 to +14
``pilot_ready``  1     +12 / +5            +11 / -14           +13 / +10
===============  ====  ==================  ==================  ==================

The branch is on time at SS and about 19 ps early at FF, since it is
mostly cells and scales further from SS to FF than the register tree,
whose trunk is long wire. Early at FF costs the input registers no hold.
A finer aim is not to be had at SS, where each delay buffer is 23 to 26 ps.

4. Judged at the Clock Tree and Global Route
============================================

Both flows were run from the same placed top (``3_place.odb`` of
``ea6bccc``) with the same tile views, and judged by one script in four
OpenSTA sessions (func and shift mode, SS and FF, one corner each), with
the constraints read after the wires were estimated and, in the shift
mode, the clock gate's SE held at 0. The following table gives the
results.

======================================  =============  =============  =============  =============
Figure                                  After hold,    After hold,    Global route,  Global route,
                                        before         after          before         after
======================================  =============  =============  =============  =============
Setup, func, SS (WNS / TNS, ps)         -22.5 / -2032  +8.6 / 0       +11.3 / 0      -0.9 / -0.9
Hold, func, SS (ps)                     +40.0          +25.2          +18.1          +28.2
Hold, func, FF (ps)                     +8.0           +14.4          -2.3           +0.7
Hold, shift, SS (ps)                    -35.4          +25.2          -39.7          +28.0
Hold, shift, FF (ps)                    -36.2          +14.5          -37.0          +0.7
Hold buffers                            4,438          3,296          4,440          3,296
Cells (with fill and taps)              49,090         48,019         49,322         48,242
SLVT cells                              362            382            805            590
======================================  =============  =============  =============  =============

Both hold stages now meet their own checks before routing in both modes,
with 26% fewer hold buffers, and the shift mode's hold behind the AXI
clock gate no longer waits for the routed repair. At global route the new
flow has 27% fewer SLVT cells. Its setup at SS is 12 ps thinner
(-0.9 ps on ``det_data[30]`` from ``det_ready``, against +11.3 ps), because
the port registers no longer sit 16 ps late, which had lent ``det_ready``
that much. The flow's own repair at global route reached -1.8 ps on the
same path. In the routed top of run record Setup ECO, setup at SS rose
from -7.1 ps at global route to +7.5 ps after detailed routing, on the
flow's own figures (its ``5_route`` report).

The change beats the current stages at global route on every figure but
setup at SS, which it misses by 0.9 ps there. It is kept. Detailed routing
and the post-route stages have not yet run on it, so whether ``5_fix``,
``5_clean`` and ``5_setup`` still have work is open, and the
top of this record is not signed off.

5. Attempts Not Kept
====================

- Moving each port register to the nearest leaf within 3 ps of the mean.
  950 of 1,101 registers moved, onto few leaves, whose load then clocked
  them from -49 to +359 ps.
- Lifting each late port leaf one level up the tree and delaying it back.
  The lifted leaves loaded their grandparents, and the port registers went
  from +3 to +27 ps to -6 to +39 ps.
- A second ``clock_tree_synthesis -clk_nets`` for the port registers after
  the register tree. It stopped with CTS-0065 (normalized LUT values out of
  range) in its characterization. One call that builds both trees serves.
- Climbing the port branch up the register tree, as the gated branch does.
  It reached the root buffer at the spine's centre, and the 200 um wire
  back left the branch on time at SS and 12 ps late at FF.
- One session with four scenes (func and shift, SS and FF) through
  OpenSTA's ``define_scene``, to repair hold in both modes with setup in
  view. OpenROAD crashed in ``ArrivalVisitor::enqueueRefPinInputDelays``
  on the port budgets' reference pins.

6. Judged after Detailed Routing
================================

Once the clean ``make signoff`` of 5b7fa84 had ended, the new top was
routed alone (``5_route``, 8 threads, 37 minutes, 0 router violations) and
judged by the same script on the extracted parasitics, beside the routed
top of the current stages (``5_route`` of ea6bccc). Two earlier attempts
beside the clean run were ended for memory (32 GB and 27 GB). The
following table gives the results.

======================================  ===============  ===============
Figure, after ``5_route``               Before           After
======================================  ===============  ===============
Setup, func, SS (WNS / TNS, ps)         +7.5 / 0         -2.7 / -13.3
Hold, func, SS (ps)                     +19.2            +1.2
Hold, func, FF (ps)                     -1.5             -0.6
Hold, shift, SS (ps)                    -31.1            +1.2
Hold, shift, FF (ps)                    -31.2            -1.0
Hold buffers                            4,440            3,296
SLVT cells                              805              590
======================================  ===============  ===============

On the current stages, ``5_fix`` mended -31.2 ps of shift-mode hold behind
the AXI clock gate by rerouting 6,317 nets in 69 minutes, and ``5_clean``
then rerouted 3,078 more in 33 minutes (run record Clean Sign-off). On the
new stages the worst hold is -1.0 ps and the worst setup -2.7 ps, so the
post-route stages have a few endpoints of work left. They are hold
on ``u_pilot_ingress.s1_broken`` and its neighbours at FF, and setup on the
``det_ready`` paths at SS, which the threshold swaps of ``5_eco`` and
``5_setup`` cover. Their runs on this database, and the question whether
``5_clean`` is still needed, are open.

After routing the port branch came later than estimated: at SS the
``det_ready`` registers are clocked 9 to 25 ps after the mean and the
``pilot_last`` registers 26 to 27 ps after it, at FF 15 to 3 ps before and
1 ps after it. The branch's routed wiring is slower than its estimate, and
a balance on global routes would aim it better.

7. Not Run
==========

When this record was first written, the post-route stages and sign-off
had not run on the new stages. Section 8 gives their results.

The scripts that made the figures of sections 3, 4 and 6 are not part of
the flow and were not committed.

8. Release Build
================

The clean ``make signoff`` of 7760822 (run record Release Sign-off) built
the top with these stages to GDS and signed it off at both levels. Its
top up to ``5_route`` is byte for byte the routed top of section 6. The
following table gives the figures that this record left open, beside the
top of the stages before (clean run of 5b7fa84).

=======================================  ==============  ==============
Figure, sign-off of the final top        Before          After
=======================================  ==============  ==============
Setup, func, SS                          +9.4 ps         +1.2 ps
Hold, func, FF                           +3.7 ps         +18.6 ps
Hold, shift, FF                          +3.7 ps         +13.8 ps
Hold at FF from ``pilot_last``           +3.7 ps         over +19.7 ps
Port skew, SS                            35.3 ps         23.3 ps
SLVT cells                               4.29%           2.49%
Cells added after routing                730             1,830
Nets routed again after routing          9,394           12,283
Build, synthesis to GDS                  220 min         137 min
=======================================  ==============  ==============

The post-route stages all ran, and run record Release Sign-off, section
4, gives what each changed. ``5_fix`` still buffers hold, at a margin
that is now 5 ps above the stages before routing and 15 ps above the
flow's error, and ``5_clean`` had nothing to do. Section 5 of that record
gives the port registers' clock arrivals on the final top: within 22 ps
of the mean at SS, and early at FF. The late branch read in section 6 is
not seen there, and the cause of the difference was not traced.
