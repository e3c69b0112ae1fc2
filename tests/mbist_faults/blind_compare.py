#!/usr/bin/env python3
# Blind one data bit of an SRAM wrapper's self-test compare
import argparse
import re
import sys
from pathlib import Path

COMPARE = re.compile(r"\bcapture\[8\*group \+: 8\]\s*!=\s*(\{4\{expected_odd,\s*expected_even\}\})")


def main():
    parser = argparse.ArgumentParser(description="Make one wrapper's compare ignore one bit, in a copy of the RTL")
    parser.add_argument("rtl_dir")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--wrapper", default="golconda_sram_64x64.sv")
    args = parser.parse_args()

    path = Path(args.rtl_dir) / args.wrapper
    try:
        text = path.read_text()
    except OSError as error:
        print(f"blind: FAIL, cannot read {path}: {error}")
        sys.exit(1)

    # Set the bit on both sides, so that it never differs
    mask = f"8'((64'd1 << {args.bit}) >> (8 * group))"
    edited, count = COMPARE.subn(
        lambda found: f"(capture[8*group +: 8] | {mask}) != ({found.group(1)} | {mask})", text)
    if count != 1:
        print(f"blind: FAIL, {count} compares of capture against the expected word in {path}, not one")
        sys.exit(1)
    path.write_text(edited)
    print(f"blind: bit {args.bit} of the compare in {path} now always matches")


if __name__ == "__main__":
    main()
