.. =============================================================================
.. 009_phase_zero.rst
.. Unmirrored register files at phase 0; the layout of record
.. =============================================================================

Run 009: register files at phase 0, layout of record
====================================================

Run 009 (frozen RTL d5dd88c, 4 threads) is the layout of record. Its flow
is that of commit 4410b1c: run 008's flow with every unmirrored register
file at pin-edge phase 0. The floorplan, placement, clock tree and route
stages ran on scripts that differ from that commit only in settings they
do not read (the eco stage's rerouting settings, added while they ran); the
eco and final stages ran on the scripts as committed. The build stamps of
its first stages therefore differ from a fresh run's, and a clean checkout
runs every stage again.

Flow results
------------

=====================================  ==============================================
Figure                                 Run 009
=====================================  ==============================================
Die, core                              296.946 x 197.910 um, 292.626 x 193.590 um
Cells and macros in the core           62.7% placed, 68.3% routed
Setup at SS, placement                 +22.8 ps (ideal clocks)
Setup, hold after the clock tree       +3.8 ps, +15.0 ps (two corners, estimates)
Global route                           overflow 0
Detailed routing                       no marker at its end (131 s); the clean-up
                                       step reports 2 (the router counts 2 loops
                                       apart), the eco stage's check none
Eco, slow corner alone                 setup +11.75 ps, nothing to repair
Eco, fast corner alone                 hold +3.27 ps, nothing to repair
Setup at SS, hold at FF, final         +11.75 ps, +3.27 ps (one corner a session,
                                       the flow's extraction)
clk_core insertion, spread             394.2 ps mean, 77.3 ps at SS (sample of
                                       2,000 registers, final SPEF); 240.8 ps and
                                       45.0 ps at FF
SLVT share                             8.67% of instances (scripts/slvt_share)
Clock wire above the leaves on M5-M7   87.88% of 93.8 mm (scripts/clock_layers):
                                       fails
M7 reservation                         1,547 tracks, none used (scripts/reserved_tracks)
Scan shift, final netlist              80 chains, longest 491 flops, all flush
                                       (scripts/scan_shift)
Equivalence with the RTL               final netlist proved equal, 87 s
Floorplan check                        all pass on the placed DEF; on the final DEF
                                       keepouts fails (1,024 logic cells in the 8
                                       pin channels)
=====================================  ==============================================

The worst hold path at FF is inside the write table's scan chain
(u_mover.u_wtable.g_entry[89].stored[10] to g_entry[94].stored[10],
+3.27 ps). Lines of the route and eco logs stand in
tools/logs/route_eco_run009.txt.

Sign-off run 3
--------------

The whole sign-off run (`signoff run signoff/copy_seq.toml -j 4 --record`)
ran from 21:11 to 23:48 UTC (9,400 s) on commit f546a69 with run 009's
database in build/flow, with patience 8. Its verdict is SIGNOFF FAIL: 26
checks pass, slack and ir fail, and frozen, antenna, rebuilt, levels,
faults and record have nothing to judge. The verdict lines stand in
runs/signoff_run3_excerpt.txt, the command's own report.json of the run is
copied unchanged to runs/signoff_run3_report.json, and runs/signoff.csv
holds the figures that the run wrote with --record. The pending list at its start had no row for
slack or ir; both are listed now.

=============  =========  ===========================================================
Check          Verdict    Figure or finding
=============  =========  ===========================================================
lock           PASS
size           PASS
structure      PASS       38 listed constant outputs, 62 listed unread inputs
placement      PASS
design         PASS
grid           PASS
coverage       PASS
crossings      PASS
equiv          PASS
bench          PASS       16 of 16 items
lvs            PASS
macros         PASS
rtl            PASS       30 of 118,584 compare points rest on 20,000 random cycles
parasitics     PASS
electrical     PASS       13 of 13 items
slack          FAIL       setup at SS in func: -2.3 ps on 2 of 79,027 endpoints
                          (m_axi_bvalid to u_mover.u_axi_if.u_b_skid.skid_data[1]);
                          hold at FF +4.19 ps; shift setup +403 ps, hold +4.19 ps
corners        PASS
power          PASS       181.42 mW (power_mw)
gatesim        PASS       24 of 24 items
ir             FAIL       VSS 2.36% (16.5 mV at u_mover.u_rrb.g_bank[0].g_slice[2]
                          .u_rf.u_macro), VDD 1.68%
routing        PASS
drc            PASS
mutants        PASS
exceptions     PASS
clocks         PASS       port skew at SS 27.0 ps on clk_core (at most 43.5 ps)
constrained    PASS
sdc            PASS
goals          PASS       4 of 4
=============  =========  ===========================================================

The setup miss is explained in runs/010_constraints_after_parasitics.rst:
the flow's eco and final stages read the constraints before the parasitics,
and counted the port budgets from a register about 14 ps earlier than the
mean clock arrival. The VSS drop fell from 179.5% (run 007) to 2.36% with
the M7 straps back; its remaining excess over VDD is not explained yet (the
final DEF has the same strap and via counts on both nets).
