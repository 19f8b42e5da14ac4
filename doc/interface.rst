.. =============================================================================
.. interface.rst
.. Ports, packets, records and registers of copy_seq
.. =============================================================================

=======================================
Copy sequencer interface datasheet
=======================================

1 Block
=======

``copy_seq`` is the sequencer and data mover of one GPU copy engine. The host
front end sends copy descriptors for 8 streams and configuration packets over a
128-bit command link. The block moves data in 64-byte lines over a 512-bit AXI4
master port, polls and writes 64-bit semaphores on the same port, reports
faulted writes to the MMU and re-issues them on its command, and returns
credits, completions and read-back values on a 64-bit notify link.

The two clocks are asynchronous to each other and are listed in the following
table. No port uses a divided clock.

==========  ===========  =========  ==============================================
Clock       Frequency    Period     Ports timed by it
==========  ===========  =========  ==============================================
clk_core    1.15 GHz     869.56 ps  ``m_axi_*``, ``mmu_*``
clk_fe      800 MHz      1250 ps    ``cmd_*``, ``ntf_*``
==========  ===========  =========  ==============================================

Ports are sampled and driven on the rising edge of their clock, and outputs
come straight from registers. The valid/ready channels follow the AXI handshake
rules. A transfer happens in a cycle in which valid and ready are both high,
and valid and its payload are held until that cycle. Ready may fall without a
transfer.

2 Ports
=======

The ports of the block are listed in the following table. Widths are in bits,
and the direction is seen from the block.

=================  =====  =====  ========  =====================================================
Name               Width  Dir    Clock     Meaning
=================  =====  =====  ========  =====================================================
clk_core           1      in     none      Core clock
clk_fe             1      in     none      Command link clock
rst_core_n         1      in     async     Core domain reset, active low
rst_fe_n           1      in     async     Link domain reset, active low
m_axi_arvalid      1      out    clk_core  Read request valid
m_axi_arready      1      in     clk_core  Read request ready
m_axi_araddr       49     out    clk_core  Read byte address
m_axi_arid         9      out    clk_core  Read ID (section 3.1)
m_axi_arlen        8      out    clk_core  Always 0 (one beat)
m_axi_arsize       3      out    clk_core  6 for a data read, 3 for a poll
m_axi_arburst      2      out    clk_core  Always 1 (INCR)
m_axi_rvalid       1      in     clk_core  Read data valid
m_axi_rready       1      out    clk_core  Read data ready
m_axi_rdata        512    in     clk_core  Read data
m_axi_rid          9      in     clk_core  Read data ID
m_axi_rresp        2      in     clk_core  Read response
m_axi_rlast        1      in     clk_core  Must be 1
m_axi_awvalid      1      out    clk_core  Write request valid
m_axi_awready      1      in     clk_core  Write request ready
m_axi_awaddr       49     out    clk_core  Write byte address
m_axi_awid         9      out    clk_core  Write ID (section 3.1)
m_axi_awlen        8      out    clk_core  Always 0 (one beat)
m_axi_awsize       3      out    clk_core  6 for a data write, 3 for a release
m_axi_awburst      2      out    clk_core  Always 1 (INCR)
m_axi_wvalid       1      out    clk_core  Write data valid
m_axi_wready       1      in     clk_core  Write data ready
m_axi_wdata        512    out    clk_core  Write data
m_axi_wstrb        64     out    clk_core  Write byte strobes
m_axi_wlast        1      out    clk_core  Always 1
m_axi_bvalid       1      in     clk_core  Write response valid
m_axi_bready       1      out    clk_core  Write response ready
m_axi_bid          9      in     clk_core  Write response ID
m_axi_bresp        2      in     clk_core  Write response
mmu_flt_valid      1      out    clk_core  Fault record valid
mmu_flt_ready      1      in     clk_core  Fault record ready
mmu_flt_data       64     out    clk_core  Fault record (section 6.1)
mmu_rpl_valid      1      in     clk_core  Replay command valid
mmu_rpl_ready      1      out    clk_core  Replay command ready
mmu_rpl_data       64     in     clk_core  Replay command (section 6.2)
cmd_valid          1      in     clk_fe    Command beat valid
cmd_ready          1      out    clk_fe    Command beat ready
cmd_data           128    in     clk_fe    Command beat (section 4)
ntf_valid          1      out    clk_fe    Notify record valid
ntf_ready          1      in     clk_fe    Notify record ready
ntf_data           64     out    clk_fe    Notify record (section 5)
scan_en            1      in     both      Scan shift enable, 0 in functional mode
scan_mode          1      in     both      Scan mode, 0 in functional mode
scan_in            80     in     both      Scan chain inputs
scan_out           80     out    both      Scan chain outputs
=================  =====  =====  ========  =====================================================

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. In shift
mode both are 1, both clocks run at 100 MHz and both resets are held high at
the ports. ``scan_mode`` routes each reset port around its synchronizer and
enables every clock gate. Chains 0 to 2 hold clk_fe flops and chains 3 to 79
hold clk_core flops. The RTL holds ``scan_out`` at 0, and the chains are
stitched in the layout.

