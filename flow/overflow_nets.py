#!/usr/bin/env python3
"""Overflowed gcells of a global route, the nets through them, and the strips at the macro column ends."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

csv.field_size_limit(1 << 30)

BUFFER = re.compile(r"^(BUF|INV|HB)")
# Cells added by the repairs at placement, the tree and global route, and
# the port buffers.
REPAIR = re.compile(r"^(rebuffer|hold|load_slew|split|wire|clone|remap|input\d|output\d)")
FIXED = re.compile(r"^(PHY_EDGE_ROW|TAP_)")
# Cells that name no unit: synthesized gates, and the cells that the flow adds.
UNNAMED = re.compile(r"^(_|rebuffer|hold|load_slew|split|wire|clone|remap|input\d|output\d|clkbuf|scan_enable|PHY|TAP)")
# Column groups by macro name, west to east.
GROUPS = (
    ("quarter_l", ("u_quarter_l.",)),
    ("quarter_r, coarse, costs", ("u_quarter_r.", "u_coarse.", "u_estimator_")),
    ("field", ("u_field_store.",)),
    ("row banks 0", ("u_row_crossbar.g_side\\[0\\]",)),
    ("row banks 1", ("u_row_crossbar.g_side\\[1\\]",)),
)
MARKER = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


class Layout:
    def __init__(self, prefix):
        self.horizontal = {row["layer"] for row in read_tsv(f"{prefix}.layers.tsv") if row["direction"] == "HORIZONTAL"}
        core = read_tsv(f"{prefix}.core.tsv")[0]
        self.core = tuple(float(core[key]) for key in ("x0", "y0", "x1", "y1"))
        self.cells = read_tsv(f"{prefix}.cells.tsv")
        for cell in self.cells:
            for key in ("x0", "y0", "x1", "y1"):
                cell[key] = float(cell[key])
        self.macros = [cell for cell in self.cells if cell["macro"] == "1"]
        self.nets = collections.defaultdict(lambda: {"driver": None, "loads": [], "pins": [], "clock": False})
        self.inst_pins = collections.defaultdict(list)
        self.kinds = {}
        for pin in read_tsv(f"{prefix}.pins.tsv"):
            pin["x"] = float(pin["x"])
            pin["y"] = float(pin["y"])
            net = self.nets[pin["net"]]
            net["clock"] = pin["clock"] == "1"
            net["pins"].append(pin)
            if pin["output"] == "1":
                net["driver"] = pin
            else:
                net["loads"].append(pin)
            if pin["master"] != "PORT":
                self.inst_pins[pin["inst"]].append(pin)

    def through_buffers(self, pin):
        """Output net of a buffer or inverter that the pin belongs to, else None."""
        if pin["master"] == "PORT" or not BUFFER.match(pin["master"]):
            return None
        for other in self.inst_pins[pin["inst"]]:
            if other["output"] == "1":
                return other["net"]
        return None

    def sinks(self, name, depth=0):
        found = collections.Counter()
        for pin in self.nets[name]["loads"]:
            onward = self.through_buffers(pin) if depth < 40 else None
            if onward:
                found.update(self.sinks(onward, depth + 1))
            elif pin["master"] == "PORT":
                found["port " + pin["inst"]] += 1
            elif pin["master"].startswith("fakeram"):
                found["macro"] += 1
            elif pin["pin"] in ("SI", "SE", "CLK", "clk"):
                found[pin["pin"].upper()] += 1
            else:
                found["logic"] += 1
        return found

    def source(self, name):
        driver = self.nets[name]["driver"]
        for _ in range(40):
            if driver is None or driver["master"] == "PORT" or not BUFFER.match(driver["master"]):
                break
            inputs = [pin for pin in self.inst_pins[driver["inst"]] if pin["output"] != "1"]
            driver = self.nets[inputs[0]["net"]]["driver"] if inputs else None
        return driver

    def kind(self, name):
        if name not in self.kinds:
            self.kinds[name] = self.classify(name)
        return self.kinds[name]

    def classify(self, name):
        sinks = self.sinks(name)
        source = self.source(name)
        ports = [key[5:] for key in sinks if key.startswith("port ")]
        if source is not None and source["master"] == "PORT":
            ports.append(source["inst"])
        scan = sinks.get("SI", 0) + sum(count for key, count in sinks.items() if key.startswith("port scan_out"))
        if self.nets[name]["clock"] or sinks.get("CLK"):
            return "clock"
        if sinks and set(sinks) == {"SE"}:
            return "scan enable"
        if sinks and scan == sum(sinks.values()):
            return "scan chain"
        if scan:
            return "scan chain and logic"
        if ports:
            return "port " + ports[0].split("_")[0]
        if sinks.get("macro") or (source is not None and source["master"].startswith("fakeram")):
            return "SRAM"
        return "logic"

    def repaired(self, name):
        return any(pin["master"] != "PORT" and REPAIR.match(pin["inst"]) for pin in self.nets[name]["pins"])

    def units(self, name, depth=4):
        """Units of the named cells nearest to a net, through at most depth cells."""
        seen = {name}
        frontier = [name]
        for _ in range(depth):
            found = set()
            onward = []
            for net in frontier:
                for pin in self.nets[net]["pins"]:
                    if pin["master"] == "PORT":
                        found.add("port " + pin["inst"].split("_")[0])
                        continue
                    if not UNNAMED.match(pin["inst"]):
                        found.add(unit_name(pin["inst"]))
                    for other in self.inst_pins[pin["inst"]]:
                        if other["net"] not in seen:
                            seen.add(other["net"])
                            onward.append(other["net"])
            if found:
                return found
            frontier = onward
        return {"unknown"}

    def span(self, name):
        xs = [pin["x"] for pin in self.nets[name]["pins"]]
        return max(xs) - min(xs)

    def groups(self):
        """Column groups as (name, x0, x1, bottom, top, [columns]), a column being (x0, x1, bottom, top)."""
        found = []
        for label, patterns in GROUPS:
            macros = [cell for cell in self.macros if cell["name"].startswith(patterns)]
            if not macros:
                continue
            columns = collections.defaultdict(list)
            for cell in macros:
                columns[(cell["x0"], cell["x1"])].append(cell)
            column_list = [(x0, x1, min(cell["y0"] for cell in cells), max(cell["y1"] for cell in cells))
                           for (x0, x1), cells in sorted(columns.items())]
            found.append((label, min(cell["x0"] for cell in macros), max(cell["x1"] for cell in macros),
                          min(cell["y0"] for cell in macros), max(cell["y1"] for cell in macros), column_list))
        return found


def unit_name(instance):
    parts = instance.replace("\\", "").split(".")
    if parts[0] in ("u_row_crossbar", "u_row_writer") and len(parts) > 1:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_markers(path):
    lines = Path(path).read_text().splitlines()
    markers = []
    for index in range(0, len(lines), 4):
        nets = re.findall(r"net:(\S+)", lines[index + 1])
        capacity, usage, over = (int(value) for value in MARKER.search(lines[index + 2]).groups())
        box = tuple(float(value) for value in BOX.search(lines[index + 3]).groups())
        markers.append({"nets": nets, "capacity": capacity, "usage": usage, "over": over, "box": box})
    return markers


def marker_place(layout, marker):
    x0, y0, x1, y1 = marker["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    for macro in layout.macros:
        if x0 < macro["x1"] and x1 > macro["x0"] and y0 < macro["y1"] and y1 > macro["y0"]:
            sides = {"east": abs(macro["x1"] - x), "west": abs(x - macro["x0"]),
                     "north": abs(macro["y1"] - y), "south": abs(y - macro["y0"])}
            side = min(sides, key=sides.get)
            # The SRAM pins face west in R0 and east in MY.
            pins = "east" if macro["orient"] == "MY" else "west"
            return "beside SRAM pins" if side == pins else "beside an SRAM"
    return "strip or channel"


def marker_region(layout, marker, groups):
    x = (marker["box"][0] + marker["box"][2]) / 2
    y = (marker["box"][1] + marker["box"][3]) / 2
    label, x0, x1, bottom, top, _ = min(groups, key=lambda group: max(group[1] - x, x - group[2], 0))
    if y > top:
        return f"{label}, north end"
    if y < bottom:
        return f"{label}, south end"
    return f"{label}, beside"


def cell_area(layout, box):
    x0, y0, x1, y1 = box
    cells = 0.0
    for cell in layout.cells:
        if cell["macro"] == "1" or FIXED.match(cell["name"]):
            continue
        width = min(cell["x1"], x1) - max(cell["x0"], x0)
        height = min(cell["y1"], y1) - max(cell["y0"], y0)
        if width > 0 and height > 0:
            cells += width * height
    return cells


def strips(layout, groups):
    """North and south strips of every group, between its macros and the core edge."""
    _, core_y0, _, core_y1 = layout.core
    for label, x0, x1, bottom, top, _ in groups:
        yield f"{label}, north", (x0, top, x1, core_y1)
        yield f"{label}, south", (x0, core_y0, x1, bottom)


def crossings(layout, guide, groups):
    """Nets whose global route crosses the middle of a column on a horizontal layer, in its end strips."""
    _, core_y0, _, core_y1 = layout.core
    cuts = []
    for label, _, _, _, _, columns in groups:
        for index, (x0, x1, bottom, top) in enumerate(columns):
            name = f"{label} {index}" if len(columns) > 1 else label
            cuts.append((f"{name}, north", (x0 + x1) / 2, top, core_y1))
            cuts.append((f"{name}, south", (x0 + x1) / 2, core_y0, bottom))
    found = collections.defaultdict(set)
    net = None
    with open(guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and fields[4] in layout.horizontal:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
                for cut, x, low, high in cuts:
                    if x0 < x < x1 and y0 < high and y1 > low:
                        found[cut].add(net)
    return cuts, found


def chain_hops(layout):
    """Length of every scan hop, and of every hop between a chain end and its port."""
    hops, ends = [], []
    for name, net in layout.nets.items():
        for pin in net["loads"]:
            if pin["pin"] != "SI" and not (pin["master"] == "PORT" and pin["inst"].startswith("scan_out")):
                continue
            source = layout.source(name)
            if source is None:
                continue
            length = abs(source["x"] - pin["x"]) + abs(source["y"] - pin["y"])
            (ends if "PORT" in (source["master"], pin["master"]) else hops).append(length)
    return hops, ends


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print(("  " + "  ".join(str(cell).rjust(width) if re.fullmatch(r"[-+\d.]+", str(cell)) else str(cell).ljust(width)
                                for cell, width in zip(row, widths))).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--placed", required=True, help="data of the global placement (flow/overflow_data.tcl)")
    parser.add_argument("--routed", required=True, help="data of the database after global route")
    parser.add_argument("--first", required=True, help="data of the database that the first global route saw")
    parser.add_argument("--reports", required=True, help="folder of the congestion reports")
    parser.add_argument("--guide", required=True)
    args = parser.parse_args()

    placed, first, routed = Layout(args.placed), Layout(args.first), Layout(args.routed)
    groups = routed.groups()
    print(f"OVERFLOW {args.label}")

    # OVERFLOW
    stages = (("first global route", "congestion.rpt", first),
              ("after design repair", "congestion_post_repair_design.rpt", None),
              ("after timing repair", "congestion_post_repair_timing.rpt", None),
              ("as detailed routing starts", "congestion_post_recover_power.rpt", routed))
    reports = {}
    rows = []
    for stage, report, _ in stages:
        reports[stage] = read_markers(Path(args.reports) / report)
        rows.append([stage, len(reports[stage]), sum(marker["over"] for marker in reports[stage])])
    table("Overflow", ["stage", "gcells", "tracks over capacity"], rows)

    # WHERE
    rows = []
    for stage, _, _ in (stages[0], stages[3]):
        places = collections.Counter((marker_region(routed, marker, groups), marker_place(routed, marker))
                                     for marker in reports[stage])
        for (region, place), count in sorted(places.items()):
            rows.append([stage, region, place, count])
    table("Markers by place", ["stage", "column group", "place", "markers"], rows)

    # NETS THROUGH THE OVERFLOWED GCELLS
    for stage, _, layout in (stages[0], stages[3]):
        by_region = collections.defaultdict(set)
        for marker in reports[stage]:
            if marker_place(layout, marker) == "strip or channel":
                by_region[marker_region(layout, marker, groups)].update(marker["nets"])
        rows = []
        for region, names in sorted(by_region.items()):
            kinds = collections.Counter(layout.kind(name) for name in names if name in layout.nets)
            for kind, count in kinds.most_common():
                members = [name for name in names if name in layout.nets and layout.kind(name) == kind]
                rows.append([region, kind, count, sum(1 for name in members if layout.repaired(name)),
                             sum(1 for name in members if layout.span(name) > 40.0)])
            rows.append([region, "all", len(names), sum(1 for name in names if name in layout.nets and layout.repaired(name)),
                         sum(1 for name in names if name in layout.nets and layout.span(name) > 40.0)])
        table(f"Nets through the overflowed gcells in strips and channels, {stage}",
              ["column group", "kind", "nets", "repair buffer", "over 40 um in x"], rows)

    # UNITS
    by_region = collections.defaultdict(set)
    for marker in reports[stages[3][0]]:
        if marker_place(routed, marker) == "strip or channel":
            by_region[marker_region(routed, marker, groups)].update(marker["nets"])
    rows = []
    for region, names in sorted(by_region.items()):
        units = collections.Counter()
        for name in names:
            units.update(routed.units(name))
        rows.append([region, len(names), ", ".join(f"{unit} {count}" for unit, count in units.most_common(6))])
    table("Units on the nets through the overflowed gcells in strips and channels, as detailed routing starts",
          ["column group", "nets", "nets by unit named nearest (a net may count for several)"], rows)

    # STRIP DENSITY
    rows = []
    for (name, box) in strips(routed, groups):
        area = (box[2] - box[0]) * (box[3] - box[1])
        if area <= 0:
            continue
        rows.append([name, f"{area:.0f}", f"{100 * cell_area(placed, box) / area:.1f}",
                     f"{100 * cell_area(routed, box) / area:.1f}"])
    table("Cell density of the end strips, taps and end caps aside (%)",
          ["strip", "area um2", "global placement", "global route"], rows)

    # CROSSINGS
    cuts, found = crossings(routed, args.guide, groups)
    rows = []
    for cut, *_ in cuts:
        names = found.get(cut, set())
        kinds = collections.Counter(routed.kind(name) for name in names)
        rows.append([cut, len(names), sum(1 for name in names if routed.repaired(name)),
                     kinds["scan chain"] + kinds["scan chain and logic"], kinds["logic"]])
    table("Nets whose global route passes a column end on a horizontal layer",
          ["column end", "nets", "repair buffer", "scan", "logic"], rows)

    # SCAN CHAINS
    hops, ends = chain_hops(placed)
    hops.sort()
    print(f"\nScan hops at global placement: {len(hops)}, {sum(hops) / 1000:.1f} mm in all, median "
          f"{statistics.median(hops):.1f} um, 99th percentile {hops[int(0.99 * len(hops))]:.0f} um, "
          f"{sum(1 for hop in hops if hop > 50)} over 50 um")
    print(f"Chain ends to their ports: {sum(ends):.0f} um in all, worst {max(ends):.0f} um")


if __name__ == "__main__":
    sys.exit(main())
