.. =============================================================================
.. 020_closing_rebuild.rst
.. Closing run with the split write-table clock gates, and its sign-off run
.. =============================================================================

Run 020: closing run
====================

Run 020 is ``SIGNOFF_CORES=6 make signoff THREADS=8`` in a clean clone of
commit 14eb580 beside the project's shared folder, so that the lock is
compared. Its flow copies the write table's clock gates by region (runs/019),
and its pending list is empty. The layout and views took 2,510 s with the
landing test's rehearsal beside them. Its placed DEF equals run 018's and its
final DEF that of run 019's last trial, byte for byte, so placement does not
depend on the thread count here.

Sign-off run 10
---------------

Sign-off run 10 (``signoff run signoff/copy_seq.toml -j 6 --record``) took
8,113 s and ended::

    SIGNOFF PASS copy_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt is runs/signoff_run10_excerpt.txt, the report
runs/signoff_run10_report.json, and the recorded figures runs/signoff.csv.
The project's checks that follow in ``make signoff`` all passed::

    --- xcheck          pass (11 s)
    --- equiv           pass (54 s)
    --- equiv_layout    pass (13 s)
    --- routed_checks   pass (74 s)
    --- floorplan       pass (51 s)
    9 passed, 0 failed

    clock_layers: 100.00 % of 47402.5 um on M5-M7, 0 segments off it, 0 nets unrouted: pass

Before and after
----------------

The figures that the clock structure could move are given in the following
table, from sign-off runs 8 (run 018) and 10 (run 020) and the project's
checks on the same databases.

=========================================  =====================  =====================
Figure                                     Run 018, sign-off 8    Run 020, sign-off 10
=========================================  =====================  =====================
Clock wire above the leaves on M5 to M7    88.00% of 103.2 mm     100.00% of 47.4 mm
Setup, func, SS                            +12.3 ps               +16.3 ps
Hold, func and shift, FF                   +2.3 ps                +2.3 ps
clk_core port registers, SS, TT, FF        42.0, 40.7, 41.2 ps    39.1, 40.2, 42.1 ps
clk_fe port registers, worst corner        2.8 ps                 3.1 ps
Clock slew at TT (limit 60 ps)             38.6 ps                34.2 ps
Data slew, worst (limit 90 ps)             83.8 ps                81.2 ps
Static drop, VDD and VSS                   1.80%, 1.70%           1.41%, 1.75%
Power on the workload, TT                  183.5 mW               193.1 mW
Clock power                                17.1 mW                26.9 mW
clk_core mean insertion, SS (sign-off)     416.0 ps               407.0 ps
Mutants, general and control               28 of 30, 18 of 20     30 of 30, 20 of 20
SLVT share                                 10.41%                 10.54%
Utilization, final                         68.74%                 69.66%
Keep-outs, reserved tracks, scan shift     pass                   pass
=========================================  =====================  =====================

Three figures moved the wrong way and are listed as weaknesses. The 1,501
gate copies add 9.8 mW of clock power (each copy's latch and clock pin switch
every cycle, where the gated trees they replace switched only when enabled).
VSS drop rose from 1.70% to 1.75%, worst at a cell at (243.3, 66.4 um) at the
upper edge of the register files' row, so VSS leaves 0.25% to the top level.
The latest clk_core port register is now
``u_sequencer.u_queue.g_entry[7].stored[331]`` at FF, 42.1 ps after the mean
(1.4 ps of margin), behind a queue entry's clock gate with no leaf net of its
own gate nearer the mean; the earliest register gained 14 ps. The mutants
check draws anew in each run, so its 30 of 30 and 20 of 20 do not show on
their own that the four survivors of sign-off run 8 are caught; the bench
checks of runs/mutant_survivors do, each against its hand-made mutant.

Not done in this run: the sign-off run under the release bars, which must
follow this recorded run, so no release 1.1 is named yet.
