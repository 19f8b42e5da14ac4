# copy_seq

`copy_seq` is the sequencer and data mover of one GPU copy engine. It takes
copy descriptors for 8 streams over a 128-bit command link, runs up to
N_SLOTS copies at once (6), moves 64-byte lines over a 512-bit AXI4 port,
fences copies with 64-bit semaphores, replays writes that fault in the MMU,
and returns completion records to the host front end. It is closed flat on
ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the automotive end-of-life grade,
with 19 SRAM macros.

**Status: not signed off.** The RTL is frozen at commit d5dd88c. The design is
routed and streamed to GDS at full size, and the whole sign-off run has been
made on it once. The placed netlist is proved equal to the RTL, but in that
layout the scan reorder after the clock tree rewired a few functional nets, so
its routed database and GDS are not a correct implementation. The reorder is
fixed and the layout is to be rebuilt with it. Router DRC markers, LVS shorts,
a hold miss at FF, static drop at one register file, clock wire off the clock
layers and the utilization at freeze are open too.
Each open item stands in `signoff/pending` with its figure and cause, and
`runs/` has the records.

![Routed layout](doc/layout.png)

The picture is drawn by `flow/image.tcl` and `flow/image_shrink.py` from the
final DEF of run 004.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate | >= 1.0 line/cycle | 1.00 | test=workload, commit 5850cca |
| Large-copy write rate | >= 1.0 line/cycle | 1.00 | test=workload |
| 256-byte copy rate | >= N_SLOTS/32 = 0.1875 | 0.329 | test=workload |
| Release latency | <= 7 cycles | 6 | test=release |
| Setup, func, SS with grade | >= 0 | +14.7 ps (extracted, flow) | run 004, final |
| Hold, func, FF | >= 0 | -13.7 ps (extracted, flow) | run 004, final |
| SLVT share | <= 32% of instances | 8.84% | run 004, scripts/slvt_share |
| Transition | 90 ps data, 60 ps clock | 124 slew misses (scan_mode nets) | run 004, sign-off slack and electrical try |
| Clock wire above leaf buffers on M5-M7 | 100% | 86.4% | run 004, scripts/clock_layers |
| Static IR drop per rail | <= 2% | VDD 2.29%, VSS 174% at the east register file | sign-off run 1 on run 004 |
| Router DRC | 0 | 1,892 markers | run 004 |
| Coverage, lines and branches | >= 90% | 99.5%, 98.7% | sign-off coverage check |
| Mutants, general and control | >= 26 of 30, 14 of 20 | 27, 17 | sign-off mutant check |
| Equivalence of the last netlist with the RTL | proved | placed netlist proved; routed netlist not equal | run 004 |
| Utilization of placed cells and macros at freeze | 62% | 70.3% | run 004 |
| Cells (synthesized) | about 82,000 (estimate) | 111,788 | run 004 |

The die is 279.8 x 186.6 um (core 275.5 x 182.3 um, 50,201 um2); cell and macro
utilization is 70.3% after placement and 76.8% after routing.

## Use

The project's test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command's function checks (`signoff run signoff/copy_seq.toml
--only lock,design,bench,coverage,mutants`), the four-state check, the flow at
full size through detailed routing, the flow stage gate, the floorplan and
scan check, the early constraint check on the placed design, and equivalence
of the last netlist with the RTL, and ends with one line counting passes and
failures. A step that fails counts as open when `signoff/pending` lists it.

Other targets: `make sim TEST=name` runs one testbench run, `make model` runs
the protocol models (outside CI), `make synth floorplan place` run the layout
stages (then `cts`, `route`, `final` and `views`), and `make signoff` rebuilds
everything and runs the whole sign-off and the project's own checks.

## Tools

The project needs the `signoff` command (the sign-off of record: only SIGNOFF
PASS is signed off), Verilator, OpenROAD, KLayout, rumur (for `make model`),
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step that each
runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ holds behavioural models of the macros and the clock-gate cell |
| tb/ | Self-checking top-level testbench and reference model |
| tests/cases/ | Test inputs written for the project |
| model/ | Protocol models (Murphi) |
| constraints/ | SDC of the functional and shift modes, grade script |
| flow/ | Layout stages and settings |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits, pending list |
| doc/ | Specification, interface datasheet, review table |
| runs/ | Table and records of the runs |
| tools/ | Everything that names the tools |
