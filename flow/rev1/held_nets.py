#!/usr/bin/env python3
"""Holds every routed net of a DEF but the changed ones, and splices the changed nets' new routes back.

hold:   every routed net outside the changed list moves to SPECIALNETS, its wires and vias written as
        special rectangles and vias, so that the router takes them as fixed shapes and routes only the
        changed nets.
splice: the changed nets' routes from the routed scratch DEF replace their unrouted entries in the
        patched DEF, with any via the router defined; every other line stays as it was.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def sections(lines, name):
    """Start and end line of a DEF section."""
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END " + name), None)
    if start is None or end is None:
        sys.exit(f"held_nets: no {name} section")
    return start, end


def entries(lines, start, end):
    """Net entries of a section: (name, first line, last line)."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit(f"held_nets: unexpected line {index + 1}: {line.strip()}")
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        found.append((name, index, last))
        index = last + 1
    return found


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = float(fields[1])
            elif fields[:1] == ["END"]:
                layer = None
    return widths


def special_shapes(text, widths, units):
    """The routing of one regular net as special RECT and VIA statements."""
    routed = text.split("+ ROUTED", 1)
    if len(routed) < 2:
        return None
    body = routed[1].rstrip().rstrip(";")
    shapes = []
    vias = []
    for statement in body.split("NEW "):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            sys.exit(f"held_nets: no width for layer {layer}")
        half = round(widths[layer] * units / 2)
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) == 4 and points:
                    x, y = points[-1]
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    shapes.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                    index = close + 1
                    continue
                if len(values) not in (2, 3):
                    sys.exit(f"held_nets: cannot read point {values}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    sys.exit("held_nets: a point with its own extension is not handled")
                points.append((x, y))
                index = close + 1
            elif token in ("TAPER", "RECT"):
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                sys.exit(f"held_nets: {token} in a route is not handled")
            else:
                if not points:
                    sys.exit(f"held_nets: via {token} without a point")
                x, y = points[-1]
                vias.append(f"{layer} 0 ( {x} {y} ) {token}")
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                sys.exit(f"held_nets: diagonal segment on {layer}")
            shapes.append(f"+ RECT {layer} ( {min(x1, x2) - half} {min(y1, y2) - half} ) "
                          f"( {max(x1, x2) + half} {max(y1, y2) + half} )")
    if vias:
        shapes.insert(0, "+ ROUTED " + "\n        NEW ".join(vias))
    return shapes


def hold(args):
    lines = open(args.patched_def).read().split("\n")
    changed = set(read_list(args.changed))
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(args.tech_lef)
    net_start, net_end = sections(lines, "NETS")
    special_start, special_end = sections(lines, "SPECIALNETS")

    kept, held = [], []
    seen = set()
    for name, first, last in entries(lines, net_start, net_end):
        seen.add(name)
        text = "\n".join(lines[first:last + 1])
        if name in changed:
            if "+ ROUTED" in text:
                sys.exit(f"held_nets: the changed net {name} still has wires")
            kept.append(text)
            continue
        shapes = special_shapes(text, widths, units)
        header = text.split("+ ROUTED", 1)[0].rstrip()
        if shapes is None:
            if header.count("(") >= 2:
                sys.exit(f"held_nets: net {name} outside the change has pins but no wires")
            kept.append(text)
            continue
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        held.append(header + "\n      " + "\n      ".join(shapes) + " ;")
    missing = changed - seen
    if missing:
        sys.exit(f"held_nets: changed nets not in the DEF: {sorted(missing)[:5]}")

    specials = [lines[i] for i in range(special_start + 1, special_end)]
    count = int(lines[special_start].split()[1]) + len(held)
    out = (lines[:special_start] + [f"SPECIALNETS {count} ;"] + specials + held
           + lines[special_end:net_start] + [f"NETS {len(kept)} ;"] + kept + lines[net_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held_nets: {len(held)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(changed)} changed)")


def splice(args):
    patched = open(args.patched_def).read().split("\n")
    routed = open(args.routed_def).read().split("\n")
    changed = set(read_list(args.changed))

    start, end = sections(routed, "NETS")
    routes = {}
    for name, first, last in entries(routed, start, end):
        if name in changed:
            routes[name] = routed[first:last + 1]
    unrouted = [name for name in changed if name not in routes or not any("+ ROUTED" in line for line in routes[name])]
    pins_only = [name for name in unrouted if name in routes and " ".join(routes[name]).count("(") < 2]
    if set(unrouted) - set(pins_only):
        sys.exit(f"held_nets: the router left changed nets unrouted: {sorted(set(unrouted) - set(pins_only))[:5]}")

    # vias that the router defined
    via_start, via_end = sections(patched, "VIAS")
    known = {line.split()[1] for line in patched[via_start + 1:via_end] if line.lstrip().startswith("- ")}
    routed_via_start, routed_via_end = sections(routed, "VIAS")
    extra = []
    index = routed_via_start + 1
    while index < routed_via_end:
        line = routed[index]
        last = index
        while not routed[last].rstrip().endswith(";"):
            last += 1
        if line.lstrip().startswith("- ") and line.split()[1] not in known:
            extra.extend(routed[index:last + 1])
        index = last + 1

    start, end = sections(patched, "NETS")
    out = patched[:start + 1]
    for name, first, last in entries(patched, start, end):
        out.extend(routes[name] if name in routes else patched[first:last + 1])
    out.extend(patched[end:])
    if extra:
        via_count = len(known) + sum(1 for line in extra if line.lstrip().startswith("- "))
        via_start = out.index(patched[via_start])
        via_end = out.index("END VIAS")
        out = out[:via_start] + [f"VIAS {via_count} ;"] + out[via_start + 1:via_end] + extra + out[via_end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"held_nets: {len(routes)} changed nets spliced, {len(extra)} via lines added")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("patched_def")
    command.add_argument("changed")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("patched_def")
    command.add_argument("routed_def")
    command.add_argument("changed")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
