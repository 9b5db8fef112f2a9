# Seal ring and tiled fill on the streamed GDS
#
# $PYTHON_EXE flow/scripts/sealring_fill.py DEF STREAMED_GDS FINAL_GDS [THREADS]

import multiprocessing
import os
import re
import subprocess
import sys
import time

import klayout.db as db

top_name = "ovada_chip"
def_path, stream_path, final_path = sys.argv[1:4]
threads = int(sys.argv[4]) if len(sys.argv) > 4 else 4
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# Die, rows and keep-out from the DEF
with open(def_path) as handle:
    def_text = handle.read()
def_head = def_text.split("\nCOMPONENTS ", 1)[0]
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
del def_text

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_head, re.M).group(1))
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_head, re.M)
if die_match is None:
    fail("the DEF has no rectangular DIEAREA")
die = db.DBox(*[int(value) / units for value in die_match.groups()])

with open(os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")) as handle:
    site_match = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(),
                           re.M | re.S)
site_height = float(site_match.group(2))

row_boxes = []
for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;",
                                    def_head, re.M):
    left = int(x) / units
    bottom = int(y) / units
    row_boxes.append(db.DBox(left, bottom, left + int(count) * int(step) / units, bottom + site_height))
if not row_boxes:
    fail("the DEF has no rows")

# The southwest keep-out is the DEF's placement blockage.
keepout_boxes = []
if blockages is not None:
    placement = r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
    for box in re.findall(placement, blockages.group(1)):
        keepout_boxes.append(db.DBox(*[int(value) / units for value in box]))
if not keepout_boxes:
    fail("the DEF has no placement blockage for the keep-out")

# Streamed layout
layout = db.Layout()
layout.read(stream_path)
top = layout.cell(top_name)
if top is None or layout.top_cells() != [top]:
    fail(f"{stream_path} has no single top cell {top_name}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


boundary = layout.layer(189, 4)
die_boxes = [shape.box for shape in top.shapes(boundary).each() if shape.is_box()]
if len(die_boxes) != 1 or die_boxes[0] != die.to_itype(dbu):
    fail(f"the streamed die box {die_boxes} is not the DEF's {die}")

# Seal ring
# IHP's generator draws the ring in a cell of its own, and its shapes are copied flat into the top
# cell, so that the GDS holds no cell that the database lacks.
sealring_path = os.path.join(os.path.dirname(os.path.abspath(final_path)), "sealring.gds")
environment = dict(os.environ, KLAYOUT_PATH=klayout_dir)
sealring_script = os.path.join(klayout_dir, "tech", "scripts", "sealring.py")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", sealring_script,
                "-rd", f"width={die.width()}", "-rd", f"height={die.height()}",
                "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
                "-rd", f"output={sealring_path}"], check=True, env=environment)

sealring = db.Layout()
sealring.read(sealring_path)
sealring_top = sealring.top_cell()
sealring_boundary = db.Region(sealring_top.begin_shapes_rec(sealring.layer(39, 4)))
if sealring_boundary.bbox() != die.to_itype(dbu):
    fail(f"the seal ring boundary {sealring_boundary.bbox()} is not the die {die}")
for layer_index in sealring.layer_indexes():
    info = sealring.get_info(layer_index)
    region = db.Region(sealring_top.begin_shapes_rec(layer_index))
    top.shapes(layout.layer(info.layer, info.datatype)).insert(region)

# Fill stays 5 um clear of the seal ring (Seal.b asks 4.9 um) and of the keep-out, whose block
# brings its own shapes later.
edge_seal = db.Region(top.shapes(layout.layer(39, 0)))
clearance = um(5.0)
interior = edge_seal.holes().sized(-clearance)
keepout = db.Region([box.to_itype(dbu) for box in keepout_boxes]).sized(clearance)

