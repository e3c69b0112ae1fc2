#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import csv
import os
import re
import subprocess
import sys

ASPECT_RATIO = (1.6, 1.8)
MACRO_ORIENTATIONS = {"N", "FS"}  # R0 and MX
MACRO_KEEPOUT_UM = 20.0
CHAIN_BALANCE = 0.10
AXIL_CHAIN = "0"
AXIL_CHAIN_CLOCK = "axil_clk"
CORE_CHAIN_CLOCK = "clk"
SIGNAL_TOP_LAYER = "Metal5"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def say(message):
    print(f"check_floorplan: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL: {message}")


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


# Flow settings, read by Tcl itself
def read_settings(path):
    names = ["core_width", "core_height", "core_margin_x", "core_margin_y", "macro_halo", "utilization_window",
             "signal_layers", "clock_layers", "scan_chains", "tech_lef", "cell_lef", "macro_lefs"]
    script = "set ::env(FLOW_BUILD) unused\nsource {%s}\n" % os.path.abspath(path)
    script += "".join(f"puts [list {name} ${name}]\n" for name in names)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"cannot run tclsh on {path}: {error}")
    if result.returncode != 0:
        stop(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        words = split_tcl(line)
        if len(words) == 2:
            settings[words[0]] = words[1]
    missing = [name for name in names if name not in settings]
    if missing:
        stop(f"{path} does not set {', '.join(missing)}")
    return settings


def split_tcl(text):
    words, depth, current = [], 0, ""
    for char in text.strip():
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


# LEF sizes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF sections
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def unescape(name):
    return name.replace("\\", "")


def transform(box, origin, orientation):
    (x1, y1), (x2, y2) = box
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]
        turned.append((x + origin[0], y + origin[1]))
    xs, ys = zip(*turned)
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    # Rows
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + max(count_y, 1) * step_y) / scale))
    design["rows"] = rows

    # Components
    body = section(text, "COMPONENTS")
    if body is None:
        stop(f"{path} has no COMPONENTS section")
    components = {}
    for statement in statements(body):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", statement)
        components[unescape(words[0])] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place and place.group(2) else None,
            "y": int(place.group(3)) / scale if place and place.group(3) else None,
            "orientation": place.group(4) if place and place.group(4) else None,
        }
    design["components"] = components

    # Pins
    body = section(text, "PINS")
    if body is None:
        stop(f"{path} has no PINS section")
    pins = {}
    for statement in statements(body):
        name = unescape(statement.split()[0])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        way = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        box = None
        if shape and place:
            box = transform(((int(shape.group(2)), int(shape.group(3))), (int(shape.group(4)), int(shape.group(5)))),
                            (int(place.group(1)), int(place.group(2))), place.group(3))
            box = tuple(value / scale for value in box)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": way.group(1) if way else "INPUT",
                      "net": unescape(net.group(1)) if net else name,
                      "layer": shape.group(1) if shape else None, "box": box}
    design["pins"] = pins

    # Net connections
    body = section(text, "NETS")
    nets = {}
    if body is not None:
        for statement in statements(body):
            name = unescape(statement.split()[0])
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            nets[name] = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"] = nets
    return design


def check_outline(design, settings):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    ratio = width / height
    say(f"die {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f}")
    if not ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1]:
        fail(f"aspect ratio {ratio:.3f} is outside {ASPECT_RATIO[0]} to {ASPECT_RATIO[1]}")

    # Compare the core with the settings
    if not design["rows"]:
        fail("the DEF has no rows")
        return None
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    row_width, row_height = core[2] - core[0], core[3] - core[1]
    say(f"core {core_width:.2f} x {core_height:.2f} um in the settings, rows span {row_width:.2f} x {row_height:.2f} um")
    if abs(row_width - core_width) > 1.0 or not 0.0 <= core_height - row_height <= 4.0:
        fail(f"the rows span {row_width:.2f} x {row_height:.2f} um, not the {core_width:.2f} x {core_height:.2f} um core of the settings")
    return row_width * row_height


