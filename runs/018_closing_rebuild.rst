.. =============================================================================
.. 018_closing_rebuild.rst
.. Closing run: clean rebuild of commit b12375e and its sign-off runs
.. =============================================================================

Run 018: closing run
====================

Run 018 is the layout that ``make signoff THREADS=4`` (sign-off on 6 cores)
built in a clean clone of commit b12375e beside the project's shared folder,
so that the lock is compared. Commit b12375e holds the final stage's strap-end
patch (aab4550) and the eco stage's rule for clock pins on the way to port
registers (26f1bb6), and its pending list holds only the clock-wire row.

A first clone of commit e4235e5 was stopped 12 minutes into its layout, in
the clock-tree stage. Its pending list still held the drc and port-skew rows,
and a probe row under a check that passes (``copy_seq:size:nothing``, with
``signoff run --only size``) showed that the command fails a check under a
pending row that covers nothing::

    FAIL  size         2 of 3 items passed, 89 s
            fail pending/nothing: nothing fails under the pending row copy_seq:size:nothing: remove the row

so that run could not have given SIGNOFF PASS had both fixes held. Commit
b12375e takes the two rows out, and the clone was made again from it.

Layout
------

The layout and views took 2,694 s (45 minutes). The stages' figures are given
in the following table (setup at SS, hold at FF, both with the grade;
route-stage timing on global-route estimates; the final row's hold is that of
the FF session).

==========  =========  =========  ========  =======  ======  =========
Stage       Setup ps   Hold ps    Overflow  Markers  Util %  Cells
==========  =========  =========  ========  =======  ======  =========
place       +26.34     +11.49     n/a       n/a      62.38   168,907
cts         -0.94      +14.75     n/a       n/a      67.81   189,107
route       -24.90     -3.59      0         123      68.63   192,915
eco         +8.52      +3.12      0         0        68.74   193,370
final       +7.31      +3.12      0         0        68.74   193,370
==========  =========  =========  ========  =======  ======  =========

