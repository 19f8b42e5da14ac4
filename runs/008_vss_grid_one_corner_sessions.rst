.. =============================================================================
.. 008_vss_grid_one_corner_sessions.rst
.. VSS straps on M7 again; timing one corner a session; markers routed again
.. =============================================================================

Run 008: VSS grid, one corner a session, markers routed again
=============================================================

Run 008 (flow of commit 4625b37 up to the route stage, frozen RTL, 4
threads; the eco stage of commits 825ccf2 and 89c5ccd) took run 007's
floorplan rule and changed three things. It is not the layout of record:
its second eco pass broke setup at SS, and run 009 replaced it.

- The reserved M7 tracks' obstructions are made after the power grid. The
  floorplan then has the same M7 stripe segments on VDD and VSS (1,045 each
  in the DEF); in run 007 the grid builder had dropped 54 of the 55 VSS
  straps on M7, which sign-off run 2 read as 179.5% static drop on VSS.
- The eco stage times the slow corner alone, and the fast corner is timed
  in a session of its own (flow/corner_timing.tcl). With both corners in
  one session, each port budget's reference pin is one register picked to
  be near both corners' mean arrivals at once, where sign-off picks the
  register at each corner's own mean. On run 007's final database a
  session of the slow corner alone read m_axi_rdata[37] to
  u_mover.u_axi_if.r_data[49] at -8.7 ps on the flow's extraction and
  -2.2 ps on sign-off run 2's, where the flow's two-corner session had read
  the design's worst path at +10.6 ps; sign-off run 2 read -2.0 ps.
- Markers that the router's clean-up leaves are routed again
  (flow/reroute.tcl): the nets that a marker names and every net on the
  same macro's pins within 1 um of it lose their wires and are routed again,
  in rounds.

Results
-------

=====================================  ==============================================
Figure                                 Run 008
=====================================  ==============================================
Setup at SS, placement                 +32.4 ps (ideal clocks)
Setup, hold after the clock tree       +4.0 ps, +15.0 ps (two corners, estimates)
Route stage                            overflow 0; 6 markers; setup +12.7 ps, hold
                                       +9.7 ps (two corners, estimates)
Eco, first pass (SS alone)             setup +16.3 ps extracted, nothing to repair;
                                       rerouting took the 6 markers to 3, 3 and 0
                                       in three rounds (26, 25 and 13 nets)
Hold at FF, one-corner session         -9.65 ps on m_axi_bresp[0] to
                                       u_mover.u_axi_if.u_b_skid.skid_data[0]; 25
                                       input-port paths under zero
Eco, second pass (FF alone)            hold repair inserted 2,989 hold buffers and
                                       resized 530 instances for 18 failing
                                       endpoints: hold +3.7 ps at FF
SS after the second pass               setup -39.9 ps, TNS -554.6 ps, on input-port
                                       paths (mmu_rpl_valid, m_axi_bresp, m_axi_rdata)
=====================================  ==============================================

The six markers after detailed routing all stood at the pins of the two
unmirrored register files at pin-edge phase 12 (bank 1, slices 5 and 7):
M4 end-of-line and spacing faults against the ends of the macros' supply
stripes, and one M4 short to VDD. Routing only the named nets again moved
the fault to the next pin (six rounds left 3 markers), which is why the
window takes the neighbouring pins along. The unmirrored register files at
phase 0 had no marker, and run 009 keeps every one of them at phase 0.

The second eco pass shows the cost of repairing hold at FF without the
slow corner in view: the hold buffers on the input-port paths took the
setup slack of the same paths at SS. Run 009, whose placement and tree
differ, had no hold miss at FF to repair, so the question stays open for a
layout that has one.
