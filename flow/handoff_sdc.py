#!/usr/bin/env python3
"""Write a level's constraints of one mode as one file that loads without this repository."""
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
UNSET_TEST = re.compile(r"^(\s*)if \{(!?)\[info exists ::env\((\w+)\)\]\} \{\s*$")


class Refused(Exception):
    pass


def expand(path, helper, arrival, sources, done):
    lines = pathlib.Path(path).read_text().splitlines()
    sources.append(str(path))
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        where = f"{path}:{index + 1}"
        source = SOURCE.match(line)
        test = UNSET_TEST.match(line)
        if source:
            target = source.group(1)
            if target == helper:
                out.append("# the block is routed: its clocks propagate through their trees")
                out.append("set_propagated_clock [all_clocks]")
                out.append("")
                out.extend(arrival)
                done["helper"] = True
            elif target.startswith("constraints/") and pathlib.Path(target).is_file():
                out.extend(expand(target, helper, arrival, sources, done))
            else:
                raise Refused(f"{where}: sources {target}, which is neither a constraint file nor the helper")
        elif test:
            indent, negated, name = test.groups()
            end = next((number for number in range(index + 1, len(lines))
                        if lines[number] == f"{indent}}}"), None)
            if end is None:
                raise Refused(f"{where}: the test of ::env({name}) has no closing brace at its own indent")
            # the comment above the test speaks of the test, which the written file no longer has
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            if negated:
                body = lines[index + 1:end]
                out.extend(body_line[2:] if body_line.startswith(indent + "  ") else body_line for body_line in body)
            index = end
        elif "env(" in line or "$env" in line:
            raise Refused(f"{where}: reads the environment in a form this script does not resolve: {line.strip()}")
        else:
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if "mean_clock_arrival" in code:
                raise Refused(f"{where}: mean_clock_arrival has no hand-off counterpart")
            if "at_mean_arrival" in code and not done["helper"]:
                raise Refused(f"{where}: calls the helper before sourcing it")
            out.append(line)
        index += 1
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="the level's constraints of one mode, from the repository's root")
    parser.add_argument("--helper", required=True, help="path of the sign-off helper as the constraints source it")
    parser.add_argument("--arrival", default="flow/handoff_arrival.tcl")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    arrival = pathlib.Path(args.arrival).read_text().rstrip("\n").splitlines()
    sources = []
    done = {"helper": False}
    try:
        body = expand(args.sdc, args.helper, arrival, sources, done)
        if not done["helper"]:
            raise Refused(f"{args.sdc}: never sources the helper, so no budget procedure was written")
        text = "\n".join(body)
        for line in body:
            if "::env" in line or args.helper in line or SOURCE.match(line):
                raise Refused(f"the written constraints still hold: {line.strip()}")
    except (Refused, OSError) as error:
        print(f"sdc: {error}", file=sys.stderr)
        return 1

    header = (f"# written by flow/handoff_sdc.py from {', '.join(sources)} and {args.arrival};"
              " edit those, not this file")
    pathlib.Path(args.output).write_text(header + "\n" + text + "\n")
    print(f"sdc: wrote {args.output} from {len(sources)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
