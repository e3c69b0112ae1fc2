# Layout picture from the GDS

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
# Optional: the hand-off spare list, whose groups are marked
spares_csv = sys.argv[4] if len(sys.argv) > 4 else None

# Read the layout
print(f"picture: reading {gds}")
source = db.Layout()
source.read(gds)
top = source.top_cell()
die = top.bbox()
boundary = source.layer(189, 4)
pixel = die.width() / (width - 20)

# Sort the placed cells by kind
macros, fillers, logic = [], [], []
for index in top.each_child_cell():
    cell = source.cell(index)
    if cell.bbox_per_layer(boundary).empty():
        continue
    if cell.dbbox().height() > 20:
        macros.append(index)
    elif re.match(r"sg13g2_(fill|decap)", cell.name):
        fillers.append(index)
    else:
        logic.append(index)
print(f"picture: {len(macros)} macro, {len(logic)} logic and {len(fillers)} filler cell types")


def outlines(cells, window=None):
    if window is None:
        shapes = top.begin_shapes_rec(boundary)
    else:
        shapes = top.begin_shapes_rec_overlapping(boundary, window.to_dtype(source.dbu))
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells(cells)
    return shapes


def side(box):
    gaps = {"south": box.bottom - die.bottom, "north": die.top - box.top,
            "west": box.left - die.left, "east": die.right - box.right}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 100 else None


# Collect the signal pins on the die edges
pins = []
for number in (8, 10, 30, 50, 67):
    layer = source.find_layer(number, 2)
    if layer is None:
        continue
    for shape in top.shapes(layer).each():
        if side(shape.bbox()):
            pins.append((shape.bbox(), shape.property(1) or ""))
south = [(box, name) for box, name in pins if side(box) == "south"]
print(f"picture: {len(pins)} signal pins, {len(south)} on the south edge")

# Start the picture layout
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
names = ["die", "fillers", "logic", "macros", "wires", "detail", "spares", "used", "pins", "frames", "labels"]
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(names)}


def label(string, point, size, halign=db.Text.HAlignCenter, valign=db.Text.VAlignCenter):
    text = db.Text(string, db.Trans(point))
    text.font = 2
    text.size = int(size * pixel)
    text.halign, text.valign = halign, valign
    canvas.shapes(layers["labels"]).insert(text)


# Draw the die, the cells and the SRAMs
canvas.shapes(layers["die"]).insert(die)
canvas.shapes(layers["logic"]).insert(db.Region(outlines(logic)))
canvas.shapes(layers["fillers"]).insert(db.Region(outlines(fillers)))
canvas.shapes(layers["macros"]).insert(db.Region(outlines(macros)))

for instance in top.each_inst():
    if instance.cell_index in macros:
        box = instance.bbox()
        words = re.search(r"\d+x\d+", instance.cell.name)
        name = f"SRAM {words.group(0)}" if words else instance.cell.name
        size = min(14, 0.5 * box.height() / pixel, 0.8 * box.width() / pixel / len(name))
        label(name, box.center(), size)

# Mark each spare group at the centre of its cells with a 5-pixel square, and
# a group that a patch uses with a larger one
if spares_csv:
    import csv
    from collections import defaultdict
    groups = defaultdict(list)
    with open(spares_csv) as handle:
        for row in csv.DictReader(handle):
            group = re.match(r"(spare_[a-z]+_\d+|spare_r\d+_c\d+)_", row["instance"]).group(1)
            groups[group].append((float(row["x_um"]), float(row["y_um"]), row["state"]))
    for members in groups.values():
        x = sum(m[0] for m in members) / len(members) / source.dbu
        y = sum(m[1] for m in members) / len(members) / source.dbu
        used = any(m[2] == "used" for m in members)
        half = int((4.5 if used else 2.5) * pixel)
        canvas.shapes(layers["used" if used else "spares"]).insert(
            db.Box(int(x) - half, int(y) - half, int(x) + half, int(y) + half))
    print(f"picture: {len(groups)} spare groups marked")

