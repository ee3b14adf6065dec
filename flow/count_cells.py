#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0
BARRED = re.compile(r"^(DFFHQx4|DFFLQx4|DFFASRHQNx1|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_masters(path):
    masters = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELLS:
                masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", help="write the counts to this file too")
    args = parser.parse_args()

    masters = read_masters(args.netlist)
    if not masters:
        sys.exit(f"{args.netlist}: no cells found")

    by_vt = collections.Counter()
    kinds = collections.Counter()
    barred = []
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            kinds["macros" if master.startswith("fakeram") else "other"] += count
            continue
        base = match.group("base")
        by_vt[match.group("vt")] += count
        if base.startswith(("DFF", "SDF")):
            kinds["flip-flops"] += count
        elif base.startswith("ICG"):
            kinds["clock gates"] += count
        elif base.startswith(("TAPCELL", "FILL", "DECAP")):
            kinds["physical"] += count
        else:
            kinds["logic"] += count
        if BARRED.match(base):
            barred.append(f"{master} x{count}")

    standard = sum(by_vt.values()) - kinds["physical"]
    slvt_pct = 100.0 * by_vt["SL"] / standard if standard else 0.0
    lines = [
        f"cells {sum(masters.values())}",
        f"standard_cells {standard}",
        *(f"{kind.replace(' ', '_')} {kinds[kind]}" for kind in sorted(kinds)),
        *(f"vt_{vt} {by_vt[vt]}" for vt in ("L", "R", "SL")),
        f"slvt_pct {slvt_pct:.1f}",
    ]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)

    failed = False
    if "other" in kinds:
        print(f"FAIL: {kinds['other']} cells of unknown libraries", file=sys.stderr)
        failed = True
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT}%", file=sys.stderr)
        failed = True
    if barred:
        print("FAIL: barred cells: " + ", ".join(sorted(barred)), file=sys.stderr)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
