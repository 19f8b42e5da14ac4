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
once (6, the least of the accepted range of 6 to 20), moves 64-byte lines over
a 512-bit AXI4 port, fences copies with 64-bit semaphores, and replays writes
that fault in the MMU. It is closed flat, as one level, on ASAP7 at 1.15 GHz in
the SS corner (0.63 V, 100 C) with the automotive end-of-life grade. The
estimate is about 82,000 instances and 19 SRAM macros.

The ports, packet and record formats, registers and every number that
verification needs are given in the Copy sequencer interface datasheet.

2 Units and data flow
=====================

A descriptor enters on the command link in clk_fe, crosses to clk_core and is
stored in its stream's queue. It leaves the queue to a slot, or first to its
stream's poller when it has an acquire. In the slot its reads are issued, the
returned lines are written into the read-return buffer in any order, and the
write side turns them into aligned destination writes. The copy's release
record counts the writes until each is acknowledged, and then the release is
written and a completion record returns to the host front end. The units are
listed in the following table.

============  ========  ==============================================================  =======================
Unit          Domain    Contents                                                        Macros
============  ========  ==============================================================  =======================
cmd_rx        clk_fe    Port skid buffer, packet beat position, command FIFO write
cdc_fifo (2)  both      8 entries each, Gray pointers, flush handshake
cmd_decode    clk_core  Packet assembly, range extents, store write, configuration
desc_store    clk_core  8 queues of 8 descriptors, credit occupancy                     2 x fakeram7_64x256
csr           clk_core  Configuration registers, error bits, counters
ntf_mux       clk_core  Notify record selection, restart records, credit returns
ntf_tx        clk_fe    Notify FIFO read, port skid buffer, restart record count
seq_queue     clk_core  Queue head and queue exit of one stream, one per stream
sem_acq       clk_core  One acquire poller per stream
dep_check     clk_core  Dependency check in three stages
seq_drain     clk_core  Drain bounds with two epochs and bypass bounds per stream
slot_table    clk_core  Read side of each slot, source address generators, read-ahead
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

No array is read with an index that can pass its end. Where an index has more
codes than its array has entries, as the 3-bit read pointer of the 6-entry AR
buffer and the slot index of the buffer's 6 slot line lists, the read compares
the index with each entry and an unused code reads 0. No unknown value of the
RTL then reaches a register or an output, and the netlists are proved equal to
the RTL with every unknown value kept unknown rather than taken as any value.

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

Each stream holds its queue head, and the copy behind it, in entries from a
pool of nine, one for each stream and one spare. Fetches from the store are
granted in round-robin order over the streams that have a stored descriptor
and an entry to fill, so a waiting stream is served before any other stream
is served twice. A fetch is requested in the cycle after an entry frees and
reads the store in the next cycle. A descriptor store takes the store's single
port for one cycle, so it delays only a fetch whose read falls in that cycle,
and by one cycle.

A descriptor whose acquire has a reserved compare code (``acq_en`` = 1 and
``acq_op`` 6 or 7) is malformed. ``cmd_decode`` marks it in the second beat,
and it is stored with its acquire and release enables cleared, as an empty
copy, and with a malformed flag. It therefore takes a credit and a queue entry,
leaves its queue at the head as any empty copy without an acquire does, takes
a record but no slot, skips the dependency check and retires in stream order.
Its record keeps the flag, and the completion reports CPL_BAD_DESC. The store
write of a malformed descriptor sets BAD_DESC in the error register, which
stops no stream. Every copy that reaches a poller thus has a compare code of 0
to 5, which an assertion checks at each poll return.

2.2 Slots, issue and the read-return buffer
-------------------------------------------

A slot holds a copy's source and destination address generators, which walk
rows for pitched copies. Reads and writes of a copy run together in its slot.
Source lines are read row by row, and a line that holds the end of one row and
the start of the next is read once for each row. The k-th read of a slot,
counted across its copies from reset, goes to bank k mod 2, so the two source
lines that one destination line needs always lie in different banks. A read
whose bank has no free line waits and does not switch banks.

The issue loop picks one ready slot per cycle, sends its read and advances its
address, all in one cycle. A slot is ready when it has a read left, the bank of
its next read has a free line, an AR credit is left and its read-ahead limit is
not reached. The pick is round robin, but a slot keeps the grant for 32 lines,
and on to the end of its copy when no more than 32 of its reads would be left.
A copy's last run is thus 33 to 64 lines long, so slots that start equal
copies together do not finish their reads, and wait on their writes, at the
same time. A slot with no copy being written is served before one that would
read ahead. Polls go ahead of data reads on the AR channel. Each slot's next
address is computed ahead, so the grant only enables registers. The AR credit
counter (AR_CREDITS = 8, section 8.10) sits beside the arbiter, and the granted
request is registered before it leaves the middle band, so the loop never
reaches the south band.

The read-return buffer holds 256 lines in two banks of 128. A line is made of
eight fakeregfile_128x64 macros side by side, one per 64-bit slice. The read ID
is the line index, so a return is written straight into its line whatever its
order. The line table holds, for each line, a complete bit, a use count and the
next line of the same slot. Each bank has its own free list, and a line is
freed when all writes that used it have been answered with OKAY or DECERR.
Each bank offers two free lines from registers. A grant takes the first offer,
or the second when the bank's first offer is being allocated in the same
cycle, because the allocation follows the grant by one cycle. The allocation
always takes the first offer and moves the second up, so two data reads in a
row can use the same bank.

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

Each slot's write side keeps a window of the next three lines of its line
list, and one list read per cycle fills one window. A slot whose window starts
with a complete line writes as fast as it is filled and stalls on a missed
fill, so it is filled before a slot that waits on its returns. A fill reaches
its window two cycles after the grant. A slot whose window front completes in
the current cycle can write its first line in the next, so it is filled ahead
of both, and its second line follows without a gap.

Each data write takes one of the 128 write-table entries, whose index is its
AXI ID. The entry holds what a replay needs, which is its destination line
address, its one or two source lines, its rotation and byte range, its stream
and its record index. A replay re-issues the write from the entry under the
same ID. The entry is freed by OKAY or DECERR.

2.4 Release records and completion
----------------------------------

