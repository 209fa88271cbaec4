# ============================================================================
# fill.py : Activ, GatPoly and metal fill beside the kit's
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--top", default="dumai_mpe")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None or top.parent_cells():
    sys.exit(f"fill: {args.input} has no top cell {args.top}")


def um(value):
    return round(value / layout.dbu)


# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------
# Fill stays 5 um inside the seal ring, whose rings want 4.9 um to any Activ (Seal.b)
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = db.Region()
for polygon in seal.each():
    for hole in range(polygon.holes()):
        inside.insert(db.Polygon([point for point in polygon.each_point_hole(hole)]))
if inside.is_empty():
    sys.exit("fill: no seal ring in the layout")
inside = inside.sized(-um(5.0))

# Every cell with devices keeps its own front end. The margin covers wells that overhang the cell outline
# and the 1.1 um that fill keeps from GatPoly, contacts and diffusion (AFil.c, AFil.d, GFil.d, GFil.e).
# Bond pads, vias and metal fill have no front end, so fill may run under them.
front_end = [layout.find_layer(number, 0) for number in (1, 5, 6, 7, 14, 31)]
front_end = [layer for layer in front_end if layer is not None]
seal_layer = layout.layer(39, 0)
devices = {}
outlines = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in devices:
        drawn = any(not cell.bbox(layer).empty() for layer in front_end)
        devices[cell.cell_index()] = drawn and cell.bbox(seal_layer).empty()
    if devices[cell.cell_index()]:
        outlines.insert(instance.bbox())
area = inside - outlines.merged().sized(um(1.5))

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------
# The kit's patterns: 3.4 um Activ squares on a 5 um pitch with alternate columns raised by 2.5 um,
# and 5 x 1.4 um GatPoly bars on a 10 x 2.5 um pitch with alternate rows moved by 5 um. Both sit in
# 5 x 3.4 um footprints on one origin, so each bar crosses a square with 0.8 um to spare at both ends (GFil.j).
activ = layout.create_cell("mpe_activ_fill")
activ.shapes(layout.layer(1, 22)).insert(db.Box(um(0.8), 0, um(4.2), um(3.4)))
poly = layout.create_cell("mpe_poly_fill")
poly.shapes(layout.layer(5, 22)).insert(db.Box(0, um(1.0), um(5.0), um(2.4)))

footprint = db.Box(0, 0, um(5.0), um(3.4))
origin = top.bbox().p1
top.fill_region(area, activ.cell_index(), footprint, db.Vector(um(5.0), um(2.5)), db.Vector(0, um(5.0)), origin)
top.fill_region(area, poly.cell_index(), footprint, db.Vector(um(10.0), 0), db.Vector(um(5.0), um(2.5)), origin)

# ----------------------------------------------------------------------------
# Metal1 to Metal5 between wires
# ----------------------------------------------------------------------------
# The kit's metal fill lies on one grid for the whole die and rarely fits between the rails of fill
# cells or between routed wires, which leaves the core below the 35 % global and 25 % window densities.
# Bars of 2 x 1 um along each layer's direction, placed for each free area on its own, and then 1 um
# squares in what the bars leave, close that gap. Each shape sits 0.215 um inside its footprint, and the
# footprints keep 0.21 um from all metal, so fill keeps 0.425 um from metal (MxFil.c) and from other fill
# (MxFil.b) even where two free areas meet at a corner. The 5 nm over the rules' 0.42 um covers the snap
# to the manufacturing grid, which each free area's own alignment leaves.
# The SRAMs keep their inside on Metal1 to Metal4 as the kit drew it.
memory_layer = layout.layer(25, 0)
memories = db.Region()
for instance in top.each_inst():
    if not instance.cell.bbox(memory_layer).empty():
        memories.insert(instance.bbox())

# Only 50 um tiles below 45 % get this fill, so that no layer passes its 60 % global limit (Mx.k).
# Cutting the free space at the tile edges also keeps each fill run short. The keep-out is sized
# tile by tile, because sizing the whole die's metal at once takes minutes for each layer, and the
# 0.5 um tile border brings in every wire within reach of the 0.21 um keep-out.
threads = int(os.environ.get("FLOW_THREADS", 8))


def free_space(number):
    blocked = memories.sized(um(0.5)) if number != 67 else db.Region()
    free = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(50.0, 50.0)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(0.5, 0.5)
    processor.input("drawn", top.begin_shapes_rec(layout.layer(number, 0)))
    processor.input("fill", top.begin_shapes_rec(layout.layer(number, 22)))
    processor.input("inside", inside)
    processor.input("blocked", blocked)
    processor.output("free", free)
    processor.var("keep", um(0.21))
    processor.var("edge", um(0.005))
    processor.queue("var box = _tile.bbox; var metal = drawn + fill; "
                    "metal.area(box) < 0.45 * box.area && "
                    "_output(free, (inside & box.enlarged(-edge, -edge)) - metal.sized(keep) - blocked)")
    processor.execute("metal fill area")
    return free


grid = um(0.005)
metal_fills = []
for name, number, horizontal in (("metal1", 8, True), ("metal2", 10, False), ("metal3", 30, True),
                                 ("metal4", 50, False), ("metal5", 67, True)):
    free = free_space(number)

    bar = layout.create_cell(f"mpe_{name}_fill")
    length, width = (um(2.0), um(1.0)) if horizontal else (um(1.0), um(2.0))
    bar.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, length, width))
    square = layout.create_cell(f"mpe_{name}_fill_square")
    square.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, um(1.0), um(1.0)))
    footprint = bar.bbox().enlarged(um(0.215), um(0.215))
    left = db.Region()
    top.fill_region(free, bar.cell_index(), footprint, db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                    None, left, db.Vector(0, 0))
    footprint = square.bbox().enlarged(um(0.215), um(0.215))
    top.fill_region(left, square.cell_index(), footprint, db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()), None)
    metal_fills += [bar, square]

    for instance in top.each_inst():
        if instance.cell_index in (bar.cell_index(), square.cell_index()):
            shift = instance.trans.disp
            snapped = db.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
            instance.transform(db.Trans(snapped - shift))

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
counts = {cell.name: 0 for cell in [activ, poly] + metal_fills}
for instance in top.each_inst():
    if instance.cell.name in counts:
        counts[instance.cell.name] += instance.cell_inst.size()
die = top.bbox().area()
print(f"fill: Activ and GatPoly area {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of {die * layout.dbu ** 2 / 1e6:.3f}")
for name, count in counts.items():
    print(f"fill: {name:25s} {count:9d}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(args.output, save)
