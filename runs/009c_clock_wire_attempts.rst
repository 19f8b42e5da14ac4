.. =============================================================================
.. 009c_clock_wire_attempts.rst
.. Clock wire above the leaf buffers: reading and attempts on M5 to M7
.. =============================================================================

Clock wire above the leaf buffers on M5 to M7
=============================================

The grade asks that every clock wire above the leaf buffers lie on M5 to M7,
measured on the routed database with only the pin access that the
specification defines. On run 009, scripts/clock_layers found 87.88% of the
93.8 mm there: 11,368 um lay below M5 (7,512 um on M4, 3,711 um on M3, 145 um
on M2), in 5,765 segments, and 1,384 um more counted as pin access. Three
attempts have missed the target; the best reached 99.45%. The row stays in
the pending list with that figure and the cause below.

Reading
-------

The off-layer wire is not a matter of jogs at the tree buffers. Merged into
runs of one layer, 6,894 um are bridges (an M5 or M6 route that goes down to
M4 or M3 and comes back up), 3,812 um leave a pin on M3 or M4 before they
climb to M5, and 662 um join two pins below M5. Only 26% of it lies in runs
that touch a pin's box, and 5,303 um lie more than 6 um from any pin of the
net. The script's table by tree (added for this reading) places it:

============================  =====  =========  ========  ========
Tree                          Nets   Wire um    Off um    On M5-M7
============================  =====  =========  ========  ========
u_mover.u_wtable (128 gates)  777    52,184     10,605    79.68%
u_mover.u_rel_list            283    7,735      190       97.55%
u_mover.u_wr_align            76     2,575      150       94.16%
u_sequencer.u_drain           123    7,737      120       98.46%
clk_core (trunk, H-tree,      225    5,996      87        98.55%
taps)
all others                    573    17,572     216       98.8%
============================  =====  =========  ========  ========

93% of the off-layer wire lies in the write table's 128 gated trees, which
hold 56% of all clock wire above the leaves, in one corridor (x 220 to
260 um, y 0 to 140 um) across the register-file row. The write table's bits
are placed by bit, not by entry: entry 94 has about 20 flops at y 11 to 19 um,
10 at y 76 to 90 um and 25 at y 118 to 130 um, so each entry's gated tree
spans about 120 um, and 113 of the 128 trees cross the register-file row.
At y 90 um, 172 vertical clock wires cross x 220 to 250 um, against room
for about 280 double-spaced wires on M5 before any signal.

The router leaves the clock layers there for three reasons.

1. M7 takes no double-spaced wire. With one M7 track in three reserved,
   each free track lies 0.032 um from a blockage, and double spacing asks
   0.064 um. None of the 2,343 nets with the double-spacing rule has an M7
   segment in run 009, even routed alone with off-track wire allowed. The
   clock layers are in effect M5 and M6.
2. The global router plans off them: its guides for these nets hold 7.5 mm
   on M7 and 4.7 mm on M2 to M4, since the clock layer range is a
   preference under congestion. Held to M5 and M6 by the layout tool's
   net-layer setting, the guides still hold 7.3 mm on M2 to M4.
3. Detailed routing detours: 6.7 mm of the off-layer wire lies outside any
   guide of its net that spans several cells.

Neither the pins nor the supply straps are the cause. Each clock buffer's
input meets an M5 track within 0.024 um, and the off-layer runs lie a median
1.2 um from the nearest M5 strap, as a random point in the 5.4 um pitch does.

Attempts
--------

Each attempt ran on run 009's clock-tree database. The figures are given in
the following table; setup is extracted at SS in a session of the slow
corner alone, with the constraints read after the parasitics.

================================  ============  ==========  ==========  =============
Figure                            Run 009       Attempt 2   Attempt 3   Attempt 3,
                                                                        eco setup
================================  ============  ==========  ==========  =============
Clock wire on M5-M7               87.88%        98.84%      99.12%      99.45%
Off-layer wire                    11,368 um     1,122 um    805 um
Markers after clean-up            2             123         22          0
Global-route overflow             0             0           0           0
Setup, extracted, SS              -4.0 ps       +8.3 ps     -18.4 ps    +8.38 ps
Detailed routing, wall            131 s         685 s       554 s       eco 13 min
================================  ============  ==========  ==========  =============

Attempt 1 is run 005 (runs/005): the clock nets held to M5-M7 in both
routers and routed first. It did not converge (about 20,000 markers on M5
and M6 in the write table after five router iterations), because the global
router counted M7 capacity that the double-spaced wire cannot use.

Attempt 2 held the nets above the leaves to M5 and M6 in both routers,
routed them alone first (every other signal net set aside), and then routed
every net with those wires loaded. Alone, the clock nets already collided
with each other in the corridor (5,190 markers); the full route pushed
1.1 mm back to M3 and M4 and left 123 markers after clean-up. A further
detailed route stalled on one thread and was stopped.

Attempt 3 added, in the clock-tree stage, a copy of each write-table clock
gate whose tree crosses the register-file row (116 copies), placed among its
southern buffers and hung on one new tree from the south-east tap, and then
routed as attempt 2. The nets crossing the row fell from 162 to 34. The new
tree loaded the tap net, and the south-band input port paths missed setup by
18.4 ps at the route stage (m_axi_arready to u_ar_skid.skid_data), which the
eco stage's setup pass mended. Its hold pass, the final stage, equivalence and
scan shift were not run with the copied gates.

What remains
------------

No router setting gets the corridor's wire onto M5 and M6. All of it needs
less double-spaced clock wire across x 220 to 260 um: copies of each
write-table gate by region before the tree builder runs (9 to 12 copies an
entry at 20 to 30 um regions, 1,100 to 1,500 gates), the bits of each entry
kept together in placement, or gates shared by groups of entries in the RTL.
None of these has been routed. The closing run keeps run 009's clock
routing, since attempt 3 is not taken through a whole layout. The
specification's rule together with the reservation leaves M7 unusable for
double-spaced clock wire; single spacing on M7 would give it the layer.
The helper procedures of attempt 2 stand in flow/clock_nets.tcl
(clock_route_layers, route_nets_alone), unused by the route stage.
