===================
Integration Notes
===================

1. Block
========

``chest_top`` is delivered as one hard block of 304.776 by 709.560 um that
contains eight copies of ``chest_tile`` and 64 SRAM macros (Channel
Estimator Specification, section 6.4). Every signal port lies on the south
edge, within the 70.2 um of the central spine, toward the receive FFT and
the MIMO detector. The block routes signals on M2 to M7, with M1 for cell
pins and rails, and carries its power mesh on M8 and M9, so its abstract
blocks every layer over the outline. The
ports, formats, registers and port timing are given in the Interface
Datasheet.

2. Clocks
=========

Port ``clk`` takes the core clock at 941 ps. The block builds its own clock
tree from that pin. ``axi_clk`` is made inside the block by a clock gate at
the root of that tree, enabled by port ``axi_clk_en``.

The chip's clock controller must drive ``axi_clk_en`` high in every other
``clk`` cycle, without gaps. ``axi_clk`` rises on the ``clk`` edge that ends
a cycle in which ``axi_clk_en`` is high. The AXI4-Lite master must be
clocked from the same enable through a clock gate of its own, so that its
edges fall on the same ``clk`` edges as those of ``axi_clk``. A master on
the other phase would see half the period that the AXI4-Lite budgets assume,
and no timing check of the block alone can show that.

In the shift mode port ``clk`` carries the scan clock at up to 125 MHz, with
``test_mode`` and ``scan_en`` high. ``test_mode`` opens every clock gate, so
``axi_clk_en`` has no effect in that mode. In the func mode the chip's test
controller must hold ``test_mode`` low, because the block's func constraints
set it to 0 by case analysis.

3. Port Timing
==============

The budgets of every port are given in the Interface Datasheet, section 2.2,
counted from the mean arrival of ``clk`` at the block's registers. The chip
must meet them at SS (0.63 V, 100 C) for setup and at SS and FF (0.77 V,
25 C) for hold. ``axi_clk_en`` has a minimum of 0 ps, which holds because the
block's clock gate sees the edge ahead of the mean arrival.

4. Resets
=========

Both resets are synchronous and active low. ``rst_n`` resets the core and
``s_axi_aresetn`` the AXI4-Lite interface and the configuration registers.
Their minimum lengths are given in the Interface Datasheet, section 7.1, and
either may be released in any ``clk`` cycle. The effect of each reset alone
is given in section 7.2 of that datasheet. After ``s_axi_aresetn`` the
configuration must be written again (section 6 of these notes) before new
blocks start. After ``rst_n`` every delay profile is invalid, and the first
block of each antenna starts it afresh.

5. Streams
==========

Throughput holds when the upstream sends blocks with the antenna innermost,
as described in the Interface Datasheet, section 3.5. Any other order runs
slower without loss. A CDM group whose RE count is not a multiple of 1,024
must be sent as overlapping blocks, the last one starting at ``N - 1,024``
(section 3.2). The upstream must not pad a partial block. Blocks that break
the framing rules of section 3.3 are processed without their profile,
flagged in the tag and counted in ``ERRORS``.

The detector must accept segments of different tiles in any order and sort
them by the tag (section 4.1). It drops the repeated estimates of an
overlapping last block by the first RE in the tag. The error bit of the tag
marks a segment whose block was flagged.

6. Configuration
================

Software writes ``NID0``, ``NID1`` and ``TILECFG`` and then sets
``CTRL.configured`` (Interface Datasheet, section 6.2). No block starts
while ``configured`` is clear. A change to ``TILECFG`` takes effect at the
next segment start of each tile.

To clear the profile of an antenna, software writes 1 to its bit in
``CLEAR0`` or ``CLEAR1`` and reads the register until that pending bit is 0
(section 6.3). A clear that meets a new segment of the same antenna may be
applied before or after it (section 7.2), so the antenna's next block should
be sent only after the pending bit reads 0. A clear written while ``rst_n``
is low has no effect.

7. Scan
=======

The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, one through each tile and a share of the top's flops
(Channel Estimator Specification, section 8). Lockup latches are placed
inside the block wherever a chain leaves a clock tree, so the chains can be
joined to the chip's scan pins directly. The block is timed in the func and
shift modes only, and the scan port budgets apply in the shift mode
(Interface Datasheet, section 2.2).

Shifting needs ``test_mode`` and ``scan_en`` high. The following table gives
the chains of the current build, as the floorplan check traced them in the
placed databases (``make check-floorplan``). Every scan flop has
an inverting output, so a chain inverts its stream when its length is odd.
The lockup latches add no cycle.

=============  ==========================  ==========================
Chain          Flops                       Path
=============  ==========================  ==========================
``i`` = 0..7   4 x 1,897 + 627 to 629      ``scan_in[i]``, tile ``i``
                                           chains 0 to 3, lockup,
                                           ``clk`` flops, lockup,
                                           ``axi_clk`` flops,
                                           ``scan_out[i]``
=============  ==========================  ==========================


8. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its
supply pins are bump sites on M9 at a pitch of 30 um for each supply, the
two arrays offset by half a pitch (Channel Estimator Specification, section
7.2). The chip must connect a bump, or an equivalent feed, at every site.
The 3% static drop allowed on each rail is counted from those sites, so the
drop in the package and bumps is the chip's. The estimated power is about
410 mW, of which 144 mW is in the macros, and it will be replaced by the
figure from the workload run.

9. Hand-off Views
=================

The repository's Makefile builds the hand-off views from a clean checkout.
The following table lists them.

=========  ==================================================  ===========
View       Content                                             Corners
=========  ==================================================  ===========
GDS        ``chest_top`` with the eight tiles merged
LEF        Abstract of ``chest_top``, signal pins on M5 and
           M7 at the south edge, supply pins on M9
Liberty    Timing model of ``chest_top``                       SS, TT, FF
Netlist    Scan-inserted Verilog of both levels
SPEF       Parasitics of both levels, one extraction set       All
SDC        The frozen constraint set of both levels, func
           and shift modes, with the tile's budget record
=========  ==================================================  ===========

The kit ships no layout for ``fakeram_256x64`` and ``fakeregfile_128x64``,
so the GDS holds them as references that the chip must resolve with its own
memory layouts. Their timing views are typical only, so the block's figures
that pass through a macro are estimates.