# Cell outlines
# Front-end fill keeps out of every cell and row. Metal fill keeps out of a macro or pad on each
# metal that it draws, and out of a pad opening's cell on every metal. Single-row cells only keep
# the metal spacing, so that Metal1 fill can sit between the rails over filler cells.
front_end = db.Region([box.to_itype(dbu) for box in row_boxes])
passiv = layout.layer(9, 0)
row_height = int(round(site_height / dbu))
metal_numbers = [8, 10, 30, 50, 67, 126, 134]
blocked = {number: db.Region() for number in metal_numbers}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    box = instance.bbox()
    front_end.insert(box)
    if cell.bbox_per_layer(boundary).height() == row_height:
        continue
    pad = not cell.bbox_per_layer(passiv).empty()
    for number in metal_numbers:
        layer_index = layout.find_layer(number, 0)
        if pad or (layer_index is not None and not cell.bbox_per_layer(layer_index).empty()):
            blocked[number].insert(box)
front_end.merge()
for region in blocked.values():
    region.merge()

# Fill patterns
# Activ and GatPoly fill share a site in the style of the kit's Magic fill: a GatPoly bar crosses
# the Activ square with 0.2 um of end cap (GFil.j asks 0.18), so that no fill shapes overlap in
# part. The coarse metal squares and spaces are those of the kit's filler.py.
# A pass is (shapes as layer, datatype and box in um, space between sites in um).
front_end_passes = [
    ([(1, 22, (0.2, 0.0, 4.8, 5.0)), (5, 22, (0.0, 0.5, 5.0, 4.5))], 1.2),
    ([(1, 22, (0.2, 0.0, 2.2, 2.4)), (5, 22, (0.0, 0.5, 2.4, 1.9))], 1.2),
]


def lower_metal_passes(number):
    return [
        ([(number, 22, (0.0, 0.0, 3.5, 3.5))], 1.5),
        ([(number, 22, (0.0, 0.0, 1.5, 1.5))], 1.0),
        ([(number, 22, (0.0, 0.0, 1.0, 1.0))], 1.0),
    ]


def middle_metal_passes(number):
    return [
        ([(number, 22, (0.0, 0.0, 4.0, 4.0))], 2.0),
        ([(number, 22, (0.0, 0.0, 1.0, 1.0))], 1.0),
    ]


def top_metal_passes(number):
    return [([(number, 22, (0.0, 0.0, 5.0, 10.0))], 3.05)]


# A group is: name, passes, obstacle layers with their space in um, outlines and their space.
# Front-end fill keeps 1.2 um from cells, for the 1.1 um that GFil.d and GFil.e ask from their
# Activ, GatPoly, Cont, pSD and NWell. Metal fill keeps 0.6 um from metal, a little above the
# 0.42 um of MFil.c, to keep its coupling to signal wires down. TopMetal fill keeps 3.1 um, for
# the 3.0 um of TM1Fil.c and TM2Fil.c.
groups = [("Activ/GatPoly", front_end_passes, [], front_end, 1.2)]
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    passes = lower_metal_passes(number) if number in (8, 10) else middle_metal_passes(number)
    obstacles = [(number, 0, 0.6), (number, 2, 0.6), (number, 23, 0.0), (number, 24, 0.6),
                 (160, 0, 0.0), (26, 0, 1.0)]
    groups.append((name, passes, obstacles, blocked[number], 0.6))
for number, name in [(126, "TopMetal1"), (134, "TopMetal2")]:
    obstacles = [(number, 0, 3.1), (number, 2, 3.1), (number, 23, 0.0), (number, 24, 3.1),
                 (160, 0, 0.0), (26, 0, 4.9)]
    groups.append((name, top_metal_passes(number), obstacles, blocked[number], 3.1))


def site_box(pattern):
    site = db.Box()
    for _, _, box in pattern:
        site += db.DBox(*box).to_itype(dbu)
    return site


# Tiles
# The tiles are whole numbers of the coarse pitch, so that no coarse site is lost at a tile edge.
fill_origin = interior.bbox().p1
tile_target = 240.0


