"""Count the coupling capacitances of a SPEF file, and fail on a file that has none."""

import sys


def couplings(path):
    count = 0
    coupled = 0.0
    grounded = 0.0
    nets = 0
    in_caps = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                fields = line.split()
                if len(fields) == 4:
                    count += 1
                    coupled += float(fields[3])
                elif len(fields) == 3:
                    grounded += float(fields[2])
                elif fields:
                    raise ValueError(f"{path}: unread capacitance line: {line.strip()}")
    return nets, count, coupled, grounded


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: spef_couplings.py SPEF...")
    failed = False
    for path in sys.argv[1:]:
        try:
            nets, count, coupled, grounded = couplings(path)
        except (OSError, ValueError) as error:
            print(f"couplings: {error}")
            failed = True
            continue
        # each coupling is listed on both of its nets
        share = coupled / (coupled + grounded) if coupled + grounded else 0.0
        print(f"couplings: {path} {nets} nets, {count} coupling entries, {100 * share:.1f}% of the capacitance coupled")
        if nets == 0 or count == 0:
            print(f"couplings: {path} has no coupling capacitances")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
