=====================
Top Clock Tree
=====================

1. Runs
=======

``flow/top/4_cts.tcl`` was run on a placement of the synthesized top whose
eight tiles were taken from an early abstract, with the Liberty views of a
routed tile (``min_clock_tree_path`` 237 ps and ``max_clock_tree_path``
266 ps at SS). The top's own logic did not meet timing in that placement,
so only the clock figures below are meaningful. All runs used 2 threads.

2. Cause
========

With the tree builder's defaults, the eight tile clock pins and the AXI
clock gate formed one macro tree of nine sinks, and the latency balancer
then put a chain of delay buffers at its root:

::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 23 delay buffers

The chain took 565 ps, so the tile pins were clocked at 920 to 1,008 ps
against 463 ps at the top's registers, in the wrong direction for the
tiles' own insertion delay. The AXI clock gate sat behind the same chain,
and the paths from ``clk`` into ``axi_clk`` missed hold by up to 527 ps.
``-delay_buffer_derate 0`` changed nothing.

3. Fix
======

The tree is now built with ``-no_insertion_delay``. No delay buffers are
inserted, and the tile pins are balanced with the top's registers. The
following table compares the two runs at SS, with placement wire
estimates, before timing repair.

====================================  ==============  ==================
Figure                                Defaults        No insertion delay
====================================  ==============  ==================
Delay buffers at the root             23              0
Tile clock pins                       920-1,008 ps    484-568 ps
Top registers                         463 ps          442-672 ps
Hold WNS at SS                        -597 ps         -180 ps
Setup WNS at SS                       -1,040 ps       -628 ps
====================================  ==============  ==================

After repair, hold was met at SS (18.9 ps). The session with both corners
read -105 ps of hold at FF, while a session with FF alone found every hold
path met (12.9 ps at ``beat_data[31]``), because the divided clock carries
the slow corner's latency up to its clock gate into the fast corner.

4. Open Points
==============

The tile registers now follow the top's by the tiles' own insertion delay
(about 240 ps at SS), which the port budgets do not allow for. A tap for
each tile, taken from the register tree at the mean latency less that
delay, is still to be built. The top's global route stopped at the check
for macro pins on tracks:

::

   [ERROR FLW-0024] 2282 of 2608 macro pin shapes lie off their layer's tracks.

The tiles must stand with their origins on the common grid of the M4 and
M6 tracks (0.192 um in y), so routing, finishing and the GDS were not run
at the top.
