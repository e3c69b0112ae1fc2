# Layout stream-out
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")
masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Read the routed DEF with the platform's layer map and LEF views
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in
                                   ["sg13g2_tech.lef", "sg13g2_stdcell.lef"] + [m + ".lef" for m in masters]]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()
print(f"stream_gds: read {top.name}")

# Replace the LEF abstracts by the cells' own layouts
gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [os.path.join(sram_gds, m + ".gds") for m in masters]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
    print(f"stream_gds: merged {os.path.basename(path)}")

# Keep only the design and what it instantiates
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(os.environ["GDS_OUT"])
print(f"stream_gds: wrote {os.environ['GDS_OUT']}")
