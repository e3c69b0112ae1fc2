#!/usr/bin/env python3
# Supply grid current density

import argparse
import math
import os
import sys

import numpy as np
import pandas as pd

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from current_limits import KIT_LEF, LimitError, read_limits  # noqa: E402

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
DUMP_COLUMNS = ["kind", "net", "layer", "below", "above", "xmin", "ymin",
                "xmax", "ymax", "width", "cuts", "name"]
HOLDER_KINDS = ("wire", "pin", "enclosure")

# Solver nodes of a via can be merged with nodes up to a few um away, so a
# via row is matched to the nearest via within this distance of both ends
VIA_REACH_NM = 10000


class CheckError(Exception):
    pass


def nm(values):
    return np.rint(np.asarray(values, dtype=float) * 1000.0).astype(np.int64)


class ShapeIndex:
    """Boxes in nm, bucketed on a square grid for point queries."""

    def __init__(self, boxes, cell):
        self.boxes = boxes
        self.cell = cell
        count = len(boxes)
        cx0, cy0 = boxes[:, 0] // cell, boxes[:, 1] // cell
        nx = boxes[:, 2] // cell - cx0 + 1
        ny = boxes[:, 3] // cell - cy0 + 1
        per_box = nx * ny
        total = int(per_box.sum())
        owner = np.repeat(np.arange(count), per_box)
        step = np.arange(total) - np.repeat(np.cumsum(per_box) - per_box, per_box)
        ix = np.repeat(cx0, per_box) + step % np.repeat(nx, per_box)
        iy = np.repeat(cy0, per_box) + step // np.repeat(nx, per_box)
        keys = self.key(ix, iy)
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.owner = owner[order]

    @staticmethod
    def key(ix, iy):
        return (ix + (1 << 24)) * (1 << 26) + (iy + (1 << 24))

    def candidates(self, x, y):
        keys = self.key(x // self.cell, y // self.cell)
        low = np.searchsorted(self.keys, keys, "left")
        high = np.searchsorted(self.keys, keys, "right")
        counts = high - low
        point = np.repeat(np.arange(len(x)), counts)
        step = np.arange(int(counts.sum())) - np.repeat(np.cumsum(counts) - counts, counts)
        return point, self.owner[np.repeat(low, counts) + step]

    def containing(self, x, y, chunk=200000):
        points, shapes = [], []
        for start in range(0, len(x), chunk):
            px, py = x[start:start + chunk], y[start:start + chunk]
            point, shape = self.candidates(px, py)
            box = self.boxes[shape]
            inside = ((box[:, 0] <= px[point]) & (px[point] <= box[:, 2])
                      & (box[:, 1] <= py[point]) & (py[point] <= box[:, 3]))
            points.append(point[inside] + start)
            shapes.append(shape[inside])
        if not points:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        return np.concatenate(points), np.concatenate(shapes)


def read_dump(path):
    if not os.path.isfile(path):
        raise CheckError(f"no supply wire dump at {path}")
    try:
        dump = pd.read_csv(path, sep="\t", dtype=str, keep_default_na=False)
    except (OSError, pd.errors.ParserError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the dump {path}: {error}")
    if list(dump.columns) != DUMP_COLUMNS:
        raise CheckError(f"{path} is not a supply wire dump: header {' '.join(dump.columns)}")
    if dump.empty:
        raise CheckError(f"{path} holds no shapes")
    for column in ("xmin", "ymin", "xmax", "ymax", "width"):
        values = pd.to_numeric(dump[column], errors="coerce")
        bad = values.isna()
        if bad.any():
            line = int(np.flatnonzero(bad.values)[0]) + 2
            raise CheckError(f"{path} line {line}: unreadable {column} '{dump[column].iloc[line - 2]}'")
        dump[column] = values
    kinds = set(dump["kind"]) - {"wire", "via", "pin", "enclosure"}
    if kinds:
        raise CheckError(f"{path}: unknown shape kind {sorted(kinds)[0]}")
    vias = dump["kind"] == "via"
    cuts = pd.to_numeric(dump["cuts"].where(vias, "0"), errors="coerce")
    if cuts.isna().any() or (cuts[vias] < 1).any():
        line = int(np.flatnonzero((cuts.isna() | (vias & (cuts < 1))).values)[0]) + 2
        raise CheckError(f"{path} line {line}: a via without a cut count")
    dump["cuts"] = cuts.astype(int)
    for column in ("xmin", "ymin", "xmax", "ymax"):
        dump[column + "_nm"] = nm(dump[column])
    return dump


def scan_for_bad_line(path):
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if number == 1:
                continue
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7 or not fields[0] or not fields[3]:
                return number, line.strip()
            try:
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                return number, line.strip()
            if not all(math.isfinite(value) for value in values):
                return number, line.strip()
    return None, None


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"no current file at {path}")
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if header == "":
        raise CheckError(f"{path} is empty")
    if header != HEADER:
        raise CheckError(f"{path} is not a solver current file: header '{header}'")

    names = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    types = {"layer0": str, "layer1": str, "x0": float, "y0": float,
             "x1": float, "y1": float, "current": float}
    try:
        rows = pd.read_csv(path, header=None, skiprows=1, names=names, dtype=types,
                           keep_default_na=False, na_values=[""])
        readable = not rows.isna().any().any() and np.isfinite(
            rows[["x0", "y0", "x1", "y1", "current"]].to_numpy()).all()
    except (ValueError, pd.errors.ParserError, UnicodeDecodeError):
        readable = False
    if not readable:
        number, text = scan_for_bad_line(path)
        raise CheckError(f"{path} line {number}: cannot read '{text}'")
    if rows.empty:
        raise CheckError(f"{path} has no rows")
    rows["line"] = np.arange(2, len(rows) + 2)
    rows["current"] = rows["current"].abs()
    return rows


def row_text(rows, index):
    row = rows.iloc[index]
    return (f"line {row.line}: {row.layer0},{row.x0:.4f},{row.y0:.4f},"
            f"{row.layer1},{row.x1:.4f},{row.y1:.4f},{row.current:.3e}")


def index_for(shapes):
    boxes = shapes[["xmin_nm", "ymin_nm", "xmax_nm", "ymax_nm"]].to_numpy()
    width = float(np.median(shapes["width"])) if len(shapes) else 1.0
    cell = int(min(max(2000 * width, 1000), 8000))
    return ShapeIndex(boxes, cell)


def widest_per_row(points, shapes, widths):
    """For each point, the containing shape of the largest width."""
    order = np.lexsort((-widths[shapes], points))
    points, shapes = points[order], shapes[order]
    first = np.ones(len(points), bool)
    first[1:] = points[1:] != points[:-1]
    return points[first], shapes[first]


def match_segments(rows, shapes):
    """Holder shape and width of each same-layer row, -1 where none holds it."""
    count = len(rows)
    holder = np.full(count, -1, np.int64)
    width = np.zeros(count)
    if shapes.empty:
        return holder, width
    index = index_for(shapes)
    widths = shapes["width"].to_numpy()
    x0, y0 = nm(rows["x0"]), nm(rows["y0"])
    x1, y1 = nm(rows["x1"]), nm(rows["y1"])
    points0, shapes0 = index.containing(x0, y0)
    points1, shapes1 = index.containing(x1, y1)

    # Take the widest shape that holds both ends
    size = len(shapes) + 1
    common = np.intersect1d(points0 * size + shapes0, points1 * size + shapes1)
    rows_both, shapes_both = widest_per_row(common // size, common % size, widths)
    holder[rows_both] = shapes_both
    width[rows_both] = widths[shapes_both]

    # A row that runs from one shape into another that overlaps it is judged
    # against the narrower of the two
    rows_end0, shapes_end0 = widest_per_row(points0, shapes0, widths)
    rows_end1, shapes_end1 = widest_per_row(points1, shapes1, widths)
    end0 = np.full(count, -1, np.int64)
    end1 = np.full(count, -1, np.int64)
    end0[rows_end0] = shapes_end0
    end1[rows_end1] = shapes_end1
    span = (holder < 0) & (end0 >= 0) & (end1 >= 0)
    narrow0 = widths[end0[span]] <= widths[end1[span]]
    holder[span] = np.where(narrow0, end0[span], end1[span])
    width[span] = widths[holder[span]]
    return holder, width


def distance_to_boxes(x, y, boxes):
    dx = np.maximum(np.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0)
    dy = np.maximum(np.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
    return np.hypot(dx, dy)


def match_vias(rows, vias):
    """The via of each row: the nearest to both of its nodes, -1 where none is near."""
    count = len(rows)
    via = np.full(count, -1, np.int64)
    if vias.empty:
        return via
    boxes = vias[["xmin_nm", "ymin_nm", "xmax_nm", "ymax_nm"]].to_numpy()
    reach = boxes + np.array([-VIA_REACH_NM, -VIA_REACH_NM, VIA_REACH_NM, VIA_REACH_NM])
    index = ShapeIndex(reach, 2 * VIA_REACH_NM)
    x0, y0 = nm(rows["x0"]), nm(rows["y0"])
    x1, y1 = nm(rows["x1"]), nm(rows["y1"])
    points, candidates = index.containing(x0, y0)
    distance = (distance_to_boxes(x0[points], y0[points], boxes[candidates])
                + distance_to_boxes(x1[points], y1[points], boxes[candidates]))
    order = np.lexsort((distance, points))
    points, candidates, distance = points[order], candidates[order], distance[order]
    first = np.ones(len(points), bool)
    first[1:] = points[1:] != points[:-1]
    near = first & (distance <= 2 * VIA_REACH_NM)
    via[points[near]] = candidates[near]
    return via


class Judge:
    def __init__(self, dump, limits):
        self.dump = dump
        self.limits = limits
        self.failures = []
        self.over = []
        self.items = []
        self.feeds = []

    def limit_of(self, layer, kind, where):
        if layer not in self.limits:
            self.failures.append(f"layer {layer} has no current limit in the technology LEF ({where})")
            return None
        limit_kind, limit = self.limits[layer]
        if limit_kind != kind:
            self.failures.append(f"layer {layer} is a {limit_kind} layer in the LEF but holds {kind} shapes here ({where})")
            return None
        return limit

    def judge_file(self, source, path):
        net = os.path.basename(path).split(".")[0]
        nets = sorted(set(self.dump["net"]))
        try:
            rows = read_currents(path)
        except CheckError as error:
            self.failures.append(str(error))
            return
        if net not in nets:
            self.failures.append(f"{path}: the file name does not begin with a net of the dump ({', '.join(nets)})")
            return
        shapes = self.dump[self.dump["net"] == net]
        name = path
        print(f"supply_current: {source} {net}: {len(rows)} rows of {name}", flush=True)

        same = (rows["layer0"] == rows["layer1"]).to_numpy()
        self.judge_segments(source, net, name, rows[same].reset_index(drop=True), shapes)
        self.judge_vias(source, net, name, rows[~same].reset_index(drop=True), shapes)

    def unmatched(self, name, rows, indices, what):
        for index in indices:
            self.failures.append(f"{name} {row_text(rows, index)} matches no {what}")

    def judge_segments(self, source, net, name, rows, shapes):
        for layer, group in rows.groupby("layer0", sort=True):
            group = group.reset_index(drop=True)
            holders = shapes[shapes["kind"].isin(HOLDER_KINDS) & (shapes["layer"] == layer)].reset_index(drop=True)
            holder, width = match_segments(group, holders)
            self.unmatched(name, group, np.flatnonzero(holder < 0), f"wire, via enclosure or pin of {net} on {layer}")
            limit = self.limit_of(layer, "ROUTING", f"{name} has {len(group)} {layer} segments")
            keep = holder >= 0
            if limit is None or not keep.any():
                continue
            group, holder, width = group[keep], holder[keep], width[keep]
            limit_ma = limit * width
            held = holders.iloc[holder]
            self.items.append(pd.DataFrame({
                "source": source, "net": net, "file": name, "layer": layer, "kind": "segment",
                "line": group["line"].to_numpy(),
                "x0": group["x0"].to_numpy(), "y0": group["y0"].to_numpy(),
                "x1": group["x1"].to_numpy(), "y1": group["y1"].to_numpy(),
                "current_ma": group["current"].to_numpy() * 1000.0,
                "limit_ma": limit_ma, "ratio": group["current"].to_numpy() * 1000.0 / limit_ma,
                "shape": (held["kind"] + " " + held["name"]).to_numpy(),
                "size": [f"{w:.4f} um" for w in width],
            }))

    def judge_vias(self, source, net, name, rows, shapes):
        vias = shapes[shapes["kind"] == "via"]
        for (below, above), group in rows.groupby(["layer0", "layer1"], sort=True):
            group = group.reset_index(drop=True)
            candidates = vias[((vias["below"] == below) & (vias["above"] == above))
                              | ((vias["below"] == above) & (vias["above"] == below))].reset_index(drop=True)
            via = match_vias(group, candidates)
            self.unmatched(name, group, np.flatnonzero(via < 0), f"via of {net} between {below} and {above}")
            keep = via >= 0
            if not keep.any():
                continue
            cut_layer = candidates["layer"].iloc[0]
            limit = self.limit_of(cut_layer, "CUT", f"{name} has {len(group)} vias between {below} and {above}")
            if limit is None:
                continue

            # Sum the rows of one via, because the solver may give an array one row per cut
            summed = pd.DataFrame({"via": via[keep], "current": group["current"].to_numpy()[keep],
                                   "line": group["line"].to_numpy()[keep]})
            summed = summed.groupby("via").agg(current=("current", "sum"), rows=("current", "size"),
                                               line=("line", "min")).reset_index()
            held = candidates.iloc[summed["via"].to_numpy()]
            cuts = held["cuts"].to_numpy()
            limit_ma = limit * cuts
            current_ma = summed["current"].to_numpy() * 1000.0
            self.items.append(pd.DataFrame({
                "source": source, "net": net, "file": name, "layer": cut_layer, "kind": "via",
                "line": summed["line"].to_numpy(),
                "x0": held["xmin"].to_numpy(), "y0": held["ymin"].to_numpy(),
                "x1": held["xmax"].to_numpy(), "y1": held["ymax"].to_numpy(),
                "current_ma": current_ma, "limit_ma": limit_ma, "ratio": current_ma / limit_ma,
                "shape": ("via " + held["name"]).to_numpy(),
                "size": [f"{c} cuts, {r} rows" for c, r in zip(cuts, summed["rows"])],
            }))
            self.feeds.append((source, net, name, cut_layer, current_ma.sum()))


def place(item):
    if item.kind == "via":
        return f"({(item.x0 + item.x1) / 2:.4f}, {(item.y0 + item.y1) / 2:.4f})"
    return f"({item.x0:.4f}, {item.y0:.4f})-({item.x1:.4f}, {item.y1:.4f})"


def describe(item):
    return (f"{item.source} {item.net} {item.layer} {item.kind} {place(item)} "
            f"{item.current_ma:.4f} mA, limit {item.limit_ma:.4f} mA ({item.size}, {item.shape}), "
            f"ratio {item.ratio:.3f}, {item.file} line {item.line}")


def summarize(items, feeds, layers):
    lines = []
    table = []
    order = ["source", "net", "layer", "kind"]
    worst = items.loc[items.groupby(order, sort=False)["ratio"].idxmax()]
    counts = items.groupby(order, sort=False).size()
    totals = items.groupby(order, sort=False)["current_ma"].sum()
    sources = list(dict.fromkeys(items["source"]))

    # Find which source draws most at each place, where there are several
    top_source = {}
    if len(sources) > 1:
        keys = ["net", "layer", "kind", "x0", "y0", "x1", "y1"]
        best = items.loc[items.groupby(keys, sort=False)["current_ma"].idxmax()]
        for (net, layer, kind), group in best.groupby(["net", "layer", "kind"], sort=False):
            top_source[(net, layer, kind)] = group["source"].value_counts().to_dict()

    size = max(10, max(len(source) for source in sources))
    header = (f"{'source':{size}s} {'net':4s} {'layer':10s} {'kind':8s} {'judged':>7s} {'current mA':>11s} "
              f"{'limit mA':>9s} {'ratio':>7s}  {'place (um)':36s} {'highest of all sources':24s}")
    lines.append(header)
    lines.append("-" * len(header))
    for item in worst.sort_values(order).itertuples():
        key = (item.source, item.net, item.layer, item.kind)
        highest = ""
        if len(sources) > 1:
            same = items[(items["net"] == item.net) & (items["layer"] == item.layer) & (items["kind"] == item.kind)
                         & (items["x0"] == item.x0) & (items["y0"] == item.y0)
                         & (items["x1"] == item.x1) & (items["y1"] == item.y1)]
            highest = same.loc[same["current_ma"].idxmax(), "source"]
        lines.append(f"{item.source:{size}s} {item.net:4s} {item.layer:10s} {item.kind:8s} {counts[key]:7d} "
                     f"{item.current_ma:11.4f} {item.limit_ma:9.4f} {item.ratio:7.4f}  {place(item):36s} {highest}")
        table.append({"source": item.source, "net": item.net, "layer": item.layer, "kind": item.kind,
                      "judged": int(counts[key]), "worst_current_ma": item.current_ma,
                      "limit_ma": item.limit_ma, "ratio": item.ratio, "place_um": place(item),
                      "holder": item.shape, "size": item.size, "file": item.file, "line": item.line,
                      "total_current_ma": totals[key], "highest_source_here": highest})

    lines.append("")
    lines.append("Feed current, the sum over the top cut layer that the solver reports:")
    for source, net, name, layer, total in feeds_on_top(feeds, layers):
        lines.append(f"  {source:{size}s} {net:4s} {total:9.4f} mA through {layer} ({name})")

    if top_source:
        lines.append("")
        lines.append("Places where each source draws the highest current:")
        for (net, layer, kind), counted in sorted(top_source.items()):
            text = ", ".join(f"{source} {counted.get(source, 0)}" for source in sources)
            lines.append(f"  {net:4s} {layer:10s} {kind:8s} {text}")
    return lines, table


def feeds_on_top(feeds, layers):
    top = {}
    for source, net, name, layer, total in feeds:
        key = (source, net, name)
        if key not in top or layers.index(layer) > layers.index(top[key][0]):
            top[key] = (layer, total)
    return [(source, net, name, layer, total) for (source, net, name), (layer, total) in top.items()]


def main():
    parser = argparse.ArgumentParser(description="Judge the supply grid's segment currents against the LEF's limits")
    parser.add_argument("currents", nargs="+", metavar="[SOURCE=]FILE",
                        help="current file of the drop analysis (NET.current.csv), with an optional source name")
    parser.add_argument("--dump", required=True, help="supply wire dump of the layout")
    parser.add_argument("--lef", default=KIT_LEF, help="technology LEF with the current limits")
    parser.add_argument("--out", default=".", help="folder for supply_current.rpt, .csv and _over.csv")
    parser.add_argument("--show", type=int, default=40, help="over-limit lines printed at most")
    args = parser.parse_args()

    try:
        limits = read_limits(args.lef)
        print(f"supply_current: reading {args.dump}", flush=True)
        dump = read_dump(args.dump)
    except (LimitError, CheckError) as error:
        print(f"supply_current: FAIL {error}")
        return 1

    judge = Judge(dump, limits)
    for spec in args.currents:
        source, _, path = spec.rpartition("=")
        if not source:
            parts = os.path.normpath(path).split(os.sep)
            source = parts[-3] if len(parts) >= 3 else "run"
        judge.judge_file(source, path)

    items = pd.concat(judge.items, ignore_index=True) if judge.items else pd.DataFrame()
    over = items[items["ratio"] > 1.0].sort_values("ratio", ascending=False) if not items.empty else items
    failures = [f"over limit: {describe(item)}" for item in over.itertuples()] + judge.failures
    if items.empty and not judge.failures:
        failures.append("no segment was judged")

    # Write the report
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "supply_current.rpt")
    lines = [f"Supply current density against {os.path.expandvars(args.lef)}", ""]
    if not items.empty:
        table_lines, table = summarize(items, judge.feeds, list(limits))
        lines += table_lines
        pd.DataFrame(table).to_csv(os.path.join(args.out, "supply_current.csv"), index=False, float_format="%.6g")
        over.to_csv(os.path.join(args.out, "supply_current_over.csv"), index=False, float_format="%.6g")
    lines += ["", f"Failures: {len(failures)}"] + [f"  {failure}" for failure in failures]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if failures:
        segments = len(items)
        print(f"supply_current: FAIL {len(over)} of {segments} segments and vias over their limit, "
              f"{len(judge.failures)} other failures, report {report_path}")
        for group in (failures[:len(over)], failures[len(over):]):
            for failure in group[:args.show]:
                print(f"  {failure}")
            if len(group) > args.show:
                print(f"  and {len(group) - args.show} more like it in {report_path}")
        return 1
    worst = items.loc[items["ratio"].idxmax()]
    print(f"supply_current: PASS {len(items)} segments and vias of {len(args.currents)} files judged, "
          f"worst ratio {worst.ratio:.4f} ({worst.source} {worst.net} {worst.layer} {worst.kind} {place(worst)}), "
          f"report {report_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"supply_current: FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
