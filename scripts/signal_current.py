#!/usr/bin/env python3
"""Signal current check"""

import argparse
import collections
import csv
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from current_limits import KIT_LEF, LimitError, read_limits  # noqa: E402
from power_by_unit import REGISTER, unit_of_name  # noqa: E402

GLITCH_FACTOR = 3.0
GLITCH_UNITS = ("u_correlator", "u_regen.u_cordic")
STRONG_DRIVE = re.compile(r"_(8|16)$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_")
MARGIN_BINS = (1, 2, 5, 10, 20, 50, 100, 1000)


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_text(path, what):
    try:
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}")


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)


def read_liberty(path, caps):
    """Add each cell's input pin capacitance in pF to caps[cell][pin]."""
    text = LIBERTY_COMMENT.sub(" ", open_text(path, "Liberty file").read())
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise CheckError(f"{path}: no capacitive_load_unit")
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}.get(unit.group(2).lower(), math.nan)
    if math.isnan(scale):
        raise CheckError(f"{path}: unknown capacitance unit {unit.group(2)}")

    stack = []
    cells = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            name = match.group(2).strip().strip('"')
            stack.append([match.group(1), name, 0.0])
            if match.group(1) == "cell":
                cells += 1
                caps.setdefault(name, {})
        elif match.group(0) == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, name, cap = stack.pop()
            if kind in ("pin", "bus") and cap > 0:
                cell = next((n for k, n, _c in reversed(stack) if k == "cell"), None)
                if cell is None:
                    continue
                pins = caps[cell]
                # A bus's own figure is a floor for each of its bits
                if kind == "bus":
                    pins[name + "[]"] = max(pins.get(name + "[]", 0.0), cap)
                else:
                    pins[name] = max(pins.get(name, 0.0), cap)
        elif stack and match.group(3) in ("capacitance", "rise_capacitance", "fall_capacitance"):
            try:
                value = float(match.group(4)) * scale
            except ValueError:
                raise CheckError(f"{path}: unreadable capacitance {match.group(4)!r}")
            stack[-1][2] = max(stack[-1][2], value)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not cells:
        raise CheckError(f"{path}: no cells")


def pin_cap(caps, cell, pin):
    pins = caps.get(cell)
    if pins is None:
        return None
    base = pin.split("[")[0]
    found = [pins[key] for key in (pin, base + "[]") if key in pins]
    return max(found) if found else None


# Parasitics

class Net:
    __slots__ = ("name", "cap", "conns", "type", "wires", "cuts", "full", "driver",
                 "rate", "factor", "load_cap", "current", "layer", "allowed", "margin",
                 "method", "notes", "result")

    def __init__(self, name):
        self.name = name
        self.cap = 0.0
        self.conns = []
        self.type = None
        self.wires = {}
        self.cuts = {}
        self.full = None
        self.notes = []
        self.result = "pass"


def read_spef(path, nets):
    """Nets' summed capacitance in pF and connections from sign-off's SPEF."""
    names = {}
    scale = None
    net = None
    section = None
    with open_text(path, "SPEF") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head.startswith("*") and not head[1:2].isdigit():
                section = head
                if head == "*C_UNIT":
                    if len(fields) != 3:
                        raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
                    unit = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
                    if unit is None:
                        raise CheckError(f"{path}:{number}: unknown C_UNIT {fields[2]}")
                    scale = float(fields[1]) * unit
                elif head == "*D_NET":
                    if scale is None:
                        raise CheckError(f"{path}: no *C_UNIT before the first net")
                    if len(fields) != 3:
                        raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
                    name = unescape(names.get(fields[1], fields[1]))
                    net = nets.setdefault(name, Net(name))
                elif head in ("*P", "*I"):
                    if net is None or len(fields) < 3:
                        raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
                    pin = fields[1]
                    if head == "*I":
                        index, _colon, port = pin.rpartition(":")
                        pin = unescape(names.get(index, index)) + "/" + port
                    else:
                        pin = unescape(names.get(pin, pin))
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    net.conns.append((head[1], pin, fields[2], cell))
                elif head == "*END":
                    net = None
                continue
            if section == "*NAME_MAP":
                if len(fields) != 2:
                    raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
                names[head] = fields[1]
            elif section == "*CAP":
                # Ground and coupling capacitance alike count in full
                try:
                    if len(fields) not in (3, 4):
                        raise ValueError
                    net.cap += float(fields[-1]) * scale
                except (ValueError, AttributeError):
                    raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
    if scale is None:
        raise CheckError(f"{path}: no *C_UNIT")
    if not nets:
        raise CheckError(f"{path}: no *D_NET")
    return scale


