.. =============================================================================
.. 013_clock_slew.rst
.. Second closing rebuild: clock edges over the limit, a buffer per load
.. =============================================================================

Run 013: slow clock edges on the write table's trees
====================================================

Run 013 is `make signoff` from a clean clone of commit ec435f2 (run 012 with
the pin channels held in the clock-tree stage and cmd_data[57] off the
unread-input list). Its floorplan check passed on the clock-tree DEF: no
logic cell in the pin channels, and all 38,157 scan flops on their chains.
Its final stage listed 126 clock pins over the 60 ps limit at SS, the worst
135.86 ps at clkbuf_leaf_9__039477_/A, so its sign-off run was stopped
before it began.

Cause
-----

The worst net, clknet_2_1__f__039477_, is a BUFx16f driving four leaf
buffers of one write-table gated tree, spread over 60 by 90 um, with about
200 um of double-spaced wire, of which about 60 um is on M3 and M4 (the
clock-wire reading of runs/009c). A stronger driver does not help a wire of
that resistance. The tree builder's estimate put these edges under the
limit, so they show only on the routed and extracted design, and they move
from run to run (run 012: 104.6 ps at worst).

Fix
---

flow/clock_slew.tcl, called in each pass of the eco stage, takes every clock
pin of the extracted design above 58 ps and puts a BUFx12f halfway between
its net's driver and the pin, legalizes, removes the wires of the changed
and moved nets, and routes them again with the incremental global route and
the detailed router. A first version shared one buffer among the slow loads
of a net, which then stood between loads on opposite sides of the driver
(clkbuf_2_0__f__039471_/A rose from 86.7 to 97.3 ps); each load now gets a
buffer of its own.

Results
-------

The fix was tried on run 013's routed database (the eco stage of commit
2c0bc48). The figures are given in the following table.

==============================  ==============  ==========================
Figure                          Run 013 eco     With the clock-slew buffers
==============================  ==============  ==========================
Clock pins over 60 ps, SS       126             2
Worst clock pin slew            135.86 ps       62.74 ps
Buffers added, setup pass       none            150 (86 nets, 1,015 cells
                                                moved by legalizing)
Buffers added, hold pass        none            25 (19 nets)
Setup at SS, hold at FF         +8.41, +3.02    +11.13, +3.12 ps
Router markers after eco        0               0
==============================  ==============  ==========================

The detailed route of the setup pass's changes took 174 s. The two pins
left just over 60 ps (clkbuf_2_0__f__039530_/A 62.74 ps and
clkbuf_1_0_0__039545_/A 60.17 ps) are measured against the flow's 60 ps;
sign-off run 4 held these tree buffer inputs to 90 ps.
