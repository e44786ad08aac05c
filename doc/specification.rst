=================================
Channel Estimator Specification
=================================

1. Design
=========

1.1 Levels and Tiles
--------------------

The channel estimator ``chest_top`` takes the DMRS pilots of 64 receive
antennas from the receive FFT, forms least-squares estimates, denoises them
in the delay domain and hands them to the MIMO detector. It is built in ASAP7
at 1.0625 GHz (941 ps) in two levels. The top holds the front end, the
collector and the register file in a vertical spine. Eight copies of the
hardened partition ``chest_tile`` stand in four rows of two, either side of
the spine, and each copy serves eight antennas. Formats, registers and the
top's port timing are given in the Interface Datasheet.

Tile ``t`` serves the antennas ``a`` with ``a mod 8 = t``, so blocks sent in
antenna order visit the tiles in turn. Row 0 is at the south edge. West
copies are placed R0 and east copies MY, so both images present the same
south-to-north pin order to the spine. The one tile layout and its one
constraint set must hold in the eight contexts of the following table.

========  ===  ====  ===========  ==================  ======================
Instance  Row  Side  Orientation  Antennas            Link to the top
========  ===  ====  ===========  ==================  ======================
u_tile_0  0    West  R0           0, 8, ... 56        Direct
u_tile_1  0    East  MY           1, 9, ... 57        Direct
u_tile_2  1    West  R0           2, 10, ... 58       Direct
u_tile_3  1    East  MY           3, 11, ... 59       Direct
u_tile_4  2    West  R0           4, 12, ... 60       Through the station
u_tile_5  2    East  MY           5, 13, ... 61       Through the station
u_tile_6  3    West  R0           6, 14, ... 62       Through the station
u_tile_7  3    East  MY           7, 15, ... 63       Through the station
========  ===  ====  ===========  ==================  ======================

1.2 Top Data Flow
-----------------

The front end is a pipeline. ``pilot_ingress`` registers each beat and
frames every block to 128 beats (Interface Datasheet, section 3.3).
``gold_sequence`` computes ``c_init`` for the block and brings both LFSRs of
the Gold sequence to the block's first RE. The advance is ``1,600 + 2
first_re`` steps, at most 3,648, so it is made as at most twelve jumps by
fixed powers of two, one a cycle. With the ``c_init`` product and the load
this keeps the wait at a block start within 32 cycles. The generator then
steps 16 bits a cycle, two for each RE of the beat. ``cdm_separator``
combines each OCC pair into one estimate, so eight REs in give four
estimates out and the 128-bit link keeps pace with the 256-bit input beat
for beat.

``link_dispatch`` drives one shared 128-bit bus up the spine, with a valid
and a ready for each tile. Tiles 0 to 3 take the bus directly. Tiles 4 to 7
take it through ``spine_station``, a two-entry skid buffer in the channel
between rows 1 and 2. The tile receives only the local antenna and the error
flag (``in_user``). The top keeps the rest of the header in a three-entry
queue for each tile, filled at a block start and emptied when
``result_collector`` grants that tile's segment. A tile can hold two
segments that are not yet granted, and one more block can wait in its link,
so three entries cover the worst case. No block starts for a tile whose
queue is full.

``result_collector`` takes the eight output links back, those of tiles 4 to
7 again through the station, and grants them as in the Interface Datasheet,
section 4.2. It decides the grant from the valid one stage ahead, so an idle
collector adds no cycle, and packs two link beats into each ``det_data``
beat.

``control_registers`` serves AXI4-Lite on ``axi_clk``. Its ``cfg_*`` bus to
the tiles is static and is sampled by each tile at a segment start. The
``cfg_*`` and ``sts_*`` buses pass through registers in the station for
tiles 4 to 7, so no path runs the length of the spine in one cycle.

1.3 Tile Data Flow
------------------

A tile processes a segment of 512 estimates as follows. The arithmetic of
every step is given in the Interface Datasheet, section 5.3.

1. ``link_receiver`` writes the segment into a bank in natural order.
2. ``fft_engine`` windows the 32 edge samples in a short pass of 16 items
   through the butterfly multipliers, then runs the inverse DFT in place as
   nine decimation-in-frequency passes.
3. ``profile_unit`` takes the tap powers from the write-back of the last
   inverse pass, updates the antenna's delay power profile and sums the
   first floor in the same sweep.
4. ``tap_threshold`` runs up to three threshold passes, each a sweep of the
   profile followed by one division, and widens the kept taps in a 512-bit
   mask in tap order.
5. ``fft_engine`` zeroes the rejected taps on the first forward pass's
   reads, runs nine decimation-in-time passes and removes the window in a
   second short pass.
6. ``link_transmitter`` sends the bank in natural order as 128 beats.

``segment_control`` sequences the steps and keeps a state for each bank
(free, loading, loaded, processing, done, draining). The engine takes a
loaded bank at once, and the transmitter drains a done bank as soon as the
collector grants it, so a lone segment never waits for the next. The
receiver loads a free bank, or a draining bank behind the transmitter's read
address. The mask and the tap power are applied inside the engine's passes
at lane rate, and the window and unwindow use its multipliers, so
``LANES = 2`` sets the width of every datapath that scales.

