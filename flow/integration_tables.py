#!/usr/bin/env python3
"""Write the tables of the integration notes from the logs of the project's own checks."""

import argparse
import pathlib
import re
import sys

from latency_records import table

LANES = 8
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift", "capture")
NUMBER = r"-?\d+(?:\.\d+)?"


class TableError(Exception):
    pass


def read_lines(path):
    try:
        return pathlib.Path(path).read_text().splitlines()
    except FileNotFoundError:
        raise TableError(f"{path} is missing")
    except OSError as error:
        raise TableError(f"{path} cannot be read: {error.strerror}")


def span(values, unit=""):
    low, high = min(values), max(values)
    if f"{low:.1f}" == f"{high:.1f}":
        return f"{low:.1f}{unit}"
    return f"{low:.1f} to {high:.1f}{unit}"


def count_span(values):
    low, high = min(values), max(values)
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def lane_list(lanes):
    lanes = sorted(lanes)
    if len(lanes) > 2 and lanes == list(range(lanes[0], lanes[-1] + 1)):
        return f"{lanes[0]} to {lanes[-1]}"
    if len(lanes) == 1:
        return str(lanes[0])
    return ", ".join(map(str, lanes[:-1])) + f" and {lanes[-1]}"


def table_block(caption, header, rows):
    lines = table(header, rows).splitlines()
    return f".. table:: {caption}\n\n" + "".join(f"   {line}\n" for line in lines)


# clock, slack and offset lines of flat timing, also printed by the crosstalk session with its own tag

CLOCK_PATTERNS = {
    "core": re.compile(rf"core_clk insertion (?P<latest>{NUMBER}) ps \(limit (?P<latest_limit>\d+)\) at \S+, "
                       rf"skew (?P<skew>{NUMBER}) ps \(limit (?P<skew_limit>\d+)\) over (?P<sinks>\d+) sinks, "
                       rf"earliest (?P<earliest>{NUMBER}) ps at \S+"),
    "link": re.compile(rf"lane (?P<lane>\d+) lnk\d+_clk capture insertion (?P<insertion>{NUMBER}) ps "
                       rf"\(limit (?P<insertion_limit>\d+)\), skew (?P<skew>{NUMBER}) ps \(limit (?P<skew_limit>\d+)\) "
                       rf"over (?P<flops>\d+) flops, domain skew (?P<domain_skew>{NUMBER}) ps "
                       rf"\(limit (?P<domain_limit>\d+)\) over (?P<sinks>\d+) sinks"),
    "pin": re.compile(rf"lane (?P<lane>\d+) core_clk pin arrival (?P<late>{NUMBER}) ps late, "
                      rf"(?P<early>{NUMBER}) ps early \(not judged\)"),
    "offset": re.compile(rf"lane (?P<lane>\d+) decision offset (?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps "
                         rf"\(limit \+-(?P<limit>\d+)\)"),
    "window": re.compile(rf"lane (?P<lane>\d+) decision window with on-chip variation (?P<low>{NUMBER}) to "
                         rf"(?P<high>{NUMBER}) ps \(not judged\)"),
}
FLAT_PATTERNS = dict(CLOCK_PATTERNS, **{
    "parasitics": re.compile(r"\d+ drivers of loads have no parasitics"),
    "mean": re.compile(rf"(?:{'|'.join(MODES)}) \w+ mean register arrival {NUMBER} ps \(not judged\)"),
    "slack": re.compile(rf"(?P<mode>{'|'.join(MODES)}) setup wns (?P<setup>{NUMBER}) ps tns {NUMBER} ps, "
                        rf"hold wns (?P<hold>{NUMBER}) ps tns {NUMBER} ps"),
    "outputs": re.compile(rf"(?:{'|'.join(MODES)}) (?:east|AHB) outputs hold {NUMBER} ps \(not judged apart\)"),
    "chain": re.compile(rf"count chain \S+ {NUMBER} ps, mean of \d+"),
    "verdict": re.compile(r"(?P<verdict>passed|fails, \d+ misses:)"),
    "miss": re.compile(r"miss: .*"),
})
PER_LANE = ("link", "pin", "offset", "window")

END_LINE = re.compile(rf"(?P<pin>\S+) \(\S+\)\s+{NUMBER}\s+{NUMBER}\s+(?P<slack>{NUMBER}) \((?:MET|VIOLATED)\)")