``rel_list`` keeps one record per copy from a pool of 64 in one
fakeram7_64x256, linked per stream in stream order. A record holds the release,
the tag and the malformed flag. The count of unanswered writes of each record,
a flag set when the copy's last write has been issued, and the copy's own
data-error flag are kept in flops. The error flag is set by a read error or a
DECERR of that copy. Each stream's oldest record is prefetched into a register,
so retiring it needs no SRAM read.

A stream's oldest record retires when its flag is set and its count is zero.
Its release is then written with the stream's release ID, and once the release
is acknowledged (or at once when it has none or it is withheld) the completion
record is sent and the next record becomes the oldest. A stream therefore has
at most one release outstanding, which keeps the stream-stop rule of section 4
exact and keeps releases in stream order whatever the interconnect does with
one ID. At most one completion is taken every two cycles, which is far above
the completion rate of any workload in section 8.

3 Ordering
==========

3.1 Dependency check and bypass
-------------------------------

Before a copy takes a slot, its destination range is compared with the source
and destination ranges of every older copy of its stream that is in a slot or
in the poller, and its source range with their destination ranges. Two sources
are never compared, because reads do not conflict. Each slot holds its copy's
position in its stream, so that a younger copy that passed the copy in the
poller, and sits in a slot when that copy is checked, does not block it. The
copy is also compared with its stream's drain bounds (section 3.2). Any overlap
makes the copy wait until the older copies concerned retire. A failed check
runs again after a copy of its stream retires, and at least every 64 cycles.

Semaphore addresses, acquire and release alike, are compared only between a
copy and the copy in its stream's poller. Slot entries and drain bounds are
compared by data range only, and data ranges are never compared with semaphore
addresses, so the host must keep each semaphore out of the data ranges of its
own stream (interface datasheet, section 12). Releases stay in order through
the record list, not through this compare, which is kept because the
requirement names it.

The check runs over three pipeline stages (broadcast, compare and reduce), and
the broadcast copy is registered once for each group of four slots to keep the
fan-out inside the transition limit. The stages are safe because every older
copy is visible to the check in exactly one place in every cycle (the poller, a
slot or the drain bounds), a move between them takes effect for the check in
one cycle, and the conflicts that a copy can meet only shrink between its
compare and its load. Copies leave their queues at least three cycles apart.

A copy with an acquire leaves its queue to the stream's poller and holds no
slot while it waits, so waiting copies never fill the slot table. A later copy
without an acquire may leave the queue past it and take a slot when it does not
overlap it. A copy with an acquire that reaches the queue head while the poller
is busy stays there, and nothing passes it. A copy can therefore pass only the
one copy in its poller, and it is checked against that copy.

An empty copy without an acquire leaves its queue as soon as it is at the head.
It takes a record but no slot and skips the check. An empty copy with an
acquire polls from its queue head, and nothing behind it leaves the queue until
its acquire passes.

No empty copy is ever loaded into a slot, so the write side has no state for
one. A slot is loaded only from a queue head whose copy has no acquire and
moves data, or from the poller. A copy enters the poller only when it has an
acquire and moves data, because an empty copy with an acquire polls from its
queue head and leaves the queue, without a slot, once its poll passes. A copy
whose poll fails stays in the poller until a later poll passes (section 4).
Decode marks a copy as empty when its row length or row count is 0, and the
queue heads sort copies by that mark, so no loaded copy has either field at 0.
An assertion at the load of each slot's write side checks this in every
testbench run.

3.2 Drain epochs
----------------

A copy joins its stream's drain bounds in the cycle in which its last read is
issued, and leaves the slot's compare in the same cycle. It cannot retire until
its writes are answered and the older copies of its stream have retired. The
drain bounds are a bounding source range and a bounding destination range, kept
to the byte.

Each stream keeps two epochs of drain bounds, an open one that copies join and
a closed one that only drains. Whenever the closed epoch is empty and the open
one holds a copy that has not retired, the open epoch closes and an empty one
opens. An epoch is cleared one cycle after its last copy retires. The closed
epoch takes no new copy, so it empties as soon as its own copies and the older
ones have retired, and the bounds stay small while a stream is busy.

