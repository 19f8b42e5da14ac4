.. =============================================================================
.. plan.rst
.. Specification, floorplan and clocking of copy_seq
.. =============================================================================

=================================
Copy sequencer specification
=================================

1 Design
========

``copy_seq`` is the sequencer and data mover of one GPU copy engine in an
automotive central-compute SoC that has four such engines. It takes copy
descriptors for 8 streams from the host front end, runs up to N_SLOTS copies at
once (16, within the accepted range of 6 to 20), moves 64-byte lines over a
512-bit AXI4 port, fences copies with 64-bit semaphores, and replays writes that
fault in the MMU. It is closed flat, as one level, on ASAP7 at 1.15 GHz in the
SS corner (0.63 V, 100 C) with the automotive end-of-life grade. The estimate
is about 82,000 instances and 19 SRAM macros.

The ports, packet and record formats, registers and every number that
verification needs are given in the Copy sequencer interface datasheet. This
document gives the function behind them, the derivation of the sizes, and the
floorplan and clocking.

2 Units and data flow
=====================

A descriptor enters on the command link in clk_fe, crosses to clk_core and is
stored in its stream's queue. It leaves the queue to a slot, or first to its
stream's poller when it has an acquire. In the slot its reads are issued, the
returned lines are written into the read-return buffer in any order, and the
write side turns them into aligned destination writes. The copy's release record
counts the writes until each is acknowledged, and then the release is written
and a completion record returns to the host front end. The units are listed in
the following table.

============  ========  ==============================================================  =======================
Unit          Domain    Contents                                                        Macros
============  ========  ==============================================================  =======================
cmd_rx        clk_fe    Port skid buffer, packet beat position, command FIFO write
cdc_fifo (2)  both      8 entries each, Gray pointers, flush handshake
cmd_decode    clk_core  Packet assembly, range extents, store write, configuration
desc_store    clk_core  8 queues of 8 descriptors, credit occupancy                     2 x fakeram7_64x256
csr           clk_core  Configuration registers, error bits, counters
ntf_tx        clk_fe    Notify FIFO read, port skid buffer, restart record count
sem_acq       clk_core  One acquire poller per stream
slot_table    clk_core  Read side of each slot, dependency check, drain bounds
issue         clk_core  Round-robin read issue, AR credit counter
axi_if        clk_core  AXI skid buffers, AR buffer, R and B demultiplexing, MMU ports
rrb           clk_core  256 lines in two banks, line table, two free lists              16 x fakeregfile_128x64
wr_align      clk_core  Write side of each slot, merge and rotate
wtable        clk_core  128 write entries
fault_rpl     clk_core  Fault records and replay
rel_list      clk_core  64 release records, prefetched stream heads, write counters     1 x fakeram7_64x256
============  ========  ==============================================================  =======================

The RTL groups these units into three subsystems under the top level:
``host_if`` (command intake, queues, registers and notify), ``sequencer``
(queue heads, pollers, slot read sides and issue) and ``mover`` (memory port,
buffer, write side, faults and releases). SRAMs, clock gates, synchronizers and
reset synchronizers are instantiated only through the wrappers ``sram_64x256``,
``rf_128x64``, ``clk_gate``, ``sync_cell`` and ``rst_sync``. Each slot, the
write table and the 512-bit pipeline registers are clock-gated by their update
enables.

2.1 Command intake and queues
-----------------------------

``cmd_rx`` counts the beats of each packet from its kind field and writes beats
into the command FIFO. ``cmd_decode`` assembles a descriptor from its four
beats, computes the span of its source and destination ranges, so that the
dependency check needs no multiplier, and writes it into ``desc_store``. One
store row holds one stored descriptor. A configuration packet goes to ``csr``,
and a read is answered through the notify FIFO. Packets are decoded in link
order, which gives the configuration ordering rule of the interface datasheet.

Each stream has 8 queue entries and 8 credits. A descriptor that arrives for a
full queue is dropped without stalling the link, so one stream can never block
another. The credit returns when the descriptor leaves its queue, not when it
completes, which keeps the credit loop short (section 8.6).

2.2 Slots, issue and the read-return buffer
-------------------------------------------

