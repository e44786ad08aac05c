==============================
Tile Placement Timing at SS
==============================

1. Runs
=======

Both runs placed ``chest_tile`` with ``flow/tile/floorplan.tcl`` and
``flow/tile/place.tcl`` at SS, with wires estimated from the platform's
``setRC.tcl``, ideal clocks, 30 ps of uncertainty and 5% derates, and no
timing repair. The first run placed the netlist of the first complete tile
RTL, and the second the netlist after the changes below.

2. Cause
========

The failing endpoints fell into seven groups. The following table lists
them for the first run (failing endpoints, worst slack, start and end).

========  ==========  ==================================================
Count     Slack       Path
========  ==========  ==================================================
264       -106.8 ps   ``u_fft_engine.settings`` to the butterfly operands
33        -84.3 ps    ``u_fft_engine.capture_item`` to the butterflies
383       -75.7 ps    ``u_profile_unit.beat_sweep`` to the 512-bit mask
124       -68.1 ps    ``u_profile_unit.beat_valid`` to the mask
115       -61.7 ps    ``beat_sweep`` to ``tap_threshold.lane_power``
41        -57.7 ps    ``beat_valid`` to ``lane_power``
10        -43.5 ps    butterfly lanes to ``u_buffer_ram.write_data``
========  ==========  ==================================================

The pass settings register fanned out through four buffers into the operand
selection of both lanes, and the mask write decoded its row from the sweep
word in the same cycle in which it wrote.

3. Fix
======

The RTL now decodes the operand and write selects one stage early into
one-hot registers, keeps a registered copy of the pass settings in each
lane and stage, chooses the memory bank ahead of the output registers,
registers the threshold sample a stage early and writes the mask through a
registered one-hot row enable. One register was added after the lanes,
which costs one cycle a pass.

4. Result
=========

The following table compares the two runs.

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
Synthesis worst slack (ideal)      +58.2 ps      +134.8 ps
Placed worst slack                 -106.8 ps     +31.1 ps
Placed total negative slack        -50,745 ps    0 ps
Failing endpoints                  970           0
Cells                              51,676        51,648
Flops                              7,318         7,677
Segment cycles (workload run)      2,985         3,004
=================================  ============  ============

The worst placed path after the change starts at the port ``out_ready``.
Hold was not judged, since no clock tree was built in these runs.