# Activity

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    with open_text(path, "activity file") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # Skip the file's own Tcl that applies the figures
            if not line.startswith('set "::so::activity'):
                continue
            match = ACTIVITY.match(line)
            try:
                rates[unescape(match.group(1))] = float(match.group(2))
            except (AttributeError, ValueError):
                raise CheckError(f"{path}:{number}: unreadable line {line[:100]!r}")
    if not rates:
        raise CheckError(f"{path}: no activity")
    return rates


# Wire dump

def read_dump(path):
    nets = {}
    dbu = None
    net = None
    count = None
    with open_text(path, "wire dump") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif kind == "net" and len(fields) == 3:
                    net = {"type": fields[2], "wires": {}, "cuts": {}, "full": None}
                    nets[unescape(fields[1])] = net
                elif kind == "wire" and len(fields) == 4 and net is not None:
                    net["wires"][fields[1]] = (int(fields[2]) / dbu, int(fields[3]) / dbu)
                elif kind == "cut" and len(fields) == 4 and net is not None:
                    net["cuts"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "path" and len(fields) == 4 and net is not None:
                    full = net["full"] = net["full"] or {"paths": [], "pins": []}
                    full["paths"].append((fields[3], int(fields[1]), int(fields[2]), []))
                elif kind in ("seg", "via") and len(fields) in (6, 7) and net and net["full"]:
                    shapes = net["full"]["paths"][-1][3]
                    if kind == "seg":
                        shapes.append(("seg", fields[1], int(fields[2]), int(fields[5]), int(fields[6])))
                    else:
                        shapes.append(("via", fields[1], int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
                elif kind in ("pin", "port") and net is not None:
                    full = net["full"] = net["full"] or {"paths": [], "pins": []}
                    pin = fields[1] + "/" + fields[2] if kind == "pin" else fields[1]
                    layer = fields[-5]
                    box = tuple(int(v) for v in fields[-4:])
                    full["pins"].append((unescape(pin), layer, box))
                elif kind == "end" and len(fields) == 2:
                    count = int(fields[1])
                else:
                    raise ValueError
            except (ValueError, TypeError, IndexError, ZeroDivisionError):
                raise CheckError(f"{path}:{number}: unreadable line {line.strip()[:100]!r}")
    if count is None:
        raise CheckError(f"{path}: no end line, the dump is cut short")
    if count != len(nets):
        raise CheckError(f"{path}: end line counts {count} nets, the dump holds {len(nets)}")
    return nets, dbu


# Units

def net_units(nets):
    """Unit of each driver instance, named or found forward as for the power report."""
    cells = {}
    drives = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for net in nets.values():
        for kind, pin, direction, cell in net.conns:
            if kind != "I":
                continue
            inst = pin.rpartition("/")[0]
            cells[inst] = cell
            if direction == "O":
                drives[inst].append(net.name)
            else:
                sinks[net.name].append(inst)

    named = {name: unit_of_name(name) for name in cells}
    with_registers = {named[n] for n, c in cells.items() if named[n] and REGISTER.match(c or "")}
    for name, unit in named.items():
        if unit and "." in unit and unit not in with_registers:
            named[name] = unit.split(".")[0]

    cache = {}

    def unit_of(inst):
        if named.get(inst):
            return named[inst]
        if inst in cache:
            return cache[inst]
        votes = collections.Counter()
        frontier = collections.deque(drives.get(inst, []))
        visited = set(frontier)
        steps = 0
        while frontier and steps < 4000 and sum(votes.values()) < 16:
            steps += 1
            for sink in sinks.get(frontier.popleft(), []):
                if named.get(sink):
                    votes[named[sink]] += 1
                    continue
                for out in drives.get(sink, []):
                    if out not in visited:
                        visited.add(out)
                        frontier.append(out)
        cache[inst] = votes.most_common(1)[0][0] if votes else "top"
        return cache[inst]

    return unit_of


# Segment by segment

def judge_segments(net, limits, volts, dbu):
    """Worst segments of a net, each with the capacitance charged through it."""
    full = net.full
    nodes = {}
    edges = []

    def node(layer, x, y):
        return nodes.setdefault((layer, x, y), len(nodes))

    # Link the shapes path by path
    for layer, x, y, shapes in full["paths"]:
        here = node(layer, x, y)
        for shape in shapes:
            if shape[0] == "seg":
                _k, seg_layer, width, end_x, end_y = shape
                there = node(seg_layer, end_x, end_y)
                edges.append(["seg", seg_layer, width, (x, y, end_x, end_y), here, there])
            else:
                _k, cut, cuts, end_x, end_y, end_layer = shape
                there = node(end_layer, end_x, end_y)
                edges.append(["via", cut, cuts, (x, y, end_x, end_y), here, there])
            here, x, y = there, end_x, end_y

    # Split segments where another path lands on them
    by_layer = collections.defaultdict(list)
    for key, index in nodes.items():
        by_layer[key[0]].append((key[1], key[2], index))
    split = []
    for edge in edges:
        kind, layer, width, (x0, y0, x1, y1), a, b = edge
        if kind != "seg":
            split.append(edge)
            continue
        half = width / 2
        inner = []
        for x, y, index in by_layer[layer]:
            if index in (a, b):
                continue
            if y0 == y1 and min(x0, x1) < x < max(x0, x1) and abs(y - y0) <= half:
                inner.append((abs(x - x0), index))
            elif x0 == x1 and min(y0, y1) < y < max(y0, y1) and abs(x - x0) <= half:
                inner.append((abs(y - y0), index))
        if not inner:
            split.append(edge)
            continue
        chain = [(0, a)] + sorted(inner) + [(abs(x1 - x0) + abs(y1 - y0), b)]
        for (s0, n0), (s1, n1) in zip(chain, chain[1:]):
            t0 = s0 / (chain[-1][0] or 1)
            t1 = s1 / (chain[-1][0] or 1)
            box = (x0 + (x1 - x0) * t0, y0 + (y1 - y0) * t0, x0 + (x1 - x0) * t1, y0 + (y1 - y0) * t1)
            split.append([kind, layer, width, box, n0, n1])
    edges = split

    # Index the shapes at each node
    links = collections.defaultdict(list)
    for index, edge in enumerate(edges):
        links[edge[4]].append(index)
        links[edge[5]].append(index)

    # Place pins on the nodes inside their shapes
    pin_nodes = collections.defaultdict(list)
    for pin, layer, (xl, yl, xh, yh) in full["pins"]:
        for x, y, index in by_layer[layer]:
            if xl <= x <= xh and yl <= y <= yh:
                pin_nodes[pin].append(index)

    driver = net.driver
    sources = pin_nodes.get(driver, [])
    if not sources:
        return None, f"net {net.name}: its driver {driver} touches none of its routed shapes"

    # Spread the extracted wire capacitance by length and put load pins at their nodes
    lengths = [abs(e[3][2] - e[3][0]) + abs(e[3][3] - e[3][1]) if e[0] == "seg" else 0 for e in edges]
    total_length = sum(lengths)
    per_length = net.cap / total_length if total_length else 0.0
    edge_cap = [length * per_length for length in lengths]
    node_cap = collections.defaultdict(float)
    loose_cap = net.cap if not total_length else 0.0
    loose_pins = 0
    for kind, pin, direction, cell in net.conns:
        if pin == driver or not net.load_cap.get(pin):
            continue
        if pin_nodes.get(pin):
            node_cap[pin_nodes[pin][0]] += net.load_cap[pin]
        else:
            loose_cap += net.load_cap[pin]
            loose_pins += 1

    # Build the tree from the driver
    parent_edge = {}
    order = []
    seen = set(sources)
    queue = collections.deque(sources)
    while queue:
        here = queue.popleft()
        order.append(here)
        for index in links[here]:
            edge = edges[index]
            there = edge[5] if edge[4] == here else edge[4]
            if there not in seen:
                seen.add(there)
                parent_edge[there] = index
                queue.append(there)

    # Sum the capacitance below each node, leaves first
    below = dict(node_cap)
    downstream = [None] * len(edges)
    for here in reversed(order):
        if here in parent_edge:
            index = parent_edge[here]
            downstream[index] = below.get(here, 0.0) + edge_cap[index]
            edge = edges[index]
            up = edge[4] if edge[5] == here else edge[5]
            below[up] = below.get(up, 0.0) + downstream[index]

    # Loops and shapes cut off from the driver carry the whole net's charge
    whole = net.cap + sum(net.load_cap.values())
    loops = 0
    for index, value in enumerate(downstream):
        if value is None:
            downstream[index] = whole
            loops += 1

    results = []
    for index, edge in enumerate(edges):
        kind, layer, size, box, _a, _b = edge
        if layer not in limits:
            return None, f"net {net.name}: layer {layer} has no current limit"
        current = (downstream[index] + loose_cap) * 1e-12 * volts * net.rate / 2 * net.factor * 1e3
        if kind == "seg":
            allowed = limits[layer][1] * size / dbu
            what = f"{layer} segment ({box[0] / dbu:.3f},{box[1] / dbu:.3f})-({box[2] / dbu:.3f},{box[3] / dbu:.3f}) width {size / dbu:.3f} um"
            limit = f"{limits[layer][1]:g} mA/um x {size / dbu:.3f} um"
        else:
            allowed = limits[layer][1] * size
            what = f"{layer} via at ({box[2] / dbu:.3f},{box[3] / dbu:.3f}) with {size} cuts"
            limit = f"{limits[layer][1]:g} mA/cut x {size}"
        results.append((current / allowed if allowed else math.inf, current, allowed, what, limit))
    results.sort(key=lambda r: -r[0])
    notes = []
    if loops:
        notes.append(f"{loops} shapes off the tree taken at the whole net's current")
    if loose_pins:
        notes.append(f"{loose_pins} load pins not found on the shapes, counted on every segment")
    return (results, notes), None


# Check

def judge(args):
    problems = []
    start = time.time()
    try:
        limits = read_limits(args.lef)
    except LimitError as error:
        raise CheckError(str(error))
    caps = {}
    for path in args.liberty:
        read_liberty(path, caps)
    print(f"signal_current: read limits of {len(limits)} layers and {len(caps)} Liberty cells")

    nets = {}
    scale = read_spef(args.spef, nets)
    print(f"signal_current: read {len(nets)} nets from {args.spef} (C_UNIT {scale:g} pF)")
    rates = read_activity(args.activity)
    print(f"signal_current: read {len(rates)} activity entries")
    dump, dbu = read_dump(args.dump)
    print(f"signal_current: read {len(dump)} nets from {args.dump}")

    # Match the parasitics to the dump
    unrouted = []
    for name, net in nets.items():
        entry = dump.get(name)
        if entry is None:
            problems.append(f"net {name}: in the parasitics but not in the wire dump")
            continue
        net.type, net.wires, net.cuts, net.full = entry["type"], entry["wires"], entry["cuts"], entry["full"]
        if not net.wires and not net.cuts:
            unrouted.append(name)
    for name, entry in dump.items():
        if name not in nets and (entry["wires"] or entry["cuts"]):
            problems.append(f"net {name}: routed in the wire dump but not in the parasitics")

    # Find each net's driver, rate and load
    unit_of = net_units(nets)
    judged = []
    for name, net in nets.items():
        if net.type is None or name in unrouted:
            continue
        drivers = [(pin, cell) for kind, pin, direction, cell in net.conns
                   if (kind == "I" and direction == "O") or (kind == "P" and direction == "I")]
        if not drivers:
            problems.append(f"net {name}: no driver in the parasitics")
            continue
        net.driver = drivers[0][0]
        net.rate = 0.0
        for pin, _cell in drivers:
            rate = rates.get(pin.replace("/", "."))
            if rate is None:
                problems.append(f"net {name}: no activity for its driver {pin}")
                break
            net.rate += rate
        else:
            net.load_cap = {}
            for kind, pin, direction, cell in net.conns:
                if kind == "I" and direction != "O":
                    value = pin_cap(caps, cell, pin.rpartition("/")[2])
                    if value is None:
                        problems.append(f"net {name}: no input capacitance for {cell} pin {pin}")
                        value = 0.0
                    net.load_cap[pin] = value
            inst = net.driver.rpartition("/")[0] if "/" in net.driver else None
            glitchy = net.type != "CLOCK" and inst is not None and any(
                unit_of(inst) == unit or unit_of(inst).startswith(unit + ".") for unit in GLITCH_UNITS)
            net.factor = GLITCH_FACTOR if glitchy else 1.0
            judged.append(net)
    print(f"signal_current: matched {len(judged)} nets, {len(unrouted)} without routed wires")

    # Bound each net by its narrowest wire and fewest cuts
    volts = args.voltage
    listed = []
    unlimited = collections.defaultdict(list)
    for net in judged:
        load = sum(net.load_cap.values())
        net.current = (net.cap + load) * 1e-12 * volts * net.rate / 2 * net.factor * 1e3
        worst = None
        blocked = False
        for layer, (width, _length) in net.wires.items():
            if layer not in limits:
                unlimited[layer].append(net.name)
                blocked = True
                continue
            worst = min(worst or (math.inf,), (limits[layer][1] * width, layer, f"{limits[layer][1]:g} mA/um x {width:.3f} um"))
        for layer, (cuts, _count) in net.cuts.items():
            if layer not in limits:
                unlimited[layer].append(net.name)
                blocked = True
                continue
            worst = min(worst or (math.inf,), (limits[layer][1] * cuts, layer, f"{limits[layer][1]:g} mA/cut x {cuts}"))
        if worst is None or blocked:
            net.result = "error"
            continue
        net.allowed, net.layer, limit = worst
        net.margin = net.allowed / net.current if net.current else math.inf
        net.method = "bound"
        if net.margin >= 1 and not net.full:
            continue

        # Judge segment by segment a net that is over its bound or dumped in full
        if not net.full:
            listed.append(net.name)
            net.result = "fail"
            problems.append(f"net {net.name}: {net.current:.4f} mA over its bound {net.allowed:.4f} mA on {net.layer} "
                            f"({limit}), and its shapes are not in the wire dump to judge segment by segment")
            continue
        bound = (f"over its bound ({net.current:.4f} mA of {net.allowed:.4f} mA on {net.layer})" if net.margin < 1
                 else "within its bound")
        outcome, error = judge_segments(net, limits, volts, dbu)
        if error:
            problems.append(error)
            net.result = "error"
            continue
        segments, notes = outcome
        net.notes = notes
        net.method = "segments"
        ratio, current, allowed, what, limit = segments[0]
        net.allowed, net.margin = allowed, (1 / ratio if ratio else math.inf)
        net.layer = what.split()[0]
        over = [s for s in segments if s[0] > 1]
        if over:
            net.result = "fail"
            problems.append(f"net {net.name}: {what} carries {current:.4f} mA, over its limit {allowed:.4f} mA "
                            f"({limit}); {len(over)} of {len(segments)} shapes over")
        if args.verbose or net.result != "pass":
            print(f"signal_current: {net.name} {bound}, judged segment by segment: worst {what} "
                  f"{current:.4f} mA of {allowed:.4f} mA, {net.result}" + "".join(f"; {note}" for note in notes))

    for layer, names in unlimited.items():
        problems.append(f"layer {layer} has no current limit in {args.lef}, so {len(names)} nets "
                        f"such as {names[0]} cannot be judged")

    if args.list_out:
        with open(args.list_out, "w") as handle:
            handle.writelines(name + "\n" for name in listed)
    return nets, judged, unrouted, problems, time.time() - start


# Report

def classes(net):
    found = []
    driver_cell = next((c for k, p, d, c in net.conns if p == net.driver), None) or "port"
    if net.type == "CLOCK":
        found.append("clock")
    if "A_DOUT" in net.driver or "B_DOUT" in net.driver:
        found.append("sram_dout")
    if any(k == "P" and p.startswith("m_axis_") for k, p, d, c in net.conns):
        found.append("stream")
    if STRONG_DRIVE.search(driver_cell) or (CLOCK_CELL.match(driver_cell) and net.type == "CLOCK"):
        found.append("strong")
    return found, driver_cell


def row(net):
    found, cell = classes(net)
    margin = "inf" if net.margin == math.inf else f"{net.margin:.2f}"
    return [net.name, net.type, net.driver, cell, f"{net.rate:.6g}", f"{net.factor:g}",
            f"{net.cap + sum(net.load_cap.values()):.6g}", f"{net.current:.6g}", net.layer,
            f"{net.allowed:.6g}", margin, net.method, net.result, " ".join(found)]


HEADER = ["net", "type", "driver", "driver_cell", "rate_per_s", "factor", "cap_pf", "current_ma",
          "limiting_layer", "allowed_ma", "margin", "method", "result", "classes"]


def write_report(args, judged, unrouted, problems, seconds):
    done = [n for n in judged if n.result != "error" and getattr(n, "layer", None)]
    done.sort(key=lambda n: n.margin)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER)
        for net in done:
            writer.writerow(row(net))

    lines = [f"signal_current: {args.title}".rstrip(), ""]
    lines.append(f"Parasitics  {args.spef}")
    lines.append(f"Activity    {args.activity}")
    lines.append(f"Wire dump   {args.dump}")
    lines.append(f"Supply      {args.voltage} V")
    lines.append("Current is the net's extracted capacitance (coupling in full) plus its load pins' input capacitance, "
                 "times the supply, times half its driver's toggle rate. Output ports add no load.")
    lines.append("A net over the bound of its narrowest wire or fewest cuts is judged segment by segment, with the "
                 "capacitance downstream of each shape on the routed tree from the driver pin (wire capacitance "
                 "spread by length, load pins at their places).")
    lines.append(f"Glitch margin: toggle rates of nets driven in {' and '.join(GLITCH_UNITS)} and their sub-units are multiplied by "
                 f"{GLITCH_FACTOR:g} (clock nets excepted)")
    lines.append(f"Nets judged {len(done)}, of which {sum(n.factor > 1 for n in done)} with the glitch margin, "
                 f"{sum(n.method == 'segments' for n in done)} segment by segment; "
                 f"{len(unrouted)} nets without routed wires; run time {seconds:.0f} s")
    lines.append("")

    lines.append("Margin (limit over current) of each net")
    edges = (0,) + MARGIN_BINS + (math.inf,)
    for low, high in zip(edges, edges[1:]):
        count = sum(low <= n.margin < high for n in done)
        label = f"{low:g} to {high:g}" if high != math.inf else f"{low:g} and over"
        lines.append(f"  {label:<16} {count:7d}")
    lines.append(f"  {'no current':<16} {sum(n.margin == math.inf for n in done):7d}")
    lines.append("")

    table = f"{'net':<58} {'driver cell':<24} {'rate/s':>10} {'x':>2} {'C pF':>8} {'I mA':>9} {'layer':<7} {'limit mA':>8} {'margin':>8} {'by':<8}"

    def table_rows(selection):
        out = [table]
        for net in selection:
            _found, cell = classes(net)
            margin = "inf" if net.margin == math.inf else f"{net.margin:.1f}"
            out.append(f"{net.name[:58]:<58} {cell[:24]:<24} {net.rate:10.4g} {net.factor:2g} "
                       f"{net.cap + sum(net.load_cap.values()):8.4f} {net.current:9.5f} {net.layer:<7} "
                       f"{net.allowed:8.3f} {margin:>8} {net.method:<8}")
        return out

    lines.append("Worst 20 nets")
    lines += table_rows(done[:20])
    for title, name in (("Clock nets", "clock"), ("SRAM read data nets", "sram_dout"),
                        ("Stream output nets", "stream"), ("Nets of the strongest drivers", "strong")):
        chosen = [n for n in done if name in classes(n)[0]]
        lines.append("")
        lines.append(f"{title} ({len(chosen)})")
        lines += table_rows(chosen)
    noted = [n for n in done if n.notes]
    if noted:
        lines.append("")
        lines.append("Notes of the segment judgement")
        lines += [f"  {n.name}: {'; '.join(n.notes)}" for n in noted]
    lines.append("")
    lines += [f"  {p}" for p in problems]
    worst = done[0] if done else None
    if problems:
        verdict = f"signal_current: FAIL {len(problems)} problems in {len(done)} nets"
    elif worst:
        verdict = (f"signal_current: PASS {len(done)} nets, worst margin {worst.margin:.2f} "
                   f"({worst.name} on {worst.layer}, {worst.current:.4f} mA of {worst.allowed:.4f} mA)")
    else:
        verdict = "signal_current: FAIL no net was judged"
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--voltage", type=float, default=1.32)
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--list-out")
    parser.add_argument("--title", default="")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    try:
        nets, judged, unrouted, problems, seconds = judge(args)
        verdict = write_report(args, judged, unrouted, problems, seconds)
    except CheckError as error:
        print(f"signal_current: FAIL {error}")
        return 1
    except Exception as error:
        print(f"signal_current: FAIL crashed: {type(error).__name__}: {error}")
        raise
    for problem in problems:
        print(f"signal_current: {problem}")
    print(verdict)
    return 1 if problems or not verdict.startswith("signal_current: PASS") else 0


if __name__ == "__main__":
    sys.exit(main())
