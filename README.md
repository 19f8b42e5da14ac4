# copy_seq

`copy_seq` is the sequencer and data mover of one GPU copy engine. It takes
copy descriptors for 8 streams over a 128-bit command link, runs up to
N_SLOTS copies at once (6), moves 64-byte lines over a 512-bit AXI4 port,
fences copies with 64-bit semaphores, replays writes that fault in the MMU,
and returns completion records to the host front end. It is closed flat on
ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the automotive end-of-life grade,
with 19 SRAM macros.

**Status: not signed off.** The RTL is frozen at commit d5dd88c, and the
outline is the one derived from it (specification, Floorplan, Outline). Run
009 is the layout of record: routed with no router marker, streamed to GDS
and proved equal to the RTL. The whole sign-off run on it (sign-off run 3,
runs/009_phase_zero.rst and runs/signoff_run3_excerpt.txt) ends in SIGNOFF
FAIL with two checks failing and 26 passing: two input port paths miss setup
at SS by 2.3 ps, and the static drop on VSS is 2.36% against 2%. The cause
of the setup miss is found and mended in the flow: on run 010 (run 009's routing taken through the eco
and final stages as committed), the sign-off command's slack check alone passes
every timing item (setup +11.79 ps, hold +4.19 ps), but run 010 has no
whole sign-off run yet. The cause of the VSS excess is not found. Clock wire above the
leaf buffers is 87.9% on M5 to M7 where all of it should be, and 1,024
logic cells stand in the register files' pin channels on the final DEF.
Each open item stands in `signoff/pending` with its figure and cause, and
`runs/` has the records.

![Routed layout](doc/layout.png)

The picture is drawn by `flow/image.tcl` and `flow/image_shrink.py` from the
final DEF of run 009.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate | >= 1.0 line/cycle | 1.00 | sign-off run 3, bench |
| Large-copy write rate | >= 1.0 line/cycle | 1.00 | sign-off run 3, bench |
| 256-byte copy rate | >= N_SLOTS/32 = 0.1875 | 0.329 | sign-off run 3, bench |
| Release latency | <= 7 cycles | 6 | sign-off run 3, bench |
| Setup, func, SS with grade | >= 0 | -2.3 ps on 2 of 79,027 endpoints (m_axi_bvalid) on run 009; +11.79 ps on run 010 | sign-off run 3 on run 009; slack check alone on run 010 |
| Hold, func, FF | >= 0 | +4.19 ps | sign-off run 3 on run 009 |
| Setup and hold, shift | >= 0 | +403 ps (SS), +4.19 ps (FF) | sign-off run 3 on run 009 |
| Port register skew to the mean arrival, clk_core | <= 43.5 ps | 27.0 ps (SS) | sign-off run 3, clocks |
| Transition, capacitance, fanout | Liberty and SDC limits (60 ps clock) | all met | sign-off run 3, electrical |
| Power on the workload | none | 181.4 mW | sign-off run 3, power |
| SLVT share | <= 32% of instances | 8.67% | run 009, scripts/slvt_share |
| Clock wire above leaf buffers on M5-M7 | 100% | 87.9% | run 009, scripts/clock_layers |
| Static IR drop per rail | <= 2% | VDD 1.68%, VSS 2.36% | sign-off run 3, ir |
| Router markers | 0 | 0 | run 009, eco and final stages; sign-off run 3, routing |
| DRC deck on the GDS | clean | clean | sign-off run 3, drc |
| LVS (pins and ports on their nets) | clean | clean | sign-off run 3, lvs |
| Equivalence of the final netlist with the RTL | proved | proved (87 s; run 010: 113 s) | runs 009 and 010 |
| Scan shift on the final netlist | every chain flushes | 80 of 80 | run 009, scripts/scan_shift |
| Coverage, lines and branches | >= 90% | 99.5%, 98.7% | sign-off run 3, coverage |
| Mutants, general and control | >= 85%, 70% | 27 of 30, 17 of 20 | sign-off run 3, mutants |
| Utilization of placed cells and macros at freeze | 62% | 62.7% placed, 68.3% routed | run 009 |
| Cells (synthesized) | about 82,000 (estimate) | 111,788 | run 009 |

The die is 296.946 x 197.910 um (core 292.626 x 193.590 um, 56,649 um2),
fixed at RTL freeze; placed cells and macros fill 62.7% of the core after
placement and 68.3% after routing (run 009). `runs/signoff.csv` holds the
figures that sign-off run 3 wrote with `--record`.

## Use

The project's test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command's function checks (`signoff run signoff/copy_seq.toml
--only lock,design,bench,coverage,mutants`) and the four-state check over every
bench run beside the flow. The flow runs at full size through detailed
routing and the routed timing repair (the eco stage: setup at the slow corner,
then hold at the fast corner with the slow one timed beside it, with the
clock-slew buffers of each pass), then the stage gates (the eco stage, and
the slow corner again in a session of its own), the floorplan and scan
check, the early constraint check on the placed design, and equivalence of
the last netlist with the RTL. It ends with one line counting passes and
failures. A step that fails counts as open when `signoff/pending` lists it.

Other targets: `make sim TEST=name` runs one testbench run, `make model` runs
the protocol models (outside CI), `make synth floorplan place` run the layout
stages (then `cts`, `route`, `eco`, `final` and `views`), and `make signoff` rebuilds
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
