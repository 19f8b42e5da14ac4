.. =============================================================================
.. design_review.rst
.. Review findings of the copy sequencer plan
.. =============================================================================

==============================
Copy sequencer design review
==============================

1 Findings
==========

The plan of the copy sequencer was reviewed against the requirement before any
design work, and findings R1 to R15 came from that review. Cases C1 to C6 came
from a second review of the same plan. Findings M1 to M4 came from the message
model and P1 from the pipeline model (Copy sequencer specification, section
10.1). M2 was new, and the others are the cases of C2, C3, R3 and C1 found
again with the rule that fixes each of them switched off. Findings whose ID
starts with F were found in the frozen RTL and its equivalence proof, and each
of them changed the RTL after the freeze. Each finding was shown by a failing
case. A high finding loses or corrupts data, hangs the block or misses a
target, a medium one breaks a budget or a margin, and a low one costs cells or
weakens a proof without a wrong result. Every fix below is part of the Copy
sequencer specification.

A finding is covered when the named run checks its case, and planned when no
run checks it yet. Runs named test=NAME are testbench runs, and the flow is the
implementation flow at full size. Whether each run passes is recorded with the
runs. The findings are listed in the following table.

====  ============================================  ======  ============================================  ================================
ID    Failing case                                  Sev.    Fix, or reason for none                       Covered by
====  ============================================  ======  ============================================  ================================
R1    Writes started only after a copy's last       high    Reads and writes of a copy run together in    test=large
      read, so one 64 KB copy, or eight streams of          its slot, and a copy read ahead holds at
      4 KB copies on 16 slots, filled all 256               most 8 lines until it starts writing
      buffer lines with no write able to free one
R2    A copy without an acquire was checked only    high    A copy with an acquire waits at the queue     test=order, with the memory
      against the poller's copy, passed a second            head while the poller is busy, and nothing    image against the reference
      copy waiting behind it, and read that copy's          passes it, so a copy passes at most the       model
      destination before it was written                     poller's copy
R3    A copy that passed the poller's copy took     high    Records are taken at queue exit, in stream    test=order, release order
      its record at slot load, became the oldest            order, with one free record kept for each     checked at every release, and
      record and released first                             stream that has none                          the record-pool case of M4
R4    Pitched copies were rotated and strobed per   high    Each row has its own rotation and strobes, a  test=pitch
      copy, so rows with different offsets were             line shared by two rows is written once per
      misplaced, gap bytes overwritten, and an              row, and a line waits only for the source
      aligned last line waited for a line never             lines that it uses
      read
R5    Credits returned with the completion, about   high    A credit returns when its descriptor leaves   test=large, 256-byte copies on
      300 cycles after use, capped one stream at            its queue, about 23 cycles after its last     one stream (rate printed, no
      0.11 line per cycle on 256-byte copies                beat                                          limit), and test=credit, 48
                                                                                                          copies on one stream
R6    One drain range over sources and              medium  Separate source and destination bounds, no    test=workload, one stream at one
      destinations covered the next copy's source           source-to-source compare, and two epochs per  line per cycle (1.00 in sign-off
      and never shrank in a busy stream                     stream                                        run 3)
R7    One acquire at a time per stream holds        medium  None in hardware. The targets are measured    test=fenced, which prints its
      fenced 256-byte copies on eight streams to            on copies without an acquire, and the cost    rate against no limit
      about 0.24 line per cycle                             is derived in the specification
R8    A reset of one domain lost notify records     high    Either reset empties both FIFOs through a     test=reset_core, test=reset_fe
      with their credits, or left stale beats that          flush handshake, and restart records give
      ran a descriptor twice                                credits and tags
R9    Port valid and ready stayed high for up to    high    Port valid and ready flops have an            Port checks in every run,
      two cycles into a reset, so a beat could be           asynchronous clear and stay off the scan      exercised by test=reset_core and
      accepted and then flushed                             chains                                        test=reset_fe