def read_clock_lines(path, corner, tag, patterns, skip=()):
    """Every line of the tag at the corner, parsed; a line of the tag that no pattern takes is an error."""
    session = {"lanes": {lane: {} for lane in range(LANES)}, "slack": {}, "lines": {}}
    lines = read_lines(path)
    for number, line in enumerate(lines):
        if not line.startswith(tag + " ") or any(line.startswith(f"{tag} {word} ") for word in skip):
            continue
        rest = line[len(tag) + 1:]
        if not rest.startswith(corner + " "):
            raise TableError(f"{path}: a line of another corner in the {corner} session: {line}")
        rest = rest[len(corner) + 1:]
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(rest)
            if match:
                break
        else:
            raise TableError(f"{path}: unparsed line: {line}")
        values = match.groupdict()
        if kind in PER_LANE:
            lane = int(values.pop("lane"))
            if lane not in session["lanes"]:
                raise TableError(f"{path}: lane {lane} is not one of the {LANES} lanes: {line}")
            if kind in session["lanes"][lane]:
                raise TableError(f"{path}: lane {lane} has two {kind} lines")
            session["lanes"][lane][kind] = {key: float(value) for key, value in values.items()}
        elif kind == "slack":
            mode = values.pop("mode")
            if mode in session["slack"]:
                raise TableError(f"{path}: two slack lines of {mode}")
            session["slack"][mode] = {key: float(value) for key, value in values.items()}
            session["lines"][mode] = number
        elif kind == "core":
            if "core" in session:
                raise TableError(f"{path}: two core_clk insertion lines")
            session["core"] = {key: float(value) for key, value in values.items()}
            session["lines"]["core"] = number
        elif kind == "verdict":
            session["verdict"] = values["verdict"]
    session["text"] = lines
    return session


def require_lanes(session, path, kinds):
    for lane, figures in session["lanes"].items():
        absent = [kind for kind in kinds if kind not in figures]
        if absent:
            raise TableError(f"{path}: lane {lane} has no {' and no '.join(absent)} line")


def read_flat(path, corner):
    session = read_clock_lines(path, corner, "flat:", FLAT_PATTERNS)
    if "verdict" not in session:
        raise TableError(f"{path} has no verdict, so its session did not run to its end")
    if "core" not in session:
        raise TableError(f"{path} has no core_clk insertion line")
    absent = [mode for mode in MODES if mode not in session["slack"]]
    if absent:
        raise TableError(f"{path} has no slack line of {', '.join(absent)}")
    require_lanes(session, path, PER_LANE)
    return session


def read_crosstalk(path, corner):
    # the session's own figures without crosstalk carry the tag "without" and are left to make crosstalk
    session = read_clock_lines(path, corner, "crosstalk: flat with", CLOCK_PATTERNS, skip=("offset",))
    verdicts = [line for line in session["text"]
                if re.fullmatch(rf"crosstalk: flat {corner} (passed|fails, \d+ misses:)", line)]
    if not verdicts:
        raise TableError(f"{path} has no verdict, so its session did not run to its end")
    require_lanes(session, path, ("offset",))
    return session


def least_setup(session, path, corner):
    """The mode with the least setup slack, its ends of that slack and their path group."""
    mode = min(MODES, key=lambda name: session["slack"][name]["setup"])
    start = session["lines"][mode]
    stops = [number for number in session["lines"].values() if number > start]
    group = None
    ends = []
    for line in session["text"][start:min(stops) if stops else None]:
        header = re.fullmatch(r"(max_delay/setup|min_delay/hold) group (\S+)", line)
        if header:
            group = header.group(2) if header.group(1) == "max_delay/setup" else None
            continue
        if line.startswith("Startpoint:"):
            break
        match = END_LINE.fullmatch(line)
        if match and group:
            ends.append((float(match.group("slack")), match.group("pin"), group))
    if not ends:
        raise TableError(f"{path}: no setup ends are reported for {mode}")
    worst = min(slack for slack, _, _ in ends)
    if f"{worst:.1f}" != f"{session['slack'][mode]['setup']:.1f}":
        raise TableError(f"{path}: the worst reported setup end of {mode} ({worst:.2f} ps) is not its "
                         f"wns ({session['slack'][mode]['setup']:.1f} ps)")
    worst_ends = [(pin, group) for slack, pin, group in ends if f"{slack:.1f}" == f"{worst:.1f}"]
    return mode, worst, worst_ends


