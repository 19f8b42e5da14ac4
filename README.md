# copy_seq

`copy_seq` is the sequencer and data mover of one GPU copy engine. It takes
copy descriptors for 8 streams over a 128-bit command link, runs up to
N_SLOTS copies at once (6), moves 64-byte lines over a 512-bit AXI4 port,
fences copies with 64-bit semaphores, replays writes that fault in the MMU,
and returns completion records to the host front end. It is closed flat on
ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the automotive end-of-life grade,
with 19 SRAM macros.

**Status: SIGNOFF PASS on the closing run, every project target met.** The
RTL of record is commit 57a28fc: the frozen RTL of d5dd88c with findings F1
to F5 of the Copy sequencer design review, F4 giving one line per cycle on
large copies of every size and F5 stopping a stream from its error answer's
handshake. The outline is the one fixed at freeze (specification, Floorplan,
Outline). Run 022 is the closing run: `make signoff` rebuilt the layout from
a clean clone of commit c9be435 and ran the whole sign-off on it (sign-off
run 11), which gave **SIGNOFF PASS** (28 checks passed, 6 had nothing to
judge; runs/022_closing_rebuild, runs/signoff_run11_excerpt.txt). Every
project check passed on the same database, including every clock-net pin
within 60 ps at SS, TT and FF, and `signoff/pending` is empty.

**Release 1.1 is commit c9be435** (the repository holds no tag): on the same
clone, the sign-off run under the release bars, compared with the figures
that sign-off run 11 recorded (runs/signoff.csv), gave SIGNOFF PASS (sign-off
run 12, runs/signoff_run12_release_excerpt.txt). It is rebuilt by checking
out commit c9be435, copying runs/signoff.csv of this commit beside it, and
running `SIGNOFF_CORES=6 make release`.

**Release 1.0 is commit b12375e** (the repository holds no tag): from a clean
clone of it, `make signoff` gave SIGNOFF PASS (sign-off run 8), and the
sign-off run under the release bars on the same clone gave SIGNOFF PASS
(sign-off run 9, runs/018_closing_rebuild). Its clock wire on M5 to M7 was
88.00%, its large-copy rate was measured on 4 to 64 KB copies only, and its
clock-net pins were not held to 60 ps at every corner, so release 1.0 is not
signed off against those targets. It is rebuilt by checking out commit
b12375e and running `SIGNOFF_CORES=6 make signoff` there; that commit's own
default of 4 threads gives its layout. Every script of that flow is still in
the tree and used by the current flow.

Thin margins and weaknesses: the worst clock-net pin stands at 57.4 ps at SS
against 60 ps, and VDD leaves 0.69% and VSS 0.72% of the 2% drop to the top
level (doc/integration.rst, Open items and limits).

![Routed layout](doc/layout.png)

The picture is drawn by `flow/unit_picture.py` from the final DEF of run
022: placed cells coloured by unit (a gate that synthesis left unnamed takes
the unit of most of its neighbours), the 19 macros with their pin edge drawn
heavy, and the register files' pin channels hatched.

## Targets and results

