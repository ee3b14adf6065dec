#!/usr/bin/env python3
"""Power recovery analysis tables for the run record.

From a sign-off power table (power/instances.tsv, SS over the workload), the
recovery's timing tables (flow/recovery_data.tcl) and, optionally, a sign-off
timing table (timing/func/FF/sta.tsv), prints
  - power by group of the standard cells: clock tree, registers, hold cells,
    other logic, with internal, switching and leakage power;
  - hold cells by class, with the hold slack that their worst endpoint would
    keep without them at FF and SS (the selection's bound for one cell);
  - the input-port hold cells' endpoints: capture clock arrival against the
    clock's mean arrival, to which the port budgets refer;
  - logic cells by Vt and drive against their worst setup slack at SS.
"""
import argparse
import collections
import csv
import re
import statistics


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else "?"


def drive(master):
    match = re.match(r"[A-Za-z0-9]+?x(\d+)", master)
    return f"x{match.group(1)}" if match else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--data", required=True, help="folder of CORNER_MODE.*.tsv")
    parser.add_argument("--sta", help="sign-off's timing/func/FF/sta.tsv, for the clock arrivals")
    parser.add_argument("--hold-pattern", default="hold")
    args = parser.parse_args()

    cells = {plain(row["cell"]): row for row in read_tsv(f"{args.data}/SS_func.cells.tsv")}

    # POWER BY GROUP
    groups = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0]) for name in
                                     ("clock tree", "registers", "hold cells", "other logic", "macros"))
    missing = 0
    for row in read_tsv(args.instances):
        name = plain(row["instance"])
        master = row["cell"]
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            group = "macros"
        elif master.startswith(("DFF", "SDF")):
            group = "registers"
        elif name.startswith(args.hold_pattern):
            group = "hold cells"
        elif name in cells and cells[name]["clock"] == "1":
            group = "clock tree"
        else:
            if name not in cells:
                missing += 1
            group = "other logic"
        entry = groups[group]
        entry[0] += 1
        entry[1] += float(row["internal_w"]) * 1e3
        entry[2] += float(row["switching_w"]) * 1e3
        entry[3] += float(row["leakage_w"]) * 1e3
    print("POWER BY GROUP (mW, SS, workload; the macros' figure is their Liberty power, not sign-off's macro_mw)")
    print(f"{'group':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    std = [0, 0.0, 0.0, 0.0]
    for group, (count, internal, switching, leakage) in groups.items():
        print(f"{group:14s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} "
              f"{internal + switching + leakage:8.3f}")
        if group != "macros":
            std = [std[0] + count, std[1] + internal, std[2] + switching, std[3] + leakage]
    print(f"{'standard cells':14s} {std[0]:7d} {std[1]:9.3f} {std[2]:9.3f} {std[3]:8.4f} "
          f"{std[1] + std[2] + std[3]:8.3f}")
    if missing:
        print(f"({missing} instances of the power table are not in the timing table and count as other logic)")

    # HOLD CELLS BY CLASS
    print()
    print("HOLD CELLS BY CLASS: hold slack of the worst endpoint without the cell (its slack through the cell less")
    print("its delay), ps; median and share of cells that would keep at least 10 ps at FF")
    rows = {}
    for corner in ("FF", "SS"):
        for row in read_tsv(f"{args.data}/{corner}_func.hold.tsv"):
            entry = rows.setdefault(row["cell"], {"class": row["class"]})
            if row["worst_slack_ps"]:
                entry[corner] = float(row["worst_slack_ps"]) - float(row["delay_ps"])
                entry[corner + "_delay"] = float(row["delay_ps"])
    by_class = collections.defaultdict(list)
    for entry in rows.values():
        by_class[entry["class"]].append(entry)
    print(f"{'class':12s} {'cells':>6s} {'delay FF':>9s} {'without FF':>11s} {'without SS':>11s} {'>=10 at FF':>11s}")
    for cls in sorted(by_class):
        entries = [entry for entry in by_class[cls] if "FF" in entry and "SS" in entry]
        if not entries:
            print(f"{cls:12s} {len(by_class[cls]):6d}  (no timed path)")
            continue
        ff = statistics.median(entry["FF"] for entry in entries)
        ss = statistics.median(entry["SS"] for entry in entries)
        delay = statistics.median(entry["FF_delay"] for entry in entries)
        keep = sum(1 for entry in entries if entry["FF"] >= 10.0)
        print(f"{cls:12s} {len(by_class[cls]):6d} {delay:9.1f} {ff:11.1f} {ss:11.1f} "
              f"{100.0 * keep / len(entries):10.0f}%")

    # INPUT PORTS
    if args.sta:
        arrivals = {}
        for line in open(args.sta):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] == "core_clk":
                arrivals[fields[2].rsplit("/", 1)[0]] = float(fields[3]) * 1000.0
        mean = statistics.mean(arrivals.values())
        late = []
        for row in read_tsv(f"{args.data}/FF_func.hold.tsv"):
            if row["class"] != "input_port" or not row["endpoints"]:
                continue
            worst = min(row["endpoints"].split(","), key=lambda item: float(item.rsplit("=", 1)[1]))
            register = plain(worst.rsplit("=", 1)[0]).rsplit("/", 1)[0]
            if register in arrivals:
                late.append(arrivals[register] - mean)
        print()
        print(f"INPUT-PORT HOLD CELLS AT FF: capture clock arrival at the endpoint register less the mean core_clk "
              f"arrival ({mean:.1f} ps), over {len(late)} cells")
        if late:
            print(f"  min {min(late):.1f} ps, median {statistics.median(late):.1f} ps, max {max(late):.1f} ps; "
                  f"{sum(1 for value in late if value > 0)} arrive after the mean")

    # VT AND DRIVE AGAINST SLACK
    print()
    print("LOGIC CELLS (no clock network, registers or hold cells) BY VT AGAINST WORST SETUP SLACK AT SS, func")
    bins = [(None, 50), (50, 80), (80, 150), (150, None)]
    table = collections.defaultdict(lambda: [0] * len(bins))
    by_drive = collections.defaultdict(lambda: [0] * len(bins))
    for name, row in cells.items():
        master = row["master"]
        if row["clock"] == "1" or master.startswith(("DFF", "SDF", "ICG")) or name.startswith(args.hold_pattern):
            continue
        if not row["setup_slack_ps"]:
            continue
        slack = float(row["setup_slack_ps"])
        for index, (low, high) in enumerate(bins):
            if (low is None or slack >= low) and (high is None or slack < high):
                table[flavour(master)][index] += 1
                by_drive[drive(master)][index] += 1
    heads = ["<50", "50-80", "80-150", ">=150"]
    print(f"{'Vt':4s} " + " ".join(f"{head:>7s}" for head in heads))
    for vt in ("SL", "L", "R"):
        print(f"{vt:4s} " + " ".join(f"{count:7d}" for count in table[vt]))
    print(f"{'drive':5s} " + " ".join(f"{head:>7s}" for head in heads))
    for size in sorted(by_drive, key=lambda text: (len(text), text)):
        print(f"{size:5s} " + " ".join(f"{count:7d}" for count in by_drive[size]))


if __name__ == "__main__":
    main()
