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

4. Tile Trunk
=============

The tiles' registers followed the top's by the tiles' own insertion delay
(about 240 ps at SS), which the port budgets do not allow for. The tiles'
clock pins are now taken off before the register tree is built, and
``flow/top/4_cts.tcl`` gives them a trunk of their own. Three forms were
run on the placed top.

- Taps from the register tree. A row buffer for each pair of tiles took its
  input from the tree buffer nearest the row whose arrival left room for the
  target. Only the top levels of the tree were early enough, and rows 2 and
  3 hung on a buffer 261 and 439 um away, which slowed the whole register
  tree from 493 to 632 ps. Limited to buffers within 60 um, the run stopped
  with ``[ERROR FLW-0033] No register tree buffer within 60 um of tile
  row 1 is early enough.``
- A trunk from the clock port with a repeater every 80 um. The far row's
  pins were clocked at 494 ps, and the tiles' registers at 762 ps against
  495 ps for the spine's.
- The same trunk, with delay buffers ahead of the nearer rows and at the
  register tree's root. This is the form kept.

The following table gives the clock figures at SS of the kept form on the
final top.

===============================  ===========  ==================
Figure                           Trunk only   Trunk and balance
===============================  ===========  ==================
Tile pins, rows 0 to 3                        481.0 to 490.2 ps
Spine registers, mean            495 ps       742.4 ps
Tile registers, mean             762 ps       746.9 ps
``axi_clk`` registers, mean                   735.0 ps
===============================  ===========  ==================

5. Corners in One Session
=========================

With SS and FF in one session, ``axi_clk`` took its early and late latency
up to the clock gate from either corner. The same database read the
following at SS in two sessions.

==============  ============  ===========
Session         Setup WNS     Hold WNS
==============  ============  ===========
SS alone        +1.8 ps       -24.6 ps
SS and FF       -89.7 ps      -279.3 ps
==============  ============  ===========

Repair in the mixed session added 4,500 cells for misses that do not exist.
The tree, setup repair and SS hold repair therefore run with SS alone, and
hold at FF is repaired in ``flow/top/4_hold.tcl`` with FF alone. A first
form of that stage used the kit's delay cells and put four of them (about
100 ps each at SS) on the path from ``det_ready``, which then missed setup
at SS by 475 ps. It now uses buffers only, with a margin of 5 ps, and added
375 cells on the final top (FF hold from -35.1 to +5.0 ps).

6. Open Points
==============

The paths between a tile and the spine share only the clock port, so the
derates act on about 750 ps of clock path on each side. A common trunk for
the spine and the tiles, or a shallower register tree, would reduce it.
