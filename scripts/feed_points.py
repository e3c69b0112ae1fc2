#!/usr/bin/env python3
# Supply feed points for the drop analysis

import argparse
import re
import sys
import tomllib

STRAP_PITCH_UM = 100.0
STRAP_OFFSET_UM = {"VDD": 50.0, "VSS": 100.0}
LAYER = "TopMetal1"
MARKER = "# Feed points, written by scripts/feed_points.py"


def say(message):
    print(f"feed_points: {message}", flush=True)


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def stripes(def_file):
    try:
        text = open(def_file).read()
    except OSError as error:
        stop(f"cannot read {def_file}: {error}")
    scale = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not scale or not body:
        stop(f"{def_file} has no UNITS or SPECIALNETS")
    scale = float(scale.group(1))
    found = {}
    for statement in body.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in STRAP_OFFSET_UM:
            continue
        for x1, y1, x2, y2 in re.findall(rf"{LAYER}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            found.setdefault(name.group(1), []).append((int(x1) / scale, int(y1) / scale, int(y2) / scale))
    for net in STRAP_OFFSET_UM:
        if not found.get(net):
            stop(f"{def_file} has no vertical {LAYER} stripe on {net}")
    return found


# Where the chip's straps cross the block's stripes of the same net
def points(found):
    result = {}
    for net, segments in found.items():
        top = max(max(y1, y2) for _, y1, y2 in segments)
        crossings = []
        y = STRAP_OFFSET_UM[net]
        while y < top:
            for x, y1, y2 in segments:
                if min(y1, y2) <= y <= max(y1, y2):
                    crossings.append((round(x, 3), round(y, 3)))
            y += STRAP_PITCH_UM
        result[net] = sorted(set(crossings))
        say(f"{net}: {len(segments)} stripes, {len(result[net])} feed points")
    return result


def table(result):
    lines = [MARKER, "[power]"]
    for net, crossings in result.items():
        entries = [f'["{LAYER}", {x}, {y}]' for x, y in crossings]
        rows = [", ".join(entries[start:start + 5]) for start in range(0, len(entries), 5)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + ",\n]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="signoff/golconda_abd.feed_points.toml")
    parser.add_argument("--update", action="store_true", help="rewrite the feed points at the end of the configuration")
    args = parser.parse_args()

    say(f"reading {args.def_file}")
    result = points(stripes(args.def_file))
    try:
        text = open(args.config).read()
    except OSError as error:
        stop(f"cannot read {args.config}: {error}")

    # Replace the table below the marker
    if args.update:
        head = text.split(MARKER)[0].rstrip("\n")
        with open(args.config, "w") as handle:
            handle.write(head + "\n\n" + table(result))
        say(f"wrote the feed points into {args.config}")
        return

    # Compare the configuration with the layout
    sources = tomllib.loads(text).get("power", {}).get("sources", {})
    failed = False
    for net, crossings in result.items():
        given = sorted((round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []) if layer == LAYER)
        if given != crossings:
            stray = len(set(given) - set(crossings))
            bare = len(set(crossings) - set(given))
            say(f"FAIL: {stray} of {len(given)} feed points on {net} miss the layout's stripe crossings, "
                f"and {bare} of {len(crossings)} crossings have no feed point")
            failed = True
    if failed:
        say(f"run: python3 scripts/feed_points.py {args.def_file} --update")
        sys.exit(1)
    say("PASS: the configuration's feed points lie on the layout's stripes")


if __name__ == "__main__":
    main()