3 Memory port
=============

The memory port is an AXI4 master without the optional cache, protection,
QoS, lock, region and user signals, which the system ties off. Each transfer
is a single beat (length 0, INCR burst, ``rlast`` and ``wlast`` 1) that never
crosses a 64-byte boundary. The block issues no exclusive access.

3.1 IDs and requests
--------------------

The block uses four kinds of transfer, each with its own ID range, as the
following table shows.

===========  =======  ========  ======  ======================================================
Transfer     Channel  ID        Size    Address
===========  =======  ========  ======  ======================================================
Data read    AR       0 to 255  6       Line-aligned. The ID is the buffer line that receives it
Poll         AR       256 + s   3       8-byte aligned semaphore address of stream s
Data write   AW, W    0 to 127  6       Line-aligned. The ID is the write-table entry
Release      AW, W    256 + s   3       8-byte aligned semaphore address of stream s
===========  =======  ========  ======  ======================================================

Each ID has at most one transfer outstanding, so at most 264 reads
and 136 writes are outstanding. The memory system may return responses in any
order across IDs. A response whose ID has no transfer outstanding is a fault of
the memory system, and the block's behaviour after one is not specified.

A data read fetches the whole 64-byte line that holds source bytes, so bytes
outside the source range but inside its first and last lines are read. A line
that holds the end of one row and the start of the next is read once for each
row.

A data write carries one destination line. Its strobes select exactly the bytes
of one row that fall in that line, so a line that holds bytes of two rows is
written twice with disjoint strobes. The strobes are never all zero. Data bytes
whose strobe is 0 are not specified.

A poll or release on the semaphore at address A uses byte lanes 8k to 8k+7 of
the data bus, where k is A[5:3]. A poll takes the 64-bit value from
``rdata[64k+63:64k]``. A release drives its payload on ``wdata[64k+63:64k]``
with ``wstrb`` equal to 0xFF shifted left by 8k, and drives the other data
bytes to 0.

The W beat of a write is offered no earlier than the cycle in which
``m_axi_awvalid`` first carries the write's AW request, and W beats are offered
in the order of their AW requests. The block never waits for ``m_axi_awready``
before it offers the W beat, so the W handshake may come before, with or after
the AW handshake, as AXI4 allows. Data reads and polls share the AR channel,
and data writes and releases share the AW and W channels. The order between
them is free, and none of them waits indefinitely.

3.2 Responses
-------------

The block's action on each response is given in the following table. EXOKAY is
never expected, because the block issues no exclusive access, and it is taken
as the error named in the table. A read beat with ``rlast`` at 0 is taken as a
read error.

===========  ===========  ================================================================
Transfer     Response     Action
===========  ===========  ================================================================
Data read    OKAY         The line is stored and counted in REG_LINES_RD
Data read    other        The line is counted and the copy gets a data error (section 10)
Poll         OKAY         The value is compared (section 4.3)
Poll         other        Semaphore error, and the copy stays in the poller (section 10)
Data write   OKAY         Write done, counted in REG_LINES_WR
Data write   SLVERR       MMU fault. The write is kept for replay (section 6)
Data write   DECERR       The write is dropped and the copy gets a data error
Data write   EXOKAY       Taken as DECERR
Release      OKAY         Release done
Release      other        Semaphore error, and the copy completes with CPL_REL_ERR
===========  ===========  ================================================================

``m_axi_rready`` and ``m_axi_bready`` may fall for any number of cycles. In
particular ``m_axi_bready`` may fall while fault records wait for
``mmu_flt_ready``.

4 Command link
==============

The command link carries packets of one or four 128-bit beats. The first beat
of a packet holds its kind in bits 1:0, which the following table defines.

=====  =========  =====  =====================================================
Kind   Packet     Beats  Action
=====  =========  =====  =====================================================
0      PKT_DESC   4      Copy descriptor, stored in its stream's queue
1      PKT_WRITE  1      Configuration register write
2      PKT_READ   1      Configuration register read, answered by NTF_READBACK
3      none       1      Discarded, and sets BAD_PACKET in REG_ERR_STATUS
=====  =========  =====  =====================================================