R10   A release answered with SLVERR had no replay  medium  Semaphores must be resident. An error on a    test=error
      path, and a late replay could move a                  poll or a release stops the stream with an
      semaphore backward                                    error, and is not replayed
R11   The buffer macros had no supply straps,       high    M5 and M6 straps cover the macro bodies, the  Sign-off run 3 on run 009,
      because their M4 supplies are reached only            register files have M5 straps of their own    static drop: VDD 1.68% passes,
      from M5, and one strap per macro dropped              every 1.8 um, and the buses keep to the pin   VSS 2.36% fails. With the M8
      about 3.9% against 2%                                 channels                                      and M9 straps aligned, sign-off
                                                                                                          run 8 on run 018: VDD 1.80%,
                                                                                                          VSS 1.70%, both pass
R12   The stage budget was 60 to 100 ps short, and  medium  The budget is derived again (about 670 ps),   The flow, setup at SS: +22.8 ps
      the issue loop's ready came from south of             the AR credit counter sits beside the         at placement (run 009), +11.79
      the buffer row                                        arbiter, and the grant is registered          ps in the sign-off slack check
                                                                                                          (run 010)
R13   The south band could not hold its contents,   medium  One rotate after the merge, the write table   The flow through routing: global
      and a 32-byte rotate put 1,024 wires across           moves to the middle band, and band heights    route overflow 0 and no router
      its centre                                            follow the trial netlist                      marker (run 009)
R14   The locked cell count admits a netlist of     medium  None. The value is a ceiling at twice the     The flow, cell count at each
      three times the estimate                              estimate. N_SLOTS is 6, the least of its      synthesis: 111,788 (runs 004 to
                                                            range, and the units with the most registers  010)
                                                            are reduced toward the machine's fit
R15   A throughput goal of 0.99 eased one line per  medium  The goals are a minimum of 1.0 over a         test=workload figures against
      cycle                                                 steady-state window that the interface        the goals (4 of 4 met in sign-
                                                            datasheet defines                             off run 3)
C1    A copy leaving the poller was checked         high    Drain bounds of copies that passed the        test=order, the four-copy case
      against drain bounds that held younger                poller's copy are kept apart, left out of     of P1 (O, P, L1, L2), which
      copies that had passed it, so it waited for           its check, and merged once it has a slot      completes
      them while they waited for it
C2    An acquire polled before an older release of  high    An acquire does not poll until every older    test=order, release then
      its stream to the same semaphore, passed on           copy of its stream with a release has         acquire, checked at every poll
      the old value and overwrote a buffer that             retired
      the release handed to a consumer
C3    A copy with a data error still wrote its      high    No release for that copy, and later releases  test=error
      release, a later copy's release could                 of the stream are withheld until the clear.
      satisfy a greater-or-equal compare, and each          DECERR frees the entry
      DECERR leaked a write-table entry
C4    After a core reset in mid-descriptor, the     high    The beat position lives in the clk_fe domain  test=reset_core
      rest of the packet was decoded as a new               and survives a core reset, and the rest of
      packet                                                the packet is dropped
C5    A reset of clk_fe cleared AXI handshakes of   high    AXI and MMU port flops are cleared only by    test=reset_fe, and port checks
      the running core between clock edges, so              the core reset and link port flops only by    in every run
      awvalid fell before its handshake and an R            the link reset. The other domain's reset is
      beat could be lost                                    synchronized and stops transfers on an edge
C6    A restart record with free credits and the    high    Each restart record also carries the tag of   test=reset_fe
      last retired tag could not tell which                 the stream's last descriptor written to its
      descriptors a clk_fe reset had lost, so the           queue, and the host resumes after it
      host ran a copy twice or lost one
M1    With the acquire rule of C2 switched off,     high    The rule of C2                                test=order, release then acquire
      copy B polled semaphore S and passed while                                                          on one semaphore, checked at
      the release of the older copy A to S was                                                            every poll
      unwritten
