"""Write the estimation core bench inputs and expected results of one model case.

Run from the repository root: python3 -m tests.units.estcore_vectors CASE OUT_DIR
The files are scratch data for estcore_tb and are not kept in the repository.
"""
import argparse
import sys
from pathlib import Path

from model.gen_cases import CASES, run_case


def write_hex(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("out", type=Path)
    args = parser.parse_args(argv)

    case = CASES[args.case]
    result = run_case(case)
    args.out.mkdir(parents=True, exist_ok=True)
    params = [len(result.estimations), case.cons_thr, case.amb_thr]
    for k, estimation in enumerate(result.estimations):
        g = estimation.geometry
        params += [g.width // 64, g.height // 8]
        write_hex(args.out / f"quarter_l_{k}.hex", estimation.q_left.reshape(-1), 2)
        write_hex(args.out / f"quarter_r_{k}.hex", estimation.q_right.reshape(-1), 2)
        for direction in ("lr", "rl"):
            winners, _ = estimation.coarse[direction]
            write_hex(args.out / f"coarse_{direction}_{k}.hex", winners.reshape(-1), 2)
            _, results = estimation.quarter[direction]
            entries = [results[(bx, by)].winner << 24 | results[(bx, by)].best << 12
                       | results[(bx, by)].next
                       for by in range(g.nby) for bx in range(g.nbx)]
            write_hex(args.out / f"cost_{direction}_{k}.hex", entries, 8)
        write_hex(args.out / f"field_{k}.hex", estimation.field.reshape(-1), 5)
    write_hex(args.out / "params.hex", params, 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
