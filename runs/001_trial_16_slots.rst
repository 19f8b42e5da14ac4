.. =============================================================================
.. 001_trial_16_slots.rst
.. Trial netlist at 16 slots
.. =============================================================================

Run 001: trial netlist at 16 slots
==================================

The first synthesis of the whole RTL, with N_SLOTS at 16, was taken through
floorplan and placement on the designed floorplan at the real clock, with scan
flops, clock gates, the grade derates and uncertainty in.

==========================  ==============
Figure                      Value
==========================  ==============
Synthesized cells           212,224
Registers                   58,353
Cell area after synthesis   42,620 um2
Die                         336.7 x 224.4 um
Placed area, utilization    50,626 um2, 69.5%
Setup WNS / TNS (SS)        -296.7 ps / -27,422 ps
Hold WNS                    +19.8 ps
==========================  ==============

Cause. The count was 2.6 times the estimate of 82,000 instances and 1.9 times
what the machine's sign-off run fits (about 110,000 synthesized cells). The
slot-dependent logic (read side, write side and dependency check of each slot)
came to about 4,000 cells a slot. The rest sat in the write table, the
read-return buffer's line table, the queue heads and the drain bounds, which
hold most of the 58,000 registers.

Fix. N_SLOTS was set to 6, the least of the accepted range, which comes
nearest the estimate. The units with the most registers are being reduced
without loss of function. The worst setup paths (release head prefetch with a
fanout of 59, pipeline advance into the write pick, read return into slot
ready) are fixed in the RTL.

Not checked in this run: routing, clock tree, hold at FF.
