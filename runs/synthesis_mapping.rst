=========================
Synthesis Mapping Choices
=========================

1. Runs
=======

The tile was synthesised with ``flow/synth.tcl`` at SS in LVT and RVT, and
timed register to register with ideal clocks, once with each mapping choice
and otherwise the same RTL.

2. Findings
===========

ABC's default script left the butterfly and window products about 250 ps
short, because it turned the Kogge-Stone carry trees back into ripple
chains. The project's own script balances and maps for delay at 941 ps and
then buffers and sizes, and recovered nearly all of it for about a sixth
more cells.

Booth encoding of the multipliers was measured against the plain form. The
following table gives the result.

==========================  ======================  ======================
Block                       Booth                   Plain
==========================  ======================  ======================
Whole tile                  72,878 cells, -4.5 ps   69,904 cells, +35.9 ps
``tap_threshold``           +80 ps                  +315 ps
``fft_butterfly``           +107 ps                 +208 ps
==========================  ======================  ======================

The plain form is used. The butterflies' multipliers were later written as
a Booth array with a carry-save tree in the RTL, which reached 700 ps where
the operator reached 1,048 ps.

The first complete tile gave 61,960 cells at -286.8 ps with the default
script. Window and unwindow were then moved onto the butterflies'
multipliers as two short passes, which removed about 11,500 cells.
