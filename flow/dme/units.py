#!/usr/bin/env python3
"""Cells by unit from the hierarchical netlist, and the list of synchronizer instances."""
import argparse
import re
import sys

UNITS = ["dme_wcache", "dme_cwin", "dme_cand", "dme_sad", "dme_rec", "dme_pan",
         "dme_depth", "dme_regs", "dme_ctrl"]
WRAPPERS = ["dme_sram_256x128", "dme_sram_256x64", "dme_clock_gate", "dme_sync", "dme_reset_sync"]
SYNCHRONIZERS = ["dme_sync", "dme_reset_sync"]


def base_name(module):
    """Module name without the suffixes that synthesis gives copies and parameter sets."""
    return re.split(r"\$|__", module)[0]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_modules(netlist):
    """{module: [(type, instance)]} from a structural netlist."""
    modules = {}
    current = None
    statement = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                current = re.match(r"module\s+(\\?\S+?)\s*\(", line).group(1).lstrip("\\")
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                found = statement.match(line)
                if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                    modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dme")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--syncs", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"units: no module {args.top} in {args.netlist}")

    rows = {}
    syncs = []
    found_units = set()

    def walk(module, path, unit):
        for cell, instance in modules[module]:
            name = f"{path}.{instance}" if path else instance
            if cell in modules:
                base = base_name(cell)
                inner = unit
                if base in UNITS:
                    inner = base
                    found_units.add(base)
                elif base in WRAPPERS:
                    inner = "wrappers"
                if base in SYNCHRONIZERS:
                    syncs.append(name)
                walk(cell, name, inner)
                continue
            if cell not in sizes:
                sys.exit(f"units: no LEF size for {cell} ({name})")
            row = rows.setdefault(unit, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
            if cell.startswith("fakeram"):
                row["macros"] += 1
                row["macro_area"] += sizes[cell]
            else:
                row["cells"] += 1
                row["area"] += sizes[cell]
                if re.match(r"(DFF|SDF)", cell):
                    row["flops"] += 1

    walk(args.top, "", "top level")
    missing = [unit for unit in UNITS if unit not in found_units]
    if missing:
        sys.exit(f"units: modules not found in the netlist: {' '.join(missing)}")

    order = UNITS + ["wrappers", "top level"]
    total = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0}
    with open(args.table, "w") as table:
        table.write(f"{'unit':<12} {'cells':>8} {'flops':>8} {'area um2':>10} {'share':>7} {'macros':>7}\n")
        all_cells = sum(row["cells"] for row in rows.values())
        for unit in order:
            row = rows.get(unit, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
            for key in total:
                total[key] += row[key]
            share = 100.0 * row["cells"] / all_cells if all_cells else 0.0
            table.write(f"{unit:<12} {row['cells']:>8} {row['flops']:>8} {row['area']:>10.1f} {share:>6.1f}% "
                        f"{row['macros']:>7}\n")
        table.write(f"{'total':<12} {total['cells']:>8} {total['flops']:>8} {total['area']:>10.1f} {100.0:>6.1f}% "
                    f"{total['macros']:>7}\n")
        table.write(f"macro area {total['macro_area']:.1f} um2; counts from the synthesis that keeps every module, areas from the LEF sizes before the scan swap\n")
    with open(args.syncs, "w") as listing:
        for name in syncs:
            listing.write(name + "\n")


if __name__ == "__main__":
    main()
