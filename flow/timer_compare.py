#!/usr/bin/env python3
import argparse
import math
import sys

CHECKS = {"setup": "max", "hold": "min"}
SMALL_SLACK_PS = {"setup": 100.0, "hold": 25.0}


def fail(message):
    sys.exit(f"timer_compare: {message}")


def read_signoff(path):
    """Worst slack (ps) and its start point per endpoint and check."""
    worst = {check: {} for check in CHECKS}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: slack row with {len(fields)} fields")
            _, min_max, kind, port_flag, value, endpoint, start = fields
            check = kind.split()[-1]
            if CHECKS.get(check) != min_max or port_flag not in ("0", "1"):
                fail(f"{path}:{number}: unknown slack row {fields[:4]}")
            if (port_flag == "1") != kind.startswith("output "):
                fail(f"{path}:{number}: port flag {port_flag} on a {kind} row")
            try:
                slack = float(value) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {value!r} is no number")
            rows += 1
            known = worst[check].get(endpoint)
            if known is None or slack < known[0]:
                worst[check][endpoint] = (slack, start, port_flag == "1")
    if not rows:
        fail(f"{path}: no slack rows")
    return worst, rows


def read_router(path):
    classes = {}
    slacks = {check: {} for check in CHECKS}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "class", "setup_slack_ps", "hold_slack_ps"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields")
            endpoint, kind, setup, hold = fields
            if endpoint in classes:
                fail(f"{path}:{number}: {endpoint} listed twice")
            classes[endpoint] = kind
            for check, value in (("setup", setup), ("hold", hold)):
                if value:
                    slacks[check][endpoint] = float(value)
    if not classes:
        fail(f"{path}: no endpoints")
    return classes, slacks


