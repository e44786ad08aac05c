=============================
Tile Port Budget Record
=============================

1. Budgets
==========

The eight copies of ``chest_tile`` share one constraint set, whose port
budgets count from the mean arrival of ``clk`` at the tile's flops
(Channel Estimator Specification, section 5.2). An input budget is the
latest arrival of data at the tile's pin, and an output budget is the
output delay that the top needs after the tile's pin. This record gives the
first flat run across both levels, the budgets set from it, and the flat
slack of each context.

2. First Flat Run
=================

``make -j2 flat-timing`` at 71baf09 timed the final top netlist with its
own extracted parasitics and the final tile netlist with the tile's
extracted parasitics on each of its eight copies, in one OpenSTA session for
each corner and mode. The following table gives the worst slack of each
context (paths into, out of and inside that tile) and of the top's own
paths, in picoseconds.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   -19.4     +42.0     +3,618.2  +42.0     -6.0      -6.0
``u_tile_1``   +6.4      +42.0     +3,571.3  +42.0     +12.0     +12.0
``u_tile_2``   +6.4      +42.0     +3,540.6  +42.0     +16.4     +16.4
``u_tile_3``   +6.4      +42.0     +3,479.0  +42.0     +18.5     +18.5
``u_tile_4``   -105.0    +42.0     +3,354.0  +42.0     +18.5     +18.5
``u_tile_5``   -113.8    +42.0     +3,345.2  +42.0     +4.2      +4.2
``u_tile_6``   -230.9    +42.0     +3,228.1  +42.0     +18.5     +18.5
``u_tile_7``   -166.8    +42.0     +3,292.2  +42.0     +18.5     +18.5
Top's own      -204.8    +18.2     +3,324.7  -27.4     -12.3     -28.1
=============  ========  ========  ========  ========  ========  ========

The misses of contexts 4 to 7 at SS in func are the scan inputs of the far
tiles (``scan_in`` into the first flop of a chain), which the func
constraints time at the core clock although the chains shift only in the
shift mode. The scan flop's setup arc from SI carries no condition, so the
case analysis on ``scan_en`` does not remove it. Context 0 misses on
``out_valid`` toward the collector. Paths wholly inside a tile read as they
do in the tile alone (+6.4 ps), and the top's own misses are those of its
routed database (run record Top Route and GDS). The single extraction rule
of the kit serves both corners.

3. Rebudget
===========

The flat run gives, for each context and port group, the latest arrival
at an input pin and the output delay that the top needs after an output
pin, both from that context's mean clock arrival at the tile's flops. The
new budgets take the worst of the eight contexts at SS for the maximum and
at SS or FF for the minimum, rounded out, so that each covers every context.
The following table gives the old and new budgets in picoseconds, with the
worst context.

==========================================  ========  ==============  ==========  ==========================
Tile ports                                  Old       Needed          New         Worst context
==========================================  ========  ==============  ==========  ==========================
``in_valid``, ``in_data``, ``in_user``      0 to 450  8.5 to 514.2    0 to 520    ``u_tile_0``
``out_ready`` (input)                       0 to 450  -60.0 to 292.3  -70 to 300  ``u_tile_5``, ``u_tile_0``
``cfg_*``                                   0 to 450  -29.9 to 550.6  -40 to 560  ``u_tile_5``, ``u_tile_6``
``rst_n``, ``test_mode``, ``scan_en``       0 to 450  46.9 to 447.0   0 to 460    ``u_tile_2``
``in_ready`` (output)                       0 to 500  192.6 to 608.4  0 to 610    ``u_tile_3``
``out_valid``, ``out_data``, ``out_floor``  0 to 500  34.8 to 726.4   0 to 700    ``u_tile_0``
``sts_*``                                   0 to 500  10.9 to 387.6   0 to 400    ``u_tile_7``
==========================================  ========  ==============  ==========  ==========================

The output budget of ``out_*`` is set below the 726.4 ps that context 0
needed, because the tile's own path from its clock to ``out_valid`` takes
about 204 ps and the two sides together missed by 19.4 ps. The budget of
700 ps leaves the tile 211 ps and asks the top to take 26 ps out of the
collector's ready path. The scan budgets of the shift mode (0 to 4,000 ps)
are unchanged, since every shift path met with more than 3.2 ns to spare.