def clock_arrival(flat, runs):
    rows = []
    for label, pick in (
        ("``core_clk``, arrival at a lane's pin",
         lambda session: (span([session["lanes"][lane]["pin"]["late"] for lane in range(LANES)]), "not judged")),
        ("``core_clk``, earliest arrival at a sink",
         lambda session: (f"{session['core']['earliest']:.1f}", "not judged")),
        ("``core_clk``, latest arrival at a sink",
         lambda session: (f"{session['core']['latest']:.1f}", f"{session['core']['latest_limit']:.0f}")),
        (f"``core_clk``, skew over {flat['slow']['core']['sinks']:,.0f} sinks",
         lambda session: (f"{session['core']['skew']:.1f}", f"{session['core']['skew_limit']:.0f}")),
        (f"``lnkN_clk``, arrival at the {lane_figure(flat, 'flops')} capture flops",
         lambda session: link_figure(session, "insertion", "insertion_limit")),
        ("``lnkN_clk``, skew among the capture flops",
         lambda session: link_figure(session, "skew", "skew_limit")),
        (f"``lnkN_clk``, skew over the domain's {lane_figure(flat, 'sinks')} sinks",
         lambda session: link_figure(session, "domain_skew", "domain_limit")),
    ):
        figures = {corner: pick(session) for corner, session in flat.items()}
        limits = {limit for _, limit in figures.values()}
        if len(limits) != 1:
            raise TableError(f"the corners give different limits for {label}")
        rows.append([label] + [figures[corner][0] for corner in CORNERS] + [limits.pop()])
    if {session["core"]["sinks"] for session in flat.values()} != {flat["slow"]["core"]["sinks"]}:
        raise TableError("the corners count different core_clk sinks")
    return table_block(f"Clock arrival from the pin, in ps (flat timing of {runs}, SS and FF)",
                       ["figure", "SS", "FF", "limit"], rows)


def lane_figure(flat, key):
    return count_span([int(session["lanes"][lane]["link"][key]) for session in flat.values() for lane in range(LANES)])


def link_figure(session, key, limit_key):
    links = [session["lanes"][lane]["link"] for lane in range(LANES)]
    limits = {link[limit_key] for link in links}
    if len(limits) != 1:
        raise TableError(f"the lanes give different limits for {key}")
    return span([link[key] for link in links]), f"{limits.pop():.0f}"


def flat_slack(flat, paths, runs):
    rows = [[f"``{mode}``"] + [f"{flat[corner]['slack'][mode][check]:.1f}" for corner in CORNERS for check in ("setup", "hold")]
            for mode in MODES]
    text = table_block(f"Worst slack across both levels with every lane expanded, in ps (flat timing of {runs}, SS and FF)",
                       ["mode", "SS setup", "SS hold", "FF setup", "FF hold"], rows)
    mode, worst, ends = least_setup(flat["slow"], paths["slow"], "slow")
    pin, group = ends[0]
    names = {re.sub(r"^u_lane\d+/", "", end) for end, _ in ends}
    lanes = [int(re.match(r"u_lane(\d+)/", end).group(1)) for end, _ in ends if end.startswith("u_lane")]
    if len(names) == 1 and len(lanes) == len(ends) > 1:
        where = f"``{names.pop()}`` of lanes {lane_list(lanes)} alike"
    else:
        where = f"``{pin}``"
    text += f"\nThe least setup slack at SS is {worst:.1f} ps in ``{mode}``, at {where} (path group ``{group}``).\n"
    return text


def decision_offsets(flat, crosstalk, runs):
    limits = {figures["offset"]["limit"] for session in list(flat.values()) + list(crosstalk.values())
              for figures in session["lanes"].values()}
    if len(limits) != 1:
        raise TableError("the sessions give different limits for the decision offset")
    rows = []
    windows = []
    for lane in range(LANES):
        cells = [lane]
        for sessions in (flat, crosstalk):
            for corner in CORNERS:
                offset = sessions[corner]["lanes"][lane]["offset"]
                cells.append(f"{offset['low']:.1f} to {offset['high']:.1f}")
        rows.append(cells)
        windows.append([lane] + [f"{flat[corner]['lanes'][lane]['window']['low']:.1f} to "
                                 f"{flat[corner]['lanes'][lane]['window']['high']:.1f}" for corner in CORNERS])
    return (table_block(f"Decision offset from the pin-referred core edge, in ps (flat timing and its crosstalk "
                        f"reading, {runs}, SS and FF)",
                        ["lane", "SS", "FF", "SS, crosstalk", "FF, crosstalk"], rows)
            + f"\nThe specification's limit is {limits.pop():.0f} ps either way.\n\n"
            + table_block(f"Decision window with on-chip variation, in ps (flat timing of {runs}, not judged)",
                          ["lane", "SS", "FF"], windows))


