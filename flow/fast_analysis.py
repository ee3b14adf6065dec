#!/usr/bin/env python3
"""Classify the setup paths of a timing session (flow/fast_analysis.tcl) and summarize them."""

import argparse
import csv
import re
import sys
from pathlib import Path

SKEW_LIMIT_PS = 80.0
HOLD_KEEP_PS = 3.0

# Registers of the estimator's left-neighbour loop: candidate issue, request
# stage, search pipeline, two-minimum search and the left winner candidates.
LOOP_REGISTER = re.compile(
    r"^(c_(req|winner|addr|offset)|req_\w+|s[1-4]_\w+|run_\w+|left_\w+|update_\w+|"
    r"other_count|cur_(valid|last)|issue_end)(\\?\[|\$|$)")
PORT_INTERFACES = ("est_", "ren_", "pnl_", "reg_", "scan_")


def read_table(path):
    if not path.exists():
        sys.exit(f"missing table {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_summary(path):
    return {row["item"]: row["value"] for row in read_table(path)}


def number(text):
    return float(text) if text not in ("", None) else None


def clean(name):
    return name.replace("\\", "")


def port_interface(port):
    for prefix in PORT_INTERFACES:
        if port.startswith(prefix):
            return f"port {prefix}"
    return "port other"


def unit_of(instance):
    """Class of a register by its instance name."""
    name = clean(instance)
    top, _, rest = name.partition(".")
    if top.startswith("u_estimator_"):
        if rest.startswith("u_cost_tree."):
            return "estimator cost tree"
        if LOOP_REGISTER.match(rest):
            return "estimator loop"
        return "estimator other"
    if top == "u_row_crossbar":
        return "row crossbar"
    if top.startswith("g_lane["):
        return "lanes"
    if top == "u_row_writer":
        return "row writer"
    return re.sub(r"\[\d+\]$", "", top)


def classify(row):
    """Endpoint first: the clock gate, SRAM or port at the end, then an SRAM or
    port at the start, then the scan pins, then the endpoint's unit."""
    end_master = row["end_master"]
    start_master = row["start_master"]
    if end_master.startswith("ICG") and row["end_pin"] == "ENA":
        return "clock-gate enable"
    if end_master.startswith("fakeram"):
        return "SRAM input"
    if end_master == "port":
        return port_interface(clean(row["endpoint"]))
    if start_master.startswith("fakeram"):
        return "SRAM output"
    if start_master == "port":
        return port_interface(clean(row["startpoint"]))
    if row["end_pin"] in ("SI", "SE"):
        return "scan"
    return unit_of(row["end_inst"])


def shape(row):
    cell = number(row["cell_ps"]) or 0.0
    net = number(row["net_ps"]) or 0.0
    launch = number(row["launch_ps"])
    total = cell + net + (launch or 0.0)
    logic = int(row["stages"])
    vt_total = sum(int(row[key]) for key in ("vt_sl", "vt_l", "vt_r")) or 1
    return {
        "stages": logic,
        "launch": launch,
        "cell_share": 100.0 * cell / total if total else 0.0,
        "net_share": 100.0 * net / total if total else 0.0,
        "vt": "/".join(f"{100.0 * int(row[key]) / vt_total:.0f}" for key in ("vt_sl", "vt_l", "vt_r")),
        "distance": number(row["distance_um"]),
        "wire": number(row["wire_um"]),
        "wire_max": number(row["wire_max_um"]),
        "fanout": int(row["fanout_max"] or 0),
        "per_stage": cell / logic if logic else 0.0,
    }


def path_table(rows, title):
    lines = [f"**{title}**", "",
             "| endpoint | class | slack (ps) | stages | launch (ps) | cell / wire % | Vt SL/L/R % "
             "| start-end (um) | wire sum / max net (um) | max fanout |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for row in rows:
        data = shape(row)
        launch = f"{data['launch']:.1f}" if data["launch"] is not None else "port"
        lines.append(
            f"| {clean(row['endpoint'])} | {row['class']} | {float(row['slack_ps']):.2f} | {data['stages']} "
            f"| {launch} | {data['cell_share']:.0f} / {data['net_share']:.1f} | {data['vt']} "
            f"| {data['distance']:.1f} | {data['wire']:.1f} / {data['wire_max']:.1f} | {data['fanout']} |")
    return lines + [""]


def class_table(rows, title):
    totals = {}
    for row in rows:
        slack = float(row["slack_ps"])
        entry = totals.setdefault(row["class"], [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] += min(slack, 0.0)
    lines = [f"**{title}**", "", "| class | endpoints | WNS (ps) | TNS (ps) |", "|---|---|---|---|"]
    for name, (count, worst, total) in sorted(totals.items(), key=lambda item: item[1][1]):
        lines.append(f"| {name} | {count} | {worst:.2f} | {total:.2f} |")
    if not totals:
        lines.append("| none | 0 | | |")
    return lines + [""]


def near_table(rows, title):
    totals = {}
    for row in rows:
        slack = float(row["slack_ps"])
        entry = totals.setdefault(row["class"], [0, None])
        entry[0] += 1
        entry[1] = slack if entry[1] is None else min(entry[1], slack)
    lines = [f"**{title}**", "", "| class | endpoints | worst slack (ps) |", "|---|---|---|"]
    for name, (count, worst) in sorted(totals.items(), key=lambda item: item[1][1]):
        lines.append(f"| {name} | {count} | {worst:.2f} |")
    return lines + [""]


def skew_lines(skew_rows, summary):
    earliest = min(float(summary["clock_register_min_ps"]), float(summary["clock_macro_min_ps"]))
    latest = max(float(summary["clock_register_max_ps"]), float(summary["clock_macro_max_ps"]))
    lines = [
        f"Clock arrivals in this session (midway between early and late): registers "
        f"{float(summary['clock_register_min_ps']):.1f} to {float(summary['clock_register_max_ps']):.1f} ps, "
        f"SRAM clock pins {float(summary['clock_macro_min_ps']):.1f} to {float(summary['clock_macro_max_ps']):.1f} ps, "
        f"so the spread is {latest - earliest:.1f} ps and a register at arrival L may take "
        f"{SKEW_LIMIT_PS:.0f} + {earliest:.1f} - L ps before the {SKEW_LIMIT_PS:.0f} ps limit.", "",
        "| endpoint register | slack (ps) | clock (ps) | downstream setup (ps) | hold D / all inputs (ps) "
        "| tree room (ps) | usable delay (ps) | closes |",
        "|---|---|---|---|---|---|---|---|"]
    closed = 0
    recovered = 0.0
    needed = 0.0
    for row in skew_rows:
        slack = float(row["endpoint_slack_ps"])
        clock = number(row["clock_ps"])
        downstream = number(row["downstream_setup_ps"])
        hold_all = number(row["hold_all_ps"])
        if clock is None or downstream is None or hold_all is None:
            sys.exit(f"incomplete skew row for {row['instance']}")
        room = SKEW_LIMIT_PS + earliest - clock
        usable = max(0.0, min(downstream, hold_all - HOLD_KEEP_PS, room))
        closes = usable >= -slack
        closed += closes
        recovered += min(usable, -slack)
        needed += -slack
        lines.append(
            f"| {clean(row['instance'])} | {slack:.2f} | {clock:.1f} | {downstream:.1f} "
            f"| {float(row['hold_d_ps']):.1f} / {hold_all:.1f} | {room:.1f} | {usable:.1f} | {'yes' if closes else 'no'} |")
    lines += ["", f"Useful skew alone closes {closed} of {len(skew_rows)} failing register endpoints and takes "
              f"{recovered:.1f} ps of the {needed:.1f} ps TNS."]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, type=Path, help="prefix of the func session's tables")
    parser.add_argument("--shift", required=True, type=Path, help="prefix of the shift session's tables")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    def table(prefix, suffix):
        return Path(f"{prefix}.{suffix}")

    func = read_summary(table(args.func, "summary.tsv"))
    shift = read_summary(table(args.shift, "summary.tsv"))
    failing = read_table(table(args.func, "paths.tsv"))
    near = read_table(table(args.func, "near.tsv"))
    after = read_table(table(args.func, "after.tsv"))
    skew = read_table(table(args.func, "skew.tsv"))
    shift_failing = read_table(table(args.shift, "paths.tsv"))
    for row in failing + near + after + shift_failing:
        row["class"] = classify(row)
    if len(failing) != int(func["before_failing_endpoints"]):
        sys.exit("failing path table and summary disagree")

    lines = []
    lines += class_table(failing, "Func, failing setup endpoints by class")
    lines += class_table(shift_failing, "Shift, failing setup endpoints by class")
    ranked = sorted(failing + near, key=lambda row: float(row["slack_ps"]))
    lines += path_table(ranked[:10], "Worst ten endpoints, func")
    worst_of = {}
    for row in failing:
        if row["class"] not in worst_of or float(row["slack_ps"]) < float(worst_of[row["class"]]["slack_ps"]):
            worst_of[row["class"]] = row
    lines += path_table(list(worst_of.values()), "Worst failing path of each class, func")
    lines += near_table(near, "Func, endpoints within 0 to +20 ps by class")
    lines += skew_lines(skew, func)
    lines += class_table(after, "Func, endpoints still failing after the Vt swap")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
