import argparse
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from . import mvi_model as mm
from .pictures import PROFILES, views

FORMAT = 1
STREAMS = ("est_l", "est_r", "ren_l", "ren_r")
SHORT_ROW, LONG_ROW, SHORT_FRAME, LONG_FRAME = range(4)
KIND_NAMES = ("short row", "long row", "short frame", "long frame")

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_ROOT = REPOSITORY / "tests" / "cases"


@dataclass(frozen=True)
class Malformation:
    stream: int                 # index into STREAMS
    kind: int
    frame: int                  # estimation frame for est_*, render frame for ren_*
    row: int
    value: int

    def word(self):
        return (self.stream << 30 | self.kind << 28 | self.frame << 24
                | self.row << 12 | self.value)


@dataclass
class Case:
    name: str
    profile: str
    sizes: list                 # (W, H) of every estimation frame
    renders: int
    slant: int = 1
    cons_thr: int = 2
    amb_thr: int = 16
    malformations: list = field(default_factory=list)

    def texture_frame(self, k):
        return k


CASES = {case.name: case for case in (
    Case("workload_zero", "zero", [(1920, 32)] * 3, 2),
    Case("workload_uniform112", "uniform112", [(1920, 32)] * 3, 2),
    Case("step", "step", [(1920, 32)] * 3, 2),
    Case("ramp_edges", "ramp_edges", [(1920, 16)] * 2, 1, cons_thr=1, amb_thr=64),
    Case("pad_rows", "ramp", [(512, 24)] * 2, 1),
    Case("coarse_rows", "ramp_edges", [(1920, 16), (1920, 64)], 1, slant=3),
    Case("resize", "uniform112", [(512, 16), (512, 24), (512, 16)], 2),
    Case("full_frame", "ramp_edges", [(1920, 1080)] * 2, 1),
    Case("pair_restart", "uniform112", [(64, 16)] * 2, 1),
    Case("malformed", "ramp", [(512, 32)] * 3, 2, malformations=[
        Malformation(0, SHORT_ROW, 0, 3, 100),
        Malformation(0, SHORT_FRAME, 0, 30, 40),
        Malformation(1, LONG_ROW, 0, 6, 7),
        Malformation(0, LONG_FRAME, 1, 0, 2),
        Malformation(1, SHORT_FRAME, 1, 29, 17),
        Malformation(2, SHORT_ROW, 0, 9, 1),
        Malformation(2, SHORT_FRAME, 0, 20, 5),
        Malformation(3, LONG_ROW, 0, 31, 3),
        Malformation(3, LONG_FRAME, 1, 0, 1),
    ]),
)}


# STREAM BEATS

def frame_beats(picture, width, height, malformations):
    """Beats of one frame of one view with its malformations applied.

    picture covers the frame and the extra rows and columns that a long row or
    a long frame sends.
    """
    half = width // 2
    counts = [half] * height
    ends = [True] * height
    for m in malformations:
        if m.kind == SHORT_ROW:
            counts[m.row] = m.value
        elif m.kind == LONG_ROW:
            counts[m.row] = half + m.value
        elif m.kind == LONG_FRAME:
            counts += [half] * m.value
            ends += [True] * m.value
    for m in malformations:
        if m.kind == SHORT_FRAME:
            counts = counts[:m.row] + [m.value]
            ends = ends[:m.row] + [False]

    beats = []
    for y, (count, end) in enumerate(zip(counts, ends)):
        for b in range(count):
            beats.append(mm.Beat(mm.pack_beat(picture[y, 2 * b], picture[y, 2 * b + 1]),
                                 last=end and b == count - 1, user=not beats))
    return beats


def stream_beats(case, stream, frames):
    """All beats of one stream over its frames, in order."""
    view = STREAMS[stream].endswith("_r")
    beats = []
    for k in range(frames):
        width, height = case.sizes[k]
        own = [m for m in case.malformations if m.stream == stream and m.frame == k]
        extra_rows = max([m.value for m in own if m.kind == LONG_FRAME], default=0)
        extra_columns = 2 * max([m.value for m in own if m.kind == LONG_ROW], default=0)
        pictures = views(case.profile, width, height, case.texture_frame(k),
                         rows=height + extra_rows, columns=width + extra_columns)
        beats += frame_beats(pictures[view], width, height, own)
    return beats


