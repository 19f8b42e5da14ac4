.. =============================================================================
.. 010_constraints_after_parasitics.rst
.. Eco and final stages with the constraints read after the parasitics
.. =============================================================================

Run 010: constraints read after the parasitics
==============================================

Run 010 is run 009's routed database (its route stage, unchanged) taken
through the eco and final stages of commit 0f840f5, which read the
constraints after the extraction is loaded. A clean checkout of commit 1a9095b, run
through the landing test (`.ci/run` with an empty HOME, 4 threads, 00:36 to
01:22 UTC), repeated it: the placement, clock-tree, route, eco and
eco/slow figures equal those of runs 009 and 010 to the hundredth of a
picosecond, and the test ended with 8 steps passed and none failed.
It has no whole sign-off run: sign-off run 3 was already running on run 009
when the cause was found, and a whole run takes about 2.6 hours. The
sign-off command's slack check alone (`--only slack`, with run 010's final
folder as the layout; runs/signoff_run010_slack_excerpt.txt) passes all 42
timing items on it: setup +11.79 ps and hold +4.19 ps, in both modes at
every corner. Its one failing item is the pending row for run 009's setup
miss, under which nothing fails on run 010.

Cause
-----

Each port budget counts from the register at the mean clock arrival, which
the timer picks when the constraints are read. Run 009's eco and final
stages read the constraints before the parasitics; a session of the slow
corner with the same SPEF and the constraints read after it picked another
register (u_mover.u_axi_if.u_write_skid.skid_w_data_n[138] where the flow
had picked u_host_if.u_cmd_decode.row_len[18]), and read m_axi_bvalid to
u_mover.u_axi_if.u_b_skid.skid_data[1] at -2.61 ps and the worst path at
-4.01 ps, where the flow's stage had read +11.75 ps. Sign-off run 3 read
that path at -2.3 ps. With sign-off run 3's SPEF in the same kind of
session the path read -1.56 ps.

Results
-------

=====================================  ==============================================
Figure                                 Run 010
=====================================  ==============================================
Eco, slow corner alone                 setup -4.01 ps on 38 endpoints before repair;
                                       5 cells resized, one pin swap; +9.91 ps after
Eco, fast corner alone                 hold +3.27 ps, nothing to repair
Router markers                         0 after the eco stage
Setup at SS, hold at FF, final         +9.91 ps, +3.27 ps (one corner a session)
Sign-off slack check                   setup +11.79 ps, hold +4.19 ps, 42 of 42
                                       timing items pass
Equivalence with the RTL               final netlist proved equal, 113 s
clk_core insertion, spread             as run 009 (the tree is unchanged)
=====================================  ==============================================

The route stage's own timing, in one session with both corners and the
constraints read before the global-route parasitics, still picks its
reference registers that way; its hold repair is what put about 150 ps of
hold buffers on those input paths. That stage is unchanged here.
