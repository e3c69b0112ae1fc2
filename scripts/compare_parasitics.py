#!/usr/bin/env python3
"""Delivered parasitics against sign-off's extraction."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

PERCENTILES = (0.1, 1, 5, 25, 50, 75, 95, 99, 99.9)
CAP_SCALE = {"F": 1e15, "PF": 1e3, "FF": 1.0}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class CheckError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"'{text}' is not a number, {where}") from None
    if not math.isfinite(value):
        raise CheckError(f"'{text}' is not a finite number, {where}")
    return value


def unit(fields, scales, where):
    if len(fields) != 3 or fields[2].upper() not in scales:
        raise CheckError(f"unknown unit line '{' '.join(fields)}', {where}")
    return number(fields[1], where) * scales[fields[2].upper()]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Each net's total capacitance (fF), summed resistance (ohm) and instance pin count."""
    try:
        handle = open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None

    cap_scale = res_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    in_map = False
    cap = res = 0.0
    instances = 0

    with handle:
        try:
            for number_, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                where = f"line {number_} of {path}"
                key = fields[0]

                # Header and name map
                if net is None:
                    if key == "*C_UNIT":
                        cap_scale = unit(fields, CAP_SCALE, where)
                    elif key == "*R_UNIT":
                        res_scale = unit(fields, RES_SCALE, where)
                    elif key == "*NAME_MAP":
                        in_map = True
                    elif key == "*D_NET":
                        in_map = False
                    elif in_map and key.startswith("*") and key[1:].isdigit():
                        if len(fields) != 2:
                            raise CheckError(f"unparsed name map entry, {where}")
                        names[key] = plain(fields[1])
                        continue
                    elif key.startswith("*"):
                        in_map = False
                    if key != "*D_NET":
                        continue

                # Net boundaries
                if key == "*D_NET":
                    if net is not None:
                        raise CheckError(f"*D_NET before the *END of {net}, {where}")
                    if cap_scale is None or res_scale is None:
                        raise CheckError(f"no *C_UNIT or *R_UNIT before the first net, {where}")
                    if len(fields) != 3:
                        raise CheckError(f"unparsed *D_NET line, {where}")
                    name = fields[1]
                    if name.startswith("*"):
                        if name not in names:
                            raise CheckError(f"net {name} is not in the name map, {where}")
                        name = names[name]
                    else:
                        name = plain(name)
                    if name in nets:
                        raise CheckError(f"net {name} appears twice, {where}")
                    net = name
                    number(fields[2], where)
                    section = None
                    cap = res = 0.0
                    instances = 0
                    continue
                if net is None:
                    continue
                if key == "*END":
                    nets[net] = (cap * cap_scale, res * res_scale, instances)
                    net = None
                    continue
                if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = key
                    continue
                if section == "*CONN":
                    if key == "*I":
                        instances += 1
                    continue
                if key.startswith("*") and not key[1:2].isdigit():
                    raise CheckError(f"unknown keyword {key} in net {net}, {where}")

                # Net body
                if section == "*CAP":
                    if len(fields) not in (3, 4):
                        raise CheckError(f"unparsed capacitor in net {net}, {where}")
                    cap += number(fields[-1], where)
                elif section == "*RES":
                    if len(fields) != 4:
                        raise CheckError(f"unparsed resistor in net {net}, {where}")
                    res += number(fields[-1], where)
                elif section is None:
                    raise CheckError(f"line outside a section in net {net}, {where}")
        except UnicodeDecodeError:
            raise CheckError(f"{path} is not text") from None
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}") from None

    if net is not None:
        raise CheckError(f"{path} ends inside net {net}, so it was cut short")
    if not nets:
        raise CheckError(f"no nets in {path}")
    return nets


def ratios(reference, candidate):
    """Candidate over reference, with nets zero in both counted as equal."""
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(reference > 0, candidate / np.where(reference > 0, reference, 1), np.nan)
    ratio[(reference == 0) & (candidate == 0)] = 1.0
    return ratio


def describe(label, unit_name, names, reference, candidate, floor, count):
    ratio = ratios(reference, candidate)
    defined = ratio[np.isfinite(ratio)]
    zero_reference = int(np.sum((reference == 0) & (candidate > 0)))
    zero_candidate = int(np.sum((candidate == 0) & (reference > 0)))
    total = candidate.sum() / reference.sum() if reference.sum() > 0 else math.nan
    print(f"{label}: total {reference.sum():.6g} {unit_name} in sign-off, "
          f"{candidate.sum():.6g} {unit_name} in the views, ratio {total:.4f}")
    if defined.size:
        values = np.percentile(defined, PERCENTILES)
        text = "  ".join(f"p{p:g} {v:.4f}" for p, v in zip(PERCENTILES, values))
        print(f"{label}: ratio over {defined.size} nets: min {defined.min():.4f}  {text}  max {defined.max():.4f}")
    print(f"{label}: {zero_reference} nets zero in sign-off only, {zero_candidate} zero in the views only")

    # Worst nets both ways, among nets big enough to matter
    sized = np.flatnonzero((reference >= floor) & np.isfinite(ratio))
    order = sized[np.argsort(ratio[sized], kind="stable")]
    for heading, picked in (("lowest", order[:count]), ("highest", order[::-1][:count])):
        print(f"{label}: {heading} ratios among nets of {floor:g} {unit_name} or more in sign-off")
        for index in picked:
            print(f"  {names[index]}  sign-off {reference[index]:.4g}  views {candidate[index]:.4g}  "
                  f"ratio {ratio[index]:.4f}")
    return ratio