# SEQUENCING

@dataclass
class CaseResult:
    estimations: list
    renders: list
    status: int


def received_frames(case):
    """Pictures that the four stream inputs deliver, and the STATUS error bits."""
    frames = {}
    status = 0
    for stream, name in enumerate(STREAMS):
        count = len(case.sizes) if name.startswith("est") else case.renders
        if not any(m.stream == stream for m in case.malformations):
            # well-formed beats deliver the pictures unchanged, so skip the slow beat loop
            frames[name] = [views(case.profile, *case.sizes[k], case.texture_frame(k))[stream % 2]
                            for k in range(count)]
            continue
        beats = stream_beats(case, stream, count)
        got, errors = mm.receive_stream(beats, case.sizes[:count])
        if len(got) != count:
            raise RuntimeError(f"{case.name}: {name} delivered {len(got)} of {count} frames")
        frames[name] = got
        status |= errors.word() << (4 * stream)
    return frames, status


def run_case(case, keep_lines=False):
    """Estimation frame k uses the field of frame k-1 for candidate T, and
    render frame k uses the field of estimation frame k."""
    frames, status = received_frames(case)
    estimations = []
    previous = None
    for k, size in enumerate(case.sizes):
        geometry = mm.Geometry(*size)
        estimation = mm.estimate(frames["est_l"][k], frames["est_r"][k], geometry,
                                 previous, case.cons_thr, case.amb_thr)
        estimations.append(estimation)
        previous = estimation.field
    renders = []
    for k in range(case.renders):
        geometry = mm.Geometry(*case.sizes[k])
        renders.append(mm.render(frames["ren_l"][k], frames["ren_r"][k],
                                 estimations[k].field, geometry, case.slant, keep_lines))
    return CaseResult(estimations, renders, status)


# FILES

def banner(script="model/gen_cases.py"):
    return f"// generated by {script}, do not edit\n"


def header_lines(case, status):
    lines = [
        (FORMAT, "format"),
        (PROFILES.index(case.profile), f"profile {case.profile}"),
        (len(case.sizes), "estimation frames"),
        (case.renders, "render frames"),
        (case.slant, "SLANT"),
        (case.cons_thr, "CONS_THR"),
        (case.amb_thr, "AMB_THR"),
        (len(case.malformations), "malformations"),
        (status, "STATUS error bits"),
    ]
    for k, (width, height) in enumerate(case.sizes):
        lines += [(width // 64, f"frame {k} W/64"), (height // 8, f"frame {k} H/8"),
                  (case.texture_frame(k), f"frame {k} texture frame")]
    for m in case.malformations:
        lines.append((m.word(), f"{STREAMS[m.stream]} frame {m.frame} row {m.row} "
                                f"{KIND_NAMES[m.kind]} {m.value}"))
    return "".join(f"{value:08x} // {note}\n" for value, note in lines)


def write_case(case, root=CASE_ROOT):
    result = run_case(case)
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()
    (folder / "header.hex").write_text(banner() + header_lines(case, result.status))
    for k, estimation in enumerate(result.estimations):
        text = "".join(f"{int(e):05x}\n" for e in estimation.field.reshape(-1))
        (folder / f"field_{k}.hex").write_text(banner() + text)
    for k, rendered in enumerate(result.renders):
        text = "".join(f"{crc:08x}\n" for crc in rendered.crcs)
        (folder / f"crc_{k}.hex").write_text(banner() + text)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the expected data of the testbench cases.")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", type=Path, default=CASE_ROOT)
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}; known: {', '.join(CASES)}")
    total = time.perf_counter()
    for name in names:
        start = time.perf_counter()
        write_case(CASES[name], args.out)
        print(f"{name}: {time.perf_counter() - start:.2f} s")
    print(f"total: {time.perf_counter() - total:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
