#!/usr/bin/env python3
# ECO map: cells, used spares and the ECO's wires in a window

import argparse
import re
from pathlib import Path

import spare_map

COLOURS = {
    "background": (255, 255, 255),
    "macro": (190, 200, 215),
    "logic": (120, 120, 120),
    "spare": (240, 160, 160),
    "used": (200, 0, 0),
    "wire": (0, 60, 220),
    "outline": (0, 0, 0),
}


# Wire segments of the named nets, in microns
def read_wires(path, names, units):
    text = Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    for chunk in re.split(r"\n(?=\s*- )", section):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", chunk)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments += list(zip(points, points[1:]))
    return segments


def main():
    parser = argparse.ArgumentParser(description="Draw the used spares and the ECO's wires of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="file with the ECO's net names")
    parser.add_argument("--used", required=True, help="report whose first word on each line is a used spare")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = spare_map.read_sizes(args.lef)
    _, components = spare_map.read_components(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", Path(args.def_file).read_text()).group(1))
    names = set(Path(args.nets).read_text().split()) - {n for n in Path(args.nets).read_text().split() if n.endswith("_lo")}
    used = {line.split()[0] for line in Path(args.used).read_text().splitlines() if line.strip()}
    x0w, y0w, x1w, y1w = args.window
    width, height = int((x1w - x0w) * args.scale) + 1, int((y1w - y0w) * args.scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    # Paint a box in die microns, clipped to the window
    def paint(x0, y0, x1, y1, colour):
        left, right = int((x0 - x0w) * args.scale), int((x1 - x0w) * args.scale)
        bottom, top = int((y0 - y0w) * args.scale), int((y1 - y0w) * args.scale)
        for y in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw cells, then spares, then the wires over them
    drawn = {"used": 0, "segments": 0}
    for name, master, x, y, orient in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = "used" if name in used else "spare" if name.startswith("spare_") else \
            "macro" if size_y > 2.0 else "logic"
        drawn["used"] += kind == "used"
        paint(x + 0.05, y + 0.05, x + size_x - 0.05, y + size_y - 0.05, COLOURS[kind])
    half = 0.15
    for (xa, ya), (xb, yb) in read_wires(args.def_file, names, units):
        paint(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, COLOURS["wire"])
        drawn["segments"] += 1
    spare_map.write_png(args.out, pixels, width, height)
    print(f"eco_map: {args.out}, {drawn['used']} used spares, {drawn['segments']} wire segments, {width} x {height} px")


if __name__ == "__main__":
    main()
