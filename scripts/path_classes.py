#!/usr/bin/env python3
"""Worst paths by class, from a sign-off run's timing tables."""

import argparse
import math
import re
import sys
from pathlib import Path

# Classes, first match wins, as (name, endpoint pattern, startpoint pattern)
# Scan data pins come first. Functional mode still times every chain link into
# SCD, and those links are no part of the class whose register they end at.
# The self-test's paths come next: into or out of its controller, its
# registers in the SRAM wrappers and the SRAMs' BIST pins, so that an SRAM read
# into the self-test's capture register is not taken for a functional read.
SELF_TEST = (r"u_mbist\.|\.u_(slot_ch\d_(even|odd)|metric_ch\d|candidates)\."
             r"(port_|read_|capture|expected_|bist_|u_bist_gate|u_capture_gate)|\.u_macro/A_BIST_")
CLASSES = [
    ("scan_chain", r"/SC[DE]$", None),
    ("self_test", SELF_TEST, r"u_mbist\.|\.u_(slot_ch\d_(even|odd)|metric_ch\d|candidates)\.(port_|read_|capture|expected_|bist_)"),
    ("acs", r"u_viterbi\.(state_metric|survivor)", None),
    ("detector", r"u_viterbi\.", None),
    ("writeback", r"u_regen\.(\w*forward|holding_|rgn_w)", None),
    ("sram_read", None, r"\.u_macro/"),
    ("sram_write", r"\.u_macro/", None),
    ("gate_enable", r"clockgate\S*/GATE$", None),
    ("smp_in", None, r"^smp_"),
    ("m_axis", r"^m_axis_", r"^m_axis_"),
    ("s_axil", r"^s_axil_", r"^s_axil_"),
    ("reset", None, r"^(rst_n|axil_rst_n)$"),
    ("scan_out", r"^scan_out", None),
    ("fft", r"u_correlator\.u_fft\.", None),
    ("other", r"", None),
]
CLOSE_NS = 0.3


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern is not None and re.search(end_pattern, endpoint):
            return name
        if start_pattern is not None and re.search(start_pattern, startpoint):
            return name
    return "other"


def read_slacks(table, check):
    """Yield (slack, endpoint, startpoint) of every path of one check."""
    rows = 0
    ended = False
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            sys.exit(f"path_classes: FAIL: unparsed line {number} in {table}: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            sys.exit(f"path_classes: FAIL: slack '{fields[4]}' is not a number, line {number} in {table}")
        if fields[1] == check:
            rows += 1
            yield slack, fields[5], fields[6]

    # Sign-off writes the end line last, so a table without it was cut short
    if not ended:
        sys.exit(f"path_classes: FAIL: no end line in {table}, so the table is cut short")
    if not rows:
        sys.exit(f"path_classes: FAIL: no {check} slack in {table}")


def collect(run, args):
    """Each class's worst path and its count of close endpoints."""
    results = {}
    for check, corner in (("max", args.slow), ("min", args.fast)):
        table = run / "timing" / args.mode / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"path_classes: FAIL: no timing table at {table}")
        print(f"path_classes: reading {table}")
        for slack, endpoint, startpoint in read_slacks(table, check):
            key = (classify(endpoint, startpoint), check)
            worst = results.setdefault(key, [slack, endpoint, startpoint, 0])
            if slack < worst[0]:
                worst[:3] = [slack, endpoint, startpoint]
            if slack < CLOSE_NS:
                worst[3] += 1
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--output", type=Path)
    parser.add_argument("--before", type=Path, help="another run, whose worst slacks are printed beside")
    args = parser.parse_args()

    results = collect(args.run, args)
    before = collect(args.before, args) if args.before else {}

    # Report setup at the slow corner and hold at the fast one
    lines = [f"class check slack_ns under_{CLOSE_NS}ns before_ns startpoint endpoint"]
    for name, _, _ in CLASSES:
        for check, label in (("max", "setup"), ("min", "hold")):
            if (name, check) not in results:
                continue
            slack, endpoint, startpoint, close = results[(name, check)]
            earlier = f"{before[(name, check)][0]:.3f}" if (name, check) in before else "."
            lines.append(f"{name} {label} {slack:.3f} {close} {earlier} {startpoint} {endpoint}")
            print(f"path_classes: {name:<11} {label:<5} {slack:7.3f} ns (before {earlier:>6}), "
                  f"{close:5d} under {CLOSE_NS} ns, {startpoint} -> {endpoint}")
    if args.output:
        args.output.write_text("\n".join(lines) + "\n")
        print(f"path_classes: wrote {args.output}")


if __name__ == "__main__":
    main()
