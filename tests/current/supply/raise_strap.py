#!/usr/bin/env python3
# Raised strap current

import argparse
import os
import sys

LAYER = "TopMetal1"


def stop(message):
    print(f"raise_strap: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a current file with one strap segment raised over its limit")
    parser.add_argument("source", help="current file of the drop analysis (NET.current.csv)")
    parser.add_argument("copy", help="the copy to write; keep the NET.current.csv name")
    parser.add_argument("--current", type=float, default=0.1,
                        help="amperes to set; 0.1 A is three times a 2.2 um strap's limit")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            lines = handle.readlines()
    except OSError as error:
        stop(f"cannot read {args.source}: {error}")

    # Pick the strap segment with the highest current
    chosen, highest = None, -1.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split(",")
        if len(fields) == 7 and fields[0] == LAYER and fields[3] == LAYER and abs(float(fields[6])) > highest:
            chosen, highest = number, abs(float(fields[6]))
    if chosen is None:
        stop(f"{args.source} has no {LAYER} segment")

    fields = lines[chosen - 1].rstrip("\n").split(",")
    fields[6] = f"{args.current:.3e}"
    lines[chosen - 1] = ",".join(fields) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as handle:
        handle.writelines(lines)
    print(f"raise_strap: {args.copy} line {chosen}: {LAYER} segment "
          f"({float(fields[1]):.4f}, {float(fields[2]):.4f})-({float(fields[4]):.4f}, {float(fields[5]):.4f}) "
          f"raised from {highest * 1000:.4f} mA to {args.current * 1000:.4f} mA")


if __name__ == "__main__":
    main()
