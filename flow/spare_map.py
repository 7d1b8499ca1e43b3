#!/usr/bin/env python3
# Spare cell map

import argparse
import re
import struct
import zlib
from pathlib import Path

COLOURS = {
    "background": (255, 255, 255),
    "macro": (190, 200, 215),
    "logic": (150, 150, 150),
    "spare": (215, 30, 30),
    "outline": (0, 0, 0),
}


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in re.findall(pattern, section, re.M)]
    if not components:
        raise SystemExit(f"spare_map: no placed components in {path}")
    return die, components


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF's macros, logic cells and spare cells")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_components(args.def_file)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    # Paint a box in die microns
    def paint(x0, y0, x1, y1, colour):
        left, right = int((x0 - die[0]) * args.scale), int((x1 - die[0]) * args.scale)
        bottom, top = int((y0 - die[1]) * args.scale), int((y1 - die[1]) * args.scale)
        for y in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw macros, then logic, then spares over them
    spares = 0
    layers = {"macro": [], "logic": [], "spare": []}
    for name, master, x, y, orient in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            raise SystemExit(f"spare_map: no size for {master}")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        kind = "spare" if name.startswith(args.prefix) else "macro" if size_y > 2.0 else "logic"
        layers[kind].append((x, y, x + size_x, y + size_y))
        spares += kind == "spare"
    for kind in ("macro", "logic"):
        for box in layers[kind]:
            paint(*box, COLOURS[kind])
    grow = 1.0
    for x0, y0, x1, y1 in layers["spare"]:
        paint(x0 - grow, y0 - grow, x1 + grow, y1 + grow, COLOURS["spare"])
    for x0, y0, x1, y1 in [(die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])]:
        paint(x0, y0, x1, y1, COLOURS["outline"])
    write_png(args.out, pixels, width, height)
    print(f"spare_map: {args.out}, {spares} spares, {len(layers['logic'])} other cells, {width} x {height} px")


if __name__ == "__main__":
    main()