``signoff run signoff/chest_tile.toml --only timing`` judged the routed
tile against the new budgets. Two items miss, both on the tile's side of
its ports:

::

   fail setup/func/SS: -0.048913 ns (at least 0), in_valid to u_link_receiver.beat[1]$_SDFFE_PN0P_/D; 122 of 15790 endpoints miss
   fail hold/func/FF: -0.014257 ns (at least 0), out_ready to u_link_transmitter.read_pointer[1]$_SDFFE_PN0P_/D; 18 of 15790 endpoints miss

The input group's budget is set by ``in_user[0]`` of context 0 (514.2 ps),
while ``in_valid`` drives the deepest logic behind the tile's input pins,
and the new minimum of ``out_ready`` (-70 ps) asks for more hold than the
tile was repaired to. The tile was closed against the old budgets, so it
must be closed again against these, which its flow does by reading the same
constraints.

4. Freeze
=========

From this record on, the tile's constraint set (``constraints/chest_tile_*.sdc``
and the port budgets of ``signoff/chest_tile.toml``) is frozen. Final flat
timing in every context must prove it, and a later change of a budget needs
a reason from a report, a review or a failing test.

5. Final Flat Run
=================

``make -j2 flat-timing`` timed the second pass (run record Second Pass):
the tile's final netlist and SPEF from its signed-off build, and the top's
final netlist and SPEF after the second run of its repair stage. In the func mode the script
first checks that every one of the 65,727 scan flops has SE at 0 by the
mode's case analysis and that the 16 lockup latches drive scan inputs
alone, and then leaves setup into scan inputs out, as the tile's hand-off
views do; ``make flat-refuses-free-scan``, with the ``scan_en`` case taken
out of the constraints, stops the run on the first check (run on the first
pass's netlists: ``FLAT TIMING FAIL: 65727 scan flops' SE not held at 0 in
the functional mode``). The following table gives the worst slack in
picoseconds. The run gave FLAT TIMING PASS.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   +10.5     +43.2     +3,607.4  +43.2     +18.5     +18.5
``u_tile_1``   +10.5     +43.3     +3,551.8  +43.3     +18.5     +18.5
``u_tile_2``   +10.5     +43.2     +3,524.9  +43.2     +18.5     +18.5
``u_tile_3``   +10.5     +41.5     +3,484.1  +41.5     +18.0     +18.0
``u_tile_4``   +10.5     +42.1     +3,353.7  +42.1     +18.5     +18.5
``u_tile_5``   +10.5     +41.5     +3,361.8  +41.5     +18.3     +18.3
``u_tile_6``   +10.5     +43.3     +3,244.6  +43.3     +18.5     +18.5
``u_tile_7``   +10.5     +43.3     +3,240.8  +43.3     +18.5     +18.5
Top's own      +24.9     +29.8     +3,504.4  +29.8     +7.4      +7.0
=============  ========  ========  ========  ========  ========  ========

Every context meets the frozen budgets at both corners and in both modes,
so the constraint set of section 4 stands. The same run on the top before
its repair stage gave the same figures for the eight contexts to within
1.2 ps and missed
only the top's own hold (-17.5 ps at SS in shift, -11.8 ps and -22.5 ps at
FF in func and shift), which the repair stage mended.

The third pass (run record Third Pass) rebuilt the top on a new grid, with
the tile unchanged. ``make -j2 flat-timing`` on its final netlists gave the
same eight tile contexts to the tenth of a picosecond in func setup and
hold (setup +10.5 ps at SS, hold +18.0 ps or more at FF), so the budgets
stand. The top's own paths missed setup at SS in the func mode by 26.4 ps,
from ``det_ready`` through three hold buffers of the shift-mode repairs,
and their hold at FF was +3.7 ps; the run gave FLAT TIMING FAIL, which
stands in ``signoff/pending`` (``flat_timing``).

The setup ECO on the third pass's routed top (run record Setup ECO)
swapped 467 cells on the ``det_ready`` paths to SLVT. ``make -j2
flat-timing`` on the new final netlists gave FLAT TIMING PASS in all four
runs: the eight tile contexts as before (setup +10.5 ps at SS, hold
+18.0 ps or more at FF), the top's own setup at SS +9.4 ps and hold at FF
+3.7 ps. The frozen budgets stand, proved in every context, and the
``flat_timing`` row has left ``signoff/pending``.

