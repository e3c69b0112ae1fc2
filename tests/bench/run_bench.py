#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Ring taps and the regenerator port monitor, bound inside the design. Sign-off's bench leaves them
# out, because its bench must not reach inside the design.
PROBES = [
    "tb/golconda_ring_tap.sv",
    "tb/golconda_regen_monitor.sv",
    "tb/golconda_abd_probes.sv",
]

# Self-test clock gate monitors
SELF_TEST_PROBES = [
    "tb/golconda_gate_monitor.sv",
    "tb/golconda_mbist_probes.sv",
]


def has_self_test(design_files):
    return any(os.path.basename(path) == "golconda_mbist.sv" for path in design_files)


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def build(design, build_folder, design_files, probes=True):
    bench = design["bench"]
    sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram_folder, name) for name in SRAM_MODELS]
    models.append(os.path.join(ROOT, "tests", "models", "sg13g2_slgcp_1.v"))
    # Add the self-test monitors only when the design has golconda_mbist, because release 1.2's design
    # has neither the self-test controller nor the wrappers' flag gates.
    probe_files = []
    if probes:
        probe_files = PROBES + (SELF_TEST_PROBES if has_self_test(design_files) else [])
    sources = [os.path.join(ROOT, path) for path in design_files + bench["files"] + probe_files]

    # Build with the kit's functional SRAM models and the clock gate model
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "--top-module", bench["top"],
        "--Mdir", os.path.join(build_folder, "obj"),
        "-o", "bench",
        "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL",
    ]
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append("-I" + os.path.join(ROOT, folder))
    command += models + sources
    print("building the bench in %s" % os.path.relpath(build_folder, ROOT), flush=True)
    log_path = os.path.join(build_folder, "build.log")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("build FAIL, see %s" % os.path.relpath(log_path, ROOT))
        with open(log_path) as log:
            lines = [line for line in log if "%Error" in line]
        print("".join(lines[:20]))
        return None
    print("build done in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(build_folder, "obj", "bench")


def judge(output, returncode, probes=True, gate_probes=False):
    # Leave out the simulator's closing report, the figures and the GATES line
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith(("- ", "FIGURE ", "GATES "))]
    if any("BENCH FAIL" in line for line in lines):
        return False, next(line for line in lines if "BENCH FAIL" in line)
    if returncode != 0 or any(line.startswith(("%Error", "%Fatal")) for line in lines):
        return False, "exit code %d: %s" % (returncode, lines[-1] if lines else "no output")
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "last line is not BENCH PASS"

    # Fail a run whose ring or port went unchecked, unless the probes were left out on purpose
    if probes and any("the bench has no probes" in line for line in lines):
        return False, "ring or regenerator port not checked"

    # Fail a run whose self-test gates went unchecked
    if gate_probes and not any(line.startswith("GATES ") for line in output.splitlines()):
        return False, "self-test clock gates not checked"
    return True, ""


def write_timing(output, commit):
    # Write each test's lines to the file that the bench names before them
    paths = []
    handle = None
    for line in output.splitlines():
        if line.startswith("TIMING_FILE "):
            if handle:
                handle.close()
            path = os.path.join(ROOT, line.split(None, 1)[1])
            handle = open(path, "w")
            handle.write("# recorded from the RTL of commit %s\n" % commit)
            paths.append(path)
        elif line.startswith("TIMING ") and handle:
            handle.write(line[len("TIMING "):] + "\n")
    if handle:
        handle.close()
    return paths


def rtl_commit(design_files):
    # Name the commit the reference belongs to, and say so when the RTL differs from it
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    commit = head.stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + design_files, cwd=ROOT,
                             capture_output=True, text=True)
    if changed.stdout.strip():
        commit += " with uncommitted RTL changes"
    return commit


def main():
    parser = argparse.ArgumentParser(description="Build the testbench in Verilator and run its runs")
    parser.add_argument("--only", nargs="*", help="run names or test names to run")
    parser.add_argument("--design", default="design.json",
                        help="design file that gives the RTL, the bench files and the runs")
    parser.add_argument("--period", default=None, help="clk period in ns, default from the design file")
    parser.add_argument("--design-files", nargs="*", help="replace the design's RTL file list")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench"), help="build folder")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--extra", nargs="*", default=[], help="plusargs added to every run")
    parser.add_argument("--no-probes", action="store_true", help="build the bench as sign-off does, without the probes")
    parser.add_argument("--record-timing", action="store_true",
                        help="write the cycle timing of every passing run to its .timing reference")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    period = arguments.period or str(design["clocks"][0]["period_ns"])
    os.makedirs(arguments.build, exist_ok=True)

    design_files = arguments.design_files or design["files"]
    binary = os.path.join(arguments.build, "obj", "bench")
    if not arguments.no_build:
        binary = build(design, arguments.build, design_files, not arguments.no_probes)
        if binary is None:
            return 1

    record = ["+timing_record"] if arguments.record_timing else []
    if arguments.record_timing:
        commit = rtl_commit(design_files)
        print("recording timing references from the RTL of commit %s" % commit, flush=True)

    failures = 0
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        if arguments.only and not any(pattern in name for pattern in arguments.only):
            continue
        command = [binary] + plusargs.split() + arguments.extra + record + ["+period_ns=" + period]
        print("run %s ..." % name, flush=True)
        started = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        seconds = time.time() - started
        total += seconds
        output = result.stdout + result.stderr
        log_path = os.path.join(arguments.build, name.replace("=", "_").replace(",", "_") + ".log")
        with open(log_path, "w") as log:
            log.write(output)
        passed, reason = judge(output, result.returncode, not arguments.no_probes,
                               not arguments.no_probes and has_self_test(design_files))
        figures = [line.strip() for line in output.splitlines() if line.startswith("FIGURE")]
        print("%s %s (%.1f s) %s %s" % ("PASS" if passed else "FAIL", name, seconds, " ".join(figures), reason), flush=True)
        if not passed:
            failures += 1
        elif arguments.record_timing:
            paths = write_timing(output, commit)
            kept = [line.split()[1] for line in output.splitlines() if line.startswith("NO_TIMING_REFERENCE ")]
            for test in kept:
                print("%s keeps no timing reference" % test, flush=True)
            for path in paths:
                print("wrote %s" % os.path.relpath(path, ROOT), flush=True)
            if not paths and not kept:
                print("FAIL %s printed no timing record" % name, flush=True)
                failures += 1
    print("%d runs failed, %.1f s in all" % (failures, total))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
