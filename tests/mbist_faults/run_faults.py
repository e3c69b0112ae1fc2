#!/usr/bin/env python3
# Memory self-test against injected SRAM faults
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

PREFIX = "mbist-faults:"
WIDTH = 64

# Macro numbers of the register map, in test order, with the RTL's instance paths
MACROS = [
    ("u_slot_buffer.u_slot_ch0_even.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_slot_buffer.u_slot_ch0_odd.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_slot_buffer.u_slot_ch1_even.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_slot_buffer.u_slot_ch1_odd.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_correlator.u_bin_max.u_metric_ch0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_correlator.u_bin_max.u_metric_ch1.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 512),
    ("u_peak_picker.u_candidates.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
]

# March C-: element, ascending, operations (r: read, w: write; 0: D, 1: ~D)
MARCH = [
    (0, True, ["w0"]),
    (1, True, ["r0", "w1"]),
    (2, True, ["r1", "w0"]),
    (3, False, ["r0", "w1"]),
    (4, False, ["r1", "w0"]),
    (5, True, ["r0"]),
]


@dataclass
class Fault:
    name: str
    kind: str
    macro: int = 0
    word: int = 0
    bit: int = 0
    other: int = 0
    other_bit: int = 0
    edge: int = 1
    value: int = 1

    def plusargs(self):
        return (f"+fault={self.kind} +fault_macro={self.macro} +fault_word={self.word} +fault_bit={self.bit} "
                f"+fault_other={self.other} +fault_other_bit={self.other_bit} +fault_edge={self.edge} "
                f"+fault_value={self.value}")

    def describe(self):
        if self.kind == "none":
            return "no fault"
        if self.kind == "alias":
            return f"word {self.other} answers for word {self.word}"
        if self.kind == "coupling":
            change = "rise" if self.edge else "fall"
            return (f"{change} of word {self.other} bit {self.other_bit} sets "
                    f"word {self.word} bit {self.bit} to {self.value}")
        return f"word {self.word} bit {self.bit}"


# Ring SRAM, metric store and candidate table. The table's faults lie on bit 40
# and above, which only the self-test reads.
FAULTS = [
    Fault("clean", "none"),
    Fault("ring_stuck0", "stuck0", 1, 300, 17),
    Fault("ring_stuck1", "stuck1", 1, 45, 62),
    Fault("ring_fall", "fall", 1, 200, 5),
    Fault("ring_alias", "alias", 1, 129, 0, other=388),
    Fault("ring_coupling", "coupling", 1, 77, 33, other=410, other_bit=9, edge=1, value=1),
    Fault("metric_stuck0", "stuck0", 5, 467, 0),
    Fault("metric_stuck1", "stuck1", 5, 258, 31),
    Fault("metric_rise", "rise", 5, 96, 50),
    Fault("metric_alias", "alias", 5, 400, 0, other=23),
    Fault("metric_coupling", "coupling", 5, 333, 12, other=150, other_bit=12, edge=0, value=1),
    Fault("table_stuck0", "stuck0", 6, 37, 40),
    Fault("table_stuck1", "stuck1", 6, 21, 40),
    Fault("table_rise", "rise", 6, 50, 40),
    Fault("table_alias", "alias", 6, 13, 0, other=44),
    Fault("table_coupling", "coupling", 6, 26, 40, other=26, other_bit=41, edge=1, value=1),
    # Seen first by the last element's reads: element 4 writes word 10 after word 20
    Fault("table_final", "coupling", 6, 20, 42, other=10, other_bit=42, edge=0, value=1),
]


def fail(message):
    print(f"{PREFIX} FAIL, {message}", flush=True)
    sys.exit(1)


class ModelError(Exception):
    pass


def background(number, address):
    if number == 0:
        return 0
    return int("AA" * 8, 16) if address % 2 == 0 else int("55" * 8, 16)


class FaultyArray:
    """One macro's words, unknown until written, with at most one fault."""

    def __init__(self, words, fault):
        self.words = [None] * words
        self.fault = fault

    def place(self, address):
        if self.fault.kind == "alias" and address == self.fault.word:
            return self.fault.other
        return address

    def write(self, address, data):
        fault = self.fault
        target = self.place(address)
        old = self.words[target]
        new = data
        mask = 1 << fault.bit
        if fault.kind in ("rise", "fall") and target == fault.word and old is not None:
            if fault.kind == "rise" and not old & mask and new & mask:
                new &= ~mask
            if fault.kind == "fall" and old & mask and not new & mask:
                new |= mask
        self.words[target] = new
        if fault.kind == "coupling" and target == fault.other and old is not None:
            aggressor = 1 << fault.other_bit
            before, after = bool(old & aggressor), bool(new & aggressor)
            if before != after and after == bool(fault.edge):
                if self.words[fault.word] is None:
                    raise ModelError(f"the aggressor changes unknown word {fault.word}")
                self.set_bit(fault.word, fault.bit, fault.value)
        if fault.kind in ("stuck0", "stuck1") and target == fault.word:
            self.set_bit(target, fault.bit, int(fault.kind == "stuck1"))

    def set_bit(self, address, bit, value):
        if value:
            self.words[address] |= 1 << bit
        else:
            self.words[address] &= ~(1 << bit)

    def read(self, address):
        value = self.words[self.place(address)]
        if value is None:
            raise ModelError(f"word {address} is read before it is written")
        return value


def expected_result(fault):
    """MBIST_STATUS and MBIST_FAIL after a whole test, from March C- on every macro."""
    first = None
    macro_fail = 0
    full = (1 << WIDTH) - 1
    for macro, (_, _, words) in enumerate(MACROS):
        array = FaultyArray(words, fault if fault.macro == macro else Fault("clean", "none"))
        for number in (0, 1):
            for element, ascending, operations in MARCH:
                order = range(words) if ascending else range(words - 1, -1, -1)
                for address in order:
                    for operation in operations:
                        data = background(number, address)
                        if operation[1] == "1":
                            data ^= full
                        if operation[0] == "w":
                            array.write(address, data)
                        elif array.read(address) != data:
                            macro_fail |= 1 << macro
                            if first is None:
                                first = (macro, number, element, address)
    status = 0x2
    fail_word = 0
    if first is not None:
        macro, number, element, address = first
        status |= 0x4 | macro_fail << 8
        fail_word = macro | number << 3 | element << 4 | address << 16
    return status, fail_word


def decode(status, fail_word):
    text = f"busy {status & 1} done {status >> 1 & 1} fail {status >> 2 & 1} macro_fail 0x{status >> 8 & 0x7F:02x}"
    if status >> 2 & 1:
        text += (f", macro {fail_word & 7} background {fail_word >> 3 & 1} element {fail_word >> 4 & 7}"
                 f" address {fail_word >> 16 & 0x1FF}")
    return text


# Netlist instance names, escaped or not
INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def netlist_sites(text):
    found = {}
    for master, name in INSTANCE.findall(text):
        found.setdefault(name.lstrip("\\").replace("/", "."), []).append((master, name))
    sites = []
    for macro, (path, master, _) in enumerate(MACROS):
        matches = [entry for key, entries in found.items() if key == path or key.endswith("." + path)
                   for entry in entries]
        if len(matches) != 1:
            fail(f"the netlist has {len(matches)} instances named like {path}, not one")
        if matches[0][0] != master:
            fail(f"{matches[0][1]} is a {matches[0][0]}, not a {master}")
        name = matches[0][1]
        sites.append(name + " " if name.startswith("\\") else name)
    return sites


def main():
    parser = argparse.ArgumentParser(description="Inject one SRAM fault a run and check the self-test's result")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--design", help="design file whose RTL is simulated")
    parser.add_argument("--rtl-dir", help="folder whose files replace the RTL files of the same name")
    parser.add_argument("--netlist", help="netlist simulated instead of the RTL")
    parser.add_argument("--dir", required=True, help="folder for the run")
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each fault")
    args = parser.parse_args()
    here = Path(__file__).resolve().parent

    # Find the simulator and the kit's models
    command = os.environ.get("FAULT_SIM")
    if not command:
        fail("FAULT_SIM gives no simulator command")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    srams = [kit / "sg13g2_sram" / "verilog" / f"{master}.v" for master in sorted({m for _, m, _ in MACROS})]
    srams.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # Take the RTL or the netlist, and its SRAM instances
    if bool(args.design) == bool(args.netlist):
        fail("give either --design or --netlist")
    if args.netlist:
        path = Path(args.netlist)
        if not path.is_file():
            fail(f"{args.level}: no netlist at {path}, so this level is not checked (build it, or leave {args.level} out of the levels)")
        try:
            text = path.read_text()
        except OSError as error:
            fail(f"{args.level}: cannot read the netlist: {error}")
        sites = netlist_sites(text)
        sources = cells + srams + [path]
        print(f"{PREFIX} {args.level}: netlist {path}, SRAMs {' '.join(s.strip() for s in sites)}")
    else:
        try:
            design = json.loads(Path(args.design).read_text())
        except (OSError, ValueError) as error:
            fail(f"{args.level}: cannot read {args.design}: {error}")
        sources = []
        replaced = 0
        for name in design["files"]:
            path = Path(name)
            if args.rtl_dir and (Path(args.rtl_dir) / path.name).is_file():
                path = Path(args.rtl_dir) / path.name
                replaced += path.resolve() != Path(name).resolve()
            sources.append(path)
        sources += cells + srams
        sites = [path for path, _, _ in MACROS]
        print(f"{PREFIX} {args.level}: {len(design['files'])} RTL files of {args.design}"
              + (f", {replaced} of them from {args.rtl_dir}" if replaced else ""))
    sources += [here / "mbist_fault.sv", here / "mbist_faults_tb.sv"]
    for path in sources:
        if not path.is_file():
            fail(f"{args.level}: no source at {path}")

    # Choose the faults and work out their results
    faults = FAULTS
    if args.only:
        names = args.only.split(",")
        faults = [fault for fault in FAULTS if fault.name in names]
        if len(faults) != len(names):
            fail(f"unknown fault among {args.only}")
    expected = {}
    for fault in faults:
        try:
            expected[fault.name] = expected_result(fault)
        except ModelError as error:
            fail(f"the reference model cannot run {fault.name}: {error}")

    # Bind a fault site into every SRAM
    run = Path(args.dir)
    run.mkdir(parents=True, exist_ok=True)
    with open(run / "fault_sites.sv", "w") as handle:
        for macro, (site, (_, _, words)) in enumerate(zip(sites, MACROS)):
            bits = (words - 1).bit_length()
            handle.write(f"bind mbist_faults_tb.dut.{site} mbist_fault #(.MACRO({macro}), .ADDRESS_BITS({bits})) u_fault ();\n")
    with open(run / "files.f", "w") as handle:
        for path in sources:
            handle.write(f"{Path(path).resolve()}\n")
        handle.write(f"{(run / 'fault_sites.sv').resolve()}\n")
    with open(run / "lanes.txt", "w") as handle:
        for fault in faults:
            handle.write(fault.plusargs() + "\n")

    # Compile once and run every fault
    out = run / "out"
    print(f"{PREFIX} {args.level}: {len(faults)} runs, log in {run / 'sim.log'}", flush=True)
    start = time.monotonic()
    environment = dict(os.environ, SIM_FILES=str((run / "files.f").resolve()),
                       SIM_LANES=str((run / "lanes.txt").resolve()), SIM_OUT=str(out.resolve()),
                       SIM_TIMEOUT=str(args.timeout))
    shutil.rmtree(out, ignore_errors=True)
    with open(run / "sim.log", "w") as log:
        try:
            status = subprocess.run(["bash", "-c", command], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout * len(faults) + 600).returncode
        except subprocess.TimeoutExpired:
            fail(f"{args.level}: the simulator ran past {args.timeout * len(faults) + 600} s")
        except OSError as error:
            fail(f"{args.level}: cannot start the simulator: {error}")
    seconds = time.monotonic() - start
    print(f"{PREFIX} {args.level}: simulator exited with {status} after {seconds:.0f} s", flush=True)

    # Read each run's end and result
    records = {}
    try:
        for line in (out / "records.txt").read_text().splitlines():
            index, _, record = line.partition(" ")
            records[int(index)] = record
    except (OSError, ValueError) as error:
        tail = (run / "sim.log").read_text().splitlines()[-10:]
        print("\n".join(tail))
        fail(f"{args.level}: no record of the runs: {error}")

    missed = 0
    for index, fault in enumerate(faults):
        label = f"{args.level} {fault.name} ({fault.describe()})"
        if fault.kind != "none":
            label = f"{args.level} {fault.name} (macro {fault.macro}, {fault.describe()})"
        record = records.get(index, "no record")
        try:
            stdout = (out / "rows" / str(index) / "stdout").read_text()
            stderr = (out / "rows" / str(index) / "stderr").read_text()
        except OSError:
            stdout = stderr = ""
        armed = [line for line in stdout.splitlines() if line.startswith(f"{PREFIX} armed")]
        results = [line for line in stdout.splitlines() if line.startswith(f"{PREFIX} result")]
        problem = None
        if record.split()[:3] != ["V", "EXIT", "status=0"]:
            problem = f"run ended {record}"
        elif len(armed) != (fault.kind != "none"):
            problem = f"{len(armed)} fault sites armed"
        elif len(results) != 1:
            problem = f"{len(results)} result lines"
        if problem is None:
            found = re.fullmatch(rf"{PREFIX} result status 0x([0-9a-f]{{8}}) fail 0x([0-9a-f]{{8}}) after (\d+) cycles",
                                 results[0].strip())
            if not found:
                problem = f"unparsed line '{results[0].strip()}'"
        want = decode(*expected[fault.name])
        if problem is not None:
            for line in (stdout + stderr).splitlines()[-200:]:
                if "FAIL" in line or "rror" in line:
                    print(f"  {line}")
            print(f"{PREFIX} MISSED {label}: {problem}, expected {want}")
            missed += 1
            continue
        status_word, fail_word = int(found.group(1), 16), int(found.group(2), 16)
        seen = decode(status_word, fail_word)
        if (status_word, fail_word) != expected[fault.name]:
            print(f"{PREFIX} MISSED {label}: expected {want}, found {seen}")
            missed += 1
        else:
            print(f"{PREFIX} found {label}: {seen}, {found.group(3)} cycles")

    if status != 0 and not missed:
        fail(f"{args.level}: the simulator exited with {status} although every run ended cleanly")
    if missed:
        fail(f"{args.level}: {missed} of {len(faults)} runs not as expected ({seconds:.0f} s)")
    print(f"{PREFIX} PASS, {args.level}: {len(faults)} runs as expected in {seconds:.0f} s")


if __name__ == "__main__":
    main()
