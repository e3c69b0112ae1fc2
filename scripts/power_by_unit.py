#!/usr/bin/env python3
"""Sign-off's power of the final netlist, by unit and by register group.

Reads three files that one run of sign-off's power check leaves behind and
the layout's netlist:

  --instances  power/instances.tsv   each instance's internal, switching and
                                     leakage power in watts
  --activity   activity/activity.tcl each pin's transitions a second and
                                     share of time high, from the workload
  --netlist    the final Verilog netlist of the layout

Every instance is put in one group:

  clock     buffers, inverters and clock gates on the way from a clock port
            to the registers and SRAMs
  register  flip-flops and latches
  logic     every other standard cell (hold, repair and tie cells included)
  sram      the macros
  physical  fill, tap, antenna and decap cells (no power of their own)

and in one unit: the chain of 'u_' names at the head of its own name (two
levels at most, so u_correlator.u_fft), or, for a cell whose name carries no
hierarchy, the unit that most of the registers and named cells that it
drives belong to, found by a search forward through the netlist. A clock
buffer goes with the registers below it.

Registers are further split by what they hold:

  storage   arrays of four or more words in flip-flops (a register file)
  pipeline  other registers of eight bits or more (datapath words)
  control   the rest: states, counters, flags and narrow fields

The report gives each table in mW, and for each register group the share of
the clock's edges that reach its clock pins and the share of those edges
that change its outputs. Figures are sign-off's own, summed; nothing is
recomputed. The script stops with an error on a line that it can't read, an
instance of instances.tsv that the netlist lacks, or totals that do not add
up to sign-off's power_mw within 0.1%.
"""

import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("clk", "axil_clk")
CLOCK_PERIOD_NS = {"clk": 8.51, "axil_clk": 8.51}
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl]|dll)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


