#!/usr/bin/env python3
"""Each rail's static drop in a sign-off report (check ir, items drop/VDD and drop/VSS) against the
block's aim, and the share of the limit that it leaves the chip's grid. Fails on a drop above the aim,
and on a report without both rails. With --raise RAIL=PCT and --write, writes a copy of the report with
that rail's drop replaced, for the self-test."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([0-9.]+) % ")


def drop_items(report):
    check = report.get("checks", {}).get("ir")
    if check is None:
        sys.exit("ir share: the report has no ir check")
    items = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if item.get("name") == f"drop/{rail}":
                items[rail] = item
    missing = [rail for rail in RAILS if rail not in items]
    if missing:
        sys.exit(f"ir share: the ir check gives no drop for {', '.join(missing)}")
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--aim", type=float, help="the block's aim, % of the supply")
    parser.add_argument("--limit", type=float, help="the specification's limit, % of the supply")
    parser.add_argument("--report-file", "--report", dest="out")
    parser.add_argument("--raise", dest="raised")
    parser.add_argument("--write")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    items = drop_items(report)

    if args.raised:
        rail, value = args.raised.split("=")
        items[rail]["text"] = DROP.sub(f"{float(value):.4f} % ", items[rail]["text"], count=1)
        with open(args.write, "w") as handle:
            json.dump(report, handle)
        print(f"ir share: {args.write} has {rail} at {value}%")
        return

    lines = [f"Static IR drop of {report.get('name', '?')} ({args.report}), verdict {report.get('verdict', '?')}",
             f"{'rail':6} {'drop %':>8} {'aim %':>7} {'chip share %':>13}  sign-off item"]
    failed = []
    for rail in RAILS:
        text = items[rail]["text"]
        match = DROP.match(text)
        if not match:
            sys.exit(f"ir share: unread drop for {rail}: {text}")
        drop = float(match.group(1))
        lines.append(f"{rail:6} {drop:8.3f} {args.aim:7.2f} {args.limit - drop:13.3f}  {text}")
        if drop > args.aim:
            failed.append(f"{rail} drops {drop:.3f}%, above the aim of {args.aim:.2f}%")
    lines.append("FAIL: " + "; ".join(failed) if failed else "PASS: every rail within the aim")
    output = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    print(output, end="")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