A slot holds a copy's source and destination address generators, which walk
rows for pitched copies. Reads and writes of a copy run together in its slot.
Source lines are read row by row, and a line that holds the end of one row and
the start of the next is read once for each row. The k-th read of a slot goes to
bank k mod 2, so the two source lines that one destination line needs always lie
in different banks.

The issue loop picks one ready slot per cycle by round robin, sends its read and
advances its address, all in one cycle. A slot is ready when it has a read left,
the bank of its next read has a free line, an AR credit is left and its
read-ahead limit is not reached. Each slot's next address is computed ahead, so
the grant only enables registers. The AR credit counter (4 credits) sits beside
the arbiter, and the granted request is registered before it leaves the middle
band, so the loop never reaches the south band.

The read-return buffer holds 256 lines in two banks of 128. A line is made of
eight fakeregfile_128x64 macros side by side, one per 64-bit slice. The read ID
is the line index, so a return is written straight into its line whatever its
order. The line table holds, for each line, a complete bit, a use count and the
next line of the same slot. Each bank has its own free list, and a line is freed
when all writes that used it have been answered with OKAY or DECERR.

2.3 Write side and write table
------------------------------

Each row of a copy is a linear segment with its own rotation, which is the
destination row start minus the source row start, modulo 64. The write aligner
picks one slot per cycle whose next destination line has its one or two source
lines complete. It reads source line k from one bank and line k+1 from the
other in the same cycle, selects each byte from one of them by the row offset,
and rotates the merged line once. Merge and rotate are two pipeline stages.
Strobes cover exactly the row's bytes in the line, so a destination line shared
by two rows is written once for each row, and both writes count in the record
and in the line use counts.

Each data write takes one of the 128 write-table entries, whose index is its
AXI ID. The entry holds what a replay needs that the release record cannot
rebuild, which is its two source lines, its row and line within the copy, and
its record index. It is freed by OKAY or DECERR.

2.4 Release records and completion
----------------------------------

``rel_list`` keeps one record per copy from a pool of 64 in one
fakeram7_64x256, linked per stream in stream order. A record holds the release,
the tag and the destination parameters that a replay needs to rebuild an
address. The count of unanswered writes of each record, and a flag set when the
copy's last write has been issued, are kept in flops. Each stream's oldest
record is prefetched into a register, so retiring it needs no SRAM read.

A stream's oldest record retires when its flag is set and its count is zero.
Its release is then written with the stream's release ID, and once the release
is acknowledged (or at once when it has none or it is withheld) the completion
record is sent and the next record becomes the oldest. A stream therefore has
at most one release outstanding, which keeps the stream-stop rule of section 4
exact.

3 Ordering
==========

3.1 Dependency check and bypass
-------------------------------

Before a copy takes a slot, its destination range is compared with the source
and destination ranges of every older copy of its stream that is in a slot or
in the poller, its source range with their destination ranges, and its
semaphore addresses with theirs. Two sources are never compared, because reads
do not conflict. The copy is also compared with its stream's drain bounds
(section 3.2). Any overlap makes the copy wait until the older copies concerned
retire. The check runs over three pipeline stages (broadcast, compare and
reduce), and the broadcast copy is registered once for each group of four slots
to keep the fan-out inside the transition limit.

A copy with an acquire leaves its queue to the stream's poller and holds no
slot while it waits, so waiting copies never fill the slot table. A later copy
without an acquire may leave the queue past it and take a slot when it does not
overlap it. A copy with an acquire that reaches the queue head while the poller
is busy stays there, and nothing passes it. A copy can therefore pass only the
one copy in its poller, and it is checked against that copy.

3.2 Drain epochs
----------------

A copy that has issued its last write leaves its slot but cannot retire until
its writes are answered and the older copies of its stream have retired. Its
ranges then live on in its stream's drain bounds, which are a bounding source
range and a bounding destination range. Each stream keeps two epochs of drain
bounds. Copies leaving their slots join the open epoch, while the other epoch
only drains. When every copy of the draining epoch has retired it is cleared,
the open epoch closes and starts to drain, and the cleared one opens. The
draining epoch takes no new copy, so it empties as soon as its own copies and
the older ones still in slots have retired, and the bounds stay small while a
stream is busy.

