#!/usr/bin/env python3
"""Congestion map of a global route, from its congestion report and DEF."""

import argparse
import re
import struct
import sys
import zlib

BIN_UM = 7.2
SCALE = 3


def say(message):
    print(f"congestion_map: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Die, macro boxes and pins from the DEF
def read_def(path, macro_sizes):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        stop(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    macros = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(RM_\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        if match.group(2) not in macro_sizes:
            stop(f"no size for {match.group(2)}")
        size_x, size_y = macro_sizes[match.group(2)]
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        macros.append((x, y, x + size_x, y + size_y))
    return width, height, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


# Overflow of each gcell edge in the report
def read_congestion(path):
    text = read_text(path)
    pattern = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    found = [(float(m.group(5)), float(m.group(6)), float(m.group(7)), float(m.group(8)), int(m.group(4)))
             for m in pattern.finditer(text)]
    if text.count("violation type:") != len(found):
        stop(f"{path}: read {len(found)} of {text.count('violation type:')} violations")
    return found


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    width_um, height_um, macros = read_def(args.def_file, read_macro_sizes(args.lef))
    cells = read_congestion(args.report)
    columns, rows = int(width_um / BIN_UM) + 1, int(height_um / BIN_UM) + 1
    overflow = [0] * (columns * rows)
    for x0, y0, x1, y1, amount in cells:
        column, row = int(x0 / BIN_UM), int(y0 / BIN_UM)
        if 0 <= column < columns and 0 <= row < rows:
            overflow[row * columns + column] += amount
    total = sum(amount for *_, amount in cells)
    say(f"{len(cells)} gcell edges over capacity, {total} tracks of overflow, die {width_um:.0f} x {height_um:.0f} um")

    # Draw bins: white free, grey macro, yellow to red by overflow
    image_width, image_height = columns * SCALE, rows * SCALE
    pixels = [(255, 255, 255)] * (image_width * image_height)
    for row in range(rows):
        for column in range(columns):
            x, y = (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM
            colour = (255, 255, 255)
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                colour = (150, 160, 190)
            amount = overflow[row * columns + column]
            if amount:
                level = min(amount, 8) / 8.0
                colour = (255, int(220 * (1 - level)), 0)
            for dy in range(SCALE):
                line = (rows - 1 - row) * SCALE + dy
                for dx in range(SCALE):
                    pixels[line * image_width + column * SCALE + dx] = colour
    write_png(args.png, pixels, image_width, image_height)
    say(f"wrote {args.png}, {image_width} x {image_height} pixels, {BIN_UM} um a pixel block")


if __name__ == "__main__":
    main()