def compare_nets(args):
    tool = "compare_parasitics"
    try:
        reference = read_spef(args.reference)
        candidate = read_spef(args.candidate)
    except CheckError as error:
        fail(tool, error)
    print(f"{tool}: {len(reference)} nets in {args.reference}, {len(candidate)} in {args.candidate}")

    # Nets in one file alone
    # A port that reaches no cell is written by one extractor and not the
    # other. Such nets are listed, and pass only when asked.
    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    if args.allow_unloaded_ports:
        unloaded = [name for name in only_reference if reference[name][2] == 0] + \
                   [name for name in only_candidate if candidate[name][2] == 0]
        if unloaded:
            print(f"{tool}: {len(unloaded)} nets reach no cell and are in one SPEF alone: {' '.join(unloaded)}")
        only_reference = [name for name in only_reference if reference[name][2] > 0]
        only_candidate = [name for name in only_candidate if candidate[name][2] > 0]
    for heading, missing in (("sign-off only", only_reference), ("views only", only_candidate)):
        for name in missing[:args.count]:
            print(f"{tool}: net {name} is in the {heading.replace(' only', '')} SPEF alone")
        if len(missing) > args.count:
            print(f"{tool}: and {len(missing) - args.count} more nets in the {heading}")

    names = sorted(set(reference) & set(candidate))
    ref = np.array([reference[name][:2] for name in names]).reshape(-1, 2)
    cand = np.array([candidate[name][:2] for name in names]).reshape(-1, 2)
    cap_ratio = describe("capacitance", "fF", names, ref[:, 0], cand[:, 0], args.min_cap_ff, args.count)
    res_ratio = describe("resistance", "ohm", names, ref[:, 1], cand[:, 1], args.min_res_ohm, args.count)

    # Table of every net common to both
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("net\tsignoff_c_ff\tviews_c_ff\tc_ratio\tsignoff_r_ohm\tviews_r_ohm\tr_ratio\n")
            for index, name in enumerate(names):
                handle.write(f"{name}\t{ref[index, 0]:.6g}\t{cand[index, 0]:.6g}\t{cap_ratio[index]:.6g}\t"
                             f"{ref[index, 1]:.6g}\t{cand[index, 1]:.6g}\t{res_ratio[index]:.6g}\n")
        print(f"{tool}: wrote {args.table}")

    if only_reference or only_candidate:
        fail(tool, f"{len(only_reference)} nets are in sign-off's SPEF alone and "
                   f"{len(only_candidate)} in the views' SPEF alone, first "
                   f"{(only_reference + only_candidate)[0]}")
    print(f"{tool}: PASS, {len(names)} nets matched")


