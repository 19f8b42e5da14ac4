.. =============================================================================
.. 012_first_closing_rebuild.rst
.. First closing rebuild: sign-off run 4, structure and clock slew misses
.. =============================================================================

Run 012: first closing rebuild
==============================

Run 012 is `make signoff` (4 threads, sign-off on 4 cores) from a clean clone
of commit 732ec7f, the first commit with the RTL of record (aa2dfb6: the
review's changes F1 to F3), the aligned supply straps (runs/009b), the
constraints read after the parasitics in every stage and the two-corner hold
pass (runs/011), and the tie cells held out of the pin channels. The layout
and views took 35.5 minutes. Its whole sign-off run is sign-off run 4.

Figures
-------

The stages' figures are given in the following table (setup at SS, hold at
FF, both with the grade).

==========  =========  =========  ========  =======  ======  =========
Stage       Setup ps   Hold ps    Overflow  Markers  Util %  Cells
==========  =========  =========  ========  =======  ======  =========
place       +26.34     +11.49     n/a       n/a      62.38   168,907
cts         +3.13      +14.78     n/a       n/a      67.77   188,969
route       +4.03      +4.48      0         140      68.60   193,912
eco         +9.36      +3.09      0         0        68.61   193,941
final       +10.38     +3.09      0         0        68.61   193,941
==========  =========  =========  ========  =======  ======  =========

Synthesis gave 110,848 cells and 38,179 registers (run 009: 111,788).

What failed
-----------

Sign-off run 4 passed slack (42 of 42 items), ir (VDD 1.76%, VSS 1.51%),
power (183 mW), equivalence, gatesim, coverage, bench, lvs and the rest that
had finished, and failed two checks::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input cmd_data[57]
    FAIL  electrical
            fail slew/func/SS: 2 pins over; worst clkbuf_2_4__f__039548_/A 0.09996 ns (at most 0.09),
                 clkbuf_leaf_10__039505_/A 0.09042 ns (at most 0.09)
            fail slew/func/FF: 2 pins over; worst clkbuf_2_4__f__039548_/A 0.1027 ns (at most 0.09), ...

The project's floorplan check failed on the final DEF as well::

    FAIL  keepouts     0 cells in halos or hard blockages, 101 logic cells in 8 pin channels
    FAIL  scan_chains  80 chains, 38067 of 38157 scan flops ... chain 50 ends at {end {0 scan outputs}}

Causes and fixes
----------------

- cmd_data[57] is bit 25 of a configuration write's data, which the new
  BAD_DESC bit of REG_ERR_STATUS reads, so the unread-input entry matched
  nothing. It left the list (commit ec435f2).
- The slow clock edges are on nets of the write table's gated trees, which
  reach across the die (runs/009c). Their routed wire gave the far buffer
  inputs up to 104.6 ps at SS in the flow's own report (183 clock pins over
  60 ps); the tree builder's estimate had not shown it. The eco stage now
  cuts each such net with a buffer (runs/013, commit 2c0bc48).
- The 101 cells in the pin channels were mostly write-table clock gates
  sized up by the clock-tree stage's repair and legalized into the soft
  channel blockages. The clock-tree stage now holds the channels hard while
  it places and legalizes (commit ec435f2).
- The scan check stopped its search for the next scan input after 64 nets:
  one chain passes through the sequencer's reset register, whose output
  feeds a repaired buffer tree with the next scan input deeper than that.
  The search now covers the whole tree (commit 9482ecf); with it all 38,157
  scan flops are on their chains, and the scan shift simulation of run
  012's final netlist flushes all 80 chains.

Sign-off run 4 was left running beside the next rebuild for its figures
and stopped when run 014's sign-off run began.