Packets are taken in link order. Outside a reset, ``cmd_ready`` is low only
while beats already taken wait to be carried out, such as a read packet behind
a read-back (section 4.2), and it is high once every packet taken has been
carried out. The link has no packet marker beyond the kind field, so the block
keeps the beat position of the current packet in the clk_fe domain
(section 11). Reserved and zero fields are ignored by the block and must
be sent as 0.

4.1 Copy descriptor
-------------------

A descriptor is 512 bits, made of eight 64-bit words. Beat k carries word 2k in
bits 63:0 and word 2k+1 in bits 127:64. The fields are given in the following
table.

====  ======  ===========  ==================================================================
Word  Bits    Field        Meaning
====  ======  ===========  ==================================================================
0     1:0     kind         0
0     4:2     stream       Stream, 0 to 7
0     5       acq_en       The copy has an acquire
0     6       rel_en       The copy has a release
0     9:7     acq_op       Acquire compare (section 4.3)
0     15:10   reserved     0
0     31:16   tag          Returned in the copy's completion record
0     51:32   row_len      Bytes per row, 0 to 1,048,575
0     63:52   zero         0
1     48:0    src_addr     Source address of row 0
1     63:49   zero         0
2     48:0    dst_addr     Destination address of row 0
2     63:49   zero         0
3     15:0    row_count    Number of rows, 0 to 65,535
3     35:16   src_pitch    Bytes from one source row start to the next
3     55:36   dst_pitch    Bytes from one destination row start to the next
3     63:56   zero         0
4     63:0    acq_addr     Acquire semaphore address, bits 2:0 and 63:49 zero
5     63:0    acq_value    Acquire compare value
6     63:0    rel_addr     Release semaphore address, bits 2:0 and 63:49 zero
7     63:0    rel_payload  Release value
====  ======  ===========  ==================================================================

Row r of a copy moves ``row_len`` bytes from ``src_addr + r*src_pitch`` to
``dst_addr + r*dst_pitch``, for r from 0 to ``row_count - 1``. A linear copy
has one row, and its pitches are ignored. A copy with ``row_len`` or
``row_count`` equal to 0 is empty. An empty copy moves no data, but it still
acquires, releases and completes. Acquire fields are ignored when ``acq_en``
is 0, and release fields when ``rel_en`` is 0. A descriptor with ``acq_en`` = 1
and ``acq_op`` 6 or 7 is malformed (section 4.4).

The range of a copy's source (or destination) is the bounding byte range from
its address to its address plus ``(row_count - 1)*pitch + row_len - 1``. The
block orders copies by these bounding ranges, gap bytes included. The uses
that the host must avoid, such as a semaphore inside a data range of its own
stream, are listed in section 12.

4.2 Configuration packets
-------------------------

A configuration write or read is one beat, with the fields given in the
following table.

======  ==========  ==============================================================
Bits    Field       Meaning
======  ==========  ==============================================================
1:0     kind        1 for a write, 2 for a read
7:2     reserved    0
15:8    index       Register index (section 7)
31:16   zero        0
63:32   data        Value written. Ignored by a read
127:64  zero        0
======  ==========  ==============================================================

A write takes effect after all earlier packets have been taken and before any
later packet is taken. A read returns the value left by all earlier writes.
Each read packet gets one NTF_READBACK record, and read-back records are sent
in the order of their read packets. The block holds one read-back at a time, so
``cmd_ready`` may stay low while an earlier read-back waits for the notify
link.

4.3 Acquire compare
-------------------

An acquire passes when the polled memory value M and the compare value V
satisfy the compare of ``acq_op``, taken as unsigned 64-bit numbers, as shown
in the following table.

======  ======  ============
acq_op  Name    Passes when
======  ======  ============
0       ACQ_EQ  M = V
1       ACQ_NE  M /= V
2       ACQ_GE  M >= V
3       ACQ_GT  M > V
4       ACQ_LE  M <= V
5       ACQ_LT  M < V
6, 7    none    Reserved. The descriptor is malformed and never polls (section 4.4)
======  ======  ============

A copy with an acquire sits in its stream's poller, which reads the semaphore
until the compare passes. Its first poll is issued only after each older copy
of its stream that releases to the same semaphore has retired (section 9.1).
The block may also wait for older copies that release to other semaphores.
Between two polls of one copy, the AR handshake of the later poll comes at
least REG_POLL_GAP cycles after the R handshake of the earlier one. The first
poll of a copy has no such bound. The copy issues no data read or write before
the R handshake of its passing poll.

