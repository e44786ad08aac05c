=============================
Clear in the Threshold Passes
=============================

1. Cause
========

The tile's mutants run of the run record Test Gaps left mutant 94 alive.
It inverts ``update_valid[9]`` in ``update_last`` of ``profile_unit``
(``rtl/profile_unit.sv``, line 268), so the end of an update is seen
whenever the word count reaches 127 without a valid sample. That happens in
every DFT pass but the last inverse one, which carries the update, and at
the end of every threshold sweep, and each time the antenna's valid flag is
set again.
A profile clear applied after the update but before the segment's last
pass is then undone, and the next segment of that antenna averages with the
old profile instead of starting from a plain write. The testbench wrote
every clear only once the antenna's earlier blocks had begun to leave,
after the last pass, so no run could see it.

The Interface Datasheet, section 6.3, defines the case without reference to
the RTL. A clear is applied in a cycle in which no profile update runs, and
takes effect before the next update of its antenna. A clear written while
the segment is in its threshold passes meets no update, so it can be
applied at once. It must leave that segment's estimates and floor as they
were and make the next segment of the antenna a plain write.

2. Test
=======

Case ``clear_passes`` sends four blocks of antenna 13 (tile 5, behind the
station), each after the one before has left. A new bit of the case line
(bit 298, clear in the passes) marks the second block. The model clears the
antenna's profile once that block has been processed, which is the outcome
that section 6.3 requires, so it needs no timing of its own. The generator
fails when such a clear leaves the reported floor of every later segment
unchanged. Here the third segment's floor is 0x4F13 with the clear and
0x4E39 without it, and all 512 estimates of the third and fourth segments
differ.

The testbench writes the clear 128 cycles before the earliest end of the
marked block's threshold passes and holds back every later block until the
pending bit reads 0. It then checks the two bounds given in the Channel
Estimator Testbench, section 2. They are derived from the step times in the
Channel Estimator Specification, section 4.1. The run ``clear`` plays the
case after case ``clear``. On the unchanged RTL at 07c6bb8 it printed:

.. code-block:: text

   clear of antenna 13 in the threshold passes: written 1616 cycles after the block's last beat, read done by 1644 (limit 1744), 1407 cycles before the first beat (limit 1601)
   case clear_passes: 4 segments checked, 0 flagged, longest block-start wait 18 cycles
   BENCH PASS

To find where the clear fell inside the tile, a probe module bound into
``u_tile_5`` was run once from the build folder. It is not part of the
testbench, which sees only the ports. Counted from the marked block's last
beat at the port, the update's last profile write came at 1,264 cycles and
the three sweeps started at 1,275, 1,437 and 1,599. ``cfg_clear[1]`` rose
at 1,631 and was acknowledged at 1,632, and the final mask followed at
1,760. The clear therefore landed in the third pass, 367 cycles after the
update. On the mutant copy of section 3 the same probe saw the flag set
again at the end of each sweep (1,412, 1,574 and 1,736 cycles) and in
each forward pass, so that clear was undone at 1,736.

3. Failures Shown
=================

The testbench and RTL were built by Verilator directly into
``build/direct``, with the models of ``tb/models``, and each run was given
``+period_ns=0.941``. On a copy of the RTL in which line 268 reads
``!update_valid[9]``, only the run ``clear`` failed, and the other eleven
passed:

.. code-block:: text

   BENCH FAIL clear: tile 5 segment 2 (case segment 2) beat 0: det_user 271c8001080d, expected 27898001080d; lane 0 (-695, -1334), expected (-1033, -759); ...

The floor in that ``det_user`` is 0x4E39, the model's value without the
clear. Each new check was also seen to fail once on a copy of the
testbench, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy of the testbench
     - Failure
   * - Clear written 8 cycles after the earliest end of the passes
     - ``profile clear of antenna 13 written 1752 cycles after its block's
       last beat read pending until 1778, past the earliest end of its
       threshold passes at 1744``
   * - Clear written 1,300 cycles after the block's last beat
     - ``profile clear of antenna 13 written 1724 cycles before its
       segment's first beat, when its update may still have run (at most
       1601)``
   * - Count of judged clears not raised
     - ``0 of 1 clears in the threshold passes were judged``