M2    A copy with a data error wrote its release    high    The record keeps the copy's own data-error    test=error, with the clear
      when the host cleared the error before the            flag, and a copy with it set never writes     written before the copy's last
      copy retired                                          its release                                   write is answered
M3    With DECERR not freeing its entry, the entry  high    The rule of C3, DECERR frees the entry        test=error, 160 DECERR writes on
      of a DECERR write stayed taken with no write                                                        one copy
      in flight
M4    With no record kept for each stream that has  high    The rule of R3, one free record for each      test=order, stream 1 fills the
      none, a poller's copy P and a copy that               stream that has none                          pool with copies that pass P
      passed it took both of 2 records, and the                                                           before stream 0 sends the copy
      copy of another stream that P waited on                                                             that P acquires on
      could not leave its queue
P1    Without bypass bounds, O drained, P waited    high    The rule of C1, bypass bounds                 test=order, O, P, L1 and L2 with
      in the poller, L1 and L2 passed P and                                                               O drained before L1 and its
      drained into one epoch around P's                                                                   responses held until L1 and L2
      destination, and P then waited for them                                                             have issued their writes
F1    A descriptor with acq_en = 1 and acq_op 6 or  high    The descriptor is malformed. It is stored     test=error, malformed-descriptor
      7 failed every poll as a semaphore error, so          and takes a credit, but runs as an empty      phase
      its stream stayed stopped, and every later            copy with neither acquire nor release,
      copy of the stream waited, until a reset of           completes in order with CPL_BAD_DESC and
      clk_core                                              sets BAD_DESC, which stops no stream
                                                            (interface datasheet, section 4.4)
F2    The 6-entry AR buffer was read with its       low     Each such read compares its index with every  Equivalence of the placed
      3-bit read pointer, and the 6 slot line               entry, and an unused code reads 0. The proof  netlist with the RTL, with no
      lists of the buffer with a 3-bit slot index,          keeps every unknown value of the RTL unknown  unknown taken as any value
      so the reads could pass the end of their                                                            (the last netlist is proved
      arrays and the equivalence proof took the                                                           against the placed one)
      unknown value there as any value
F3    The write side of each slot kept a path for   low     The path is removed as dead logic. An         The load assertion of the write
      an empty copy (a slot state, a write-less             assertion at the load of each slot's write    side, in every testbench run
      pick through the aligner that gave its                side checks that the copy moves data (Copy
      write-table entry back, and a withheld                sequencer specification, section 3.1)
      record), left from the rule under which a
      copy whose poll failed was loaded as empty.
      No copy can enter it, because only copies
      that move data are loaded
F4    Large copies of sizes other than 64 lines     high    Each buffer bank offers two free lines, so a  test=workload, large copies of
      times a power of two moved fewer than one             bank can be granted in consecutive cycles. A  listed and mixed sizes from 64
      line per cycle (0.98717 on W at 96 lines).            slot keeps the grant to the end of its copy   to 1,024 lines on one stream and
      The issue loop granted no read in the bank            once at most 32 reads are left. Fills go      on eight
      granted the cycle before, a copy's last               first to a window whose front line completes
      short burst left the slots reading ahead              in the cycle, then to windows that start
      together, and line-list fills went to                 with a complete line (Copy sequencer
      windows that were not writing                         specification, sections 2.2 and 2.3)
F5    A DECERR, EXOKAY or release error taken at    high    The error class and the write's stream are    test=error, late-error cases
      the port while fault records waited for               decoded from registers that capture the B     with a DECERR and with a release
      mmu_flt_ready sat in the B skid buffer, so            beat at its port handshake, so the bit and    SLVERR
      its stream's error bit was set, and the               the stop act 3 to 4 cycles after it
      stream stopped, only when the write table             (interface datasheet, section 10)
      took it, hundreds of cycles later
====  ============================================  ======  ============================================  ================================
