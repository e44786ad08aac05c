============================
Top Placement Timing at SS
============================

1. Runs
=======

Each run synthesised ``chest_top`` with ``flow/synth.tcl`` and placed it
with ``flow/top/floorplan.tcl`` and ``flow/top/place.tcl`` at SS, with wires
estimated from the platform's ``setRC.tcl``, ideal clocks and the tiles by
their placed view. The first run placed the top RTL as committed, and the
later runs placed the RTL after each change below.

2. Cause
========

The first run missed by 173.2 ps over 450 endpoints. The following table
lists the failing groups (failing endpoints, worst slack, start and end).

=====  ==========  =========================================================
Count  Slack       Path
=====  ==========  =========================================================
22     -173.2 ps   ``beat_bits`` to ``u_cdm_separator.sum_imag``
16     -157.1 ps   ``beat_bits`` to ``u_cdm_separator.sum_real``
32     -146.1 ps   ``beat_occ`` to ``u_cdm_separator.sum_real``
91     -144.4 ps   ``u_result_collector.owner`` to ``entry_data``
25     -109.7 ps   ``beat_occ`` to ``u_cdm_separator.sum_imag``
16     -40.6 ps    ``owner`` to ``link_ready``, ``owner``, ``beat_count``
                   and ``entry_user``
243    -35.2 ps    ``u_pilot_ingress.pad_count`` to ``tag_entry``
2      -3.4 ps     ``s_axi_araddr`` to ``s_axi_rdata``
3      -2.8 ps     ``u_cdm_separator.sum`` to ``estimate_data``
=====  ==========  =========================================================

Each Gold bit left one register and was combined with the OCC bit before
it reached about 40 XOR inputs of the descrambler, so the sign arrived
272 ps after the clock against about 100 ps for the data:

::

  beat_bits[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   112.3  112.3
  place17552/Y (BUFx6f_ASAP7_75t_L)                  45.4  157.7
  _45211_/Y (XNOR2x2_ASAP7_75t_R)                    70.3  228.0
  place14718/Y (BUFx3_ASAP7_75t_L)                   44.2  272.2
  ...
  u_cdm_separator.sum_imag[0][18]$_DFFE_PP_/D              1056.2

The collector selected the link data with its binary owner, which fanned
out to 144 multiplexer selects, and took its take and ready from the same
owner. The tag store decoded its write enable and data from the padding
count in the cycle of the write. The AXI4-Lite read decoded an address that
arrives 1,000 ps into the ``axi_clk`` period.

3. Fix
======

The following changes were made in the order of the runs in section 4.

1. ``gold_sequence`` folds the OCC weight into the sequence bits when they
   are registered and keeps four copies of them, one for each half of the
   real and imaginary sums.
2. ``result_collector`` keeps its grant one-hot. The pick compares the link
   valids with a registered mask of the tiles ahead of each tile, and goes
   straight to the ready register, the grant and nine select copies (one for
   each 16-bit data slice and one for the floor). The data input register
   loads every cycle, since it is read only in the cycle after a take.
3. ``pilot_ingress`` registers the tag write, which reaches the store and
   the ``BLOCKS`` and ``ERRORS`` counters one cycle after the last beat.
4. ``control_registers`` registers the read address before the decode, so
   a read takes one more ``axi_clk`` cycle.
5. ``link_dispatch`` keeps a copy of its valid vector for each 16-bit slice
   of the head, after its head load enable failed by 56.9 ps in run 2.
6. The collector works out its ready for both outcomes of the current
   beat.
7. The collector takes the segment's tile from the registered grant and
   keeps no binary owner.

Run 2 carried changes 1 to 4, with a pick written as a loop over the last
grant. It placed the collector logic far from the tile 0 pins and failed
by 252.8 ps from ``u_tile_0/out_valid`` to ``owner``, so the pick was
rewritten with the registered mask.

4. Result
=========

The following table compares the runs. Synthesis slack is taken with
ideal clocks, no wires and the tiles by their placed view.

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          Run 1        Run 2        Run 3        Run 4        Run 5
==============================  ===========  ===========  ===========  ===========  ===========
Changes                         none         1 to 4       1 to 5       1 to 6       1 to 7
Synthesis worst slack           +33.6 ps     not run      +71.7 ps     +88.6 ps     +73.6 ps
Placed worst slack              -173.2 ps    -252.8 ps    -95.7 ps     -211.7 ps    -79.1 ps
Placed total negative slack     -14,667 ps   -15,380 ps   -354 ps      -1,388 ps    -454 ps
Failing endpoints               450          124          17           25           19
Standard cells                  32,687       31,291       31,649       32,386       31,672
Flops                           4,742        not run      5,029        5,029        5,023
==============================  ===========  ===========  ===========  ===========  ===========

The failing groups of run 5 are listed in the following table.

=====  ==========  =========================================================
Count  Slack       Path
=====  ==========  =========================================================
13     -79.1 ps    ``beat_data`` to ``u_cdm_separator.sum_imag``
3      -35.0 ps    ``beat_data`` to ``u_cdm_separator.sum_real``
1      -9.5 ps     ``u_cdm_separator.sum_real`` to ``estimate_data``
1      -3.6 ps     ``beat_signs`` to ``u_cdm_separator.sum_real``
1      -0.8 ps     ``u_result_collector.input_tile`` to ``det_user``
=====  ==========  =========================================================

The descrambler is now limited by its data path. About 200 ps of the
worst path is wire and buffering, because the sum registers were placed
away from their adders:

::

  _47181_/Y (XOR2x2_ASAP7_75t_R)                     99.1  812.8
  place11291/Y (BUFx6f_ASAP7_75t_L)                  90.1  902.9
  place11290/Y (BUFx24_ASAP7_75t_L)                  31.4  934.4
  u_cdm_separator.sum_imag[0][15]$_DFFE_PP_/D               961.5

The collector groups were clear in run 3 but came back in run 4 with
nearly the same logic. ABC's cell count moved by about 700 cells between
those two runs, so results within about 100 ps of each other are not
firm. The top does not yet meet 941 ps at placement.

5. Checks
=========

Every change passed ``signoff run --only lock,design,bench`` (15 of 15
bench items, 3,004 segment cycles), ``make xcheck`` and ``make latency``
(six and five cycles in, five and four out, block-start wait 18 cycles).
Hold, equivalence, coverage and mutants were not run, and no clock tree
was built. The RTL of run 3 was edited afterwards so that Icarus accepts
it, and the netlist was checked to be unchanged by that edit.