Copies that passed the copy in the poller keep their drain bounds apart from
the main bounds. When the copy in the poller is checked for its slot, those
bounds are left out, because each of them belongs to a younger copy that was
checked against it already. They join the main bounds once that copy has a
slot. Without this, the copy in the poller would wait for younger copies that
wait for it to retire, and the stream would hang.

3.3 Acquire rule
----------------

An acquire does not start polling until each older copy of its stream that has
a release has retired. Each stream counts its copies with a release that have
left the queue and not retired, and the poller starts once the count taken when
its copy left the queue has drained to zero. A poll taken earlier could pass on
a value from before an older release of the same stream and let the copy
overwrite a buffer that the release hands to a consumer. Comparing semaphore
addresses would allow earlier polls, but the rule does not need it.

3.4 Record pool
---------------

A copy takes its release record when it leaves its queue. Queue exit is in
stream order, so records are linked in stream order even when a copy that
passed the copy in the poller loads first. The pool keeps one free record for each
stream that has none in use. A stream with records in use may take one only
while the free count exceeds the number of streams without a record, and a
stream without a record can always take one. No stream can therefore be starved
of records by another.

3.5 Read-ahead
--------------

When a copy's last read is issued, its slot may take the next copy and start
reading it ahead. Until the first copy's last write is issued, the copy read
ahead holds at most 8 buffer lines. Each slot's write side holds at most two
copies, the one being written and the one read ahead. Copies that are not yet
writing therefore hold at most 8 x N_SLOTS lines (128 at 16 slots, 160 at 20),
and the remaining lines serve copies whose writes can free them, so the buffer
cannot fill with lines that no write will free.

4 Faults, errors and stream stop
================================

A data write answered with SLVERR has faulted in the MMU and was not performed.
Its write-table entry and source lines are kept, and a fault record is queued
for ``mmu_flt``. A replay command re-issues the faulted writes that it covers
from the buffer, with the address rebuilt from the release record and the
entry. A replayed write may fault again. While a fault record waits for the MMU,
the B channel may be held.

A data write answered with DECERR, or any error on a data read, is not replayed.
The write-table entry is freed, so errors never leak entries. The copy completes
with a data error, and its stream stops taking copies until the host clears the
error. No release is written for that copy, and every later copy of the stream
that retires before the clear has its release withheld. Withholding only the
failing copy's release would not protect the consumer, because a later copy's
higher payload would satisfy a greater-or-equal compare.

Semaphores must be resident, so an error on a poll or a release is not replayed
either. It stops the stream with a semaphore error. A copy whose poll failed
stays in the poller and polls again after the clear. A failed release is reported in its
completion, and later releases of the stream are withheld until the clear.

5 Resets
========

Each reset port is asserted asynchronously and released through a two-flop
synchronizer (``rst_sync``) in its own domain. The released reset reaches each
unit through one pipeline register, and ordinary flops use a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. The port valid and
ready flops are cleared asynchronously, the AXI and MMU port flops by
``rst_core_n`` only and the link port flops by ``rst_fe_n`` only, and are kept
off the scan chains. Each domain also sees the other domain's reset through a
``sync_cell`` and stops its link transfers synchronously. A reset of one domain
therefore never changes a port of the other domain between clock edges, and a
running AXI handshake is never cut short by a reset of clk_fe.

Both crossing FIFOs are emptied through a flush handshake. When either domain
enters reset, each side stops, clears its own pointers and raises a flushed
flag that crosses to the other side, and neither side reads or writes again
until it has seen both flags. No pointer jump is ever sampled across the
crossing.

A reset of clk_core clears all copies, slots, records, buffer lines, faulted
writes and registers. The memory system and the MMU share ``rst_core_n``, so transfers
outstanding at that moment are abandoned on both sides. ``cmd_rx`` keeps the
beat position of the current packet through a core reset, and after it accepts
and drops the rest of a packet that the reset interrupted. The link has no
packet marker, so without this a payload beat would be decoded as a new packet.

