# Final GDS: the routed DEF with the layouts of cells, pads, SRAMs and bond
# pads, the kit's seal ring, and density fill in tiles

import os
import subprocess
import sys
import time

import pya

kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_masters = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
fill_workers = 4
start = time.time()


def note(text):
    print(f"gds: {text} ({time.time() - start:.0f} s)", flush=True)


# Fill
# The kit's density rules ask each metal for 35% of the chip and 25% of any
# 800 um window, the top metals for 25% and Activ for 35%. Fill goes inside
# the seal ring on lattices that are fixed to the die. Each tile keeps its
# fill half a spacing inside its edges, so that shapes from neighbouring
# tiles keep their distance. A second pass with smaller shapes takes the
# narrow gaps between wires, and a third with squares of 1 um the rest.
# Metal fill keeps 0.45 um from drawn metal, just over MFil.c. Shapes are
# long along the layer's routing direction. The top metals' shapes are 5 um
# wide at most, so that none of them counts as wide for TM2.bR.
#
# Metal1 to Metal4 stay off the SRAMs, whose own layout fills those layers,
# and no layer is filled inside a pad cell or bond pad. Activ stays off every
# cell, because fill may not put a device layer over one, and keeps clear of
# GatPoly, Cont, NWell and nBuLay.
#
# name: layers to keep clear of, fill layer, no-fill layer, space to those
# layers, what is kept clear, and for each pass the width, height and space
# of the shapes
horizontal = [(5.0, 2.0, 1.2), (2.0, 1.0, 0.8), (1.0, 1.0, 0.6)]
vertical = [(2.0, 5.0, 1.2), (1.0, 2.0, 0.8), (1.0, 1.0, 0.6)]
fills = {
    "Metal1": ([(8, 0), (8, 2)], (8, 22), (8, 23), 0.45, "srams pads", horizontal),
    "Metal2": ([(10, 0), (10, 2)], (10, 22), (10, 23), 0.45, "srams pads", vertical),
    "Metal3": ([(30, 0), (30, 2)], (30, 22), (30, 23), 0.45, "srams pads", horizontal),
    "Metal4": ([(50, 0), (50, 2)], (50, 22), (50, 23), 0.45, "srams pads", vertical),
    "Metal5": ([(67, 0), (67, 2)], (67, 22), (67, 23), 0.45, "pads", horizontal),
    "TopMetal1": ([(126, 0), (126, 2)], (126, 22), (126, 23), 3.2, "pads", [(5.0, 9.0, 3.2)]),
    "TopMetal2": ([(134, 0), (134, 2)], (134, 22), (134, 23), 3.2, "pads", [(9.0, 5.0, 3.2)]),
    "Activ": ([(1, 0), (5, 0), (6, 0), (31, 0), (32, 0)], (1, 22), (1, 23), 1.5, "cells", [(3.4, 3.4, 1.6)]),
}
no_metal_fill = [(160, 0), (26, 0)]
seal_margin = 40.0
tile_um = 200.0


