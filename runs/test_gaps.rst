======================================
Test Gaps: Drain Rate and Clock Gates
======================================

1. Cause
========

The top's whole sign-off run of the second pass (run record Second Pass)
caught 26 of 30 mutants over all modules and 20 of 20 in control logic.
Two of its four survivors change something that a check can observe. An inverted bit of the link
transmitter's queue count (``held[1]`` of ``u_tile_4``) slows every drain,
and a clock gate's test pin held high leaves its branch clocked while the
enable is low. Neither was checked. The own checks were also not all seen
to refuse a bad input: xcheck, latency and the SLVT check had no such step
in the test list, and the scan shift test had none on record.

2. Drain Rate
=============

A tile sends one link beat a cycle and the collector packs two into each
``det_data`` beat, so a segment that ``det_ready`` never holds back leaves
in at most 126 cycles from its first beat to its last (Interface Datasheet,
section 4.2). The testbench now fails any such segment that takes longer,
and fails runs workload and lone when no segment was judged. On the
unchanged RTL every judged segment took exactly 126 cycles.

The check was shown failing on a copy of the RTL in ``build/direct`` in
which ``held`` reads its register with bit 1 inverted in every tile. The
bench was built by Verilator directly, with the models of ``tb/models``, and
each run was given ``+period_ns=0.941`` as sign-off gives it:

.. code-block:: text

   BENCH FAIL lone: segment of tile 5 took 250 cycles from its first beat to its last with det_ready high, limit 126 at cycle 4325
   BENCH FAIL workload: segment of tile 0 took 745 cycles from its first beat to its last with det_ready high, limit 126 at cycle 4814
   BENCH FAIL backpressure: segment of tile 3 took 745 cycles from its first beat to its last with det_ready high, limit 126 at cycle 7078

The other nine runs passed on that copy, because in each of them
``det_ready`` falls during every segment. Sign-off's own mutant, in
``u_tile_4`` alone, was caught by the workload run:

.. code-block:: text

   BENCH FAIL workload: segment of tile 4 took 250 cycles from its first beat to its last with det_ready high, limit 126 at cycle 4905

``signoff run signoff/chest_top.toml --only lock,design,bench -j 3 --out
build/signoff_bench`` on the new bench gave design and bench PASS (15 of 15
runs) and ``bench_segment_cycles`` 3,004 as before. Lock was not
applicable, since the worktree has no lock folder beside it.

3. Clock Gates
==============

The testbench cannot observe a gated branch. It drives and reads only the
ports of ``chest_top``, and sign-off builds its mutants from a flattened
netlist (``mutated.v``, one module), where no ``clock_gate`` instance is
left to name or bind to. The check was therefore written as
``tb/clock_gate_check.sv`` and bound into every ``clock_gate`` instance by
the latency harness, which runs the RTL as it stands. The harness holds
``test_mode`` at 0, and the check fails on a rising edge of a gated clock
whose enable was low in the low phase before it, whatever the gate's own
test pin does. On the unchanged RTL ``make latency`` gave:

.. code-block:: text

   LATENCY PASS: 16 blocks in 7410 cycles
   GATE PASS: 17 clock gates passed no edge in 68072 closed cycles
   LATENCY PASS: 6 blocks in 18992 cycles
   GATE PASS: 17 clock gates passed no edge in 293035 closed cycles

It was shown failing with ``make latency LATENCY_CASES=small
CHECKS_DIR=build/direct/latency_NAME CHECKS_STANDIN=FILE`` on three copies
of one RTL file each, with a test pin tied to ``1'b1``: the cell's ``SE`` in
``clock_gate.sv``, and the ``test_mode`` input of the engine's gate and of
the mask gate in the other two. The following table gives the results.

============================  ==================================================
Copy, pin tied high           First failure, at 1.413 ns
============================  ==================================================
``clock_gate.sv``, ``SE``     ``u_tile_0.u_fft_engine.u_clock_gate``
``fft_engine.sv``             ``u_tile_0.u_fft_engine.u_clock_gate``
``tap_threshold.sv``          ``u_tile_0.u_profile_unit.u_tap_threshold``
                              ``.u_mask_gate``
============================  ==================================================

Each run stopped with ``GATE FAIL: ... passed a clock edge at 1.413 ns
with its enable low in the func mode`` and ``make`` exited 2. Sign-off's
mutant of the gate still survives, for the reason above.

4. Mutants Before and After
===========================

Both runs after the change used the testbench of 2c08e12 on the unchanged
RTL: ``signoff run signoff/chest_top.toml --only mutants -j 3 --out
build/signoff_mutants`` (1,074 s) and the same for ``chest_tile.toml``
into ``build/signoff_tile_mutants`` (285 s). The top drew the same 55
mutants as its run of the second pass, and only mutant 1 changed verdict.
The test list's own mutant step at e3e522f gave the same verdicts.

=========================================  ===========  ==========  ==========
Measure                                    Before       After       Bar
=========================================  ===========  ==========  ==========
Top, all modules                           26 of 30     27 of 30    26 of 30
Top, control logic                         20 of 20     20 of 20    14 of 20
Tile, all modules                          29 of 30     29 of 30    26 of 30
Tile, control logic                        18 of 20     18 of 20    14 of 20
=========================================  ===========  ==========  ==========

