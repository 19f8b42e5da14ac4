.. =============================================================================
.. 004_first_routed.rst
.. First routed database and the first whole sign-off run
.. =============================================================================

Run 004 and sign-off run 1: first routed database
=================================================

Run 004 took the frozen RTL through clock tree, routing, extraction and the
GDS merge. Global routing ended with no overflow, no net is unrouted, and
setup is met at SS after extraction (+14.7 ps). Four things remain.

Router DRC. Detailed routing left 1,896 markers, mostly M4 and M2 spacing and
end-of-line at the pin edges of the buffer-row macros (x about 47.7 um,
y 33 to 59 um). The router's clean-up pass took them from 2,729 to 1,896. The
whole sign-off run reads 167 shorts and 3 opens from the same places.

Hold at FF. After detailed routing, 20 write-table scan hops miss hold by up
to 13.9 ps. The 10 ps margin at global route was not enough.

Clock layers. 86.4% of the 73.5 mm of clock wire above the leaf buffers lies
on M5 to M7. The router leaves the clock layers for jogs of 1 to 5 um on M3
and M4 next to the tree buffers.

Equivalence. The placed netlist is proved equal to the RTL (77 s). The netlist
after the clock-tree stage is not: the equivalence check stops on a
difference at a descriptor-store write pin in frame 84, and the sign-off run
finds 13,619 of 37,050 register next states and 98 of 856 outputs different
from the synthesized netlist. The clock roots of every flop, the scan-enable
roots and the macro clock roots were traced in both netlists and match. A
random evaluation of the data cones of the 1,310 flops and clock gates whose
driving gate changed between the two netlists found one net wrong: the nine
queue entries' bit 103 took the data of the scan predecessor of the flop that
feeds it. The cause is the scan reorder after the tree. To move a chain's
scan output onto its new last flop, it walked back from the port through
buffers and moved the input of the first buffer it reached from the old last
flop, even where that buffer also drove functional logic. The reorder now
stops the walk at any net with a second load, so only a pin that serves the
scan output alone is moved. The routed database and GDS of run 004 are
therefore not a correct implementation.

A clean rebuild through placement (6 threads) was taken through the clock-tree
stage with the fixed reorder. The same random evaluation then finds no
difference in any of the 1,556 changed cones, and the equivalence check proves
the stage's netlist equal to the RTL in 60 s. Setup after the tree is -0.7 ps
and hold +12.7 ps in that rebuild. It has not yet been routed.

The project's flow stage gate was seen to fail on a bad input: with this
run's route figures and the setup slack set to -5 ps, it exits 1 on
setup_wns_ps, for which the pending list then had no row.

The clock trees, extracted: clk_core has 401.5 ps of mean insertion with
67.8 ps of spread at SS (243.5 ps and 71.0 ps at FF), clk_fe 126.6 ps with
5.8 ps. Reordering the scan chains by clock leaf after the tree halved the
hold buffers, from 29,808 to 14,778.

The following table gives the sign-off run's verdicts that had come in when
this record was written (run on the run 004 layout, commit 1b7d8e5).

============  =======  ===========================================================
Check         Verdict  Figure or cause
============  =======  ===========================================================
lock          PASS
design        PASS
bench         PASS     16 of 16 items
coverage      PASS     3 of 3 items
size          PASS
placement     PASS
grid          PASS
macros        PASS
power         PASS
structure     FAIL     32 constant outputs and 62 unread inputs not yet listed
crossings     FAIL     1,546 crossings with no entry yet
lvs           FAIL     167 shorts, 3 opens
equiv         FAIL     13,619 registers and 98 outputs differ
============  =======  ===========================================================

The constant outputs (single-beat burst fields, fixed size bits, reserved
record bits) and unread inputs (reserved link and replay bits) are now listed
with their reasons, and the crossings have entries by scheme; neither has
been run again.

The early constraint check on run 004's placed DEF passed lock, placement,
exceptions and constrained, and failed sdc on the 160 scan ports, whose
functional budget was written as zero: the check wants a maximum above zero
on every clocked port. They now carry a nominal 100 ps, and the check run
again on the same DEF passes all five of its checks (SIGNOFF PARTIAL, 10
minutes at 8 cores).