def fill_layer(layout, top, name):
    """Fills one layer into a cell of its own and returns it with the area per tile."""
    blocking, filler, nofill, clearance, kept_kind, passes = fills[name]
    dbu = layout.dbu
    die = top.bbox()

    kept = pya.Region()
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if kept_kind == "cells" and not cell_name.startswith("fill_") and cell_name != seal_name:
            kept.insert(instance.bbox())
        elif cell_name.startswith("sg13g2_IOPad") or cell_name.startswith("bondpad"):
            kept.insert(instance.bbox())
        elif "srams" in kept_kind and cell_name.startswith("RM_IHPSG13_"):
            kept.insert(instance.bbox())
    kept.merge()
    inset = round(seal_margin / dbu)
    allowed = pya.Region(die.enlarged(-inset, -inset)) - kept

    fill_cell = layout.create_cell(f"fill_{name}")
    patterns = []
    for index, (width, height, space) in enumerate(passes):
        shape = pya.Box(0, 0, round(width / dbu), round(height / dbu))
        pattern = layout.create_cell(f"fill_{name}_{index}")
        pattern.shapes(layout.layer(*filler)).insert(shape)
        patterns.append((pattern, shape, pya.Vector(round((width + space) / dbu), 0),
                         pya.Vector(0, round((height + space) / dbu)), round(space / dbu)))

    layers = [layout.layer(*pair) for pair in blocking + [nofill] + no_metal_fill]
    own_layers = [layout.layer(*pair) for pair in blocking if pair[0] == filler[0]]
    origin = pya.Point(die.left, die.bottom)
    margin = round(3 * clearance / dbu) + 1
    tile = round(tile_um / dbu)
    area = {}
    for column, x in enumerate(range(die.left, die.right, tile)):
        for row, y in enumerate(range(die.bottom, die.top, tile)):
            window = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            taken = pya.Region()
            for index in layers:
                taken.insert(top.begin_shapes_rec_touching(index, window.enlarged(margin, margin)))
            taken.merge()
            own = pya.Region()
            for index in own_layers:
                own.insert(top.begin_shapes_rec_touching(index, window))
            own.merge()
            area[column, row] = [(own & pya.Region(window)).area(), window.area()]
            free = allowed & pya.Region(window)
            if not free.is_empty():
                free -= taken.sized(round(clearance / dbu))
            for pattern, shape, row_step, column_step, space in patterns:
                edge = 5 * (space // 10 + 1)
                free &= pya.Region(window.enlarged(-edge, -edge))
                if free.is_empty():
                    break
                remaining = pya.Region()
                fill_cell.fill_region(free, pattern.cell_index(), shape, row_step, column_step, origin,
                                      remaining, pya.Vector(space, space), None, pya.Box())
                free = remaining

    # Each array of fill shapes lies in one tile.
    shape_area = {pattern.cell_index(): shape.area() for pattern, shape, _, _, _ in patterns}
    for instance in fill_cell.each_inst():
        box = instance.bbox()
        key = ((box.left - die.left) // tile, (box.bottom - die.bottom) // tile)
        area[key][0] += instance.size() * shape_area[instance.cell_index]
    return fill_cell, area


def density_summary(name, area):
    """The layer's share of the chip and of its emptiest window of four by four tiles."""
    covered = sum(value[0] for value in area.values())
    whole = sum(value[1] for value in area.values())
    columns = 1 + max(key[0] for key in area)
    rows = 1 + max(key[1] for key in area)
    emptiest = (100.0, 0, 0)
    for column in range(0, max(1, columns - 3), 2):
        for row in range(0, max(1, rows - 3), 2):
            keys = [(column + i, row + j) for i in range(4) for j in range(4) if (column + i, row + j) in area]
            share = 100.0 * sum(area[key][0] for key in keys) / sum(area[key][1] for key in keys)
            emptiest = min(emptiest, (share, column * tile_um, row * tile_um))
    return (f"{name} {100.0 * covered / whole:.1f}% of the chip, emptiest 800 um window "
            f"{emptiest[0]:.1f}% at ({emptiest[1]:.0f}, {emptiest[2]:.0f})")


# GatPoly fill
# The kit asks GatPoly for 15% of the chip. The decap cells gave that in the
# outline fixed at RTL freeze, but the compact outline has about half the
# filler room, and its GatPoly came to 13.2% (run 052). With GATPOLY_FILL a
# strip of GatPoly:filler 2.4 um wide crosses each Activ:filler square and
# ends 0.2 um past two of its edges (GFil.j asks 0.18 um), and a strip nearer
# than 1.1 um to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, TRANS,
# NWell or nBuLay of the design is left out (GFil.d, GFil.e, GFil.f).
gatpoly_blocking = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (26, 0), (31, 0), (32, 0)]


def gatpoly_fill(layout, top, activ_cell):
    dbu = layout.dbu
    die = top.bbox()
    fill_cell = layout.create_cell("fill_GatPoly")
    square_layer = layout.layer(1, 22)
    strip_layer = layout.layer(5, 22)
    layers = [layout.layer(*pair) for pair in gatpoly_blocking]
    clearance = round(1.1 / dbu)
    tile = round(tile_um / dbu)
    area = {}
    for column, x in enumerate(range(die.left, die.right, tile)):
        for row, y in enumerate(range(die.bottom, die.top, tile)):
            window = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            squares = pya.Region()
            for shape in activ_cell.begin_shapes_rec_overlapping(square_layer, window):
                box = shape.shape().bbox().transformed(shape.trans())
                if window.contains(box.center()):
                    squares.insert(box)
            strips = squares.sized(round(0.2 / dbu), round(-0.5 / dbu), 2)
            taken = pya.Region()
            for index in layers:
                taken.insert(top.begin_shapes_rec_touching(index, window.enlarged(2 * clearance, 2 * clearance)))
            own = pya.Region()
            own.insert(top.begin_shapes_rec_touching(layout.layer(5, 0), window))
            if not strips.is_empty() and not taken.is_empty():
                strips = strips.not_interacting(taken.sized(clearance))
            fill_cell.shapes(strip_layer).insert(strips)
            area[column, row] = [(own.merged() & pya.Region(window)).area() + strips.area(), window.area()]
    return fill_cell, area


# Fill worker
# A worker reads the merged layout without fill, fills its layers and writes
# only their fill cells.
if "fill_layers" in globals():
    layout = pya.Layout()
    layout.read(base_file)
    top = layout.top_cell()
    seal_name = seal_cell
    written = []
    for name in fill_layers.split(","):
        cell, area = fill_layer(layout, top, name)
        print(f"density: {density_summary(name, area)}", flush=True)
        written.append(cell.cell_index())
        if name == "Activ" and os.environ.get("GATPOLY_FILL", "") not in ("", "0"):
            cell, area = gatpoly_fill(layout, top, cell)
            print(f"density: {density_summary('GatPoly', area)}", flush=True)
            written.append(cell.cell_index())
    options = pya.SaveLayoutOptions()
    options.clear_cells()
    for index in written:
        options.add_cell(index)
    layout.write(out_file, options)
    sys.exit(0)

# Layouts of the cells
# The LEF paths are absolute, because the reader would look for relative
# ones beside the DEF and drop the vias of the routing without an error.
lef_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_dir, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]
gds_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform_dir, "gds", "bondpad_70x70.gds"),
] + [os.path.join(kit_dir, "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
note(f"read {def_file}, top cell {top.name}")

# Every master placed in the design must have come with a layout.
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and cell.child_cells() == 0:
        missing.add(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Seal ring
seal = pya.Layout()
seal.read(seal_file)
ring = layout.create_cell(seal.top_cell().name)
ring.copy_tree(seal.top_cell())
top.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))
note("seal ring placed")

# Fill in parallel
# The workers split the layers between them and each writes a file of fill
# cells, which are then placed in the top cell at the origin.
base_file = gds_file + ".base.gds"
layout.write(base_file)
names = list(fills)
jobs = []
for worker in range(fill_workers):
    part = names[worker::fill_workers]
    out_file = f"{gds_file}.fill{worker}.gds"
    command = ["klayout", "-zz", "-r", os.path.abspath(__file__),
               "-rd", f"fill_layers={','.join(part)}", "-rd", f"base_file={base_file}",
               "-rd", f"out_file={out_file}", "-rd", f"seal_cell={ring.name}"]
    jobs.append((out_file, subprocess.Popen(command, stdout=subprocess.PIPE, text=True)))
for out_file, job in jobs:
    output, _ = job.communicate()
    for line in output.splitlines():
        if line.startswith("density:"):
            print(line, flush=True)
    if job.returncode != 0:
        sys.exit(f"gds: a fill worker failed with {job.returncode}")
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(out_file)
    for cell in layout.each_cell():
        if cell.cell_index() not in before and cell.name.startswith("fill_") and cell.parent_cells() == 0:
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    os.remove(out_file)
os.remove(base_file)
note("fill placed")

layout.write(gds_file)
note(f"wrote {gds_file}")