def read_slacks(path, side):
    """Worst slack (ns) and startpoint of each endpoint on one side."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}") from None
    if not lines:
        raise CheckError(f"{path} is empty")

    # Sign-off's table or the timing script's own
    ours = lines[0] == "endpoint\tside\tslack_ns"
    slacks = {}
    ended = False
    for number_, line in enumerate(lines[1:] if ours else lines, 2 if ours else 1):
        fields = line.split("\t")
        where = f"line {number_} of {path}"
        if fields[0] == "end":
            ended = True
            continue
        if ended:
            raise CheckError(f"a line after the end line, {where}")
        if ours:
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise CheckError(f"unparsed line, {where}")
            endpoint, row_side, slack, startpoint = fields[0], fields[1], fields[2], ""
        else:
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CheckError(f"unparsed slack line, {where}")
            row_side, slack, endpoint, startpoint = fields[1], fields[4], fields[5], fields[6]
        if row_side != side:
            continue
        value = number(slack, where)
        if endpoint not in slacks or value < slacks[endpoint][0]:
            slacks[endpoint] = (value, startpoint)
    if not ended:
        raise CheckError(f"no end line in {path}, so the table is cut short")
    if not slacks:
        raise CheckError(f"no {side} slack in {path}")
    return slacks


def compare_slacks(args):
    tool = "compare_slacks"
    try:
        reference = read_slacks(args.reference, args.side)
        candidate = read_slacks(args.candidate, args.side)
    except CheckError as error:
        fail(tool, error)
    kind = "setup" if args.side == "max" else "hold"
    print(f"{tool}: {kind}: {len(reference)} endpoints in {args.reference}, {len(candidate)} in {args.candidate}")

    only_reference = sorted(set(reference) - set(candidate))
    only_candidate = sorted(set(candidate) - set(reference))
    for name in (only_reference + only_candidate)[:args.count]:
        print(f"{tool}: endpoint {name} is timed in "
              f"{'the reference' if name in reference else 'the candidate'} alone")

    # Positive differences are the candidate's optimism
    names = sorted(set(reference) & set(candidate))
    ref = np.array([reference[name][0] for name in names])
    cand = np.array([candidate[name][0] for name in names])
    difference = cand - ref
    worst = ref.min()
    near = ref <= worst + args.window
    print(f"{tool}: worst slack {worst:.3f} ns in the reference, {cand.min():.3f} ns in the candidate, "
          f"{int(near.sum())} endpoints within {args.window:g} ns of the worst")
    for label, chosen in (("overall", np.ones_like(near)), (f"within {args.window:g} ns", near)):
        picked = np.flatnonzero(chosen)
        high = picked[np.argmax(difference[picked])]
        low = picked[np.argmin(difference[picked])]
        print(f"{tool}: {label}: most optimistic {difference[high] * 1e3:+.1f} ps at {names[high]} "
              f"({ref[high]:.3f} ns to {cand[high]:.3f} ns), most pessimistic {difference[low] * 1e3:+.1f} ps "
              f"at {names[low]} ({ref[low]:.3f} ns to {cand[low]:.3f} ns)")
    print(f"{tool}: largest difference either way {np.abs(difference).max() * 1e3:.3f} ps, "
          f"percentiles of the difference (ps): "
          + "  ".join(f"p{p:g} {v * 1e3:+.1f}" for p, v in zip((1, 50, 99), np.percentile(difference, (1, 50, 99)))))

    # Listing of the endpoints that break the bound
    optimistic = np.flatnonzero(near & (difference > args.bound))
    for index in optimistic[np.argsort(-difference[optimistic])][:args.count]:
        print(f"{tool}: {names[index]} is {difference[index] * 1e3:.1f} ps optimistic "
              f"({ref[index]:.3f} ns to {cand[index]:.3f} ns, from {reference[names[index]][1]})")
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as handle:
            handle.write("endpoint\treference_ns\tcandidate_ns\tdifference_ps\n")
            for index in np.argsort(ref, kind="stable"):
                handle.write(f"{names[index]}\t{ref[index]:.6f}\t{cand[index]:.6f}\t{difference[index] * 1e3:.2f}\n")

    if only_reference or only_candidate:
        fail(tool, f"{len(only_reference)} endpoints are timed in the reference alone and "
                   f"{len(only_candidate)} in the candidate alone, first {(only_reference + only_candidate)[0]}")
    if optimistic.size:
        index = optimistic[np.argmax(difference[optimistic])]
        fail(tool, f"{optimistic.size} {kind} endpoints within {args.window:g} ns of the worst slack are more than "
                   f"{args.bound * 1e3:g} ps optimistic, worst {names[index]} by {difference[index] * 1e3:.1f} ps")
    if args.either_way is not None and np.abs(difference).max() > args.either_way:
        index = int(np.argmax(np.abs(difference)))
        fail(tool, f"{names[index]} differs by {difference[index] * 1e3:+.2f} ps, "
                   f"over the {args.either_way * 1e3:g} ps allowed either way")
    print(f"{tool}: PASS, {len(names)} endpoints matched")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="compare two SPEFs net by net")
    nets.add_argument("reference", type=Path, help="sign-off's SPEF")
    nets.add_argument("candidate", type=Path, help="the views' SPEF")
    nets.add_argument("--table", type=Path, help="write every common net's figures here")
    nets.add_argument("--min-cap-ff", type=float, default=1.0, help="smallest net listed among the worst by C")
    nets.add_argument("--min-res-ohm", type=float, default=10.0, help="smallest net listed among the worst by R")
    nets.add_argument("--allow-unloaded-ports", action="store_true",
                      help="pass nets that reach no cell and are in one SPEF alone")
    nets.add_argument("--count", type=int, default=10)
    nets.set_defaults(run=compare_nets)

    slacks = commands.add_parser("slacks", help="compare two endpoint slack tables")
    slacks.add_argument("reference", type=Path, help="sign-off's sta.tsv or a table of the timing script")
    slacks.add_argument("candidate", type=Path, help="a table of the timing script")
    slacks.add_argument("--side", choices=("max", "min"), required=True)
    slacks.add_argument("--window", type=float, default=0.5, help="ns above the worst slack that is judged")
    slacks.add_argument("--bound", type=float, default=0.020, help="ns of optimism allowed in the window")
    slacks.add_argument("--either-way", type=float, help="ns of difference allowed anywhere, for a control run")
    slacks.add_argument("--table", type=Path, help="write every endpoint's difference here")
    slacks.add_argument("--count", type=int, default=10)
    slacks.set_defaults(run=compare_slacks)

    args = parser.parse_args()
    try:
        args.run(args)
    except CheckError as error:
        fail(args.command, error)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"compare_parasitics: FAIL: crashed with {type(error).__name__}: {error}")
        sys.exit(1)
