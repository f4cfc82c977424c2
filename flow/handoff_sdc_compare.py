#!/usr/bin/env python3
"""Compare the constraints that the delivered SDC gives with those of the project's own SDC."""
import argparse
import re
import sys

# both pick the register nearest the mean clock arrival, and the two can settle on different ones of
# nearly the same arrival, so the register's name is left out and the slack may move this much
SLACK_PS = 2.0
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]|-reference_pin \[get_pins \S+\]")


def constraints(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    lines = [REFERENCE.sub("-reference_pin REGISTER", " ".join(line.split())) for line in text.splitlines()]
    lines = [line for line in lines if line.strip() and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in lines):
        raise ValueError(f"{path} creates no clock")
    return lines


def figures(path):
    values = {}
    with open(path) as table:
        for line in table:
            check, value = line.split()
            values[check] = float(value)
    if set(values) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks the setup or the hold slack")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--delivered", nargs=2, required=True, metavar=("SDC", "FIGURES"))
    parser.add_argument("--project", nargs=2, required=True, metavar=("SDC", "FIGURES"))
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        delivered, project = constraints(args.delivered[0]), constraints(args.project[0])
        delivered_slack, project_slack = figures(args.delivered[1]), figures(args.project[1])
    except (OSError, ValueError) as error:
        print(f"sdc: {args.name}: {error}")
        return 1

    misses = []
    if delivered != project:
        only_delivered = [line for line in delivered if line not in set(project)]
        only_project = [line for line in project if line not in set(delivered)]
        misses.append(f"{len(only_delivered)} constraints only in the delivered SDC, {len(only_project)} only in the project's")
        misses += [f"delivered: {line}" for line in only_delivered[:5]]
        misses += [f"project: {line}" for line in only_project[:5]]
        if not only_delivered and not only_project:
            misses.append("the same constraints in another order")
    for check in ("setup", "hold"):
        difference = delivered_slack[check] - project_slack[check]
        print(f"sdc: {args.name} worst {check} slack {delivered_slack[check]:.1f} ps, "
              f"{difference:+.1f} ps from the project's SDC")
        if abs(difference) > SLACK_PS:
            misses.append(f"worst {check} slack differs by {difference:+.1f} ps")

    if misses:
        for miss in misses:
            print(f"sdc: {args.name} miss: {miss}")
        print(f"sdc: {args.name} fails")
        return 1
    print(f"sdc: {args.name} passed, {len(delivered)} constraints alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
