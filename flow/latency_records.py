#!/usr/bin/env python3
"""Write the run records of the latency phase sweep and of the lanes' forwarded clocks."""

import argparse
import pathlib
import re
import sys

LANES = 8
BLOCKS_PER_LANE = 4
# the first synchronizer stage may decide at either edge within this distance of a core edge (ps)
APERTURE = 30


class RecordError(Exception):
    pass


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise RecordError(f"{path} cannot be read: {error.strerror}")


def write_record(paths, text):
    for path in paths:
        path = pathlib.Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def ranges(values):
    """Contiguous runs of a sorted list of phases, as text."""
    return ", ".join(str(run[0]) if len(run) == 1 else f"{run[0]} to {run[-1]}" for run in values)


# latency phase sweep

SIM_PATTERNS = {
    "header": re.compile(r"latency: (\w+), vectors of W = (\d+), table (\d+), latency (\d+), output delay ([\d.]+) ns$"),
    "reset": re.compile(r"latency: (\w+) resets released at (\d+) ps$"),
    "step": re.compile(r"latency: (\w+) step (\d+) phase (\d+) from (\d+) ps$"),
    "block": re.compile(r"latency: (\w+) phase (\d+) lane (\d) block (\d+) e0 (\d+) launch (\d+) latency (-?\d+) output ([\d.]+)$"),
    "count": re.compile(r"latency: (\w+) (\d+) blocks checked, (\d+) errors$"),
    "verdict": re.compile(r"latency: (\w+) (passed|fails)$"),
    "fail": re.compile(r"latency: FAIL(.*)$"),
}


def read_simulation(corner, log_path):
    run = {"steps": [], "blocks": {}, "fails": [], "verdict": None, "outputs": []}
    for line in read_text(log_path).splitlines():
        if not line.startswith("latency:"):
            continue
        for kind, pattern in SIM_PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise RecordError(f"{log_path}: unparsed line: {line}")
        if kind == "fail":
            run["fails"].append(match.group(1).strip(" :"))
            continue
        if match.group(1) != corner:
            raise RecordError(f"{log_path}: a line of corner {match.group(1)} in the {corner} run: {line}")
        if kind == "header":
            run["width"], run["table"], run["latency"] = (int(value) for value in match.group(2, 3, 4))
            run["output_delay"] = float(match.group(5))
        elif kind == "reset":
            run["reset"] = int(match.group(2))
        elif kind == "step":
            run["steps"].append((int(match.group(4)), int(match.group(3))))
        elif kind == "block":
            phase, lane = int(match.group(2)), int(match.group(3))
            run["blocks"].setdefault((phase, lane), []).append(int(match.group(7)))
            run["outputs"].append(float(match.group(8)))
        elif kind == "count":
            run["checked"], run["errors"] = int(match.group(2)), int(match.group(3))
        else:
            run["verdict"] = match.group(2)
    for key in ("latency", "reset", "checked"):
        if key not in run:
            raise RecordError(f"{log_path} has no {key} line; the simulation did not run to its end")
    if not run["steps"]:
        raise RecordError(f"{log_path} shows no phase step")
    return run


def read_violations(path, run):
    """Timing-check violations after the resets, by phase step: first synchronizer stages and others."""
    events = {}
    starts = sorted(run["steps"])
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit():
            raise RecordError(f"{path}:{number}: unparsed line: {line}")
        time, instance, check = int(fields[0]), fields[1], fields[2]
        if time < run["reset"]:
            continue
        phase = None
        for start, step_phase in starts:
            if time >= start:
                phase = step_phase
        # a first synchronizer stage, or a reset synchronizer's stage at the release of its reset
        first = re.search(r"sync\.stage\[0\]", instance) or re.search(r"_reset(_sync)?\.stage\[[01]\]", instance)
        kind = "first" if first else "other"
        events.setdefault(phase, {"first": set(), "other": set()})[kind].add(f"{instance} ({check})")
    return events


