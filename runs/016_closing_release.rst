.. =============================================================================
.. 016_closing_release.rst
.. Closing run: the layout of commit 02b24cd and its sign-off runs
.. =============================================================================

Run 016: closing run
====================

Run 016 is the layout that ``make release`` (4 threads) built in a clean
clone of commit 02b24cd beside the project's shared folder, so that the lock
is compared. Commit 02b24cd holds every change of the closing and the route
and eco stages that hold the register files' pin channels (commit f8b0770,
trialed as run 015 on run 014's clock tree). The layout and views took 46
minutes. The sign-off step of that ``make release`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with runs/signoff.csv and so cannot write
them. Commit e065a9b makes ``make signoff`` record and ``make release``
apply the release bars. The same clone was brought to e065a9b and ran ``make
signoff`` (sign-off run 7, 6 cores). Between the two commits no stage's
inputs changed: every stage's input checksums were equal, and the build step
took 2 s without running a stage. The commits in between change only the
landing test, the sign-off script, the README, the pending list and the run
records.

Layout
------

The stages' figures are given in the following table (setup at SS, hold at
FF, both with the grade; route-stage timing on global-route estimates; the
final row times each corner in a session of its own).

==========  =========  =========  ========  =======  ======  =========
Stage       Setup ps   Hold ps    Overflow  Markers  Util %  Cells
==========  =========  =========  ========  =======  ======  =========
place       +26.34     +11.49     n/a       n/a      62.38   168,907
cts         -0.94      +14.75     n/a       n/a      67.81   189,107
route       -24.90     -3.59      0         123      68.63   192,915
eco         +8.38      +3.09      0         0        68.75   193,421
final       +9.85      +3.09      0         0        68.75   193,421
==========  =========  =========  ========  =======  ======  =========

The place and clock-tree stages equal run 014's, as their inputs are the
same. The route stage, which now holds the pin channels hard, ended its
global-route repair at -24.9 ps (run 014: -37.2 ps), and the eco stage
repaired it on extracted parasitics and cleared the router's 123 markers. The
final stage's setup and hold equal run 015's eco figures (+9.85 ps at SS
alone, +3.09 ps at FF), so the route and eco stages repeat exactly on the same
clock tree. clk_core arrives at its registers 413.6 ps after its port at SS
(spread 105.7 ps) and 252.0 ps at FF (86.5 ps); clk_fe at 135.9 ps and
84.0 ps. The macro clock pins stand from -14.8 to +60.2 ps off the clk_core
mean at SS and from -23.2 to +30.1 ps at FF. Synthesis gave 110,848 cells
and 38,179 registers; SLVT cells are 10.41% of the final instances.

Sign-off
--------

Sign-off run 7 took 2 hours 26 minutes on 6 cores and ended::

    SIGNOFF FAIL copy_seq (not signed off): 26 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole excerpt is runs/signoff_run7_excerpt.txt, the report
runs/signoff_run7_report.json, and the recorded figures runs/signoff.csv.
Its main figures are given in the following table.

======================================  ==========================================
Item                                    Sign-off run 7
======================================  ==========================================
Slack, 42 items (2 modes, 3 corners)    setup +15.1 ps (func, SS), hold +2.7 ps
                                        (func and shift, FF)
Electrical, 13 items                    worst slew 83.3 ps (limit 90), worst
                                        load 5.7 fF (limit 23.0)
Clock slew at TT                        43.7 ps (limit 60)
Port register skew, clk_core            58.1 ps at SS, 51.1 at TT, 48.4 at FF
                                        (limit 43.5), 2 of 1,621 registers
Port register skew, clk_fe              1.9 ps (limit 62.5)
Static IR drop                          VDD 1.80% (12.6 mV), VSS 1.70% (11.9 mV),
                                        both at clock_slew154586 (236.5, 66.2)
Power on the workload (TT)              183.6 mW, 135.7 of it in the macros
Coverage                                lines 99.7%, branches 99.1%
Mutants                                 28 of 30, control 18 of 20
Gate-level simulation                   24 of 24
DRC                                     21 markers of V7.M7.EN.1 (fail)
======================================  ==========================================

drc
~~~

The deck ran on 120 of the die's 600 windows and found 21 V7 cuts, all at
y = 2.277 um or y = 192.453 um, that the one-track M7 supply straps enclose
by 4 nm at their ends (V7.M7.EN.1 wants 11 nm on two opposite sides). The
grid builder ends each M7 strap flush with the outer edge of the first and
last M8 straps, and the V7 array of that crossing fills the M8 strap's width
to 4 nm from its edge; a strap one cut wide encloses the cut on neither
side. Seen in the GDS at x = 265.68 um: M7 from y = 2.257 um, the lowest V7
cut from 2.261 um. The deck samples windows, so earlier layouts with the
same grid (runs 012 and 014) may have had the same cuts unjudged.

Commit aab4550 makes the final stage lengthen each such strap end past its
last V7 and V6 cut by 24 nm, by a patch on the strap's own special wire,
and stop if a second pass finds any left. Its first version took a patch,
which is shorter than it is wide, for a strap across the layer, so the
second pass saw the 110 ends unmended and the stage stopped ("strap ends
still enclose a cut by too little"); the strap direction now comes from the
layer. On run 016's eco database it put
110 patches for V7 cuts and 110 for V6 cuts (the V6 arrays at the far ends
are enclosed by exactly 11 nm), and the second pass found none; the router's
check and the timing of the final stage are unchanged (router markers 0,
setup +9.85 ps at SS and hold +3.09 ps at FF in the flow's reports).

The drc check alone (``signoff run --only drc``) on that database, the
final stage of commit aab4550 on run 016's eco database, passed::

    PASS  drc          3 of 3 items passed, 1770 s

It ran on 120 of the 600 windows, and its 76,921 markers of the unjudged
stock rules equal those of sign-off run 7 rule for rule, so the windows are
the same; no V7.M7.EN.1 marker is left. The
drc check of a whole sign-off run on a closing run has still to confirm
it.

clocks
~~~~~~

Two port registers of the write table, ``g_entry[35].stored[31]`` (the worst)
and one other that the report does not name, are clocked up to 58.1 ps after the clk_core mean at
SS. They stand at the north edge (199.6, 192.0 um), and their clock comes
from entry 35's clock gate at (274.9, 67.2 um) through the gate's tree and
two clock-slew buffers in series: the eco stage's setup pass put one ahead
of the leaf buffer (its input at 60.4 ps, over the 58 ps target), and its
hold pass put a second ahead of the first (65.4 ps). Each adds a stage of
delay that the port registers' skew budget does not hold. Raising the
target would leave clock pins above the 60 ps clock transition limit at SS,
which the requirement sets without a corner, so it is not the fix. The
fix is open: the clock-slew pass should size up the driver of a net whose
loads include port registers, or put the buffer before the split of the
gate's tree, rather than add stages in series; it has not been written.

Project checks
--------------

The project's own checks on run 016's final database, from the ``make
signoff`` of sign-off run 7, are given in the following table.

===========================  ==========================================  ======
Check                        Figure                                      Result
===========================  ==========================================  ======
Four-state run (xcheck)      12 bench runs, no unknown control output    pass
Clock wire on M5-M7          87.95% of 103,258.0 um                      fail
Reserved M7 tracks           1,547 of 1,547, no wire on them             pass
Scan shift                   80 of 80 chains flush                       pass
SLVT share                   10.41% of instances                         pass
Floorplan, all eleven        outline, utilization 68.8%, macros, keep-   pass
                             outs (0 logic cells in 8 pin channels),
                             pins, layers, tracks, 80 scan chains with
                             38,157 flops, scan exclusions
Abstract: reserved tracks    1,547 of 1,547 open, 7 other layers closed  pass
Abstract: crossing wires     1,547 wires with 0 markers                  pass
===========================  ==========================================  ======

The clock-layer miss stands in the pending list after three attempts
(runs/009c); ``make signoff`` counts that step as open since its only failed
check has its own row. The tables of the clock-layer report are in
runs/run016_clock_layers_excerpt.txt: 93.8% of the wire off M5-M7 lies in
the write table's gated trees (11,693 of 12,442 um), as on run 014.

Before and after
----------------

Each class of the closing is given with its first failing figure and its
figure on run 016 in the following table.

======================  ===================================  =================================  ==========================
Class                   Before                               Cause and fix                      Run 016
======================  ===================================  =================================  ==========================
Setup at SS             slack check failed (sign-off run 3   constraints read after the         setup +15.1 ps, hold
                        on run 009)                          parasitics, two-corner bounded     +2.7 ps (sign-off run 7)
                                                             hold pass (runs/011)
Static IR drop          VSS 2.36%, VDD 1.68% (sign-off       M8 and M9 straps put over M6 and   VDD 1.80%, VSS 1.70%
                        run 3)                               M7 straps of their own net
                                                             (runs/009b)
Clock pin slew          2 clock buffer inputs above 90 ps    clock-slew buffers in the eco      electrical 13 of 13
                        (sign-off run 4)                     stage (runs/013)
Keep-outs               1,024 logic cells in the pin         channels hard in every placing     0 cells
                        channels (run 009); 18 on run 014    stage (runs/012, runs/014)
Clock wire on M5-M7     87.88% (run 009)                     three attempts (runs/009c)         87.95%, open
V7 enclosure (drc)      21 markers (sign-off run 7)          strap ends lengthened in the       no whole sign-off run yet
                                                             final stage (aab4550)
Port register skew      58.1 ps at SS (sign-off run 7)       two clock-slew buffers in series;  open
                                                             fix not written
======================  ===================================  =================================  ==========================

After run 016: port registers in the clock-slew pass (run 017)
--------------------------------------------------------------

Commit 26f1bb6 makes the eco stage's clock-slew pass find the port
registers, those that a data or scan port reaches or that reach one through
logic alone (2,005, against the 2,003 of sign-off run 7's clocks check), and
the clock pins on their way up the tree (2,591). Such a pin gets a buffer
only above 75 ps at SS, within sign-off's 90 ps at SS; elsewhere the 58 ps
target stands. The port register ``g_entry[35].stored[31]`` is the last
flop of scan chain 53, which reaches ``scan_out[53]`` through the kit's
clock inverters, so the scan ports count.

Run 017 is run 016's route database taken through the eco and final stages
of that commit (not a clean rebuild). Its figures are given in the
following table.

==================================================  ==============  ==============
Item                                                Run 016         Run 017
==================================================  ==============  ==============
Clock-slew buffers, setup and hold passes           152 and 32      148 and 32
Pins left unbuffered on the way to port registers   none            4 and 5 (60.4
                                                                    to 67.4 ps, SS)
Setup at SS, hold at FF (final stage)               +9.85, +3.09    +7.31, +3.12
Router markers                                      0               0
clk_core register mean at SS (clock report)         413.6 ps        413.6 ps
Capture clock of ``g_entry[35].stored[31]`` at SS,  431.5 ps        409.6 ps
flow's timing with the extracted parasitics
Sign-off slack and electrical checks alone          pass (run 7)    pass, 42 of 42
                                                                    and 13 of 13
==================================================  ==============  ==============

The register is clocked 21.9 ps earlier against an unchanged mean, which
would take sign-off run 7's 58.1 ps to about 36 ps; that is an estimate. The
clocks check itself was started on run 017 (``signoff run --only
clocks,electrical,slack``) and had not ended when the session stopped: its
timing audit runs for more than an hour and a half on one core. The port
skew rows stay in the pending list until a whole sign-off run judges them.
