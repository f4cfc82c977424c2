#!/usr/bin/env python3
"""Write the lane's supply sources for the sign-off's drop analysis: every point where an M7 strap of the top
crosses an M6 strap of the same net in the lane, in the lane's coordinates, into the [power] table of its
configuration."""
import argparse
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for match in WIRE.finditer(block):
            if match.group(1) != layer:
                continue
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            found.setdefault(net, []).append((x1, y1, x2, y2))
    return units, text, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_def")
    parser.add_argument("top_def")
    parser.add_argument("config")
    parser.add_argument("--instance", default="u_lane0")
    args = parser.parse_args()

    units, _, lane_straps = straps(args.lane_def, "M6")
    top_units, top_text, top_straps = straps(args.top_def, "M7")
    if units != top_units:
        sys.exit("power sources: the two DEFs use different units")
    place = re.search(r"- %s cde_lane \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;" % re.escape(args.instance), top_text)
    if not place:
        sys.exit(f"power sources: {args.instance} is not placed unrotated in {args.top_def}")
    origin_x, origin_y = int(place.group(1)), int(place.group(2))

    lines = []
    for net in ("VDD", "VSS"):
        rows = []
        for x1, y1, x2, y2 in sorted(lane_straps.get(net, []), key=lambda strap: strap[1]):
            if y1 != y2:
                continue
            low, high = sorted((x1, x2))
            crossings = sorted({x - origin_x for x, ya, xb, yb in top_straps.get(net, [])
                                if x == xb and min(ya, yb) <= origin_y + y1 <= max(ya, yb) and low <= x - origin_x <= high})
            if crossings:
                rows.append(", ".join(f'["M6", {x / units:.3f}, {y1 / units:.3f}]' for x in crossings))
        if not rows:
            sys.exit(f"power sources: no M7 strap of {net} crosses an M6 strap of the lane")
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {row}," for row in rows)
        lines.append("]")
        print(f"power sources: {net} {sum(row.count('M6') for row in rows)} points on {len(rows)} straps")

    config = open(args.config).read().split("\n")
    start = next(i for i, line in enumerate(config) if line.startswith("sources.VDD = ["))
    end = start
    for _ in range(2):
        end = next(i for i in range(end + 1, len(config)) if config[i] == "]")
    config[start:end + 1] = lines
    open(args.config, "w").write("\n".join(config))


if __name__ == "__main__":
    main()