def check_utilization(design, masters, core_area, settings):
    try:
        window = tuple(float(value) for value in split_tcl(settings["utilization_window"]))
    except ValueError:
        window = ()
    if len(window) != 2 or not window[0] < window[1]:
        stop(f"utilization_window is '{settings['utilization_window']}', not a low and a high percentage")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']} ({name})")
            continue
        if component["status"] == "UNPLACED":
            unplaced.append(name)
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    if unplaced:
        fail(f"{len(unplaced)} instances are unplaced, such as {', '.join(sorted(unplaced)[:3])}")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    say(f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f} %, window {window[0]} to {window[1]} %")
    if not window[0] <= utilization <= window[1]:
        fail(f"utilization {utilization:.1f} % is outside {window[0]} to {window[1]} %")


def check_macros(design, masters, settings):
    halo = float(settings["macro_halo"])
    if halo < MACRO_KEEPOUT_UM:
        fail(f"the settings give a macro keep-out of {halo} um, under {MACRO_KEEPOUT_UM} um")
    macros = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        turned = component["orientation"] in ("E", "W", "FE", "FW")
        width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if master["class"] == "BLOCK":
            macros[name] = (component, box)
        else:
            cells.append((name, box))
    if not macros:
        fail("the DEF has no macro")
        return
    say(f"{len(macros)} macros, {len(cells)} other instances")

    # Orientation and fixed placement
    for name, (component, box) in sorted(macros.items()):
        say(f"macro {name} {component['master']} at ({box[0]:.2f}, {box[1]:.2f}) {component['orientation']} {component['status']}")
        if component["orientation"] not in MACRO_ORIENTATIONS:
            fail(f"macro {name} is placed {component['orientation']}, not R0 (N) or MX (FS)")
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail(f"macro {name} is {component['status']}")

    # Keep every cell out of the macro halos
    for name, (component, box) in sorted(macros.items()):
        grown = (box[0] - MACRO_KEEPOUT_UM, box[1] - MACRO_KEEPOUT_UM, box[2] + MACRO_KEEPOUT_UM, box[3] + MACRO_KEEPOUT_UM)
        intruders = [cell for cell, cell_box in cells
                     if cell_box[0] < grown[2] - 1e-3 and cell_box[2] > grown[0] + 1e-3
                     and cell_box[1] < grown[3] - 1e-3 and cell_box[3] > grown[1] + 1e-3]
        if intruders:
            fail(f"{len(intruders)} cells lie in the keep-out of {name}, such as {', '.join(sorted(intruders)[:3])}")


def read_pin_order(path):
    order = []
    groups = {}
    group = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "group":
            if len(words) != 4:
                stop(f"{path}:{number}: a group line needs a name, a start and an end")
            group = words[1]
            groups[group] = (float(words[2]), float(words[3]))
            continue
        if group is None or len(words) != 1:
            stop(f"{path}:{number}: cannot read '{line}'")
        order.append((words[0], group))
    return order, groups


def check_pins(design, order, groups):
    x1, y1, x2, y2 = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = [name for name, _ in order]
    if len(set(listed)) != len(listed):
        fail("the pin order lists a pin twice")
    missing = sorted(set(signal_pins) - set(listed))
    extra = sorted(set(listed) - set(signal_pins))
    if missing:
        fail(f"{len(missing)} signal pins are not in the pin order, such as {', '.join(missing[:3])}")
    if extra:
        fail(f"{len(extra)} pins of the pin order are not in the DEF, such as {', '.join(extra[:3])}")

    # Every signal pin on the south edge
    off_edge = [name for name, pin in signal_pins.items() if pin["box"] is None or abs(pin["box"][1] - y1) > 1e-3]
    if off_edge:
        fail(f"{len(off_edge)} signal pins are not on the south edge, such as {', '.join(sorted(off_edge)[:3])}")

    # West to east in the committed order, each group within its span
    placed = [(pin["box"][0], name) for name, pin in signal_pins.items() if pin["box"] is not None and name in listed]
    found = [name for _, name in sorted(placed)]
    expected = [name for name in listed if name in signal_pins]
    if found != expected:
        first = next(index for index, (a, b) in enumerate(zip(found, expected)) if a != b)
        fail(f"pin {first + 1} from the west is {found[first]}, where the pin order has {expected[first]}")
    width = x2 - x1
    outside = {}
    for name, group in order:
        pin = signal_pins.get(name)
        if pin is None or pin["box"] is None:
            continue
        start, end = groups[group]
        centre = ((pin["box"][0] + pin["box"][2]) / 2 - x1) / width
        if not start - 1e-3 <= centre <= end + 1e-3:
            outside.setdefault(group, []).append(name)
    for group, names in outside.items():
        start, end = groups[group]
        fail(f"{len(names)} pins of group {group} lie outside {start} to {end} of the width, such as {', '.join(names[:3])}")
    say(f"{len(signal_pins)} signal pins checked against {len(listed)} in the pin order")


