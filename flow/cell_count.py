#!/usr/bin/env python3
# =============================================================================
# cell_count.py
# Cell count of a netlist by unit
# =============================================================================

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def totals(modules, name, memo):
    if name not in modules:
        return 1
    if name not in memo:
        memo[name] = sum(totals(modules, cell, memo) for cell, _ in modules[name])
    return memo[name]


def main():
    netlist, top, depth = sys.argv[1], sys.argv[2], int(sys.argv[3])
    modules = read_modules(netlist)
    memo = {}
    rows = []

    def walk(module, path, level):
        for cell, instance in modules[module]:
            if cell in modules:
                rows.append((level, f"{path}{instance}", cell.split("$")[0], totals(modules, cell, memo)))
                if level < depth:
                    walk(cell, f"{path}{instance}.", level + 1)

    walk(top, "", 1)

    # Generated copies of a unit are summed under one line.
    grouped = {}
    for level, path, cell, count in rows:
        key = (re.sub(r"\[\d+\]", "[*]", path), cell)
        entry = grouped.setdefault(key, [level, 0, 0])
        entry[1] += 1
        entry[2] += count
    print(f"{'unit':<48} {'module':<20} {'copies':>6} {'cells':>8}")
    for (path, cell), (level, copies, count) in grouped.items():
        print(f"{'  ' * (level - 1) + path:<48} {cell:<20} {copies:>6} {count:>8}")
    print(f"{'total':<48} {top:<20} {1:>6} {totals(modules, top, memo):>8}")


if __name__ == "__main__":
    main()
