=============================
Routed Tile and Its Sign-off
=============================

1. Run
======

``make finish-tile views-tile`` at dfed42b took the tile from its placement
(``make place-tile``, +23.0 ps at SS) through the clock tree, routing,
filler and GDS, and wrote its hand-off views, in 47 minutes on 4 threads.
``signoff run signoff/chest_tile.toml --only layout,decks,timing`` then
judged the GDS and database in 8 minutes on 8 threads.

2. Result
=========

Every judged item passed. The checks were reported as failing only because
their rows still stood in ``signoff/pending``, and those rows were removed.
The following table gives the main figures, from sign-off's own extraction
where it has one.

==================================  ===================  =================
Figure                              Flow                 Sign-off
==================================  ===================  =================
Setup WNS, func, SS                 +15.8 ps             +15.8 ps
Hold WNS, func, FF                  +4.7 ps              +5.0 ps
Hold WNS, func, SS                  +38.9 ps             +38.9 ps
Setup WNS, shift, SS                                     +3,541.7 ps
Router violations                   0                    0
Clock latency, skew                                      291 ps, 38 ps
Port skew                                                9.4 ps
Utilisation                                              60.3%
Power, workload run                                      78.3 mW
Static IR drop                                           0.94% (6.6 mV)
Cells, cell area                    60,361, 7,831 um2
==================================  ===================  =================

The IR drop lies within the tile's 1% share. Power and drop are estimates,
because the memories' power is only their Liberty's and the project's
``macro_mw``, and the memory timing views are typical only. DRC ran on 44
of the die's 216 windows, and 24,565 markers in 14 rules that stock blocks
also break were not judged. The memories have no layout and are compared
by their LEF pins.

3. Not Run
==========

Gate-level simulation, equivalence with the synthesised netlist and the
RTL, structure and crossings were not part of this run. The hold margin at
FF leaves about 5 ps, which is the allowance that flat timing across both
levels will need.

4. Logic Checks
===============

A second run, ``--only gatesim,size,equiv,rtl,structure,crossings`` on the
same layout, took 4 minutes on 8 threads. Gate-level simulation passed
every bench run on the synthesised and the final netlist from random starts
and from all ones, and size, equivalence with the synthesised netlist and
crossings passed. Structure failed only on the scan ports, because the
chains are not stitched yet. The comparison with the RTL reported:

::

   fail registers: 983 of 7560 registers' next states differ from the RTL
   fail macros: 265 of 884 macro inputs differ from the RTL
   note: 215 registers of the RTL have no partner

Since every simulation of the netlists matches the model, registers that
synthesis merged or renamed are the suspected cause. They are not yet
identified, and the item stays open.
