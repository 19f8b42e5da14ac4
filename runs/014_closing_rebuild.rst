.. =============================================================================
.. 014_closing_rebuild.rst
.. Closing rebuild: make signoff from a clean clone of 2c0bc48
.. =============================================================================

Run 014: closing rebuild
========================

Run 014 is `make signoff` (4 threads) from a clean clone of commit 2c0bc48
beside the project's shared folder, so that the lock is compared. It holds
every change of this closing: the RTL of record aa2dfb6 (review rows F1 to
F3), the aligned supply straps (runs/009b), the constraints read after the
parasitics and the two-corner hold pass (runs/011), the tie cells and the
clock-tree stage's pin channels held (runs/012), and the clock-slew buffers
of the eco stage (runs/013). The layout and views took 44 minutes.

Layout
------

The stages' figures are given in the following table (setup at SS, hold at
FF, both with the grade; route-stage timing on global-route estimates).

==========  =========  =========  ========  =======  ======  =========
Stage       Setup ps   Hold ps    Overflow  Markers  Util %  Cells
==========  =========  =========  ========  =======  ======  =========
place       +26.34     +11.49     n/a       n/a      62.38   168,907
cts         -0.94      +14.75     n/a       n/a      67.81   189,107
route       -37.20     -0.04      0         95       68.55   192,348
eco         +11.13     +3.12      0         0        68.61   192,698
final       +11.13     +3.12      0         0        68.61   192,698
==========  =========  =========  ========  =======  ======  =========

The route stage's repair on global routes ended at -37.2 ps (TNS
-6,863 ps), which the eco stage's setup pass repaired on extracted
parasitics. The eco stage put 150 clock-slew buffers in its setup pass and
25 in its hold pass; the worst clock pin of the final stage is 62.7 ps at
SS. clk_core arrives at its registers 413.1 ps after its port at SS (spread
100.0 ps) and 251.7 ps at FF (82.4 ps); clk_fe at 136.0 ps and 84.1 ps.
Synthesis gave 110,848 cells and 38,179 registers; SLVT cells are 10.34% of
the final instances.

Sign-off
--------

The whole sign-off run of the rebuild (sign-off run 5) passed lock, size,
design, structure, placement, grid, crossings, coverage, equivalence,
macros, LVS and bench, and then errored in every timing check::

    ERROR slack        0 of 1 items passed, 2114 s
            error run: openroad exited with 1: Error: error writing "file4": no space left on device

Scratch layouts of this closing had filled the disk. They were deleted
(with run 015's database among them), and the sign-off command was run again
on run 014's database from the same clone (sign-off run 6, 6 cores).

Sign-off run 6 had no verdict: it was stopped with the session that ran
it, and its folder was lost with the machine. Its log, as last read before
the stop, showed lock, size, design, structure, placement, grid, crossings,
coverage, equiv, macros, lvs, bench, rtl, electrical (13 of 13), parasitics,
slack (42 of 42), corners, power and gatesim (24 of 24) passed, and the
other checks (ir, routing, drc, clocks, sdc, constrained, exceptions and
goals among them) still running. Its figures are not recorded in runs/signoff.csv. The
closing run is run 016 (runs/016_closing_release).

Project checks
--------------

The project's own checks on run 014's final database are given in the
following table.

===========================  ==========================================  ======
Check                        Figure                                      Result
===========================  ==========================================  ======
Four-state run (xcheck)      12 bench runs, no unknown control output    pass
Clock wire on M5-M7          88.37% of 103,192.5 um                      fail
Reserved M7 tracks           1,547 of 1,547, no wire on them             pass
Scan shift                   80 of 80 chains flush                       pass
SLVT share                   10.34% of instances                         pass
Floorplan: keep-outs         18 logic cells in 8 pin channels            fail
Floorplan: scan chains       chain 70 ends at no scan output             fail
Floorplan: the other nine    outline, utilization 68.6%, macros, pins,   pass
                             layers, tracks, scan exclusions
===========================  ==========================================  ======

The scan-chain failure is the check's own: chain 70 reaches its scan output
through four CKINVDCx20 inverters that the repair put in, and the check did
not pass the kit's clock inverters. With that mended (commit 052339b) the
check passes on run 014's final DEF with all 38,157 scan flops on their
chains, and the scan shift simulation flushes every chain. The make target
of the routed checks stopped at the clock-layer failure, so the track, scan
shift and SLVT checks were run by hand on the same database; the target now
runs all of them (commit b089b4f).

After run 014
-------------

The keep-out miss comes from the legalizing of the route stage (1 cell) and
of the eco stage (17 cells: the clock-slew buffers and the routed repair),
which left the channels soft. Commit f8b0770 holds them hard in both stages.
Run 015 is run 014's clock-tree database taken through the route and eco
stages of that commit: no logic cell stands in the channels after either
stage, every scan flop is on its chain, the eco stage ends with no router
marker, setup at SS +9.85 ps (slow corner alone), hold at FF +3.09 ps, and
the worst clock pin at 63.4 ps. Run 015 has no final stage and no sign-off
run, and its database was deleted with other scratch files when the disk
filled (below), so its figures are those of its logs.