# Stretch every pin inwards to 6 pixels, since a 1 um pin is far below one pixel
depth = int(6 * pixel)
for box, name in pins:
    edge = side(box)
    if edge == "south":
        marker = db.Box(box.left, die.bottom, box.right, die.bottom + depth)
    elif edge == "north":
        marker = db.Box(box.left, die.top - depth, box.right, die.top)
    elif edge == "west":
        marker = db.Box(die.left, box.bottom, die.left + depth, box.top)
    else:
        marker = db.Box(die.right - depth, box.bottom, die.right, box.top)
    if edge in ("south", "north"):
        marker = marker.enlarged(int(pixel / 3), 0)
    else:
        marker = marker.enlarged(0, int(pixel / 3))
    canvas.shapes(layers["pins"]).insert(marker)

# Name the pin groups of the south edge
groups = [("samples", r"smp_"), ("clock, scan", r"(clk|rst_n|test_mode|scan_)"),
          ("stream", r"m_axis_"), ("AXI4-Lite", r"s?_?axil_")]
ends = [die.left - die.width(), die.left - die.width()]
for group, pattern in groups:
    xs = [box.center().x for box, name in south if re.match(pattern, name)]
    if not xs:
        continue
    middle = (min(xs) + max(xs)) // 2
    half = int(0.45 * 12 * len(group) * pixel)

    # Drop a label to a second line when it would run into its neighbour
    row = 0 if middle - half > ends[0] + 5 * pixel else 1
    ends[row] = middle + half
    label(group, db.Point(middle, die.bottom - int((5 + 16 * row) * pixel)), 12,
          valign=db.Text.VAlignTop)

# Copy the south-east corner below the die at five times the scale
if south:
    scale = 5
    corner = max(box.right for box, name in south)
    window = db.Box(corner - int(250 / source.dbu), die.bottom, die.right, die.bottom + int(80 / source.dbu))
    inset_top = die.bottom - int(60 * pixel)
    move = db.ICplxTrans(scale, 0, False, die.right - scale * window.right, inset_top - scale * window.top)
    inset = window.transformed(move)
    clip = db.Region(window)

    canvas.shapes(layers["die"]).insert(inset)
    canvas.shapes(layers["frames"]).insert(window)
    canvas.shapes(layers["frames"]).insert(inset)
    canvas.shapes(layers["fillers"]).insert((db.Region(outlines(fillers, window)) & clip).transformed(move))

    # Keep the logic cells apart, as a region would merge neighbours into one shape
    shapes = outlines(logic, window)
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans()) & window
        canvas.shapes(layers["detail"]).insert(box.transformed(move))
        shapes.next()

    # Take the signal routes of Metal2 and Metal3 only, since the grid's via stacks also use them
    wires = db.Region()
    for number in (10, 30):
        layer = source.find_layer(number, 0)
        if layer is None:
            continue
        for shape in top.shapes(layer).each_overlapping(window):
            if shape.property(1) not in ("VDD", "VSS"):
                wires.insert(shape.polygon)
    canvas.shapes(layers["wires"]).insert((wires & clip).transformed(move))
    for box, name in south:
        if window.contains(box.center()):
            marker = db.Box(box.left, die.bottom, box.right, die.bottom + int(2.5 * pixel))
            canvas.shapes(layers["pins"]).insert(marker.transformed(move))
    label(f"south-east corner, {scale}x", db.Point(inset.left, inset.top + int(3 * pixel)), 12,
          db.Text.HAlignLeft, db.Text.VAlignBottom)

# Set up the view, lowest layer first
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#202020")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

styles = [
    ("die", 0xf4f4f4, 0x404040, 0),
    ("fillers", 0xe4ecd6, None, 0),
    ("wires", 0x9c88d0, None, 0),
    ("logic", 0x9fca8c, None, 0),
    ("detail", 0x9fca8c, 0x4f7f40, 0),
    ("macros", 0x6a8cc0, 0x2f4f80, 0),
    ("spares", 0xe08a1e, 0x804000, 0),
    ("used", 0xd02020, 0x600000, 0),
    ("pins", 0xd02020, None, 0),
    ("frames", 0x404040, 0x404040, 1),
    ("labels", 0x202020, None, 0),
]
for name, fill, frame, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{names.index(name) + 1}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame if frame is not None else fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Save the picture
area = canvas.bbox().enlarged(int(10 * pixel), int(10 * pixel))
height = int(width * area.height() / area.width())
view.zoom_box(area.to_dtype(picture.dbu))
view.save_image(png, width, height)
print(f"picture: wrote {png}, {width} x {height}")
