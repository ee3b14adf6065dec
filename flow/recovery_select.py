#!/usr/bin/env python3
"""Power recovery: choose the hold cells to remove.

Reads the tables of flow/recovery_data.tcl for every corner and mode and
writes the hold cells whose endpoints keep their hold margin without them.

The rule, per corner and mode: a hold cell of delay d reaches endpoints E.
Without it, every path through it is d shorter, so each endpoint e in E keeps
at least slack(e) - d, where slack(e) is the endpoint's worst hold slack over
all paths. Removals add up: an endpoint's bound falls by the delay of every
removed cell that reaches it, as if all of them stood on its worst path. A
cell is removed only if every endpoint that it reaches keeps its class's
margin at every corner and mode. Cells are taken in order of the least delay
first, so that the most cells fit in each endpoint's slack.

The margins are written into the selection report with their parts.
"""
import argparse
import csv
import re
import sys


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def endpoint_class(name):
    return "sram_input" if MACRO_PIN.search(name) else "other"


MACRO_PIN = re.compile(r"\.u_macro/")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", required=True, help="folder of the tables, named CORNER_MODE.*.tsv")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--floor", nargs="+", required=True, metavar="CORNER=PS",
                        help="hold slack that every endpoint keeps at each corner")
    parser.add_argument("--sram-extra", type=float, required=True,
                        help="ps more at SRAM inputs, for their typical-only view")
    parser.add_argument("--timer", nargs="+", required=True, metavar="CORNER=PS",
                        help="how far this timer was seen above sign-off's at each corner")
    parser.add_argument("--estimate", type=float, required=True,
                        help="ps for what the bound leaves out: the driver's new load and the new wire")
    parser.add_argument("--out", required=True, help="the cells to remove, one a line")
    parser.add_argument("--endpoints", required=True, help="the endpoints of the removed cells, with their class")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    floor = dict(item.split("=") for item in args.floor)
    timer = dict(item.split("=") for item in args.timer)
    margin = {}
    for corner in args.corners:
        if corner not in floor or corner not in timer:
            sys.exit(f"error: no floor or timer guard for corner {corner}")
        base = float(floor[corner]) + float(timer[corner]) + args.estimate
        margin[(corner, "other")] = base
        margin[(corner, "sram_input")] = base + args.sram_extra

    cells = {}
    bound = {}
    for corner in args.corners:
        for mode in args.modes:
            key = (corner, mode)
            prefix = f"{args.data}/{corner}_{mode}"
            for row in read_tsv(prefix + ".endpoints.tsv"):
                if row["hold_slack_ps"] == "":
                    continue
                bound[key + (row["endpoint"],)] = float(row["hold_slack_ps"])
            for row in read_tsv(prefix + ".hold.tsv"):
                cell = cells.setdefault(row["cell"], {"master": row["master"], "class": row["class"],
                                                      "delay": {}, "ends": {}})
                if row["delay_ps"] == "":
                    sys.exit(f"error: {row['cell']} has no delay at {corner} {mode}")
                cell["delay"][key] = float(row["delay_ps"])
                ends = [item.rsplit("=", 1)[0] for item in row["endpoints"].split(",") if item]
                cell["ends"][key] = ends
                for end in ends:
                    if key + (end,) not in bound:
                        sys.exit(f"error: endpoint {end} of {row['cell']} has no slack at {corner} {mode}")

    keys = [(corner, mode) for corner in args.corners for mode in args.modes]
    for name, cell in cells.items():
        missing = [key for key in keys if key not in cell["delay"]]
        if missing:
            sys.exit(f"error: {name} has no row at {missing[0]}")

    # Least delay first; the worst corner's delay orders them.
    order = sorted(cells, key=lambda name: (max(cells[name]["delay"].values()), name))
    removed = []
    kept_reason = {}
    for name in order:
        cell = cells[name]
        if not any(cell["ends"][key] for key in keys):
            kept_reason[name] = "reaches no timed endpoint"
            continue
        ok = True
        for key in keys:
            d = cell["delay"][key]
            for end in cell["ends"][key]:
                if bound[key + (end,)] - d < margin[(key[0], endpoint_class(end))]:
                    ok = False
                    kept_reason[name] = f"{end} at {key[0]} {key[1]}"
                    break
            if not ok:
                break
        if not ok:
            continue
        for key in keys:
            for end in cell["ends"][key]:
                bound[key + (end,)] -= cell["delay"][key]
        removed.append(name)

    with open(args.out, "w") as handle:
        for name in sorted(removed):
            handle.write(name + "\n")

    touched = set()
    for name in removed:
        for key in keys:
            touched.update(cells[name]["ends"][key])
    with open(args.endpoints, "w") as handle:
        handle.write("endpoint\tclass\n")
        for end in sorted(touched):
            handle.write(f"{end}\t{endpoint_class(end)}\n")

    by_class = {}
    for name, cell in cells.items():
        entry = by_class.setdefault(cell["class"], [0, 0, 0])
        entry[0] += 1
        entry[1 if name in set(removed) else 2] += 1
    with open(args.report, "w") as handle:
        handle.write("Hold cell removal: margins in ps at each corner (floor + timer guard + estimate; SRAM inputs "
                     f"+{args.sram_extra})\n")
        for corner in args.corners:
            handle.write(f"  {corner}: other endpoints {margin[(corner, 'other')]:.1f}, "
                         f"SRAM inputs {margin[(corner, 'sram_input')]:.1f}\n")
        handle.write(f"{'class':14s} {'cells':>6s} {'removed':>8s} {'kept':>6s}\n")
        for cls in sorted(by_class):
            total, gone, kept = by_class[cls]
            handle.write(f"{cls:14s} {total:6d} {gone:8d} {kept:6d}\n")
        handle.write(f"{'total':14s} {len(cells):6d} {len(removed):8d} {len(cells) - len(removed):6d}\n")
        handle.write(f"Endpoints of removed cells: {len(touched)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