2. Memories
===========

2.1 Macros
----------

Each tile holds the eight macros of the following table, 64 in the design.
No RTL outside a wrapper names a macro.

======================  ========  ============  ===============  ==============
Macro                   Per tile  Size (um)     Wrapper          Use
======================  ========  ============  ===============  ==============
``fakeregfile_128x64``  4         8.36 x 33.6   ``buffer_ram``   Working buffer
``fakeram_256x64``      4         16.72 x 42.0  ``profile_ram``  Delay profile
======================  ========  ============  ===============  ==============

The kit's views of both macros are typical only, so they are derated by 10%
in timing. Their clock-to-output is 218 ps, and their inputs need 50 ps of
setup and 50 ps of hold. The kit ships no usable simulation model for
``fakeregfile_128x64``, so the project's own model takes its ports from the
LEF. Figures that rest on these views are estimates.

2.2 Working Buffer
------------------

The working buffer has two banks of two two-port macros. A word holds two
samples, sample ``n`` with ``n[0] = 0`` in bits 31 to 0 and its neighbour
``n ^ 1`` in bits 63 to 32, each with the in-phase part in the low half.
Sample ``n`` of a segment is stored in macro ``parity(n[8:1])`` of its bank
at word ``n[8:2]``.

Four consecutive samples then lie at one word address in both macros, so the
receiver and transmitter move one link beat a cycle. For a butterfly of span
``s``, samples ``n`` and ``n + s`` differ in bit ``log2(s)`` alone. For
``s = 1`` they share a word, and for larger spans they lie in different
macros. Either way one read and one write in each macro serve two
butterflies a cycle.

2.3 Delay Profile
-----------------

After the inverse DFT, tap ``q`` is held at sample ``bitrev9(q)``, and a
sweep reads the bank in storage order, four samples a cycle. Sweep word
``w`` (0 to 127) of local antenna ``k`` (``a >> 3``) therefore holds the taps
``bitrev9(4w + j)`` in lane ``j`` (bits ``16j+15`` to ``16j``). It is stored
in macro ``w mod 4`` at address ``32k + (w >> 2)``, which fills the four
256-word macros exactly for eight antennas.

Consecutive sweep words fall in consecutive macros, so each single-port
macro sees one read and one write every four cycles. The write-back of a
word follows its read by nine cycles. The distance must be odd to avoid
meeting a read in the same macro. ``profile_ram`` asserts that no macro is read and written in
one cycle.

3. Clocks, Modes and Resets
===========================

3.1 Clocks
----------

The design has one clock source and no asynchronous crossing. The following
table lists the clocks.

============  =================================  ========  =====
Clock         Source                             Period    Mode
============  =================================  ========  =====
``clk``       Port ``clk``                       941 ps    func
``axi_clk``   Clock gate in ``clock_divider``    1,882 ps  func
``scan_clk``  Port ``clk``                       8.0 ns    shift
============  =================================  ========  =====

``axi_clk`` rises on every other rising edge of ``clk``, chosen by the chip's
clock controller through ``axi_clk_en``. The divider holds no state and has
no reset. Paths between ``clk`` and ``axi_clk`` are timed at one ``clk``
period without a multicycle exception, because an ``axi_clk`` edge can
follow a ``clk`` edge by one period. The clock gate sits at the root of the
``clk`` tree (Interface Datasheet, section 2.2). Uncertainty is 30 ps for
setup and 10 ps for hold. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF (0.77 V, 0 C).

3.2 Modes
---------

The func mode holds ``test_mode`` and ``scan_en`` at 0 by case analysis in
its constraints. The shift mode holds both at 1 and carries ``scan_clk`` on
port ``clk``. ``test_mode`` drives the
test enable of every clock gate, so in the shift mode every flop, those
behind ``axi_clk`` included, shifts on ``scan_clk``.

The design has 17 clock gates, listed in the following table. In the func
mode a gated branch passes no rising edge of ``clk`` whose enable was low
in the low phase before it.

======================================  ======  ==============================
Gate                                    Count   Enable
======================================  ======  ==============================
``clock_divider.u_clock_gate``          1       ``axi_clk_en``
``fft_engine.u_clock_gate``             8       The engine is busy
``tap_threshold.u_mask_gate``           8       Mask fill, widening or a row
                                                write
======================================  ======  ==============================

The registers behind a tile's gates are used only under valid bits or
conditions kept on the free-running ``clk``, so a gate that stays open costs
power but changes no port of the tile in any run of the testbench.

3.3 Resets
----------

Both resets are synchronous and active low, because no ASAP7 scan flop has
an asynchronous reset. ``rst_n`` is registered at the port, again in the
station for rows 2 and 3, and at each tile's input, so the farthest flop
clears at most four cycles after the port. ``s_axi_aresetn`` drives the
synchronous reset of every AXI4-Lite register without a register of its
own. The effect of each reset alone and the minimum lengths are given in
the Interface Datasheet, sections 7.1 and 7.2.

