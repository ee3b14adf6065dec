#!/usr/bin/env python3
"""Compares two clock reports (flow/clock_report.tcl logs) figure by figure.

Every insertion, mean and skew of each clock, the SRAM clock offset range,
the skew with the SRAM clock pins, and each SRAM's clock pin arrival and
offset must lie within --tolerance ps of the reference. A figure that is in
one report and not the other fails, and so does a report without figures.
"""
import argparse
import re
import sys

PATTERNS = [
    (re.compile(r"^(SS|FF) (\S+): (\d+) registers, insertion ([-0-9.]+) to ([-0-9.]+) ps, mean ([-0-9.]+) ps, "
                r"skew ([-0-9.]+) ps$"),
     lambda m: {f"{m[1]} {m[2]} {key}": float(value) for key, value in
                (("min insertion", m[4]), ("max insertion", m[5]), ("mean insertion", m[6]), ("skew", m[7]))}),
    (re.compile(r"^(SS|FF) SRAM clock offset: ([-0-9.]+) to ([-0-9.]+) ps over (\d+) macros$"),
     lambda m: {f"{m[1]} SRAM offset min": float(m[2]), f"{m[1]} SRAM offset max": float(m[3])}),
    (re.compile(r"^(SS|FF) core_clk skew with the SRAM clock pins: ([-0-9.]+) ps$"),
     lambda m: {f"{m[1]} skew with SRAM clock pins": float(m[2])}),
    (re.compile(r"^(SS|FF) (\S+): clock pin ([-0-9.]+) ps, \d+ launch registers, offset ([-0-9.]+) ps$"),
     lambda m: {f"{m[1]} {m[2]} clock pin": float(m[3]), f"{m[1]} {m[2]} offset": float(m[4])}),
]


def figures(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                for pattern, convert in PATTERNS:
                    match = pattern.match(line)
                    if match:
                        found.update(convert(match))
    if not found:
        sys.exit(f"error: no clock figures in {', '.join(paths)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", nargs="+", required=True, help="clock report logs of the reference layout")
    parser.add_argument("--changed", nargs="+", required=True, help="clock report logs of the changed layout")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    reference = figures(args.reference)
    changed = figures(args.changed)
    faults = 0
    worst = (0.0, "")
    for key in sorted(set(reference) | set(changed)):
        if key not in reference or key not in changed:
            print(f"FAIL {key}: in one report only")
            faults += 1
            continue
        difference = changed[key] - reference[key]
        if abs(difference) > worst[0]:
            worst = (abs(difference), key)
        if abs(difference) > args.tolerance:
            print(f"FAIL {key}: {changed[key]:.1f} ps against {reference[key]:.1f} ps")
            faults += 1
    print(f"Clock comparison: {len(reference)} figures, largest difference {worst[0]:.1f} ps ({worst[1]})")
    if faults:
        print(f"Clock comparison FAIL: {faults} figures differ by more than {args.tolerance} ps")
        sys.exit(1)
    print(f"Clock comparison passed: every figure within {args.tolerance} ps")


if __name__ == "__main__":
    main()
