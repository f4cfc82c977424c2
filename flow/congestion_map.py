#!/usr/bin/env python3
"""Draw the global router's congestion report over the macros of a placed level, as a PPM image."""
import argparse
import re
import sys


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("congestion map: no DIEAREA in " + args.def_file)
    width, height = (float(die.group(3)) / units, float(die.group(4)) / units)
    sizes = macro_sizes(args.lef)
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        master = match.group(2)
        if master in sizes:
            w, h = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = float(match.group(3)) / units, float(match.group(4)) / units
            macros.append((x, y, x + w, y + h))
    if not macros:
        sys.exit("congestion map: no macro of the given LEFs is placed in " + args.def_file)

    cells = []
    for match in re.finditer(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             open(args.report).read()):
        capacity, usage = int(match.group(1)), int(match.group(2))
        cells.append((usage / max(capacity, 1), *map(float, match.group(4, 5, 6, 7))))

    columns, rows = int(width * args.scale) + 1, int(height * args.scale) + 1
    image = [[(255, 255, 255)] * columns for _ in range(rows)]

    def paint(box, colour):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for row in range(max(0, y0), min(rows, y1 + 1)):
            line = image[rows - 1 - row]
            for column in range(max(0, x0), min(columns, x1 + 1)):
                line[column] = colour

    for box in macros:
        paint(box, (200, 200, 210))
    for ratio, *box in cells:
        shade = max(0, min(160, int(160 * (ratio - 1) * 4)))
        paint(box, (255, 160 - shade, 0))

    with open(args.output, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (columns, rows))
        for line in image:
            out.write(bytes(value for pixel in line for value in pixel))
    print(f"congestion map: {len(cells)} gcells over capacity, {len(macros)} macros, {args.output}")


if __name__ == "__main__":
    main()
