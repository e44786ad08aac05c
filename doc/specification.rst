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
2. ``fft_engine`` windows the edges and runs the inverse DFT in place as
   nine decimation-in-frequency passes.
3. ``profile_unit`` updates the antenna's delay power profile from the tap
   powers and sums the first floor in the same sweep.
4. ``tap_threshold`` runs up to three threshold passes, each ending in one
   division, and widens the kept taps in a 512-bit mask in tap order.
5. ``fft_engine`` zeroes the rejected taps, runs nine decimation-in-time
   passes and removes the window on the last pass's writes.
6. ``link_transmitter`` sends the bank in natural order as 128 beats.

``segment_control`` sequences the steps and keeps a state for each bank
(free, loading, loaded, processing, done, draining). The engine takes a
loaded bank at once, and the transmitter drains a done bank as soon as the
collector grants it, so a lone segment never waits for the next. The
receiver loads a free bank, or a draining bank behind the transmitter's read
address. Window, mask, tap power and unwindow all run inside the engine's
passes at lane rate, and ``LANES = 2`` sets the width of every datapath that
scales.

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
word follows its read by an odd number of cycles to avoid meeting a read in
the same macro. ``profile_ram`` asserts that no macro is read and written in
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

The func mode holds ``test_mode`` and ``scan_en`` at 0. The shift mode holds
both at 1 and carries ``scan_clk`` on port ``clk``. ``test_mode`` drives the
test enable of every clock gate, so in the shift mode every flop, those
behind ``axi_clk`` included, shifts on ``scan_clk``.

3.3 Resets
----------

Both resets are synchronous and active low, because no ASAP7 scan flop has
an asynchronous reset. ``rst_n`` is registered at the port, again in the
station for rows 2 and 3, and at each tile's input, so the farthest flop
clears at most four cycles after the port. ``s_axi_aresetn`` is registered
once on ``axi_clk``. The effect of each reset alone and the minimum lengths
are given in the Interface Datasheet, sections 7.1 and 7.2.

For ``rst_n``, the four pipeline stages and one ``axi_clk`` period (two
cycles) for the flops that it clears on ``axi_clk`` need six cycles, and 16
leave more than twice that. ``s_axi_aresetn`` needs two ``axi_clk`` edges to
clear its register and the one-deep channel buffers, and 16 ``axi_clk``
cycles keep the same margin. A tile leaves reset at most three cycles after
the front end, while the first beat after a release takes at least five
cycles to reach it, and ``in_ready`` is low in reset.

4. Segment Time and Latency
===========================

4.1 Segment Time
----------------

A bank serves four samples a cycle each way, which is two radix-2
butterflies, so ``LANES = 2`` and a pass over 512 samples takes 128 cycles.
The read-to-write-back latency of the engine is eight cycles, and a pass
waits for the last write of the one before. The following table gives the
planned segment time.

=======================================  =====================  ========
Step                                     Arithmetic             Cycles
=======================================  =====================  ========
Inverse DFT                              9 x (128 + 8)          1,224
Profile update and first floor sum       128 + 8                136
Three threshold passes                   3 x (128 + 8 + 16)     456
Neighbour widening and bank handover                            40
Forward DFT                              9 x (128 + 8)          1,224
Total                                                           3,080
Measured in the workload run                                    pending
=======================================  =====================  ========

The limit is 3,300 cycles, as measured by the testbench (``FIGURE
segment_cycles``) in its workload run, and the measured figure will be
entered from that run. Each extra register between a buffer read and its
write-back costs 18 cycles (one in each of the 18 passes), so the 220 spare
cycles pay for twelve. The floor is the mean of values below ``2^42``, so
the 16-cycle division must retire three quotient bits a cycle.

On a 100 MHz carrier at 30 kHz (Interface Datasheet, section 3.2), four
layers take two blocks for each port, or eight for each antenna and DMRS
symbol. A tile then processes 64 segments a symbol, 211,200 cycles at the
limit, which is 40% of the 531,250-cycle slot.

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

