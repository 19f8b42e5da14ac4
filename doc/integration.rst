.. =============================================================================
.. integration.rst
.. Integration notes for the team that places copy_seq
.. =============================================================================

====================================
Copy sequencer integration notes
====================================

1 Block
=======

``copy_seq`` is the sequencer and data mover of one GPU copy engine, and the
SoC places four copies of it. It is a flat hard block on ASAP7, closed at
1.15 GHz in the SS corner (0.63 V, 100 C) with the automotive end-of-life
grade. Its function, ports and registers are given in the Copy sequencer
interface datasheet, and its floorplan and clocking in the Copy sequencer
specification. This document gives what the top level needs in order to
place, supply, clock, time and test the block.

Every figure below names the run that gave it. The views and most figures
come from run 022, the closing run: ``make signoff`` built its layout and
views in a clean clone of commit c9be435 and ran the whole sign-off on it
(sign-off run 11). Its RTL is that of commit 57a28fc, in which copies of
every size from 64 lines up move one line read and one written per cycle,
and a DECERR, EXOKAY or release error stops its stream 3 to 4 cycles after
the B handshake that carries it (findings F4 and F5, Copy sequencer design
review, section 1).

The clock-tree stage copies each of the write table's 128 clock gates by the
placed positions of its registers (1,439 gates in all in run 022), so that no
gated tree crosses the register-file row. A trunk buffer stands beside the
clk_core pin, and the clock pins of each macro have a BUFx24 of their own.
Each scan chain starts and ends on the leaf nets clocked nearest the mean, and
port registers far from their clock's mean are moved to nearby leaf nets
(none in run 022). Both routers hold every clock net above the leaf buffers to
M5 and M6, and the eco stage routes alone any such net that its buffers leave
below M5. The final stage lengthens the ends of the one-track M7 supply straps
past their last cuts.

The eco stage mends every routed clock net with a pin above 58 ps by its
cause, adds no clock stage on the way to a port register, and stops unless
every clock-net pin is within the 60 ps limit at SS, TT and FF. In run 022 the
worst clock-net pin is at 57.40 ps at SS, 55.10 ps at TT and 55.40 ps at FF,
and sign-off run 11 measured at most 32.5 ps at the register clock pins at TT.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 296.946 x 197.910 um with its long edge south,
fixed at RTL freeze. The core lies 2.16 um inside the die on every side
(292.626 x 193.590 um). The origin is the lower left corner. The abstract
declares no symmetry, so the block is placed unrotated and unmirrored, which
keeps the pin edges and the reserved tracks of section 7 where they are
given.

Signals use M1 to M7, and M8 and M9 carry the supplies. The abstract
obstructs M1 to M8 over the whole block, apart from the openings at the
signal pins and over the reserved M7 tracks. M9 holds only the supply pins.

The size of run 022 is given in the following table. Cell counts leave out
tap, fill and decap cells, and utilization counts cells, tap cells and
macros against the core area.

==================================  ===========
Quantity                            Run 022
==================================  ===========
SRAM macros                         19
Cells from synthesis                111,797
Cells and macros, final database    188,300
Registers                           38,217
Clock gates                         1,930
Utilization after placement         62.28%
Utilization, final database         68.89%
==================================  ===========

2.2 Pin map
-----------

Every signal pin is a 0.024 x 0.084 um shape that touches the die edge, on
M5 at the south and north edges and on M4 at the east and west edges. The
pins of each edge and layer are given in the following table, from run 022's
abstract. Positions are the pin centres along the edge, in um from the
origin.

======  =====  ==============================  =====  ===================
Edge    Layer  Ports                           Pins   Along the edge (um)
======  =====  ==============================  =====  ===================
south   M5     ``m_axi_*``                     1,264  17.484 to 281.772
east    M4     ``mmu_*``                       132    69.036 to 138.924
north   M5     ``cmd_*``                       130    35.436 to 67.692
north   M5     clk_fe                          1      52.716
north   M5     ``ntf_*``                       66     101.004 to 107.244
west    M4     clk_core                        1      99.948
west    M4     rst_core_n, rst_fe_n            2      135.084, 136.428
west    M4     scan_en, scan_mode              2      138.924, 83.340
west    M4     ``scan_in[79:0]``               80     58.956 to 138.828
west    M4     ``scan_out[79:0]``              80     91.212 to 100.620
======  =====  ==============================  =====  ===================

