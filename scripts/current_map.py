#!/usr/bin/env python3
# Supply current density map

import argparse
import os
import struct
import sys
import zlib

import numpy as np
import pandas as pd

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from current_limits import KIT_LEF, LimitError, read_limits  # noqa: E402
from supply_current import CheckError, Judge, read_dump  # noqa: E402

SIZE = 800
MARGIN = 10
BAR = 70

# Digits of the scale labels, three pixels wide and five high
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010",
}


def say(message):
    print(f"current_map: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def colour(level):
    level = np.clip(level, 0.0, 1.0)
    red = np.clip(2.0 * level, 0, 1)
    green = np.clip(2.0 - 2.0 * level, 0, 1) * np.clip(2.0 * level + 0.3, 0, 1)
    blue = np.clip(1.0 - 2.0 * level, 0, 1)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def label(image, text, x, y, scale=2):
    for glyph in text:
        bits = GLYPHS.get(glyph)
        if bits:
            for index, bit in enumerate(bits):
                if bit == "1":
                    row, column = divmod(index, 3)
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 0
        x += 4 * scale


def main():
    parser = argparse.ArgumentParser(description="Map one layer's supply current against its limit")
    parser.add_argument("currents", nargs="+", metavar="[SOURCE=]FILE")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--lef", default=KIT_LEF)
    parser.add_argument("--layer", help="layer to draw; default: the one with the highest ratio")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        judge = Judge(read_dump(args.dump), read_limits(args.lef))
    except (LimitError, CheckError) as error:
        stop(str(error))
    for spec in args.currents:
        source, _, path = spec.rpartition("=")
        judge.judge_file(source or "run", path)
    if judge.failures:
        stop(f"{judge.failures[0]} ({len(judge.failures)} failures; run supply_current.py for all)")
    items = pd.concat(judge.items, ignore_index=True)

    # Pick the layer
    layer = args.layer or items.loc[items["ratio"].idxmax(), "layer"]
    shown = items[items["layer"] == layer].sort_values("ratio")
    if shown.empty:
        stop(f"nothing judged on {layer}")
    top = float(shown["ratio"].max())

    # Scale the die onto the image
    dump = judge.dump
    left, bottom = dump["xmin"].min(), dump["ymin"].min()
    span = max(dump["xmax"].max() - left, dump["ymax"].max() - bottom)
    scale = (SIZE - 2 * MARGIN) / span
    width = int((dump["xmax"].max() - left) * scale) + 2 * MARGIN + BAR
    height = int((dump["ymax"].max() - bottom) * scale) + 2 * MARGIN
    image = np.full((height, width, 3), 255, np.uint8)

    # Draw segments by sampling each pixel along them, vias as small squares
    x0 = (shown["x0"].to_numpy() - left) * scale + MARGIN
    y0 = (shown["y0"].to_numpy() - bottom) * scale + MARGIN
    x1 = (shown["x1"].to_numpy() - left) * scale + MARGIN
    y1 = (shown["y1"].to_numpy() - bottom) * scale + MARGIN
    if (shown["kind"] == "via").all():
        x0 = x1 = (x0 + x1) / 2
        y0 = y1 = (y0 + y1) / 2
    steps = np.ceil(np.maximum(np.abs(x1 - x0), np.abs(y1 - y0))).astype(int) + 1
    owner = np.repeat(np.arange(len(shown)), steps)
    fraction = (np.arange(steps.sum()) - np.repeat(np.cumsum(steps) - steps, steps)) / np.repeat(np.maximum(steps - 1, 1), steps)
    px = np.rint(x0[owner] + (x1 - x0)[owner] * fraction).astype(int)
    py = height - 1 - np.rint(y0[owner] + (y1 - y0)[owner] * fraction).astype(int)
    colours = colour(shown["ratio"].to_numpy() / top)[owner]
    for dx in (0, 1):
        for dy in (0, 1):
            image[np.clip(py - dy, 0, height - 1), np.clip(px + dx, 0, width - 1)] = colours

    # Draw the scale, zero at the bottom and the layer's highest ratio at the top
    bar_left = width - BAR + 6
    bar_rows = np.arange(MARGIN + 20, height - MARGIN - 20)
    levels = 1.0 - (bar_rows - bar_rows[0]) / max(len(bar_rows) - 1, 1)
    image[bar_rows, bar_left:bar_left + 16] = colour(levels)[:, None, :]
    label(image, f"{top:.3f}", bar_left, MARGIN + 6)
    label(image, "0", bar_left, height - MARGIN - 14)

    write_png(args.png, image)
    worst = shown.iloc[-1]
    say(f"wrote {args.png}, {width} x {height} pixels, {layer}, {len(shown)} {worst.kind}s, "
        f"ratio 0 (blue) to {top:.4f} (red) at ({worst.x0:.2f}, {worst.y0:.2f})")


if __name__ == "__main__":
    main()
