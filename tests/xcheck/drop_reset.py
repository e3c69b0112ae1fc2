#!/usr/bin/env python3
# RTL copy with one reset assignment removed
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy an RTL file without one reset assignment")
parser.add_argument("source")
parser.add_argument("output_dir")
parser.add_argument("--line", required=True, help="text of the assignment to remove")
args = parser.parse_args()

lines = Path(args.source).read_text().splitlines(keepends=True)
matches = [number for number, line in enumerate(lines) if line.strip() == args.line]
if len(matches) != 1:
    sys.exit(f"drop_reset: '{args.line}' is on {len(matches)} lines of {args.source}, not one")

# Remove the assignment and keep the rest of the file as it is
del lines[matches[0]]
output = Path(args.output_dir) / Path(args.source).name
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("".join(lines))
print(f"drop_reset: removed line {matches[0] + 1} of {args.source}, wrote {output}")