A reset of clk_fe alone leaves the core running. Copies keep moving data and
retiring, and their completion and credit records are dropped while the link is
in reset, because the restart records cover them.

After each reset the block sends one restart record per stream, with the free
credits, the tag of the last retired copy and the tag of the last descriptor
written to the queue, and accepts no new packet until the last of them has been
taken. The written tag tells the host front end which descriptors were lost in
the flush, which the free credits alone cannot, because copies that have left
the queue and not retired are counted in neither. The outcome at each port is
given in the Copy sequencer interface datasheet, section 11.

6 Clocking and modes
====================

The two clocks are asynchronous and all registers use the rising edge. The
sign-off modes are given in the following table.

======  ===========================  =======  =========  ===========================
Mode    Clocks                       scan_en  scan_mode  Resets
======  ===========================  =======  =========  ===========================
func    clk_core 869.56 ps,          0        0          Toggling
        clk_fe 1250 ps
shift   Both 10 ns (100 MHz)         1        1          Held inactive at the ports
======  ===========================  =======  =========  ===========================

Clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. On-chip
variation is 5% early and late on cells and nets, and the end-of-life grade adds
4% on every late cell delay, clock and data, for a late cell derate of 1.092 at
every corner. Data nets are held to 90 ps of transition and clock nets to 60 ps.
One grade script, sourced by each mode's constraints, applies the derates and
limits from the installed kit's values and can only tighten them. Macros that
have only a typical view carry a 10% derate.

Paths between the domains pass only through the two FIFOs and the reset
synchronizers. They are bounded by a maximum delay of 0.8 ns without a hold
check, and so are the asynchronous reset inputs. The port budgets of each
interface, and the time left inside the block on each side of the port
register, are given in the following table. They count from the mean clock
arrival at the port registers, with 25 ps of uncertainty, a clock-to-output of
110 ps and a setup of 40 ps (section 8.1).

==============  ========  ==========  ===================  ===================
Interface       Clock     Port delay  Input to register    Register to output
==============  ========  ==========  ===================  ===================
``m_axi_*``     clk_core  435 ps      370 ps               300 ps
``mmu_*``       clk_core  390 ps      415 ps               345 ps
``cmd_*``       clk_fe    500 ps      685 ps               615 ps
``ntf_*``       clk_fe    500 ps      685 ps               615 ps
``scan_*``      both      4 ns        shift only           shift only
==============  ========  ==========  ===================  ===================

Each input is driven by BUFx2_ASAP7_75t_R and each output loaded with 5 fF.
Functional ports are registered at the boundary, and each valid/ready
channel has a two-entry skid buffer there, so no ready input enters a loop and no
output is driven by logic.

7 Scan
======

In shift mode ``scan_mode`` routes each reset port around its synchronizers and
enables every clock gate through its test input. Chains never mix the two
domains, so shift needs no lockup latch between them. Scan is added in the
layout. The flops are swapped to scan flops after the floorplan, and the chains
are stitched by location after a first global placement. No chain holds more
than 700 flops. The 32 chains of the port list therefore carry at most 22,400
flops across both domains, which the trial netlist must confirm. The port flops
with an asynchronous clear stay off the chains. Until the chains are stitched
the RTL holds ``scan_out`` at 0, so the port list never changes.

8 Sizes and margins
===================

The figures of this section are derived from the SS libraries of the kit and
from the pipeline of section 2. Figures that rest on the SRAM models, which have
a typical view only, are estimates.

8.1 Stage budget
----------------

At SS, SDFHx1_ASAP7_75t_R takes 84 ps from clock to output at 20 ps of clock
slew and 1.4 fF of load, and 103 ps at 40 ps and 2.9 fF. With the 1.092 late
derate that is 92 to 113 ps, so 110 ps is used. Its setup is about 40 ps at
80 ps of data slew. A launch and capture clock path that is not shared over
150 ps gains 0.142 x 150 = 21 ps of derate difference (1.092 late against 0.95
early). The budget of one clk_core stage is built in the following table.

===========================  ==========
Item                         ps
===========================  ==========
Period                       869.6
Setup uncertainty            -25.0
Clock to output (derated)    -110.0
Setup                        -40.0
Unshared clock derate        -21.0
Logic and wire (derated)     673.6
===========================  ==========