# floorplan, scan and cell-count logs

def find(lines, path, pattern, what):
    for line in lines:
        match = re.fullmatch(pattern, line)
        if match:
            return match
    raise TableError(f"{path} has no {what} line")


def read_targets(path, level):
    lines = read_lines(path)
    find(lines, path, rf"targets: {level} meets its floorplan and scan targets", "verdict")
    spares = find(lines, path, r"targets: (\d+) logic cells and (\d+) spare cells in (\d+) clusters \(.*\)", "spare cell")
    reach = find(lines, path, rf"targets: farthest logic cell from a spare cluster ({NUMBER}) um \(\S+\), limit (\d+) um",
                 "spare reach")
    flops = find(lines, path, r"targets: (\d+) of (\d+) flops on chains \(.*\), (\d+) on none, and \d+ spare flops", "flop")
    clocks = {}
    for line in lines:
        match = re.fullmatch(r"targets: chain (\d+) has \d+ flops and \d+ lane segments, starts at \S+, clocked from (\S+)", line)
        if match:
            clocks[int(match.group(1))] = match.group(2)
    return {"spares": int(spares.group(2)), "clusters": int(spares.group(3)), "reach": float(reach.group(1)),
            "reach_limit": int(reach.group(2)), "chained": int(flops.group(1)), "flops": int(flops.group(2)),
            "unchained": int(flops.group(3)), "clocks": clocks}


def read_vt(path):
    lines = read_lines(path)
    find(lines, path, r"vt: (passed|fails, \d+ misses:)", "verdict")
    cells = find(lines, path, r"vt: cells: cde_lane (\d+) logic, (\d+) spare; cde_top (\d+) logic, (\d+) spare; "
                 r"whole design (\d+) logic, (\d+) spare", "cell count")
    values = [int(value) for value in cells.groups()]
    return {"cde_lane": values[0:2], "cde_top": values[2:4], "whole": values[4:6]}


def spare_cells(targets, vt, runs):
    for level in ("cde_lane", "cde_top"):
        if targets[level]["spares"] != vt[level][1]:
            raise TableError(f"{level} has {targets[level]['spares']} spare cells placed and {vt[level][1]} routed")
    for index, what in ((0, "logic"), (1, "spare")):
        if vt["whole"][index] != LANES * vt["cde_lane"][index] + vt["cde_top"][index]:
            raise TableError(f"the whole design's {what} cells are not {LANES} lanes and the top")
    rows = [[f"``{level}``", targets[level]["clusters"], f"{vt[level][1]:,}", f"{vt[level][0]:,}",
             f"{targets[level]['reach']:.1f} um (limit {targets[level]['reach_limit']} um)"] for level in ("cde_lane", "cde_top")]
    rows.append(["whole block", LANES * targets["cde_lane"]["clusters"] + targets["cde_top"]["clusters"],
                 f"{vt['whole'][1]:,}", f"{vt['whole'][0]:,}", ""])
    return table_block(f"Spare cells of each level (make targets on the placed layouts and make vt-share on the "
                       f"routed netlists of {runs})",
                       ["level", "clusters", "spare cells", "logic cells", "farthest logic cell from a cluster"], rows)


CHAIN_LINE = re.compile(r"chains: (\w+) chain (\d+) has (\d+) flops \((\d+) falling-edge, (\d+) with a reset\), "
                        r"(inverting|not inverting), shifts through in (\d+) cycles")


def read_chains(path, level):
    lines = read_lines(path)
    chains = {}
    for line in lines:
        match = CHAIN_LINE.fullmatch(line)
        if match:
            if match.group(1) != level:
                raise TableError(f"{path}: a chain of {match.group(1)} in the log of {level}: {line}")
            chains[int(match.group(2))] = tuple(int(value) if value.isdigit() else value for value in match.groups()[2:])
        elif line.startswith("chains: ") and not line.startswith("chains: wrote "):
            raise TableError(f"{path}: unparsed line: {line}")
    written = find(lines, path, rf"chains: wrote (\d+) chains of {level} to \S+", "closing")
    if sorted(chains) != list(range(int(written.group(1)))):
        raise TableError(f"{path} reports chains {sorted(chains)}, not the {written.group(1)} it wrote")
    return chains


