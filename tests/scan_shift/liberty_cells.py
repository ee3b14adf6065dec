import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
GROUP = re.compile(r"^\s*(pin|ff|latch|statetable|bus)\s*\(([^)]*)\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


def top_attributes(body):
    """Attributes of a group, without those of its nested groups."""
    found = {}
    depth = 0
    for line in body.splitlines()[1:]:
        if depth == 0:
            match = ATTRIBUTE.match(line)
            if match and match.group(1) not in found:
                found[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
    return found


def expression(function):
    tokens = re.findall(r"\w+|[!*+^()]|\S", function)
    if not tokens:
        raise ValueError(f"empty function '{function}'")
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"\w", token) or token in "(!"
        # Liberty reads two adjacent operands as an AND.
        if operand_start and previous is not None and (re.match(r"\w", previous) or previous == ")"):
            out.append("&")
        if not re.match(r"\w|[!*+^()]", token):
            raise ValueError(f"operator '{token}' in '{function}'")
        if token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out).replace("( ", "(").replace(" )", ")")


def inverts(body):
    """True for a cell with one input and one output that is its complement."""
    pins = [(match.group(2).strip().strip('"'), top_attributes(body[match.start():group_end(body, match.start())]))
            for match in GROUP.finditer(body) if match.group(1) == "pin"]
    inputs = [pin for pin, attributes in pins if attributes.get("direction") == "input"]
    outputs = [attributes.get("function", "") for _pin, attributes in pins if attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    return outputs[0].replace(" ", "").strip("()") in (f"!{inputs[0]}", f"(!{inputs[0]})")


def model(name, body):
    pins = []
    sequential = []
    for match in GROUP.finditer(body):
        kind = match.group(1)
        end = group_end(body, match.start())
        content = body[match.start():end]
        if kind == "pin":
            pins.append((match.group(2).strip().strip('"'), top_attributes(content)))
        elif kind == "bus":
            raise ValueError(f"{name} has a bus pin")
        elif kind in ("ff", "latch", "statetable"):
            sequential.append((kind, match.group(2), top_attributes(content)))

    lines = [f"module {name} ("]
    ports = []
    for pin, attributes in pins:
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            raise ValueError(f"{name}/{pin} has direction '{direction}'")
        ports.append(f"  {direction} logic {pin}")
    lines.append(",\n".join(ports))
    lines.append(");")

    for kind, variables, attributes in sequential:
        if kind != "ff":
            raise ValueError(f"{name} has a {kind} group, which needs a hand model")
        if "clear" in attributes or "preset" in attributes:
            raise ValueError(f"{name} has an asynchronous clear or preset")
        state, inverse = [variable.strip().strip('"') for variable in variables.split(",")]
        clock = attributes["clocked_on"].replace(" ", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  logic {state};")
        lines.append(f"  logic {inverse};")
        lines.append(f"  always_ff @({edge} {clock.lstrip('!')}) {state} <= {expression(attributes['next_state'])};")
        lines.append(f"  assign {inverse} = ~{state};")

    for pin, attributes in pins:
        if attributes["direction"] == "output":
            if "function" not in attributes:
                raise ValueError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have models elsewhere")
    parser.add_argument("--inverters", help="file for the names of the used one-input inverting cells")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    used = {match.group(1) for match in INSTANCE.finditer(netlist)}
    used -= {"module", "input", "output", "wire", "assign"}

    found = {}
    for path in args.liberty:
        text = read_text(path)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in used and name not in args.skip and name not in found:
                found[name] = text[match.start():group_end(text, match.start())]

    netlist_modules = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
    missing = sorted(used - set(found) - set(args.skip) - netlist_modules)
    if missing:
        sys.exit(f"no Liberty view for: {' '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/scan_shift/liberty_cells.py from the kit's Liberty views.\n")
        handle.write("/* verilator lint_off DECLFILENAME */\n/* verilator lint_off MULTITOP */\n/* verilator lint_off UNUSEDSIGNAL */\n")
        for name in sorted(found):
            handle.write(model(name, found[name]))
    if args.inverters:
        with open(args.inverters, "w") as handle:
            for name in sorted(found):
                if inverts(found[name]):
                    handle.write(name + "\n")
    print(f"{len(found)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