That leaves about 670 ps of derated delay, or about 615 ps of library delay.
With LVT flops the clock to output is about 85 ps derated, which gives about
700 ps. LVT and SLVT cells are kept for paths that need them, because SLVT may
make up at most 32% of the instances.

A BUFx4_ASAP7_75t_R at SS reaches the 90 ps transition limit at about 23 fF.
At 0.173 fF/um for signal wire that is about 125 um of wire with one load, so
about 120 um is used. A net that crosses the buffer row is therefore
registered on at least one side of it. The SRAM models give 218 ps from clock to
output at typical. With the 10% derate for a typical-only view and the grade,
the access is about 240 to 250 ps (estimate). Each SRAM output goes straight
into a register, which leaves over 500 ps of margin against a slower true SS
access. Long paths are fixed in the RTL at the trial netlist until placed slack
at SS, with scan flops, clock gates, derates and uncertainty, is within 5% of
the period (43 ps).

8.2 Line hold time and buffer size
----------------------------------

A source line is held from its read's grant to the answer of the last write
that uses it. The stages are counted in the following table, where L_r and L_b
are the read and write latencies of the interface datasheet.

==========================================  ==============
Step                                        Cycles
==========================================  ==============
Grant to AR handshake                       2
AR handshake to R handshake                 L_r
R register, buffer write, complete bit      3
Pick, buffer read, merge, rotate, W port    6
Later source line of a misaligned line      1
AW and W handshakes to B handshake          L_b
B register and line free                    2
Arbitration slack                           2
Total                                       L_r + L_b + 16
==========================================  ==============

At one line per cycle the buffer holds L_r + L_b + 16 lines in use, plus the
lines of copies read ahead that wait for their slot's writes. In the large-copy
workload a slot spends about 140 of every 1,160 cycles in that state, so about
two slots hold 8 lines each. At L_r = 128 and L_b = 64 the buffer then holds
208 + 16 = 224 of its 256 lines, a margin of 32 lines. One line per cycle holds
up to L_r + L_b = 224 cycles on large copies.

8.3 Write-table size
--------------------

A write-table entry is held from the write's pick to its answer, about L_b + 10
cycles, which is taken as L_b + 16. At one write per cycle the 128 entries cover
L_b up to 112 cycles. At L_b = 64 the table holds 80 entries, a margin of 48.
The same entries also hold faulted writes until their replay.

8.4 Small-copy rate with and without read-ahead
-----------------------------------------------

A 256-byte copy is 4 line-aligned lines. Without read-ahead, a slot holds it from
load to its last write, which is about 2 cycles to the first read, 3 more to the
last read, L_r to its return, 4 to the last write and 2 to load the next copy,
or L_r + 12 = 140 cycles. That gives N_SLOTS x 4 / 140 = 0.46 line per cycle at
16 slots, short of the 0.5 target.

With read-ahead, the next copy is loaded once the last read is issued, and its
reads return while the first copy's lines are still on their way. When the first
copy has issued its writes, the second writes at once, and the slot loads its
third copy. Each slot thus finishes two copies in about 140 cycles, or
N_SLOTS x 8 / 140 = 0.91 line per cycle at 16 slots. The target of N_SLOTS / 32
lines per cycle is met with a margin of about 80% in this count, over the whole
range of N_SLOTS.

8.5 Link-bound rate
-------------------

A descriptor takes four beats on the command link, which is 5 ns at 800 MHz or
5.75 clk_core cycles. On 256-byte copies the link carries at most
4 / 5.75 = 0.70 line per cycle, which is the bound on the small-copy rate at
16 slots. It stays above the target of N_SLOTS / 32 up to 22 slots, so it holds
over the whole range. Each descriptor also produces at most two notify records,
a credit and a completion, which use half of the notify link.

8.6 Credit loop
---------------

A credit returns when its descriptor leaves the queue. The loop inside the
block, from the last beat of a descriptor at ``cmd_data`` to its credit record
at ``ntf_data``, is counted in the following table.

