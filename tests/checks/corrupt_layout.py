#!/usr/bin/env python3
# Damaged copies of a placed DEF

import csv
import re
import sys


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"corrupt_layout: wrote {path}")


def section_span(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{name}\b", text, re.M)
    if not start or not end:
        sys.exit(f"corrupt_layout: no {name} section")
    return start.end(), end.start()


def main():
    placed, chains, folder = sys.argv[1:4]
    text = open(placed).read()
    start, end = section_span(text, "COMPONENTS")
    components = text[start:end]

    # Turn the first macro upside down
    macro = re.search(r"-\s+(\S+)\s+RM_IHPSG13_\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
    if not macro:
        sys.exit("corrupt_layout: no placed macro")
    turned = components[:macro.start(4)] + "S" + components[macro.end(4):]
    write(f"{folder}/rotated.def", text[:start] + turned + text[end:])

    # Move one standard cell next to that macro's corner
    cell = re.search(r"-\s+(\S+)\s+(sg13g2_\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
    if not cell:
        sys.exit("corrupt_layout: no placed cell")
    x, y = int(macro.group(2)), int(macro.group(3))
    moved = components[:cell.start(3)] + f"{x} {y - 5000}" + components[cell.end(4):]
    write(f"{folder}/keepout.def", text[:start] + moved + text[end:])

    # Put one signal pin on the north edge
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pin = re.search(r"(-\s+smp_valid\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)(\s*\)\s+)(\w+)", text, re.S)
    if not die or not pin:
        sys.exit("corrupt_layout: no DIEAREA or no smp_valid pin")
    north = text[:pin.start(2)] + die.group(4) + pin.group(3) + "S" + text[pin.end(4):]
    write(f"{folder}/north_pin.def", north)

    # Cut chain 1 at its third flop
    with open(chains, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["chain"] == "1"]
    rows.sort(key=lambda row: int(row["position"]))
    if len(rows) < 3:
        sys.exit("corrupt_layout: chain 1 has under three flops")
    flop = "".join("\\\\?" + re.escape(char) if char in "[]./" else re.escape(char) for char in rows[2]["instance"].replace("\\", ""))
    net_start, net_end = section_span(text, "NETS")
    nets = text[net_start:net_end]
    cut, count = re.subn(rf"\(\s*{flop}\s+SCD\s*\)", "", nets)
    if count != 1:
        sys.exit(f"corrupt_layout: found {count} SCD connections of {rows[2]['instance']}")
    write(f"{folder}/broken_chain.def", text[:net_start] + cut + text[net_end:])

    # Clock a spare flop from chain 1's third flop's clock net
    spare = re.search(r"\(\s*(spare_\w+_sdf\w+)\s+CLK\s*\)", nets)
    clock = re.search(rf"\(\s*{flop}\s+CLK\s*\)", nets)
    if not spare or not clock:
        sys.exit("corrupt_layout: no spare flop clock pin or no chain flop clock pin")
    pin = spare.group(0)
    moved = nets[:spare.start()] + nets[spare.end():]
    moved = moved.replace(clock.group(0), clock.group(0) + " " + pin, 1)
    write(f"{folder}/clocked_spare.def", text[:net_start] + moved + text[net_end:])


if __name__ == "__main__":
    main()