def phases_record(args):
    misses = []
    runs = {}
    for corner, side, log_path, violations_path, seconds_path in args.corner:
        run = read_simulation(corner, log_path)
        run["side"] = side
        run["events"] = read_violations(violations_path, run)
        seconds = read_text(seconds_path).strip()
        if not seconds.isdigit():
            raise RecordError(f"{seconds_path} holds no time")
        run["seconds"] = int(seconds)
        runs[corner] = run
        if run["verdict"] != "passed" or run["fails"]:
            misses.append(f"the {corner} bench fails: " + "; ".join(run["fails"][:5] or ["no verdict"]))

    cells = 0
    for path in args.netlist:
        text = read_text(path)
        count = len(re.findall(r"^\s*(?:\w+_ASAP7_75t_R|fakeregfile_32x46|fakeram7_64x256)\s", text, re.M))
        cells += count * (LANES if re.search(r"^module cde_lane\b", text, re.M) else 1)

    widths = {run["width"] for run in runs.values()}
    latencies = {run["latency"] for run in runs.values()}
    if len(widths) != 1 or len(latencies) != 1:
        raise RecordError("the corners were run with different vectors")
    width, expected = widths.pop(), latencies.pop()

    rows = []
    spans = []
    event_rows = []
    decisions = []
    for corner, run in runs.items():
        phases = [phase for _, phase in sorted(run["steps"])]
        by_lane = {lane: {} for lane in range(LANES)}
        for phase in phases:
            allowed = {expected}
            if phase <= APERTURE:
                allowed.add(expected - 1)
            if 1000 - phase <= APERTURE:
                allowed.add(expected + 1)
            cells_of_row = []
            faults = {}
            for lane in range(LANES):
                values = run["blocks"].get((phase, lane), [])
                cells_of_row.append(" ".join(str(value) for value in values) or "none")
                if len(values) != BLOCKS_PER_LANE:
                    faults.setdefault(f"{BLOCKS_PER_LANE} blocks not seen", []).append(lane)
                if len(set(values)) > 1:
                    faults.setdefault("blocks differ", []).append(lane)
                elif values and values[0] not in allowed:
                    faults.setdefault(f"not {expected}", []).append(lane)
                if values:
                    by_lane[lane].setdefault(values[0], []).append(phase)
            notes = [f"{fault} on lane{'s' if len(lanes) > 1 else ''} {' '.join(map(str, lanes))}"
                     for fault, lanes in faults.items()]
            others = run["events"].get(phase, {}).get("other", set())
            if others:
                notes.append(f"{len(others)} timing checks outside the synchronizers")
            if notes:
                misses.append(f"{corner} phase {phase}: " + ", ".join(notes))
            result = "miss: " + ", ".join(notes) if notes else ("either edge" if len(allowed) > 1 else "met")
            rows.append([phase, corner] + cells_of_row + [result])
            events = run["events"].get(phase)
            if events:
                event_rows.append([corner, phase, len(events["first"]), len(events["other"]),
                                   ", ".join(sorted(events["other"])[:3]) or "none"])
        # each lane's first stage decides between its last phase at N - 1 and its next phase at N
        bounds = []
        for lane in range(LANES):
            early = [phase for phase in by_lane[lane].get(expected - 1, []) if phase < 500]
            later = [phase for phase in by_lane[lane].get(expected, []) if early and phase > max(early)]
            if early and later:
                bounds.append((max(early), min(later)))
        if bounds:
            decisions.append(f"between {min(low for low, _ in bounds)} and {max(high for _, high in bounds)} ps "
                             f"at the {corner} corner")
        for lane in range(LANES):
            parts = []
            for value, lane_phases in sorted(by_lane[lane].items()):
                runs_of_phases = []
                for phase in lane_phases:
                    index = phases.index(phase)
                    if runs_of_phases and phases.index(runs_of_phases[-1][-1]) == index - 1:
                        runs_of_phases[-1].append(phase)
                    else:
                        runs_of_phases.append([phase])
                parts.append(f"{value} at {ranges(runs_of_phases)}")
            spans.append([corner, lane, "; ".join(parts)])
        if run["events"].get(None, {}).get("other"):
            misses.append(f"{corner}: timing checks outside the synchronizers before the first step")

    side_names = {"max": "late", "min": "early"}
    corners = " and ".join(f"the {corner} corner with its {side_names.get(run['side'], run['side'])} delays "
                           f"({run['seconds']} s to build and run, {run['checked']} blocks)"
                           for corner, run in runs.items())
    output_delays = " and ".join(f"{min(run['outputs']):.3f} to {max(run['outputs']):.3f} ns at the {corner} corner"
                                 for corner, run in runs.items() if run["outputs"])
    header = ["phase (ps)", "corner"] + [f"lane {lane}" for lane in range(LANES)] + ["result"]
    text = [
        f".. written by {pathlib.Path(sys.argv[0]).as_posix()} from make latency-phases; do not edit\n\n",
        "Latency across forwarded-clock phases\n",
        "=====================================\n\n",
        f"The routed top with its eight routed lanes (W = {width}, {cells:,} cells without fillers) "
        "was simulated at gate level with the delays that the timer gives from the extracted parasitics "
        f"and the constraints without derates, written as SDF: {corners}. The bench ``tb/latency_tb.sv`` loads table "
        f"{next(iter(runs.values()))['table']} through the register port and then, for each phase, holds "
        "the links in reset, restarts every forwarded clock so that the last beat's edge (a falling edge) "
        "lies that far after a core edge at the block pins, and sends four blocks on each lane. Every "
        "beat is checked against the reference model's output.\n\n",
        "Latency is counted in core cycles from E0, the first core edge at the block pins after the last "
        "beat's forwarded edge at the block pins, to the core edge that launched the first beat from the "
        "east pins. The bench finds that edge from the timed output delay, and the valid output rose "
        f"{output_delays} after it. The specification asks for {expected} for every block. Within {APERTURE} ps of a "
        f"core edge the first stage may decide at either edge, so there {expected} counted from the "
        "neighbouring edge is allowed too (result \"either edge\"). A phase at which two blocks of one lane "
        "differ, or a lane's latency is otherwise out, is a miss.\n\n",
        "Latency of every block\n",
        "----------------------\n\n",
        table(header, rows),
        "\nPhases by latency\n",
        "-----------------\n\n",
        "Each lane keeps the latency of the first block after its link reset, so the phases at which it "
        "changes show where the first stage of the block count decides, against the core edge at the pins.\n\n",
        table(["corner", "lane", "latency at phases (ps)"], spans),
        "\nTiming checks\n",
        "-------------\n\n",
        "Timing checks are reported and never make a register unknown. Those at the first stages of the "
        "synchronizers, and at the stages of the reset synchronizers when a reset is released, are the "
        "decisions that the specification leaves to the synchronizers (counted as first stages); any other "
        "after the resets is a miss. Checks before the resets are released, while the clocks start, are not "
        "counted.\n\n",
    ]
    if event_rows:
        text.append(table(["corner", "phase (ps)", "first stages", "others", "other instances"], event_rows))
    else:
        text.append("No timing check failed after the resets.\n")
    text.append("\nResult\n------\n\n")
    if decisions:
        text.append("The first stage of the block count decides " + " and ".join(decisions) +
                    f" after the core edge at the pins, where the specification asks for within {APERTURE} ps of it.\n\n")
    if misses:
        text.append(f"{len(misses)} misses:\n\n" + "".join(f"* {miss}\n" for miss in misses))
    else:
        text.append("Every block of every lane met the specification's latency at every phase and corner.\n")
    write_record(args.out, "".join(text))
    for miss in misses:
        print(f"latency: miss: {miss}")
    print(f"latency: {'fails' if misses else 'passed'}, record in {', '.join(args.out)}")
    return 1 if misses else 0


