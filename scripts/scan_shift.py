#!/usr/bin/env python3
# Scan shift simulation of a netlist
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8
FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP_CLOCK = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\([^;]*?\.CLK\(\s*(\\\S+|[^)\s]+)\s*\)", re.M)
TIE = re.compile(r"^\s*sg13g2_tie(?:lo|hi)\s+(?:\\\S+|\w+)\s*\(\s*\.L_(?:LO|HI)\(\s*(\\\S+|[^)\s]+)\s*\)", re.M)
SRAM = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def read_record(path):
    chains = defaultdict(dict)
    clocks = defaultdict(set)
    try:
        with open(path, newline="") as handle:
            for line, row in enumerate(csv.DictReader(handle), start=2):
                try:
                    chain = int(row["chain"])
                    position = int(row["position"])
                    clocks[chain].add(row["clock"])
                    # Drop the layout database's escapes, which the netlist does not write
                    instance = row["instance"].replace("\\", "")
                except (KeyError, TypeError, ValueError):
                    fail(f"{path} line {line} is not chain,clock,scan_in,scan_out,position,instance")
                if position in chains[chain]:
                    fail(f"{path} line {line} repeats position {position} of chain {chain}")
                chains[chain][position] = instance
    except OSError as error:
        fail(f"cannot read the chain record: {error}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    ordered = {}
    for chain, members in chains.items():
        if sorted(members) != list(range(len(members))):
            fail(f"chain {chain} in {path} has gaps in its positions")
        ordered[chain] = [members[position] for position in range(len(members))]
    for chain, names in clocks.items():
        if len(names) != 1 or names & {"clk", "axil_clk"} != names:
            fail(f"chain {chain} in {path} is on clocks {sorted(names)}, not on clk or axil_clk alone")
    on_axil_clk = sum(1 << chain for chain in clocks if clocks[chain] == {"axil_clk"})
    return ordered, on_axil_clk


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain record written at stitching")
    parser.add_argument("--dir", required=True, help="folder for the run")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    # Find the simulator and the kit's models
    command = os.environ.get("SCAN_SIM")
    if not command:
        fail("SCAN_SIM gives no simulator command")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    for path in models:
        if not path.is_file():
            fail(f"no cell model at {path}")

    # Match the record against the netlist's scan flops
    chains, on_axil_clk = read_record(args.chains)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print(f"scan: record {args.chains}, chain lengths {' '.join(map(str, lengths))}")
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    flops = {name.lstrip("\\"): master for master, name in FLOP.findall(text)}
    recorded = {name for members in chains.values() for name in members}
    missing = sorted(recorded - set(flops))
    if missing:
        fail(f"{len(missing)} recorded flops are not scan flops of {args.netlist}, first {missing[0]}")
    # Spare flops, whose clock is tied, hold no state and stay off the chains
    tie_nets = {net.lstrip("\\") for net in TIE.findall(text)}
    tied = {name.lstrip("\\") for name, clock in FLOP_CLOCK.findall(text) if clock.lstrip("\\") in tie_nets}
    print(f"scan: {len(tied)} scan flops with a tied clock are left off the chains")
    unchained = sorted(set(flops) - recorded - tied)
    if unchained:
        fail(f"{len(unchained)} scan flops of {args.netlist} are on no chain, first {unchained[0]}")
    print(f"scan: netlist {args.netlist}, {len(flops)} scan flops, all on the record but the {len(tied)} with a tied clock")

    # Write the BIST port check, which reads each SRAM's A_BIST_EN and A_BIST_MEN
    srams = [name.lstrip("\\") for _, name in SRAM.findall(text)]
    run = Path(args.dir)
    run.mkdir(parents=True, exist_ok=True)
    with open(run / "scan_bist.svh", "w") as handle:
        handle.write("task automatic check_bist();\n")
        for name in srams:
            handle.write(f"  check_bist_pins(dut.{escaped(name)}.A_BIST_EN, dut.{escaped(name)}.A_BIST_MEN, \"{name}\");\n")
        handle.write("endtask\n")
    print(f"scan: {len(srams)} SRAMs, whose BIST ports must stay unselected in shift")

    # Add the SRAM models that the netlist instantiates
    for master in sorted({master for master, _ in SRAM.findall(text)}):
        models.append(kit / "sg13g2_sram" / "verilog" / f"{master}.v")
    if len(models) > 2:
        models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in models:
        if not path.is_file():
            fail(f"no model at {path}")

    # Write the record check, which reads every flop by name
    with open(run / "scan_record.svh", "w") as handle:
        handle.write("task automatic check_record();\n")
        for chain in range(CHAINS):
            for position, name in enumerate(chains[chain]):
                handle.write(f"  check_flop({chain}, {position}, dut.{escaped(name)}.Q, \"{name}\");\n")
        handle.write("endtask\n")

    with open(run / "files.f", "w") as handle:
        for path in models:
            handle.write(f"{path}\n")
        handle.write(f"{Path(args.netlist).resolve()}\n")
        handle.write(f"+incdir+{run.resolve()}\n")
        handle.write(f"{Path(args.bench).resolve()}\n")
        for chain, length in enumerate(lengths):
            handle.write(f"+chain_length_{chain}={length}\n")
        handle.write(f"+axil_clk_chains={on_axil_clk:x}\n")

    # Simulate, echoing the bench's progress
    print(f"scan: simulating, log in {run / 'sim.log'}")
    start = time.monotonic()
    environment = dict(os.environ, SIM_FILES=str((run / "files.f").resolve()))
    passed = set()
    summary = None
    bist = None
    with open(run / "sim.log", "w") as log:
        try:
            process = subprocess.Popen(["bash", "-c", command], env=environment, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan:") or "error" in line.lower():
                    print(line.rstrip())
                found = re.match(r"scan: chain (\d+) PASS", line)
                if found:
                    passed.add(int(found.group(1)))
                if re.match(r"scan: BIST ports (PASS|FAIL),", line):
                    bist = line.split(",")[0]
                if re.match(r"scan: (PASS|FAIL),", line):
                    summary = line.split(",")[0]
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {args.timeout} s")
    seconds = time.monotonic() - start

    # Pass only on a clean exit with every chain passed
    if status != 0:
        fail(f"the simulator exited with {status} after {seconds:.0f} s")
    if bist != "scan: BIST ports PASS":
        fail("the bench found an SRAM's BIST port selected in shift, or printed no verdict on the ports")
    if summary != "scan: PASS" or passed != set(range(CHAINS)):
        fail(f"the bench passed chains {sorted(passed)} and printed no PASS for the rest")
    print(f"scan: PASS, {CHAINS} chains of {' '.join(map(str, lengths))} flops in {seconds:.0f} s, "
          f"no BIST port of the {len(srams)} SRAMs selected")


if __name__ == "__main__":
    main()
