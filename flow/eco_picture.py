#!/usr/bin/env python3
"""Draws the cells that an ECO added and removed over the layout, as a PNG.

With --changed, cells whose master changed (a Vt swap or a resize) are drawn
too, in orange.
"""
import argparse
import re
import struct
import zlib

BACKGROUND = (255, 255, 255)
CELL = (205, 205, 205)
MACRO = (150, 185, 230)
REMOVED = (20, 20, 20)
ADDED = (220, 30, 30)
CHANGED = (240, 140, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    units = 1000
    die = None
    components = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
    return die, components


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=560)
    parser.add_argument("--changed", action="store_true", help="draw cells whose master changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, start = def_components(args.start)
    _, final = def_components(args.final)
    if die is None or not final:
        raise SystemExit("eco_picture: no die area or no components in the DEF")
    scale = args.width / die[0]
    width = args.width
    height = int(round(die[1] * scale))
    pixels = [BACKGROUND] * (width * height)

    def fill(x, y, w, h, colour, least=1):
        x0 = int(x * scale)
        y0 = int(y * scale)
        x1 = max(x0 + least, int((x + w) * scale))
        y1 = max(y0 + least, int((y + h) * scale))
        for row in range(max(0, y0), min(height, y1)):
            flipped = height - 1 - row
            for column in range(max(0, x0), min(width, x1)):
                pixels[flipped * width + column] = colour

    def size(master, orient):
        if master not in sizes:
            raise SystemExit(f"eco_picture: no LEF size for {master}")
        w, h = sizes[master]
        return (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)

    # Cells first, then the removed and the added ones on top, at least two
    # pixels wide so that single gates show.
    for name, (master, x, y, orient) in final.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith("FILLER"):
            continue
        w, h = size(master, orient)
        fill(x, y, w, h, MACRO if master.startswith("fakeram") else CELL)
    removed = [name for name in start if name not in final and not name.startswith("FILLER")]
    added = [name for name in final if name not in start and not name.startswith("FILLER")]
    changed = []
    if args.changed:
        changed = [name for name in final if name in start and final[name][0] != start[name][0]
                   and not name.startswith("FILLER")]
        for name in changed:
            master, x, y, orient = final[name]
            w, h = size(master, orient)
            fill(x, y, w, h, CHANGED)
    for name in removed:
        master, x, y, orient = start[name]
        w, h = size(master, orient)
        fill(x, y, w, h, REMOVED, least=2)
    for name in added:
        master, x, y, orient = final[name]
        w, h = size(master, orient)
        fill(x, y, w, h, ADDED, least=2)
    write_png(args.out, pixels, width, height)
    text = f"{len(added)} cells added (red), {len(removed)} removed (black)"
    if args.changed:
        text += f", {len(changed)} with a new master (orange)"
    print(f"{text}, picture {width} x {height}")


if __name__ == "__main__":
    main()
