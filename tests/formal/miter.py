#!/usr/bin/env python3
"""Join an original and a mutated flat netlist into one miter, with its harness."""

import argparse
import json
import pathlib
import re
import sys

FLOPS = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre")
GATE = "ICGx1_ASAP7_75t_R"
MACROS = ("fakeram_256x128", "fakeram_256x64")


def fail(message):
    sys.exit(f"miter.py: {message}")


def binary(value, width=32):
    return format(value, f"0{width}b")


class Copy:
    """One flat module, with fresh bit numbers handed out above its own."""

    def __init__(self, path, top):
        modules = json.loads(pathlib.Path(path).read_text())["modules"]
        if top not in modules:
            fail(f"{path} has no module {top}")
        self.module = modules[top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.nets = self.module["netnames"]
        used = [bit for net in self.nets.values() for bit in net["bits"] if isinstance(bit, int)]
        self.fresh = max(used) + 1

    def bit(self):
        self.fresh += 1
        return self.fresh - 1

    def add(self, name, kind, parameters, inputs, outputs):
        self.cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
            "connections": {**inputs, **outputs},
        }

    def names(self):
        """{bit: [name[index], ...]}, public names first."""
        found = {}
        for hidden in (0, 1):
            for name, net in sorted(self.nets.items()):
                if net.get("hide_name", 0) == hidden:
                    for index, bit in enumerate(net["bits"]):
                        if isinstance(bit, int):
                            found.setdefault(bit, []).append(f"{name}[{index + net.get('offset', 0)}]")
        return found

    def readers(self, bit):
        return [(name, port) for name, cell in self.cells.items() for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" and bit in bits]

    def ungate(self):
        """Flops on a gated clock become enabled flops on the gate's clock, with ENA or SE
        as the enable, which is what the ICG's latch and AND make of them."""
        count = 0
        for name in [name for name, cell in self.cells.items() if cell["type"] == GATE]:
            wires = self.cells[name]["connections"]
            gclk, clock = wires["GCLK"][0], wires["CLK"]
            enable = [self.bit()]
            self.add(f"{name}$enable", "$or", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                                               "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                     {"A": wires["ENA"], "B": wires["SE"]}, {"Y": enable})
            for reader, port in self.readers(gclk):
                cell = self.cells[reader]
                if port != "CLK" or cell["type"] not in ("$dff", "$dffe"):
                    fail(f"{name}'s gated clock reaches {reader} ({cell['type']}, pin {port})")
                if cell["type"] == "$dffe":
                    both = [self.bit()]
                    own = cell["connections"]["EN"]
                    if cell["parameters"]["EN_POLARITY"] not in (1, binary(1)):
                        fail(f"{reader} has an active-low enable")
                    self.add(f"{reader}$enable", "$and", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                                                          "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                             {"A": own, "B": enable}, {"Y": both})
                    cell["connections"]["EN"] = both
                else:
                    cell["type"] = "$dffe"
                    cell["parameters"]["EN_POLARITY"] = binary(1)
                    cell["port_directions"]["EN"] = "input"
                    cell["connections"]["EN"] = enable
                cell["connections"]["CLK"] = clock
                count += 1
            if any(gclk in port["bits"] for port in self.ports.values()):
                fail(f"{name}'s gated clock leaves the scope")
            del self.cells[name]
        return count

    def cut(self):
        """Cut the SRAM macros out: read data in, every other pin out.

        The read data becomes one input for both copies. That is sound because the harness
        requires equal pins in every cycle, and equal pins give equal read data."""
        cuts = []
        for name in sorted(name for name, cell in self.cells.items() if cell["type"] in MACROS):
            cell = self.cells.pop(name)
            label = re.sub(r"\W+", "_", name).strip("_")
            pins = []
            for port in sorted(cell["connections"]):
                bits = cell["connections"][port]
                if cell["port_directions"][port] == "output":
                    self.ports[f"cut_{label}_{port}"] = {"direction": "input", "bits": bits}
                else:
                    pins += bits
            self.ports[f"pins_{label}"] = {"direction": "output", "bits": pins}
            cuts.append((label, len(pins)))
        left = sorted({cell["type"] for cell in self.cells.values() if not cell["type"].startswith("$")})
        if left:
            fail(f"instances of {', '.join(left)} are left in the scope")
        return cuts

    def state(self):
        """Every flop bit, keyed by its first net name, and all names of each."""
        names = self.names()
        state, aliases = {}, {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOPS:
                for bit in cell["connections"]["Q"]:
                    if bit not in names:
                        fail(f"flop {name} drives an unnamed bit")
                    state[names[bit][0]] = bit
                    aliases[names[bit][0]] = names[bit]
            elif cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2"):
                fail(f"{name} is a {cell['type']}, which the miter does not model")
        return state, aliases

    def next_state(self, bits, keep):
        """The value that the flops holding bits take at the next edge. Unless keep, the
        flops are removed and bits become free, to be driven from outside."""
        wanted = set(bits)
        found = {}
        for name, cell in list(self.cells.items()):
            if cell["type"] not in FLOPS or not wanted & set(cell["connections"]["Q"]):
                continue
            q, d = cell["connections"]["Q"], cell["connections"]["D"]
            if not set(q) <= wanted or cell["type"] not in ("$dff", "$dffe"):
                fail(f"flop {name} ({cell['type']}) cannot be shared")
            if cell["type"] == "$dffe":
                if cell["parameters"]["EN_POLARITY"] not in (1, binary(1)):
                    fail(f"{name} has an active-low enable")
                after = [self.bit() for _ in q]
                self.add(f"{name}$next", "$mux", {"WIDTH": binary(len(q))},
                         {"A": q, "B": d, "S": cell["connections"]["EN"]}, {"Y": after})
            else:
                after = d
            found.update(zip(q, after))
            if not keep:
                del self.cells[name]
        return [found[bit] for bit in bits]

    def probe(self, signal):
        net = self.nets.get(signal)
        if net is None:
            fail(f"no net {signal} in the scope")
        return net["bits"]


def same(first, second):
    """Whether two cell sets are alike once file names and attributes are set aside."""
    def plain(cells):
        text = json.dumps({name: {key: value for key, value in cell.items() if key != "attributes"}
                           for name, cell in cells.items()}, sort_keys=True)
        return re.sub(r"[\w./-]*/([\w.]+\.sv)", r"\1", text)
    return plain(first) == plain(second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module name in both netlists")
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--out", required=True, help="folder for gold.json, gate.json and miter.v")
    parser.add_argument("--share", action="store_true",
                        help="the copies share every register outside --loose, and their next values are compared")
    parser.add_argument("--same-rtl", action="store_true", help="both netlists come from the same RTL")
    parser.add_argument("--split", action="append", default=[], help="an input that each copy gets on its own")
    parser.add_argument("--apart", action="append", default=[], help="an output left out of outputs_equal")
    parser.add_argument("--probe", action="append", default=[], help="an internal net that leaves both copies")
    parser.add_argument("--loose", action="append", default=[], help="a register left out of state_equal")
    parser.add_argument("--reset", action="append", default=[], help="an input that is high until the first clock edge")
    parser.add_argument("--clock", default="clk", help="the clock of the reset")
    parser.add_argument("--properties", help="Verilog file of more properties, included in the harness")
    args = parser.parse_args()

    copies = {"gold": Copy(args.gold, args.top), "gate": Copy(args.gate, args.top)}
    report = []
    for role, copy in copies.items():
        report.append(f"{role}: {copy.ungate()} flops moved off clock gates")
        cuts = copy.cut()
        report.append(f"{role}: cut " + ", ".join(f"{label} ({width} pins)" for label, width in cuts))
        for signal in args.probe:
            label = re.sub(r"\W+", "_", signal)
            copy.ports[f"probe_{label}"] = {"direction": "output", "bits": copy.probe(signal)}
    if not args.same_rtl and same(copies["gold"].cells, copies["gate"].cells):
        fail("the two netlists are the same, so the mutant did not reach the netlist")

    states = {role: copy.state()[0] for role, copy in copies.items()}
    aliases = copies["gold"].state()[1]
    if states["gold"].keys() != states["gate"].keys():
        fail("the copies' flops differ: " + ", ".join(sorted(states["gold"].keys() ^ states["gate"].keys())[:10]))
    order = sorted(states["gold"])
    loose = [key for key in order if any(alias.startswith(name + "[") for name in args.loose for alias in aliases[key])]
    for name in args.loose:
        if not any(alias.startswith(name + "[") for key in loose for alias in aliases[key]):
            fail(f"{name} is not a register")
    tight = [key for key in order if key not in loose]
    for role, copy in copies.items():
        bits = [states[role][key] for key in tight]
        if args.share:
            copy.ports["next"] = {"direction": "output", "bits": copy.next_state(bits, keep=(role == "gold"))}
        direction = "input" if args.share and role == "gate" else "output"
        copy.ports["shared" if direction == "input" else "state"] = {"direction": direction, "bits": bits}
        copy.ports["loose"] = {"direction": "output", "bits": [states[role][key] for key in loose] or ["0"]}
        copy.module["attributes"] = {}
    (pathlib.Path(args.out) / "state.txt").write_text("\n".join(order) + "\n")
    report.append(f"{len(order)} flop bits in each copy, {len(loose)} of them left out of state_equal"
                  + (", the others shared" if args.share else ""))

    out = pathlib.Path(args.out)
    for role, copy in copies.items():
        (out / f"{role}.json").write_text(json.dumps({"creator": "miter.py", "modules": {role: copy.module}}))

    ports = {name: port for name, port in copies["gold"].ports.items() if name not in ("shared", "next")}
    for name in args.split + args.apart:
        if name not in ports:
            fail(f"no port {name}")
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module miter ("]
    declared = []
    for name, width in inputs:
        if name in args.split:
            declared += [f"  input {vector(width)}gold_{name}", f"  input {vector(width)}gate_{name}"]
        else:
            declared.append(f"  input {vector(width)}{name}")
    for name, width in outputs:
        if name in args.apart or name.startswith("probe_"):
            declared += [f"  output {vector(width)}gold_{name}", f"  output {vector(width)}gate_{name}"]
    declared += ["  output outputs_equal", "  output pins_equal", "  output state_equal", "  output start_equal"]
    lines.append(",\n".join(declared))
    lines.append(");")
    for role in copies:
        for name, width in outputs:
            if not (name in args.apart or name.startswith("probe_")):
                lines.append(f"  wire {vector(width)}{role}_{name};")
        if args.share:
            lines.append(f"  wire [{len(tight) - 1}:0] {role}_next;")
    for role in copies:
        connections = []
        for name, _ in inputs:
            connections.append(f"    .{name}({role + '_' + name if name in args.split else name})")
        for name, _ in outputs:
            if not (name == "state" and role == "gate" and args.share):
                connections.append(f"    .{name}({role}_{name})")
        if args.share:
            connections.append(f"    .next({role}_next)")
            if role == "gate":
                connections.append("    .shared(gold_state)")
        lines.append(f"  {role} u_{role} (\n" + ",\n".join(connections) + "\n  );")
    compared = [name for name, _ in outputs if not (name in args.apart or name.startswith("probe_") or name.startswith("pins_")
                                                     or name in ("state", "loose"))]
    pins = [name for name, _ in outputs if name.startswith("pins_")]
    lines.append("  assign outputs_equal = " + " && ".join(f"(gold_{name} == gate_{name})" for name in compared) + ";")
    lines.append("  assign pins_equal = " + (" && ".join(f"(gold_{name} == gate_{name})" for name in pins) or "1'b1") + ";")
    if args.share:
        lines.append("  assign state_equal = (gold_next == gate_next);")
    else:
        lines.append("  assign state_equal = (gold_state == gate_state);")
    if args.share:
        lines.append("  assign start_equal = (gold_loose == gate_loose);")
    else:
        lines.append("  assign start_equal = state_equal && (gold_loose == gate_loose);")
    lines.append("endmodule")
    (out / "miter.v").write_text("\n".join(lines) + "\n")

    # harness: free inputs, a common start, equal SRAM pins and outputs
    free = [(f"{role}_{name}", width) for name, width in inputs for role in (("gold", "gate") if name in args.split else ("",))]
    free = [(name.lstrip("_"), width) for name, width in free]
    shown = [(f"{role}_{name}", width) for name, width in outputs for role in ("gold", "gate")
             if name in args.apart or name.startswith("probe_")]
    lines = ["module harness ("]
    lines.append(",\n".join(f"  input {vector(width)}{name}" for name, width in free))
    lines.append(");")
    lines += [f"  wire {vector(width)}{name};" for name, width in shown]
    lines += ["  wire outputs_equal;", "  wire pins_equal;", "  wire state_equal;", "  wire start_equal;"]
    lines.append("  miter u_miter (" + ", ".join(f".{name}({name})" for name, _ in free + shown)
                 + ", .outputs_equal(outputs_equal), .pins_equal(pins_equal), .state_equal(state_equal),"
                 + " .start_equal(start_equal));")
    if args.clock not in dict(free):
        fail(f"no clock {args.clock}")
    lines.append("  reg reset_done = 1'b0;")
    lines.append(f"  always @(posedge {args.clock})")
    lines.append("    reset_done <= 1'b1;")
    lines.append("  always @* begin")
    lines.append("    if ($initstate)")
    lines.append("      assume (start_equal);")
    for name in args.reset:
        if name not in dict(free):
            fail(f"no input {name} to hold in reset")
        lines.append(f"    if (!reset_done)")
        lines.append(f"      assume ({name});")
    lines.append("    assert (pins_equal);")
    lines.append("    assert (outputs_equal);")
    if args.share:
        # The shared registers stand for both copies only while their next values agree.
        lines.append("    assert (state_equal);")
    lines.append("  end")
    if args.properties:
        lines.append(f'  `include "{pathlib.Path(args.properties).name}"')
    lines.append("endmodule")
    (out / "harness.v").write_text("\n".join(lines) + "\n")
    report.append(f"compared outputs: {len(compared)}, apart: {', '.join(args.apart) or 'none'}, "
                  f"split inputs: {', '.join(args.split) or 'none'}, probes: {len(args.probe)}")
    (out / "miter.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