5. Tile Port Budgets
====================

5.1 Spine Wire
--------------

The budgets are written once for all eight contexts and must cover the
longest spine wire. The rows are 143 um tall at a pitch of 150 um, the
station stands in the channel between rows 1 and 2 (300 um from the south
edge), and the dispatch and collector registers stand about 40 um from the
south edge. On the tile edge ``out_*`` takes the southern 64 um and ``in_*``
the northern 59 um (section 6.1), and each route also crosses about 35 um
of the spine. The longest routes are then 330 um between the station and the
``in_*`` pins of tiles 6 and 7, and 290 um between the dispatch register and
the ``in_*`` pins of tiles 2 and 3. The ``out_*`` routes are shorter, at
250 um from tiles 6 and 7 to the station and 210 um from tiles 2 and 3 to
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
Spine wire                      165    145
Fanout to four tiles            25
Ready select and enable tree           120
Setup                                  30
Total                           340    345
Budget                          450    500
Spare                           110    155
==============================  =====  ======

The 5% derate adds about 15 ps to either path, within the spare. The tile
side keeps ``941 - 450 - 30 = 461`` ps from an input pin to its first
register and ``941 - 500 - 30 = 411`` ps from the clock to an output pin.
Each end is a port register next to the pin and needs about 150 ps. The
following table gives the budgets, which hold for all eight contexts.

=============================  =====  ====  ========  =======
Tile ports                     Mode   Min   Initial   Frozen
=============================  =====  ====  ========  =======
Inputs other than ``clk``      func   0 ps  450 ps    pending
Outputs                        func   0 ps  500 ps    pending
``scan_in``, ``scan_out``      shift  0 ps  4,000 ps  pending
=============================  =====  ====  ========  =======

The input figure is an arrival. It is derived for ``in_valid``, ``in_data``,
``in_user``, ``out_ready`` and ``cfg_*``, and ``rst_n``, ``scan_en``,
``test_mode`` and ``scan_in`` take it as well. The output figure is an
output delay, derived for ``out_*``, ``in_ready`` and ``sts_*`` and applied
to ``scan_out`` too. The budgets are revised once from the first flat
run with extracted parasitics across both levels. The old and new figures
are recorded in that run's record, and the frozen figures are then entered
here.

6. Floorplan
============

6.1 Tile
--------

Utilization counts standard cells and macros over the core. The macros take
``4 x 8.36 x 33.6 + 4 x 16.72 x 42.0 = 1,124 + 2,809 = 3,933`` um2, and the
cells are estimated at 3,400 um2. At 54% the core is
``7,333 / 0.54 = 13,580`` um2, and with a height of 1.5 times the width this
gives ``sqrt(13,580 / 1.5) = 95`` um by 143 um.

The 326 signal pins (Interface Datasheet, section 8.1) lie on the spine-facing edge (east for R0), one every
0.44 um, alternately on M4 and M6, so each layer carries one pin every
0.88 um. From south to north they are ``out_*``, ``sts_*``, ``clk``,
``rst_n``, ``scan_*``, ``test_mode``, ``cfg_*`` and ``in_*``, and every bus
ascends northward in the spine's bit order. The interface logic lines that
edge.

The engine fills the middle of the tile. The working-buffer macros stand
against it in two columns of two with their pins facing it, because it moves
256 bits a cycle each way. In one stack they would take 134 of the 143 um.
The profile macros stand at the outer edge beside ``profile_unit`` and
``tap_threshold`` in two columns of two, because four stacked would be
168 um tall. Their pin edges face a channel. Macro channels are kept free of
logic by soft blockages.

6.2 Die and Spine
-----------------

The die is ``2 x 95 + 70 = 260`` um wide and ``4 x 143 + 3 x 7 + 2 x 3.5 =
600`` um tall, with plain channels of 7 um between rows (at most 10 um is
allowed). The front end, collector and register file take about 42 um of
the spine at its south end (12,000 cells of about 0.13 um2 at 54%), and all
top ports lie on the spine's 70 um of the south edge.