The top's figures before are those of the second pass's whole run, and the
tile's those of its last whole run on the same RTL. Three survive in each
run: the saturation constant of the last inverse pass, the lost reset of the
mask write enable and the clock gate's test pin at the top, and in the tile
the gate's test pin again, the refill bit of ``segment_control`` stuck at 0
and an inverted valid in ``profile_unit``'s end-of-update test. The
Channel Estimator Specification, section 11, gives the reason for each.
The last was found by reading the RTL to be visible to a clear written
between two threshold sweeps of the antenna's segment. That reading was not
run, and no such test was written.

5. Own Checks Refusing Bad Inputs
=================================

The following table gives, for each own check, the step or command that
shows it refusing a bad input and the line that it failed with.

=======================  ====================================  ===============================
Check                    Step or command                       Failure
=======================  ====================================  ===============================
``make xcheck``          ``xcheck_refuses_unknown``: reset of  ``MISS det_valid is unknown
                         ``det_valid`` taken out of a copy of  in cycle 1``, ``XCHECK FAIL:
                         ``result_collector.sv``, one block    0 of 1 segments out by cycle
                                                               6000``
``make latency``         ``latency_refuses_slow``: far-pair    ``LATENCY FAIL: 8 measures over
                         input limit lowered to 5              their limits`` (tiles 4 to 7
                                                               at 6)
Clock gate check         Section 3                             ``GATE FAIL``
``check_slvt.tcl``       ``slvt_refuses_heavy``: every RVT     ``SLVT FAIL: 75.71% SLVT
                         cell of the top's synthesized         cells, limit 25%``
                         netlist renamed to SLVT
``make scan-shift``      Run below                             ``SCAN FAIL: a chain does not
                                                               shift its stream intact in
                                                               both passes``
``check_ir.py``          ``ir_refuses_bad`` (existing)         Its six expected reasons
``check_floorplan.tcl``  ``floorplan_check_refuses_bad``,      ``FAIL macro_orientation``;
                         ``..._cut_chain`` (existing)          ``FAIL tile_scan_chains``
``flat_timing.tcl``      ``flat_timing_refuses_missing``       ``missing input``, ``FLAT
                         (existing)                            TIMING FAIL``
=======================  ====================================  ===============================

The scan shift test needs a final netlist, which the test list does not
build, so it was run here on a copy of the final tile netlist in
``build/scan_broken``. The copy equals the original (SHA-256 48097f79...)
except for one scan flop, ``\drain_address[0]$_SDFFE_PP0P_``, whose
``.SI(net7540)`` was changed to ``.SI(1'b0)``. The copy and an unchanged
copy were each run with ``make scan-shift SCAN_LEVEL=tile
SCAN_TILE_NETLIST=FILE SCAN_DIR=DIR``, confined to three processors by
``taskset``, in about 110 s each. The unchanged copy gave ``SCAN PASS: 4
chains, 7588 flops`` with four chains of 1,897 flops. The copy with the tied
input gave:

.. code-block:: text

   chains 4, scan flops 7588, 15177 cycles a pass
   chain    length  polarity  second seed
       0      1897  inverted  same
       1      1897  inverted  same
       2      none  -         stream not found, scan_out toggles (651 ones in 15177)
       3      1897  inverted  same
   chain total 5691, scan flops in netlist 7588
   SCAN FAIL: a chain does not shift its stream intact in both passes

6. Test List
============

``THREADS=3 scripts/run_tests.sh`` at e3e522f, in a worktree whose build
folder held only the trial runs above, passed all 24 steps in 2,014 s
(33.6 minutes). The following table gives each step, with the new ones
marked. The list's signoff steps now take ``-j ${THREADS:-4}``, so the
mutant step ran on three threads here (1,039 s, against 908 s in an
earlier run of the list on four). ``latency_refuses_slow`` took 0 s because Verilator found
its build of the trial run current; from an empty folder it took 28 s. The
three new steps add about 62 s to the list.

=====================================  ======  ========
Step                                   Result  Time (s)
=====================================  ======  ========
``model_check``                        PASS           6
``model_self_test``                    PASS           4
``cases_current``                      PASS           5
``lock``                               PASS           1
``tile_function``                      PASS          41
``top_function``                       PASS          43
``top_mutants``                        PASS       1,039
``top_coverage``                       PASS          53
``xcheck``                             PASS          38
``xcheck_refuses_unknown`` *           PASS          33
``latency``                            PASS          30
``latency_refuses_slow`` *             PASS           0
``synth_top``                          PASS          51
``early_top``                          PASS          71
``slvt_top``                           PASS           1
``slvt_refuses_heavy`` *               PASS           1
``place_tile``                         PASS         491
``slvt_tile``                          PASS           2
``early_tile``                         PASS          90
``floorplan_check``                    PASS           4
``floorplan_check_refuses_bad``        PASS           5
``ir_refuses_bad``                     PASS           1
``floorplan_check_refuses_cut_chain``  PASS           4
``flat_timing_refuses_missing``        PASS           0
=====================================  ======  ========

7. Not Run or Unchecked
=======================

- The clock gate check runs in the latency script only. Sign-off's mutant
  of a gate's test pin survives, and no run of the testbench can catch it.
- The gate check's refusal and the scan shift refusal are on record here,
  not in the test list, because each needs another Verilator build of the
  top (about 40 s) or a final netlist.
- The latency refusal lowers a limit rather than adding a register stage
  to the RTL, so it shows the comparison and the verdict, not a slower
  design.
- The inverted valid of ``profile_unit`` stays a survivor, and the clear
  that would show it was not written.
- Sign-off's lock check was not applicable in this worktree, which has no
  lock folder beside it, and the list's ``lock`` step reported ``LOCK N/A``.
- The full test list ran once, on three threads, not in CI itself.