A copy that joins while an older copy of its stream is in the poller joins the
stream's bypass bounds instead. The copy in the poller is not checked against
them, because each belongs to a younger copy that was checked against it
already, and every other copy of the stream is. Once the copy in the poller has
a slot, the bypass bounds join the open epoch, and the next copy with an
acquire enters the poller only after that merge. Without bypass bounds the copy
in the poller would wait for younger copies that wait for it to retire, and the
stream would hang (the pipeline model's counterexample P1, section 10.1).

3.3 Acquire rule
----------------

An acquire does not start polling until every older copy of its stream that has
a release has retired, whatever its semaphore. Each stream counts its copies
with a release that have left the queue and not retired, and the poller starts
once the count taken when its copy left the queue has drained to zero. A poll
taken earlier could pass on a value from before an older release of the same
stream and let the copy overwrite a buffer that the release hands to a
consumer. Comparing semaphore addresses would allow earlier polls, but the rule
does not need it.

A failing poll is repeated no earlier than REG_POLL_GAP + 4 cycles after its
return. The poller issues no poll while its stream is stopped, but it goes on
polling while the stream is disabled in REG_STREAM_EN, because its copy has
left the queue. A copy with a compare operation of 6 or 7 never reaches the
poller, because decode stores it as an empty copy without an acquire (section
2.1).

3.4 Record pool
---------------

A copy takes its release record when it leaves its queue. Queue exit is in
stream order, so records are linked in stream order even when a copy that
passed the copy in the poller loads first. The pool keeps one free record for
each stream that has none in use. A stream with records in use may take one
only while the free count exceeds the number of streams without a record, and a
stream without a record can always take one. No stream can therefore be starved
of records by another.

3.5 Read-ahead
--------------

When a copy's last read is issued, its slot may take the next copy and start
reading it ahead. Until the first copy's last write is issued, the copy read
ahead holds at most 8 buffer lines. Each slot's write side holds at most two
copies, the one being written and the one read ahead. A slot has room for a
copy when it is empty, or when its writing copy has issued its last read and no
copy is read ahead. One copy loads per cycle.

The buffer cannot fill with lines that no write will free, because the reads
and writes of a copy run together and read-ahead starts only after the writing
copy's last read. That copy still holds the line of its next write, and the
copy read ahead becomes the writing copy as soon as the other's last write is
issued. The cap of 8 lines, 48 lines at 6 slots, bounds how long the other
slots wait for a free line. The pipeline model found no deadlock with the cap
raised to the whole buffer (section 10).

4 Faults, errors and stream stop
================================

A data write answered with SLVERR has faulted in the MMU and was not performed.
Its write-table entry and source lines are kept, and a fault record is sent on
``mmu_flt``. A faulted write counts as reported at its fault record's
handshake. A replay command takes every reported faulted write of the streams
that it names, including those reported in the cycle of the command's
handshake, and the aligner re-issues them ahead of new writes, from the buffer
and with the address held in the entry. A replayed write may fault again and is
then reported again. Fault records and replays are handled one at a time, each
in 9 clk_core cycles plus one for each bit of the write's row number. They use
the write table's port, so the B channel may be held for a cycle while they
read it, and for longer while fault records wait for the MMU.

A data write answered with DECERR, or any error on a data read, is not
replayed. A DECERR write frees its entry and source lines as OKAY does, so
errors never leak entries and the record's count still reaches zero. The copy's
other reads and writes are still issued, and a write that uses a failed line
carries whatever the read returned. The record's own data-error flag is set,
and the stream's DATA_ERR bit with it, by each write that uses a failed line,
as it is issued. A DECERR sets the flag when the write table takes the
response, but sets the stream's bit from a register that captures the response
at its port handshake, with the stream read from the write's entry. The B skid
buffer can hold a response for as long as fault records wait for the MMU, and
the stop must not wait for it. The copy completes with a data error and never
writes its release, even when the host clears the bit before the copy retires
(the message model's counterexample M2, section 10.1). The stream stops taking
copies until the host clears the error, and every copy that retires while it
is stopped has its release withheld. Withholding only the failing copy's
release would not protect the consumer, because a later copy's higher payload
would satisfy a greater-or-equal compare.

Semaphores must be resident, so an error on a poll or a release is not replayed
either. It stops the stream with a semaphore error, which a failed release
sets from its port handshake as DECERR does. A copy whose poll failed
stays in the poller, polls again after the clear, and then runs and completes
as if the poll had not failed. A failed release is reported in its completion,
and later releases of the stream are withheld until the clear.

A stopped stream stops only its queue exit and its poller. Records keep
retiring, with their releases withheld and their completions sent, because the
host needs the failing copy's completion to decide when to clear. Clearing the
bits means that the host has dealt with the lost data, and a later release then
covers the failed copy. The host may also write a semaphore itself, which frees
a copy of another stream that acquires on a withheld release.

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

Both crossing FIFOs are emptied through a flush handshake. A request flag
crosses from the write side to the read side, and need and ack flags cross
back, each through a ``sync_cell``. A reset of the write side puts it in the
request state, and a reset of the read side raises need, which moves a running
writer to request as well. In request the writer stops writing and keeps its
pointer. On seeing request the reader stops reading, clears its pointer and
raises ack. On seeing ack the writer clears its pointer, and once its copy of
the read pointer reads zero it drops request. The reader then drops ack and
runs again, and the writer follows. A pointer jumps only to zero, and only
while the other side has stopped and ignores its copy of it, so no pointer jump
is ever sampled across the crossing. While a side runs, the two pointers that
it sees are never more than 8 apart, which an assertion checks.

A reset of clk_core clears all copies, slots, records, buffer lines, faulted
writes and registers. The memory system and the MMU share ``rst_core_n``, so
transfers outstanding at that moment are abandoned on both sides. ``cmd_rx``
keeps the beat position of the current packet through a core reset, and after
it accepts and drops the rest of a packet that the reset interrupted. The link
has no packet marker, so without this a payload beat would be decoded as a new
packet.

A reset of clk_fe alone leaves the core running. Copies keep moving data and
retiring, and their completion and credit records are dropped while the link is
in reset, because the restart records cover them.

At power-up and after each reset, once both FIFOs are flushed, the block sends
one restart record per stream, with the free credits, the tag of the last
retired copy and the tag of the last descriptor written to the queue, and
accepts no new packet until the last of them has been taken. Completions are
held while the restart records are due, except that copies retire, and their
completions are dropped, while the link is in reset. The written tag tells the
host front end which descriptors were lost in the flush, which the free credits
alone cannot, because copies that have left the queue and not retired are
counted in neither. The outcome at each port is given in the Copy sequencer
interface datasheet, section 11.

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
variation is 5% early and late on cells and nets, and the end-of-life grade
adds 4% on every late cell delay, clock and data, for a late cell derate of
1.092 at every corner. Data nets are held to 90 ps of transition and clock nets
to 60 ps. One grade script, sourced by each mode's constraints, applies the
derates and limits from the installed kit's values and can only tighten them.
The SRAM macros have only a typical view, so they carry 10% of variation in
place of 5%, for a late cell derate of 1.10 x 1.04 = 1.144 and an early one of
0.90.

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
Functional ports are registered at the boundary, and each valid/ready channel
has a two-entry skid buffer there, so no ready input enters a loop and no
output is driven by logic.

7 Scan
======

In shift mode ``scan_mode`` routes each reset port around its synchronizers and
enables every clock gate through its test input. Chains never mix the two
domains, so shift needs no lockup latch between them. Scan is added in the
layout. The flops are swapped to scan flops after the floorplan, and the chains
are stitched by location after a first global placement. No chain holds more
than 700 flops. SCAN_CHAINS was set to 80 on the first netlist at 6 slots,
whose 52,352 scan flops needed 76 chains once the domains were kept apart
(run 002). It was kept after the area reduction, because it fixes the port
list. Chains 0 to 2 take the clk_fe flops and chains 3 to 79 the clk_core
flops. In run 009 they hold 1,472 and 36,705 flops, 490 to 491 and 454 to 477
a chain. The port flops with an asynchronous clear stay off the chains. Until
the chains are stitched the RTL holds ``scan_out`` at 0, so the port list
never changes.

Once the clock trees are built, each chain is reordered so that the flops of
one leaf clock net follow each other, and their shift paths share most of
their clock path. A chain's first and last flops are port registers, timed
against ``scan_in`` and ``scan_out`` in the functional mode too, so each chain
starts and ends on its two leaf nets clocked nearest the clock's mean.

8 Sizes and margins
===================

The figures of this section are derived from the SS libraries of the kit and
from the pipeline of section 2. Figures that rest on the SRAM models, which
have a typical view only, are estimates. The measured rates and latencies are
those of the testbench in sign-off run 11, on the RTL of record (57a28fc).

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
registered on at least one side of it.

The SRAM models give 218 ps from clock to output at typical. With the macro
derate of 1.144 (section 6) the access is 249 ps (estimate). Each SRAM output
goes straight into a register, which leaves 869.6 - 25 - 249 - 40 - 21 = 535 ps
(estimate) against a slower true SS access. Long paths are fixed in the RTL at
the trial netlist until placed slack at SS, with scan flops, clock gates,
derates and uncertainty, is within 5% of the period (43 ps).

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
lines of copies read ahead that wait for their slot's writes. At L_r = 128 and
L_b = 64 that is 208 lines. In the large-copy workload a slot spends about 140
of every 1,160 cycles reading ahead, so about two slots hold 8 lines each and
the buffer holds 224 of its 256 lines, a margin of 32 lines. Even with all 6
slots reading ahead, the buffer needs 208 + 48 = 256 lines, which still fits,
with no margin left. The run test=workload measured 1.00000 line read and
1.00000 line written per cycle on large copies of 64 to 1,024 lines, on one
stream and on eight (sign-off run 11).

8.3 Write-table size
--------------------

A write-table entry is held from the write's pick to its answer, about L_b + 10
cycles, which is taken as L_b + 16. At one write per cycle the 128 entries
cover L_b up to 112 cycles. At L_b = 64 the table holds 80 entries, a margin of
48. The same entries also hold faulted writes until their replay.

8.4 Small-copy rate with and without read-ahead
-----------------------------------------------

A 256-byte copy is 4 line-aligned lines. Without read-ahead, a slot holds it
from load to its last write, which is about 2 cycles to the first read, 3 more
to the last read, L_r to its return, 4 to the last write and 2 to load the next
copy, or L_r + 11 = 139 cycles. That gives 6 x 4 / 139 = 0.173 line per cycle
at 6 slots, short of the target of N_SLOTS / 32 = 0.1875.

With read-ahead, the next copy is loaded once the last read is issued, and its
reads return while the first copy's lines are still on their way. When the
first copy has issued its writes, the second writes at once, and the slot loads
its third copy. Each slot thus carries two copies, 8 lines, per turn of about
L_r + 11 cycles, or 6 x 8 / 139 = 0.345 line per cycle at 6 slots.

The run test=workload measured 0.329 line per cycle on 256-byte copies over
eight streams, the lower of the read and write rates, which is 1.75 times the
target (sign-off run 11). This corresponds to a turn of 48 / 0.329 = 146 cycles,
or L_r + 18. The rate is bound by the slot count and the read latency, and not
by the command link (section 8.5), the queue exit (one copy every 3 cycles,
1.33 lines per cycle) or the completions (one every 2 cycles). The same count
gives N_SLOTS x 8 / (L_r + 18), or about N_SLOTS / 18 line per cycle, which is
above the target over the whole range of N_SLOTS. The link becomes the bound
above about 13 slots (0.70 x 18).

8.5 Link-bound rate
-------------------

A descriptor takes four beats on the command link, which is 5 ns at 800 MHz or
5.75 clk_core cycles. On 256-byte copies the link carries at most
4 / 5.75 = 0.70 line per cycle, about twice the slot-bound rate at 6 slots. It
stays above the target of N_SLOTS / 32 up to 22 slots, so it holds over the
whole range. Each descriptor also produces at most two notify records,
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

The credit of one descriptor is needed again for the eighth descriptor after
it, whose first beat follows 7 x 5.75 = 40 cycles after the last beat of the
first. A single stream therefore keeps the link busy as long as the host front
end turns a credit around within 40 - 23 = 17 clk_core cycles. With eight
streams the 64 credits cover any practical turnaround.

8.7 Release path and release rate
---------------------------------

From the B handshake of a copy's last data write, the release passes through
the B register, the record count, the retire decision, the AW arbitration and
the AW register, and reaches the port skid buffer in the sixth cycle. The AW
handshake then comes in cycle 6 or 7, within the limit of 7, and the run
test=release measured 6 cycles (sign-off run 11). This path uses the prefetched
head register, so no SRAM read lies on it.

One release outstanding per stream bounds the releasing copies of a stream to
one per L_b + 8 cycles, 72 cycles at L_b = 64. Eight streams of 256-byte copies
that each release reach 8 x 4 / 72 = 0.44 line per cycle. Copies with an
acquire are bounded in the same way, because each stream polls one acquire at a
time and each acquire costs at least one read round trip of about L_r + 4
cycles, so fenced 256-byte copies on eight streams reach at most about 8 x 4 /
132 = 0.24 line per cycle. Where older copies of the stream also release, the
acquire rule of section 3.3 adds their retire to each wait. The throughput
targets are therefore measured on copies with neither acquire nor release.

8.8 Record pool
---------------

A record is held from queue exit to retire, about L_r + L_b + 20 = 212 cycles.
At the measured slot-bound rate of 0.329 / 4 = 0.082 copies per cycle about 17
records are in use, and at the link-bound rate of 1 / 5.75 = 0.174 copies per
cycle about 37. Both lie within the 56 that remain when 8 are reserved for idle
streams.

8.9 Cell count and N_SLOTS
--------------------------

The cells are counted at the first synthesis, and N_SLOTS is then set within 6
to 20 to come nearest to 82,000 instances. The trial netlist at 16 slots had
212,224 synthesized cells (run 001). The logic that grows with the slots (the
read side, write side and dependency check of each slot) came to about 4,000
cells a slot, and the rest lay mostly in the write table, the line table, the
queue heads and the drain bounds, which hold most of the registers. N_SLOTS is
therefore 6, the least of the range and the nearest to the estimate, and every
throughput target holds there (sections 8.2 and 8.4).

At 6 slots the same figures give about 212,224 - 10 x 4,000 = 172,000 cells,
above the locked ceiling of 164,000 (twice the estimate) and above the about
110,000 synthesized cells that the sign-off run fits in one level on this
machine. Synthesis gave 157,128 cells (run 002). The units with the most
registers were then reduced without loss of function, to 117,644 cells
(run 003) and 111,788 cells on the frozen RTL (runs 004 to 010). N_SLOTS stays
at 6.

8.10 Read-request credits
-------------------------

The AR credit counter holds AR_CREDITS credits, one for each place that a
granted request can wait in before its handshake, which are the 6 entries of
the AR buffer (AR_CREDITS - 2) and the 2 of the port skid buffer. A credit is
taken at the grant of a data read or a poll and returns 5 cycles later, once
the request has left the buffer, so the issue loop grants at most
AR_CREDITS / 5 reads per cycle. With 4 credits the bound would be 0.80 line per
cycle, below the one line per cycle that large copies need. AR_CREDITS is
therefore 8, which allows 1.6 reads per cycle.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle with its long edge south, fixed at RTL freeze so
that standard cells and macros fill 62% of the core. The die is W x W / 1.5
and the core lies a margin m = 2.16 um inside it on every side. With A_cell the
placed standard-cell area and A_macro the macro area, W solves

    (W - 2m) x (W / 1.5 - 2m) = (A_cell + A_macro) / 0.62,

and the core's width W - 2m is rounded to the 0.054 um site width and its
height W / 1.5 - 2m to the 0.27 um row height. The macro area is
3 x 33.25 x 46.80 + 16 x 8.36 x 33.60 = 9,163 um2. The figures of the first
estimate and of RTL freeze are given in the following table.

=====================  ===============  ==================
Quantity               Estimate         RTL freeze
=====================  ===============  ==================
A_cell (um2)           13,500           25,967
A_macro (um2)          9,163            9,163
Core area goal (um2)   36,553           56,661
Core W x H (um)        235.2 x 155.3    292.626 x 193.590
Die W x H (um)         239.5 x 159.6    296.946 x 197.910
Cells and macros       62.1%            62.0%
=====================  ===============  ==================

The RTL was frozen at commit d5dd88c. After it, an RTL change needs a reason
from a report, a review or a failing test. Findings F1 to F5 of the Copy
sequencer design review changed it after the freeze, with the outline kept,
and the RTL of record is commit 57a28fc. The freeze figure of A_cell is the
placed standard-cell area of run 004, after placement repair. That run was
still laid out on a core of 275.5 x 182.3 um, sized from the synthesized area
at 62%, and the flow reported its placed cells and macros at 70.3% of that
core. From run 005 on, the layout takes the frozen die width (the outline
setting of the flow), and the floorplan check holds the die to it.

Signals use M1 to M7, and M8 and M9 carry power only. One M7 track in three
is reserved across the whole block by routing obstructions for the crossing
buses of the top level. At the 0.064 um track pitch of M7 the reservation
repeats every 0.192 um.

9.2 Ports by edge
-----------------

The ports are placed by interface, as the following table gives. Pins of the
south and north edges are on M5, those of the east and west edges on M4.

============================  ======  ======  ===========================================
Interface                     Edge    Pins    Placement
============================  ======  ======  ===========================================
``m_axi_*``                   south   1,264   R data, W data and strobes of slice i within
                                              10 um of the pin channel of slice i, the
                                              others anywhere on the edge
``mmu_*``                     east    132     From 30 um below to 40 um above the middle
``cmd_*``, clk_fe             north   131     Between the two descriptor-store macros
``ntf_*``                     north   66      Between the east descriptor-store macro and
                                              the release-list macro
clk_core                      west    1       Middle of the edge
Resets, ``scan_*``            west    164     Within 40 um of the middle
============================  ======  ======  ===========================================

Each slice has 64 R data, 64 W data and 8 strobe pins, 136 pins in 20 um. At a
pin pitch of 0.144 um, three M5 tracks, they take 19.6 um. The whole south edge
then takes 1,264 x 0.144 = 182 um of its 292.6 um.

9.3 Zones
---------

The floorplan follows the data flow from north to south, as the following table
describes in die coordinates. The floorplan places the macros and pins, and the
placer puts the logic of each band near them by its connections. Band heights
were first set from the trial netlist's areas. Both macro types have all their
signal pins on one long edge.

============  ===============  ===============================================================
Zone          y range (um)     Contents
============  ===============  ===============================================================
North band    146.9 to 195.8   desc_store macros at the west edge and 32.4 um east of it, with
                               the link logic between them, rel_list macro at the east edge,
                               cmd_rx, ntf_tx, both FIFOs, csr
Middle band   66.0 to 146.9    Slot table, issue arbiter, dependency check, pollers, write
                               table, release control, fault and replay toward the east edge
Buffer row    32.4 to 66.0     16 fakeregfile_128x64, two per 64-bit slice (bank 0 mirrored,
                               bank 1) facing each other across a pin channel
South band    2.2 to 30.2      AXI port registers and skid buffers, buffer output registers,
                               merge and rotate
============  ===============  ===============================================================

The buffer row is cut into eight slices of 292.626 / 8 = 36.58 um. A slice
holds its two register files (2 x 8.36 um) with a pin channel of 12 um between
them, and the 7.86 um left over lies behind them, between slices. A register
file may move a few 0.108 um grid steps away from its channel, so that the M5
tracks fall at a phase of its pin edge that routed clean (runs 004 to 008). The
R data of slice i enters under slice i and runs straight up its pin channel,
and the write data runs from both banks down to the aligner and the W pins.
The pin channels take only repair buffers, through soft placement blockages,
and rows are cut 1.08 um around every macro. Each stage that places or
legalizes cells makes the blockages hard while it does, and the tie cells of
the register files' constant pins are held where placement put them, just
outside the channels, with their nets (runs 011 to 014).

9.4 Power grid
--------------

Rails are on M1 and M2 at the row pitch. M5 and M6 straps at 5.4 um pitch (20
rows) cover the core and the macro bodies, because the supplies of both macro
types are M4 stripes that are reached only from M5 above them. The register
files have M5 straps of their own every 1.8 um besides, which lowered the
worst VDD drop of run 005's placed design from 13.0 to 8.5 mV in the flow's own
analysis (run 006). M7 carries straps one track wide on the free tracks between
reserved ones, at 5.376 um pitch (28 periods of the reservation). M8 and M9 at
10.8 um form the supply mesh. Each M8 strap lies over an M6 strap of its own
net and each M9 strap over an M7 strap of its own net, so that no current runs
along the narrow M7 straps between the layers. The M9 pitch is 48 nm longer
than two M7 pitches, so the M9 straps are aligned at the core centre and drift
by at most 13 x 48 nm = 0.62 um, under half their 1.6 um width, towards the
edges. The grid is built before the reserved tracks are blocked, since the
grid builder drops a strap that stands one track from such a blockage (in run
007 it kept 1 of the 55 VSS straps on M7). The block's supply pins are the M9
straps, which feed the static drop analysis.

The limit is a 2% static drop on each rail at the typical corner, 14 mV of
0.7 V. The macros are taken at 1.2 mW for each fakeregfile_128x64 and 1.8 mW
for each fakeram7_64x256 at full rate, 16 x 1.2 + 3 x 1.8 = 24.6 mW in all.
With the logic on the test=workload activity the block draws 192.4 mW, or
275 mA at 0.7 V (sign-off run 11). The drop of the top level's grid above the
M9 pins adds to the block's, so the 2% is shared between the two levels, as the
Copy sequencer integration notes give.

These are estimates, because the macros are abstract views with a stated
power. Sign-off run 11 on run 022 read 1.31% on VDD and 1.28% on VSS, both
worst at the clock buffer of a register file in the buffer row (90.99,
66.2 um).

9.5 Clock tree
--------------

clk_core enters at the middle of the west edge. A trunk of BUFx16f_ASAP7_75t_L
buffers, the first beside the pin and the rest at most 40 um apart, runs east
to the centre of the core, and an H-tree of two levels reaches four quadrant
taps. The first buffer stands at the pin because the port's driver in the
constraints is weak and gave 62.4 ps at SS across one 37 um step of wire. The
arms run a quarter of the core width east and west, and the south taps stand
4.32 um north of the buffer row with the north taps mirrored about the centre,
so the trunk stays inside the middle band. Every register and clock gate is fed
from the tap of its quadrant, and the tree builder makes the leaf trees below
each tap and behind each clock gate. Each macro clock pin has its own
BUFx24_ASAP7_75t_R, fed from the net above the leaf buffer of the registers
that drive and capture the macro, so the macro is clocked at their depth. A
register file's two clock pins load a BUFx12f to 78 ps at SS and a BUFx24 to
53 ps. clk_fe is a small tree in the north band.

Each of the write table's 128 entries has a clock gate over its 58 registers.
The entry's bits are placed by bit along the data paths, so one entry's
registers spread over about 185 um of height in the east half, and its gated
tree crossed the register-file row (113 of 128 trees in run 009). At the row,
x 220 to 260 um, 172 double-spaced vertical clock wires met room for about 280
on M5 before any signal, and M7 takes no double-spaced wire beside the
reserved tracks, so those trees left M5 to M7 (runs/009c). Before the tree
builder runs, the clock-tree stage therefore copies each entry's gate by the
placed positions of its registers. The registers are split in two along the
longer side of their box, at the widest gap, until each group holds at most
16 registers within a box of 30 um width plus height. Each copy takes the
gate's clock, enable and test enable, stands at its group's centre and
drives the group with no tree below it, as ICGx1 for up to 4 registers, ICGx2
for up to 10 and ICGx3 for up to 16. A group of 16 loads its copy with about
10 fF of clock pins and at most 30 um of wire, which ICGx3 drives within the
60 ps clock slew limit. The write table's gated clocks thus become leaf nets,
and the tap trees reach the copies as they reach registers. In runs 019 and 020 the
128 gates became 1,629 (924 ICGx1, 621 ICGx2, 84 ICGx3), and the clock wire
above the leaf buffers fell from 103.2 mm to 47.4 mm, none of it in the write
table.

The trunk, the H-tree and every clock net above the leaf buffers are given M5
to M7 with double spacing. They stay away from the 512-bit buses in the pin
channels and the south band, which share M5 and M6 with them because M7 is
thinned by the reservation. Both routers hold these nets to M5 and M6 (M7
takes no double-spaced wire, see above), and detailed routing routes them
first. The eco stage's clock-slew buffers make new such nets after the routers
were told their layers, so the eco stage measures, on every clock net above
the leaves, the wire below M5 that lies more than 1 um from a cell or port of
its own net, which is the pin access that this rule allows. Each net with
such wire loses its wires and is routed again alone on M5 and M6. In run 019
the route stage left 2.7 um in 24 segments below M5, the eco stage's two
passes routed 9 nets again, and the final database holds all 47.4 mm of it on
M5 to M7.

Some routed clock nets give their far loads edges slower than the 60 ps limit,
which the tree builder's estimate does not show. The eco stage therefore
measures every clock-net pin, driver outputs included, on the extracted
design, and mends each net with a pin above 58 ps by its cause. A driver whose
own edge takes most of the limit grows a size at a time. Where the wire slows
the edge, a buffer goes halfway between the driver and each slow load. On the
way to a port register no stage is added, because each one clocks the port
registers later than the mean (two in series clocked two write-table port
registers 58.1 ps late at SS in run 016). There the slow tree buffer moves
toward its driver just far enough. The repair runs in up to three rounds on
fresh parasitics, and once more after the routed timing repair, which routes
its own cells' nets again and can slow a clock net. The stage then measures
every clock-net pin against 60 ps and the port registers against their bound
at SS, TT and FF, one corner a session, and stops on a miss.

The skew budgets follow from the timing budgets of sections 6 and 8.1. Port
budgets count from the mean clock arrival at the port registers, so a port
register that lies off the mean moves its port path by as much. The port
registers of each clock are therefore held within 5% of the period of that
mean at every corner, 43.5 ps on clk_core and 62.5 ps on clk_fe. Inside the
block the tree builder bounds the skew of each tree at 30 ps and spends it on
timing. The insertion delay costs nothing at the ports, but its part that a
launching and a capturing register do not share costs 0.142 of its length in
derate difference. The stage budget allows 150 ps of it (21 ps).

The copied write-table gates move the mean, since the write table holds 19%
of the clk_core registers. The clock-tree stage therefore moves each port
register that stands more than 25 ps from its clock's mean at SS or FF to a
leaf net within 40 um, below the same clock gate or port, whose registers are
clocked nearer the mean. At most 8 registers join one leaf net, and its
driver grows a size for every 3 of them, so that its edges stay sharp (in
the first trial of run 019, 55 AXI read-address registers stood 49.5 ps late
on one slow leaf net). The stage then measures the port registers at SS and
FF, and at TT in a session of its own, and stops if one stands beyond the
bound. The built tree gives the figures in the following table.

===============================================  =========  ================  ===============
Quantity                                         Limit      Measured          Run
===============================================  =========  ================  ===============
clk_core mean insertion, SS and FF               none       394.1, 242.9 ps   run 022
clk_core spread over 2,000 registers, SS and FF  none       50.0, 42.9 ps     run 022
clk_fe mean insertion, SS and FF                 none       134.0, 81.3 ps    run 022
clk_core port registers from the mean, SS        43.5 ps    17.0 ps           sign-off run 11
clk_core port registers from the mean, TT        43.5 ps    15.2 ps           sign-off run 11
clk_core port registers from the mean, FF        43.5 ps    16.4 ps           sign-off run 11
Every clock-net pin, SS, TT and FF               60 ps      57.4, 55.1,       run 022
                                                            55.4 ps
===============================================  =========  ================  ===============

10 Protocol models
==================

The release ordering, the bypass rule, the record pool and fault replay were
model-checked in Murphi before their RTL was written. ``make model`` builds two
models with rumur, compiles them with ``-O2 -mcx16`` and runs each with four
checker threads, outside continuous integration. A run fails on the first
property that fails, on a deadlock, or on a cover statement that is never
reached. Each model has named switches for the rules under test, and a
counterexample is replayed by setting its switch to false.

The message model has the engine (queue exit, poller, dependency check with
exact ranges, slots, write table, buffer lines, record pool, retire and
release), a memory that answers requests in any order, an MMU that takes fault
records and sends replay commands for all streams or for one, and a host that
may clear a stream's error bits at any time and may write a semaphore after an
error. Its sizes are 2 streams, 3 copies of 2 writes, 2 slots, 3 buffer lines,
2 write-table entries, 3 records, 2 semaphores and 3 address regions of 2
lines. A run has at most 2 SLVERR answers and 1 answer that is not replayed (a
read error, DECERR, or an error on a poll or release). Six cases of acquires
and releases within and across streams are explored, each with every placement
of a copy's regions against the older copies of its stream, except one case
that keeps the placement in which all three copies run at once. A message that
a state does not expect is an error, and so is a state with no enabled rule
before every copy has completed.

The pipeline model takes one clock cycle per rule. In each cycle the oldest
finished record retires, the aligner issues one write (a replay first), the
issue loop grants one read, the queue heads move, one copy loads, one poller
may pass, the memory returns at most one read and answers at most one write,
and a replay command may arrive. Its tables are the slots, the round-robin
pointer, the line table, both bank free lists, the write table, the record pool
and the drain bounds with both epochs and the bypass bounds. Its sizes are 2
slots, 4 lines in 2 banks, 2 write-table entries, a read-ahead cap of 1 line
(half the buffer, as 8 lines at 16 slots), up to 4 copies of up to 3 writes and
6 address blocks, with misaligned copies that read one line more, so that lines
have a use count of 2. Five cases are explored, four of them with every mix of
aligned and misaligned copies. A cycle that changes nothing is a deadlock.

The two models check the following:

* ownership, so that every buffer line, write-table entry, record and slot has
  exactly one owner, and line use counts and record counts match the writes in
  flight, faulted or waiting for replay,
* data, so that every data read and write of a copy comes after the conflicting
  accesses of the older copies of its stream, and a replay finds its source
  lines still in the buffer,
* releases, so that a release is written only for a copy with no data error,
  all its writes performed and every older copy of its stream complete,
* acquires, so that no poll comes before an older release of its stream to the
  same semaphore,
* order and deadlock, so that releases and completions keep stream order with
  one release in flight per stream, a buffer never holds only lines read ahead,
  and every path of every case ends with every copy complete.

Their results on this machine are given in the following table. The whole
``make model`` took 3 min 45 s with compilation. Over four runs the checker
times were 153 to 169 s and 55 to 60 s, with the same state counts.

==========  ===========  ===========  ============  =======  ==============================
Model       States       Rules fired  Checker time  Memory   Result
==========  ===========  ===========  ============  =======  ==============================
Messages    8,562,943    31,319,124   157 s         515 MB   No error, every cover reached
Pipeline    808,436      3,278,320    56 s          87 MB    No error, every cover reached
==========  ===========  ===========  ============  =======  ==============================

10.1 Counterexamples
--------------------

Each rule below was switched off in turn, and the model then failed as the
following table shows. Each counterexample is a bench case at full size.

====  ============================  ===============================================  ==============================================
ID    Rule switched off             Failing trace                                    Bench case
====  ============================  ===============================================  ==============================================
M1    An acquire waits for older    Copy B polls semaphore S and passes while the    test=order, release then acquire on one
      releases (section 3.3)        release of the older copy A to S is unwritten    semaphore, checked at every poll
M2    A copy keeps its own          A read of copy A fails, the host clears          test=error, one copy with a release
      data-error flag (section 4)   REG_ERR_STATUS before A retires, and A writes    and a failed read, with the clear written
                                    its release for data from the failed line        before its last write is answered
M3    DECERR frees the write-table  The entry of a DECERR write stays taken with     test=error, 160 DECERR writes on one copy
      entry (section 4)             no write in flight
M4    One record is kept for each   With 2 records, a poller's copy P and a copy     test=order, stream 1 sends P and
      stream that has none          that passed it take both, and the copy of        enough copies to fill the pool before stream
      (section 3.4)                 another stream that P waits on cannot leave      0 sends the copy that P acquires on
                                    its queue
P1    Bypass bounds (section 3.2)   O drains, P waits in the poller, L1 and L2       test=order, O, P, L1 and L2 with O
                                    pass P and drain into one epoch around P's       drained before L1 and its responses held
                                    destination, and P then waits for them           until L1 and L2 have issued their writes
====  ============================  ===============================================  ==============================================

The review's own case for P1 has no copy O. Under the epoch rule of section 3.2
its two passing copies land in different epochs, so it cannot hang even
without bypass bounds, and one older copy is needed to hold the first epoch.

Two rules were checked and found not needed at the models' size. Without the
semaphore compare at bypass, all six message cases pass (11.4 million states,
204 s), because a copy that passes the poller's copy has no acquire and its
release waits behind the older record anyway. The compare stays because the
requirement names it. With the read-ahead cap raised to the whole buffer, the
pipeline model finds no deadlock (447,000 states, 30 s), which gives the
argument of section 3.5.

10.2 Decisions
--------------

The models' writer had to decide the cases that the plan left open. The
decisions, and where this specification differs from them, are given in the
following table.

====  ==========================================================  ==============================================
ID    Decision in the models                                      In this specification
====  ==========================================================  ==============================================
D1    A replay command that finds no faulted write is accepted    The same
      and does nothing
D2    A replay command takes every write that is faulted when     Only writes whose fault record has been taken,
      it arrives, including writes not yet reported               in the cycle of the command or earlier
D3    DECERR frees the entry and source lines as OKAY does        The same
D4    A read error does not stop the copy's writes                The same, every write is still issued
D5    A copy whose poll failed moves no data and completes with   The copy stays in the poller and polls again
      an error status                                             after the clear
D6    A release is withheld for the copy's own data error, or     The same
      when the stream's error bits are set at retire
D7    A stopped stream stops only its queue exit                  The poller also stops polling
D8    Clearing the error bits means that the host has dealt with  The same
      the lost data
D9    One release is in flight per stream                         The same
D10   The host may write a semaphore after an error               The same
D11   The open epoch closes when the other epoch is empty and     The same, applied in every cycle rather than
      the open one is not                                         at a join, which groups copies alike
D12   Copies that pass the poller's copy join bypass bounds,      The same, with the next acquire waiting until
      which join the open epoch when that copy loads              the merge is done
D13   Each slot holds its copy's position in its stream           The same
D14   Every older copy is visible to the check in exactly one     The same, and a copy moving to the bounds is
      place, and moves take effect in one cycle                   visible in both places for one cycle
D15   One copy loads per cycle, an empty slot before read-ahead   The same
      room
D16   The k-th read of a slot goes to bank k mod 2, and a read    The same
      never switches banks
D17   Replays go ahead of new writes, and lines are freed only    The same
      by OKAY or DECERR
D18   A record retires when its count is zero and its last        The same
      write is issued, with the count read before the cycle's
      answers
D19   A freed line can be allocated from the next cycle           A freed line or record is offered one cycle
                                                                  later
====  ==========================================================  ==============================================

10.3 What the models leave out
------------------------------

The message model leaves out credits and the command link, read-ahead,
misaligned and pitched copies, polls that fail their compare and the poll
interval, the notify FIFO and both resets. The memory answer is taken in the
step that gives it, so R and B never queue. Each run has at most 2 SLVERR
answers and 1 error that is not replayed, the regions overlap whole or not at
all, and drain bounds are exact ranges. A first version with separate answer
channels and failing polls took more than 2 minutes for one placement of one
case, so those were cut. The model checks the poll error of D5, not the retry
of section 4.

The pipeline model leaves out fault records and the MMU (a replay command takes
every faulted write), errors that are not replayed, releases and the acquire
rule, AR and AW credits and skid buffers, the three stages of the dependency
check, the order of each free list, and per-row strobes. Each run has at most 2
SLVERR answers, and each range is one block.

Both models were written from the plan, not from the RTL, and say nothing of
the RTL as built.

11 Verification
===============

The self-checking top-level testbench is written from this specification and
the interface datasheet, against a reference model, by someone other than the
RTL's author. Its runs are given in the following table. In every run the
testbench checks the port rules during and after each reset, the AXI channel
rules (including the order of W beats against their AW requests), every poll
and release against the stream's older copies, and each completion's order,
status and destination bytes. At the end of every run it compares the memory
image with the reference model and checks that every credit has returned and
every faulted write has completed.

==================  ====================================================================
Run                 Content
==================  ====================================================================
test=workload       Large copies of listed and mixed sizes from 64 to 1,024 lines on one
                    stream and then on eight, seventeen 269-line copies on one stream,
                    and 256-byte copies on eight streams, at L_r = 128 and L_b = 64.
                    Fails below one line per cycle on large copies, prints the
                    throughput figures and gives the activity for power
test=release        Nine copies of different shapes, each with a release, one at a time.
                    Prints the worst release latency
test=large          One 64 KB copy, 16 concurrent 4 KB copies, and 4 KB and 256-byte
                    copies on one stream, to completion
test=order          Two waiting acquires with a copy behind them, a copy passing a
                    waiting acquire, copies passing the poller's copy, release then
                    acquire on one semaphore with a consumer, dependency chains, every
                    compare operation, and a pipeline over three streams
test=pitch          Pitched, packed, gapped, aligned, misaligned and empty copies from
                    the project's case file
test=credit         Register reset values and writes, BAD_PACKET, a disabled stream that
                    fills its queue, a descriptor without a credit, a poll gap written
                    between descriptors, and 48 copies on one stream
test=fault          SLVERR with replays of all streams and by stream mask, repeated faults,
                    a younger copy over a faulted write, a command that covers nothing,
                    and many faults with a slow MMU
test=error          A DECERR and a release SLVERR answered while four fault records wait
                    for mmu_flt_ready, each stopping its stream 16 cycles after its
                    handshake, each kind of data error with later copies withheld until
                    the clear, a release error, a poll error with its retry after the clear, 160
                    DECERR writes on one copy, and malformed descriptors (acquire with
                    compare code 6 or 7) of both codes, with and without a release:
                    between good copies of four streams while the other four run,
                    behind a copy held by its write responses whose younger copies
                    meet only the malformed one's ranges, behind a copy waiting in the
                    poller on the same semaphore, twelve in a row, and once without a
                    credit to a full queue. Each completes in stream order with
                    CPL_BAD_DESC, issues no poll, data read, data write or release,
                    returns its credit and lets younger copies run. BAD_DESC reads 1
                    after it and clears on a write of 1. The dropped one sets OVERFLOW
                    only
test=fenced         Fenced 256-byte copies on eight streams, every second one with a
                    release. Prints the rate, against no limit
test=reset_core     Core reset alone in mid-traffic with faults waiting and two streams
                    stopped by failing polls, in the middle of
                    a descriptor, and together with the link reset, each followed by an
                    access in the first cycle after
test=reset_fe       Link reset alone in mid-traffic and in the middle of a descriptor,
                    and again with records waiting, each followed by an access in the
                    first cycle after
test=random         400 copies of random shape over eight streams, with random
                    latencies, stalls, faults, acquires and releases
==================  ====================================================================

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation of every run above in which no control output is unknown
after reset, utilization, the SLVT share, clock wire above the leaf buffers on
M5 to M7, the reserved M7 tracks, skew and insertion delay. Everything else is
judged by the sign-off command.