==================================================  ==============
Step                                                Cycles
==================================================  ==============
Port register and FIFO write (2 clk_fe)             2.9
Pointer synchronizer and read                       3
Decode and store write                              2
Queue head fetch and SRAM read                      3
Dependency check and queue exit                     4
Credit record into the notify FIFO                  2
Pointer synchronizer, read and port (4 clk_fe)      5.8
Total, in clk_core cycles                           about 23
==================================================  ==============

Eight credits cover 8 x 5.75 = 46 cycles of link time, so a single stream keeps
the link busy as long as the host front end turns a credit around within about
20 clk_core cycles. With eight streams the 64 credits cover any practical
turnaround.

8.7 Release path and release rate
---------------------------------

From the B handshake of a copy's last data write, the release passes through
the B register, the record count, the retire decision, the AW arbitration and
the AW register, and reaches the port skid buffer in the sixth cycle. The AW
handshake then comes in cycle 6 or 7, within the limit of 7. This path uses the
prefetched head register, so no SRAM read lies on it.

One release outstanding per stream bounds the releasing copies of a stream to
one per L_b + 8 cycles, 72 cycles at L_b = 64. Eight streams of 256-byte copies
that each release reach 8 x 4 / 72 = 0.44 line per cycle. Copies with an
acquire are bounded in the same way, because each stream polls one acquire at a
time and each acquire costs at least one read round trip of about L_r + 4
cycles, so fenced 256-byte copies on eight streams reach about
8 x 4 / 132 = 0.24 line per cycle. The throughput targets are therefore
measured on copies with neither acquire nor release.

8.8 Record pool and cell count
------------------------------

A record is held from queue exit to retire, about L_r + L_b + 20 = 212 cycles.
At the link-bound rate of 0.174 copies per cycle, about 37 records are in use,
within the 56 that remain when 8 are reserved for idle streams.

The cells are counted at the first synthesis, and N_SLOTS is then set within 6
to 20 to come nearest to 82,000 instances. The slot table, the dependency check
and the write table are the largest logic. The locked cell limit is a ceiling at
twice the estimate, and the machine fits about 110,000 synthesized cells in one
level.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle with its long edge south, fixed at RTL freeze so
that standard cells and macros fill 62% of the core. With A_cell the placed
standard-cell area and A_macro the macro area, the core is

    W = sqrt(1.5 x (A_cell + A_macro) / 0.62),  H = W / 1.5,

with W rounded to the 0.054 um site width and H to the 0.27 um row height. The
macro area is 3 x 33.25 x 46.80 + 16 x 8.36 x 33.60 = 9,163 um2. The figures
are filled at the trial netlist in the following table. The first estimate of
13,500 um2 of cells gives a core of about 234 x 156 um.

=====================  ============  ============
Quantity               Estimate      Trial netlist
=====================  ============  ============
A_cell (um2)           13,500        open
A_macro (um2)          9,163         9,163
Core W x H (um)        234 x 156     open
=====================  ============  ============

Signals use M1 to M7, and M8 and M9 carry power only. One M7 track in three
(0.192 um pitch) is reserved across the whole block by routing obstructions for
the crossing buses of the top level.

9.2 Ports by edge
-----------------

The ports are placed by interface, as the following table gives. The pin count
of the south edge fits at a 0.144 um pin pitch, three M5 tracks, in 182 um.

============================  ======  ======  =====================================
Interface                     Edge    Pins    Placement
============================  ======  ======  =====================================
``m_axi_*``                   south   1,264   R and W data of slice i under slice i
``mmu_*``                     east    132     Middle of the edge
``cmd_*``, ``ntf_*``          north   196     Above their FIFOs
clk_fe                        north   1       Beside the link pins
clk_core, resets, ``scan_*``  west    69      clk_core at the middle of the edge
============================  ======  ======  =====================================

9.3 Zones
---------

The floorplan follows the data flow from north to south, as the following table
describes. Band heights are first guesses, set from the trial netlist's areas.
Both macro types have all their signal pins on one long edge.

============  ===================  ===================================================================
Zone          y range              Contents
============  ===================  ===================================================================
North band    above 105 um         desc_store macros (west half, under the cmd pins), rel_list macro
                                   (east half, under the ntf pins), cmd_rx, ntf_tx, both FIFOs, csr
