.. =============================================================================
.. 005_frozen_outline.rst
.. First run on the frozen outline, stopped in detailed routing
.. =============================================================================

Run 005: frozen outline, stopped in detailed routing
====================================================

Run 005 is the first on the frozen outline (die 296.946 x 197.910 um, core
292.626 x 193.590 um; Floorplan, Outline, in the specification), with the
fixed scan reorder, 4 threads. It was stopped in detailed routing.

What it changed against run 004
-------------------------------

- Outline. Placed cells and macros fill 62.4% of the core after placement
  repair (70.3% in run 004). Setup at placement is +28.5 ps, hold +8.7 ps.
- Register-file pins. In run 004 the four register files whose pin edge lay
  at one phase of the M5 tracks (edge less the first M5 track, modulo the
  48 nm pitch: 8 nm for mirrored macros, 24 nm for the others) held 1,570 of
  the 1,896 router markers; the twelve others held none. The floorplan now
  steps such a macro one 0.108 um grid step away from its pin channel, and
  also one whose edge an M5 strap of the core grid crosses, where the grid
  builder drops the M4-M5 vias (PDN-0195, 44 vias at one register file in a
  first try of this outline). No PDN-0195 warning is left.
- Test-mode nets. Slew and load repair now lifts the case analysis on
  scan_mode for its own run, so that the clock gates' test enables get a
  buffer tree; whole sign-off run 1 read 87 slew misses on them at SS.
- Clock nets. The 1,742 clock nets above the leaf buffers were held to
  M5-M7 in both routers and routed first.

Why it was stopped
------------------

After global routing (overflow 0, setup +15.4 ps, hold +7.1 ps) detailed
routing stood at about 17,000 to 20,000 markers in its fifth iteration,
most of them shorts and spacing on M5 and M6 between clock nets at x 200 to
225 um, y 110 to 150 um. That is the write table: each of its 128 entries
has a clock gate, and the tree below each gate is three nets deep above
its leaf buffers (gate to root buffer, root to a second buffer, that to
about seven leaf buffers), all with double spacing. Held to M5-M7 and routed
first, those 384 short nets crowd the upper layers of a 25 x 40 um area.
The global router had named the same area the tightest of the die (122% of
what detailed routing can fill). At that point the register files on the
mirrored side were clean at their pin edges; those on the other side had 58
to 124 markers each, signal shorts on M5 and M6 of an unfinished route.

Run 006 keeps the outline, the pin phase rule and the test-mode repair,
takes the clock layer hold and first routing out (settings
route_clock_keep_layers and route_clock_first), and adds the register
files' own M5 straps for static drop.