The four pipeline stages of ``rst_n`` need four cycles, and 16 leave four
times that. ``s_axi_aresetn`` needs two ``axi_clk`` edges to
clear the AXI4-Lite registers and the one-deep channel buffers, and 16
``axi_clk`` cycles leave eight times that. A tile leaves reset at most three cycles after
the front end, while the first beat after a release takes at least five
cycles to reach it, and ``in_ready`` is low in reset.

3.4 Clock Trees
---------------

Each level's tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires
estimated on M5, and every register at both levels is meant to see one mean
arrival of ``clk``, to which the port budgets of both levels are referred.

The tile's tree is one balanced tree for its registers and the two clock
gates' branches. The memories' clock pins are taken off before the tree is
built and each is hung on the register tree through a buffer of its own at
the pin, because the tree builder would otherwise clock the memories on a
macro tree ahead of the registers. The tile's slow view gives clock tree
paths of 236.4 to 288.2 ps at SS, so its registers follow its clock pin by
262.3 ps on average.

The top builds its register tree with the tiles' clock pins taken off. The
tiles get a trunk of their own from the clock port, which climbs the
spine's centre line with a repeater every 80 um, and a row buffer beside
each pair of tiles drives both clock pins. Delay buffers ahead of the row
buffers bring the four rows within 10 ps of the farthest, and delay buffers
at the root of the register tree then match the spine registers to the
tiles' registers (tile pin arrival plus the tile's insertion delay). The
AXI clock gate is moved up the register tree until its branch is early,
and delay buffers bring it back if needed. The balancing reads arrivals with
the slow corner alone, because a session with both corners gives
``axi_clk`` the other corner's latency up to its clock gate. The following
table gives the figures of the final top at SS, from the clock tree stage's
log.

=======================================  =====================
Figure                                   Value at SS
=======================================  =====================
Trunk repeaters, row buffers             7, 4
Delay buffers ahead of rows 0 to 3       12, 8, 4, 0
Tile clock pins, rows 0 to 3             447.4 to 456.4 ps
Tile insertion delay (slow view)         263.6 ps
Delay buffers at the register tree root  14
Spine registers, mean                    721.9 ps
Tile registers, mean                     711.7 ps
AXI clock gate moved up                  4 levels, 1 delay buffer
``clk`` and ``axi_clk`` registers        728.0 ps, 743.0 ps
Leaves hung on a nearer branch buffer    0
=======================================  =====================

These are the second pass's figures (run record Second Pass). A leaf whose
branch buffer stands more than 100 um away is hung on the nearest branch
buffer of its level: in the first pass the tree builder had put a leaf of
15 pilot registers 330 um from its branch, 88 ps after the mean arrival.

The far row is about 450 ps from the port because of the ASAP7 wire resistance,
so the register tree, whose registers were 493 ps from the port on their
own in a trial run, is delayed to match.
The paths between a tile and the spine share only the clock port, and the
5% on-chip variation on both clock paths of such a path costs about 75 ps of
setup and hold at SS. A tap for each row from the register tree, which
would share most of the tree, was tried and found no tree buffer near
rows 2 and 3 early enough.

4. Segment Time and Latency
===========================

4.1 Segment Time
----------------

A bank serves four samples a cycle each way, which is two radix-2
butterflies, so ``LANES = 2`` and a pass issues its 128 items in 128 cycles.
The read-to-write-back latency of the engine is nine cycles, and a pass
waits for the last write of the one before, so a pass takes 137 cycles. The
edge passes issue 16 items and take 25 cycles.

``profile_unit`` reaches its final mask at most 505 cycles after the last
tap power beat. A threshold pass takes 162 cycles (a 128-cycle sweep, a
21-cycle division and 13 cycles of pipeline), and the last profile writes,
the widening and the mask take 19. A flagged segment, or one with
``passes = 0``, takes the 19 alone. The floor is the mean of values below
``2^42``, so the divider retires two quotient bits a cycle.

The following table compares the segment time of the plan with the design
as built, for three threshold passes.

======================================  ==========================  ============================
Step                                    Planned                     Built
======================================  ==========================  ============================
Window                                  0, in the first pass        16 + 9 = 25
Inverse DFT                             9 x (128 + 8) = 1,224       9 x (128 + 9) = 1,233
Tap power, profile, first floor         128 + 8 = 136               0, in the last inverse pass
Threshold passes                        3 x (128 + 8 + 16) = 456    3 x (128 + 21 + 13) = 486
Widening, final mask, bank handover     40                          19
Forward DFT                             9 x (128 + 8) = 1,224       9 x (128 + 9) = 1,233
Unwindow                                0, in the last pass         16 + 9 = 25
Total                                   3,080                       At most 3,021
======================================  ==========================  ============================

The limit is 3,300 cycles, as measured by the testbench (``FIGURE
segment_cycles``) in its workload run. The following table gives the
measured figures.

======================================  ============  ======  ========
Case                                    Source        Limit   Measured
======================================  ============  ======  ========
Segment time, three threshold passes    Workload run  3,300   3,004
Flagged segment                         Tile harness          2,497
======================================  ============  ======  ========