An empty copy with an acquire stays at the head of its queue while it polls.
It leaves the queue, and returns its credit, once its acquire passes, and no
younger copy of its stream leaves the queue before it.

4.4 Malformed descriptor
------------------------

A descriptor with ``acq_en`` = 1 and ``acq_op`` 6 or 7 is malformed, and it is
rejected at intake. It is still written to its stream's queue and takes a
credit as any descriptor does, and a malformed descriptor that finds its queue
full is dropped as in section 8. In the queue it is marked, and from then on it
behaves as an empty copy with neither acquire nor release, whatever its other
fields hold. It issues no poll, no data read or write and no release, and it
takes part in no dependency check. It leaves its queue, and returns its credit,
as an empty copy without an acquire does (section 8). It retires in its
stream's descriptor order and sends one NTF_COMPLETE record with status
CPL_BAD_DESC, also when its stream is stopped.

A malformed descriptor written to its queue sets BAD_DESC in REG_ERR_STATUS
(section 7). BAD_DESC does not stop the stream, and every other copy of the
stream runs as it would without the malformed descriptor.

5 Notify link
=============

Each notify record is one 64-bit beat, with its kind in bits 3:0. The records
and their fields are given in the following table. Bits not listed are 0.

============  ====  ======  =========================================================
Record        Kind  Bits    Field
============  ====  ======  =========================================================
NTF_COMPLETE  1     6:4     Stream
NTF_COMPLETE  1     10:8    Status (next table)
NTF_COMPLETE  1     31:16   Tag of the copy
NTF_CREDIT    2     6:4     Stream
NTF_CREDIT    2     11:8    Credits returned, 1 to 8
NTF_READBACK  3     15:8    Register index
NTF_READBACK  3     63:32   Register value
NTF_RESTART   4     6:4     Stream
NTF_RESTART   4     11:8    Free credits of the stream, 0 to 8
NTF_RESTART   4     31:16   Tag of the stream's last retired copy
NTF_RESTART   4     47:32   Tag of the stream's last descriptor written to its queue
NTF_RESTART   4     48      Bits 31:16 are valid
NTF_RESTART   4     49      Bits 47:32 are valid
============  ====  ======  =========================================================

A tag field whose valid bit is clear is 0. The free credits of a restart record
are 8 minus the stream's queue occupancy (section 8).

A completion record reports one copy. Its status codes are given in the
following table. A copy with a data error reports CPL_DATA_ERR even when its
stream was stopped, and a copy without a release reports CPL_WITHHELD when it
retires while its stream is stopped (section 10). A malformed descriptor always
reports CPL_BAD_DESC (section 4.4).

======  ============  ====================================================================
Status  Name          Meaning
======  ============  ====================================================================
0       CPL_OK        Data written, and the release (if any) written and acknowledged
1       CPL_DATA_ERR  A data error. The release was not written (section 10)
2       CPL_REL_ERR   Data written, and the release got an error response
3       CPL_WITHHELD  Data written, but the copy retired while its stream was stopped and the release (if any) was not written
4       CPL_BAD_DESC  A malformed descriptor. No data moved and no semaphore read or written (section 4.4)
======  ============  ====================================================================

Completion records of one stream are sent in the stream's descriptor order.
The order between streams, and between completion, credit and read-back
records, is free.

6 MMU port
==========

6.1 Fault record
----------------

The block sends one fault record for each data write answered with SLVERR,
replays included, in the order of those responses. No fault record is dropped.
The fields are given in the following table. Bits 63:53 are 0.

======  ============  ==========================================
Bits    Field         Meaning
======  ============  ==========================================
42:0    line          Address bits 48:6 of the faulted write
49:43   write ID      AXI ID of the faulted write, 0 to 127
52:50   stream        Stream of the copy
======  ============  ==========================================

6.2 Replay command
------------------

A replay command re-issues faulted writes. Its fields are given in the
following table. Other bits are ignored.

======  ============  ==============================================================
Bits    Field         Meaning
======  ============  ==============================================================
0       all           Replay all faulted writes covered by the command
15:8    stream mask   When bit 0 is 0, replay those of the streams whose bit is 1
======  ============  ==============================================================

