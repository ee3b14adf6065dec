"""Writes each mutant of a table into its own copy of the sources and runs the
unit bench that must fail on it.

Usage: python3 tests/mutants/kills.py TABLE SOURCE_ROOT OUT [--jobs N]

SOURCE_ROOT holds rtl/, tb/ and tests/ (the repository, or the patched copy
of release 1.1). A mutant is killed when its bench exits with an error and
one of its logs holds the expected failure line. The script exits 1 if any
mutant survives, if an edit does not match its text exactly once, or if a
bench cannot be built or runs out of time; each of these is named.
"""

import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

TIMEOUT_S = 900


def bench_command(bench, out):
    """The command that runs one unit bench inside a source copy."""
    if bench == "field_store":
        return ["make", "--no-print-directory", "-f", "tests/units/estcore.mk", f"UNIT_BUILD={out}",
                "unit-field-store"], {}
    if bench == "pyramid":
        return ["make", "--no-print-directory", "-f", "tests/units/estfront.mk", f"UNIT_BUILD={out}",
                "unit-pyramid"], {}
    if bench == "render":
        return ["sh", "tests/units/run_render.sh", str(out / "render")], {"RENDER_ONLY": "narrow"}
    if bench == "regs_cdc":
        return ["sh", "tests/units/run.sh", "regs_cdc"], {"UNIT_BUILD": str(out)}
    raise ValueError(f"unknown bench {bench}")


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or not all(fields):
            raise SystemExit(f"{path}:{number}: expected six tab-separated fields")
        rows.append(dict(zip(("name", "file", "text", "replacement", "bench", "failure"), fields), line=number))
    if not rows:
        raise SystemExit(f"{path}: no mutant")
    return rows


def run_one(row, source, out):
    work = out / row["name"]
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    for folder in ("rtl", "tb", "tests"):
        shutil.copytree(source / folder, src / folder)
    target = src / row["file"]
    if not target.is_file():
        return row, "error", f"no file {row['file']}"
    text = target.read_text()
    count = text.count(row["text"])
    if count != 1:
        return row, "error", f"text found {count} times in {row['file']}"
    target.write_text(text.replace(row["text"], row["replacement"]))
    logs = work / "logs"
    logs.mkdir()
    try:
        command, extra = bench_command(row["bench"], logs)
    except ValueError as error:
        return row, "error", str(error)
    env = dict(os.environ, **extra)
    try:
        result = subprocess.run(command, cwd=src, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_S, check=False)
    except subprocess.TimeoutExpired:
        return row, "error", f"bench {row['bench']} ran out of its {TIMEOUT_S} s"
    (work / "bench.log").write_bytes(result.stdout)
    texts = [result.stdout.decode(errors="replace")]
    texts += [p.read_text(errors="replace") for p in logs.rglob("*.log")]
    found = any(row["failure"] in t for t in texts)
    if result.returncode != 0 and found:
        return row, "killed", f"bench {row['bench']} failed with '{row['failure']}'"
    if result.returncode != 0:
        return row, "error", f"bench {row['bench']} failed without '{row['failure']}', see {work / 'bench.log'}"
    return row, "survived", f"bench {row['bench']} passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    rows = read_table(args.table)
    source = pathlib.Path(args.source).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_one(row, source, out), rows))
    killed = 0
    for row, verdict, detail in results:
        print(f"{verdict:9s} {row['name']}: {detail}")
        killed += verdict == "killed"
    print(f"{killed} of {len(rows)} mutants killed")
    return 0 if killed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
