# ============================================================================
# stream.py : final DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("bondpad_gds")
parser.add_argument("output")
parser.add_argument("--top", default="dumai_mpe")
parser.add_argument("--bondpad-cell", default="mpe_bondpad")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_cell = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Views, as in setup.tcl
# ----------------------------------------------------------------------------
lef_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    f"{kit}/libs.ref/sg13g2_sram/lef/{sram_cell}.lef",
    f"{root}/flow/bondpad.lef",
]
gds_files = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    f"{kit}/libs.ref/sg13g2_sram/gds/{sram_cell}.gds",
]

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Every LEF and the layer map are named by absolute path. The kit's .lyt resolves them from the DEF's
# folder, and a DEF read from any other folder then loses its vias with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_fills = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} holds no design {args.top}")

# The DEF reader draws each master from its LEF; the kit's layouts replace those abstracts
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in via_cells:
        cell.clear()

for gds in gds_files:
    layout.read(gds)

# ----------------------------------------------------------------------------
# Bond pad
# ----------------------------------------------------------------------------
# The kit's generator centres the pad on its origin, and the LEF puts the origin at the lower left corner.
# The I/O cells carry the pad's metal only 3 um past their edge, short of the 7 um exit length (Pad.fR),
# so the pad is drawn 4 um out towards the die edge and a strip of its own metal stack bridges the gap.
# The LEF's top edge faces the I/O cell in every orientation that the floorplan uses.
pads = db.Layout()
pads.read(args.bondpad_gds)
if pads.top_cell().name == args.bondpad_cell:
    sys.exit(f"stream: {args.bondpad_gds} must not name its cell {args.bondpad_cell}")
layout.read(args.bondpad_gds)
generated = layout.cell(pads.top_cell().name)
bondpad = layout.cell(args.bondpad_cell)
corner = generated.bbox().p1
exit_strip = round(4.0 / layout.dbu)
bondpad.insert(db.CellInstArray(generated.cell_index(), db.Trans(db.Vector(-corner.x, -corner.y - exit_strip))))

size = generated.bbox()
strip = db.Box(0, size.height() - exit_strip, size.width(), size.height())
for number in (8, 10, 30, 50, 67, 126, 134):
    metal = layout.find_layer(number, 0)
    if metal is not None and not generated.bbox(metal).empty():
        bondpad.shapes(metal).insert(strip)

# ----------------------------------------------------------------------------
# Design tree only
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
design = result.create_cell(args.top)
design.copy_tree(top)

# Some of the SRAM's inner cells are empty in the kit too, so only the placed masters are judged
errors = []
masters = collections.Counter(instance.cell.name for instance in design.each_inst() if not instance.cell.name.startswith("VIA_"))
for name in sorted(masters):
    if result.cell(name).bbox().empty():
        errors.append(f"cell {name} has no layout")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# Each via that the DEF places must come out as an instance of a cell with a cut in it
text = open(args.def_file).read()
lef_vias = set()
for lef in lef_files:
    lef_vias |= set(re.findall(r"^\s*VIA\s+(\S+)", open(lef).read(), re.M | re.I))
def_vias = set(re.findall(r"^\s*-\s+(\S+)", text.partition("\nVIAS ")[2].partition("\nEND VIAS")[0], re.M))
known = lef_vias | def_vias

wanted = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    body = text.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
    for match in re.finditer(r"\)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body):
        if match[1] in known:
            wanted[match[1]] += int(match[2] or 1) * int(match[3] or 1)

found = collections.Counter()
for instance in design.each_inst():
    if instance.cell.name.startswith("VIA_"):
        found[instance.cell.name[4:]] += instance.cell_inst.size()

cut_layers = [result.layer(number, 0) for number in (6, 19, 29, 49, 66, 125, 133)]
for via, count in sorted(wanted.items()):
    cell = result.cell(f"VIA_{via}")
    if cell is None or all(cell.bbox(layer).empty() for layer in cut_layers):
        errors.append(f"via {via} has no cut in the GDS")
    if found[via] != count:
        errors.append(f"via {via}: {count} in the DEF, {found[via]} in the GDS")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
print(f"stream: {sum(masters.values())} instances of {len(masters)} cells, {sum(found.values())} vias of {len(found)} kinds, "
      f"{result.cells()} cells in the tree")
for message in errors:
    print(f"stream: error: {message}")
if errors:
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
result.write(args.output, save)