def scan_chains(chains, targets, runs):
    lane, top = chains["cde_lane"], chains["cde_top"]
    if sorted(lane) != [0, 1]:
        raise TableError(f"the lane has chains {sorted(lane)}, not 0 and 1")
    for chain in range(2 * LANES):
        if top.get(chain) != lane[chain % 2]:
            raise TableError(f"chain {chain} of the top is not the lane's chain {chain % 2}")
    clocks = targets["cde_top"]["clocks"]

    def cells(figures):
        flops, falling, reset, inverting, cycles = figures
        return [f"{flops:,}", f"{reset:,}", f"{falling:,}", "yes" if inverting == "inverting" else "no", f"{cycles:,}"]

    rows = [["2N, N = 0 to 7", f"lane N, ``{clocks.get(0)}``"] + cells(lane[0]),
            ["2N + 1", "lane N, ``lnkN_clk``"] + cells(lane[1])]
    for chain in sorted(top):
        if chain >= 2 * LANES:
            if chain not in clocks:
                raise TableError(f"the top's targets log gives no clock for chain {chain}")
            rows.append([chain, f"top, ``{clocks[chain]}``"] + cells(top[chain]))
    if clocks.get(0) is None or any(clocks.get(2 * index + 1) != f"lnk{index}_clk" for index in range(LANES)):
        raise TableError("the top's targets log does not give the lanes' chains their clocks")
    text = table_block(f"Scan chains (make scan-shift, traced on the routed netlists of {runs})",
                       ["chain", "level and domain", "flops", "with a reset", "falling-edge", "inverting", "shift cycles"],
                       rows)
    lane_flops = sum(figures[0] for figures in lane.values())
    top_flops = sum(figures[0] for chain, figures in top.items() if chain >= 2 * LANES)
    for level, traced in (("cde_lane", lane_flops), ("cde_top", top_flops)):
        if targets[level]["chained"] != traced:
            raise TableError(f"{level} has {targets[level]['chained']} flops on chains placed and {traced} routed")
    rows = []
    for label, level in (("each ``cde_lane``", "cde_lane"), ("``cde_top``, own flops", "cde_top")):
        figures = targets[level]
        rows.append([label, f"{figures['flops']:,}", f"{figures['chained']:,}", f"{figures['unchained']:,}",
                     share(figures["chained"], figures["flops"])])
    whole = {key: LANES * targets["cde_lane"][key] + targets["cde_top"][key] for key in ("flops", "chained", "unchained")}
    rows.append(["whole block", f"{whole['flops']:,}", f"{whole['chained']:,}", f"{whole['unchained']:,}",
                 share(whole["chained"], whole["flops"])])
    return text, table_block(f"Flops on chains (make targets on the placed layouts of {runs})",
                             ["part", "flops", "on chains", "on no chain", "share"], rows)


def share(part, whole):
    if whole == 0:
        raise TableError("a level has no flops")
    value = 100 * part / whole
    return "100%" if part == whole else f"{value:.2f}%"


# the latency record that make latency-phases writes

