=====================================
Register Arrays and the RTL Check
=====================================

1. Run
======

``signoff run signoff/chest_tile.toml --only rtl`` compares the final
netlist with the RTL by proof. On the routed tile of 7e95e1f it failed with
the following lines, although gate-level simulation passed every bench run
and the final netlist was proved equal to the synthesized one.

::

   fail registers: 983 of 7560 registers' next states differ from the RTL
   fail macros: 265 of 884 macro inputs differ from the RTL
   note: 215 registers of the RTL have no partner

The synthesized netlist alone gave the same figures, so the layout played
no part.

2. Cause
========

Yosys's ``synth`` treats every unpacked register array as a memory and
reshapes it before mapping it to flops. Two of its passes renamed bits.

- ``opt_mem`` removed the constant lane 34 of the butterfly product
  (``removing const-0 lane 34``), so the flop named ``product[0][35]`` held
  RTL bit 36, and so on for every bit above 34. This accounts for 240
  product bits and 230 bits of the reduced sums behind them.
- ``OPT_MEM_WIDEN`` joined pairs of words in 13 arrays, among them
  ``read_coefficient``, ``beat_*`` and ``tap_power``, which gave names such
  as ``read_coefficient[0][57]`` on a 32-bit register, and left 112 flops
  with no name at all.

Synthesis also merged the second butterfly lane's ``rounding`` register
into the first lane's, the one per-lane copy that had no ``keep``
attribute.

3. Fix
======

``flow/synth.tcl`` now runs ``proc``, ``memory_collect`` and ``memory_map``
ahead of ``synth``, so the arrays are flops with their RTL names before any
memory pass sees them, and ``rtl/fft_butterfly.sv`` keeps the second lane's
``rounding`` register. Neither change alters the function. The following
table gives the rtl check on netlists synthesized from the same RTL.

==========================  ===========  ============  ===============  =======
Netlist                     Registers    Macro inputs  Without partner  Verdict
==========================  ===========  ============  ===============  =======
Routed tile, 7e95e1f        983 differ   265 differ    215              fail
Script change only          12 differ    4 differ      3                fail
Script change and ``keep``  0 of 7,732   0 of 884      0                pass
==========================  ===========  ============  ===============  =======

The passing netlist was proved equal in full, with ``scan_en`` at 0 and the
scan outputs left out. Its bench runs (15 of 15, segment time 3,004 cycles)
and gate-level simulation (24 of 24) passed. The tile has 51,193 cells and
7,588 flops after the change, against 51,648 and 7,677, and its setup slack
at synthesis is +119.5 ps against +134.8 ps. The top, which shares the
script, synthesizes to 31,644 cells.

4. Not Run
==========

The rtl check of the top needs its routed layout and was not run here. The
tile is taken through the back end again from the new netlist.
