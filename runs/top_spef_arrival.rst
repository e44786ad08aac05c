=====================================================
Top Clock Arrival: Routed and Final Parasitics
=====================================================

1. Finding
==========

Run record Top Port Clock, section 6, read the mean arrival of ``clk`` at
the top's registers at SS as 705.3 ps on the routed top (``5_route.odb``
with ``5_route.spef``). Run record Release Sign-off, section 5, read
634.3 ps on the final top of the same build (``6_final.odb`` with
``6_final.spef``). Neither extraction nor either session is at fault. The
clock tree itself changed. The threshold swaps of ``5_eco`` moved 76 cells
of the tree from LVT to SLVT, and that alone takes 72.2 ps off the mean at
SS. The rerouting in ``5_fix`` adds 0.8 ps back, and the later stages change
nothing on the clock.

The swaps come from ``swap_setup_paths`` in ``flow/eco_swap.tcl``. It takes
every cell on the failing path as OpenSTA expands it, and with propagated
clocks that path starts at the ``clk`` port and runs through the tree to the
launching register. The delay buffers with which ``4_cts`` balances the
register tree, the port branch and the tile trunk were all swapped. The
release is not affected, because sign-off timed the final tree as it
stands. The flow is, because a data-path repair changes the clock tree's
balance without a check.

2. Mean Arrival by Database and Parasitics
==========================================

The following table gives the mean arrival of ``clk`` (``mean_clock_arrival
clk``) over its 4,867 registers at SS, read in one OpenROAD session per
row. Each session read the SS libraries, the tile's slow view, the
database, the SPEF and ``constraints/chest_top_func.sdc``, with
``clock_tree_built`` set. The mean was read once with the clock port's
driving cell left out, as ``flow/top/7_views.tcl`` reads it, and once with
the ``BUFx4`` driver that the constraints set. The spread is the latest
register less the earliest, with the driver. Unannotated drivers are those
that ``report_parasitic_annotation`` counts, with the partly annotated ones
second where there are any. In every session 343 of them are the dummy
clock loads, whose outputs have no net, and 4 are unused ``s_axi_*addr``
inputs.

=====================  ===============  ==========  ==========  ========  ===============
Database               SPEF             No driver   ``BUFx4``   Spread    Unannotated
                                        (ps)        (ps)        (ps)      drivers
=====================  ===============  ==========  ==========  ========  ===============
``5_route``            ``5_route``      693.7       706.5       142.2     347
``5_eco``              ``5_route``      622.5       634.3       138.2     347
``5_fix``              ``5_fix``        623.3       635.1       137.5     347
``5_setup``            ``5_fix``        623.3       635.1       137.5     347
``6_final``            ``6_final``      623.3       635.1       137.5     347
``5_route``            ``5_fix``        694.6       707.4       141.4     348, 1,823 part
``5_route``            ``6_final``      694.6       707.4       141.4     348, 1,823 part
``5_fix``              ``5_route``      622.5       634.3       138.2     2,178, 1,823 part
``6_final``            ``5_route``      622.5       634.3       138.2     2,178, 1,823 part
=====================  ===============  ==========  ==========  ========  ===============

The database decides the mean, and the parasitics move it by less than
1 ps. Crossed pairs leave without parasitics the 1,831 nets that ``5_fix``
added, or the one that it removed, and annotate 1,823 drivers in part. The
clock tree's 516 nets are annotated in every pair.
At FF the same sessions read 431.8 ps on ``5_route`` and 413.6 ps on
``6_final`` with the driver (426.0 and 408.2 ps without it), and
``5_eco`` with ``5_route.spef`` reads 413.0 ps.

The driver adds 11.8 ps at SS on the final top. The final figures with
the driver equal sign-off's clock latency of 635.1 ps (run record Release
Sign-off, section 6), and those without it equal ``7_views_slow.log``
(623.3 ps) and ``7_views_fast.log`` (408.2 ps). The two recorded figures
lie within 1.2 ps of the readings with the driver. They were taken by a
script that was not committed, over 5,031 registers, and that set was not
rebuilt here.

3. Where the Tree Changed
=========================

The following table splits the change of the mean at SS, with the driver,
by stage.

==================  =========================================  ==========
Step                Change to the clock tree                   Mean (ps)
==================  =========================================  ==========
``5_eco``           76 tree cells from LVT to SLVT, wires as   -72.2
                    routed (``5_route.spef`` on both)
``5_fix``           new wires on 354 of the 516 tree nets,     +0.8
                    routed again with their neighbours, no
                    tree cell added
