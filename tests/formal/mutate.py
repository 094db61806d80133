#!/usr/bin/env python3
"""Write a copy of one RTL file with one mutant in it, and check the edit."""

import argparse
import difflib
import pathlib
import sys

# name: (file, [(line, old text, new text)]), lines of the released RTL
# A stuck-at bit of a register changes the value that every reader sees, as in the
# sign-off's mutants, so the edit is made wherever the register is read.
MUTANTS = {
    "fetch_row7_stuck1": ("rtl/dme_rec.sv", [
        (368, "(next_row != fetch_row)", "(next_row != (fetch_row | 10'h080))"),
    ]),
    "core_width_reset_bit7": ("rtl/dme_regs.sv", [
        (697, "core_width <= 8'd240;", "core_width <= 8'd112;"),
    ]),
    "fetch_col0_stuck1": ("rtl/dme_rec.sv", [
        (275, "(fetch_col >= {write_word, 2'b11})", "((fetch_col | 10'h001) >= {write_word, 2'b11})"),
        (368, "(next_col != fetch_col)", "(next_col != (fetch_col | 10'h001))"),
    ]),
    "core_width_take_bit7": ("rtl/dme_regs.sv", [
        (718, "core_width <= size_width;", "core_width <= size_width ^ 8'h80;"),
    ]),
}


def moved(released, lines):
    """{released line: line}, for the lines that a patch left as they were."""
    matcher = difflib.SequenceMatcher(None, released, lines, autojunk=False)
    return {first + index + 1: second + index + 1
            for first, second, size in matcher.get_matching_blocks() for index in range(size)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    parser.add_argument("--root", default=".")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to mutate, the released rtl/ or a patched copy")
    args = parser.parse_args()

    file, edits = MUTANTS[args.mutant]
    source = pathlib.Path(args.rtl) / pathlib.Path(file).name
    if not (pathlib.Path(args.root) / source).is_file():
        sys.exit(f"mutate.py: no {source}")
    released = (pathlib.Path(args.root) / file).read_text().split("\n")
    lines = (pathlib.Path(args.root) / source).read_text().split("\n")

    # A patched copy keeps the mutant on the released line, wherever the patch moved it.
    places = moved(released, lines)
    edits = [(places.get(line), line, old, new) for line, old, new in edits]
    changed = list(lines)
    for line, first, old, new in edits:
        if line is None:
            sys.exit(f"mutate.py: {file}:{first} is changed in {source}")
        hits = [number for number, text in enumerate(lines, 1) if old in text]
        if hits != [line] or lines[line - 1].count(old) != 1:
            sys.exit(f"mutate.py: expected '{old}' once, at {source}:{line}, found it at lines {hits}")
        changed[line - 1] = changed[line - 1].replace(old, new)

    diff = [text for text in difflib.unified_diff(lines, changed, lineterm="", n=0) if text[:1] in "+-" and text[:3] not in ("+++", "---")]
    wanted = [f"-{lines[line - 1]}" for line, *_ in edits] + [f"+{changed[line - 1]}" for line, *_ in edits]
    if sorted(diff) != sorted(wanted):
        sys.exit(f"mutate.py: the edit of {source} changed other lines than {[line for line, *_ in edits]}")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(changed))
    for line, first, _, _ in edits:
        where = "" if source == pathlib.Path(file) else f" ({file}:{first} in the release)"
        print(f"{args.mutant}: {source}:{line}: {changed[line - 1].strip()}{where}")

if __name__ == "__main__":
    main()