A command covers exactly the faulted writes of the streams that it names whose
fault records completed their handshake in the cycle of the command's handshake
or earlier. Faulted writes reported later wait for a later command, and a
command that covers none is accepted and has no effect. Fault records and
replays are handled one at a time, each in 9 clk_core cycles plus one for each
bit of the write's row number. A replayed write has the same ID, address,
strobes and data as the original, the data coming from the source lines read
before the fault. ``mmu_rpl_ready`` may be low for any number of cycles while
earlier replays are issued. A copy with a faulted write completes only after
that write is answered with OKAY or DECERR, so the block makes progress only if
each fault is followed by a command that covers it. Replays go on while the
write's stream is stopped.

7 Configuration registers
=========================

Registers are 32 bits wide, held in the clk_core domain and reset only by
``rst_core_n``. They are listed in the following table. A write to a read-only
or unused index is ignored, and a read of an unused index returns 0.

=====  ===============  ======  ============  =====================================================
Index  Name             Access  Reset         Meaning
=====  ===============  ======  ============  =====================================================
0x00   REG_ID           RO      0x4353_0001   Block identifier
0x01   REG_STREAM_EN    RW      0x0000_00FF   Bit s enables stream s. Bits 31:8 read 0
0x02   REG_POLL_GAP     RW      0x0000_0040   Bits 15:0 are the cycles between polls (section 4.3). Bits 31:16 read 0
0x03   REG_ERR_STATUS   W1C     0x0000_0000   Error bits (next table)
0x04   REG_SLOTS        RO      N_SLOTS       The number of copy slots (6)
0x05   REG_COPIES       RO      0             Copies retired, including those whose completion
                                              record a reset of clk_fe dropped
0x06   REG_LINES_RD     RO      0             Data read beats received
0x07   REG_LINES_WR     RO      0             Data writes answered with OKAY
0x08   REG_FAULTS       RO      0             Data writes answered with SLVERR
0x09   REG_REPLAYS      RO      0             Data writes re-issued by a replay command, counted
                                              at the re-issue, which can precede the AW request
=====  ===============  ======  ============  =====================================================

The counters at indices 0x05 to 0x09 are 32 bits wide, wrap, and ignore writes
like the other read-only registers. A stream whose enable bit is 0 takes no
copy out of its queue, but it accepts descriptors and finishes the copies that
have left its queue. An empty copy with an acquire at the head of a disabled
stream's queue may or may not poll, and it leaves the queue only after the
enabling write.

The bits of REG_ERR_STATUS are given in the following table. Writing 1 to a bit
clears it, and writing 0 leaves it. A bit that an error sets in the cycle of a
clearing write stays set. Bits 31:26 read 0.

======  ===============  ========================================================================
Bits    Name             Set by
======  ===============  ========================================================================
7:0     DATA_ERR[s]      A data error in stream s (section 10). Stops stream s
15:8    SEM_ERR[s]       An error response to a poll or a release of stream s. Stops stream s
23:16   OVERFLOW[s]      A descriptor of stream s dropped because its queue was full
24      BAD_PACKET       A command beat of kind 3
25      BAD_DESC         A malformed descriptor written to its queue (section 4.4). Stops no stream
======  ===============  ========================================================================

A read packet sent after the packet that sets OVERFLOW[s], BAD_PACKET or
BAD_DESC reads the bit as 1.

8 Credits and queues
====================

Each stream has a queue of 8 descriptors, and the host front end holds 8
credits per stream after a reset. It spends one credit for each descriptor it
sends. A descriptor leaves its queue in order, to a copy slot, to the stream's
poller, or as an empty copy, and its credit is returned in an NTF_CREDIT record
at that moment. Credits of several descriptors of one stream may be returned in
one record, and each credit is returned once. In a stream that is enabled and
not stopped, an empty copy without an acquire leaves its queue as soon as it is
at the head, and an empty copy with an acquire once its acquire passes
(section 4.3).

A stream's queue occupancy is the number of its descriptors written to the
queue minus those that have left it. A descriptor that arrives when the
occupancy is 8 is dropped and sets OVERFLOW[s]. It returns no credit and is not
counted as written in a restart record. The stream is not stopped, the link
does not stall, and other streams are not affected.

9 Ordering
==========

9.1 Copies of one stream
------------------------

Copy B is younger than copy A when both are in one stream and B came later on
the link. B depends on A when B's destination range meets A's source or
destination range, or when B's source range meets A's destination range. An
empty copy has no data range, so it depends on no copy and no copy depends on
it. When B depends on A, B issues no data read or write before A has retired.
When B depends on no older copy, the order of their reads and writes is free.
Semaphore addresses are never compared with data ranges (section 12).

Copies retire in stream order. A copy retires once the older copies of its
stream have retired, all its data writes have been answered with OKAY or
DECERR, and its release has been acknowledged or withheld, or it has none.

