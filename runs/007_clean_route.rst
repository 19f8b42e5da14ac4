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

Sign-off run 2
--------------

The whole sign-off run (`signoff run signoff/copy_seq.toml -j 4 --record`,
started on commit 0a7c793 with run 007's database in build/flow) was still
running when this record was written: the timing audits that the clocks,
sdc, constrained and exceptions checks wait on had run for two hours at SS
in each mode, about half through by the size of their output, and goals,
record and levels come after them. It therefore has no report.json and no
verdict, and runs/signoff.csv was not written. The verdict lines that had
come in stand in runs/signoff_run2_excerpt.txt; a second run on the same
layout with --only drc,routing gave the same two results sooner.

=============  =========  ===========================================================
Check          Verdict    Figure or finding
=============  =========  ===========================================================
lock           PASS
size           PASS
design         PASS
structure      PASS       the allow list's constant address bits and unread inputs
grid           PASS
placement      PASS
coverage       PASS
bench          PASS       16 of 16 items
crossings      PASS
equiv          PASS       final netlist equal to the synthesized one
lvs            PASS       traced metal and vias; the kit has no LVS deck
macros         PASS
electrical     PASS       every slew, load and fanout limit, 60 ps on clocks
parasitics     PASS
slack          FAIL       setup at SS -2.0 ps on 1 of 79,027 endpoints
                          (m_axi_rdata[37] to u_mover.u_axi_if.r_data[49]); hold at
                          FF +5.6 ps; shift setup +393.8 ps, hold +5.6 ps
corners        PASS
rtl            PASS       27 of 118,584 compare points on random cycles only
power          PASS       about 157 mW, 111 mW of it in the macros (sum of the run's
                          power/instances.tsv, TT)
ir             FAIL       VSS 179.5%, VDD 1.7% (limit 2%)
gatesim        PASS       24 of 24 items
routing        PASS       no marker, no open or short
drc            PASS       the kit's deck finds nothing in the GDS
mutants        PASS
antenna        N/A        the kit has no antenna rules
rebuilt        N/A        no [[rebuilt]] view
frozen         N/A        nothing frozen
clocks         not in     still running
sdc            not in     still running; passed in the early check on run 007's
                          placed design (25 min at -j 2)
constrained    not in     still running; passed in the same early check
exceptions     not in     still running; passed in the same early check
goals          not in     after the audits
record         not in     after the audits
levels         not in     after the audits
=============  =========  ===========================================================

The setup miss is an input port path: hold repair put nine BUFx2 hold
buffers (270 ps) into it, and the flow's one extraction read +10.6 ps where
sign-off's maximum-RC corner reads -2.0 ps. The static drop on VSS comes
from the power grid, not from the register files: the grid has one VSS
strap on M7 against 55 VDD ones (36 V6 and 18 V7 vias on VSS against 1,980
and 990 on VDD). The floorplan makes the reserved M7 tracks' obstructions
before the grid, and the grid builder drops every VSS strap, which lies one
track from a reserved one. A floorplan-only try with the obstructions made
after the grid gave 55 straps on each net, with every reserved track still
free (scripts/reserved_tracks); that order has not been through a routed
layout.