The stage inputs' checksums up to the route stage equal run 016's, and the
route stage's DEF is byte for byte that of run 016. The final DEF is byte for
byte that of run 017 (run 016's route database through the eco and final
stages of commit 26f1bb6, runs/016), so the layout repeats exactly at a
pinned thread count. clk_core arrives at its registers 413.6 ps after its
port at SS (spread 107.1 ps) and 252.2 ps at FF (86.1 ps); clk_fe at 135.9 ps
and 84.0 ps (final stage's clock report). SLVT cells are 10.41% of the
instances.

Sign-off run 8
--------------

Sign-off run 8 is the sign-off step of that ``make signoff``
(``signoff run signoff/copy_seq.toml -j 6 --record``). It took 9,389 s
(2 hours 36 minutes) and ended::

    SIGNOFF PASS copy_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt is runs/signoff_run8_excerpt.txt, the report
runs/signoff_run8_report.json, and the recorded figures runs/signoff.csv.
Its main figures are given in the following table.

======================================  ==========================================
Item                                    Sign-off run 8
======================================  ==========================================
Slack, 42 items (2 modes, 3 corners)    setup +12.3 ps (func, SS), hold +2.3 ps
                                        (func and shift, FF)
Electrical, 13 items                    worst slew 83.8 ps (limit 90), worst
                                        load 5.7 fF (limit 23.0)
Clock slew at TT                        38.6 ps (limit 60)
Port register skew, clk_core            42.0 ps at SS, 40.7 at TT, 41.2 at FF
                                        (limit 43.5), 0 of 1,621 registers over
Port register skew, clk_fe              1.9 ps at SS, 2.8 at FF (limit 62.5)
Static IR drop                          VDD 1.80% (12.6 mV), VSS 1.70% (11.9 mV),
                                        both at clock_slew154584 (236.5, 66.2)
Power on the workload (TT)              183.5 mW
Coverage                                lines 99.7%, branches 99.1%
Mutants                                 28 of 30, control 18 of 20
Gate-level simulation                   24 of 24
DRC                                     3 of 3 items, no marker of a judged rule
LVS, equivalence, routing               7 of 7, 6 of 6, 6 of 6
======================================  ==========================================

drc
~~~

No V7.M7.EN.1 marker is left: the strap ends that the final stage lengthens
since commit aab4550 hold in a whole run, as in the drc check alone on run
016's patched database (runs/016).

clocks
~~~~~~

Every port-skew item passes. The worst clk_core port register is now
``u_host_if.u_cmd_fifo.read_ack``, clocked 42.0 ps before the mean at SS;
the latest is the write table's ``g_entry[75].stored[54]``, 41.6 ps after it
(read from the clocks check's timing table of this run, func/SS). Sign-off
run 7's worst, ``g_entry[35].stored[31]``, stands 33.7 ps after the mean,
against 58.1 ps on run 016. The margin is 1.5 ps: it is listed in the
README's weaknesses, since any change to the clock tree or the eco stage's
clock-slew buffers can use it up.

The same figures were read before this run from the timing table of the
clocks check that was stopped on run 017 (runs/016); run 018's final DEF is
that of run 017, and the figures agree to the picosecond.

Project checks
--------------

The project's own checks on run 018's final database, from the same ``make
signoff``, are given in the following table. The step line was::

    6 passed, 0 failed   (open (listed): 1)

===========================  ==========================================  ======
Check                        Figure                                      Result
===========================  ==========================================  ======
Four-state run (xcheck)      12 bench runs, no unknown control output    pass
Clock wire on M5-M7          88.00% of 103,156.6 um                      fail
Reserved M7 tracks           1,547 of 1,547, no wire on them             pass
Scan shift                   80 of 80 chains flush                       pass
SLVT share                   10.41% of instances                         pass
Floorplan, all eleven        outline, utilization 68.7%, macros, keep-   pass
                             outs (0 logic cells in 8 pin channels),
                             pins, layers, tracks, 80 scan chains with
                             38,157 flops, scan exclusions
Abstract: reserved tracks    1,547 of 1,547 open, 7 other layers closed  pass
Abstract: crossing wires     1,547 wires with 0 markers                  pass
===========================  ==========================================  ======

The clock-layer miss stands in the pending list after three attempts
(runs/009c); ``make signoff`` counts that step as open since its only failed
check has its own row. Its tables are in runs/run018_clock_layers_excerpt.txt:
93.6% of the off-layer wire lies in the write table's gated trees (11,589.8
of 12,379.2 um).

Before and after
----------------

Each class of the closing is given with its first failing figure and its
figure on run 018 in the following table.

======================  ===================================  =================================  ==========================
Class                   Before                               Cause and fix                      Run 018, sign-off run 8
======================  ===================================  =================================  ==========================
Setup at SS             slack check failed (sign-off run 3   constraints read after the         setup +12.3 ps, hold
                        on run 009)                          parasitics, two-corner bounded     +2.3 ps
                                                             hold pass (runs/011)
Static IR drop          VSS 2.36%, VDD 1.68% (sign-off       M8 and M9 straps put over M6 and   VDD 1.80%, VSS 1.70%
                        run 3)                               M7 straps of their own net
                                                             (runs/009b)
Clock pin slew          2 clock buffer inputs above 90 ps    clock-slew buffers in the eco      electrical 13 of 13,
                        (sign-off run 4)                     stage (runs/013)                   clock slew 38.6 ps at TT
Keep-outs               1,024 logic cells in the pin         channels hard in every placing     0 cells
                        channels (run 009); 18 on run 014    stage (runs/012, runs/014)
V7 enclosure (drc)      21 markers (sign-off run 7)          strap ends lengthened in the       0 markers
                                                             final stage (aab4550, runs/016)
Port register skew      58.1 ps at SS (sign-off run 7)       no clock-slew buffer on the way    42.0 ps (limit 43.5)
                                                             to a port register below 75 ps
                                                             at SS (26f1bb6, runs/016)
Clock wire on M5-M7     87.88% (run 009)                     three attempts (runs/009c)         88.00%, open
======================  ===================================  =================================  ==========================

Release run (sign-off run 9)
----------------------------

After sign-off run 8 had recorded its figures in the clone's runs/signoff.csv,
the same clone, still at commit b12375e with only that file written, ran
``signoff run signoff/copy_seq.toml -j 6 --release --out
build/signoff/copy_seq_release``, which compares its figures with that record.
An earlier start of it beside sign-off run 8's last hour was stopped after
12 minutes by a memory guard on the machine (3 GB free), which protects the
recording run, and was started again when sign-off run 8 ended. It took 9,600 s and ended::

    SIGNOFF PASS copy_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with those of sign-off run 8::

    PASS  record       21 of 21 items passed, 0 s

The excerpt is runs/signoff_run9_excerpt.txt and the report
runs/signoff_run9_report.json. Commit b12375e is release 1.0. The
project target that the command does not measure, the clock wire on M5 to
M7, stays open (88.00%), so release 1.0 is not signed off against it.