A copy that waits on its acquire in the poller holds up its queue. A younger
copy without an acquire may pass it if the younger copy does not depend on it
and no acquire or release address of one equals an acquire or release address
of the other. An empty copy without an acquire passes it without that check. A
younger copy with an acquire waits at the head of the queue until the poller is
free, and nothing passes it there. No copy ever passes more than the one copy
in the poller. Once its acquire passes, the copy in the poller waits only for
older copies that it depends on, never for younger copies that passed it.

Releases of one stream are written in stream order. A release's AW handshake
comes after the B handshakes of all data writes of its copy and of the older
copies of its stream, replays included. Each stream has at most one release
outstanding, so its next release is issued only after the previous one is
acknowledged. Completion records follow the same order (section 5).

9.2 Shared addresses and resources
----------------------------------

The outcome wherever two requests can meet on one address or resource is given
in the following table.

==========================  ============================================================================================
Case                        Outcome
==========================  ============================================================================================
Overlap in one stream       The younger copy runs after the older one retires (section 9.1). Bytes written by both
                            end with the younger copy's data
Overlap across streams      The order is free. A byte written by both ends with either copy's data, and a read may see
                            old or new data
Release, then acquire       On one semaphore in one stream, the younger copy's first poll comes after the older
                            release is acknowledged or withheld, so it sees the released value or a later one
                            (section 4.3)
Acquire, then release       On one semaphore in one stream, the younger copy's release is written after the older copy
                            has passed its acquire and retired
Semaphore across streams    A release and an acquire on one semaphore in different streams meet in any order
Replay in one stream        A younger copy writing the bytes of a faulted write depends on the faulted copy, so it
                            runs after the replay is answered
Replay across streams       The order against another stream's writes to the same bytes is free. The replay writes the
                            data read before the fault
Credit against full queue   The descriptor is dropped (section 8)
Fetches of several streams  Streams whose next descriptor waits for a queue-head entry are served in turn, so a stream
                            waits for at most one queue exit of each other stream. Two streams that each hold a copy
                            in their poller leave their queues past it in turn
Write between descriptors   A configuration write applies to all later descriptors. REG_STREAM_EN also holds back
                            earlier descriptors still in their queue, and REG_POLL_GAP applies to the next poll of an
                            earlier copy still polling
Completion and restart      Each copy either retired before its stream's restart record was formed, and is covered by
                            the retired tag, or its completion record follows the restart record. Never both, and never
                            neither
Credit and restart          A credit is either counted in the restart record's free credits or returned in a later
                            NTF_CREDIT record, never both
Fault record and command    A fault record whose handshake comes in the cycle of a replay command's handshake, or
                            earlier, is covered by that command if it names the stream (section 6.2)
Error and clear             An error bit set in the cycle of a clearing write stays set (section 7)
Semaphore in a data range   In one stream this is outside the specification (section 12). Across streams the order is
                            free
==========================  ============================================================================================

10 Errors and stream stop
=========================

A data error is an error response or a low ``rlast`` on a data read, or DECERR
(or EXOKAY) on a data write. Every read and write of the copy is still issued,
and a write that uses a failed read line carries whatever the read returned.
The write-table entry and source lines of a DECERR write are freed as for OKAY.
The copy completes with CPL_DATA_ERR, and the bytes written from failed lines
and the bytes of DECERR writes are not specified. A semaphore error is an error
response to a poll or a release. Semaphores must be resident, so neither is
replayed.

Each error has an error cycle, which is the cycle of its error response, or for
a read error the first cycle in which the AW request of the first data write
that uses the failed line is offered. The error sets the stream's bit in
REG_ERR_STATUS, and the stream is stopped while its DATA_ERR or SEM_ERR bit is
set. Each later write that uses a failed line has an error cycle of its own and
sets the bit again. From 16 clk_core cycles after the error cycle until the
clearing write, the bit reads 1, and the stream takes no copy out of its queue
and issues no poll. A poll granted before that cycle may still wait in the
block for ``m_axi_arready`` and reach the port later. Copies that have left the
queue go on moving data and retiring, and faulted writes are replayed. A copy
whose poll got an error stays in the poller. It polls again once the stream is
no longer stopped, and then runs and completes as if the error had not
occurred.

No release is written for a copy with a data error, even when the host clears
DATA_ERR before the copy retires, because the copy keeps its own error flag.
Such a copy reports CPL_DATA_ERR, and a copy whose release got an error
response reports CPL_REL_ERR. Any other copy that retires while its stream is
stopped reports CPL_WITHHELD, whether or not it has a release, and its release
is not written. The stop is certain for each copy of the stream that retires
after the copy with a data error or a failed release, or more than 8 clk_core
cycles after the R handshake of a failed poll, until the host's write that
clears the bit. A copy that retires between the error response and that point
may be withheld or not.

