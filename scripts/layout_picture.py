# Layout picture from the GDS

import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# Load the layout
print(f"picture: reading {gds}")
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# Keep the metal layers and the cell outlines
names = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
colors = {8: 0x3050ff, 10: 0xff3030, 30: 0x30c030, 50: 0xd0a000, 67: 0xb040ff, 126: 0x40e0e0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    visible = layer in names and properties.source_datatype == 0
    properties.visible = visible
    if visible:
        properties.fill_color = colors[layer]
        properties.frame_color = colors[layer]
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save the picture
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: wrote {png}, {width} x {height}")