def read_references(signoff_path, router_path):
    """Port budget reference per clock: pin and latency (ps) on each side."""
    signoff = {}
    with open(signoff_path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    fail(f"{signoff_path}: reference row {fields}")
                signoff[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
    router = {}
    with open(router_path) as table:
        if table.readline().split() != ["clock", "reference_pin", "early_ps", "late_ps"]:
            fail(f"{router_path}: unexpected header")
        for line in table:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            router[clock] = (pin, (float(early) + float(late)) / 2.0)
    if not signoff or set(signoff) != set(router):
        fail(f"port references differ in clocks: sign-off {sorted(signoff)}, router {sorted(router)}")
    return signoff, router


def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def unescaped(name):
    return name.replace("\\", "")


def compare(check, signoff, router, classes):
    signoff_ends = signoff[check]
    router_ends = router[check]
    joined = []
    for endpoint, (slack, start, _) in signoff_ends.items():
        if endpoint in router_ends:
            joined.append((router_ends[endpoint] - slack, endpoint, classes[endpoint], router_ends[endpoint], slack, start))

    # Names on one side only, each with the reason the other side gives.
    loose_router = {unescaped(name): name for name in router_ends if name not in signoff_ends}
    only = []
    for endpoint in sorted(set(signoff_ends) - set(router_ends)):
        if endpoint in classes:
            reason = f"router has no {check} check here"
        elif unescaped(endpoint) in loose_router:
            reason = f"name differs: router calls it {loose_router[unescaped(endpoint)]}"
        else:
            reason = "not an endpoint of the router"
        only.append(("sign-off", endpoint, classes.get(endpoint, "?"), f"{signoff_ends[endpoint][0]:.3f}", reason))
    for endpoint in sorted(set(router_ends) - set(signoff_ends)):
        other = "sign-off has a " + ("setup" if check == "hold" else "hold") + " row for it"
        reason = other if endpoint in signoff["setup" if check == "hold" else "hold"] else "sign-off lists no row for it"
        only.append(("router", endpoint, classes[endpoint], f"{router_ends[endpoint]:.3f}", reason))
    return joined, only


def summary(joined):
    differences = sorted(row[0] for row in joined)
    if not differences:
        return None
    worst = max(joined, key=lambda row: row[0])
    return {
        "count": len(differences),
        "min": differences[0],
        "p1": percentile(differences, 0.01),
        "median": percentile(differences, 0.5),
        "p99": percentile(differences, 0.99),
        "max": differences[-1],
        "worst": worst,
    }


def main():
    parser = argparse.ArgumentParser(description="Join the router's endpoint slacks with sign-off's, per endpoint.")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of one corner and mode")
    parser.add_argument("--router", required=True, help="endpoints.tsv written by flow/timer_compare.tcl")
    parser.add_argument("--label", required=True, help="corner and mode, for the report")
    parser.add_argument("--out", required=True, help="prefix of the joined tables and the report")
    args = parser.parse_args()

    signoff, rows = read_signoff(args.signoff)
    classes, router = read_router(args.router)
    report = [f"{args.label}: {rows} sign-off slack rows, {len(classes)} router endpoints"]
    signoff_reference, router_reference = read_references(args.signoff, args.router.replace(".endpoints.tsv", ".reference.tsv"))
    for clock in sorted(signoff_reference):
        theirs, mine = signoff_reference[clock], router_reference[clock]
        report.append(f"  port reference {clock}: router {mine[0]} at {mine[1]:.3f} ps, sign-off {theirs[0]} at"
                      f" {theirs[1]:.3f} ps, router minus sign-off {mine[1] - theirs[1]:.3f} ps")
    unchecked = {}
    for endpoint, kind in classes.items():
        if endpoint not in router["setup"] and endpoint not in router["hold"]:
            listed = endpoint in signoff["setup"] or endpoint in signoff["hold"]
            unchecked[(kind, listed)] = unchecked.get((kind, listed), 0) + 1
    for (kind, listed), count in sorted(unchecked.items()):
        report.append(f"  router endpoints with no check: {count} {kind}"
                      + (" (sign-off lists them: a finding)" if listed else " (sign-off lists none of them either)"))
    for check in CHECKS:
        joined, only = compare(check, signoff, router, classes)
        with open(f"{args.out}.{check}.tsv", "w") as table:
            table.write("endpoint\tclass\trouter_ps\tsignoff_ps\tdifference_ps\tsignoff_startpoint\n")
            for difference, endpoint, kind, mine, theirs, start in sorted(joined, reverse=True):
                table.write(f"{endpoint}\t{kind}\t{mine:.3f}\t{theirs:.3f}\t{difference:.3f}\t{start}\n")
        with open(f"{args.out}.{check}.only.tsv", "w") as table:
            table.write("listed_by\tendpoint\tclass\tslack_ps\treason\n")
            for row in only:
                table.write("\t".join(row) + "\n")

        report.append(f"{check}: compared {len(joined)}, sign-off only "
                      f"{sum(row[0] == 'sign-off' for row in only)}, router only {sum(row[0] == 'router' for row in only)}")
        reasons = {}
        for row in only:
            key = (row[0], row[2], row[4].split(":")[0])
            reasons[key] = reasons.get(key, 0) + 1
        for (side, kind, reason), count in sorted(reasons.items()):
            report.append(f"  only in {side}: {count} {kind} ({reason})")
        limit = SMALL_SLACK_PS[check]
        small = [row for row in joined if row[4] < limit]
        # A path with a port at either end carries the port budget's reference latency. The split goes by
        # sign-off's worst path, whose start point can differ from the router's.
        def on_port(row):
            return "/" not in row[5] or row[2].endswith("_port")
        internal = [row for row in joined if not on_port(row)]
        port_paths = [row for row in joined if on_port(row)]
        for name, rows_here in ((f"{check} all", joined), (f"{check} sign-off slack < {limit:g} ps", small),
                                (f"{check} register or SRAM to register or SRAM", internal),
                                (f"{check} from or to a port", port_paths)):
            figures = summary(rows_here)
            if figures is None:
                report.append(f"  {name}: no endpoints")
                continue
            difference, endpoint, kind, mine, theirs, start = figures["worst"]
            report.append(f"  {name}: n {figures['count']}  router minus sign-off (ps) min {figures['min']:.3f}"
                          f"  p1 {figures['p1']:.3f}  median {figures['median']:.3f}  p99 {figures['p99']:.3f}"
                          f"  max {figures['max']:.3f}")
            report.append(f"    most optimistic: {endpoint} ({kind}) router {mine:.3f}, sign-off {theirs:.3f},"
                          f" from {start}")
            by_class = {}
            for row in rows_here:
                if row[2] not in by_class or row[0] > by_class[row[2]][0]:
                    by_class[row[2]] = row
            for kind, row in sorted(by_class.items()):
                count = sum(other[2] == kind for other in rows_here)
                report.append(f"    {kind}: n {count}, max {row[0]:.3f} at {row[1]}")
    text = "\n".join(report) + "\n"
    with open(f"{args.out}.report.txt", "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
