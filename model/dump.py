import argparse
import sys

from . import mvi_model as mm
from .gen_cases import CASES, run_case

WHATS = ("quarter", "eighth", "qwords", "ewords", "coarse", "candidates",
         "field", "fieldwords", "crc", "beats")


def signed_hex(value, digits=2):
    return f"-{-value:0{digits}x}" if value < 0 else f"{value:0{digits}x}"


def image_lines(image, rows):
    for r in rows:
        yield f"{r:03x}: " + " ".join(f"{int(p):02x}" for p in image[r])


def block_filter(blocks, wanted):
    return [b for b in blocks if wanted is None or b == wanted]


def dump(args, out):
    case = CASES[args.case]
    rendering = args.what in ("crc", "beats")
    frames = case.renders if rendering else len(case.sizes)
    if not 0 <= args.frame < frames:
        raise ValueError(f"{args.case} has {frames} {'render' if rendering else 'estimation'} frames")
    result = run_case(case, keep_lines=args.what == "beats")

    if rendering:
        rendered = result.renders[args.frame]
        if not 0 <= args.line < len(rendered.crcs):
            raise ValueError(f"panel line {args.line} is outside 0..{len(rendered.crcs) - 1}")
        if args.what == "crc":
            for line, crc in enumerate(rendered.crcs):
                print(f"{line:03x} {crc:08x}", file=out)
        else:
            line = args.line
            for j, data in enumerate(mm.panel_beats(rendered.lines[line])):
                print(f"{line:03x} {j:03x} {data:032x}", file=out)
        return

    estimation = result.estimations[args.frame]
    g = estimation.geometry
    view = args.view
    direction = args.direction

    if args.what in ("quarter", "eighth"):
        image = getattr(estimation, f"{'q' if args.what == 'quarter' else 'e'}_{'left' if view == 'l' else 'right'}")
        if args.row is not None and not 0 <= args.row < image.shape[0]:
            raise ValueError(f"row {args.row} is outside 0..{image.shape[0] - 1}, pad rows included")
        rows = range(image.shape[0]) if args.row is None else [args.row]
        for text in image_lines(image, rows):
            print(text, file=out)

    elif args.what == "qwords":
        image = estimation.q_left if view == "l" else estimation.q_right
        for row, bank, address, data in mm.quarter_words(image, g):
            if args.row is None or row == args.row:
                print(f"{row:03x} {bank:x} {address:02x} {data:064x}", file=out)

    elif args.what == "ewords":
        image = estimation.e_left if view == "l" else estimation.e_right
        for row, address, data in mm.eighth_words(image, g):
            if args.row is None or row == args.row:
                print(f"{row:03x} {address:02x} {data:064x}", file=out)

    elif args.what == "coarse":
        winners, records = estimation.coarse[direction]
        blocks = [(ex, ey) for ey in range(g.ney) for ex in range(g.nex)]
        for ex, ey in block_filter(blocks, args.block):
            tried = records[(ex, ey)]
            print(f"{ex:02x} {ey:02x} winner {int(winners[ey, ex]):02x}", file=out)
            if args.block is not None:
                for k, raw, d, cost in tried:
                    print(f"  {k:x} {'d=' + str(raw):<4} {signed_hex(raw)} "
                          f"{d:02x} {cost:03x}", file=out)

    elif args.what == "candidates":
        _, results = estimation.quarter[direction]
        blocks = [(bx, by) for by in range(g.nby) for bx in range(g.nbx)]
        for bx, by in block_filter(blocks, args.block):
            result = results[(bx, by)]
            cost_entry = result.winner << 24 | result.best << 12 | result.next
            print(f"{bx:02x} {by:02x} best {result.best:03x} next {result.next:03x} "
                  f"win {result.win:x} winner {result.winner:02x} "
                  f"cost entry {cost_entry:08x}", file=out)
            for k, raw, d, cost in result.candidates:
                print(f"  {k:x} {mm.QUARTER_CANDIDATES[k]:<4} {signed_hex(raw)} "
                      f"{d:02x} {cost:03x}", file=out)

    elif args.what == "field":
        blocks = [(bx, by) for by in range(g.nby) for bx in range(g.nbx)]
        for bx, by in block_filter(blocks, args.block):
            entry = int(estimation.field[by, bx])
            print(f"{bx:02x} {by:02x} {entry:05x} occ_l {entry >> 18 & 1} "
                  f"occ_r {entry >> 17 & 1} amb {entry >> 16 & 1} "
                  f"dL {entry >> 8 & 0xFF:02x} dR {entry & 0xFF:02x}", file=out)

    elif args.what == "fieldwords":
        for (bank, address), word in sorted(mm.field_words(estimation.field).items()):
            print(f"{bank:x} {address:03x} {word:010x}", file=out)


def parse_block(text):
    first, second = text.split(",")
    return int(first, 0), int(second, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.dump",
        description="Print model internals of a testbench case in hexadecimal.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("what", choices=WHATS)
    parser.add_argument("--frame", type=int, default=0,
                        help="estimation frame, or render frame for crc and beats")
    parser.add_argument("--view", choices=("l", "r"), default="l")
    parser.add_argument("--direction", choices=("lr", "rl"), default="lr")
    parser.add_argument("--block", type=parse_block, help="bx,by (or ex,ey for coarse)")
    parser.add_argument("--row", type=int, help="one pyramid row")
    parser.add_argument("--line", type=int, default=0, help="panel line for beats")
    args = parser.parse_args(argv)
    try:
        dump(args, sys.stdout)
    except ValueError as error:
        parser.error(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
