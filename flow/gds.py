import argparse
import array
import math
import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--work", default="build/gds")
parser.add_argument("--design", default="ddic")
arguments = parser.parse_args()
start = time.time()


def log(message):
    print(f"[gds {time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"[gds] ERROR: {message}", flush=True)
    sys.exit(1)


os.makedirs(arguments.work, exist_ok=True)

# KIT VIEWS
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_dir = os.path.join(kit_dir, "libs.ref/sg13g2_sram")
bank_master = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
line_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"

lef_files = [
    f"{platform_dir}/lef/sg13g2_tech.lef",
    f"{platform_dir}/lef/sg13g2_stdcell.lef",
    f"{platform_dir}/lef/sg13g2_io.lef",
    f"{platform_dir}/lef/bondpad_70x70.lef",
    f"{sram_dir}/lef/{bank_master}.lef",
    f"{sram_dir}/lef/{line_master}.lef",
]
gds_files = [
    f"{platform_dir}/gds/sg13g2_stdcell.gds",
    f"{platform_dir}/gds/sg13g2_io.gds",
    f"{platform_dir}/gds/bondpad_70x70.gds",
    f"{platform_dir}/gds/{bank_master}.gds",
    f"{sram_dir}/gds/{line_master}.gds",
]
seal_script = f"{kit_dir}/libs.tech/klayout/tech/scripts/sealring.py"

# The SRAMs' bit-cell kit holds cells with no layout of their own, as the platform allows.
allow_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

for path in lef_files + gds_files + [seal_script, arguments.def_file]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# DEF TO LAYOUT
# The platform's layer map and reader settings, with every LEF named by its full path: the .lyt
# looks for its LEFs beside the DEF and would drop the vias with only a warning.
technology = db.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.map_file = f"{platform_dir}/sg13g2.map"

source = db.Layout()
source.read(arguments.def_file, options)
source_top = source.cell(arguments.design)
if source_top is None:
    fail(f"DEF has no design {arguments.design}")
log(f"read {arguments.def_file}")

# ROW GRID
# Metal1 fill is centred in the rows, whose grid comes from the DEF's ROW statements.
row_units = 1000
row_lines = set()
with open(arguments.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            row_units = int(line.split()[3])
        elif line.startswith("ROW "):
            row_lines.add(int(line.split()[4]))
        elif line.startswith("COMPONENTS"):
            break
if len(row_lines) < 2:
    fail("DEF has no rows")
row_lines = sorted(row_lines)
row_bottom = row_lines[0] / row_units
row_height = min(upper - lower for lower, upper in zip(row_lines, row_lines[1:])) / row_units

# CELL VIEWS
# The DEF reader leaves each LEF master as a ghost cell for a layout to fill, and makes a plain
# empty cell, with only a warning, for a master that no LEF defines. The kit's GDS then fills the
# ghosts by name, so that a cell still empty afterwards has no layout.
errors = 0
masters = 0
for cell in source.each_cell():
    if cell.cell_index() == source_top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if not cell.is_ghost_cell():
        print(f"[gds] ERROR: master {cell.name} is not in any LEF")
        errors += 1
    cell.clear()
    masters += 1
if errors:
    fail(f"{errors} masters not in any LEF")
for path in gds_files:
    source.read(path)

layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell(arguments.design)
top.copy_tree(source_top)
source = None

for cell in layout.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            continue
        print(f"[gds] ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"[gds] ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout")
log(f"{masters} masters resolved, {top.child_instances()} instances")


def layer(number, datatype):
    return layout.layer(number, datatype)


# SEAL RING
# The kit's generator draws the ring with its EdgeSeal boundary on the die outline, in the 70 um
# between the die edge and the bond pads. Its shapes are flattened into the top cell.
die_shapes = db.Region(top.shapes(layer(189, 4)))
if die_shapes.count() != 1:
    fail("DEF die area not found")
die = die_shapes.bbox()
seal_file = os.path.join(arguments.work, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=f"{kit_dir}/libs.tech/klayout")
with open(os.path.join(arguments.work, "sealring.log"), "w") as seal_log:
    status = subprocess.run(
        ["klayout", "-n", "sg13g2", "-zz", "-r", seal_script,
         "-rd", f"width={die.width() * layout.dbu}", "-rd", f"height={die.height() * layout.dbu}",
         "-rd", f"offset_x={die.left * layout.dbu}", "-rd", f"offset_y={die.bottom * layout.dbu}",
         "-rd", f"output={seal_file}"],
        env=environment, stdout=seal_log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(seal_file):
    fail(f"seal ring generator failed, see {arguments.work}/sealring.log")

seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
seal_edge = None
for index in seal.layer_indexes():
    info = seal.get_info(index)
    target = layer(info.layer, info.datatype)
    top.shapes(target).insert(seal_top.shapes(index))
    if (info.layer, info.datatype) == (39, 0):
        seal_edge = db.Region(seal_top.shapes(index))
if seal_edge is None or seal_edge.is_empty():
    fail("seal ring has no EdgeSeal")
log(f"seal ring on {die.to_dtype(layout.dbu)}")

# FILL RULES
# Shapes and spaces follow the kit's filler rules (SG13G2 Layout Rules, sections 5.6, 5.9, 5.18,
# 5.23 and 5.26). Each Activ square carries a GatPoly bar that overhangs it by 0.2 um (GFil.j),
# as in the kit's own fill. The squares are packed close, because Activ has only the ring round
# the core, the channels beside the SRAMs and the band inside the seal ring in which to reach its
# global 35%. Metal bars run along the routing direction, and Metal1 bars sit in the middle of
# the rows, so that they fit between the rails over runs of filler cells. Over the routed core,
# pin access breaks Metal2 to Metal4 into short pieces: there the bars are placed to suit each
# free polygon rather than on one grid, with narrower bars after the first pass. On one grid,
# routed windows there reached only 12 to 25%. Areas marked nofill (datatype 23) or NoMetFiller
# (160/0) stay free.
# A pass is (shapes, pitch), each shape (layer, x1, y1, x2, y2) in um on datatype 22.
device_margin = 1.1  # AFil.c, AFil.d, GFil.d and GFil.e, from the extent of any cell
seal_margin = 5.0  # Seal.b
fill_specs = [
    {"name": "Activ", "layers": [(1, 0), (5, 0), (6, 0), (31, 0), (1, 23), (5, 23)],
     "space": device_margin,
     "blocked": ["pads", "srams", "cells"], "passes": [
         ([(1, 0.2, 0.0, 4.6, 5.0), (5, 0.0, 1.0, 4.8, 4.0)], (5.7, 5.5)),
         ([(1, 0.2, 0.0, 2.2, 2.4), (5, 0.0, 0.5, 2.4, 1.9)], (3.3, 3.0)),
         ([(1, 0.2, 0.0, 1.2, 1.2), (5, 0.0, 0.25, 1.4, 0.95)], (2.3, 1.8))]},
    {"name": "Metal1", "layers": [(8, 0), (8, 2), (8, 23), (160, 0)], "space": 0.5,
     "blocked": ["pads", "srams", "logic"], "rows": True, "passes": [
         ([(8, 0.0, 0.0, 5.0, 2.0)], (6.2, row_height)),
         ([(8, 0.0, 0.0, 2.0, 2.0)], (3.2, row_height))]},
    {"name": "Metal2", "layers": [(10, 0), (10, 2), (10, 23), (160, 0)], "space": 0.45,
     "blocked": ["pads", "srams"], "packed": True, "passes": [
         ([(10, 0.0, 0.0, 2.0, 5.0)], (3.2, 6.2)), ([(10, 0.0, 0.0, 1.0, 5.0)], (1.5, 5.6)),
         ([(10, 0.0, 0.0, 1.0, 2.0)], (1.5, 2.5)), ([(10, 0.0, 0.0, 1.0, 1.0)], (1.5, 1.5))]},
    {"name": "Metal3", "layers": [(30, 0), (30, 2), (30, 23), (160, 0)], "space": 0.45,
     "blocked": ["pads", "srams"], "packed": True, "passes": [
         ([(30, 0.0, 0.0, 5.0, 2.0)], (6.2, 3.2)), ([(30, 0.0, 0.0, 5.0, 1.0)], (5.6, 1.5)),
         ([(30, 0.0, 0.0, 2.0, 1.0)], (2.5, 1.5)), ([(30, 0.0, 0.0, 1.0, 1.0)], (1.5, 1.5))]},
    {"name": "Metal4", "layers": [(50, 0), (50, 2), (50, 23), (160, 0)], "space": 0.45,
     "blocked": ["pads", "srams"], "packed": True, "passes": [
         ([(50, 0.0, 0.0, 2.0, 5.0)], (3.2, 6.2)), ([(50, 0.0, 0.0, 1.0, 5.0)], (1.5, 5.6)),
         ([(50, 0.0, 0.0, 1.0, 2.0)], (1.5, 2.5)), ([(50, 0.0, 0.0, 1.0, 1.0)], (1.5, 1.5))]},
    {"name": "Metal5", "layers": [(67, 0), (67, 2), (67, 23), (160, 0)], "space": 0.45,
     "blocked": ["pads"], "packed": True, "passes": [
         ([(67, 0.0, 0.0, 5.0, 2.0)], (6.2, 3.2)), ([(67, 0.0, 0.0, 5.0, 1.0)], (5.6, 1.5)),
         ([(67, 0.0, 0.0, 2.0, 1.0)], (2.5, 1.5)), ([(67, 0.0, 0.0, 1.0, 1.0)], (1.5, 1.5))]},
    {"name": "TopMetal1", "layers": [(126, 0), (126, 2), (126, 23), (160, 0)], "space": 3.0,
     "blocked": ["pads"], "passes": [([(126, 0.0, 0.0, 5.0, 10.0)], (8.05, 13.05))]},
    {"name": "TopMetal2", "layers": [(134, 0), (134, 2), (134, 23), (160, 0)], "space": 3.0,
     "blocked": ["pads"], "passes": [([(134, 0.0, 0.0, 10.0, 5.0)], (13.05, 8.05))]},
]


def um(value):
    return int(round(value / layout.dbu))


# KEEP-OUTS
# Fill stays out of every pad cell and bond pad, and out of the SRAMs on the layers that they
# draw (Activ to Metal4). Metal5 and the top metals cross the SRAMs, as the grid and the buses
# do, and are filled there like anywhere else. Activ and GatPoly fill also keep off every
# standard cell, and Metal1 fill off every one but the filler cells, whose only metal is the
# rails. Each master's extent goes onto a scratch layer of its group, so that the tiles read the
# instances' extents as shapes.
groups = {name: layout.layer(db.LayerInfo(f"extent_{name}"))
          for name in ("pads", "srams", "cells", "logic")}
members = {name: [] for name in groups}
for cell in top.each_child_cell():
    master = layout.cell(cell)
    if master.name.startswith("VIA_"):
        continue
    if master.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")):
        names = ["pads"]
    elif master.name in (bank_master, line_master):
        names = ["srams"]
    elif master.name.startswith("sg13g2_fill_"):
        names = ["cells"]
    else:
        names = ["cells", "logic"]
    for name in names:
        master.shapes(groups[name]).insert(master.bbox())
        members[name].append(cell)
if not members["pads"] or not members["srams"]:
    fail("pad cells or SRAMs not found")

inside = seal_edge.holes().sized(-um(seal_margin))
if inside.is_empty():
    fail("seal ring has no inner region")


# FILL
# Each fill layer's die is cut into bands of tiles, which forked workers fill and hand back as
# boxes. The workers share the design's layout as it was at the fork, so that it is read, never
# copied. On a grid, tile edges run through the gaps of the first pass, so that no fill shape
# straddles two tiles. A packed pass places each polygon's fill on its own grid, and fill from
# two polygons that touch at a corner came closer than MFil.b allows: there each shape is given
# a footprint of half the space all round, and footprints, which never overlap, must keep half
# the space from drawn metal.
class TileFill(db.TileOutputReceiver):
    def __init__(self, target, passes, margin, origin):
        self.target = target
        self.passes = passes
        self.margin = margin
        self.origin = origin

    def put(self, ix, iy, tile, region, dbu, clip):
        for cell, footprint, row_step, column_step in self.passes:
            if region.is_empty():
                break
            remaining = db.Region()
            self.target.fill_region(region, cell.cell_index(), footprint, row_step, column_step,
                                    self.origin, remaining, self.margin, None)
            region = remaining


def tile_grid(spec):
    shapes, pitch = spec["passes"][0]
    footprint = db.Box()
    for _, x1, y1, x2, y2 in shapes:
        footprint += db.Box(um(x1), um(y1), um(x2), um(y2))
    step_x, step_y = um(pitch[0]), um(pitch[1])
    origin = db.Point(die.left, die.bottom)
    if spec.get("rows"):
        origin = db.Point(die.left, um(row_bottom) + (um(row_height) - footprint.height()) // 2)
    width = max(1, round(um(tile_target) / step_x)) * step_x
    height = max(1, round(um(tile_target) / step_y)) * step_y
    x = origin.x - (step_x - footprint.width()) // 2
    y = origin.y - (step_y - footprint.height()) // 2
    while x > die.left:
        x -= width
    while y > die.bottom:
        y -= height
    columns = math.ceil((die.right - x) / width)
    rows = math.ceil((die.top - y) / height)
    return origin, x, y, width, height, columns, rows


def fill_band(job):
    spec_index, first_row, row_count = job
    spec = fill_specs[spec_index]
    origin, x, y, width, height, columns, _ = tile_grid(spec)
    space = um(spec["space"])
    pad = (space + 1) // 2 if spec.get("packed") else 0
    fills = db.Layout()
    fills.dbu = layout.dbu
    passes = []
    for shapes, pitch in spec["passes"]:
        cell = fills.create_cell(f"pass{len(passes)}")
        footprint = db.Box()
        for number, x1, y1, x2, y2 in shapes:
            box = db.Box(um(x1), um(y1), um(x2), um(y2))
            cell.shapes(fills.layer(number, 22)).insert(box)
            footprint += box
        steps = (db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])))
        passes.append((cell, footprint.enlarged(pad), *steps))
    target = fills.create_cell("fill")

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = 1
    processor.tile_origin(x * layout.dbu, (y + first_row * height) * layout.dbu)
    processor.tile_size(width * layout.dbu, height * layout.dbu)
    processor.tiles(columns, row_count)
    processor.tile_border(spec["space"] + device_margin + 1.0, spec["space"] + device_margin + 1.0)
    drawn = db.RecursiveShapeIterator(layout, top, [layer_index[pair] for pair in spec["layers"]])
    skipped = set()
    for name in spec["blocked"]:
        skipped.update(members[name])
    drawn.unselect_cells(sorted(skipped))
    extent = db.RecursiveShapeIterator(layout, top, [groups[name] for name in spec["blocked"]])
    processor.input("drawn", drawn)
    processor.input("extent", extent)
    processor.input("inside", inside)
    processor.var("space", space - pad)
    margin = db.Vector(space - 2 * pad, space - 2 * pad)
    grid = None if spec.get("packed") else origin
    processor.output("free", TileFill(target, passes, margin, grid))
    processor.queue("_output(free, (_tile & inside) - (drawn.sized(space) + extent.sized(space)))")
    processor.execute(f"fill {spec['name']}")

    target.flatten(-1, False)
    boxes = {}
    for index in fills.layer_indexes():
        info = fills.get_info(index)
        coordinates = array.array("q")
        for shape in target.shapes(index).each():
            box = shape.box
            coordinates.extend((box.left, box.bottom, box.right, box.top))
        boxes[(info.layer, info.datatype)] = coordinates.tobytes()
    return spec_index, boxes


threads = int(os.environ.get("GDS_THREADS", "4"))
tile_target = 250.0
band_rows = 2
layer_index = {pair: layer(*pair) for spec in fill_specs for pair in spec["layers"]}
# Sorted once here, so that the workers do not each sort, and so copy, the shared layout.
layout.update()

jobs = []
for spec_index, spec in enumerate(fill_specs):
    rows = tile_grid(spec)[6]
    for first in range(0, rows, band_rows):
        jobs.append((spec_index, first, min(band_rows, rows - first)))
counts = {}
with multiprocessing.get_context("fork").Pool(threads) as pool:
    for spec_index, boxes in pool.imap_unordered(fill_band, jobs):
        for (number, datatype), data in boxes.items():
            coordinates = array.array("q")
            coordinates.frombytes(data)
            shapes = top.shapes(layer(number, datatype))
            area = 0
            for offset in range(0, len(coordinates), 4):
                box = db.Box(*coordinates[offset:offset + 4])
                shapes.insert(box)
                area += box.area()
            key = (fill_specs[spec_index]["name"], number)
            count, total = counts.get(key, (0, 0))
            counts[key] = (count + len(coordinates) // 4, total + area)

for (name, number), (count, area) in sorted(counts.items()):
    log(f"fill {name} {number}/22: {count} shapes, {area / die.area() * 100:.1f}% of the die")

for index in groups.values():
    layout.delete_layer(index)

# OUTPUT
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(arguments.gds_file + ".tmp", save)
os.replace(arguments.gds_file + ".tmp", arguments.gds_file)
log(f"wrote {arguments.gds_file}")