# forwarded clocks

CLOCK_LINE = re.compile(r"clocks: (\w+) (lane=\d.*)$")
CLOCK_KEYS = ("lane", "top", "insertion", "earliest", "skew", "flops", "domain_skew", "sinks", "rise_flops",
              "fall_flops", "distortion_low", "distortion_high", "rise_setup", "rise_hold", "fall_setup", "fall_hold")


def read_clocks(corner, log_path):
    lanes = {}
    misses = []
    verdict = None
    for line in read_text(log_path).splitlines():
        if not line.startswith("clocks:"):
            continue
        match = CLOCK_LINE.match(line)
        if match:
            if match.group(1) != corner:
                raise RecordError(f"{log_path}: a line of corner {match.group(1)} in the {corner} run")
            values = dict(pair.split("=", 1) for pair in match.group(2).split())
            if tuple(values) != CLOCK_KEYS:
                raise RecordError(f"{log_path}: unparsed line: {line}")
            lanes[int(values["lane"])] = {key: float(value) for key, value in values.items()}
            continue
        match = re.match(rf"clocks: {corner} (passed|fails, \d+ misses:|miss: (.*))$", line)
        if not match:
            raise RecordError(f"{log_path}: unparsed line: {line}")
        if match.group(2):
            misses.append(match.group(2))
        else:
            verdict = match.group(1).split(",")[0]
    if verdict is None:
        raise RecordError(f"{log_path} has no verdict; the session did not run to its end")
    if sorted(lanes) != list(range(LANES)):
        raise RecordError(f"{log_path} reports lanes {sorted(lanes)}, not all {LANES}")
    return lanes, misses, verdict