Each extra register between a buffer read and its write-back costs 20
cycles (one in each of the 20 passes), so the 296 cycles left below the
limit pay for 14.

On a 100 MHz carrier at 30 kHz (Interface Datasheet, section 3.2), four
layers take two blocks for each port, or eight for each antenna and DMRS
symbol. A tile then processes 64 segments a symbol, 211,200 cycles at the
limit and 192,300 at the measured time, which is 40% and 36% of the
531,250-cycle slot.

4.2 Latency
-----------

Latency counts from a beat's transfer at the pilot port, or from the capture
of a link beat in the tile's output register. The following table gives the
register stages for tiles 4 to 7. Tiles 0 to 3 skip the station and take one
stage less in each direction.

=====  ========================  ============================
Stage  Input path                Output path
=====  ========================  ============================
0                                Tile output register
1      Pilot input register      Spine station
2      Descrambler               Collector input register
3      CDM separator             Collector packing register
4      Dispatch register         ``det_*`` output register
5      Spine station
6      Tile input register
=====  ========================  ============================

The input path uses all six cycles of its limit, so no register can be
added to it. On the output path the one cycle left below the limit of five
covers the wait for the second link beat of each ``det_data`` beat.

The following table gives the worst figures measured by the latency script
(``make latency``) on the cases ``small`` and ``lone``, without contention.

==========================================  ========  =======  ========
Measure                                     Tiles     Limit    Measured
==========================================  ========  =======  ========
Pilot transfer to tile input register       0 to 3    5        5
Pilot transfer to tile input register       4 to 7    6        6
Tile output register to ``det_valid``       0 to 3    5        4
Tile output register to ``det_valid``       4 to 7    5        5
Block-start wait                            All       32       18
==========================================  ========  =======  ========

5. Tile Port Budgets
====================

5.1 Spine Wire
--------------

The budgets are written once for all eight contexts and must cover the
longest spine wire. The rows are 173.9 um tall at a pitch of 178.2 um, the
station stands in the channel between rows 1 and 2 (355 um from the south
edge), and the dispatch and collector registers stand about 40 um from the
south edge. On the tile edge ``out_*`` takes the southern 76 um and ``in_*``
the northern 70 um (section 6.3), and each route also crosses about 35 um
of the spine. The longest routes are then 390 um between the station and the
``in_*`` pins of tiles 6 and 7, and 345 um between the dispatch register and
the ``in_*`` pins of tiles 2 and 3. The ``out_*`` routes are shorter, at
295 um from tiles 6 and 7 to the station and 250 um from tiles 2 and 3 to
the collector.

Repeated wire at SS is estimated at about 55 ps per 100 um on M5 and 45 ps
on M7. The estimate uses the flow's layer values (19.3 and 12.5 ohm/um,
0.172 and 0.147 fF/um) and BUFx12f repeaters about 150 um apart. A figure of
50 ps per 100 um is used below.

5.2 Budgets
-----------

Budgets count from the mean arrival of ``clk`` at the tile's registers, as
in the Interface Datasheet, section 2.2. The following table gives the
estimated top side of the worst path in each direction, in picoseconds at
SS. The input path runs from the station to ``in_data`` of tile 7. The
output path runs from ``in_ready`` of tile 3 to the dispatch register, whose
ready logic is deeper than the station's.

==============================  =====  ======
Item                            Input  Output
==============================  =====  ======
Clock arrival against the mean  50     50
Register clock to output        100
Spine wire                      195    175
Fanout to four tiles            25
Ready select and enable tree           120
Setup                                  30
Total                           370    375
Budget                          450    500
Spare                           80     125
==============================  =====  ======

The 5% derate adds about 20 ps to either path, within the spare. The tile
side keeps ``941 - 450 - 30 = 461`` ps from an input pin to its first
register and ``941 - 500 - 30 = 411`` ps from the clock to an output pin.
Each end is a port register next to the pin and needs about 150 ps. The
following table gives the budgets, which hold for all eight contexts.

=============================  =====  ====  ========  ================
Tile ports                     Mode   Min   Initial   Frozen
=============================  =====  ====  ========  ================
Inputs other than ``clk``      func   0 ps  450 ps    -70 to 560 ps
Outputs                        func   0 ps  500 ps    0 to 700 ps
``scan_in``, ``scan_out``      shift  0 ps  4,000 ps  0 to 4,000 ps
=============================  =====  ====  ========  ================

The input figure is an arrival. It is derived for ``in_valid``, ``in_data``,
``in_user``, ``out_ready`` and ``cfg_*``, and ``rst_n``, ``scan_en``,
``test_mode`` and ``scan_in`` take it as well. The output figure is an
output delay, derived for ``out_*``, ``in_ready`` and ``sts_*`` and applied
to ``scan_out`` too. The budgets were revised once from the first flat run
with extracted parasitics across both levels, by port group, and are
frozen. The Tile Port Budget Record gives the old and new figure of each
group, the contexts that set them and the flat slack of every context.

