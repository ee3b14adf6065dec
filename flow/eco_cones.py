#!/usr/bin/env python3
"""Writes the database edits that copy changed register cones from a new synthesis."""
import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def net_name(text):
    name = unescape(text)
    if re.match(r"^\d+'[bh]", name):
        sys.exit(f"eco_cones: constant {name} on a pin")
    return re.sub(r"\s+\[", "[", name)


def bit_names(text):
    """Expands a port declaration's range into bit names."""
    match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+?);", text)
    kind, msb, lsb, names = match.group(1), match.group(3), match.group(4), match.group(5)
    bits = []
    for name in names.split(","):
        name = unescape(name)
        if msb is None:
            bits.append(name)
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            bits += [f"{name}[{i}]" for i in range(int(lsb), int(msb) + step, step)]
    return kind, bits


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}           # name -> (cell, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}              # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            body = statement.strip()
            if not body or body.startswith("module") or body.startswith("endmodule") or body.startswith("wire"):
                continue
            if body.startswith("input") or body.startswith("output"):
                kind, bits = bit_names(body + ";")
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if body.startswith("assign"):
                sys.exit(f"eco_cones: unexpected assign in {path}: {body[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                sys.exit(f"eco_cones: unparsed statement in {path}: {body[:80]}")
            cell, name, pins_text = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
                if not expression:
                    continue
                if expression.startswith("{"):
                    items = [item.strip() for item in expression.strip("{} ").split(",")]
                    for position, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - position}]"] = net_name(item)
                else:
                    pins[pin] = net_name(expression)
            if cell not in directions:
                sys.exit(f"eco_cones: cell {cell} of {name} has no LEF")
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: pin {cell}/{pin} has no direction")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        self.directions = directions

    def kind(self, instance):
        cell = self.instances[instance][0]
        if SEQUENTIAL.match(cell):
            return "register"
        if cell.startswith("fakeram"):
            return "macro"
        if TIE.match(cell):
            return "tie"
        return "gate"

    def input_pins(self, instance):
        cell, pins = self.instances[instance]
        return sorted(pin for pin in pins if self.directions[cell][pin] != "OUTPUT")


def endpoints(netlist):
    """Register and macro inputs, and output ports, with the net on each."""
    points = {}
    for instance, (cell, pins) in netlist.instances.items():
        if netlist.kind(instance) in ("register", "macro"):
            for pin in netlist.input_pins(instance):
                points[f"{instance}/{pin}"] = pins[pin]
    for port in netlist.outputs:
        points[f"PORT/{port}"] = port
    return points


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the signed-off synthesis")
    parser.add_argument("--endpoints", required=True, help="register inputs whose cones change")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--script", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    frozen = Netlist(args.frozen, directions)
    new = Netlist(args.new, directions)

    # REGISTERS AND PORTS MUST MATCH
    problems = []
    frozen_regs = {i for i in frozen.instances if frozen.kind(i) in ("register", "macro")}
    new_regs = {i for i in new.instances if new.kind(i) in ("register", "macro")}
    for name in sorted(frozen_regs ^ new_regs):
        problems.append(f"register or macro {name} is in one netlist only")
    if frozen.inputs != new.inputs or frozen.outputs != new.outputs:
        problems.append("the ports differ")
    if problems:
        print("\n".join(problems))
        sys.exit("eco_cones: the patch needs new or removed registers, which this script does not make")

    # CHANGED CONES
    # The register inputs that the patches change are named in a file, one
    # pattern a line. Equivalence of the patched layout with the new synthesis
    # shows that the list is complete.
    new_points = endpoints(new)
    patterns = [line.split("#")[0].strip() for line in open(args.endpoints)]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        matches = [point for point in sorted(new_points) if fnmatch.fnmatchcase(point, pattern)]
        if not matches:
            sys.exit(f"eco_cones: endpoint pattern {pattern} matches nothing")
        changed += [point for point in matches if point not in changed]

    # GATES OF THE CHANGED CONES, IN THE NEW NETLIST
    gates = []
    seen = set()
    leaves = set()

    def collect(net):
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} of the new netlist is undriven")
        if driver[0] == "PORT":
            leaves.add(net)
            return
        instance = driver[0]
        if new.kind(instance) in ("register", "macro"):
            leaves.add(net)
            return
        if instance in seen:
            return
        seen.add(instance)
        for pin in new.input_pins(instance):
            collect(new.instances[instance][1][pin])
        gates.append(instance)

    for point in changed:
        collect(new_points[point])

    # SCRIPT
    # Each gate gets a new instance and its output a new net. Leaves are the
    # database's nets on the same register, macro or port.
    lines = ["# generated by flow/eco_cones.py from the frozen and the changed synthesis"]
    gate_net = {}
    for index, instance in enumerate(gates):
        cell, pins = new.instances[instance]
        out_pins = [p for p in pins if directions[cell][p] == "OUTPUT"]
        for pin in out_pins:
            gate_net[pins[pin]] = f"eco_net_{index}_{pin}"
    for index, instance in enumerate(gates):
        cell, pins = new.instances[instance]
        lines.append(f"eco_gate eco_{index} {cell}")
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "OUTPUT":
                lines.append(f"eco_connect eco_{index} {pin} new {gate_net[net]}")
            elif net in gate_net:
                lines.append(f"eco_connect eco_{index} {pin} new {gate_net[net]}")
            else:
                driver = new.driver[net]
                if driver[0] == "PORT":
                    lines.append(f"eco_connect eco_{index} {pin} port {tcl_name(driver[1])}")
                else:
                    lines.append(f"eco_connect eco_{index} {pin} pin {tcl_name(driver[0])} {driver[1]}")
    for point in changed:
        net = new_points[point]
        owner, pin = point.rsplit("/", 1)
        if owner == "PORT":
            sys.exit(f"eco_cones: output port {pin} changed, which this script does not patch")
        if net in gate_net:
            source = f"new {gate_net[net]}"
        elif new.driver[net][0] == "PORT":
            source = f"port {tcl_name(new.driver[net][1])}"
        else:
            source = f"pin {tcl_name(new.driver[net][0])} {new.driver[net][1]}"
        lines.append(f"eco_endpoint {tcl_name(owner)} {pin} {source}")
    with open(args.script, "w") as script:
        script.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints changed {len(changed)}\n")
        for point in changed:
            report.write(f"changed {point}\n")
        report.write(f"gates copied {len(gates)}\n")
        cells = defaultdict(int)
        for instance in gates:
            cells[new.instances[instance][0]] += 1
        for cell, count in sorted(cells.items()):
            report.write(f"cell {cell} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
