=====================================================
Tile Timing Views: Output Load Counted Twice
=====================================================

1. Finding
==========

The tile's SS and FF Liberty views are written by ``write_timing_model``
from a session that reads the tile's constraints, with their 4 fF load on
every output. The top's views had been seen to count that load twice (run
record Top Hand-off Views), and the tile's had not been measured. They do
count it twice. Each clock-to-output table of the tile's views is the
delay into its own index load plus the 4 fF, so every output is late by
the delay of 4 fF at the output buffer.

The following table gives the shift of the 159 clock-to-output arcs (318
rise and fall tables, every index) between a view written with the
constraints' load and one written with ``set_load 0`` on every output,
and the rising ``in_ready`` arc read at 4 fF in each, beside the tile's
own latest arrival at that port with the 4 fF load (the derate of 1.05
taken out).

======  ================  ============  ============  ============
Corner  Shift of every    ``in_ready``  ``in_ready``  Tile's own
        table (ps)        as written    with no load  timing
======  ================  ============  ============  ============
SS      +12.4 to +15.2    470.2 ps      455.0 ps      456.3 ps
FF      +6.0 to +6.7      262.5 ps      255.8 ps      256.5 ps
======  ================  ============  ============  ============

The view written with no load agrees with the tile's own timing to within
1.3 ps, so the load alone accounts for the difference.

2. Effect
=========

The top's flow and the top's sign-off read the tile through these views,
so they see every tile output 12 to 15 ps late at SS and 6 to 7 ps late at
FF. Setup from a tile into the spine is read pessimistic by that much, and
hold on the same paths optimistic by up to 6.7 ps at FF. A view has one
table for each arc, and the table holds the latest arrival, so hold on
these paths is read better than it is even without the load (``in_ready``
at FF arrives at the earliest 246.5 ps after the clock edge, derate taken
out, against 255.8 ps in the view written with no load).

Flat timing reads the tile's netlist and SPEF, not its views, and is not
affected. On every recorded build it met hold at FF on the top's own
paths, tile-to-spine paths among them, with +3.7 ps or more (Tile Port
Budget Record, section 5).

3. Not Changed
==============

The flow was not changed. Writing the views with ``set_load 0`` on the
outputs, as the top's views are written, changes the views that the
top's stages read, so the whole top must be rebuilt and signed off again
after it. That is the next change to the tile's view stage.

4. Probe
========

The figures come from OpenROAD sessions on the tile's final database of
the recorded build (tile of run record Second Pass), one corner each, at
main b8fed77. The session reads the corner's libraries, the database, the
func constraints with the clock port's driving cell left out (as
``flow/tile/7_views.tcl`` reads them) and the tile's SPEF of that corner,
and then runs the following lines with ``LOAD`` at 4 and at 0. The probe
is not part of the flow.

.. code-block:: tcl

   set_load $::env(LOAD) [all_outputs]
   report_checks -path_delay min_max -to [get_ports in_ready] -digits 2
   write_timing_model -library_name probe -cell_name chest_tile probe.lib

With ``LOAD`` at 4 the view equals the hand-off view byte for byte, the
header aside. Without the report line, that is without a timing update
ahead of ``write_timing_model``, the view with the 4 fF load came out
equal to the one with no load, so the double count depends on the order
of the session's commands. The view stage reports timing before it writes
the model, and so counts the load twice. ``set_load 0`` ahead of the model
removes the count in either order.