def tiles(group_index):
    pattern, space = groups[group_index][1][0]
    site = site_box(pattern)
    pitch_x = site.width() + um(space)
    pitch_y = site.height() + um(space)
    step_x = pitch_x * max(1, round(um(tile_target) / pitch_x))
    step_y = pitch_y * max(1, round(um(tile_target) / pitch_y))
    area = interior.bbox()
    for y in range(fill_origin.y, area.top, step_y):
        for x in range(fill_origin.x, area.right, step_x):
            yield db.Box(x, y, x + step_x, y + step_y)


def fill_tile(task):
    group_index, tile = task
    _, passes, obstacles, outlines, outline_space = groups[group_index]
    reach = um(max([space for _, _, space in obstacles] + [outline_space]) + 1.0)
    window = tile.enlarged(reach, reach)

    # Free area of the tile
    free = interior & db.Region(tile)
    free -= keepout
    free -= (outlines & db.Region(window)).sized(um(outline_space))
    for number, datatype, space in obstacles:
        layer_index = layout.find_layer(number, datatype)
        if layer_index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(layer_index, window))
        free -= shapes.sized(um(space)) if space > 0 else shapes

    # Coarse to fine passes
    # The coarse pass keeps the die's grid. A finer pass aligns its grid to each free polygon,
    # for example to each gap between two rails, and keeps half a space inside the polygon and
    # the tile edge, which keeps the space between any two of its sites. That holds only while
    # two free polygons stand at least one space apart, so a finer pass never has a space above
    # twice the obstacle spacing.
    sites = []
    for pass_index, (pattern, space) in enumerate(passes):
        if free.is_empty():
            break
        site = site_box(pattern)
        step = um(space)
        half = step // 2
        fill_cell = layout.create_cell(f"fill_{group_index}_{pass_index}")
        fill_cell.shapes(layout.layer(1, 22)).insert(site)
        target = layout.create_cell(f"target_{group_index}_{pass_index}")
        row_step = db.Vector(site.width() + step, 0)
        column_step = db.Vector(0, site.height() + step)
        if pass_index == 0:
            target.fill_region(free, fill_cell.cell_index(), site, row_step, column_step,
                               fill_origin + db.Vector(half, half))
        else:
            region = (free & db.Region(tile.enlarged(-half, -half))).sized(half)
            target.fill_region(region, fill_cell.cell_index(), site.enlarged(half, half), row_step,
                               column_step, None)

        # fill_region places whole rows as instance arrays.
        placed = db.Region()
        for instance in target.each_inst():
            array = instance.cell_inst
            first = array.trans.disp
            columns, lines = (array.na, array.nb) if array.is_regular_array() else (1, 1)
            for column in range(columns):
                for line in range(lines):
                    displacement = first + array.a * column + array.b * line
                    sites.append((pass_index, displacement.x, displacement.y))
                    placed.insert(site.moved(displacement))
        layout.delete_cell(target.cell_index())
        layout.delete_cell(fill_cell.cell_index())
        free -= placed.sized(step)
    return group_index, sites


# Fill
start = time.time()
tasks = [(group_index, tile) for group_index in range(len(groups)) for tile in tiles(group_index)]
counts = {}
with multiprocessing.get_context("fork").Pool(threads) as pool:
    # Results are taken in task order, whatever order the processes finish in, so that a rebuild
    # inserts the shapes in the same order and writes the same bytes.
    for group_index, sites in pool.imap(fill_tile, tasks, chunksize=4):
        name, passes = groups[group_index][:2]
        for pass_index, x, y in sites:
            for number, datatype, box in passes[pass_index][0]:
                top.shapes(layout.layer(number, datatype)).insert(db.DBox(*box).to_itype(dbu).moved(x, y))
        counts[name] = counts.get(name, 0) + len(sites)

for name, _, _, _, _ in groups:
    print(f"{name}: {counts.get(name, 0)} fill sites")
print(f"Fill took {time.time() - start:.0f} s on {threads} processes")
empty = [name for name, _, _, _, _ in groups if counts.get(name, 0) == 0]
if empty:
    fail(f"no fill on {' '.join(empty)}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(final_path, options)
