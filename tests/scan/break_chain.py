#!/usr/bin/env python3
# Broken scan chains for the shift check
import argparse
import csv
import re
import sys
from pathlib import Path


def instance_span(text, name):
    found = re.search(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.M | re.S)
    if not found:
        sys.exit(f"break_chain: no scan flop {name} in the netlist")
    return found


def pin_net(text, name, pin):
    span = instance_span(text, name)
    found = re.search(r"\." + pin + r"\((.*?)\)", span.group(1), re.S)
    if not found:
        sys.exit(f"break_chain: {name} has no {pin} connection")
    return found.group(1).strip()


def connect(text, name, pin, net):
    span = instance_span(text, name)
    body = re.sub(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({net} )", span.group(1), count=1, flags=re.S)
    return text[:span.start(1)] + body + text[span.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["cut", "swap", "invert", "clock", "spare", "bist"], required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    with open(args.chains, newline="") as handle:
        rows = list(csv.DictReader(handle))
    members = [row["instance"].replace("\\", "") for row in rows if int(row["chain"]) == args.chain]
    clock = next(row["clock"] for row in rows if int(row["chain"]) == args.chain)
    stranger = next(row["instance"].replace("\\", "") for row in rows if row["clock"] != clock)
    text = Path(args.netlist).read_text()
    first, second, third = members[args.position:args.position + 3]

    # Bypass the first flop: the second takes its scan data from the first's source
    if args.mode == "cut":
        text = connect(text, second, "SCD", pin_net(text, first, "SCD"))

    # Exchange the first and second flops in the chain's order
    elif args.mode == "swap":
        into_first = pin_net(text, first, "SCD")
        into_second = pin_net(text, second, "SCD")
        into_third = pin_net(text, third, "SCD")
        text = connect(text, second, "SCD", into_first)
        text = connect(text, first, "SCD", into_third)
        text = connect(text, third, "SCD", into_second)

    # Clock the first flop from a flop of another chain's clock
    elif args.mode == "clock":
        text = connect(text, first, "CLK", pin_net(text, stranger, "CLK"))

    # Clock a spare flop from the chain's clock, leaving it off every chain
    elif args.mode == "spare":
        spare = re.search(r"^\s*sg13g2_sdf\w+\s+(spare_\w+)\s+\(", text, re.M)
        if not spare:
            sys.exit("break_chain: no spare flop in the netlist")
        text = connect(text, spare.group(1), "CLK", pin_net(text, first, "CLK"))

    # Enable an SRAM's BIST port from scan_en, so that shift accesses it
    elif args.mode == "bist":
        sram = re.search(r"^\s*RM_IHPSG13_\w+\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S)
        if not sram:
            sys.exit("break_chain: no SRAM in the netlist")
        body = re.sub(r"\.A_BIST_MEN\((.*?)\)", ".A_BIST_MEN(scan_en )", sram.group(2), count=1, flags=re.S)
        if body == sram.group(2):
            sys.exit("break_chain: the SRAM has no A_BIST_MEN connection")
        text = text[:sram.start(2)] + body + text[sram.end(2):]

    # Invert the chain's output
    else:
        line = re.compile(r"^(\s*assign\s+scan_out\[" + str(args.chain) + r"\]\s*=\s*)(.*);", re.M)
        if not line.search(text):
            sys.exit(f"break_chain: no assign to scan_out[{args.chain}]")
        text = line.sub(lambda found: f"{found.group(1)}~{found.group(2)};", text, count=1)

    Path(args.output).write_text(text)
    print(f"break_chain: {args.mode} on chain {args.chain} at position {args.position}, wrote {args.output}")


if __name__ == "__main__":
    main()