``5_clean`` to      nothing (no marker, 63 data cells          0.0
``6_final``         swapped, filler)
Total                                                          -71.4
==================  =========================================  ==========

The following table lists the swapped cells by part of the tree. Every
delay buffer that ``4_cts`` put in for balance was swapped.

=============================  =====  ================================
Part of the tree               Cells  Masters
=============================  =====  ================================
Register tree delay buffers    14     all 14, ``BUFx4``
Register tree buffers          7      ``BUFx12``, ``clkbuf_0_clk``
                                      among them
Port branch delay buffers      8      all 8, ``BUFx4``
Port branch buffers            11     ``BUFx12``, ``port_clock_root``
                                      among them
Tile trunk delay buffers       24     all 24, ``BUFx4``
Tile trunk root, repeaters     12     all 12, ``BUFx12``
and row buffers
=============================  =====  ================================

Of the 515 cells that drive the tree, 511 were LVT, 3 SLVT and one RVT
after ``5_route``, and 435 LVT, 79 SLVT and one RVT after ``5_eco``. The cells of the
tree are the same after ``5_eco``, ``5_fix`` and ``6_final``.

Most swapped ``BUFx4`` delay buffers are 3.6 to 3.7 ps faster at SS, and
the last of each chain, which drives a longer wire, up to 4.9 ps. On the
path to ``advance`` the 14 register tree delay buffers give 52.5 ps and
``clkbuf_0_clk`` with the stages after it 7.3 ps more, so the register is
clocked 59.8 ps earlier.
The port branch has 8 more delay buffers and 4 more swapped buffers, so
``beat_data[0]`` is clocked 101.1 ps earlier. The following table gives
the change for each part, at SS with the driver, and the port branch
against the mean.

============================  ==========  ===================  ===================
Registers                     Count       ``5_route`` to       Against the mean,
                                          ``5_eco`` (ps)       before / after (ps)
============================  ==========  ===================  ===================
Port branch                   962         -94.7 (-106.5 to     +16.1 / -6.3
                                          -90.7)
Register tree                 3,905       -66.7 (-94.6 to      -4.0 / +1.6
                                          -59.8)
Tile clock pins (row          8           -55.0 to -63.1       not in the mean
buffer outputs)
============================  ==========  ===================  ===================

At FF the port branch moves from 8.3 ps to 12.9 ps before the mean. This
is why the late port branch of run record Top Port Clock, section 6 (9 to
27 ps after the mean at SS on ``5_route``), is not seen on the final top.
Both readings are right for their databases.

4. Extraction and Sessions
==========================

``5_route.tcl`` writes its database and extracts right after detailed
routing in the same session, with no command between them that changes
the tree. Its corner and extraction commands are those of ``6_spef.tcl``
(``define_process_corner -ext_model_index 0 X`` and ``extract_parasitics``
with the kit's ``rcx_patterns.rules``, SS libraries loaded). A fresh
extraction of ``5_route.odb`` with those commands came out equal to
``5_route.spef`` byte for byte below the date line. ``5_fix.spef``, from
the stage's own session, equals ``5_setup_before.spef``, from a fresh
session on the same database, in the same way.

The SPEF files were compared net by net. ``6_final.spef`` and
``5_fix.spef`` agree on every one of their 43,488 nets in total, ground
and coupling capacitance, resistance and segment count. ``6_finish``
renamed no net in this build. Against ``5_route.spef`` the 516 tree nets
have 0.08% less capacitance (2.343 to 2.342 pF) and 1.9% more
resistance. ``6_final.spef`` is 91 MB against 55 MB because its name map
lists the 1,457,142 filler cells.

5. Cause in the Flow
====================

``swap_setup_paths`` collects the cells of ``[[$path_end path] pins]`` for
each endpoint under the margin, and swaps every RVT or LVT cell among them
that has an SLVT twin. A session on ``5_route.odb`` and ``5_route.spef``,
with the constraints read as ``5_eco.tcl`` reads them, printed the
following lines.

.. code-block:: text

   endpoints under 10 ps: 33, cells on their paths: 239, of them on the clock network: 64
   worst path pins:
     u_control_registers.clear_mask[13]$_DFFE_PP_/SI              clock 0
     ...
     far_cfg_clear[6]$_SDFF_PN0_/QN                               clock 0
     far_cfg_clear[6]$_SDFF_PN0_/CLK                              clock 1
     wire16410/Y                                                  clock 1
     ...
     register_clock_delay_0_16435/A                               clock 1
     clk                                                          clock 1

The 64 are 55 LVT clock buffers, 3 SLVT repeaters on the clock, 5
launching registers and one tile. ``5_eco`` then reports its rounds as
follows.

.. code-block:: text

   before     SS    setup WNS     -2.7 ps  TNS      -13.3 ps  hold WNS      1.2 ps
   ECO round 1: 191 cells swapped to SLVT, worst setup -40.7 ps, SLVT share 1.9%
   ECO round 2: 205 cells swapped to SLVT, worst setup 0.0 ps, SLVT share 2.4%

A swap on the part of the tree shared by launch and capture buys no setup,
since reconvergence removes it, and it only shortens the tree. A swap on a
branch used by launch alone acts as useful skew, which ``5_eco`` does not
weigh against hold, because it loads SS alone. The tile's ``5_eco`` uses
the same procedure. In this build none of the 17 tile cells whose master
differs between its routed and its final SPEF is on the clock tree.

6. Fix
======

``swap_setup_paths`` now passes over every pin for which ``sta::is_clock``
holds, and never takes a cell whose output lies on the clock network
(f480b4d). A path then gives only the cells from its launching register's
output, or its input port, to its endpoint, and the clock gate, reached
through its enable, is kept out by the second rule. Both levels take the
fix through the shared file.

On the release's routed top (``5_route.odb`` and ``5_route.spef`` of the
same build), ``flow/top/5_eco.tcl`` with the fix, in a scratch folder,
printed the following lines. The swap closes setup with data cells alone,
in one round, with 136 cells against 397 in two rounds before, and the
tree keeps the balance that ``4_cts`` gave it.