6. Floorplan
============

6.1 Tile Outline
----------------

Utilization counts standard cells and macros over the core. The macros take
``4 x 8.36 x 33.6 + 4 x 16.72 x 42.0 = 1,124 + 2,809 = 3,933`` um2, and the
synthesis of section 9 gives 6,505 um2 of cells. At 54% the core is
``(6,505 + 3,933) / 0.54 = 19,330`` um2, with a height of 1.5 times the
width. The floorplan script rounds the width and height to its sites and
rows, so the core is 114.048 by 171.180 um (53.9%) and the die, with 1.08 um
on each side, 116.208 by 173.340 um. The first synthesis gave a core of
114.480 by 171.720 um, and the plan's 95 by 143 um rested on an estimate of
3,400 um2 of cells. Scan flops, tie cells and taps raise the utilization
above 54% at the floorplan. The outline is fixed at RTL freeze, and the
floorplan script holds it whatever the area of a later netlist.

6.2 Tile Macros
---------------

The engine fills the middle of the tile. The working-buffer macros stand in
two stacks of two, the west stack placed MY and the east stack R0, so that
the pins of both face the 37.9 um band between them in which the engine is
placed. It moves 256 bits a cycle to and from them. East of the buffer a
band of about 18.9 um holds the interface logic along the pin edge.

The profile macros stand at the west edge beside ``profile_unit`` and
``tap_threshold`` in two columns of two, because their traffic is one word a
cycle at most. The west column is placed MY, flush with the core edge, and
the east column R0, so that their pins face a 6.48 um channel. A soft
blockage keeps that channel free of logic and leaves its rows to hold and
repair buffers at the pins. Every macro has a halo of 1.08 um, and each
stack is centred on the core's height with 0.96 um between its macros.

The macros' pins lie every 0.144 um from 0.06 um above their origin, and
the M4 tracks every 0.048 um from 0.012 um above the die's origin. Every
macro is therefore snapped to 0.048 um from the die's origin, not from the
core's, so that its pins lie on the M4 tracks. The route stage stops with
``FLW-0024`` when a macro pin is off its tracks.

6.3 Tile Pins and Layers
------------------------

The 326 signal pins (Interface Datasheet, section 8.1) lie on the
spine-facing edge (east for R0), one every 0.525 um, alternately on M4 and
M6, so each layer carries one pin every 1.05 um. From south to north they
are ``out_*``, ``sts_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_*``,
``cfg_*`` and ``in_*``, and every bus ascends northward in the spine's bit
order. Pins keep one track clear of the M6 supply straps.

Tile signals route on M2 to M6 and clocks on M4 to M6. M1 carries the cell
pins and rails only. The top routes signals on M2 to M7, and M8 and M9
carry power.

6.4 Die and Spine
-----------------

The die is ``2 x 116.208 + 70.2 + 2 x 1.08 = 304.776`` um wide. Its height
of 709.560 um holds four rows of tiles (``4 x 173.340`` um), three plain
channels of 4.32 um (at most 10 um is allowed), the snap of each row to
0.192 um that puts the tiles' pins on the top's tracks, and 1.08 um at
each edge. The core is 302.616 by 707.400 um.

The spine is 70.2 um wide. This is the first estimate, to be set from the
first global route of the top. M5 and M7 give ``1/0.048 + 1/0.064 = 36.5``
vertical tracks per um, or 2,560 tracks in 70.2 um. The port lists give
about 1,150 signals crossing the north edge of row 0 (six output links of
145 bits, the shared input bus, ``cfg_*`` and ``sts_*``), and about 1,500
are allowed for with the top's own routing, which is 59% of the tracks. The
716 top ports (Interface Datasheet, section 2.1) at two tracks each take
56% of the tracks at the south edge, and all of them lie on the spine's
share of that edge.

The top's cells take 4,143 um2 at first synthesis, which at 54% fills about
110 um of the spine's length. The front end, collector and register file
sit at its south end, and the station in a fence across the channel between
rows 1 and 2.

7. Power
========

7.1 Grid
--------

The tile grid has M1 and M2 rails, M5 straps at a pitch of 2.7 um and M6
straps at a pitch of 5.4 um across cells and macros, and its supply pins on
M6. The macros' M4 supply bars are tied to the straps above them. The M5
pitch was halved after the first full pass, in which the rows beside the
memories, fed from one side only, dropped 1.001% against the tile's share
of 1%. The top grid is a mesh on M8 and M9 over the whole die, with straps
of 1.6 um for each supply at a pitch of 5.4 um, joined to the tiles' M6
through M7 straps of 0.544 um at a pitch of 2.16 um over each tile, with a
VDD strap 0.54 um west and a VSS strap 0.54 um east of the tile's centre
line, and kept 4.4 um from the tile's edges. Over the spine the M7 pairs
stand at a pitch of 10.8 um, about 2 um from each column's pin edge, so
that no strap and no end of the spine's M6 straps lies beside the tiles'
pins. The top's own cells in the spine have rails and straps like the
tile's, with M5 at 5.4 um. The mesh is fed from bump sites on M9.
Section 7.3 gives the reason for the pitches of M7, M8 and M9.

