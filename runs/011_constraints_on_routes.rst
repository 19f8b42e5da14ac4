.. =============================================================================
.. 011_constraints_on_routes.rst
.. Clock-tree, route and eco stages with constraints after parasitics
.. =============================================================================

Run 011: constraints on the routes, hold repair bounded by setup
=================================================================

Run 011 is run 009's placed database (RTL d5dd88c, grid of run 009) taken
through the clock-tree, route, eco and final stages of commit d9f5fdc, on 4
threads (30.7 minutes, 10.9 GB at most). It tried three changes before the
closing rebuild.

1. The clock-tree and route stages read the constraints once the timer has
   the parasitics (placement estimate, then global routes), as the eco and
   final stages have done since run 010. Up to run 010 the route stage read
   them first, its port budgets counted from a register picked on the
   placement's estimate, and its hold repair put about 150 ps of hold
   buffers on input paths (m_axi_bvalid) that sign-off run 3 then found
   2.3 ps short of setup at SS.
2. The eco stage's hold pass times both corners, so that a hold cell at FF
   goes in only where the path's setup slack at SS allows it. In run 008 a
   hold pass at FF alone added 2,989 hold buffers and broke setup at SS by
   39.9 ps.
3. The clock-tree stage holds the tie cells where placement left them,
   outside the register files' pin channels.

Two corners in one session
--------------------------

The eco stage had timed one corner a session because a two-corner session
picks one reference register for both corners. With the constraints read
after the parasitics that costs nothing. On run 010's final database and
SPEF, the register picked in a two-corner session lies 0.01 ps from the
mean clock arrival at SS (394.10 ps) and at FF (250.37 ps), and clk_fe's
likewise (121.45 ps and 79.09 ps). The worst setup slack read +9.98 ps with
both corners against +9.91 ps with the slow one alone, and hold +3.27 ps in
both.

Results
-------

The stages' figures are given in the following table. The eco stage's
setup pass ran at SS alone and its hold pass with both corners; the final
stage times SS alone and FF in a session of its own.

================================  =================  =================
Figure                            Run 009            Run 011
================================  =================  =================
Clock tree, setup / hold          +3.8 / +15.0 ps    +2.3 / +13.5 ps
Route, setup / hold               -7.0 / +7.3 ps     +2.3 / +6.8 ps
Route, hold buffers               2,918              4,199
Eco hold pass, hold before        n/a                -5.35 ps
Eco hold pass, hold buffers       not recorded       2,926
Final, setup SS / hold FF         +11.8 / +3.3 ps    +8.96 / +10.44 ps
Router markers after eco          0                  0
Sign-off slack check              setup -2.3 ps      setup +14.6 ps,
                                  (sign-off run 3)   hold +10.1 ps
================================  =================  =================

The sign-off command's slack check alone on run 011's final folder
(runs/signoff_run011_slack_excerpt.txt) passes every timing item in both
modes at every corner, 42 of 43; the one failing item was the pending row
of run 009's setup miss, under which nothing failed any more, and the row
was removed. The route stage's estimate read hold +6.77 ps at FF, and the
extraction of the routed database -5.35 ps, so the eco stage's hold pass
still does most of the hold repair.

Keep-outs
---------

The floorplan check still failed on run 011's final DEF with 1,024 logic
cells in the pin channels, all TIEHIx1. The tie cells were held, but the
repair then found each tie too far from its register-file pin and added a
second tie at the pin, inside the channel (the layout tool's message: added
1,041). A session on run 009's placement with the tie nets held as well
(the layout tool's dont-touch) added none. Commit 536c36f holds both, and
the closing rebuild shows the result.