The spine width is an estimate, set from the first global route of the top.
M5 and M7 give ``1/0.048 + 1/0.064 = 36.5`` vertical tracks per um, or
2,550 tracks in 70 um. The port lists give about 1,150 signals crossing the
north edge of row 0 (six output links of 145 bits, the shared input bus,
``cfg_*`` and ``sts_*``), and about 1,500 are allowed for with the top's own
routing, which is 59% of the tracks. The 716 top ports (Interface Datasheet,
section 2.1) at two tracks each take 56% of the tracks at the south edge.
The top routes M1 to M7 and the tiles M1 to M6. M8 and M9 carry power.

7. Power
========

7.1 Grid
--------

The tile grid has M1 rails, M5 and M6 straps across cells and macros, and
its supply pins on M6. The top grid is a mesh on M8 and M9 over the whole
die, with straps of 1.6 um for each supply at a pitch of 8 um, joined to the
tiles' M6 through short M7 stacks. The top's own cells in the spine have M1
rails and M5 and M6 straps like the tile's, tied to the mesh through M7. The
mesh is fed from bump sites on M9.

7.2 IR Drop and Bump Pitch
--------------------------

The 3% static drop allowed on each rail is shared as 1% in the tile and 2%
at the top, because their drops add. At 0.7 V the top's share is 14 mV, of
which 10 mV is given to the mesh and 4 mV to the M7 stacks and vias. The
figures below are estimates, to be replaced by the workload's power.

====================================  ======================================
Quantity                              Estimate
====================================  ======================================
Macro power                           32 x 2.5 + 32 x 2.0 = 144 mW
Cell power, clock included            220,000 x 0.6 uW = 132 mW
Total current at 0.7 V                0.39 A
Mean current density                  0.39 A / 156,000 um2 = 2.5 uA/um2
Peak density over the macros          1.5 x mean = 3.8 uA/um2
Mesh sheet resistance                 0.4 ohm/sq x 8 / 1.6 = 2 ohm/sq
====================================  ======================================

The sheet resistance of M8 and M9 is taken as 0.4 ohm/sq, since the kit
states none. A square array of feeds at pitch ``p`` on a mesh of sheet
resistance ``R`` drops about ``0.5 J p^2 R`` at current density ``J``. For
10 mV this gives ``p = sqrt(0.010 / (0.5 x 3.8e-6 x 2)) = 51`` um,
so the bump sites of each supply stand at a pitch of 50 um, offset by half a
pitch from those of the other. That is about 60 sites for each supply, at
about 6.5 mA each.

8. Scan
=======

Every flop is replaced by a scan flop after synthesis. Each tile has four
chains, balanced in length. Top chain ``i`` enters at ``scan_in[i]``, runs
through the four chains of tile ``i`` in order and then through one eighth of
the top's flops, and leaves at ``scan_out[i]``. A low-transparent lockup
latch (``DLLx1_ASAP7_75t_R``) ends every tile chain ahead of its
``scan_out`` pin, because the chain then leaves the tile's clock tree. The
top places one wherever a chain passes between the ``clk`` and ``axi_clk``
trees. Clock gates use ``ICGx1_ASAP7_75t_R`` behind ``clock_gate`` with
``test_mode`` on the test enable.

9. Cell Estimates
=================

The following table gives the planned cell counts. They are corrected from
the first synthesis, and a count off the estimate corrects the planned size
and outline, not ``LANES``. SLVT cells are held to at most 25% of the cells
of each level.

==============  ======  ==========  =========  ===================
Level           Copies  Each        Placed     Measured
==============  ======  ==========  =========  ===================
``chest_tile``  8       26,000      208,000    pending synthesis
``chest_top``   1       12,000      12,000     pending synthesis
Total                   38,000      220,000    pending synthesis
==============  ======  ==========  =========  ===================
