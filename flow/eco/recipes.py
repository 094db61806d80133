#!/usr/bin/env python3
"""Replacement of each banned AND-OR and OR-AND cell by allowed cells of the same function, as a Tcl table."""
import argparse
import itertools
import re
import sys

# Second-level cells by family: the group sizes they take, 1 for a single input.
FINALS = {
    "AO": [("AO21", [2, 1]), ("AO22", [2, 2]), ("AO211", [2, 1, 1]), ("AO31", [3, 1]),
           ("OR2", [1, 1]), ("OR3", [1, 1, 1]), ("OR4", [1, 1, 1, 1]), ("OR5", [1, 1, 1, 1, 1])],
    "OA": [("OA21", [2, 1]), ("OA22", [2, 2]), ("OA211", [2, 1, 1]), ("OA31", [3, 1]),
           ("AND2", [1, 1]), ("AND3", [1, 1, 1]), ("AND4", [1, 1, 1, 1]), ("AND5", [1, 1, 1, 1, 1])],
    "AOI": [("AOI21", [2, 1]), ("AOI22", [2, 2]), ("AOI211", [2, 1, 1]), ("AOI31", [3, 1]),
            ("NOR2", [1, 1]), ("NOR3", [1, 1, 1]), ("NOR4", [1, 1, 1, 1])],
    "OAI": [("OAI21", [2, 1]), ("OAI22", [2, 2]), ("OAI211", [2, 1, 1]), ("OAI31", [3, 1]),
            ("NAND2", [1, 1]), ("NAND3", [1, 1, 1]), ("NAND4", [1, 1, 1, 1])],
}
# First-level gates that fold one group into a single input
FOLDS = {"AO": "AND", "AOI": "AND", "OA": "OR", "OAI": "OR"}
CELL = re.compile(r"^(AOI|AO|OAI|OA)(\d+)(x\d+(?:p\d+)?|xp\d+)_ASAP7_75t_(\w+)$")


def lef_cells(paths):
    """{macro: (width, [signal pins])}"""
    cells = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = [0.0, []]
            elif macro and words[0] == "SIZE":
                cells[macro][0] = float(words[1])
            elif macro and words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
                cells[macro][1].append(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return cells


def group_pins(sizes, pins):
    """Input pins of an AND-OR cell by group: A1 A2 | B | C1 C2 ... A single input is B or B1, as the cell has it."""
    groups = []
    for index, size in enumerate(sizes):
        letter = chr(ord("A") + index)
        if size == 1 and letter in pins:
            groups.append([letter])
        else:
            groups.append([f"{letter}{bit}" for bit in range(1, size + 1)])
    return groups


def drive(name):
    match = re.search(r"x(\d+)(?:p(\d+))?_ASAP7", name)
    return float(f"{match[1]}.{match[2] or 0}") if match else 0.0


def pick(base, vt, cells, banned, least=1.0):
    """The weakest allowed drive of a cell that is at least the given one, else the strongest."""
    names = [name for name in cells if re.fullmatch(rf"{base}(x\d+(p\d+)?)_ASAP7_75t_{vt}", name) and name not in banned]
    if not names:
        return None
    strong_enough = sorted((name for name in names if drive(name) >= least), key=drive)
    return strong_enough[0] if strong_enough else max(names, key=drive)


def stronger(master, cells, banned):
    """A cell banned for its drive alone, as a stronger one with the same pins."""
    match = re.fullmatch(r"(\w+?)(x\d+(?:p\d+)?|xp\d+)_ASAP7_75t_(\w+)", master)
    found = match and pick(match[1], match[3], cells, banned)
    if not found or sorted(cells[found][1]) != sorted(cells[master][1]):
        return None, f"{master}: no allowed cell of the same function"
    return (found, {pin: pin for pin in cells[master][1]}, []), None


def recipe(master, cells, banned):
    match = CELL.match(master)
    if not match:
        return stronger(master, cells, banned)
    family, digits, _, vt = match.groups()
    sizes = [int(digit) for digit in digits]
    groups = group_pins(sizes, cells[master][1])
    width = cells[master][0]
    if sorted(sum(groups, []) + ["Y"]) != sorted(cells[master][1]):
        return None, f"{master}: pins {cells[master][1]} are not those of groups {digits}"

    best = None
    for base, pattern in FINALS[family]:
        final = pick(base, vt, cells, banned, drive(master))
        if not final:
            continue
        wide = [size for size in pattern if size > 1]
        for kept in itertools.permutations(range(len(sizes)), len(wide)):
            if [sizes[index] for index in kept] != wide:
                continue
            folded = [index for index in range(len(sizes)) if index not in kept]
            if len(folded) != pattern.count(1):
                continue
            folds = [(index, pick(f"{FOLDS[family]}{sizes[index]}", vt, cells, banned)) for index in folded if sizes[index] > 1]
            if any(fold is None for _, fold in folds):
                continue
            area = cells[final][0] + sum(cells[fold][0] for _, fold in folds)
            # A second-level cell that fits the old one's place keeps it there.
            key = (cells[final][0] > width, len(folds), area)
            if best is None or key < best[0]:
                best = (key, final, pattern, kept, folded, folds)
    if best is None:
        return None, f"{master}: no allowed cells replace it"

    _, final, pattern, kept, folded, folds = best
    final_groups = group_pins(pattern, cells[final][1])
    parts = []
    literals = []
    for number, (index, fold) in enumerate(folds):
        net = f"n{number}"
        pins = dict(zip(["A", "B", "C", "D", "E"], groups[index]))
        parts.append((fold, {**pins, "Y": net}))
    fold_nets = {index: f"n{number}" for number, (index, _) in enumerate(folds)}
    for index in folded:
        literals.append(fold_nets.get(index, groups[index][0]))
    connections = {"Y": "Y"}
    wide_slots = [slot for slot in final_groups if len(slot) > 1]
    single_slots = [slot[0] for slot in final_groups if len(slot) == 1]
    for slot, index in zip(wide_slots, kept):
        connections.update(zip(slot, groups[index]))
    connections.update(zip(single_slots, literals))
    if sorted(connections) != sorted(cells[final][1]):
        return None, f"{master}: {final} has pins {cells[final][1]}, not {sorted(connections)}"
    for fold, pins in parts:
        if sorted(pins) != sorted(cells[fold][1]):
            return None, f"{master}: {fold} has pins {cells[fold][1]}, not {sorted(pins)}"
    return (final, connections, parts), None


def tcl_pairs(mapping):
    return " ".join(f"{pin} {source}" for pin, source in mapping.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = lef_cells(args.lef)
    banned = {line.strip() for line in open(args.banned) if line.strip()}
    lines = ["# master {final cell} {its pins: source} {{first-level cell} {its pins: source}} ...",
             "# A source is a pin of the replaced cell, or a new net n0, n1 ...", "set replacements {"]
    problems = []
    count = 0
    for master in sorted(banned):
        if master not in cells:
            continue
        found, problem = recipe(master, cells, banned)
        if problem:
            problems.append(problem)
            continue
        final, connections, parts = found
        first = " ".join(f"{{{fold} {{{tcl_pairs(pins)}}}}}" for fold, pins in parts)
        lines.append(f"  {master} {{{final} {{{tcl_pairs(connections)}}} {{{first}}}}}")
        count += 1
    lines.append("}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"recipes: {count} of {len(banned)} banned cells can be replaced")
    if problems:
        print(f"recipes: {len(problems)} banned cells have no replacement, such as {problems[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