The south pins stand mostly at 0.096 um, two M5 tracks, and the R and W data
of each 64-bit slice stand under that slice's register files. The exact shape
of every pin is in the abstract.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other and are
listed in the following table. All registers use the rising edge, and no port
uses a divided clock.

==========  =====  ============  =============  ==========================================
Clock       Pin    Period, func  Period, shift  Ports timed by it
==========  =====  ============  =============  ==========================================
clk_core    west   869.56 ps     10 ns          ``m_axi_*``, ``mmu_*``, chains 3 to 79
clk_fe      north  1250 ps       10 ns          ``cmd_*``, ``ntf_*``, chains 0 to 2
==========  =====  ============  =============  ==========================================

Paths between the domains pass only through the two crossing FIFOs and the
synchronizers. They are bounded by a maximum delay of 0.8 ns without a hold
check, so the top level needs no relation between the two clocks.

3.2 Insertion delay
-------------------

The clock report of run 022's final stage gives the arrival at the register
clock pins, with the grade derates and the extracted parasitics, in the
following table. First, last and mean are taken over a sample of up to 2,000
registers of each clock, and the spread is last less first.

==========  ======  =========  ========  ========  ========  =========
Clock       Corner  Registers  First ps  Last ps   Mean ps   Spread ps
==========  ======  =========  ========  ========  ========  =========
clk_core    SS      36,750     367.1     417.1     394.1     50.0
clk_core    FF      36,750     219.9     262.8     242.9     42.9
clk_fe      SS      1,486      131.9     135.9     134.0     4.0
clk_fe      FF      1,486      79.3      83.4      81.3      4.1
==========  ======  =========  ========  ========  ========  =========

The macro clock pins are balanced against the registers that drive and
capture them. They stand from -11.9 to +67.5 ps off the clk_core mean at SS
and from -15.8 to +35.6 ps at FF (run 022). The two descriptor store SRAMs
are the earliest at both corners. The latest is the write port of register
file slice 7 of bank 1 at SS and that of slice 2 of bank 1 at FF. The timing
models of section 9 carry these delays in their arcs.

3.3 Resets
----------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so its release needs its clock running. What
a reset of one domain alone does at each port group is given in the
following table, which condenses the interface datasheet, section 11.

=============  ==========================================  ==========================================
Ports          rst_core_n alone                            rst_fe_n alone
=============  ==========================================  ==========================================
``m_axi_*``    Valid and ready outputs low until the       No change, copies keep running
               reset ends. Outstanding transfers are
               abandoned on both sides
``mmu_*``      Valid and ready outputs low until the       No change
               reset ends. Faulted writes are lost
``cmd_*``      ``cmd_ready`` low from the third clk_fe     ``cmd_ready`` low from the assertion until
               edge after the assertion at the latest,     the eighth restart record. A partly
               until the eighth restart record             received packet is dropped
``ntf_*``      Only a record already offered may finish    ``ntf_valid`` low from the assertion.
               ahead of the restart records                Completions and credits are dropped
=============  ==========================================  ==========================================

The AXI and MMU ready outputs rise from the third to the 16th clk_core edge
after ``rst_core_n`` rises. After any reset the block sends one restart
record per stream and takes no new packet until the eighth has been taken.
Both resets together act as a reset of clk_core.

The SoC may release the two resets in either order and at any distance apart.
Both clocks run while either reset is low, and each reset is held low for at
least two periods of the slower clock (2.5 ns in functional mode). The flush
handshake of the crossing FIFOs completes once both domains are out of reset
and both clocks run, and the restart records follow it. The memory system and
the MMU must be reset by ``rst_core_n`` with the block, because transfers
outstanding at a core reset are abandoned on both sides. Each reset alone, in
mid-traffic, with an access in the first cycle after it ends, is covered by the
testbench runs test=reset_core and test=reset_fe.

4 Port timing
=============

4.1 Reference
-------------

Each port budget counts from the mean clock arrival at the block's own
registers of that clock, with 25 ps of setup and 8 ps of hold uncertainty.
The constraints name the register whose arrival lies nearest the mean as the
reference of every port delay. In run 022's functional constraints these are
``u_sequencer.pick_onehot[2]`` for clk_core and
``u_host_if.u_cmd_fifo.storage[1][109]`` for clk_fe.