.. code-block:: text

   before     SS    setup WNS     -2.7 ps  TNS      -13.3 ps  hold WNS      1.2 ps
   ECO round 1: 136 cells swapped to SLVT, worst setup 0.0 ps, SLVT share 1.8%
   ECO round 2: 0 cells swapped to SLVT, worst setup 0.0 ps, SLVT share 1.8%
   eco        SS    setup WNS      0.0 ps  TNS        0.0 ps  hold WNS      1.2 ps

The worst setup of 0.0 ps is the lockup latch ``scan_lockup_axi_7``,
which borrows. The clock slew limit of 60 ps at TT does not depend on the
swapped cells: sign-off's worst register clock pin, ``far_cfg_clear[6]``,
reads 58.5 ps at TT on ``5_route`` and on ``6_final`` alike, in an
OpenROAD session on each database with its own SPEF.

The tree of the next build is therefore slower by about 70 ps at SS, and
the port branch stands about 16 ps after the mean at SS, within the port
skew limit of 47 ps. The top is rebuilt with the fix (run record Timing
Views of Release 1.1).

7. Probe
========

Every figure comes from OpenROAD sessions, at most 4 threads, on the
release build of run record Release Sign-off (commit 7760822), with main at
df22b0c. The sessions source ``flow/backend_common.tcl``, drop the clock
port from ``set_driving_cell`` on reading as ``flow/top/7_views.tcl``
does, and run the following lines, which add the driver after the first
reading. The
per-register latencies and the arrivals at every output of the tree were
written to files and compared between sessions, and the tree was traced
from the ``clk`` port through the SPEF connections. The probe scripts are
not part of the flow and were not committed.

.. code-block:: tcl

   read_corner_libs {SS} [dict create SS $tile_views/chest_tile_slow.lib]
   read_db $database
   read_spef $parasitics
   set ::clock_tree_built 1
   read_constraints constraints/chest_top_func.sdc
   free_scan_enable
   set_propagated_clock [all_clocks]
   puts [mean_clock_arrival clk]
   sdc_set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
   puts [mean_clock_arrival clk]

The driver added this way gives the same mean as the constraints read with
it in place (706.5 ps on ``5_route``, 635.1 ps on ``6_final``).

8. Not Run or Not Checked
=========================

- The effect of the fix on the rebuilt top is recorded with the rebuild
  (run record Timing Views of Release 1.1), not here.
- The register set of 5,031 behind the recorded 705.3 and 634.3 ps was
  not rebuilt. The figures here are over the 4,867 ``clk`` registers that
  ``mean_clock_arrival`` takes (the 172 ``axi_clk`` registers are not
  among them).
- The shift mode and TT were not measured.
- Whether the swaps caused part of the hold work of ``5_fix`` (1,813
  endpoints buffered) was not traced.
- Reading the mean without ``axi_clk`` (``delete_generated_clock`` after
  the constraints) crashed OpenROAD with signal 11, as the budget script
  that the constraints source warns for inputs with a reference pin, so
  that set was not read.