def fail(message):
    print(f"power_by_unit: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            table[fields[0]] = (fields[1], values)
    if not table:
        fail(f"{path}: no instances")
    return table


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unread line {line[:80]}")
            name = match.group(1).replace("\\", "")
            rates[name] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail(f"{path}: no activity")
    return rates


def read_netlist(path):
    """Instances with their pin to net map, and the nets' sinks."""
    cells = {}
    text = open(path).read()
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        name = name.lstrip("\\")
        pins = {}
        for pin, net in connection.findall(body):
            pins[pin] = net.strip().lstrip("\\")
        cells[name] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def is_output(master, pin):
    if master.startswith("RM_"):
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    return pin in OUTPUT_PINS


def unit_of_name(name):
    parts = name.split(".")
    chain = []
    for part in parts[:-1] if len(parts) > 1 else []:
        if part.startswith("u_") and len(chain) < 2:
            chain.append(part)
        else:
            break
    return ".".join(chain) if chain else None


def register_base(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="sign-off's report.json, for its power_mw")
    parser.add_argument("--title", default="")
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    power = read_instances(args.instances)
    rates = read_activity(args.activity)
    cells = read_netlist(args.netlist)

    missing = [name for name in power if name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    sinks = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers.setdefault(name, []).append(net)
            else:
                sinks[net].append((name, pin))

    # Clock network from each clock port
    clock_cells = set()
    gated_cells = set()
    clock_domain = {}
    queue = [(port, False) for port in CLOCK_PORTS]
    seen = set(CLOCK_PORTS)
    while queue:
        net, below_gate = queue.pop()
        for name, pin in sinks.get(net, []):
            master = cells[name][0]
            gate = GATE.match(master) and pin == "CLK"
            if not (BUFFER.match(master) or gate):
                continue
            clock_cells.add(name)
            clock_domain[name] = clock_domain.get(net, net if net in CLOCK_PORTS else "clk")
            if below_gate:
                gated_cells.add(name)
            for out in drivers.get(name, []):
                if out not in seen:
                    seen.add(out)
                    clock_domain[out] = clock_domain[name]
                    queue.append((out, below_gate or bool(gate)))

    def group_of(name, master):
        if master.startswith("RM_"):
            return "sram"
        if PHYSICAL.match(master):
            return "physical"
        if name in clock_cells:
            return "clock"
        if REGISTER.match(master):
            return "register"
        return "logic"

    # Unit of each cell
    named_unit = {name: unit_of_name(name) for name in cells}
    # A second level that holds no register (a clock gate or SRAM wrapper)
    # counts with its parent unit
    with_registers = {named_unit[name] for name, (master, _p) in cells.items()
                      if named_unit[name] and REGISTER.match(master)}
    for name, unit in named_unit.items():
        if unit and "." in unit and unit not in with_registers:
            named_unit[name] = unit.split(".")[0]
    unit_cache = {}

    def unit_forward(name):
        if named_unit[name]:
            return named_unit[name]
        if name in unit_cache:
            return unit_cache[name]
        votes = collections.Counter()
        frontier = list(drivers.get(name, []))
        visited = set(frontier)
        steps = 0
        while frontier and steps < 4000 and sum(votes.values()) < 16:
            net = frontier.pop(0)
            steps += 1
            for sink, _pin in sinks.get(net, []):
                unit = named_unit[sink]
                if unit:
                    votes[unit] += 1
                    continue
                for out in drivers.get(sink, []):
                    if out not in visited:
                        visited.add(out)
                        frontier.append(out)
        unit = votes.most_common(1)[0][0] if votes else "top"
        unit_cache[name] = unit
        return unit

    # Register widths by base name, for the register groups
    bases = collections.defaultdict(int)
    word_counts = collections.defaultdict(set)
    for name, (master, _pins) in cells.items():
        if REGISTER.match(master) and name not in clock_cells:
            base = register_base(name)
            bases[base] += 1
            # a word array: an index or generate word ahead of the bit
            array = re.match(r"^(.*?)(\[\d+\])+$", base)
            generate = re.match(r"^(.*g_word)\[\d+\](.*)$", base)
            if generate:
                word_counts[generate.group(1) + generate.group(2)].add(base)
            elif array:
                word_counts[re.sub(r"\[\d+\]", "", base)].add(base)

    def register_group(name):
        base = register_base(name)
        generate = re.match(r"^(.*g_word)\[\d+\](.*)$", base)
        key = generate.group(1) + generate.group(2) if generate else re.sub(r"\[\d+\]", "", base)
        if len(word_counts.get(key, ())) >= 4:
            return "storage"
        if bases[base] >= 8 or sum(bases[b] for b in word_counts.get(key, ())) >= 8:
            return "pipeline"
        return "control"

    clock_edges = {port: 1e9 / CLOCK_PERIOD_NS[port] for port in CLOCK_PORTS}

    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    clock_parts = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    registers = collections.defaultdict(lambda: {"count": 0, "mw": 0.0, "edges": 0.0, "changes": 0.0, "d_changes": 0.0})
    unmatched_pins = 0
    for name, (master, values) in power.items():
        group = group_of(name, master)
        if group == "clock":
            below = [named_unit[s] for net in drivers.get(name, []) for s, _ in sinks.get(net, [])]
            unit = collections.Counter(u for u in below if u).most_common(1)
            unit = unit[0][0] if unit else unit_forward_clock(name, drivers, sinks, named_unit, cells)
        else:
            unit = unit_forward(name)
        for index in range(4):
            totals[group][index] += values[index] * 1e3
        if group == "clock":
            if GATE.match(master):
                part = "gates"
            elif name in gated_cells:
                part = "buffers behind gates"
            else:
                part = "buffers of free-running trunks"
            domain = clock_domain[name]
            clock_parts[f"{domain}: {part}"][0] += 1
            clock_parts[f"{domain}: {part}"][1] += values[3] * 1e3
        by_unit[unit][group] += values[3] * 1e3
        counts[unit][group] += 1
        if group == "register":
            kind = register_group(name)
            entry = registers[(unit, kind)]
            entry["count"] += 1
            entry["mw"] += values[3] * 1e3
            clock_rate = rates.get(f"{name}.CLK")
            q_rate = rates.get(f"{name}.Q")
            d_rate = rates.get(f"{name}.D")
            if clock_rate is None or q_rate is None or d_rate is None:
                unmatched_pins += 1
                continue
            entry["edges"] += clock_rate[0] / 2 / clock_edges["clk"]
            entry["changes"] += q_rate[0] / 2 / clock_edges["clk"]
            entry["d_changes"] += d_rate[0] / 2 / clock_edges["clk"]

    total = sum(v[3] for v in totals.values())
    if args.report:
        figures = json.load(open(args.report))["figures"]
        signed = figures["power_mw"]
        if abs(total - signed) > 1e-3 * signed:
            fail(f"the instances add up to {total:.3f} mW, sign-off's power_mw is {signed:.3f}")

    out = []
    out.append(f"power_by_unit: {args.title}".rstrip())
    out.append(f"instances {len(power)}, total {total:.2f} mW"
               + (f" (sign-off power_mw {signed:.2f})" if args.report else ""))
    out.append("")
    out.append("By group (mW)")
    out.append(f"{'group':<10} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for group in ("register", "clock", "logic", "sram", "physical"):
        internal, switching, leakage, sub = totals[group]
        out.append(f"{group:<10} {internal:9.2f} {switching:9.2f} {leakage:8.3f} {sub:8.2f} {100 * sub / total:5.1f}%")
    out.append("")
    out.append("Clock group by part (mW)")
    for part in sorted(clock_parts):
        n, mw = clock_parts[part]
        out.append(f"{part:<40} {n:6d} {mw:8.2f}")
    out.append("")
    out.append("By unit (mW)")
    out.append(f"{'unit':<26} {'register':>8} {'clock':>7} {'logic':>7} {'sram':>6} {'total':>7} {'flops':>6} {'cells':>6}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        cells = sum(n for group, n in counts[unit].items() if group != "physical")
        out.append(f"{unit:<26} {row['register']:8.2f} {row['clock']:7.2f} {row['logic']:7.2f} {row['sram']:6.2f} "
                   f"{sum(row.values()):7.2f} {counts[unit]['register']:6d} {cells:6d}")
    out.append("")
    out.append("Registers by unit and group: clock edges and output changes as a share of clk's edges")
    out.append(f"{'unit':<26} {'group':<9} {'flops':>6} {'mW':>7} {'uW/flop':>8} {'edges':>6} {'Q chg':>6} {'D chg':>6}")
    for (unit, kind) in sorted(registers, key=lambda k: -registers[k]["mw"]):
        entry = registers[(unit, kind)]
        n = entry["count"]
        out.append(f"{unit:<26} {kind:<9} {n:6d} {entry['mw']:7.2f} {1e3 * entry['mw'] / n:8.2f} "
                   f"{entry['edges'] / n:6.3f} {entry['changes'] / n:6.3f} {entry['d_changes'] / n:6.3f}")
    if unmatched_pins:
        out.append(f"note: {unmatched_pins} registers have no activity for CLK, D or Q and are left out of the shares")
    print("\n".join(out))
    if args.json:
        json.dump({"total_mw": total,
                   "groups": {g: v for g, v in totals.items()},
                   "clock_parts": dict(clock_parts),
                   "units": {u: dict(v) for u, v in by_unit.items()},
                   "registers": {f"{u}/{k}": v for (u, k), v in registers.items()}},
                  open(args.json, "w"), indent=1, sort_keys=True)


def unit_forward_clock(name, drivers, sinks, named_unit, cells):
    """Unit of a clock cell: the most common unit of the sinks below it."""
    votes = collections.Counter()
    frontier = list(drivers.get(name, []))
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for sink, _pin in sinks.get(net, []):
            if named_unit[sink]:
                votes[named_unit[sink]] += 1
            else:
                for out in drivers.get(sink, []):
                    if out not in seen:
                        seen.add(out)
                        frontier.append(out)
    return votes.most_common(1)[0][0] if votes else "top"


if __name__ == "__main__":
    main()
