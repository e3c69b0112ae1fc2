#!/usr/bin/env python3
# Static drop against the 2% design target

import argparse
import json
import math
import re
import sys

DESIGN_TARGET_PCT = 2.0


def fail(message):
    print(f"check_drop: FAIL: {message}")
    sys.exit(1)


def drop_figures(report):
    found = {}
    sections = [("run", report.get("figures") or {})]
    ir_check = (report.get("checks") or {}).get("ir") or {}
    sections.append(("ir", ir_check.get("figures") or {}))
    for section, figures in sections:
        for name, value in figures.items():
            if re.fullmatch(r"ir_drop(_\w+)?_pct", name):
                found[f"{section}:{name}"] = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default="build/signoff/golconda_abd/report.json")
    parser.add_argument("--target", type=float, default=DESIGN_TARGET_PCT)
    args = parser.parse_args()

    # Read the sign-off report
    print(f"check_drop: reading {args.report}")
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the report: {error}")
    if not isinstance(report, dict):
        fail("the report is not a JSON object")

    # Collect every drop figure
    figures = drop_figures(report)
    if not figures:
        fail("the report holds no ir_drop_pct figure (was the ir check run?)")
    worst = None
    for name, value in sorted(figures.items()):
        # Take the value of a recorded figure
        if isinstance(value, dict) and "value" in value:
            value = value["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{name} is not a number: {value!r}")
        print(f"check_drop: {name} = {value:.3f} %")
        worst = value if worst is None else max(worst, value)

    # Compare the worst with the target
    if worst > args.target:
        fail(f"worst drop {worst:.3f} % is above the {args.target:.1f} % design target")
    print(f"check_drop: PASS: worst drop {worst:.3f} % is within the {args.target:.1f} % design target")


if __name__ == "__main__":
    main()
