=============================
Top Synthesis Timing at SS
=============================

1. Runs
=======

Each run synthesised ``chest_top`` with ``flow/synth.tcl`` and timed it with
``flow/report_synth.tcl`` at SS with ideal clocks and no wires. The tiles
stood as black boxes without a view, so paths into them were not judged.

2. Cause and Fix
================

The first run missed by 143.8 ps from ``u_cdm_separator.sum_imag`` to
``estimate_data``, where the multiply by 23,170 and the saturation ran in
one stage after a full adder, and by 97.7 ps in the 32-bit counters of
``control_registers``. The following table lists each change and the worst
path after it.

====  ===================================================  ============
Step  Change                                               Worst slack
====  ===================================================  ============
0     First synthesis                                      -143.8 ps
1     CDM scaling as a carry-save tree of the six terms    -97.7 ps
      of 23,170, saturation decided in parallel
2     Counters in two 16-bit halves with a registered      -26.5 ps
      carry, Gold jump power registered, c_init product
      in two halves
3     Descrambler sums as two explicit carry-save levels   +20.4 ps
====  ===================================================  ============

Cells fell from 33,723 to 32,731. The remaining worst path is the OCC sign
into the descrambler sum, which has a two-buffer fanout tree ahead of its
XOR. ABC's result on the CDM stage varied by about 40 ps between runs of
the same RTL.
