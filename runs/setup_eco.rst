==============================================
Setup ECO: Func-Mode Setup on the Routed Top
==============================================

1. Cause
========

Sign-off of the third pass (run record Third Pass) missed setup at SS in
the func mode by 26.4 ps, on 49 endpoints, all from ``det_ready``. The
input's path carried three hold buffers ahead of its first fan-out:
``hold19247`` from the shift-mode hold stage ``4_shift``, and ``hold21396``
and ``hold21397`` from the repair stage ``5_fix``. Both stages repair hold
in the shift mode, where ``det_ready`` has a budget of 4 ns, so neither
saw the func mode's setup.

The buffers mend hold that counts. Queries on sign-off's own databases and
parasitics of the third pass gave:

========================================  ===================  ==================
Path                                      Func mode            Shift mode
========================================  ===================  ==================
``det_ready`` to ``spare_data[169]``,     -26.4 ps             not binding (4 ns
setup at SS                                                    budget)
``det_ready`` to ``det_user[36]``, hold   +22.8 ps             +22.8 ps
at FF
``det_ready`` to ``det_user[35]``, setup  +3.5 ps
at SS
========================================  ===================  ==================

The ``det_user`` and ``det_valid`` registers hang on a leaf clocked about
67 ps after the mean arrival from which the port budgets count (at FF),
and ``spare_data[169]`` on one clocked about 69 ps before it (at SS). The input thus
has a narrow window, and the hold that the func and shift modes see on it
is the same.

2. Stage
========

A new stage after the cleanup routing, ``5_setup``, swaps to SLVT the cells
on every path below a setup margin of 10 ps at SS in the func mode
(``flow/eco_swap.tcl``, as in ``5_eco``), with SS and FF loaded, and swaps
back any cell whose output then has less than 5 ps of hold at FF. The
flavours share footprint and pins, so no wire changes. Paths launched or
captured by ``axi_clk`` are left out of that session only, since with both
corners loaded its latency up to the clock gate mixes them; sign-off times
them.

Two attempts came first:

- Taking the three hold buffers out and repairing hold again with setup in
  view. The resizer's ``remove_buffers`` stopped with GRT-0703 (its merge
  of the two nets' global routes found a pin that no segment reaches);
  taken out by hand, the buffers' nets and 3 new hold buffers went to the
  router, whose first pass counted 470,000 violations at a fifth of the
  die on nets that the change had not touched. The run was stopped.
- The first swap stage wrote its database after extraction. Extraction
  orders every wire in place, and the ordered wires lost the router's M2
  patch rectangles (the finished DEF had 52,188 ``NEW`` segments against
  685,354). The stage now chooses the swaps in one session
  (``flow/top/5_setup.tcl``, which writes ``5_setup.swaps``) and makes them
  on the routed database as read in a second
  (``flow/top/5_setup_apply.tcl``).

``make THREADS=8 build/chest_top/6_final.gds build/chest_top/6_final.spef
signoff/chest_top_bumps.toml`` at commit 60aff02 gave, in the flow's
extraction (``5_setup.rpt``):

=====================  ============  ============  ============
Stage                  SS setup      SS hold       FF hold
=====================  ============  ============  ============
Before (``5_clean``)   -35.8 ps      +40.5 ps      +12.6 ps
After 467 swaps        0.0 ps        +40.5 ps      +12.6 ps
=====================  ============  ============  ============

No swap went back for hold. The cell count stays 42,182; SLVT is 4.29% of
the top's final netlist (``scripts/check_slvt.tcl``). The flow's
extraction read the worst path 9.4 ps worse than sign-off's in the third
pass, which the 10 ps margin covers.

3. Sign-off
===========

``signoff run signoff/chest_top.toml --only slack --out build/signoff_slack
-j 3`` gave slack PASS (30 of 30 items): setup at SS in the func mode
+9.4 ps on ``det_ready`` to ``spare_data[169]`` (a lockup latch that
borrows reads 0 ps); hold at FF +3.7 ps (``pilot_last``), the same as in
the third pass.

``signoff run signoff/chest_top.toml -j 12 --record``, started with the
``chest_top:slack`` row taken out of ``signoff/pending``, judged the
finished top in 65 minutes: SIGNOFF PASS, 29 checks passed, and frozen,
antenna, rebuilt, faults and record not applicable.

==============  ==============================================================
Check           Result
==============  ==============================================================
slack           pass: setup at SS in the func mode +9.4 ps on ``det_ready``
                (third pass -26.4 ps); TT +47.2 ps, FF +95.6 ps; hold at FF
                +3.7 ps in both modes (``pilot_last`` in the func mode)
ir              pass: 1.249% (8.745 mV) on VSS and 1.086% (7.6 mV) on VDD
                against the 2% share, as in the third pass
clocks          pass: latency 640.9 ps, skew 125.5 ps, port skew 35.3 ps at
                SS (limit 47.05 ps), clock slew 56.1 ps (limit 60 ps)
electrical      pass: worst slew 285.2 ps against 320 ps
routing, drc    pass: no open, short or rule violation; no judged DRC marker
power           pass: 646.5 mW on the workload at TT
==============  ==============================================================

The other checks passed as in the third pass: lock, size, design,
structure, bench, equiv, coverage, gatesim, rtl, placement, mutants,
crossings, grid, macros, lvs, parasitics, corners, exceptions,
constrained, sdc, levels and goals. Cells: 42,182 at the top, 411,605 over
both levels. The run's figures are in ``runs/signoff.csv``.

4. Project Checks
=================

==========================================  ==================================
Check                                       Result
==========================================  ==================================
``make -j2 flat-timing``                    FLAT TIMING PASS in all four runs:
                                            every tile context as in the
                                            third pass (setup +10.5 ps at SS,
                                            hold +18.0 ps or more at FF); the
                                            top's own setup at SS +9.4 ps,
                                            hold at FF +3.7 ps
``scripts/check_slvt.tcl`` on the top's     SLVT PASS, 4.29% (limit 25%)
final netlist
``make scan-shift SCAN_LEVEL=top``          SCAN PASS, 8 chains, 65,727 flops
``make ir-shares``                          IR PASS: top 1.249% on VSS against
                                            2%; tile and top summed 1.699%
                                            against 3%
==========================================  ==================================

5. Open
=======

- The hold stages of the shift mode still do not keep the func mode's
  setup; this stage mends their result after routing.
- ``4_shift`` does not hold the clock gates' SE at 0, so the flops behind
  the AXI clock gate are left to the repair stage.
- Top hold at FF is +3.7 ps at ``pilot_last``.
- ``make signoff`` has not been run from a clean checkout.