The top level therefore balances the clock of its own port registers to the
block's mean arrival after the clk_core pin, which sign-off run 11 measured on
run 022 as 395.1 ps at SS, 303.7 ps at TT and 254.3 ps at FF. A rebuild of the
block is held within 25 ps of the means given to the top level at each
corner, because a move of the mean shows at the top as skew between its port
registers and the block's, which the 25 ps of setup uncertainty covers. A
larger move is a change of this hand-off. Run 022 is within that tolerance of
every mean given before. It is 11.9 ps earlier at SS and 1.7 ps earlier at FF
than run 020 (407.0 and 256.0 ps, sign-off run 10), and 20.9 ps earlier at SS
and 9.7 ps earlier at FF than run 018 (416.0 and 264.0 ps). A top level
balanced to run 018 therefore keeps only 4.1 ps of the 25 ps at SS.

The spread of the block's clk_core port registers about that mean must stay
within 43.5 ps. Sign-off run 11 measured at most 17.0 ps at SS, 15.2 ps at TT
and 16.4 ps at FF over all 1,680 port registers. The worst is clocked late,
``u_mover.u_axi_if.ar_credit`` at SS and ``u_mover.u_axi_if.r_data[112]`` at
TT and FF. The clk_fe port registers stand within 1.8 ps of their mean
(limit 62.5 ps).

4.2 Budgets
-----------

The external share of each port path, which the top level may use, is given
for each mode in the following table. Each input is driven by
BUFx2_ASAP7_75t_R in the constraints and each output loaded with 5 fF. The
minimum port delay is 0 in both modes.

==============================  ========  =====  ================  ==============
Ports                           Clock     Edge   func              shift
==============================  ========  =====  ================  ==============
``m_axi_*``                     clk_core  south  435 ps            4,000 ps
``mmu_*``                       clk_core  east   390 ps            4,000 ps
``cmd_*``, ``ntf_*``            clk_fe    north  500 ps            4,000 ps
``scan_in``, ``scan_out``       both      west   100 ps            4,000 ps
scan_en                         clk_core  west   0 ps, paths of    held at 1
                                                 4 cycles
scan_mode                       none      west   held at 0         held at 1
rst_core_n, rst_fe_n            none      west   800 ps, no hold   held at 1
                                                 check
==============================  ========  =====  ================  ==============

The scan ports carry no data in functional mode, and their 100 ps is a
nominal budget. In the layout's functional constraints scan_en is left free,
with a maximum delay of four clk_core cycles (3,478.24 ps), so that the
shift paths get hold repair at the functional clocks. The timing models hold
it at 0.

The worst slack of the block's own paths under these budgets is given in the
following table. The view sessions time run 022's final database, one corner
a session, with the constraints read after the parasitics. The last row is
the sign-off command's slack check in every mode and corner, which passed
all 42 items.

=====================================================  ========  =======
Session                                                Setup ps  Hold ps
=====================================================  ========  =======
func, SS, scan_en at 0 (slow model), run 022           +13.52    +22.76
func, FF, scan_en at 0 (fast model), run 022           +190.75   +5.33
shift, SS, run 022                                     +385.77   +22.76
Sign-off slack check, sign-off run 11 on run 022       +13.73    +8.54
=====================================================  ========  =======

5 Scan
======

The block holds 80 scan chains, which never mix the two domains, so shift
needs no lockup latch between them. Shift runs both clocks at 100 MHz with
scan_en and scan_mode at 1 and both resets held at 1. scan_mode routes each
reset around its synchronizer and enables every clock gate. The chains are
given in the following table, from the clock-tree stage of run 022.

===========  ========  ===============  ======  ===============
Chains       Clock     Ports            Flops   Flops a chain
===========  ========  ===============  ======  ===============
0 to 2       clk_fe    ``scan_in[k]``,  1,482   494
                       ``scan_out[k]``
3 to 79      clk_core  ``scan_in[k]``,  36,713  461 to 477
                       ``scan_out[k]``
===========  ========  ===============  ======  ===============

The scan flops pass their inverted output to the next scan input, so a bit
leaves a chain of odd length inverted. The order of every chain is given in
the view scan_chains.txt, one flop a line with its chain and position, and
the project's scan shift simulation flushes all 80 chains of the final
netlist (run 022).

The 22 flops with an asynchronous clear stay off the chains (run 022, final
netlist). They are the 18 valid and ready flops of the AXI, MMU, command and
notify ports and the 4 stages of the two reset synchronizers.

6 Supplies
==========

6.1 Supply pins and grid
------------------------