7.2 IR Drop and Bump Pitch
--------------------------

The 3% static drop allowed on each rail is shared as 1% in the tile and 2%
at the top, because their drops add. At 0.7 V the top's share is 14 mV, of
which 10 mV is given to the mesh and 4 mV to the M7 straps and vias. The
figures below are estimates from the cell counts of section 9, to be
replaced by the workload's power.

====================================  ======================================
Quantity                              Estimate
====================================  ======================================
Macro power                           32 x 2.5 + 32 x 2.0 = 144 mW
Cell power, clock included            449,000 x 0.6 uW = 269 mW
Total current at 0.7 V                0.59 A
Mean current density                  0.59 A / 217,000 um2 = 2.7 uA/um2
Peak density over the macros          1.5 x mean = 4.1 uA/um2
Mesh sheet resistance                 0.4 ohm/sq x 21.6 / 1.6 = 5.4 ohm/sq
====================================  ======================================

The sheet resistance of M8 and M9 is taken as 0.4 ohm/sq, since the kit
states none. A square array of feeds at pitch ``p`` on a mesh of sheet
resistance ``R`` drops about ``0.5 J p^2 R`` at current density ``J``. For
10 mV this gives ``p = sqrt(0.010 / (0.5 x 4.1e-6 x 5.4)) = 30`` um, so the
bump sites of each supply stand at a pitch of 30 um, offset by half a pitch
from those of the other. That is about 240 sites for each supply, at about
2.5 mA each.

Sign-off feeds the top's supplies at these sites rather than over the whole
of its M9 pins. They stand every 30 um along every fourth M9 strap of each
supply, so that the bump columns stand 21.6 um apart, with the VSS sites
15 um from the VDD sites: 336 for VDD and 322 for VSS. ``scripts/gen_bump_sources.tcl`` writes them from the
routed top into ``signoff/chest_top_bumps.toml``, which the top's sign-off
configuration includes.

7.3 Tile Current and the Top Grid
---------------------------------

Sign-off gives each tile its own run's power (78.8 mW, 112 mA for each
supply) and feeds it into the top's grid at the centre of each of the
tile's M6 supply pins. These pins lie across the whole tile, so the
current of a tile enters the top along the tile's vertical centre line
rather than over its area. With M8 and M9 at a pitch of 21.6 um and M7 at
10.8 um, the second pass dropped 30.8 mV (4.40%) there, against the top's
share of 14 mV, while the spine dropped at most 8.2 mV.

A study on the routed top of the second pass, with sign-off's resistances,
powers and bump sites (run record Top Grid Study), found the drop spread
over the whole path from that line to the bumps: the tile's M6 pins, the
M7 straps, and the M8 and M9 mesh. Denser M7 alone or a denser mesh alone
left 22 to 26 mV; M7 at 2.16 um with M8 and M9 at 10.8 um left 15.7 mV,
and with M8 and M9 at 5.4 um 9.7 mV (1.39%). The grid of section 7.1 is
that last one. M8 and M9 carry no signal, and their straps keep within the
kit's largest width (2 um) and its spacing for long edges (1 um). The bump
sites are unchanged. On the rebuilt top (run record Third Pass) the study
script read 7.6 mV (1.09%) on VDD and 8.7 mV (1.25%) on VSS.

8. Scan
=======

Every flop is replaced by a scan flop (``SDFHx1``) at the floorplan stage,
and the chains are stitched by location after global placement. The scan
flop has only an inverted output, so every chain inverts at each flop.

Each tile has four chains of equal length (1,897 flops each). The flops
are dealt to the chains in four bands of equal count from south to north,
the band nearest each chain's pins going to that chain, and each band is
walked from the pin edge in columns 2.16 um wide. Top chain ``i`` enters at
``scan_in[i]``, runs through the four chains of tile ``i`` in order, and
then through a lockup latch into a band of the spine's ``clk`` flops, a
second lockup latch and one eighth of the ``axi_clk`` flops, to
``scan_out[i]``. The lockup latches (``DLLx1_ASAP7_75t_L``, open while the
clock is low) stand where the chain leaves the tile's clock tree for the
spine's, and where it passes from the free branch of the spine's tree to the
gated one. Each latch is placed beside the flop that it feeds, so that the
long wire from the tile or the band before it has a whole cycle, and the
short one after it the half cycle that the latch leaves. Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``clock_gate`` with
``test_mode`` on the test enable.

The flow times the chains with the functional paths, so that hold repair
covers both modes at once. It therefore frees ``scan_en`` from the func
mode's case analysis and leaves out its setup paths to the flops, because
``scan_en`` changes only between shift and capture at the 125 MHz test
clock. A separate stage repairs hold in the shift mode, which clocks the
``axi_clk`` flops through the open clock gate. Sign-off times the chains in
the shift mode, and in the func mode it also times every path into a scan
input at the core clock, since the scan flop's SI setup arc has no
condition; the top's lockup latches stand beside the flops they feed so
that those paths meet it. The tile's hand-off views leave setup into its
scan inputs out, and flat timing leaves setup into scan inputs out of the
func mode only after it has found every scan flop's SE held at 0 by the
mode's case analysis.

