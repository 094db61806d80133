#!/usr/bin/env python3
"""Kit update for ASAP7: banned cells made dont_use, M1 to M7 wire capacitance scaled."""
import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FRACTIONAL = re.compile(r"xp(2|25|33|5|67|75)_ASAP7_75t_")
AND_OR = re.compile(r"^(AOI?\d|OAI?\d|A2O1A1|O2A1O1)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
DONT_USE = re.compile(r"^\s*dont_use\s*:\s*true\b")
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
LAYER_RC = re.compile(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc .*-capacitance )(\S+)(.*)$")


def is_banned(name, inputs):
    if PHYSICAL.match(name):
        return False
    if FRACTIONAL.search(name):
        return True
    return bool(AND_OR.match(name)) and inputs >= 5


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        return source.read()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=3) as target:
            target.write(text)
    else:
        path.write_text(text)


def liberty_cells(lines):
    """{cell: (first line, input count, dont_use already)} of a Liberty file."""
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    for number, line in enumerate(lines):
        if depth == 1 and (match := CELL.match(line)):
            cell, cell_depth = match[1], depth + 1
            cells[cell] = [number, 0, False]
        elif cell and depth == cell_depth and (match := PIN.match(line)):
            pin, pin_depth = match[1], depth + 1
        elif cell and depth == cell_depth and DONT_USE.match(line):
            cells[cell][2] = True
        elif pin and depth == pin_depth and (match := DIRECTION.match(line)) and match[1] == "input":
            cells[cell][1] += 1
        depth += line.count("{") - line.count("}")
        if pin and depth < pin_depth:
            pin = None
        if cell and depth < cell_depth:
            cell = None
    return {name: tuple(fields) for name, fields in cells.items()}


def update_liberty(pair):
    source, target = pair
    lines = read_text(source).splitlines(keepends=True)
    cells = liberty_cells(lines)
    banned = sorted(name for name, (_, inputs, _) in cells.items() if is_banned(name, inputs))
    marked = {cells[name][0] for name in banned if not cells[name][2]}
    out = []
    for number, line in enumerate(lines):
        out.append(line)
        if number in marked:
            indent = re.match(r"\s*", line)[0]
            out.append(f"{indent}  dont_use : true ;\n")
    write_text(target, "".join(out))
    return source.name, banned


def scale_rules(text, factor, layers):
    """Coupling and fringe columns of the wire tables of the given layers; resistance untouched."""
    out = []
    scaled = False
    for line in text.splitlines(keepends=True):
        if match := RULES_SECTION.match(line):
            scaled = int(match[1]) in layers and match[2] != "RESOVER"
        words = line.split()
        if scaled and len(words) == 4 and all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word) for word in words):
            values = [float(word) for word in words]
            words[1] = f"{values[1] * factor:.6g}"
            words[2] = f"{values[2] * factor:.6g}"
            line = " ".join(words) + "\n"
        out.append(line)
    return "".join(out)


def scale_set_rc(text, factor, layers):
    out = []
    for line in text.splitlines(keepends=True):
        if (match := LAYER_RC.match(line.rstrip("\n"))) and int(match[2]) in layers:
            line = f"{match[1]}{float(match[3]) * factor:.6g}{match[4]}\n"
        elif match := WIRE_RC.match(line.rstrip("\n")):
            line = f"{match[1]}{float(match[2]) * factor:.6g}{match[3]}\n"
        out.append(line)
    return "".join(out)


def layer_range(text):
    low, high = re.fullmatch(r"M(\d+)-M(\d+)", text).groups()
    return set(range(int(low), int(high) + 1))


def build(args):
    kit, copy = Path(args.kit), Path(args.out)
    layers = layer_range(args.layers)
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)

    # Everything the update leaves alone is linked back to the installed kit
    for entry in kit.iterdir():
        if entry.name not in ("lib", "rcx_patterns.rules", "setRC.tcl"):
            os.symlink(entry.resolve(), copy / entry.name)

    libraries = sorted(path for path in (kit / "lib" / "NLDM").iterdir() if re.search(r"\.lib(\.gz)?$", path.name))
    (copy / "lib" / "NLDM").mkdir(parents=True)
    pairs = [(path, copy / "lib" / "NLDM" / path.name) for path in libraries]
    with ProcessPoolExecutor(args.jobs) as pool:
        results = list(pool.map(update_liberty, pairs))

    (copy / "rcx_patterns.rules").write_text(scale_rules((kit / "rcx_patterns.rules").read_text(), args.scale, layers))
    (copy / "setRC.tcl").write_text(scale_set_rc((kit / "setRC.tcl").read_text(), args.scale, layers))

    banned = sorted({name for _, names in results for name in names})
    (copy / "banned_cells.txt").write_text("".join(f"{name}\n" for name in banned))
    summary = [f"kit update of {kit}", f"wire capacitance of {args.layers} times {args.scale}",
               f"{len(banned)} banned cells over {len(libraries)} Liberty files"]
    summary += [f"  {name}: {len(names)} marked dont_use" for name, names in results]
    (copy / "kit_update.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:3]))


def rules_values(text, layers):
    """Wire-table numbers of the rules, by line, split into those of the scaled layers and the rest."""
    scaled, other = [], []
    inside = False
    for line in text.splitlines():
        if match := RULES_SECTION.match(line):
            inside = int(match[1]) in layers and match[2] != "RESOVER"
        words = line.split()
        if len(words) == 4 and all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word) for word in words):
            (scaled if inside else other).append([float(word) for word in words])
    return scaled, other


