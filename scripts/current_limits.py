#!/usr/bin/env python3
"""Current limits of a technology LEF."""

import os
import re
import sys

KIT_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"


class LimitError(Exception):
    pass


def read_limits(path=KIT_LEF):
    """Return {layer: (kind, limit)} with kind ROUTING (mA per um of width)
    or CUT (mA per cut), from each layer's DCCURRENTDENSITY AVERAGE."""
    path = os.path.expandvars(path)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LimitError(f"cannot read the technology LEF {path}: {error}")

    limits = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue

        # Take the single-value form alone, because a table form would need
        # a width lookup that this kit does not use
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;", body, re.M)
        if density:
            try:
                limits[name] = (kind.group(1), float(density.group(1)))
            except ValueError:
                raise LimitError(f"{path}: layer {name} has an unreadable DCCURRENTDENSITY")
        elif "DCCURRENTDENSITY" in body:
            raise LimitError(f"{path}: layer {name} has a DCCURRENTDENSITY form that is not read")
    if not limits:
        raise LimitError(f"{path}: no DCCURRENTDENSITY AVERAGE on any layer")
    return limits


if __name__ == "__main__":
    try:
        for layer, (kind, limit) in read_limits(*sys.argv[1:2]).items():
            unit = "mA/um" if kind == "ROUTING" else "mA/cut"
            print(f"{layer:10s} {limit:6.2f} {unit}")
    except LimitError as error:
        print(f"current_limits: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
