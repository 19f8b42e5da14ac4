.. =============================================================================
.. 007_clean_route.rst
.. First clean route, and the whole sign-off run on it
.. =============================================================================

Run 007 and sign-off run 2: clean route on the frozen outline
=============================================================

Run 007 (flow of commit 4366d96, frozen RTL d5dd88c, 4 threads) is the
layout of record. Against run 006 it keeps to the register-file pin phases
that routed clean in runs 004 and 006, and pads the write table's cells by
two sites a side.

Flow results
------------

=====================================  ==============================================
Figure                                 Run 007
=====================================  ==============================================
Die, core                              296.946 x 197.910 um, 292.626 x 193.590 um
Cells and macros in the core           62.3% placed, 68.4% routed
Setup at SS, placement                 +34.1 ps (ideal clocks)
Setup, hold after the clock tree       +1.1 ps, +15.0 ps (placement parasitics)
Global route                           overflow 0
Router markers                         3 after detailed routing, 0 after the eco stage
Setup at SS, hold at FF, final         +10.6 ps, +5.7 ps (one extraction, both corners)
clk_core insertion, spread             398.0 ps, 61.2 ps at SS (final, SPEF)
SLVT share                             8.99% of instances (scripts/slvt_share)
Clock wire above the leaves on M5-M7   91.2% of 91.3 mm (scripts/clock_layers): open
M7 reservation                         1,547 tracks, none used (scripts/reserved_tracks)
Scan shift, final netlist              80 chains, longest 491 flops, all flush
                                       (scripts/scan_shift)
Equivalence with the RTL               final netlist proved equal, 125 s
Floorplan check                        all pass on the placed DEF; on the final DEF
                                       keepouts fails (1,025 logic cells in the pin
                                       channels)
=====================================  ==============================================

Detailed routing took 257 s and its clean-up pass 14 s; the eco stage's
repair found setup and hold met on its extraction (setup +10.7 ps, hold
+5.7 ps, 77 pins at or over a limit, all clock pins) and changed no cell, and
the fill check after it left no marker. The eco stage's first timing report,
before the repair, has no wires (the layout tool had not loaded that
extraction for timing) and is not a measure; this is a weakness of
flow/eco.tcl to mend. Lines of the route and eco logs stand in
tools/logs/route_eco_run007.txt.

The flow reads 77 clock pins over the 60 ps clock transition at SS (the
macro clock buffers' outputs at about 75 ps, and level-two buffers of gated
trees in the write table up to 89 ps) on its one extraction; sign-off's
electrical check, with its own extraction per corner, passes them.
