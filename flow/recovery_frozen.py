#!/usr/bin/env python3
"""Power recovery: stop on a moved, added or changed cell.

Compares the components of the final DEF with those of the start DEF. Fill
(source DIST) is left out, since it comes out and goes back. Every other start
cell must stand in the final DEF at the same place and orientation with the
same master, except
  - the removed hold cells, which must be gone, and
  - the Vt swaps, whose master must be the listed one.
No cell may be added, except those that --added lists (release 2.0's hold
buffers), which must stand in the final DEF, and no cell may move, except
those that --moved lists (release 2.1's cells moved onto the rail stacks),
which must have moved. Where a sign-off configuration is given (1.2), its
[frozen] except list must name exactly the removed cells; release 2.0's
configuration freezes only the SoC's view, against another layout. The
release's targets on the final cells are checked too: at most
--max-hold-cells hold cells and an SLVT share of the standard cells of at
most --max-slvt-pct.
"""
import argparse
import re
import sys
import tomllib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                sys.exit(f"error: {path}: component line not understood: {pending.strip()[:120]}")
            name, master, rest = match.groups()
            pending = ""
            if "+ SOURCE DIST" in rest:
                continue
            place = PLACE.search(rest)
            if not place:
                sys.exit(f"error: {path}: component {name} has no place")
            cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if not inside:
        sys.exit(f"error: {path} has no COMPONENTS section")
    return cells




def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--removed", required=True, help="one cell name a line")
    parser.add_argument("--swaps", required=True, help="table of cell, from, to")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list to compare")
    parser.add_argument("--added", help="cells that the stage may add, one a line")
    parser.add_argument("--moved", help="cells that the stage may move, one a line")
    parser.add_argument("--resized", help="table of cell, from, to: cells that may take a new master and move")
    parser.add_argument("--hold-pattern", default="hold", help="name prefix of the hold cells")
    parser.add_argument("--max-hold-cells", type=int, required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed = {line.strip() for line in open(args.removed) if line.strip()}
    swaps = {}
    with open(args.swaps) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["cell", "from", "to"]:
            sys.exit(f"error: {args.swaps} starts with {header}, not cell, from, to")
        for line in handle:
            cell, old, new = line.rstrip("\n").split("\t")
            swaps[cell] = (old, new)
    resized_moving = {}
    if args.resized:
        with open(args.resized) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["cell", "from", "to"]:
                sys.exit(f"error: {args.resized} starts with {header}, not cell, from, to")
            for line in handle:
                cell, old, new = line.rstrip("\n").split("\t")
                resized_moving[cell] = (old, new)
                if cell in swaps:
                    sys.exit(f"error: {cell} is in both {args.swaps} and {args.resized}")
                swaps[cell] = (old, new)
    excepted = None
    if args.config:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        excepted = set(config.get("frozen", {}).get("except", []))

    faults = []

    def fault(text):
        faults.append(text)
        print("FAIL " + text)

    for name in sorted(removed - set(start)):
        fault(f"removed cell {name} is not in the start layout")
    for name in sorted(removed & set(final)):
        fault(f"removed cell {name} is still in the final layout")
    allowed = set()
    if args.added:
        allowed = {line.strip() for line in open(args.added) if line.strip()}
    for name in sorted(allowed - set(final)):
        fault(f"added cell {name} is not in the final layout")
    for name in sorted(allowed & set(start)):
        fault(f"added cell {name} was already in the start layout")
    for name in sorted(set(final) - set(start) - allowed):
        fault(f"cell {name} ({final[name][0]}) was added")
    for name in sorted(set(start) - set(final) - removed):
        fault(f"cell {name} ({start[name][0]}) is gone but not listed as removed")
    may_move = set()
    if args.moved:
        may_move = {line.strip() for line in open(args.moved) if line.strip()}
    for name in sorted(may_move - (set(start) & set(final))):
        fault(f"moved cell {name} is not in both layouts")
    moved = resized = 0
    for name in sorted(set(start) & set(final)):
        old = start[name]
        new = final[name]
        if old[1:] != new[1:] and name in resized_moving:
            print(f"Resized cell {name} moved from ({old[1]} {old[2]}) to ({new[1]} {new[2]}), as it may")
        elif old[1:] != new[1:] and name in may_move:
            moved += 1
            print(f"Listed cell {name} moved from ({old[1]} {old[2]}) to ({new[1]} {new[2]}), as it may")
        elif name in may_move:
            fault(f"listed cell {name} did not move")
        elif old[1:] != new[1:]:
            moved += 1
            fault(f"cell {name} moved from ({old[1]} {old[2]}) {old[3]} to ({new[1]} {new[2]}) {new[3]}")
        want = old[0]
        if name in swaps:
            if swaps[name][0] != old[0]:
                fault(f"swap of {name} is from {swaps[name][0]}, the start layout has {old[0]}")
            want = swaps[name][1]
        if new[0] != want:
            fault(f"cell {name} is {new[0]}, expected {want}")
        if new[0] != old[0]:
            resized += 1
    for name in sorted(set(swaps) - set(start)):
        fault(f"swapped cell {name} is not in the start layout")
    if excepted is None:
        print("Except list: no configuration given, not compared")
    elif excepted != removed:
        fault(f"{args.config}: [frozen] except names {len(excepted)} cells, the stage removed {len(removed)} "
              f"({len(excepted - removed)} listed but kept, {len(removed - excepted)} removed but not listed)")
    standard = [master for master, *_ in final.values()
                 if not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    slvt_pct = 100.0 * slvt / len(standard)
    holds = sum(1 for name in final if name.startswith(args.hold_pattern))
    if holds > args.max_hold_cells:
        fault(f"{holds} hold cells, over the target of {args.max_hold_cells}")
    if slvt_pct > args.max_slvt_pct:
        fault(f"SLVT share {slvt_pct:.2f}% of {len(standard)} standard cells, over the target of {args.max_slvt_pct}%")
    print(f"Final cells: {len(standard)} standard cells, {holds} hold cells, SLVT {slvt} ({slvt_pct:.2f}%)")
    print(f"Frozen cells: {len(start)} in the start layout (fill left out), {len(removed)} removed, "
          f"{resized} with a new master, {moved} moved, {len(set(final) - set(start))} added")
    if faults:
        print(f"Frozen check FAIL: {len(faults)} faults")
        sys.exit(1)
    print("Frozen check passed")


if __name__ == "__main__":
    main()