def close(value, expected):
    return abs(value - expected) <= 1e-5 * max(abs(expected), 1e-12)


def check(args):
    """The copy against the installed kit: every failure is printed, and the exit code is 1 if any."""
    kit, copy = Path(args.kit), Path(args.out)
    layers = layer_range(args.layers)
    failures = []
    libraries = sorted(path for path in (kit / "lib" / "NLDM").iterdir() if re.search(r"\.lib(\.gz)?$", path.name))
    if not libraries:
        failures.append(f"no Liberty files in {kit}/lib/NLDM")
    banned_total = 0
    example = None
    for path in libraries:
        copied = copy / "lib" / "NLDM" / path.name
        if not copied.is_file():
            failures.append(f"{copied} is missing")
            continue
        original = liberty_cells(read_text(path).splitlines())
        updated = liberty_cells(read_text(copied).splitlines())
        if original.keys() != updated.keys():
            failures.append(f"{path.name}: the copy has other cells than the kit")
        for name, (_, inputs, _) in original.items():
            marked = updated.get(name, (0, 0, False))[2]
            if is_banned(name, inputs):
                banned_total += 1
                if name.startswith("AO32x1_") and not example:
                    example = (path.name, name)
                if not marked:
                    failures.append(f"{path.name}: banned {name} is not dont_use")
            elif marked and not original[name][2]:
                failures.append(f"{path.name}: allowed {name} was made dont_use")

    was_scaled, was_other = rules_values((kit / "rcx_patterns.rules").read_text(), layers)
    now_scaled, now_other = rules_values((copy / "rcx_patterns.rules").read_text(), layers)
    if len(was_scaled) != len(now_scaled) or not was_scaled or was_other != now_other:
        failures.append("rcx_patterns.rules: tables differ in shape, or layers outside the update changed")
    else:
        wrong = sum(not (close(now[1], was[1] * args.scale) and close(now[2], was[2] * args.scale)
                         and now[0] == was[0] and now[3] == was[3]) for was, now in zip(was_scaled, now_scaled))
        if wrong:
            failures.append(f"rcx_patterns.rules: {wrong} rows of {args.layers} are not the kit's capacitance times {args.scale}")

    was_rc = {line.split()[2] if "-layer" in line else line.split()[1]: line for line in (kit / "setRC.tcl").read_text().splitlines()
              if "-capacitance" in line}
    now_rc = {line.split()[2] if "-layer" in line else line.split()[1]: line for line in (copy / "setRC.tcl").read_text().splitlines()
              if "-capacitance" in line}
    for key, line in was_rc.items():
        expected = float(re.search(r"-capacitance (\S+)", line)[1])
        if key.startswith("M") and int(key[1:]) in layers or key.startswith("-"):
            expected *= args.scale
        found = re.search(r"-capacitance (\S+)", now_rc.get(key, ""))
        if not found or not close(float(found[1]), expected):
            failures.append(f"setRC.tcl: {key} capacitance is {found[1] if found else 'missing'}, not {expected:.6g}")

    print(f"kit update check: {banned_total} banned cells over {len(libraries)} Liberty files, "
          f"{len(was_scaled)} capacitance rows of {args.layers}")
    if example and not failures:
        lines = read_text(copy / "lib" / "NLDM" / example[0]).splitlines()
        first = liberty_cells(lines)[example[1]][0]
        print(f"  {example[0]}: " + " ".join(line.strip() for line in lines[first:first + 2]))
        print(f"  setRC.tcl M2: {was_rc['M2'].split()[-1]} in the kit, {now_rc['M2'].split()[-1]} in the copy")
        print(f"  rcx_patterns.rules, first M1 row: {' '.join(map(str, was_scaled[0]))} in the kit, "
              f"{' '.join(map(str, now_scaled[0]))} in the copy")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="folder of the run-time copy")
    parser.add_argument("--scale", type=float, default=1.10)
    parser.add_argument("--layers", default="M1-M7")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true", help="compare an existing copy with the kit")
    args = parser.parse_args()
    if args.check:
        return check(args)
    build(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