def latency_summary(path, runs):
    lines = read_lines(path)
    if not lines or not re.fullmatch(r"\.\. written by \S+ from make latency-phases; do not edit", lines[0]):
        raise TableError(f"{path} is not the record that make latency-phases writes")

    def section(title):
        for index, line in enumerate(lines[:-1]):
            if line == title and re.fullmatch(r"-+", lines[index + 1]):
                end = next((later for later in range(index + 2, len(lines) - 1)
                            if re.fullmatch(r"-+", lines[later + 1]) and len(lines[later + 1]) == len(lines[later])),
                           len(lines))
                return lines[index + 2:end]
        raise TableError(f"{path} has no section {title}")

    def rows_of(body):
        rules = [index for index, line in enumerate(body) if re.fullmatch(r"=+(  +=+)*", line)]
        if len(rules) < 3:
            raise TableError(f"{path}: a table is cut short")
        return [line for line in body[rules[1] + 1:rules[2]] if line.strip()]

    phases = {}
    for row in rows_of(section("Latency of every block")):
        fields = row.split()
        if len(fields) < 2 or not fields[0].isdigit() or fields[1] not in CORNERS:
            raise TableError(f"{path}: unparsed row: {row}")
        phases.setdefault(fields[1], set()).add(int(fields[0]))

    spans = {}
    for row in rows_of(section("Phases by latency")):
        match = re.fullmatch(r"(\w+)\s+(\d+)\s+(\d+ at .+)", row)
        if not match or match.group(1) not in CORNERS:
            raise TableError(f"{path}: unparsed row: {row}")
        spans.setdefault(match.group(1), {})[int(match.group(2))] = match.group(3).strip()
    for corner in CORNERS:
        if sorted(spans.get(corner, {})) != list(range(LANES)) or corner not in phases:
            raise TableError(f"{path} does not give every lane at the {corner} corner")

    rows = []
    for corner in CORNERS:
        groups = {}
        for lane, text in spans[corner].items():
            groups.setdefault(text, []).append(lane)
        for text, lanes in sorted(groups.items(), key=lambda item: min(item[1])):
            rows.append([CORNERS[corner], len(phases[corner]), lane_list(lanes), text])

    result = [line for line in section("Result")]
    while result and not result[-1].strip():
        result.pop()
    if not any(line.strip() for line in result):
        raise TableError(f"{path} has no result")
    return (table_block(f"Latency that each lane kept across the forwarded-clock phases, in core cycles "
                        f"(make latency-phases, gate-level simulation of {runs})",
                        ["corner", "phases", "lanes", "latency at phases (ps)"], rows)
            + "\n" + "\n".join(result).strip("\n") + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="run name of the lane layout")
    parser.add_argument("--top", required=True, help="run name of the top layout")
    parser.add_argument("--flat", nargs=2, action="append", required=True, metavar=("CORNER", "LOG"))
    parser.add_argument("--crosstalk", nargs=2, action="append", required=True, metavar=("CORNER", "LOG"))
    parser.add_argument("--vt-share", required=True, metavar="LOG")
    parser.add_argument("--targets", nargs=2, action="append", required=True, metavar=("LEVEL", "LOG"))
    parser.add_argument("--chains", nargs=2, action="append", required=True, metavar=("LEVEL", "LOG"))
    parser.add_argument("--latency", required=True, metavar="RECORD")
    parser.add_argument("--out", required=True, metavar="DIR")
    args = parser.parse_args(argv)
    generator = pathlib.Path(sys.argv[0]).as_posix()

    try:
        for name in (args.lane, args.top):
            if not re.fullmatch(r"[A-Z]\d+", name):
                raise TableError(f"{name!r} is no run name")
        runs = f"{args.lane} and {args.top}"
        for option, given, wanted in (("--flat", args.flat, CORNERS), ("--crosstalk", args.crosstalk, CORNERS),
                                      ("--targets", args.targets, ("cde_lane", "cde_top")),
                                      ("--chains", args.chains, ("cde_lane", "cde_top"))):
            if sorted(key for key, _ in given) != sorted(wanted):
                raise TableError(f"{option} must name {' and '.join(wanted)} once each")
        flat_paths = dict(args.flat)
        flat = {corner: read_flat(flat_paths[corner], corner) for corner in CORNERS}
        crosstalk = {corner: read_crosstalk(path, corner) for corner, path in args.crosstalk}
        targets = {level: read_targets(path, level) for level, path in args.targets}
        vt = read_vt(args.vt_share)
        chains = {level: read_chains(path, level) for level, path in args.chains}

        chain_table, flop_table = scan_chains(chains, targets, runs)
        tables = {
            "clock_arrival": ("flat-timing", clock_arrival(flat, runs)),
            "flat_slack": ("flat-timing", flat_slack(flat, flat_paths, runs)),
            "decision_offsets": ("flat-timing and make crosstalk", decision_offsets(flat, crosstalk, runs)),
            "spare_cells": ("targets and make vt-share", spare_cells(targets, vt, runs)),
            "scan_chains": ("scan-shift and make targets", chain_table),
            "scan_flops": ("targets", flop_table),
            "latency_phases_summary": ("latency-phases", latency_summary(args.latency, runs)),
        }
    except TableError as error:
        print(f"integration: {error}", file=sys.stderr)
        return 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (targets_made, text) in tables.items():
        path = out / f"{name}.rst"
        path.write_text(f".. written by {generator} from make {targets_made} on {runs}; do not edit\n\n{text}")
        print(f"integration: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
