#!/usr/bin/env python3
# =============================================================================
# equiv_job.py
# Reference, netlist copy and job file for eqcheck
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Findings that put an x into the reference. The job keeps golden_x: free,
# so the proof fails unless each such x is masked in the RTL, and they are
# only listed here.
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")

EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--golden-netlist")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

# Removed output ports become plain wires, so that the cells that drove them
# stay. Instances without a single connection (taps, fillers, decaps) carry no
# logic and have no Liberty view, so they are left out.
def copy_netlist(source, target, top, removed_ports):
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\(")
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+?)\s*;\s*$")
    in_header = False
    header_text = []
    dropped = 0
    found = set()
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if header.match(line):
                in_header = True
            if in_header:
                header_text.append(line)
                if ");" in line:
                    in_header = False
                    text = "".join(header_text)
                    opening = text.index("(")
                    names = [name.strip() for name in text[opening + 1:text.rindex(")")].split(",")]
                    kept = [name for name in names if name not in removed_ports]
                    copy.write(text[:opening + 1] + ",\n    ".join(kept) + ");\n")
                continue
            match = declaration.match(line)
            if match and match.group(3) in removed_ports:
                found.add(match.group(3))
                copy.write(f"{match.group(1)}wire{match.group(2)}{match.group(3)};\n")
                continue
            if EMPTY_INSTANCE.match(line):
                dropped += 1
                continue
            copy.write(line)
    missing = set(removed_ports) - found
    if missing:
        sys.exit(f"equiv: the netlist has no output {', '.join(sorted(missing))}")
    print(f"equiv: netlist copied, {dropped} unconnected instances left out, "
          f"ports removed: {' '.join(removed_ports) or 'none'}")


# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

def write_reference(work, arguments, inputs):
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for library in inputs["lib"]:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += inputs["rtl"]
    with open(work / "ref.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"equiv: the reference was not written (exit {result.returncode}), see {work / 'ref.log'}")
    kinds = {}
    for line in (work / "in/ref.findings").read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        sys.exit(f"equiv: the reference stopped: {kinds['stop'][0]}")
    x_places = [f"{kind} {place}" for kind in X_FINDINGS for place in kinds.get(kind, [])]
    for place in x_places:
        print(f"equiv: x in the RTL: {place}")


# -----------------------------------------------------------------------------
# Job file
# -----------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(work, arguments, libraries, with_hints):
    constants = ", ".join(f"{name}: {value}" for name, _, value in
                          (item.partition("=") for item in arguments.constant))
    if arguments.golden_netlist:
        # Two netlists of the layout. The clock-tree stage copies the write
        # table's clock gates, whose latches may power up apart, so the
        # designs are alike only once the clock has ticked (mode settled).
        lines = [
            "input_paths: ['in/golden.v', 'in/netlist.v']",
            f"verilog_design1_top: '{arguments.top}'",
            f"verilog_design2_top: '{arguments.top}'",
            f"liberty_files: {quoted(libraries)}",
            "mode: settled",
            f"clock: {quoted(arguments.clock)}",
        ]
    else:
        lines = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/netlist.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: '{arguments.top}'",
            f"verilog_design2_top: '{arguments.top}'",
            f"liberty_files: {quoted(libraries)}",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
            f"clock: {quoted(arguments.clock)}",
        ]
    # Every clock is listed and the clocks are asynchronous, so the pulse
    # and crossing guards are off. Glitches and crossings are left to the
    # crossing check of sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if with_hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


# A wrong netlist can end as exit 2 (no answer) as well as exit 1, so only
# exit 0 passes. Two copies of the placed netlist with one cell changed, an
# OAI22 made AOI22 (_201746_, before u_fault_skid.skid_data[20] of u_axi_if)
# and the output buffer of mmu_flt_data[20] made an inverter, each ended with
# exit 2 after about 12 minutes, where the true netlist passed in 6. Against
# the placed netlist, a clock-tree netlist with one copied write-table gate
# given another entry's enable ended with exit 2 after 117 s, where the true
# one passed in 11.
def main():
    arguments = parse_arguments()

    # The checker refuses a path through a symbolic link and inputs in its
    # working folder, so everything is resolved and copied one folder below.
    work = Path(os.path.realpath(arguments.work))
    inputs_dir = work / "in"
    if inputs_dir.exists():
        shutil.rmtree(inputs_dir)
    inputs_dir.mkdir(parents=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "ref.log"):
        (work / name).unlink(missing_ok=True)

    netlist = Path(os.path.realpath(arguments.netlist))
    if not netlist.is_file():
        sys.exit(f"equiv: no netlist at {arguments.netlist}")
    copy_netlist(netlist, inputs_dir / "netlist.v", arguments.top, arguments.remove_port)

    inputs = {
        "lib": [os.path.realpath(path) for path in arguments.lib],
        "rtl": [os.path.realpath(path) for path in arguments.rtl],
    }
    if arguments.golden_netlist:
        golden = Path(os.path.realpath(arguments.golden_netlist))
        if not golden.is_file():
            sys.exit(f"equiv: no netlist at {arguments.golden_netlist}")
        copy_netlist(golden, inputs_dir / "golden.v", arguments.top, arguments.remove_port)
        write_job(work, arguments, inputs["lib"], False)
        print(f"equiv: job written to {work / 'job.yaml'}")
        return
    if not inputs["rtl"]:
        sys.exit("equiv: give the RTL or a golden netlist")
    write_reference(work, arguments, inputs)

    # The stages only guide the search, so a missing folder costs time and
    # not soundness. Hard links keep the copy cheap.
    with_hints = bool(arguments.stages) and Path(arguments.stages).is_dir()
    if with_hints:
        try:
            shutil.copytree(os.path.realpath(arguments.stages), inputs_dir / "stages", copy_function=os.link)
        except OSError:
            shutil.rmtree(inputs_dir / "stages", ignore_errors=True)
            shutil.copytree(os.path.realpath(arguments.stages), inputs_dir / "stages")
    else:
        print("equiv: no synthesis stages, the search runs without hints")

    write_job(work, arguments, inputs["lib"], with_hints)
    print(f"equiv: job written to {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
