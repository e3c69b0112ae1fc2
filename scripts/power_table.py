#!/usr/bin/env python3
"""Power and static drop of a level by corner and mode."""

import argparse
import csv
import json
import sys
from pathlib import Path

SPLIT = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")


def fail(message):
    print(f"power_table: FAIL: {message}")
    sys.exit(1)


def read_run(label, folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{label}: cannot read {path}: {error}")

    # Both checks must have run and passed in this run
    row = {"run": label}
    for check in ("power", "ir"):
        result = report.get("checks", {}).get(check)
        if result is None:
            fail(f"{label}: {path} has no {check} check")
        if result.get("status") != "pass":
            fail(f"{label}: the {check} check of {path} is {result.get('status')}")

    power = report["checks"]["power"]
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None or " on the run " not in total or ", mode " not in total or ", corner " not in total:
        fail(f"{label}: {path} does not say which run, mode and corner gave the power")
    row["mode"] = total.split(", mode ")[1].split(",")[0].strip()
    row["corner"] = total.split(", corner ")[1].strip()

    figures = {}
    for check in ("power", "ir"):
        for name, figure in report["checks"][check].get("figures", {}).items():
            figures[name] = figure.get("value")
    for name in ["power_mw", "ir_drop_pct", "ir_drop_mv"] + [f"{part}_power_mw" for part in SPLIT]:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{label}: {path} has no figure {name}")
        row[name] = figures[name]
    return row


def recorded_power(record, level):
    try:
        with open(record) as handle:
            for entry in csv.DictReader(handle):
                if entry["name"] == level and entry["figure"] == "power_mw":
                    return float(entry["value"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {record}: {error}")
    fail(f"{record} has no power_mw of {level}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a sign-off run's label and folder")
    parser.add_argument("--release", metavar="LABEL", help="the run whose power must equal the recorded figure")
    parser.add_argument("--record", default="runs/signoff.csv")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    rows = [read_run(label, folder) for label, folder in args.run]

    # The release run's power is the level's recorded figure, to its six digits
    if args.release:
        release = next((row for row in rows if row["run"] == args.release), None)
        if release is None:
            fail(f"no run is labelled {args.release}")
        recorded = recorded_power(args.record, args.level)
        if f"{release['power_mw']:.6g}" != f"{recorded:.6g}":
            fail(f"{args.release} gives {release['power_mw']:.4f} mW, and the release recorded {recorded:.6g} mW")
        print(f"power_table: {args.release} gives the recorded {recorded:.6g} mW")

    fields = ["run", "corner", "mode", "power_mw"] + [f"{part}_power_mw" for part in SPLIT] + ["ir_drop_pct", "ir_drop_mv"]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

    print(f"{'run':16s} {'corner':16s} {'mode':6s} {'mW':>8s} {'int':>7s} {'sw':>7s} {'leak':>7s} "
          f"{'clock':>7s} {'reg':>7s} {'logic':>7s} {'sram':>7s} {'drop %':>7s}")
    for row in rows:
        print(f"{row['run']:16s} {row['corner']:16s} {row['mode']:6s} {row['power_mw']:8.2f} "
              + " ".join(f"{row[f'{part}_power_mw']:7.2f}" for part in SPLIT)
              + f" {row['ir_drop_pct']:7.3f}")
    print(f"power_table: PASS {args.level}, {len(rows)} runs")


if __name__ == "__main__":
    main()