The scan shift simulation (``make scan-shift``) shifts a random stream
through every chain of a final netlist and finds each chain's length. On
the final netlists the tile's four chains hold all 7,588 scan flops, and
the top's eight chains (8,215 to 8,217 flops) all 65,727 of the top and its
tiles.

9. Sizes
========

The plan estimated 26,000 cells for each tile and 12,000 at the top,
220,000 in all. The first synthesis (``flow/synth.tcl`` at SS, ideal
clocks) gave the counts of the following table. A count off the estimate
corrects the planned size and the outline, not ``LANES``.

==============  ======  ========  =======  ========  =====  =====  =====  =========
Level           Copies  Estimate  Planned  Measured  Flops  LVT    SLVT   Setup
==============  ======  ========  =======  ========  =====  =====  =====  =========
``chest_tile``  8       26,000    52,000   51,648    7,677  23.0%  0%     +134.8 ps
``chest_top``   1       12,000    33,000   32,687    4,742  21.9%  0%     +20.4 ps
Placed                  220,000   449,000  445,871
==============  ======  ========  =======  ========  =====  =====  =====  =========

The remaining cells of each level are RVT. SLVT cells are held to at most
25% of the cells of each level. The top's setup figure is from the run in
which its tiles stood as black boxes. Since register arrays are mapped to
flops ahead of Yosys's own memory passes (run record Register Arrays and the
RTL Check), the tile synthesizes to 51,193 cells with 7,588 flops and the
top to 31,636 cells with 5,023 flops (release run).

The tile is twice the estimate because of its two butterflies with
hand-built Booth arrays, the floating-point profile update and threshold
datapaths and the 512-flop mask. The top grew with the per-tile tag store
(a three-entry header queue for each tile), the 8:1 link multiplexer and the
skid buffers of the collector and the station, and the multipliers of the
CDM separator.

The sign-off limits hold 52,000 cells for the tile and 24,000 for the top.
Sign-off's size check accepts a count within a ratio of 1.5 of the limit, so
the top's count passes against a bound of 36,000.

10. Timing Closure
==================

The following table gives the timing of each level so far, at SS for setup
unless stated otherwise.

=================================  ===========  ===========  ======================
Database                           Setup        Hold at FF   Parasitics
=================================  ===========  ===========  ======================
Tile, synthesized                  +119.5 ps                 None, ideal clocks
Tile, placed                       +37.9 ps                  Placement estimate
Tile, routed, old budgets          +6.4 ps      +18.5 ps     Sign-off's extraction
Tile, routed, frozen budgets       -48.9 ps     -14.3 ps     Sign-off's extraction
Tile, second pass, frozen budgets  +2.6 ps      +16.5 ps     Sign-off's extraction
Top, placed                        -42.4 ps                  Placement estimate
Top, routed                        -204.8 ps    -12.3 ps     Sign-off's extraction
Flat, worst context                -230.9 ps    -6.0 ps      Both levels extracted
Top, second pass, routed           0.0 ps       -11.8 ps     Sign-off's extraction
Top, routed, shift mode                         -22.6 ps     Sign-off's extraction
Top, after the repair stage        met          met          Sign-off's extraction
Flat, second pass, contexts        +10.5 ps     +18.0 ps     Both levels extracted
Top, release build                 +1.2 ps      +13.8 ps     Sign-off's extraction
Flat, release build, contexts      +10.5 ps     +14.9 ps     Both levels extracted
Top, release 1.1                   0.0 ps       +12.7 ps     Sign-off's extraction
Flat, release 1.1, contexts        +10.5 ps     +18.2 ps     Both levels extracted
=================================  ===========  ===========  ======================

The routed tile met its first budgets in sign-off's whole run (run record
Tile Whole Sign-off Run). The first flat run across both levels set the
frozen budgets (Tile Port Budget Record), and in the second pass the tile
was rebuilt against them and signed off (run record Second Pass). In the
first pass the top's worst setup paths ran from lockup latches into scan
inputs, which the func constraints time at the core clock although they
only shift; with each latch beside the flop it feeds, the second pass met
setup at every corner. The routed top then missed hold in the shift
mode on the AXI4-Lite inputs, whose flops the flow's shift-mode repair had
not timed (an ASAP7 clock gate with SE held at 1 passes no edge in
OpenSTA), and at FF on ``pilot_last``; a repair stage on the routed
database mended both, and sign-off then met setup and hold at every corner
in both modes. The flat run of the second pass meets the frozen budgets in
every context and the top's own paths. The release build puts the top's
port registers on a clock branch of their own at the mean arrival and
repairs hold before routing in both modes (run records Top Port Clock and
Release Sign-off). Its hold at FF rose to +13.8 ps, and setup at SS, no
longer helped by late port registers, is +1.2 ps. Release 1.1 rebuilt the
top on the tile's corrected timing views (run record Release 1.1
Sign-off, 771201a): sign-off's setup at SS is 0.0 ps, where a scan lockup
latch borrows, the worst flop path +14.7 ps in flat timing, and hold at
FF +12.7 ps in the shift mode.

