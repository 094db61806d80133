#!/usr/bin/env python3
"""Compares two LEF abstracts of the same block: size, class, every pin with its shapes, and the blockages on routing layers."""
import argparse
import re
import sys

ROUTING = re.compile(r"^M\d+$")


def read_abstract(path, name):
    """Header statements, pins (name: text) and blockage rectangles by layer of one macro."""
    header = {}
    pins = {}
    blockages = {}
    inside = False
    pin = None
    obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if pin is not None:
            if words[:2] == ["END", pin]:
                pin = None
            else:
                pins[pin].append(" ".join(words))
        elif obs:
            if words[0] == "END":
                obs = False
            elif words[0] == "LAYER":
                layer = words[1]
                blockages.setdefault(layer, [])
            elif words[0] == "RECT":
                blockages[layer].append(" ".join(words[1:]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            obs = True
        else:
            header[words[0]] = " ".join(words[1:])
    if not inside:
        sys.exit(f"compare_lef: no MACRO {name} in {path}")
    if not pins:
        sys.exit(f"compare_lef: MACRO {name} in {path} has no pins")
    return header, pins, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="dme")
    parser.add_argument("--report", required=True)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_abstract(args.reference, args.macro)
    candidate = read_abstract(args.candidate, args.macro)
    failures = []
    notes = []

    for key in sorted(set(reference[0]) | set(candidate[0])):
        if reference[0].get(key) != candidate[0].get(key):
            failures.append(f"{key}: {reference[0].get(key)} against {candidate[0].get(key)}")

    for pin in sorted(set(reference[1]) - set(candidate[1])):
        failures.append(f"pin {pin} is missing")
    for pin in sorted(set(candidate[1]) - set(reference[1])):
        failures.append(f"pin {pin} is new")
    for pin in sorted(set(reference[1]) & set(candidate[1])):
        if reference[1][pin] != candidate[1][pin]:
            failures.append(f"pin {pin} differs: {' / '.join(reference[1][pin])} against {' / '.join(candidate[1][pin])}")

    for layer in sorted(set(reference[2]) | set(candidate[2])):
        same = sorted(reference[2].get(layer, [])) == sorted(candidate[2].get(layer, []))
        if same:
            continue
        if ROUTING.match(layer):
            failures.append(f"blockages on {layer} differ")
        else:
            notes.append(f"blockages on the implant layer {layer} differ (not seen by routing)")

    lines = [f"{args.candidate} against {args.reference}",
             f"pins {len(reference[1])} and {len(candidate[1])}, header {reference[0].get('SIZE')} and {candidate[0].get('SIZE')}"]
    lines += [f"note: {text}" for text in notes]
    lines += [f"FAIL: {text}" for text in failures] or ["PASS: same size, class, pins and routing blockages"]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[-min(len(lines) - 2, 10):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
