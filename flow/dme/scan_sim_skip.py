#!/usr/bin/env python3
"""A bad copy of the placed netlist for the scan shift self-test: the last flop of one chain takes
its scan input from ahead of the stage before it, so the chain loses a stage."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("report")
parser.add_argument("target")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

# Last flop of the chain
with open(args.report) as report:
    header = report.readline().split()
    rows = [dict(zip(header, line.split())) for line in report if line.strip()]
row = next((row for row in rows if int(row["chain"]) == args.chain), None)
if row is None:
    raise SystemExit(f"scan_sim_skip: chain {args.chain} is not in {args.report}")
last = "\\" + row["last"].replace("\\", "")

# Instances and the nets their outputs drive
text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
drivers = {}
for found in instance.finditer(text):
    master, name, body = found.groups()
    pins = {key: net.strip() for key, net in pin.findall(body)}
    instances[name] = (master, pins, found)
    for output in ("QN", "Y"):
        if output in pins:
            drivers[pins[output]] = name
if last not in instances:
    raise SystemExit(f"scan_sim_skip: no instance {last}")

# Back from the last flop, through buffers and inverters, to the stage before it
net = instances[last][1]["SI"]
while True:
    if net not in drivers:
        raise SystemExit(f"scan_sim_skip: nothing drives {net}")
    master, pins, _ = instances[drivers[net]]
    if master.startswith("SDFH"):
        break
    if not master.startswith(("BUF", "INV")):
        raise SystemExit(f"scan_sim_skip: {drivers[net]} ({master}) on the chain")
    net = pins["A"]
previous = drivers[net]
bypass = instances[previous][1]["SI"]

_, _, found = instances[last]
body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({bypass})", found.group(0))
with open(args.target, "w") as out:
    out.write(text[:found.start()] + body + text[found.end():])
print(f"scan_sim_skip: chain {args.chain}, {last} now shifts from {bypass}, ahead of {previous}")
