# ============================================================================
# picture.py : layout picture of a placed or routed stage
# ============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, boxes, output = sys.argv[1], sys.argv[2], sys.argv[3]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
flow = os.path.dirname(os.path.abspath(__file__))

# Views
lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{flow}/bondpad.lef",
]
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
# The build folder also holds the chip's own abstract, which the reader would otherwise take in beside the DEF
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 0/0"
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
top.flatten(-1, True)

# Instances as filled boxes, one layer a kind
kinds = {"cell": 0xe06060, "macro": 0x3060d0, "pad": 0x40a040}
kind_layers = {kind: layout.layer(900 + number, 0, kind) for number, kind in enumerate(kinds)}
for line in open(boxes):
    kind, *corners = line.split()
    top.shapes(kind_layers[kind]).insert(db.DBox(*(float(value) for value in corners)))

# Drawing: outlines of cells, macros and pads, the grid and the top signal layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colors = {"OUTLINE": 0x404040, "TopMetal2": 0xd08020, "TopMetal1": 0x8040c0, "Metal5": 0x20a0a0,
          "Metal4": 0x60c060, "Metal3": 0xc06060, "Metal2": 0x6080c0}
view.clear_layers()
for kind, index in kind_layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = kinds[kind]
    node.frame_color = kinds[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0].split(" ")[0]
    if base not in colors:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colors[base]
    node.frame_color = colors[base]
    node.dither_pattern = 1 if base == "OUTLINE" else 5
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(output, 1200, 760)