11. Verification
================

The self-checking top-level testbench checks ``chest_top`` against the
bit-exact model, and its workload run measures the segment time (section
4.1). The tile is tested in place by that testbench, all eight copies,
because its behaviour at its ports is defined by the segments that the top
sends and collects, and the model's expected outputs are at the top's
ports. The tile's own harness is used for measurements only and is not part
of the deliverable.

The following table gives sign-off's coverage and mutant figures for the
RTL of a87b1c7 on the testbench of 3359ef8, from runs of the top and of the
tile (run record Clear Window and Block Restart).

=========================================  ==========  ==========  ==========
Measure                                    Top run     Tile run    Bar
=========================================  ==========  ==========  ==========
Line coverage                              99.71%      99.75%      90%
Branch coverage                            99.49%      99.36%      90%
Mutants caught, all modules                27 of 30    28 of 30    26 of 30
Mutants caught, control logic              20 of 20    19 of 20    14 of 20
=========================================  ==========  ==========  ==========

The drain-rate check of the testbench catches the mutant that inverts a bit
of the transmitter's queue count, which had survived the top run because it
only slows a drain. The run ``clear`` writes a profile clear while its
antenna's segment is in its threshold passes, and catches the inverted
valid in the end-of-update test of ``profile_unit`` (tile). That mutant
sets the antenna's valid flag again at the end of each later sweep and
pass, so the clear is undone and the next segment averages with the old
profile. Three mutants survive in each run, a clock gate's test pin in
both, for the reasons given below.

- The saturation constant of the last inverse pass's half difference (top)
  is never reached, because that pass's inputs are sums that the window
  keeps below full scale.
- A lost reset of the mask write enable (top) adds one row write in the
  first reset cycle, which every later segment overwrites.
- A clock gate's test pin held high (top and tile) leaves the gated clock
  running. The registers behind the gate are used only under conditions on
  the free-running clock (section 3.2), so no run shows it at a port. The
  testbench sees only the ports, and sign-off simulates its mutants as a
  flattened netlist with no gate left to observe. The clock gate check of
  the latency script (Own Checks, section 2) observes every gate and stops
  on this fault.
- The refill bit of a bank stuck at 0 in the receiver's choice of bank
  (tile) lets a draining bank that is being refilled count as open. The bit
  is set only while the receiver loads a block into that bank, and the
  receiver chooses its next bank only after that block's last beat, when
  the drain has released the bank and cleared the bit, so by the RTL no
  input shows it.
- The flag term stuck at 1 in the choice of an averaged update
  (``use_next`` in ``profile_unit``, tile) lets a flagged segment read the
  profile and run the update arithmetic. A flagged segment writes no
  profile, keeps every tap and reports a floor of 0 (Interface Datasheet,
  section 5.3), so by the RTL no output shows it. This is read from the
  RTL and not proved.

Five cases check when a profile clear is taken (Interface Datasheet,
sections 6.3 and 7.2) and when a block that cut the one before short may
start (sections 3.3 and 3.4). The following table lists them. The bounds
that they apply are derived in the Channel Estimator Testbench, section 2.

================  ==============  ===========================================
Case              Runs            Content
================  ==============  ===========================================
clear_transforms  clear           Clears written 64, 300 and 1,057 cycles
                                  after the marked block's last beat, while
                                  the segment is in its window pass and
                                  inverse DFT. Each must be taken within 64
                                  cycles, ahead of the update, and the
                                  segment must be a plain write of its tap
                                  powers
clear_start       clear           One block on each tile, then four rounds of
                                  one block on each tile, each with a clear
                                  written 5, 6 or 7 cycles before its last
                                  beat. Every segment of a round must be a
                                  plain write
clear_update      clear           A clear written 1,185 cycles after the
                                  marked block's last beat, while its update
                                  runs. It must wait for the update, so the
                                  next segment is a plain write and the one
                                  after it averages again
cut_full          backpressure,   A block cut short on beat 100 by a full
                  reset_axi       block while ``CTRL.configured`` is clear
                                  (``CTRL`` written 0, or ``s_axi_aresetn``
                                  low). ``pilot_ready`` stays low and no
                                  segment of the second block leaves until
                                  the bit is set again, and its estimates
                                  must follow the ``NID1`` and ``TILECFG``
                                  written then
cut_single        backpressure,   As ``cut_full``, with a second block of one
                  reset_axi       beat (``pilot_first`` and ``pilot_last``),
                                  which is flagged as well
================  ==============  ===========================================

With the random channel delays of the AXI4-Lite master, 16 of the 32
clears of ``clear_start`` reach their tile in the cycle in which the
segment starts, at least once on every tile. The case catches the clear
term stuck at 0 in the choice of an averaged update (``profile_unit``),
which loses such a clear and passes every other case.

The runs that cover each design review finding and their
results are listed in the Design Review Record.
