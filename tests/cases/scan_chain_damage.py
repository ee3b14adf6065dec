import argparse
import re
import sys


def instance_span(text, name):
    plain = name.replace("\\", "")
    for candidate in (re.escape("\\" + plain + " "), re.escape(plain) + r"\s"):
        match = re.search(r"^\s*\w+\s+" + candidate + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(");", match.end()) + 2
    sys.exit(f"instance {name} not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    names = {}
    for line in open(args.order):
        chain, position, _master, name = line.split(maxsplit=3)
        if int(chain) == args.chain:
            names[int(position)] = name.strip()

    # The second flip-flop takes the scan input of the first.
    text = open(args.netlist).read()
    first = instance_span(text, names[1])
    net = re.search(r"\.SI\(([^)]*)\)", text[first[0]:first[1]]).group(1)
    second = instance_span(text, names[2])
    body = text[second[0]:second[1]]
    damaged = re.sub(r"\.SI\(([^)]*)\)", lambda _: f".SI({net})", body)
    with open(args.output, "w") as handle:
        handle.write(text[:second[0]] + damaged + text[second[1]:])
    print(f"chain {args.chain}: {names[2]} now takes SI from {net.strip()}, skipping {names[1]}")


if __name__ == "__main__":
    main()
