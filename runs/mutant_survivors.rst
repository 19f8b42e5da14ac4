.. =============================================================================
.. mutant_survivors.rst
.. Mutants left alive by sign-off run 8
.. =============================================================================

===================================
Mutant survivors of sign-off run 8
===================================

1 Survivors
===========

The mutants check of sign-off run 8 caught 28 of 30 general mutants and 18 of
20 control mutants. The four survivors are listed in the following table.

======  =======  =====================  =======================================================
Number  Draw     Place                  Change
======  =======  =====================  =======================================================
4       all      issue, line 135        ``below_zero[2]`` stuck at 1
23      all      host_if, line 133      ``!link_open`` stuck at 0 in the decode hold
101     control  sequencer, line 180    ``u_fetch_arb.advance`` stuck at 0
108     control  sequencer, line 165    ``q_fetch_valid`` stuck at 1 in ``fetch_load``
======  =======  =====================  =======================================================

Each mutant was applied by hand to a copy of the RTL outside the repository,
and every bench run was repeated on it with every memory, AXI, MMU and link
handshake printed. The handshake lists were compared with those of the
unchanged RTL. Every survivor changes the ports in some run, so none of them
can be proved equivalent, and each needs a check that sees its change.

=========  ======================================================  ==============================
Mutant     Runs whose port handshakes differ                       First difference
=========  ======================================================  ==============================
4          random                                                  AR order of two slots, cycle 168
23         none                                                    none
101        order, error, fenced, random                            credit record order, AR order
108        random                                                  one credit record 2 clk_fe later
=========  ======================================================  ==============================

2 Cause and checks
==================

Mutant 4 changes which of the two bank picks goes first when both banks have
a free line. A slot whose next read is in bank 1 then takes the grant from an
earlier slot that holds it for a burst, so a copy of 32 lines or fewer is
split. No run checked that a slot keeps the grant. The pitch run now starts
with a set-up from reset that leaves slot 2 at an odd read count and slot 1 at
an even one, holds slot 0 with a copy whose writes are not answered, and then
reads two 32-line copies in slots 1 and 2 with ``m_axi_arready`` low half of
the time. Each copy must read its 32 lines in one run.

Mutant 23 lets decode take beats for two more clk_core cycles after the core
sees ``rst_fe_n`` low. A write whose beat is in the command FIFO at that moment
is applied instead of dropped. The specification allows both outcomes, and no
run placed a reset there. A sweep of the reset time after a configuration
write showed the cut-off of the design: a write is dropped when the reset falls
just after the first clk_core edge that follows its entry into the FIFO, and
applied from one edge later, for each clock phase tried. The front-end reset
run now ends with four such writes, three at the first edge and one three edges
later, and checks each outcome. The interface datasheet (section 11) now gives
that cut-off.

Mutants 101 and 108 change only the order or the timing of queue-head
fetches. Mutant 101 fetches by fixed stream priority instead of round robin,
and mutant 108 delays a fetch by one cycle when it meets a descriptor store.
Both show at the ports only as a different order or time of credit records and
reads, and no run placed several streams, or a store, against one fetch. The
specification (section 2.1) and the interface datasheet (section 9.2) now give
the round-robin fetch over waiting streams and the one-cycle delay of a fetch
whose read meets a store.

The queue heads take their entries from a pool of nine, one for each stream
and one spare, so a stream whose copy waits in its poller needs the spare
entry for each copy that passes it. The credit run now disables streams 0 and
7, gives each a copy whose acquire fails and six empty copies behind it, and
enables both at once. The round-robin fetch makes the streams take turns at
the spare entry, so the credits of the passing copies come back as
``0 0 7 0 7 0 7 0 7 0 7 7``. A stream may leave its queue at most twice in a
row past its poller while the other waits, the second time only when it
fetched ahead before the enable. Mutant 101 returns all six of stream 0 first.

A store takes the store's single port for one cycle. In the RTL it delays only
a fetch whose read falls in that cycle, and a fetch that is requested in the
store's cycle reads in the next one as usual. The credit run now holds a copy
of stream 2 in its poller without polling, behind an older copy with a
release whose write responses are held, and lets two one-line copies pass it
through the stream's one other entry, eight times. Each time a third
descriptor of the stream follows the enabling write after 0 to 7 ignored
register writes, sent from a clk_fe edge 0.10 to 0.13 ns after an even
clk_core edge, so that every step crosses to the core the same way and moves
the store by at least one clk_core cycle. At most one step may then see a
longer gap between the two reads. The unchanged RTL reads them 14 cycles
apart at one step and 12 at the others. Mutant 108 also delays the fetch when
the store falls in its request cycle, so two steps read 14 cycles apart. The
sweep catches the mutant only for some start phases (of 0.10, 0.30, 0.50 and
0.70 ns, only 0.10 gave two late steps), so the phase is fixed in the run.

3 Results
=========

The bench runs on the unchanged RTL and on each mutant are given in the
following table (Verilator, one thread each). The twelve runs on the
unchanged RTL took 17.8 s of wall time one after another, of which the credit
run took 1.3 s, 0.3 s more than before the two checks.

=========  ==========  ===========================================================================
RTL        Run         Result
=========  ==========  ===========================================================================
unchanged  all 12      BENCH PASS
mutant 4   pitch       BENCH FAIL: two 32-line copies read 64 lines in 2 and 1 runs
mutant 23  reset_fe    BENCH FAIL: a write followed by rst_fe_n 1 clk_core edges after it entered
                       the command FIFO was applied
mutant 101 credit      BENCH FAIL: stream 0 left its queue 3 times in a row past its poller while
                       stream 7 waited (credits 7 0 0 0 0)
mutant 108 credit      BENCH FAIL: a descriptor store delayed the fetch behind a queue exit at 2 of
                       8 link offsets, expected at most one (read gaps 12 12 12 14 14 12 12 12)
=========  ==========  ===========================================================================

4 Not done
==========

No equivalence proof was run, because the handshake comparison already shows a
port change for each mutant. Mutants 101 and 108 were run on the credit run
only. The four-state check passed all 12 runs with the new checks in
(scripts/xcheck), and sign-off run 10 on run 020 caught 30 of 30 and 20 of 20
of its own draw, which differs from that of sign-off run 8, so the four
survivors above are shown caught only by the runs in section 3.
