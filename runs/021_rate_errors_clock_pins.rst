.. =============================================================================
.. 021_rate_errors_clock_pins.rst
.. Rebuild of run 020, trials of findings F4 and F5 and the 60 ps clock pins
.. =============================================================================

Run 021: large-copy rate, late errors and clock pins
====================================================

Run 021 is the set of runs that led to the closing run 022. Each ran on
8 threads unless named otherwise. The layout parts ran on this machine after
it was replaced, so run 020's databases were rebuilt first.

Base: run 020 rebuilt
---------------------

``make final THREADS=8`` in a clean clone of commit 1bc4a22 (the layout of
run 020) gave the same stage figures as run 020: 193,915 cells, 69.66%
utilization, setup +14.69 ps at SS and hold +4.08 ps at FF after the eco
stage. The new clock-net transition check (scripts/clock_transition, one
session a corner on the final database) failed on it::

    clock_transition: SS 64.51 ps (clkbuf_2_2_0__039427_/A, 17 over);
      TT 61.10 ps (clkbuf_1_0_0__039880_/A, 2 over);
      FF 60.89 ps (clkbuf_1_0_0__039880_/A, 2 over);
      21 clock-net pins over the limit: FAIL

Sign-off run 10 had passed the same pins against its 90 ps bound for tree
pins (clkbuf_2_2_0__039427_/A at 61.1 ps at TT). The eco stage repaired clock
slew at SS only, with a target of 58 ps and an exception of 75 ps on the way
to port registers, and never looked at TT or FF.

Large-copy rate (finding F4)
----------------------------

A bench copy of the workload with phases of one size (6,000 lines each, one
stream and eight, section 13.1 of the interface datasheet) gave the figures
of the following table. The project's workload run, with sizes from 64 to
1,024 lines, failed with large_read_lpc 0.99910 and large_write_lpc 0.99160 on
the RTL of record before the mend.

==============================  ===================  ===================
Copy size (lines)               Before, AR / W       After, AR / W
==============================  ===================  ===================
64                              1.00000 / 1.00000    1.00000 / 1.00000
65                              0.99850 / 0.99157    1.00000 / 1.00000
96                              0.99453 / 0.98717    1.00000 / 1.00000
333, eight streams              0.99327 / 0.98959    1.00000 / 1.00000
1,000                           0.99975 / 0.99697    1.00000 / 1.00000
Every size 64 to 1,024, one     0.99878 at worst     1.00000 on 1,922
and eight streams                                    phases
==============================  ===================  ===================

Three causes were found in turn. The issue loop granted no read in the bank
granted the cycle before, because each bank offered one free line and its
next offer came a cycle late; each bank now offers two. At 333 lines, six
equal copies ended together, and their slots all read ahead to the 8-line cap
and waited on their writes (a 44-cycle gap in AR); a slot now keeps the grant
to the end of its copy once at most 32 reads are left. Last, at a hand-over
between two writing slots the new writer's window could be empty for a few
cycles, because the one line-list fill of the cycle went to a slot whose front
line was the last of its copy. A window whose front line completes in the
cycle now takes the fill first. The workload run gained a phase of seventeen
269-line copies, which fails on the RTL before that last mend (W 0.99802)
and passes after it.

A long sweep of one-size phases on a scratch bench stopped after 4,096 copies
with a second completion of the same tag. The bench keeps 4,096 entries per
copy and its arrays wrapped; the design sent each tag once. The project's
bench now fails a run that goes past its entries.

Late errors (finding F5)
------------------------

The B skid buffer held error answers while the write table's port was closed
for waiting fault records, and the stream's error bit was set only when the
answer left the buffer (609 cycles after the DECERR in a bench copy of the
case that the error run now holds). The error class and the stream are now decoded from registers that
take the beat at its port handshake. The error run's two new cases (DECERR,
release SLVERR) set the bit 3 to 4 cycles after the handshake and see no poll
and no queue exit until the clear.

Clock pins against 60 ps
------------------------

Trial T0 ran run 020's eco stage changed to mend each slow clock net by its
cause (a driver grown a size at a time, a slow tree buffer moved toward its
driver, a buffer halfway only where no port register lies below), with no
75 ps exception, on run 020's route database. Every clock pin came to 57.7 ps
or less, but clk_core port registers came to 41.6, 42.7 and 44.6 ps at SS,
TT and FF against 43.5 ps, and the new eco gate stopped the run. The latest
port registers were scan-chain ends in the descriptor queue
(g_entry[7].stored[331]), on gated trees whose tree buffers had moved.

The mend was made at the cause: each scan chain now starts and ends on the
leaf nets clocked nearest the mean, so that no chain end sits on a late gated
tree. The clock tree also gained a trunk buffer beside the clk_core pin (the
first trunk buffer's input had been at 55.0 ps over 37 um of wire) and a
BUFx24 for each macro's clock pins, and the eco stage runs one more
clock-slew round after the routed timing repair.

The following table gives the trials. Trial1 is the new RTL (commit 40341bb,
before the last rate mend) with the flow of run 020. B4 and b5 are the
committed flow from the placed database of trial1 and of the base.

=========  ========================  =======================  ==================  =======  =======
Trial      Worst clock pin SS/TT/FF  clk_core port, SS/TT/FF  Setup SS / hold FF  Markers  Cells
=========  ========================  =======================  ==================  =======  =======
Base       64.51 / 61.10 / 60.89     39.2 / 40.0 / 41.7       +14.69 / +4.08      0        193,915
T0 (base)  57.73 / 55.09 / 55.19     41.6 / 42.7 / 44.6       +10.94 / +11.89     0        n/r
Trial1     n/r                       n/r                      +14.89 / +8.07      0        176,520
B4         56.91 / 53.55 / 54.22     18.9 / 13.6 / 12.4       +10.57 / +4.83      0        175,701
B5 (base)  57.82 / 54.34 / 54.53     29.0 / 22.9 / 26.0       +8.92 / +12.55      0        192,759
=========  ========================  =======================  ==================  =======  =======

The port-register figures of these trials are the flow's own (flow's timer
at each corner), which read 0.1 to 0.4 ps below sign-off's on run 020. N/r
marks a figure that was not read. The closing run takes the flow of b4 with
the last rate mend (runs/022).
