#!/usr/bin/env python3
"""Lockstep runs of the design against a changed copy"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
GATE_MODEL = "tests/models/sg13g2_slgcp_1.v"

# Each change is one statement of the RTL, found by its text. The first two are the control
# survivors of sign-off's mutant check on release 1.0. The third is the same stuck bit as
# line 54 reads in the source, in every call of ahead(), which the bench must tell apart.
CHANGES = {
    "90": ("golconda_viterbi.sv",
           "wins[unit] = wins[unit] && !ahead(candidate_metric[other], candidate_metric[unit]);",
           "wins[unit] = wins[unit] && !((unit == 0 && other == 3) ? 1'b0 "
           ": ahead(candidate_metric[other], candidate_metric[unit]));"),
    "93": ("golconda_bin_max.sv",
           """    if (!rst_n || abort) begin
      picker_read <= 3'b000;
      mr_rvalid <= 1'b0;
    end else begin
      picker_read <= {picker_read[1:0], mr_req && mr_ready};
      mr_rvalid <= picker_read[2];
    end""",
           """    picker_read <= {picker_read[1:0], mr_req && mr_ready};
    if (!rst_n || abort) begin
      mr_rvalid <= 1'b0;
    end else begin
      mr_rvalid <= picker_read[2];
    end"""),
    "90all": ("golconda_viterbi.sv",
              "return !difference[STATE_METRIC_W-1] && (difference != '0);",
              "return 1'b0 && (difference != '0);"),
}

# A lockstep pass says nothing unless the copy's changed signal moved away from the design's
REACHED = {
    ("viterbi", "90"): "search differs",
    ("viterbi", "90all"): "search differs",
    ("block", "90"): "search differs",
    ("block", "90all"): "search differs",
    ("block", "93"): "read return differs",
}

BENCHES = {
    "viterbi": ("viterbi_lockstep_tb", ["golconda_pkg.sv", "golconda_clock_gate.sv", "golconda_viterbi.sv"]),
    "block": ("block_lockstep_tb", None),
}


def make_copy(design_files, change, folder):
    # Rename every module but the package, then apply the change
    os.makedirs(folder, exist_ok=True)
    copies = {}
    applied = False
    file_name, old, new = CHANGES[change]
    for path in design_files:
        name = os.path.basename(path)
        if name == "golconda_pkg.sv":
            continue
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        text = re.sub(r"\bgolconda_(?!pkg\b)(\w+)", r"golconda_copy_\1", text)
        if name == file_name:
            if text.count(old) != 1:
                print("FAIL change %s: its statement is not found once in %s" % (change, path))
                return None
            text = text.replace(old, new)
            applied = True
        copy_path = os.path.join(folder, name)
        with open(copy_path, "w") as handle:
            handle.write(text)
        copies[name] = copy_path
    if not applied:
        print("FAIL change %s: no file %s in the design" % (change, file_name))
        return None
    return copies


def build(bench, design_files, copies, folder):
    top, names = BENCHES[bench]
    chosen = [path for path in design_files if names is None or os.path.basename(path) in names]
    copied = [copies[os.path.basename(path)] for path in chosen if os.path.basename(path) in copies]
    sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram_folder, name) for name in SRAM_MODELS] if names is None else []
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "--top-module", top,
        "--Mdir", os.path.join(folder, "obj_" + bench),
        "-o", bench,
        "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL",
    ]
    command += models + [os.path.join(ROOT, GATE_MODEL)]
    command += [os.path.join(ROOT, path) for path in chosen] + copied
    command.append(os.path.join(ROOT, HERE, top + ".sv"))
    log_path = os.path.join(folder, "build_%s.log" % bench)
    print("building %s in %s" % (bench, os.path.relpath(folder, ROOT)), flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("build FAIL, see %s" % os.path.relpath(log_path, ROOT))
        return None
    print("build done in %.0f s" % (time.time() - started), flush=True)
    return os.path.join(folder, "obj_" + bench, bench)


def run(binary, plusargs, log_path, reached):
    started = time.time()
    result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True)
    seconds = time.time() - started
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line for line in output.splitlines() if line.strip()]
    failure = next((line for line in lines if "LOCKSTEP FAIL" in line), None)
    passed = failure is None and result.returncode == 0 and "LOCKSTEP PASS" in lines
    reason = failure or ("" if passed else "exit code %d without LOCKSTEP PASS" % result.returncode)
    summary = [line for line in lines if "compared" in line or "in flight" in line or "differs in" in line]
    if passed and reached:
        counts = re.findall(re.escape(reached) + r" in (\d+) cycles", output)
        if not counts or int(counts[-1]) == 0:
            passed, reason = False, "the change was never reached (%s in 0 cycles)" % reached
    return passed, seconds, reason, summary


def main():
    parser = argparse.ArgumentParser(description="Run the design and a changed copy side by side")
    parser.add_argument("--change", nargs="*", default=["90", "93"], choices=sorted(CHANGES),
                        help="changes to run, each in its own copy")
    parser.add_argument("--bench", nargs="*", default=["viterbi", "block"], choices=sorted(BENCHES))
    parser.add_argument("--design-files", nargs="*", help="replace the design's RTL file list")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "lockstep"), help="build folder")
    parser.add_argument("--bursts", type=int, default=400, help="detector bursts per mode")
    parser.add_argument("--windows", type=int, default=12, help="windows abandoned in their pick step")
    arguments = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    design_files = arguments.design_files or design["files"]
    design_files = [os.path.relpath(os.path.abspath(path), ROOT) for path in design_files]

    failures = 0
    total = 0.0
    for change in arguments.change:
        folder = os.path.join(os.path.abspath(arguments.build), "change_" + change)
        copies = make_copy(design_files, change, os.path.join(folder, "rtl"))
        if copies is None:
            failures += 1
            continue
        for bench in arguments.bench:
            names = BENCHES[bench][1]
            if names is not None and CHANGES[change][0] not in names:
                print("skip %s against change %s, whose file it does not hold" % (bench, change), flush=True)
                continue
            binary = build(bench, design_files, copies, folder)
            if binary is None:
                failures += 1
                continue
            plusargs = ["+bursts=%d" % arguments.bursts] if bench == "viterbi" else ["+windows=%d" % arguments.windows]
            print("run %s against change %s ..." % (bench, change), flush=True)
            passed, seconds, reason, summary = run(binary, plusargs, os.path.join(folder, bench + ".log"),
                                                   REACHED.get((bench, change)))
            total += seconds
            for line in summary:
                print("  " + line)
            print("%s %s change=%s (%.1f s) %s" % ("PASS" if passed else "FAIL", bench, change, seconds, reason),
                  flush=True)
            if not passed:
                failures += 1
    print("%d runs failed, %.1f s in all" % (failures, total))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