A clean ``make signoff`` of 5b7fa84 (run record Clean Sign-off) rebuilt
both levels byte for byte as the setup ECO's, and ``make -j2 flat-timing``
on that build gave FLAT TIMING PASS in all four runs. It is the final proof
of the frozen budgets, and the following table gives its worst slack in
picoseconds.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   +10.5     +43.2     +3,549.0  +43.2     +18.5     +18.5
``u_tile_1``   +10.5     +43.2     +3,563.4  +43.2     +18.5     +18.5
``u_tile_2``   +10.5     +43.2     +3,509.0  +43.2     +18.5     +18.5
``u_tile_3``   +10.5     +41.5     +3,465.4  +41.5     +18.0     +18.0
``u_tile_4``   +10.5     +42.1     +3,405.8  +42.1     +18.5     +18.5
``u_tile_5``   +10.5     +41.5     +3,297.6  +41.5     +18.3     +18.3
``u_tile_6``   +10.5     +43.3     +3,158.8  +43.3     +18.5     +18.5
``u_tile_7``   +10.5     +43.3     +3,168.5  +43.3     +18.5     +18.5
Top's own      +9.4      +40.5     +3,454.5  +40.5     +3.7      +3.7
=============  ========  ========  ========  ========  ========  ========

The release run (run record Release Sign-off) rebuilt the top from a clean
clone of 7760822 with its new clock tree and hold stages, the tile
unchanged, and ran ``make flat-timing`` within ``make signoff``. It gave
FLAT TIMING PASS in all four runs and is the final proof of the frozen
budgets. The following table gives its worst slack in picoseconds.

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

Every context meets the budgets. Against the run before, the tile
contexts keep their func setup and SS hold to within 0.2 ps, hold at FF in
``u_tile_2`` fell from +18.5 to +14.9 ps, and shift setup, with over 3 ns
to spare, moved by up to 127 ps. The top's own paths traded setup at SS
(+9.4 to +1.2 ps) for hold at FF (+3.7 to +13.9 ps), since the port
registers are no longer clocked late.

Release 1.1 (run record Release 1.1 Sign-off) rebuilt the top from a clean
clone of 771201a on the tile's corrected timing views, the tile's
netlist and parasitics unchanged, and ran ``make flat-timing`` within
``make signoff``. It gave FLAT TIMING PASS in all four runs and is now the
final proof of the frozen budgets. The following table gives its worst
slack in picoseconds.

=============  ========  ========  ========  ========  ========  ========
Context        SS func   SS func   SS shift  SS shift  FF func   FF shift
               setup     hold      setup     hold      hold      hold
=============  ========  ========  ========  ========  ========  ========
``u_tile_0``   +10.5     +43.1     +3,555.4  +43.1     +18.5     +18.5
``u_tile_1``   +10.5     +43.2     +3,516.4  +43.2     +18.5     +18.5
``u_tile_2``   +10.5     +43.2     +3,491.8  +43.2     +18.5     +18.5
``u_tile_3``   +10.5     +41.8     +3,447.8  +41.8     +18.2     +18.2
``u_tile_4``   +10.5     +42.0     +3,323.2  +42.0     +18.5     +18.5
``u_tile_5``   +10.5     +41.7     +3,253.4  +41.7     +18.4     +18.4
``u_tile_6``   +10.5     +43.1     +3,195.1  +43.1     +18.5     +18.5
``u_tile_7``   +10.5     +43.2     +2,973.8  +43.2     +18.5     +18.5
Top's own      +14.7     +15.7     +3,336.4  +15.7     +14.0     +12.6
=============  ========  ========  ========  ========  ========  ========

Every context meets the budgets. Against release 1.0, hold at FF in
``u_tile_2`` is back at +18.5 ps (+14.9 before), and the tile contexts'
func setup stays at +10.5 ps, since that path lies inside the tile. The
top's own setup at SS rose from +1.2 to +14.7 ps, its worst path now from
``u_control_registers.pending[46]`` to ``s_axi_rdata[14]``, and its hold
fell to +15.7 ps at SS and +12.6 ps at FF in the shift mode.