Figures are those of run 022, the closing run (commit c9be435), and its
sign-off run (sign-off run 11); the others name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate, 64 to 1,024 lines | >= 1.0 line/cycle | 1.00000 | sign-off run 11, bench |
| Large-copy write rate, 64 to 1,024 lines | >= 1.0 line/cycle | 1.00000 | sign-off run 11, bench |
| 256-byte copy rate | >= N_SLOTS/32 = 0.1875 | 0.3288 | sign-off run 11, bench |
| Release latency | <= 7 cycles | 6 | sign-off run 11, bench |
| Error bit and stream stop after an error answer's handshake | <= 16 cycles, also while fault records wait | checked from cycle 16 on, no miss | sign-off run 11, bench (test=error) |
| Setup, func and shift, SS with grade | >= 0 | +13.7 ps | sign-off run 11, slack |
| Hold, func and shift, FF | >= 0 | +8.5 ps | sign-off run 11, slack |
| Data transition, capacitance, fanout | Liberty and SDC limits (90 ps data) | worst pin 82.2 ps at SS | sign-off run 11, electrical |
| Clock-net transition, every clock pin | <= 60 ps at SS, TT and FF | 57.40, 55.10, 55.40 ps | run 022, scripts/clock_transition |
| Port register clock skew | <= 43.5 ps (clk_core), 62.5 ps (clk_fe) | 17.0 ps, 1.8 ps | sign-off run 11, clocks |
| Layout rules | 0 markers | 0 | sign-off run 11, drc |
| LVS, opens and shorts | 0 | 0 | sign-off run 11, lvs and routing |
| Static IR drop per rail | <= 2% | VDD 1.31%, VSS 1.28% | sign-off run 11, ir |
| Power on the workload | none | 192.4 mW | sign-off run 11, power |
| SLVT share | <= 32% of instances | 8.70% | run 022, scripts/slvt_share |
| Clock wire above leaf buffers on M5-M7 | 100% | 100.00% of 43.6 mm | run 022, scripts/clock_layers |
| Reserved M7 tracks free | 1,547 of 1,547 | 1,547 | run 022, scripts/reserved_tracks |
| Router markers | 0 | 0 | run 022, eco and final stages |
| Scan shift on the final netlist | every chain flushes | 80 of 80 | run 022, scripts/scan_shift |
| Four-state run, no unknown control output | every bench run | 12 of 12 | run 022, scripts/xcheck |
| Keep-outs (pin channels hold repair buffers only) | 0 other cells | 0 | run 022, scripts/check_floorplan |
| Equivalence, RTL to placed to final netlist | proved | proved | run 022, make equiv and equiv-layout |
| Coverage, lines and branches | >= 90% | 99.7%, 99.2% | sign-off run 11, coverage |
| Mutants, general and control | >= 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off run 11, mutants |
| Utilization of placed cells and macros | 62% at freeze | 62.3% placed, 68.9% routed | run 022 |
| Cells (synthesized) | about 82,000 (estimate) | 111,797 | run 022 |

The sign-off command holds clock-tree pins to 90 ps and register clock pins
to 60 ps at TT only (32.5 ps in sign-off run 11), so the 60 ps limit on every
clock-net pin at every corner is measured by the project's own check, which
runs in `make signoff` and in the eco stage's gate.

The die is 296.946 x 197.910 um (core 292.626 x 193.590 um, 56,649 um2),
fixed at RTL freeze.

## Use

The project's test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command's function checks (`signoff run signoff/copy_seq.toml
--only lock,design,bench,coverage,mutants`, on 3 cores) and the four-state
check over every bench run beside the flow. The flow runs at full size on 8
threads through detailed routing and the routed timing repair (the eco
stage: setup at the slow corner, then hold at the fast corner with the slow
one timed beside it, each pass mending slow clock nets by their cause). The layout
repeats exactly at a pinned thread count, and 8 is the count of record. Once
the design is placed, the floorplan and scan check runs on it, and the early
constraint check on it runs beside the later stages (3 cores). Then come the
stage gates (the eco stage, the slow corner again in a session of its own,
and every clock-net pin and port register at SS, TT and FF) and equivalence as a chain: the placed netlist against the RTL, and the
last netlist against the placed one. It ends with one line counting passes
and failures. A step that fails counts as open when `signoff/pending` lists
it. On this machine (15 cores) a rehearsal from a clean clone of commit
c9be435 with an empty HOME took 880 s, 10 steps passed, while run 022's
layout ran beside it.

Other targets: `make sim TEST=name` runs one testbench run, `make model` runs
the protocol models (outside CI), `make synth floorplan place` run the layout
stages (then `cts`, `route`, `eco`, `final` and `views`), and `make signoff` rebuilds
everything and runs the whole sign-off (on 6 cores, about 29 GB) and the
project's own checks; `make release` does the same with the sign-off run under
its release bars, under which no sign-off item may stand open.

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