def check_layers(settings):
    for key in ("signal_layers", "clock_layers"):
        value = settings[key]
        match = re.fullmatch(r"(\w+)-(\w+)", value)
        if not match or match.group(1) not in ROUTING_LAYERS or match.group(2) not in ROUTING_LAYERS:
            fail(f"{key} is {value}, not a range within Metal1 to Metal5")
            continue
        if match.group(2) != SIGNAL_TOP_LAYER:
            fail(f"{key} ends at {match.group(2)}, not {SIGNAL_TOP_LAYER}")
        if ROUTING_LAYERS.index(match.group(1)) > ROUTING_LAYERS.index(match.group(2)):
            fail(f"{key} is {value}, an empty range")
        say(f"{key} {value}")


def read_chain_record(path):
    chains = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        stop(f"cannot read the scan chain record {path}: {error}")
    for row in rows:
        try:
            chains.setdefault(row["chain"], {"clock": row["clock"], "flops": []})
            chains[row["chain"]]["flops"].append((int(row["position"]), unescape(row["instance"])))
        except (KeyError, ValueError, TypeError):
            stop(f"{path}: cannot read row {row}")
    if not chains:
        stop(f"{path} lists no chain")
    return {index: (chain["clock"], [name for _, name in sorted(chain["flops"])]) for index, chain in chains.items()}


def is_flop(master_name):
    return re.match(r"sg13g2_s?df", master_name) is not None


