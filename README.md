# copy_seq

`copy_seq` is the sequencer and data mover of one GPU copy engine. It takes
copy descriptors for 8 streams over a 128-bit command link, runs up to
N_SLOTS copies at once (6), moves 64-byte lines over a 512-bit AXI4 port,
fences copies with 64-bit semaphores, replays writes that fault in the MMU,
and returns completion records to the host front end. It is closed flat on
ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with the automotive end-of-life grade,
with 19 SRAM macros.

**Status: not signed off.** The RTL, testbench, constraints and flow through
placement are in place; the clock tree, routing and the full sign-off run are
open. The table below gives each target against its measured figure and the
run that gave it.

![Placed layout](doc/layout.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Large-copy read rate | >= 1.0 line/cycle | 1.00 | test=workload, bench at N_SLOTS 6 |
| Large-copy write rate | >= 1.0 line/cycle | 1.00 | test=workload |
| 256-byte copy rate | >= N_SLOTS/32 = 0.19 | 0.333 | test=workload |
| Release latency | <= 7 cycles | 6 | test=release |
| Setup, func, SS with grade | >= 0 | +24.6 ps at placement | flow run E |
| Hold | >= 0 | open | |
| SLVT share | <= 32% | 8.8% at placement | flow run E |
| Transition | 90 ps data, 60 ps clock | open | |
| Clock wire above leaf buffers on M5-M7 | all | open | |
| Static IR drop per rail | <= 2% | open | |

## Use

The project's test command, which CI runs from a clean checkout:

    make test

It runs the sign-off command's function checks (`signoff run signoff/copy_seq.toml
--only lock,design,bench`), the four-state check, the flow at full size, the
flow stage gate, the floorplan and scan check, the early constraint check on
the placed design, and equivalence of the last netlist with the RTL, and ends
with one line counting passes and failures.

Other targets: `make sim TEST=name` runs one testbench run, `make model` runs
the protocol models (outside CI), `make synth floorplan place` run the layout
stages, and `make signoff` rebuilds everything and runs the whole sign-off.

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
