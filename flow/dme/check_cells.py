#!/usr/bin/env python3
"""Vt shares and kit-update bans of the standard cells in a DEF."""
import argparse
import re
import sys
from collections import Counter

# not counted: physical cells and macros
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FRACTIONAL = re.compile(r"xp\d+_ASAP7_75t_")
AND_OR = re.compile(r"^(AO|AOI|OA|OAI|A2O1A1|O2A1O1)\d")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def lef_inputs(paths):
    """Number of input pins of every macro in the LEF files."""
    inputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = 0
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return inputs


def def_masters(path):
    """Master of every component of the DEF."""
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.append(line.split()[2])
    if not inside:
        sys.exit(f"check_cells: no COMPONENTS section in {path}")
    return masters


def banned(master, inputs):
    if FRACTIONAL.search(master):
        return True
    if AND_OR.match(master):
        if master not in inputs:
            sys.exit(f"check_cells: {master} is in no LEF given")
        return inputs[master] >= 5
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--max-banned", type=int, default=None)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    inputs = lef_inputs(args.lef)
    masters = [m for m in def_masters(args.def_file) if m.endswith(tuple("_ASAP7_75t_" + f for f in FLAVOURS))]
    cells = [m for m in masters if not PHYSICAL.match(m)]
    if not cells:
        sys.exit("check_cells: no standard cells found")

    flavours = Counter(FLAVOURS[m.rsplit("_", 1)[1]] for m in cells)
    bans = Counter(m for m in cells if banned(m, inputs))
    slvt_pct = 100.0 * flavours["SLVT"] / len(cells)

    lines = [f"standard cells {len(cells)} (taps, fill and decap left out)"]
    lines += [f"{name} {flavours[name]} ({100.0 * flavours[name] / len(cells):.2f}%)" for name in ("LVT", "RVT", "SLVT", "SRAM")]
    lines.append(f"cells banned by the kit update {sum(bans.values())}")
    lines += [f"  {master} {count}" for master, count in bans.most_common()]

    failures = []
    if slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.2f}% is over {args.max_slvt_pct}%")
    if args.max_banned is not None and sum(bans.values()) > args.max_banned:
        failures.append(f"{sum(bans.values())} banned cells, at most {args.max_banned} allowed")
    lines += [f"FAIL: {text}" for text in failures] or ["PASS"]

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + lines[-len(failures) or -1:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
