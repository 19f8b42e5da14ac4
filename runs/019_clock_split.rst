.. =============================================================================
.. 019_clock_split.rst
.. Write-table clock gates split by region: trials on run 018's placement
.. =============================================================================

Run 019: write-table clock gates by region
==========================================

Run 019 is a series of five trials of the clock-tree, route, eco and final
stages on run 018's placed database, all on 8 threads, that led to the flow
of commit b06e6ba. The cause that they address is given in runs/009c: 93.6%
of the clock wire below M5 in run 018 (11,590 of 12,379 um) lay in the write
table's 128 gated trees, whose registers are placed by bit and whose trees
crossed the register-file row where M5 had too little room for the
double-spaced clock wire.

Trials
------

Trial a copied each write-table gate for every group of at most 16 of its
registers within 30 um (width plus height), 1,501 copies, each driving its
group with no tree below, and left the rest of the flow as it was. The tree
builder balanced the copies against the other registers (write table mean
441.0 ps at SS against 442.1 ps for the rest, on the placement's estimate).
But the mean moved 8.6 ps earlier, and one south-west leaf net behind a
BUFx3 and a BUFx8 clocked 55 of the AXI read-address registers 49.5 ps after
it at SS, over the 43.5 ps bound::

    port skew: clk_core slow mean 441.9 ps over 36712 registers, 1621 port registers,
      earliest -29.3 ps (...u_drain.g_stream[4].g_epoch[0].ranges[96]...),
      latest +49.5 ps (u_mover.u_axi_if.u_ar_skid.out_data[5]$_DFFE_PP_)

Trial b moved each port register beyond 25 ps to a nearby leaf net clocked
nearer the mean (worst 29.7 ps after it) and held the clock nets above the
leaves to M5 and M6 in both routers, routed first. Detailed routing took 240 s
and left 1.6 um below M5 in 10 segments (100.00% rounded), and one empty
leaf net whose registers had all moved. In the eco stage the clock-slew
buffers made new clock nets that the routers had not been told to hold, with
10.55 um below M5, which routing them again with every other net did not move.
Trial b could move a register to a leaf net of another clock gate, which
trial c forbids.

Trial c moved a port register only to a leaf net below the same clock gate or
port. Its clock-tree netlist was taken through the equivalence tool against
the RTL (mode replace), which ended without an answer after 1,106 s: the 1,501
copies are latches without a partner in the RTL and may power up apart. With
``cloned_gates: allow`` it again ended without an answer, after about 18
minutes. With a reset named it had none after 20 minutes, and in mode settled
none after 15, when both were stopped. The clock-tree netlist against
the placed netlist in mode settled passed in 11 s, and the placed netlist
against the RTL in mode replace in 61 s, so the project's equivalence is now
that chain (tools/equiv.mk). A clock-tree netlist with one copy given another
entry's enable ended with exit 2 after 117 s.

Trial d removed a tree buffer left with no load and routed the eco stage's
leftover clock nets alone on M5 and M6, with every other net set aside: 9
nets, 0 router markers, 17 s, and no clock wire left below M5. But four leaf
nets that had each taken 8 port registers reached 62.7 ps at SS, and the eco
stage cut them with 296 clock-slew buffers in its two passes.

Trial e, the flow of commit b06e6ba, gives a leaf net's driver a size step for
every 3 registers that it takes (25 steps). The eco stage then placed 51
clock-slew buffers (43 and 8), and the final database holds all clock wire
above the leaves on M5 to M7::

    clock_layers: 1345 clock nets above the leaf buffers, 4631 leaf nets
    clk_core   1333    46889.3       0.0   100.00%
    clk_fe       12      513.2       0.0   100.00%
    clock_layers: 100.00 % of 47402.5 um on M5-M7, 0 segments off it, 0 nets unrouted: pass

Before and after
----------------

The final databases of run 018 and of trial e are compared in the following
table. Port register offsets are measured by flow/port_skew_corner.tcl on the
final database with its extracted parasitics, one corner a session. On run
018 that script reads 44.0 ps at SS where sign-off run 8 read 42.0 ps.

=========================================  =================  =================
Figure                                     Run 018            Run 019, trial e
=========================================  =================  =================
Clock wire above the leaves                103,156.6 um       47,402.5 um
On M5 to M7                                88.00%             100.00%
Write table's nets above the leaves        952, 58,073.5 um   none
Clock gates                                619                2,120
Clock-slew buffers of the eco stage        184 (run 016)      51
Cells                                      193,370            193,915
Utilization                                68.74%             69.66%
SLVT share                                 10.41%             10.54%
Setup at SS, final                         +7.31 ps           +14.69 ps
Hold at FF, eco stage                      +3.12 ps           +4.08 ps
Router markers, final                      0                  0
clk_core mean insertion, SS and FF         413.6, 252.2 ps    405.2, 244.7 ps
clk_core spread, SS and FF                 107.1, 86.1 ps     87.3, 67.5 ps
Port registers from the mean, SS           -42.5, +44.0 ps    -28.0, +39.2 ps
Port registers from the mean, TT           not measured       -26.8, +40.0 ps
Port registers from the mean, FF           -41.4, +41.8 ps    -27.6, +41.7 ps
=========================================  =================  =================

The earliest port register (``u_host_if.u_cmd_fifo.read_ack``) gained 14 ps of
margin. The latest is now ``u_sequencer.u_queue.g_entry[7].stored[331]``, a
register behind a queue entry's clock gate, which has no leaf net of its own
gate nearer the mean; at FF it stands 1.8 ps inside the bound by this
script.

Not done in run 019: the GDS merge and pictures of trial e were stopped
before they ended, and no sign-off run judged any trial. The closing rebuild
is run 020 (runs/020_closing_rebuild).
