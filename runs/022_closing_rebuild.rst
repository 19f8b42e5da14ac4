.. =============================================================================
.. 022_closing_rebuild.rst
.. Closing run of findings F4 and F5 and the 60 ps clock pins
.. =============================================================================

Run 022: closing run
====================

Run 022 is ``SIGNOFF_CORES=6 make signoff THREADS=8`` in a clean clone of
commit c9be435 beside the project's shared folder, so that the lock is
compared. Its RTL is that of commit 57a28fc (findings F4 and F5 of the Copy
sequencer design review), and its flow is that of run 021's trial b4: a trunk
buffer beside the clk_core pin, a BUFx24 for each macro's clock pins, scan
chains that start and end on the leaf nets clocked nearest the mean, and an
eco stage that mends clock nets by cause and stops unless every clock-net pin
is within 60 ps at SS, TT and FF. The layout and views took 1,273 s, with the
landing test's rehearsal beside them for the first 15 minutes.

Stages
------

The stage figures are given in the following table (flow timing, setup at
SS and hold at FF, one corner a session from the eco stage on).

=======  =========  ========  =======  ======  ========  =========
Stage    Setup ps   Hold ps   Markers  Util %  Cells     SLVT %
=======  =========  ========  =======  ======  ========  =========
place    +39.39     +8.49     n/a      62.28   165,343   6.45
cts      +2.60      +10.19    n/a      68.26   184,711   9.25
route    +4.02      +7.09     1        68.89   188,291   8.70
eco      +13.39     +9.19     0        68.89   188,300   8.70
final    +7.89      +22.76    0        68.89   188,300   8.70
=======  =========  ========  =======  ======  ========  =========

The final row's hold is at SS; the fast-corner session gives +9.19 ps. The
eco row's setup is read before the last clock round. The eco gate read every
clock-net pin within the limit and the port registers far inside their bound::

    clock transition slow: worst 57.40 ps at clkbuf_1_0_0__039467_/A, 0 of 49998 clock-net pins over 60 ps: pass
    clock transition typical: worst 55.10 ps at clkbuf_1_0_0__039467_/A, 0 of 49998 clock-net pins over 60 ps: pass
    clock transition fast: worst 55.40 ps at clkbuf_leaf_0__039381_/A, 0 of 49998 clock-net pins over 60 ps: pass
    port skew: slow clk_core worst 17.3 ps, bound 43.5 ps

Sign-off run 11
---------------

Sign-off run 11 (``signoff run signoff/copy_seq.toml -j 6 --record``) took
4,888 s and ended::

    SIGNOFF PASS copy_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The excerpt is runs/signoff_run11_excerpt.txt, the report
runs/signoff_run11_report.json, and the recorded figures runs/signoff.csv.
The project's checks that follow in ``make signoff`` all passed::

    --- xcheck          pass (6 s)
    --- equiv           pass (47 s)
    --- equiv_layout    pass (9 s)
    --- routed_checks   pass (52 s)
    --- floorplan       pass (27 s)
    9 passed, 0 failed

    clock_layers: 100.00 % of 43633.0 um on M5-M7, 0 segments off it, 0 nets unrouted: pass
    clock_transition: SS 57.40 ps (clkbuf_1_0_0__039467_/A, 0 over); TT 55.10 ps
      (clkbuf_1_0_0__039467_/A, 0 over); FF 55.40 ps (clkbuf_leaf_0__039381_/A, 0 over);
      0 clock-net pins over the limit: pass

Before and after
----------------

The following table compares run 020 (sign-off run 10) with run 022 (sign-off
run 11).

=========================================  =====================  =====================
Figure                                     Run 020, sign-off 10   Run 022, sign-off 11
=========================================  =====================  =====================
Large-copy rate, AR and W (bench)          1.00000, 1.00000 on    1.00000, 1.00000 on
                                           4 to 64 KB only        64 to 1,024 lines
Setup, func, SS                            +16.3 ps               +13.7 ps
Hold, func and shift, FF                   +2.3 ps                +8.5 ps
clk_core port registers, SS, TT, FF        39.1, 40.2, 42.1 ps    17.0, 15.2, 16.4 ps
clk_fe port registers, worst corner        3.1 ps                 1.8 ps
Clock-net pins, SS, TT, FF (limit 60 ps)   64.51, 61.10, 60.89    57.40, 55.10, 55.40
Register clock pins at TT (sign-off)       34.2 ps                32.5 ps
Data slew, worst (limit 90 ps)             81.2 ps                82.2 ps
Static drop, VDD and VSS                   1.41%, 1.75%           1.31%, 1.28%
Power on the workload, TT                  193.1 mW               192.4 mW
Clock power                                26.9 mW                26.7 mW
clk_core mean insertion, SS and FF         407.0, 256.0 ps        395.1, 254.3 ps
Clock wire above the leaves on M5 to M7    100.00% of 47.4 mm     100.00% of 43.6 mm
Mutants, general and control               30 of 30, 20 of 20     30 of 30, 20 of 20
Coverage, lines and branches               99.7%, 99.1%           99.7%, 99.2%
SLVT share                                 10.54%                 8.70%
Cells, final database                      193,915                188,300
=========================================  =====================  =====================

Run 020's clock-net figures are those of the project's check on its rebuild
(run 021), since sign-off holds tree pins to 90 ps only. The write-table gate
copies fell from 1,501 to 1,311, because the placement of the new RTL groups
the entries' bits more tightly. The mean insertion moved 11.9 ps earlier at
SS and 1.7 ps at FF, mostly from the trunk buffer beside the clk_core pin;
the integration notes give the tolerance.

Release and what was not checked
--------------------------------

Sign-off run 12, ``signoff run signoff/copy_seq.toml -j 6 --release`` on the
same clone after sign-off run 11, compared its figures with that record and
ended ``SIGNOFF PASS copy_seq: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` (runs/signoff_run12_release_excerpt.txt), so commit
c9be435 is release 1.1. The top level has not used the views, and the abstract has no
antenna data.