def check_chains(design, masters, settings, record):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = masters.get(components.get(owner, {}).get("master"), {"pins": {}})
        return master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def single_path(master_name):
        master = masters.get(master_name)
        if master is None or is_flop(master_name):
            return None
        inputs = [pin for pin, (way, use) in master["pins"].items() if way == "INPUT" and use == "SIGNAL"]
        outputs = [pin for pin, (way, use) in master["pins"].items() if way == "OUTPUT" and use == "SIGNAL"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        if master_name.startswith("sg13g2_dllrq"):
            return "D", "Q"
        return None

    # Clock root of each net, back through buffers and clock gates
    driver = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if direction(owner, pin) == "OUTPUT":
                driver[net] = (owner, pin)
    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = None
        source = driver.get(net)
        if source and depth < 64:
            owner, pin = source
            if owner == "PIN":
                root = pin
            else:
                master_name = components[owner]["master"]
                if "lgcp" in master_name:
                    root = clock_root(net_of.get((owner, "CLK")), depth + 1)
                else:
                    through = single_path(master_name)
                    if through:
                        root = clock_root(net_of.get((owner, through[0])), depth + 1)
        roots[net] = root
        return root

    # Follow one chain from its scan input to its scan output
    def next_links(net, depth=0):
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("out", pin))
                continue
            master_name = components[owner]["master"]
            if is_flop(master_name) and pin == "SCD":
                found.append(("flop", owner))
            elif depth < 16:
                through = single_path(master_name)
                if through and pin == through[0]:
                    found.extend(next_links(net_of.get((owner, through[1])), depth + 1))
        return found

    chain_ports = sorted((name for name in pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                         key=lambda name: int(re.search(r"\d+", name).group()))
    if not chain_ports:
        fail("the DEF has no scan_in pins")
        return
    chains = {}
    for port in chain_ports:
        index = re.search(r"\d+", port).group()
        net = pins[port]["net"]
        flops = []
        seen = set()
        while True:
            links = next_links(net)
            if len(links) != 1:
                fail(f"chain {index} has {len(links)} successors after {flops[-1] if flops else port} "
                     f"({'not stitched' if not links else 'a fork'})")
                flops = None
                break
            kind, name = links[0]
            if kind == "out":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                break
            if name in seen:
                fail(f"chain {index} loops at {name}")
                flops = None
                break
            seen.add(name)
            flops.append(name)
            net = net_of.get((name, "Q"))
        if flops is not None:
            clocks = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
            chains[index] = (flops, clocks)
            say(f"chain {index}: {len(flops)} flops on {', '.join(sorted(str(clock) for clock in clocks))}")
    if len(chains) != len(chain_ports):
        return

    # Chains per clock, as the settings plan them
    plan = dict(zip(split_tcl(settings["scan_chains"])[::2], (int(count) for count in split_tcl(settings["scan_chains"])[1::2])))
    by_clock = {}
    for index, (flops, clocks) in chains.items():
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {index} mixes or loses clocks: {sorted(str(clock) for clock in clocks)}")
            continue
        by_clock.setdefault(clocks.pop(), []).append(len(flops))
    for clock, count in plan.items():
        lengths = by_clock.get(clock, [])
        if len(lengths) != count:
            fail(f"{len(lengths)} chains run on {clock}, where the settings plan {count}")
        if len(lengths) > 1 and (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
            fail(f"the {clock} chains hold {min(lengths)} to {max(lengths)} flops, more than "
                 f"{CHAIN_BALANCE:.0%} apart")
    if len(chain_ports) != sum(plan.values()):
        fail(f"{len(chain_ports)} scan inputs, where the settings plan {sum(plan.values())} chains")

    # Chain clocks as the shift constraints take them, and the flow's record
    for index, (flops, clocks) in chains.items():
        expected = AXIL_CHAIN_CLOCK if index == AXIL_CHAIN else CORE_CHAIN_CLOCK
        root = clock_root(net_of.get((flops[0], "CLK"))) if flops else None
        if root != expected:
            fail(f"chain {index} runs on {root}, where the shift constraints time it on {expected}")
        if index not in record:
            fail(f"chain {index} is not in the scan chain record")
            continue
        record_clock, record_flops = record[index]
        if record_flops != flops:
            fail(f"chain {index} in the DEF differs from the record ({len(flops)} against {len(record_flops)} flops)")
        if record_clock != expected:
            fail(f"the record puts chain {index} on {record_clock}, not {expected}")
    for index in sorted(set(record) - set(chains)):
        fail(f"the record has chain {index}, which the DEF lacks")

    # Every flop in some chain, but spare flops, whose clock is tied, hold no state
    chained = {flop for flops, _ in chains.values() for flop in flops}
    tie_nets = {net for net, (owner, _) in driver.items()
                if owner != "PIN" and components[owner]["master"].startswith("sg13g2_tie")}
    tied = {name for name, component in components.items()
            if is_flop(component["master"]) and net_of.get((name, "CLK")) in tie_nets}
    loose = sorted(name for name, component in components.items()
                   if is_flop(component["master"]) and name not in chained and name not in tied)
    if loose:
        fail(f"{len(loose)} flops are in no chain, such as {', '.join(loose[:3])}")
    say(f"{len(chained)} flops in {len(chains)} chains, {len(tied)} with a tied clock left off")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--chains", default="build/flow/scan_chains.csv")
    args = parser.parse_args()

    say(f"reading {args.settings}")
    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], settings["cell_lef"]] + split_tcl(settings["macro_lefs"])
    masters = read_lef(lefs)
    say(f"reading {args.def_file}")
    design = read_def(args.def_file)
    order, groups = read_pin_order(args.pin_order)

    say("outline")
    core_area = check_outline(design, settings)
    if core_area:
        say("utilization")
        check_utilization(design, masters, core_area, settings)
    say("macros")
    check_macros(design, masters, settings)
    say("pins")
    check_pins(design, order, groups)
    say("routing layers")
    check_layers(settings)
    say("scan chains")
    check_chains(design, masters, settings, read_chain_record(args.chains))

    if failures:
        say(f"{len(failures)} failed")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
