#!/usr/bin/env python3
"""Check that every unit instance of a proof scope is wired exactly as in the top."""

import re
import sys

INSTANCE = re.compile(r"^  (dme_\w+\s*(?:#\(.*?\)\s*)?u_\w+\s*\(.*?\n  \);)", re.S | re.M)


def instances(path):
    text = open(path).read()
    return {re.search(r"\bu_\w+", block)[0]: " ".join(block.split()) for block in INSTANCE.findall(text)}


def main():
    scope, top = instances(sys.argv[1]), instances(sys.argv[2])
    if not scope:
        sys.exit(f"wiring.py: no unit instances in {sys.argv[1]}")
    for name, block in sorted(scope.items()):
        if top.get(name) != block:
            sys.exit(f"wiring.py: {name} in {sys.argv[1]} is not wired as in {sys.argv[2]}")
    print(f"{sys.argv[1]}: {', '.join(sorted(scope))} wired as in {sys.argv[2]}")


if __name__ == "__main__":
    main()