4. Sign-off Runs
================

The following sign-off runs used the testbench of 07c6bb8 on the unchanged
RTL, each on three threads.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Result
   * - ``signoff run signoff/chest_top.toml --only lock,design,bench -j 3
       --out build/signoff_bench``
     - design and bench PASS (15 of 15), ``bench_segment_cycles`` 3,004
   * - ``signoff run signoff/chest_tile.toml --only lock,design,bench -j 3
       --out build/signoff_tile_bench``
     - design and bench PASS (15 of 15), ``bench_segment_cycles`` 3,004
   * - ``signoff run signoff/chest_tile.toml --only mutants -j 3 --out
       build/signoff_tile_mutants``
     - PASS, 237 s
   * - ``signoff run signoff/chest_top.toml --only mutants -j 3 --out
       build/signoff_mutants``
     - PASS, 1,068 s
   * - ``signoff run signoff/chest_top.toml --only coverage -j 3 --out
       build/signoff_top_coverage``
     - PASS, lines 99.7%, branches 99.5%, as before

Lock was not applicable, because the worktree has no lock folder beside it.
Both mutants runs drew the same mutants as in the run record Test Gaps (51
in the tile, 55 in the top). In the tile only mutant 94 changed its verdict,
now caught by ``test=clear``. In the top no verdict changed. No mutant of
the top's draw lies in ``profile_unit``'s end-of-update logic. The
following table gives the counts before and after.

=========================================  ===========  ==========  ==========
Measure                                    Before       After       Bar
=========================================  ===========  ==========  ==========
Top, all modules                           27 of 30     27 of 30    26 of 30
Top, control logic                         20 of 20     20 of 20    14 of 20
Tile, all modules                          29 of 30     29 of 30    26 of 30
Tile, control logic                        18 of 20     19 of 20    14 of 20
=========================================  ===========  ==========  ==========

5. Test Time
============

The run ``clear`` grew from 19,798 to 34,142 cycles, and from 0.64 s to
1.06 s of simulation in sign-off's bench check. The twelve runs took 12.5 s
of simulation together, against 14.6 s in the run record Test Gaps, because
the machine's load varied more than the run grew. The steps of the test list
that run the testbench are ``tile_function``, ``top_function``,
``top_mutants`` and ``top_coverage``. The following table compares their
times with those of the list's run at e3e522f. The first two and the last
were timed again with the list's commands on three threads, and the mutants
figure is the check's own time from its report.

==================  ========  ========
Step                e3e522f   07c6bb8
==================  ========  ========
``tile_function``   41 s      31 s
``top_function``    43 s      32 s
``top_mutants``     1,039 s   1,068 s
``top_coverage``    53 s      42 s
==================  ========  ========

The difference is within the variation of the machine's load, and the added
cycles cost about half a second for each pass of the testbench. No step was
added to the test list.

6. Not Run or Unchecked
=======================

- The whole test list was not run. Only its four steps named above were
  run, as sign-off commands with the same arguments.
- Gate-level simulation of the new case was not run, since sign-off's
  ``gatesim`` needs the final netlists and was left out here.
- The clear is tested on one antenna of one tile, and in one place in the
  passes (the third sweep). The two bounds prove only that it fell inside
  the passes, not between two given sweeps.
- The Interface Datasheet, section 6.3, gives no latency for a clear. The bound on the pending bit
  takes it that a clear which meets no update is applied within the 128
  cycles left of the passes after the write. Here it read 0 after 28.
- The aim and both bounds rest on the step times of a lone segment. An
  engine that ran faster or slower than the Channel Estimator
  Specification, section 4.1, states would fail the run on a bound.
- The placement inside the tile comes from the probe run above, not from
  the testbench, which cannot see the sweeps.