def clocks_record(args):
    rows = []
    all_misses = []
    for corner, log_path in args.corner:
        lanes, misses, verdict = read_clocks(corner, log_path)
        all_misses += [f"{corner}: {miss}" for miss in misses]
        if verdict != "passed" and not misses:
            all_misses.append(f"{corner}: the session failed without a miss")
        for lane, values in sorted(lanes.items()):
            own = [miss for miss in misses if re.search(rf"\b(lnk{lane}_clk|u_lane{lane})\b", miss)]
            rows.append([
                lane, corner, f"{values['top']:.1f}", f"{values['insertion']:.1f}", f"{values['skew']:.1f}",
                f"{values['domain_skew']:.1f}",
                f"{values['distortion_low']:+.1f} to {values['distortion_high']:+.1f}",
                f"{values['rise_setup']:.1f} / {values['rise_hold']:.1f}",
                f"{values['fall_setup']:.1f} / {values['fall_hold']:.1f}",
                "; ".join(own) or "met",
            ])
        general = [miss for miss in misses if not re.search(r"\b(lnk\d_clk|u_lane\d)\b", miss)]
        if general:
            rows.append(["all", corner] + [""] * 7 + ["; ".join(general)])
    header = ["lane", "corner", "top (ps)", "insertion (ps)", "skew (ps)", "domain skew (ps)",
              "fall less rise (ps)", "rising edge setup / hold (ps)", "falling edge setup / hold (ps)", "result"]
    text = [
        f".. written by {pathlib.Path(sys.argv[0]).as_posix()} from make link-clocks; do not edit\n\n",
        "Forwarded clocks of the lanes\n",
        "=============================\n\n",
        "Flat timing of the routed top with its eight routed lanes, from the top's netlist, "
        "the lane's netlist and both extractions, one corner a session, with the constraints' derates. "
        "Times are late arrivals from the forwarded clock's block pin. The limits are the specification's: "
        "insertion at most 200 ps to the 66 capture flops, skew at most 30 ps among them and 80 ps across "
        "the lane's whole link domain.\n\n",
        "The top column is the insertion up to the lane's clock pin, and skew is the spread of the "
        "arrivals. The fall less rise column is the distortion of the duty cycle through the tree, the "
        "arrival of the falling edge (less half a period) less that of the rising edge, over the capture "
        "flops, where a positive value lengthens the high phase. The capture slacks are taken "
        "against the data window, valid from 300 ps before to 300 ps after each forwarded edge at the "
        "pins, with the clock uncertainty set to 0, for the flops that capture on each edge.\n\n",
        table(header, rows),
        "\nResult\n------\n\n",
    ]
    if all_misses:
        text.append(f"{len(all_misses)} misses:\n\n" + "".join(f"* {miss}\n" for miss in all_misses))
    else:
        text.append("Every lane meets the limits at both corners.\n")
    write_record(args.out, "".join(text))
    for miss in all_misses:
        print(f"clocks: miss: {miss}")
    print(f"clocks: {'fails' if all_misses else 'passed'}, record in {', '.join(args.out)}")
    return 1 if all_misses else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    phases = commands.add_parser("phases", help="latency across forwarded-clock phases")
    phases.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("CORNER", "SIDE", "LOG", "VIOLATIONS", "SECONDS"))
    phases.add_argument("--netlist", action="append", required=True)
    phases.add_argument("--out", action="append", required=True)
    clocks = commands.add_parser("clocks", help="forwarded clock of every lane")
    clocks.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "LOG"))
    clocks.add_argument("--out", action="append", required=True)
    args = parser.parse_args(argv)
    try:
        return phases_record(args) if args.command == "phases" else clocks_record(args)
    except RecordError as error:
        print(f"{args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
