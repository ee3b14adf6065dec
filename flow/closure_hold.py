#!/usr/bin/env python3
"""Release 2.0 closure: the endpoints that need hold delay on the routed layout.

Reads the thin-endpoint tables of flow/recovery_data.tcl (every endpoint with
less than 25 ps of hold slack) for every corner and mode, and writes each
endpoint whose slack is under its margin at some corner, with the number of
hold buffers to put in front of it. The margin is the corner's floor, timer
guard and estimate, and 5 ps more at SRAM inputs, as for the removal of hold
cells. A buffer is counted at the fast corner's median delay of the layout's
hold cells of that master, since the fast corner sets the need.
"""
import argparse
import csv
import math
import re
import statistics
import sys

MACRO_PIN = re.compile(r"\.u_macro/")


def read_tsv(path, header):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != header:
            sys.exit(f"error: {path} has columns {reader.fieldnames}, expected {header}")
        return list(reader)


def corner_values(items, name):
    values = {}
    for item in items:
        corner, _, value = item.partition("=")
        try:
            values[corner] = float(value)
        except ValueError:
            sys.exit(f"error: {name} {item} is not CORNER=PS")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data", required=True, help="folder of the tables, named CORNER_MODE.*.tsv")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--floor", nargs="+", required=True, metavar="CORNER=PS")
    parser.add_argument("--timer", nargs="+", required=True, metavar="CORNER=PS")
    parser.add_argument("--estimate", type=float, required=True)
    parser.add_argument("--sram-extra", type=float, required=True)
    parser.add_argument("--cell", required=True, help="master of the hold buffers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floor = corner_values(args.floor, "--floor")
    timer = corner_values(args.timer, "--timer")
    for corner in args.corners:
        if corner not in floor or corner not in timer:
            sys.exit(f"error: no floor or timer guard for {corner}")

    delays = [float(row["delay_ps"]) for row in read_tsv(
        f"{args.data}/FF_func.hold.tsv", ["cell", "master", "class", "delay_ps", "worst_slack_ps", "endpoints"])
        if row["master"] == args.cell and row["delay_ps"]]
    if not delays:
        sys.exit(f"error: no hold cell of {args.cell} in {args.data}/FF_func.hold.tsv")
    step = statistics.median(delays)

    need = {}
    for corner in args.corners:
        for mode in args.modes:
            margin = floor[corner] + timer[corner] + args.estimate
            for row in read_tsv(f"{args.data}/{corner}_{mode}.worst.tsv", ["endpoint", "hold_slack_ps"]):
                end = row["endpoint"]
                target = margin + (args.sram_extra if MACRO_PIN.search(end) else 0.0)
                short = target - float(row["hold_slack_ps"])
                if short > 0 and short > need.get(end, (0.0, ""))[0]:
                    need[end] = (short, f"{corner} {mode} {float(row['hold_slack_ps']):.2f} ps")

    with open(args.out, "w") as out:
        out.write("endpoint\tbuffers\tshort_ps\tworst\n")
        for end in sorted(need):
            short, worst = need[end]
            out.write(f"{end}\t{math.ceil(short / step)}\t{short:.2f}\t{worst}\n")
    total = sum(math.ceil(short / step) for short, _ in need.values())
    print(f"Hold fix: {len(need)} endpoints under their margin, {total} buffers of {args.cell} "
          f"at {step:.2f} ps each (median at FF of {len(delays)} hold cells)")


if __name__ == "__main__":
    main()
