#!/usr/bin/env python3
# Four-state simulation of the RTL outputs
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the top is X or Z after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder whose files replace the RTL files of the same name")
    parser.add_argument("--dir", required=True, help="folder for the run")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    command = os.environ.get("XCHECK_SIM")
    if not command:
        fail("XCHECK_SIM gives no simulator command")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")

    # Take the RTL from the design, with any replacements
    sources = []
    for name in design["files"]:
        path = Path(name)
        if args.rtl_dir and (Path(args.rtl_dir) / path.name).is_file():
            path = Path(args.rtl_dir) / path.name
            print(f"xcheck: {name} replaced by {path}")
        sources.append(path)

    # Add the kit's models of the clock gate and the SRAMs
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    sources += [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    sources += [kit / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in design["macros"]]
    sources.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources.append(Path(args.bench))
    for path in sources:
        if not path.is_file():
            fail(f"no source at {path}")

    run = Path(args.dir)
    run.mkdir(parents=True, exist_ok=True)
    with open(run / "files.f", "w") as handle:
        for path in sources:
            handle.write(f"{path.resolve()}\n")
        handle.write(f"+cycles={args.cycles}\n")

    # Simulate, echoing the bench's progress
    print(f"xcheck: simulating {len(design['files'])} RTL files, seed {args.seed}, log in {run / 'sim.log'}")
    start = time.monotonic()
    environment = dict(os.environ, SIM_FILES=str((run / "files.f").resolve()), SIM_SEED=str(args.seed))
    summary = None
    with open(run / "sim.log", "w") as log:
        try:
            process = subprocess.Popen(["bash", "-c", command], env=environment, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                if "xcheck:" in line or "error" in line.lower():
                    print(line.rstrip())
                if re.match(r"xcheck: (PASS|FAIL),", line):
                    summary = line.split(",")[0]
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {args.timeout} s")
    seconds = time.monotonic() - start

    # Pass only on a clean exit with the bench's own PASS
    if status != 0:
        fail(f"the simulator exited with {status} after {seconds:.0f} s")
    if summary != "xcheck: PASS":
        fail("the bench printed no PASS")
    print(f"xcheck: PASS in {seconds:.0f} s")


if __name__ == "__main__":
    main()
