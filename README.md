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
(specification, Floorplan, Outline). Run 016 is the closing run: its layout
was built by `make release` from a clean clone of commit 02b24cd, and `make
signoff` on commit e065a9b in the same clone (no stage's inputs changed)
ran the whole sign-off (sign-off run 7). It gave SIGNOFF FAIL: 26 checks
passed, 6 had nothing to judge, and two failed (runs/016_closing_release,
runs/signoff_run7_excerpt.txt):

- drc: 21 V7 cuts at the ends of one-track M7 supply straps enclosed by
  4 nm where the deck wants 11 (V7.M7.EN.1). Commit aab4550 lengthens those
  strap ends in the final stage; the drc check alone passes on the patched
  database (runs/016), and no whole sign-off run has judged it.
- clocks: two port registers of the write table's entry 35 are clocked
  58.1 ps after the clk_core register mean at SS (limit 43.5 ps), behind two
  clock-slew buffers that the eco stage put in series. Commit 26f1bb6 keeps
  such buffers off the way to port registers below 75 ps; on run 017 (run
  016's route database through its eco and final stages) the worst register
  is clocked 21.9 ps earlier in the flow's timing, and slack and electrical
  pass, but no sign-off clocks check has judged it.

Every other check passed, among them slack in all 42 mode and corner items
(setup +15.1 ps at SS, hold +2.7 ps at FF), electrical, IR drop (VDD 1.80%,
VSS 1.70%), LVS, equivalence, gate-level simulation and routing. Of the
project's own checks, only the clock wire above the leaf buffers on M5 to
M7 fails (87.95%; best of three attempts 99.45%, runs/009c); the pin-channel
keep-outs now pass on the final DEF. `signoff/pending` now lists only the
clock-wire row: the drc and port-skew rows were taken out for the closing
rebuild of the head commit, since the command fails a check under a pending
row that covers nothing, and that rebuild is the run that judges both
fixes. Release 1.0 has not been made, since a release admits no open item.
`runs/` has the records.

![Routed layout](doc/layout.png)

The picture is drawn by `flow/image.tcl` and `flow/image_shrink.py` from the
final DEF of run 016.

## Targets and results

Figures are those of run 016 and its sign-off run (sign-off run 7) where
they exist; the others name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate | >= 1.0 line/cycle | 1.00 | sign-off run 7, bench |
| Large-copy write rate | >= 1.0 line/cycle | 1.00 | sign-off run 7, bench |
| 256-byte copy rate | >= N_SLOTS/32 = 0.1875 | 0.329 | sign-off run 7, bench |
| Release latency | <= 7 cycles | 6 | sign-off run 7, bench |
| Setup, func and shift, SS with grade | >= 0 | +15.1 ps | sign-off run 7, slack |
| Hold, func and shift, FF | >= 0 | +2.7 ps | sign-off run 7, slack |
| Transition, capacitance, fanout | Liberty and SDC limits (90 ps data, 60 ps clock) | worst pin 83.3 ps, worst clock pin 43.7 ps at TT | sign-off run 7, electrical and clocks |
| Port register clock skew | <= 43.5 ps (clk_core), 62.5 ps (clk_fe) | 58.1 ps (fail), 1.9 ps | sign-off run 7, clocks |
| Layout rules | 0 markers | 21 (V7.M7.EN.1, fail); 0 after aab4550 | sign-off run 7, drc; drc check alone on the patched database |
| Static IR drop per rail | <= 2% | VDD 1.80%, VSS 1.70% | sign-off run 7, ir |
| Power on the workload | none | 183.6 mW | sign-off run 7, power |
| SLVT share | <= 32% of instances | 10.41% | run 016, scripts/slvt_share |
| Clock wire above leaf buffers on M5-M7 | 100% | 87.95% (best attempt 99.45%) | run 016, scripts/clock_layers; runs/009c |
| Reserved M7 tracks free | 1,547 of 1,547 | 1,547 | run 016, scripts/reserved_tracks |
| Router markers | 0 | 0 | run 016, eco and final stages |
| Scan shift on the final netlist | every chain flushes | 80 of 80 | run 016, scripts/scan_shift |
| Four-state run, no unknown control output | every bench run | 12 of 12 | run 016, scripts/xcheck |
| Keep-outs (pin channels hold repair buffers only) | 0 other cells | 0 | run 016, scripts/check_floorplan |
| Coverage, lines and branches | >= 90% | 99.7%, 99.1% | sign-off run 7, coverage |
| Mutants, general and control | >= 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off run 7, mutants |
| Utilization of placed cells and macros | 62% at freeze | 62.4% placed, 68.8% routed | run 016 |
| Cells (synthesized) | about 82,000 (estimate) | 110,848 | run 016 |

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
