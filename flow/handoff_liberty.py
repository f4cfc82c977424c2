#!/usr/bin/env python3
"""Compare a level's timing view with the routed level at one corner."""
import argparse
import re
import sys

# the view may differ from the routed level by this share of the path's own arrival, or by the floor
SHARE = 0.02
FLOOR_PS = 2.0



def read_ports(path):
    slacks = {}
    insertions = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 9:
                name, direction = fields[1:3]
                slacks[name] = {"direction": direction,
                                "max": tuple(fields[3:6]), "min": tuple(fields[6:9])}
            elif fields[0] == "insertion" and len(fields) == 5:
                insertions[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks, insertions


def read_clock_tree_arcs(path, pins):
    """{(pin, sense, min|max, table): first value}, at zero input transition."""
    arcs = {}
    depth = 0
    pin = pin_depth = None
    timing = timing_depth = table = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            opened = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if opened and opened.group(1) in pins:
                pin, pin_depth = opened.group(1), depth
            elif pin and re.match(r"timing\s*\(\s*\)\s*\{", text):
                timing, timing_depth = {}, depth
            elif timing is not None:
                attribute = re.match(r"(timing_type|timing_sense)\s*:\s*(\w+)", text)
                values = re.match(r'values\s*\(\s*"([^"]+)"', text)
                if attribute:
                    timing[attribute.group(1)] = attribute.group(2)
                elif re.match(r"(cell_rise|cell_fall)\s*\(", text):
                    table = text.split("(")[0].strip()
                elif values and table:
                    timing[table] = float(values.group(1).split(",")[0])
                    table = None
            depth += text.count("{") - text.count("}")
            if timing is not None and depth == timing_depth:
                kind = timing.get("timing_type", "")
                if kind.endswith("_clock_tree_path"):
                    for table_name in ("cell_rise", "cell_fall"):
                        if table_name in timing:
                            key = (pin, timing.get("timing_sense", "positive_unate"), kind.split("_")[0], table_name)
                            arcs[key] = timing[table_name]
                timing = None
            if pin and depth == pin_depth:
                pin = None
    return arcs


def allowed(arrival):
    return max(FLOOR_PS, SHARE * abs(arrival))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="port table of the routed level")
    parser.add_argument("--view", required=True, help="port table of the timing view")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--name", required=True, help="level and corner, for the messages")
    args = parser.parse_args()

    try:
        routed, insertions = read_ports(args.routed)
        view, _ = read_ports(args.view)
        if not insertions:
            raise ValueError(f"{args.routed} holds no clock insertion")
        arcs = read_clock_tree_arcs(args.liberty, set(insertions))
    except (OSError, ValueError) as error:
        print(f"liberty: {args.name}: {error}")
        return 1

    misses = []
    compared = 0
    unbound = []
    worst = (0.0, "")
    for name in sorted(set(routed) | set(view)):
        if name not in view or name not in routed:
            misses.append(f"{name} is only in the {'routed level' if name in routed else 'view'}")
            continue
        for side, check in (("max", "setup"), ("min", "hold")):
            routed_slack, arrival, bound = routed[name][side]
            view_slack = view[name][side][0]
            if bound == "1":
                unbound.append(f"{name} {check}")
                continue
            if "INF" in (routed_slack, view_slack):
                if routed_slack != view_slack:
                    misses.append(f"{name} {check} is timed in only one: routed {routed_slack}, view {view_slack}")
                continue
            difference = float(view_slack) - float(routed_slack)
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{name} {check}")
            if abs(difference) > allowed(float(arrival)):
                misses.append(f"{name} {check} slack {view_slack} ps in the view against {routed_slack} ps routed"
                              f" ({difference:+.1f} ps, arrival {arrival} ps)")
    if compared == 0:
        misses.append("no port slack was compared")
    print(f"liberty: {args.name} {compared} port checks compared, largest difference {worst[0]:+.2f} ps at {worst[1] or '-'}")
    if unbound:
        print(f"liberty: {args.name} not compared, bound by a maximum delay that ignores clock latency: {', '.join(unbound)}")

    within = 0
    # the view's insertion of the rising edge, at no input transition, must lie among the routed registers' arrivals
    for port, (count, earliest, latest) in sorted(insertions.items()):
        low, high = earliest * (1 - SHARE), latest * (1 + SHARE)
        values = [arcs.get((port, "positive_unate", side, "cell_rise")) for side in ("min", "max")]
        if None in values:
            misses.append(f"{port} has no min and max clock tree path in the view")
            continue
        print(f"liberty: {args.name} {port} insertion {values[0]:.1f} to {values[1]:.1f} ps in the view, "
              f"routed {earliest:.1f} to {latest:.1f} ps over {count} registers")
        if low <= values[0] <= values[1] <= high:
            within += 1
        else:
            misses.append(f"{port} insertion {values[0]:.1f} to {values[1]:.1f} ps is not within {low:.1f} to {high:.1f} ps")

    print(f"liberty: {args.name} {within} of {len(insertions)} clock insertions lie among the routed arrivals")
    if misses:
        for miss in misses[:40]:
            print(f"liberty: {args.name} miss: {miss}")
        print(f"liberty: {args.name} fails, {len(misses)} misses")
        return 1
    print(f"liberty: {args.name} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
