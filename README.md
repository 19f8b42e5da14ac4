# copy_seq

`copy_seq` is the sequencer and data mover of one GPU copy engine. It takes
copy descriptors for 8 streams over a 128-bit command link, runs up to
N_SLOTS copies at once (6), moves 64-byte lines over a 512-bit AXI4 port,
fences copies with 64-bit semaphores, replays writes that fault in the MMU,
and returns completion records to the host front end. It is closed flat on
ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the automotive end-of-life grade,
with 19 SRAM macros.

**Status: not signed off.** The RTL of record is commit aa2dfb6 (the frozen
RTL of d5dd88c with the review's changes F1 to F3: malformed descriptors
complete with CPL_BAD_DESC, every array read in range, the unreachable
empty-load path removed). The outline is the one fixed at freeze
(specification, Floorplan, Outline). Run 014, `make signoff` from a clean
clone of commit 2c0bc48, is the closing rebuild: routed with no router
marker, streamed to GDS, with its hand-off views. Its whole sign-off run
(sign-off run 5) errored in its timing checks when the disk filled, and the
run again on the same database (sign-off run 6) is under way. The first
closing rebuild (run 012, sign-off run 4) passed slack, IR drop (VDD 1.76%,
VSS 1.51%), power, equivalence, gate-level simulation and LVS, and failed
the structure check (an allow-list entry) and the electrical check (two
clock buffer inputs at about 100 ps); both are mended in run 014 (runs/012,
runs/013). Two of the project's own checks fail on run 014 and stand in
`signoff/pending`: clock wire above the leaf buffers on M5 to M7 is 88.37%
(best of three attempts 99.45%, runs/009c), and 18 logic cells stand in the
register files' pin channels (mended after run 014, not yet through a whole
rebuild). `runs/` has the records.

![Routed layout](doc/layout.png)

The picture is drawn by `flow/image.tcl` and `flow/image_shrink.py` from the
final DEF of run 014.

## Targets and results

Figures are those of run 014 and its sign-off run where they exist; the
others name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate | >= 1.0 line/cycle | 1.00 | sign-off run 6, bench |
| Large-copy write rate | >= 1.0 line/cycle | 1.00 | sign-off run 6, bench |
| 256-byte copy rate | >= N_SLOTS/32 = 0.1875 | 0.329 | sign-off run 6, bench |
| Release latency | <= 7 cycles | 6 | sign-off run 6, bench |
| Setup, func and shift, SS with grade | >= 0 | +11.13 ps (flow, extracted) | run 014 final stage; sign-off run 6 pending |
| Hold, func and shift, FF | >= 0 | +3.12 ps (flow, extracted) | run 014 final stage; sign-off run 6 pending |
| Transition, capacitance, fanout | Liberty and SDC limits (90 ps data, 60 ps clock) | worst clock pin 62.7 ps in the flow's report | run 014 final stage; sign-off run 6 pending |
| Static IR drop per rail | <= 2% | VDD 1.76%, VSS 1.51% | sign-off run 4 on run 012 (same grid); run 014 pending |
| Power on the workload | none | 183 mW | sign-off run 4 on run 012 |
| SLVT share | <= 32% of instances | 10.34% | run 014, scripts/slvt_share |
| Clock wire above leaf buffers on M5-M7 | 100% | 88.37% (best attempt 99.45%) | run 014, scripts/clock_layers; runs/009c |
| Reserved M7 tracks free | 1,547 of 1,547 | 1,547 | run 014, scripts/reserved_tracks |
| Router markers | 0 | 0 | run 014, eco and final stages |
| Scan shift on the final netlist | every chain flushes | 80 of 80 | run 014, scripts/scan_shift |
| Four-state run, no unknown control output | every bench run | 12 of 12 | run 014, scripts/xcheck |
| Keep-outs (pin channels hold repair buffers only) | 0 other cells | 18 | run 014, scripts/check_floorplan |
| Coverage, lines and branches | >= 90% | 99.7%, 99.1% | sign-off run 6, coverage |
| Mutants, general and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | survivor tests, runs/014 |
| Utilization of placed cells and macros | 62% at freeze | 62.4% placed, 68.6% routed | run 014 |
| Cells (synthesized) | about 82,000 (estimate) | 110,848 | run 014 |

The die is 296.946 x 197.910 um (core 292.626 x 193.590 um, 56,649 um2),
fixed at RTL freeze.

## Use

The project's test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command's function checks (`signoff run signoff/copy_seq.toml
--only lock,design,bench,coverage,mutants`) and the four-state check over every
bench run beside the flow. The flow runs at full size through detailed
routing and the routed timing repair (the eco stage: setup at the slow corner,
then hold at the fast corner with the slow one timed beside it, with the
clock-slew buffers of each pass). Once the design is placed, the floorplan
and scan check runs on it, and the early constraint check on it runs beside
the later stages. Then come the stage gates (the eco stage, and the slow
corner again in a session of its own) and equivalence of the last netlist
with the RTL. It ends with one line counting passes and
failures. A step that fails counts as open when `signoff/pending` lists it.

Other targets: `make sim TEST=name` runs one testbench run, `make model` runs
the protocol models (outside CI), `make synth floorplan place` run the layout
stages (then `cts`, `route`, `eco`, `final` and `views`), and `make signoff` rebuilds
everything and runs the whole sign-off and the project's own checks; `make
release` does the same with the sign-off run under its release bars, under
which no sign-off item may stand open.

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