A withheld release is never written later, and after the clear the stream
resumes with its queue head. Clearing the bits tells the block that the host
has dealt with the lost data. A later release of the stream is then written,
and with a greater-or-equal compare it also covers the failed copy. After an
error the host may write a semaphore itself, for example so that a copy of
another stream that acquires on a withheld release can pass.

11 Resets
=========

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The port valid and ready flops of the AXI and
MMU ports are cleared asynchronously by ``rst_core_n`` only, and those of the
command and notify links by ``rst_fe_n`` only. Each domain sees the other
domain's reset through a two-flop synchronizer, and stops its transfers on a
clock edge. Both clocks run while either reset is low, and each reset is held
low for at least two periods of the slower clock (2.5 ns in functional mode).
No port accepts a transfer while the logic behind it is in reset.

A reset of clk_core alone clears all copies, queues, slots, records, buffer
lines, faulted writes and registers. The memory system and the MMU share
``rst_core_n``, so transfers outstanding at that moment are abandoned on both
sides. A reset of clk_fe alone leaves the core running. Both crossing FIFOs are
emptied by a flush handshake after a reset of either domain. At power-up and
after each reset, once both FIFOs are flushed, the block sends one NTF_RESTART
record for each stream, streams 0 to 7 in order, ahead of any other record
formed after the reset. The host front end resumes from them.

The behaviour of each port group during and after a reset of each domain alone
is given in the following table. Both resets together behave as a reset of
clk_core, with the link ports also cleared at once, and a partly received
packet is dropped, as after a reset of clk_fe.

=============  ==================================================  ==================================================
Ports          rst_core_n alone                                    rst_fe_n alone
=============  ==================================================  ==================================================
``m_axi_*``    All valid and ready outputs are low from the        No change. Copies keep running
               assertion until the reset has ended. No response
               to an earlier request is expected
``mmu_*``      ``mmu_flt_valid`` and ``mmu_rpl_ready`` are low     No change
               from the assertion until the reset has ended.
               Faulted writes and unsent fault records are lost
``cmd_*``      ``cmd_ready`` is low from the third rising clk_fe   ``cmd_ready`` is low from the assertion until the
               edge after the assertion at the latest, counting    handshake of the eighth restart record. A partly
               from the first edge that meets the setup time of    received packet is dropped
               the synchronizer, until the handshake of the
               eighth restart record. Beats taken before it
               falls are dropped, with every packet not yet
               carried out. After the restart records the rest
               of the interrupted packet is accepted and dropped
``ntf_*``      A record offered before the third rising clk_fe     ``ntf_valid`` is low from the assertion. Records
               edge after the assertion stays offered until its    waiting to cross are dropped. Copies keep retiring
               handshake and may precede the restart records. No   and leaving their queues, and their completion and
               other record is offered until the restart records   credit records are dropped
NTF_RESTART    Free credits 8, bits 48 and 49 clear                Free credits, last retired tag and last written tag
                                                                   of each stream
=============  ==================================================  ==================================================

After any reset, the block accepts the first beat of a new packet only after
the handshake of the eighth restart record. The host front end takes its
credits from the restart records. After a reset of clk_fe alone, a descriptor
of a stream was stored exactly when it was sent no later than the one whose tag
the restart record gives as last written. The host front end resends the
descriptors that follow it, and takes the copies up to the last retired tag as
complete. Configuration writes that were in flight at a reset of clk_fe may or
may not have been applied, so the host writes them again, and read packets in
flight get no read-back. The core takes no beat of the link from the second
clk_core edge after ``rst_fe_n`` falls, so a packet whose last beat reaches the
core later is dropped. After a reset of clk_core the registers have their
reset values and all copies that had not completed are lost.

The AXI and MMU ready outputs rise no earlier than the third and no later than
the 16th rising clk_core edge after ``rst_core_n`` rises. A transfer offered on
a port in the first cycle after its reset ends is held by the sender and
accepted once ready rises.

12 Obligations of the system
============================

The block relies on the host front end, the memory system and the MMU for the
rules in the following table. Where a rule is broken, the block's behaviour is
as given in the last column.

======  ======================================================  ===================================================
Party   Obligation                                              Otherwise
======  ======================================================  ===================================================
Host    No semaphore of a copy lies inside the source or        Not specified. Data ranges are never compared with
        destination range of a copy of the same stream          semaphore addresses
