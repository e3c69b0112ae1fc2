#!/usr/bin/env python3
"""Row density by floorplan region, from a placed or routed DEF."""

import argparse
import re
import sys

HALO_UM = 20.0
CHANNEL_MIN_UM = 60.0
FILL = re.compile(r"^sg13g2_(fill|decap)")


def say(message):
    print(f"row_density: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            block = re.search(r"^\s*CLASS\s+BLOCK", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        stop(f"{path} has no UNITS")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        count, step = int(match.group(4)), int(match.group(6)) / scale
        rows.append((x, y, x + count * step, y + 3.78))
    if not rows:
        stop(f"{path} has no rows")
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        stop(f"{path} has no COMPONENTS section")
    cells, macros = [], []
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if master not in sizes:
            stop(f"no LEF size for {master}")
        if not place:
            stop(f"{words[1]} is not placed")
        width, height, block = sizes[master]
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if block:
            macros.append((words[1], box))
        elif not FILL.match(master):
            cells.append(box)
    return rows, cells, macros


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# Name the regions from the macro columns
def regions(rows, macros):
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    middle = (core[0] + core[2]) / 2
    columns = {"west": [], "east": []}
    for name, box in macros:
        columns["west" if (box[0] + box[2]) / 2 < middle else "east"].append((name, box))
    found = []
    lowest = min(box[1] for _, box in macros) - HALO_UM
    found.append(("south band", (core[0], core[1], core[2], lowest)))
    spine_west = max((box[2] for _, box in columns["west"]), default=core[0]) + HALO_UM
    spine_east = min((box[0] for _, box in columns["east"]), default=core[2]) - HALO_UM
    found.append(("spine", (spine_west, lowest, spine_east, core[3])))
    for side, members in columns.items():
        members.sort(key=lambda item: item[1][1])
        for (low_name, low), (high_name, high) in zip(members, members[1:]):
            gap = high[1] - low[3]
            if gap >= CHANNEL_MIN_UM:
                label = f"channel {low_name.split('.')[-2]}/{high_name.split('.')[-2]}"
                found.append((label, (min(low[0], high[0]) - HALO_UM, low[3] + HALO_UM, max(low[2], high[2]) + HALO_UM, high[1] - HALO_UM)))
        if members:
            bottom = members[0][1][1] - HALO_UM
            x0 = core[0] if side == "west" else spine_east
            x1 = spine_west if side == "west" else core[2]
            if bottom > lowest + 1.0:
                found.append((f"{side} band", (x0, lowest, x1, bottom)))
    return core, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    rows, cells, macros = read_def(args.def_file, sizes)
    core, named = regions(rows, macros)
    say(f"{args.def_file}: {len(cells)} cells, {len(macros)} macros, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    total_rows = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    total_cells = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
    print(f"{'region':34s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'rows um2':>10s} {'cells um2':>10s} {'density':>8s}")
    for name, box in named:
        row_area = sum(overlap(box, r) for r in rows)
        cell_area = sum(overlap(box, c) for c in cells)
        density = 100.0 * cell_area / row_area if row_area else 0.0
        print(f"{name:34s} {box[0]:8.1f} {box[1]:8.1f} {box[2]:8.1f} {box[3]:8.1f} {row_area:10.0f} {cell_area:10.0f} {density:7.1f}%")
    print(f"{'all rows':34s} {'':8s} {'':8s} {'':8s} {'':8s} {total_rows:10.0f} {total_cells:10.0f} {100.0 * total_cells / total_rows:7.1f}%")


if __name__ == "__main__":
    main()
