.. =============================================================================
.. 002_six_slots_and_area.rst
.. Six slots and the area reduction
.. =============================================================================

Runs 002 and 003: six slots, then the area reduction
====================================================

Run 002 took the same RTL as run 001 with N_SLOTS at 6. Setup met at
placement, but the netlist still held 157,128 cells and 52,377 registers, and
the slot count alone could not bring it near the machine's fit of about
110,000 cells, since only about 4,000 cells a slot depend on it. The largest
units were the read-return buffer (21,125 cells), the write side of the slots
(20,074), the write table (19,269), the queue heads (19,120), the release
list (16,287) and the drain bounds (14,499).

The causes were flops that held copies of what a memory already holds, and
per-entry logic where one shared port serves. The fixes, all without loss of
function:

- Write-table entries keep a write's row and line, and a replay rebuilds the
  address and byte range from the copy's release record.
- The write side of a slot and each release head read the copy's fields from
  the record memory instead of keeping their own copy.
- The queue heads share 9 entries over the 8 streams.
- Ranges are compared at 64-byte line granularity, and the two drain epochs
  swap roles instead of copying.
- Wide registers are clock-gated rather than multiplexed.

The following table compares the two runs at placement.

====================  ============  ============
Figure                Run 002       Run 003
====================  ============  ============
Synthesized cells     157,128       117,644
Registers             52,377        38,020
Sequencer cells       68,510        39,532
Mover cells           90,198        58,303
Setup WNS at place    +24.6 ps      +19.7 ps
Hold WNS at place     +21.3 ps      +19.8 ps
Utilization           71.2%         70.6%
====================  ============  ============

The unit counts are from the by-unit synthesis. After the clock tree, run 003
missed setup by 12.0 ps (TNS 39 ps) and left 62 unconstrained endpoints and
62 unconnected supply pins, which the next run addresses. Placement repair
still adds about 55,000 buffers, which raises the layout's instance count to
173,487.
