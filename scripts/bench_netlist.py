#!/usr/bin/env python3
"""Run the top-level bench on a gate-level netlist instead of the RTL.

The bench's runs come from the design file, as for the RTL. Each run gets a
folder with its file list and log. The netlist is simulated with the kit's
cell and SRAM models, without timing, and the bench is built without its
probes, since they reach into the RTL's hierarchy. The kit's SRAM models
start with every bit unknown, and the block reads a few words before they
are first written, which a netlist simulated in four states spreads into
control. Each run therefore fills every SRAM with seeded pseudo-random data
at time 0, as a chip powers up with some content. A run passes only when
the simulator exits with 0, the bench prints BENCH PASS and no BENCH FAIL,
and every test of the run printed its closing line.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)
PREFIX = "bench-netlist:"
SRAM_INSTANCE = re.compile(r"^\s*RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist\s+(\S+)\s*\(", re.M)
FILL_SEED = 1


def fail(message):
    print(f"{PREFIX} FAIL {message}", flush=True)
    sys.exit(1)


def run_name(plusargs):
    return ",".join(argument.lstrip("+").replace("test=", "") for argument in plusargs.split())


def tests_of(plusargs):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1).split(",") if found else []


def judge(output, status, tests):
    lines = output.splitlines()
    failed = [line for line in lines if "BENCH FAIL" in line]
    if failed:
        return failed[0].strip()
    if status != 0:
        return f"the simulator exited with {status}"
    if sum(1 for line in lines if line.strip() == "BENCH PASS") != 1:
        return "no single BENCH PASS line"
    # Every test ends with a line that counts its cycles
    for test in tests:
        if not any(re.search(r"\] %s: .*\b\d+ cycles$" % re.escape(test), line) for line in lines):
            return f"test {test} printed no closing line"
    return ""


def write_fill(path, dut, macros, seed):
    # A module that fills each SRAM model's array with seeded pseudo-random words at time 0
    lines = ["// Written by scripts/bench_netlist.py: each SRAM of the netlist filled at time 0",
             "module bench_sram_fill;",
             "  initial begin",
             f"    process::self().srandom({seed});"]
    for words, bits, name in macros:
        reference = name + " " if name.startswith("\\") else name
        lines.append(f"    for (int i = 0; i < {words}; i++)")
        lines.append(f"      {dut}.{reference}.i_SRAM_1P_behavioral_bm_bist.memory[i] = "
                     f"{bits}'({{$urandom, $urandom}});")
    lines += ["  end", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run_one(command, folder, plusargs, files, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "files.f", "w") as handle:
        for path in files:
            handle.write(f"{path}\n")
        for argument in plusargs.split():
            handle.write(f"{argument}\n")
    environment = dict(os.environ, SIM_FILES=str((folder / "files.f").resolve()))
    started = time.monotonic()
    try:
        result = subprocess.run(["bash", "-c", command], cwd=ROOT, env=environment, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        (folder / "sim.log").write_text(output)
        return f"the simulation ran past {timeout} s", time.monotonic() - started
    except OSError as error:
        return f"cannot start the simulator: {error}", 0.0
    (folder / "sim.log").write_text(output)
    return judge(output, status, tests_of(plusargs)), time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Run the top-level bench on a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json", help="design file that gives the bench and its runs")
    parser.add_argument("--only", nargs="*", help="run names or test names to run")
    parser.add_argument("--dir", required=True, help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    command = os.environ.get("BENCH_SIM")
    if not command:
        fail("BENCH_SIM gives no simulator command")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    for path in models:
        if not path.is_file():
            fail(f"no model at {path}")

    netlist = Path(args.netlist)
    try:
        text = netlist.read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    try:
        design = json.loads((ROOT / args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the design file {args.design}: {error}")
    top = design["top"]
    if not re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M):
        fail(f"{netlist} holds no module {top}")
    if text.count("endmodule") != len(re.findall(r"^\s*module\s", text, re.M)):
        fail(f"{netlist} is cut short: its modules and endmodules do not pair")

    bench = design["bench"]
    macros = [(int(words), int(bits), name) for words, bits, name in SRAM_INSTANCE.findall(text)]
    if not macros:
        fail(f"{netlist} holds no SRAM instance")
    bench_text = "".join((ROOT / path).read_text() for path in bench["files"])
    if not re.search(r"^\s*%s\s+dut\s*\(" % re.escape(top), bench_text, re.M):
        fail(f"the bench of {args.design} has no instance dut of {top}")
    runs = bench["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs
                if run_name(plusargs) in args.only or set(tests_of(plusargs)) & set(args.only)]
        if not runs:
            fail(f"no run of {args.design} is named {' '.join(args.only)}")
    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    fill = folder / "sram_fill.sv"
    write_fill(fill, f"{bench['top']}.dut", macros, FILL_SEED)
    files = [str(path) for path in models] + [str(netlist.resolve())]
    files += [str(ROOT / path) for path in bench["files"]] + [str(fill.resolve())]

    print(f"{PREFIX} {netlist} with the bench of {args.design}, {len(runs)} runs, "
          f"{len(macros)} SRAMs filled from seed {FILL_SEED}", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda plusargs: run_one(command, folder / run_name(plusargs), plusargs, files,
                                                         args.timeout), runs))
    failures = 0
    for plusargs, (problem, seconds) in zip(runs, results):
        verdict = "PASS" if not problem else "FAIL " + problem
        print(f"{PREFIX} {run_name(plusargs):45s} {seconds:6.0f} s  {verdict}", flush=True)
        failures += bool(problem)
    if failures:
        fail(f"{failures} of {len(runs)} runs failed on {netlist}")
    print(f"{PREFIX} PASS, {len(runs)} of {len(runs)} runs on {netlist}", flush=True)


if __name__ == "__main__":
    main()
