.. =============================================================================
.. 009b_supply_strap_alignment.rst
.. Static drop on VSS: M8 and M9 straps aligned to their own net
.. =============================================================================

Static drop on VSS: the upper straps over their own net
=======================================================

Sign-off run 3 on run 009 failed the static drop limit of 2% on VSS. The
lines of its ir check were these::

    Net              : VSS                Net              : VDD
    Worstcase IR drop: 1.65e-02 V         Worstcase IR drop: 1.17e-02 V
    Average IR drop  : 2.46e-03 V         Average IR drop  : 1.24e-03 V
    Percentage drop  : 2.36 %             Percentage drop  : 1.68 %

The worst VSS node was the register file of bank 0, slice 2
(u_mover.u_rrb.g_bank[0].g_slice[2].u_rf.u_macro, 16.5 mV), and the worst VDD
node clock_macro_16 (11.7 mV).

Cause
-----

The two nets had the same supply pins (27 M9 straps each), the same strap
and cut counts on every layer (M5 171 straps, M6 36, M7 55, M8 18, M9 27; V6
7,920 cuts, V7 20,790, V8 95,256 on each net), and alike register-file pins
(44 M4 stripes each, VSS from y 0 and VDD from y 0.384 um at 0.768 um
pitch). The drop analysis attaches a macro's current at the centre of each
net's pin box, which falls on a stripe of the other net for both, and
spreads it over all 220 M4 nodes, so the macros treat the nets alike too.

What differed was the place of the M8 straps against the M6 straps, and of
M9 against M7. Current from M6 to M8 runs along the M7 straps, which are one
track wide (about 12.5 ohm/um). Every other VDD M6 strap stood 0.05 um from
a VDD M8 strap, while no VSS M6 strap came closer than 1.24 um to a VSS M8
strap, and the other of each pair 2.27 um. One level up, about 20 of the 27
VDD M9 straps lay over a VDD M7 strap and no VSS one did. The current files
of sign-off run 3 show it: the M8 segment currents add up to 0.58 A on VDD
and 1.16 A on VSS, and the M7 ones to 0.22 A and 0.38 A. In the buffer row
the VSS map (same analysis, per layer, 2 um bins) read 15.3 mV on M6 and
1.7 mV on M8 at the worst place, so about 13 mV of the 16.5 mV was lost on
M7.

A second fault was found on the way. The M7 straps stood half a track
(16 nm) west of the free track centres, because the grid builder takes the
offset as a strap's centre and the script gave its edge. The VSS strap's
edge stood 16 nm from a reserved track, where M7 needs 32 nm of spacing, so
a crossing bus on that track at the top level would have been too close.

Fix
---

flow/pdn.tcl (commit e5b498c) lays every M8 strap over an M6 strap of its
own net and every M9 strap over an M7 strap of its own net. The pitches
(10.8 um) and widths (1.6 um) stay, and the M9 supply pins too. Since 10.8 um
is 48 nm more than two M7 pitches, the M9 straps are aligned at the core
centre and drift by at most 0.62 um at the edges, within their half width.
The M7 straps sit on the free track centres, 32 nm from a reserved track on
each side.

Results
-------

The grid was first rebuilt on a copy of run 009's final database (the
special wiring and the reserved-track obstructions removed, the committed
grid script run, the obstructions made again), and the sign-off command's
ir check alone was run on it (`--only ir -D layout=...`, 1,715 s). The
figures are given in the following table, with those of the closing run.

===============================  ==========================  ==========================  =============
Figure                           Sign-off run 3 (run 009)    Regrid of run 009           Closing run
===============================  ==========================  ==========================  =============
VDD worst drop                   1.68%, 11.7 mV              1.68%, 11.8 mV              see runs/012
VSS worst drop                   2.36%, 16.5 mV              1.41%, 9.9 mV               see runs/012
VDD / VSS average drop           1.24 / 2.46 mV              0.94 / 0.94 mV
M7 segment currents, VDD / VSS   0.22 / 0.38 A               0.13 / 0.13 A
M8 segment currents, VDD / VSS   0.58 / 1.16 A               0.50 / 0.51 A
===============================  ==========================  ==========================  =============

The drop figures rest on the macros' powers of the limits (1.2 mW for each
register file and 1.8 mW for each SRAM) and on the workload's activity.

What is left
------------

VDD keeps 1.68%, under the limit but with 0.32 points to spare. Its worst
nodes are at the top rows of the buffer row in the register files' pin
channels (clock_macro_12, _16 and _5, y 64 um). About 4.5 mV there is the M7
run from the VDD M6 strap to the nearest VDD M8 strap: with one M8 strap a
net every 10.8 um, only every other M6 strap has one above it. Another
4.5 mV is in the channel's rails: in channel 1 (x 51.0 to 63.2 um) the core's
VDD M5 strap at x 61.99 um reaches 12 nm into the halo of bank 1 and is cut
there, so the channel has one VDD strap against two VSS ones. Two changes
would gain margin and were not tried: M8 straps at 5.4 um pitch over every
M6 pair, or a strap rule that keeps a core strap that only touches a halo.

The rebuild on run 009's routing also put one VDD M7 strap end across a
signal wire (net43953 at x 120.51 um, y 2.26 um), because the VDD M7 straps
now reach the lowest VDD M8 strap. A layout that builds the grid before
routing does not meet this; the routing and DRC checks of the closing run
cover it.