The block has one supply, VDD, with ground VSS. Its supply pins are its own
M9 straps, listed in the following table from run 022's abstract. The top
level connects to them from above, and no M8 pin is needed.

=====  =====  ======  ========  =========  =======================  ================
Net    Layer  Straps  Width um  Pitch um   First and last centre x  y um
=====  =====  ======  ========  =========  =======================  ================
VDD    M9     27      1.6       10.8       7.008 to 287.808         2.151 to 195.759
VSS    M9     27      1.6       10.8       12.320 to 293.120        2.151 to 195.759
=====  =====  ======  ========  =========  =======================  ================

Inside the block, rails on M1 and M2 follow the rows, M5 and M6 straps at
5.4 um cover the core and the macros, and the register files have M5 straps
of their own every 1.8 um. M7 straps one track wide at 5.376 um stand on the
free track centres between the reserved tracks. M8 and M9 straps at 10.8 um
form the mesh, each M8 strap over an M6 strap of its own net and each M9
strap over an M7 strap of its own net.

6.2 Power and static drop
-------------------------

The drop analysis takes 1.2 mW for each of the 16 fakeregfile_128x64 and
1.8 mW for each of the 3 fakeram7_64x256, 24.6 mW of macro power in all. On
the test=workload activity at TT the block drew 192.4 mW in sign-off run 11
on run 022, of which 26.7 mW is clock power.

The static drop of each rail is given in the following table, with ideal
supplies on the 27 M9 pin shapes of each net. Run 022 builds the grid of
section 6.1.

=====  =========================  ==============================
Rail   Sign-off run 11, run 022   Worst node, sign-off run 11
=====  =========================  ==============================
VDD    1.31%, 9.2 mV              clock_macro_5 (90.99, 66.15)
VSS    1.28%, 9.0 mV              clock_macro_5 (90.99, 66.42)
=====  =========================  ==============================

The block's drop and the top level's drop to the M9 straps add, so the limit
of 2% per rail is shared between them. On sign-off run 11 VDD leaves 0.69%
to the top level and VSS 0.72%. The worst node of both rails is the BUFx24
that clocks register file slice 2 of bank 0, at the upper edge of the
register files' row (run 022).

7 Reserved M7 tracks
====================

One M7 track in three is kept free across the whole block for the GPU's
crossing buses. The tracks are given in the following table, in um from the
block's origin (run 022).

==============================  ==========================
Quantity                        Value
==============================  ==========================
M7 track pitch                  0.064
Reserved pitch                  0.192
First reserved track            x = 0.016
Last reserved track             x = 296.848
Count                           1,547
Extent                          y = 0 to 197.910
Opening in the abstract         0.096 wide, centred
==============================  ==========================

In the routed block each reserved track lies under a full-height routing
blockage one wire wide (0.032 um). The abstract leaves an opening of one
wire and its spacing on both sides around each, which holds that track and
no other. The obstructions between the openings carry a design rule width of
0.032 um, so a top-level wire on a reserved track needs only the minimum
spacing to them. The top level's M7 tracks must fall on the reserved tracks,
so the block's x position plus 0.016 um must equal the top level's M7 track
offset modulo 0.064 um. With the kit's own track offsets at both levels, a
position on a multiple of 0.192 um in x and y keeps every reserved track and
every M4 and M5 pin on a top-level track.

Two checks of the project cover the tracks. The reserved-track check reads
the routed DEF and the abstract. The crossing check places the abstract in a
small top level on such a position, draws a straight M7 wire across it on
every reserved track and one on an unreserved track, and runs the router's
rule check, which must find nothing on the first and a short on the second.
On run 022's final DEF and abstract they give the following lines. An
abstract from the stock writer, which obstructs every layer in use, fails
both (0 of 1,547 tracks open and 1,547 shorts in run 010), so the top level
must use the abstract among the views.

::

    reserved_tracks: 1547 of 1547 M7 tracks reserved (one in 3 of 4640), 0 signal and 0 supply segments on them, 0 signal segments above M7: pass
    reserved_tracks: abstract, 1547 of 1547 M7 tracks open (one in 3 of 4640), 0 other M7 tracks open, 7 of 7 other layers closed, 1758 signal pins, 0 off the edge or above M7, supply pins VDD on M9 VSS on M9: pass
    abstract_crossing: 1547 wires on reserved M7 tracks with 0 markers, control wire on an unreserved track with 1: pass

8 Grade
=======

