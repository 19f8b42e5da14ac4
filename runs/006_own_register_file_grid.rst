.. =============================================================================
.. 006_own_register_file_grid.rst
.. Register files on their own M5 straps; the eco stage's first run
.. =============================================================================

Run 006: register-file grid and the eco stage
=============================================

Run 006 (flow of commit c56f016, frozen RTL, 4 threads) took run 005's
outline, pin phase rule and test-mode repair, left the clock nets to the
routers' own layer choice, and added two things.

- The register files' own grid: M5 straps every 1.8 um over each register
  file, tied to its M4 stripes and to the core's M6. A static drop analysis
  of run 005's placed design (OpenROAD's analyze_power_grid at TT, default
  activity, M8 and M9 given the extraction rules' resistance) read a worst
  VDD drop of 13.0 mV (1.86%) with the old grid and 8.5 mV (1.21%) with
  these straps; the drop was worst along the buffer row in both. Sign-off
  run 1 had read 2.29% on run 004 where that analysis reads less, so the
  two are not the same measure, and the new grid is judged by sign-off run 2
  on run 007.
- The eco stage: timing repair on extracted parasitics of the routed
  database, fill again and the router check.

Results
-------

Detailed routing ended with 2,469 markers (3,905 before the router's
clean-up pass), 1,570 of them at the pin edges of five unmirrored register
files at M5 track phase 36 (edge less the first M5 track modulo 48 nm), a
phase at which a register file had routed clean in run 004, and about 700 at
the write table (x 200 to 225 um, y 110 to 150 um). The mirrored register
files were clean.

The eco stage's first report, before its repair, read setup +38.3 ps and
hold -30.6 ps, but the layout tool had not yet loaded that extraction for
timing (STA-9772: no parasitics), so those figures have no wires and are not
a measure; the stage's later reports and the final stage read SPEF. The
repair found about 556 hold endpoints (removal checks of the port flops'
asynchronous clears and scan hops) and tried four rounds of about 770 hold
buffers; three were taken back because the unfinished route around them
broke more rules or setup. The database left the stage with 1,726 markers,
setup +6.3 ps and hold -13.4 ps at FF, as the final stage reads them from
SPEF.

What run 007 changes
--------------------

The pin phase rule keeps only the phases that stayed clean in both runs,
and the write table's cells get two sites of padding a side.
