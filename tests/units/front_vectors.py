"""Writes pictures and the model's pyramid words and coarse winners for the front end bench."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import mvi_model as mm          # noqa: E402
from model.pictures import views           # noqa: E402

CASES = {
    "uniform": ("uniform112", 512, 40, 0),
    "edges": ("ramp_edges", 1920, 16, 1),
    "ramp": ("ramp", 1088, 24, 2),
}


def write(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def main(out, name):
    profile, width, height, frame = CASES[name]
    g = mm.Geometry(width, height)
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    left, right = views(profile, width, height, frame)
    write(out / "header.hex", [width // 64, height // 8], 2)
    quarter = {}
    for side, picture in (("l", left), ("r", right)):
        write(out / f"pixels_{side}.hex", picture.reshape(-1), 8)
        q = mm.quarter_image(mm.luma(picture), g)
        quarter[side] = q
        words = mm.quarter_words(q, g)
        write(out / f"qwords_{side}.hex", [data for _, _, _, data in words], 64)
    e_left = mm.eighth_image(quarter["l"], g)
    e_right = mm.eighth_image(quarter["r"], g)
    for direction in ("lr", "rl"):
        winners, _ = mm.coarse_search(e_left, e_right, direction, g)
        write(out / f"coarse_{direction}.hex", winners.reshape(-1), 2)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