Host    A copy's own source and destination ranges do not       Not specified
        overlap
Host    The destination pitch is at least ``row_len`` when a    Not specified
        copy has more than one row
Host    No range passes the top of the 49-bit address space     Not specified
Host    Semaphore addresses are 8-byte aligned with bits 63:49  Not specified
        at 0, and semaphores are resident
Host    ``acq_op`` is 0 to 5 when ``acq_en`` is 1               The descriptor is malformed. It moves no data and
                                                                completes with CPL_BAD_DESC (section 4.4)
Host    A descriptor is sent only with a credit                 The descriptor is dropped (section 8)
Host    Reserved and zero fields are 0, and no beat of kind 3   Kind 3 is dropped with BAD_PACKET. Other fields
        is sent                                                 are ignored
Host    Notify records are taken whether or not the command     The command link and the restart after a reset can
        link is stalled                                         stall for ever
Host    Tags are unique among the last 128 descriptors of a     The tags of a restart record are ambiguous
        stream (a sequence number serves)
Host    After a reset of clk_fe, credits are taken from the     Copies are lost or run twice, and configuration
        restart records, descriptors after the last written     may be stale
        tag are sent again, and configuration writes in
        flight are written again
Host    An error bit is cleared only once the lost data has     A later release covers a failed copy (section 10)
        been dealt with
Memory  Each request gets exactly one response, with its ID,    A low ``rlast`` is a read error. Anything else is
        and ``rlast`` is 1                                      not specified
Memory  The memory system shares ``rst_core_n`` with the block  Not specified after a core reset
MMU     Each fault record is followed by a replay command       The copy of the faulted write never completes
        that covers it
======  ======================================================  ===================================================

13 Figures for verification
===========================

The numbers that a testbench needs are given in the following table.

================================  =============================================================
Quantity                          Value
================================  =============================================================
Streams                           8
Queue depth and credits           8 per stream
Copy slots (N_SLOTS)              6, read from REG_SLOTS
Buffer lines                      256 (data read IDs 0 to 255)
Write-table entries               128 (data write IDs 0 to 127)
Release records                   64
Poll gap after reset              64 cycles
Read latency L_r                  Cycles from a read's AR handshake to its R handshake
Write latency L_b                 Cycles from the later of a write's AW and W handshakes to its B handshake
Large-copy target                 1.0 line read and 1.0 line written per cycle
Small-copy target                 N_SLOTS / 32 lines per cycle (0.1875 at 6 slots)
Release latency                   At most 7 cycles
================================  =============================================================

13.1 Throughput windows
-----------------------

The throughput figures are measured in clk_core cycles with a memory model that
holds ``m_axi_arready``, ``m_axi_awready`` and ``m_axi_wready`` high, answers
each read after L_r = 128 cycles and each write after L_b = 64 cycles with
OKAY, and a host front end that sends each descriptor as soon as it holds a
credit. The copies have neither acquire nor release, their sources and
destinations are line-aligned and pairwise disjoint, and their lengths are
multiples of 64 bytes.

A phase moves T lines. Let t(n) be the cycle of the n-th data handshake of the
phase on one channel (AR for reads, W for writes), counted from 1. Over the
window from handshake a to handshake b, the rate is (b - a) / (t(b) - t(a)).
The workload run reports the figures defined in the following table.

=================  ======================================================  =======  =====  ========
Figure             Phase and channel                                       T        a      b
=================  ======================================================  =======  =====  ========
large_read_lpc     4 KB to 64 KB copies on one stream, then on eight       >= 4096  1024   T - 1024
                   streams. AR channel, the lower of the two phases
large_write_lpc    The same phases. W channel, the lower of the two        >= 4096  1024   T - 1024
small_lpc          256-byte copies over eight streams. The lower of the    >= 2048  256    T - 256
                   AR and W rates
=================  ======================================================  =======  =====  ========

The run also reports ``slots``, the value of N_SLOTS. The large-copy figures
must be at least 1.0, which means one handshake in every cycle of the window,
and ``small_lpc * 32 / slots`` must be at least 1.0.

13.2 Release latency
--------------------

The release latency of a copy is the number of clk_core cycles from the B
handshake of its last data write (the last OKAY in time, replays included) to
the AW handshake of its release. It is measured without contention, which means
that the copy is the oldest in its stream, the previous release of the stream
has been acknowledged, no other write request competes for the AW channel,
``m_axi_awready`` is high and the notify link is ready. A handshake in cycle 0
and one in cycle 7 give a latency of 7, which is the largest allowed.
