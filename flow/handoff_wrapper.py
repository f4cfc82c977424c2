#!/usr/bin/env python3
"""Write a netlist that holds one instance of a level's timing view, with the level's own ports."""
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's routed netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    module = re.search(rf"^module\s+{args.level}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        print(f"wrapper: {args.netlist} has no module {args.level}", file=sys.stderr)
        return 1
    ports = DECLARATION.findall(module.group(0))
    if not ports:
        print(f"wrapper: module {args.level} declares no ports", file=sys.stderr)
        return 1

    names = [name for _, _, name in ports]
    lines = [f"// written by flow/handoff_wrapper.py from {args.netlist}",
             f"module {args.level}_view ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {args.level} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(names)} ports of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