The block is timed to the automotive end-of-life grade, which one script
(grade.tcl, among the views) applies from the installed kit's values and
which can only tighten them. Its values are given in the following table.

===================================  ========================
Item                                 Value
===================================  ========================
Late cell derate (OCV and aging)     1.092
Late net derate                      1.05
Early cell and net derate            0.95
SRAM macros, late and early          1.144 and 0.90
Data transition limit                90 ps
Clock transition limit               60 ps
Clock nets above the leaf buffers    M5 to M7 only
===================================  ========================

The SRAM macros have typical views only, so they take 10% of OCV in place
of 5%, and figures that rest on them are estimates.

9 Views
=======

``make views`` writes the views into build/views from the final stage's
database, and build/views/MANIFEST.txt names the commit, the run and the run
folder that made each, with its size and checksum. None of them is committed.
The views are given in the following table. Those of run 022 were made by
``make signoff`` in a clean clone of commit c9be435, whose first step is
``make final views``, so their manifest names that commit and leaves the run
unnamed.

==============================  ================================================================
View                            Content
==============================  ================================================================
copy_seq.lef                    Abstract with the signal pins on their edges, the supply pins
                                on M9 and the reserved M7 tracks open
copy_seq_slow.lib               Timing model at SS, functional mode, with the grade
copy_seq_fast.lib               Timing model at FF, functional mode, with the grade
copy_seq.v                      Final netlist without supply pins
copy_seq_supply.v               Final netlist with supply pins
copy_seq_slow.spef              Parasitics of the final database for SS (maximum RC)
copy_seq_fast.spef              Parasitics of the final database for FF (minimum RC)
copy_seq_func.sdc               Functional constraints as the final stage timed them
copy_seq_shift.sdc              Shift constraints, written the same way on the final database
func.sdc, shift.sdc, grade.tcl  Constraint sources and the grade script
scan_chains.txt                 Order of every scan chain
copy_seq.gds                    Merged GDS
copy_seq.odb, copy_seq.def      Routed database, and the same as DEF
==============================  ================================================================

Each timing model is written in a session of its own corner, so that each
holds its own corner's delays. Its constraints have no port driver, which the
model would otherwise count into every arc, and hold scan_en at 0. The
written SDC files resolve every port delay to its reference register and
hold the grade's derates and limits, while the sources need the sign-off
command's SDC procedures (at_mean_arrival).

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics, and the FF view is not a true minimum. The model writer leaves
out path exceptions with -through or -to, which are the bounds between the
two clocks, so a model may be tighter than the block where a port path meets
one of them.

10 Open items and limits
========================

Sign-off run 11, the whole sign-off run on run 022, gave SIGNOFF PASS: 28
checks passed and 6 had nothing to judge. Every project check passed on the
same database, and the pending list is empty. The project's clock layer and
clock transition checks give the following lines on run 022's final
database.

::

    clock_layers: 100.00 % of 43633.0 um on M5-M7, 0 segments off it, 0 nets unrouted: pass
    clock_transition: SS 57.40 ps (clkbuf_1_0_0__039467_/A, 0 over); TT 55.10 ps (clkbuf_1_0_0__039467_/A, 0 over); FF 55.40 ps (clkbuf_leaf_0__039381_/A, 0 over); 0 clock-net pins over the limit: pass

The sign-off run under the release bars on the same layout, sign-off run 12,
gave SIGNOFF PASS (29 passed), and commit c9be435 is release 1.1.

Some margins are thin, and the top level should know them. Hold at FF is
+8.5 ps and setup at SS +13.7 ps (sign-off run 11). Flat timing at a top
level may read hold inside a block a few picoseconds worse than the block
alone, which the hold margin covers only in part. The worst clock-net pin
stands at 57.40 ps at SS against the 60 ps limit (run 022), so a change to
the block's clock tree or its clock-slew buffers can use up the 2.6 ps. A top
level that balanced its port registers to run 018's mean keeps 4.1 ps of the
25 ps at SS (section 4.1). The clk_core port registers stand up to 17.0 ps
off their mean against 43.5 ps, and the drop leaves 0.69% of the 2% to the
top level on VDD and 0.72% on VSS (sign-off run 11), so neither is thin.

The views have two further limits. Their minimum-RC parasitics equal the
maximum ones, because the kit has one set of extraction rules (section 9).
Beyond the crossing check, no top level has placed, routed or timed the
block from its views, and the abstract has no antenna data.