Middle band   70 to 105 um         Slot table, issue arbiter, dependency check, pollers, write table,
                                   release control, fault and replay toward the east edge
Buffer row    30 to 65 um          16 fakeregfile_128x64 in one row, in mirrored pairs per 64-bit slice
                                   (bank 0 and bank 1) with a 5 um pin channel between them
South band    below 28 um          AXI port registers and skid buffers, buffer output registers,
                                   merge and rotate
============  ===================  ===================================================================

A pair is 8.36 + 5 + 8.36 = 21.7 um wide, so the eight pairs with 2 um gaps take
188 um of the 234 um row. The R data of slice i enters under slice i and runs
straight up its pin channel, and the write data runs from both banks down to
the aligner and the W pins. Macros lie on the manufacturing grid with halos,
and the channels between them get soft placement blockages.

9.4 Power grid
--------------

Rails are on M1 and M2 at the row pitch. M5 and M6 straps at 5.4 um pitch cover
the core and the macro bodies, because the supplies of fakeregfile_128x64 are
M4 stripes that are reached only from M5 above them. M7 carries only via
landings placed off the reserved tracks, and M8 and M9 form the supply mesh.
The block's supply pins are the M9 straps, which feed the static drop analysis.
The macros are taken at 1.2 mW for each fakeregfile_128x64 and 1.8 mW for each
fakeram7_64x256 at full rate, 24.6 mW in all, and the limit is a 2% drop on
each rail.

9.5 Clock tree
--------------

clk_core enters at the middle of the west edge. A buffered trunk runs east over
the middle band to the centre of the core, and an H-tree of two levels reaches
four quadrant taps, from which the tree builder makes the leaf clusters. Every
clock net above the leaf buffers is routed on M5 to M7 only, with double
spacing. The trunk stays over the middle band, away from the 512-bit buses in
the pin channels and the south band, which share M5 and M6 with it because M7 is
thinned by the reservation. The macro clock pins are balanced against the
registers that drive and capture them. clk_fe is a small tree in the north
band.

10 Protocol models
==================

The release ordering, the bypass rule, the record pool and fault replay are
model-checked in Murphi before their RTL. Two models are run by ``make model``
outside continuous integration, each within five minutes.

* The message model has 2 streams, 2 or 3 copies and 2 writes per copy, with
  SLVERR and replay, release order and bypass past the poller's copy. A message
  that a state does not expect is an error.
* The pipeline model steps cycle by cycle through the slots with read-ahead,
  the write table, the record pool and counters, the line use counts and the
  bank free lists, with only the stalls and bypasses that this specification
  states.

Both check ownership, data, order and deadlock. Each counterexample becomes a
bench test.

10.1 Findings and what the models leave out
-------------------------------------------

This section is completed from the model runs. Until then it claims no result,
and no finding of the models is part of this specification.

11 Verification
===============

The self-checking top-level testbench is written from this specification and
the interface datasheet, against a reference model, by someone other than the
RTL's author. Its planned runs are given in the following table.

==================  ====================================================================
Run                 Content
==================  ====================================================================
test=workload       Sustained workload, throughput figures and activity for power
test=release        Release latency
test=large          One 64 KB copy, and 16 concurrent 4 KB copies, to completion
test=order          Bypass and overlap, the acquire rule and release order
test=pitch          Pitched, packed, gapped and misaligned copies
test=credit         Credits, full queues, configuration writes and reads between descriptors
test=fault          SLVERR and replay, repeated faults, DECERR on data writes
test=error          Data and semaphore errors, stream stop and withheld releases
test=fenced         Fenced copies, whose rate is recorded
test=reset_core     Core reset alone in mid-traffic and mid-descriptor, access in the first cycle after
test=reset_fe       Link reset alone in mid-traffic, restart records, access in the first cycle after
test=random         Mixed traffic against the reference model
==================  ====================================================================

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset,
utilization, the SLVT share, clock wire above the leaf buffers on M5 to M7, the
reserved M7 tracks, skew and insertion delay. Everything else is judged by the
sign-off command.
