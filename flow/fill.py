# Density fill with the kit's filler

import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

import pya

start = time.time()


def say(text):
    print(f"fill: [{time.time() - start:7.1f} s] {text}", flush=True)


def stop(text):
    print(f"fill: error: {text}", flush=True)
    sys.exit(1)


# Check inputs
settings = globals()
passed = {key: settings[key] for key in ("gds", "partition", "partition_gds", "macros", "margin", "top_margin",
                                          "keep_clear", "parent_straps") if isinstance(settings.get(key), str)}
gds = settings.get("gds")
out = settings.get("out")
if not gds or not out:
    stop("give -rd gds=LAYOUT and -rd out=FILLED")
partition = settings.get("partition", "")
partition_gds = settings.get("partition_gds", "")
macros = re.compile(settings.get("macros", r"RM_IHPSG13_\w+"))
# Fill keeps 1.2 um from the die edge, and 3.1 um on the top metals, so that a parent's
# shapes right at the edge still keep every fill spacing
margin = float(settings.get("margin", "1.2"))
top_margin = float(settings.get("top_margin", "3.1"))
tile = float(settings.get("tile", "0"))
jobs = int(settings.get("jobs", "4"))
kit_metal = settings.get("kit_metal", "0") == "1"
keep_clear = settings.get("keep_clear", "").split()
# Horizontal straps that the parent draws over this block on one top metal, as
# LAYER:WIDTH:STEP:OFFSET in um: a strap of WIDTH centered OFFSET above the block's origin,
# and one every STEP above and below it, across the whole block
parent_straps = settings.get("parent_straps", "")
work = pathlib.Path(settings.get("work", str(pathlib.Path(out).with_suffix("")) + "_work"))

kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
filler = kit / "libs.tech/klayout/tech/scripts/filler.py"
needed = [gds, filler] + [kit / f"libs.tech/klayout/tech/macros/sg13g2_filler_{step}.lym"
                          for step in ("ActGatP", "Metal", "TopMetal")]
if partition:
    needed.append(partition_gds)
for path in needed:
    if not path or not pathlib.Path(path).is_file():
        stop(f"missing input {path or 'partition_gds'}")
work.mkdir(parents=True, exist_ok=True)

# Read the layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
say(f"read {gds}: top cell {top.name}, {layout.cells()} cells")

# Swap in the filled partition
if partition:
    if layout.cell(partition) is None:
        stop(f"{gds} holds no cell {partition}")
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(partition_gds, options)
    top = layout.cell(top.name)
    if len(layout.top_cells()) != 1:
        stop("the partition swap left more than one top cell")
    say(f"swapped in {partition} from {partition_gds}")

# Layers of the kit's fill: drawing, filler and nofill datatypes
fill_layers = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
boundary = layout.layer(189, 4)
edge_seal = layout.layer(39, 0)

# Find the die and its outline, which may be an L
outline = pya.Region(top.shapes(boundary))
outline.merge()
die = outline.bbox()
if die.empty():
    die = top.bbox()
    outline = pya.Region(die)
outside = pya.Region(die) - outline
say(f"die {die.to_dtype(layout.dbu)}, {outside.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of its box outside the outline")

# Collect placed cells by kind
blocks = {}
cells = pya.Region()
outline_missing = set()
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith("VIA") or child.name.startswith("via"):
        continue
    box = instance.bbox()
    if macros.fullmatch(child.name) or child.name == partition:
        blocks.setdefault(child.cell_index(), []).append(box)
        continue
    cell_outline = pya.Region(child.shapes(boundary)).bbox()
    if cell_outline.empty():
        outline_missing.add(child.name)
        cells.insert(box)
    else:
        cells.insert(cell_outline.transformed(instance.cplx_trans))
cells.merge()
if outline_missing:
    say("no outline (189/4) in " + " ".join(sorted(outline_missing)) + ", their boxes are used")
say(f"standard cells: {cells.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of outlines")

# Keep fill out of the blocks on every layer they draw or fill
keep_out = {name: pya.Region() for name in fill_layers}

# Keep fill inside the outline, as far from its inner edges as from the die's
for name in keep_out:
    distance = top_margin if name in ("TopMetal1", "TopMetal2") else margin
    keep_out[name] += outside.sized(int(round(distance / layout.dbu)))
keep_out["Activ"] += cells
keep_out["GatPoly"] += cells
for index, boxes in blocks.items():
    block = layout.cell(index)
    drawn = []
    for name, number in fill_layers.items():
        used = False
        for datatype in (0, 22):
            layer = layout.find_layer(number, datatype)
            if layer is not None and not block.bbox_per_layer(layer).empty():
                used = True
        if used or name in ("Activ", "GatPoly"):
            drawn.append(name)
            for box in boxes:
                keep_out[name].insert(box)
    say(f"{len(boxes)} x {block.name}: no fill on {' '.join(drawn)}")

# Leave the layers that the parent routes over this block
for name in keep_clear:
    if name not in keep_out:
        stop(f"unknown layer {name} in keep_clear")
    keep_out[name].insert(die)
    say(f"no fill on {name}, which the parent routes over this block")

# Leave the parent's straps, with the kit's fill-to-metal spacing round them
TOP_METAL_FILL = {"TopMetal1": 3.0, "TopMetal2": 3.0}
TOP_METAL_SPACING = 3.05
straps = {}
if parent_straps:
    fields = parent_straps.split(":")
    if len(fields) != 4 or fields[0] not in TOP_METAL_FILL:
        stop(f"parent_straps {parent_straps} is not TopMetal1 or TopMetal2 with WIDTH:STEP:OFFSET")
    name = fields[0]
    try:
        width, pitch, offset = (float(field) for field in fields[1:])
    except ValueError:
        stop(f"parent_straps {parent_straps} holds a figure that is not a number")
    if width <= 0 or pitch <= width:
        stop(f"parent_straps {parent_straps}: the straps must have a width below their step")
    region = pya.Region()
    first = int((die.bottom * layout.dbu - offset - width) // pitch)
    last = int((die.top * layout.dbu - offset + width) // pitch) + 1
    for number in range(first, last + 1):
        center = offset + number * pitch
        low = int(round((center - width / 2) / layout.dbu))
        high = int(round((center + width / 2) / layout.dbu))
        if high > die.bottom and low < die.top:
            region.insert(pya.Box(die.left, low, die.right, high))
    if name in keep_clear:
        stop(f"{name} is both kept clear and given parent straps")
    straps[name] = region
    keep_out[name] += region.sized(int(round(TOP_METAL_SPACING / layout.dbu)))
    say(f"{name}: {region.count()} parent straps of {width} um every {pitch} um kept "
        f"{TOP_METAL_SPACING} um clear, {region.area() * layout.dbu ** 2 / die.area() / layout.dbu ** 2:.1%} of the die")

# Mark the keep-outs for the kit
for name, region in keep_out.items():
    layer = layout.layer(fill_layers[name], 23)
    top.shapes(layer).insert(region.merged())


# Fill the metals and top up Activ with own shapes
# The kit's metal pattern, 3.5 to 4 um squares on a 5 to 6 um grid, leaves a routed block at
# 21 to 27% on Metal1 to Metal5 against the 35% that Mn.j asks, and the gaps it leaves are too
# narrow for more. Its Activ pattern fits few places in the rings round the cell rows. Own
# shapes of 1 to 4.4 um (squares, then strips of either direction, then 1 um squares) go
# into what is left, each size into the remains of the one before. Each shape's footprint
# carries half the fill-to-fill spacing, so footprints may abut.
def layer_region(number, datatype, near):
    layer = layout.find_layer(number, datatype)
    if layer is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layer, near, True))


def band(region, distance):
    steps = int(round(distance / layout.dbu))
    return region.sized(steps) - region.sized(-steps)


def grown(region, distance):
    return region.sized(int(round(distance / layout.dbu)))


def drop_unused(indices):
    """Delete the shape cells that no fill took, which would stand as top cells of the stream."""
    for index in indices:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)


def fill_squares(room, number, sizes, spacing):
    holder = layout.create_cell("TOP_UP")
    squares = []
    layer = layout.layer(number, 22)
    half = int(round(spacing / 2 / layout.dbu))
    for width, height in sizes:
        square = layout.create_cell(f"TOP_UP_{number}_{width}_{height}")
        squares.append(square.cell_index())
        right = int(round(width / layout.dbu))
        top_edge = int(round(height / layout.dbu))
        square.shapes(layer).insert(pya.Box(0, 0, right, top_edge))
        before = holder.child_instances()
        holder.fill_region(room & grid, square.cell_index(),
                           pya.Box(-half, -half, right + half, top_edge + half))
        if holder.child_instances() > before:
            room -= pya.Region(holder.begin_shapes_rec(layer)).sized(half)
    shapes = pya.Region(holder.begin_shapes_rec(layer))
    count = shapes.count()
    top.shapes(layer).insert(shapes)
    layout.delete_cell_rec(holder.cell_index())
    drop_unused(squares)
    return count


def fill_bands(room, number, sizes, spacing):
    """Fill each piece of room with the raster of footprints started at the piece's lower left
    corner, so that a band just as tall as a footprint takes a row of shapes. The pieces are
    the bands between a parent's straps, whole, since tiles would cut a footprint from each."""
    holder = layout.create_cell("TOP_UP")
    squares = []
    layer = layout.layer(number, 22)
    half = int(round(spacing / 2 / layout.dbu))
    for width, height in sizes:
        square = layout.create_cell(f"TOP_UP_{number}_{width}_{height}")
        squares.append(square.cell_index())
        right = int(round(width / layout.dbu))
        top_edge = int(round(height / layout.dbu))
        square.shapes(layer).insert(pya.Box(0, 0, right, top_edge))
        footprint = pya.Box(-half, -half, right + half, top_edge + half)
        placed = pya.Region()
        for piece in room.each():
            corner = piece.bbox().p1
            before = holder.child_instances()
            holder.fill_region(pya.Region(piece), square.cell_index(), footprint, corner)
            if holder.child_instances() > before:
                placed = pya.Region(holder.begin_shapes_rec(layer))
        room -= placed.sized(half)
    shapes = pya.Region(holder.begin_shapes_rec(layer))
    count = shapes.count()
    top.shapes(layer).insert(shapes)
    layout.delete_cell_rec(holder.cell_index())
    drop_unused(squares)
    return count


# Split the die into tiles of 100 um, one database unit apart, for the fill search
step = int(round(100.0 / layout.dbu))
grid = pya.Region()
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        grid.insert(pya.Box(x, y, min(x + step, die.right) - 1, min(y + step, die.top) - 1))

# Split the die into tiles of 100 um, one database unit apart, for the fill search
step = int(round(100.0 / layout.dbu))
grid = pya.Region()
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        grid.insert(pya.Box(x, y, min(x + step, die.right) - 1, min(y + step, die.top) - 1))

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
shapes_metal = ((4.4, 4.4), (2.0, 2.0), (4.4, 1.0), (1.0, 4.4), (2.0, 1.0), (1.0, 2.0), (1.0, 1.0))


def fill_metal(name):
    number = fill_layers[name]
    steps = int(round(margin / layout.dbu))
    room = pya.Region(die.enlarged(-steps, -steps)) - keep_out[name]
    near = room.sized(int(round(2.0 / layout.dbu)))
    room -= grown(layer_region(number, 0, near) + layer_region(number, 2, near), 0.43 - 0.25)
    room -= grown(layer_region(number, 22, near), 0.25)
    room -= grown(layer_region(26, 0, near), 1.0 - 0.25)
    return fill_squares(room, number, shapes_metal, 0.5)


# Fill one metal layer alone and write its shapes, as a helper run of the parent
own_layer = settings.get("own_layer", "")
if own_layer:
    if own_layer not in METALS:
        stop(f"unknown layer {own_layer} in own_layer")
    count = fill_metal(own_layer)
    number = fill_layers[own_layer]
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).shapes(result.layer(number, 22)).insert(
        pya.Region(top.shapes(layout.layer(number, 22))))
    result.write(out)
    say(f"{own_layer}: {count} own fill shapes in {out}")
    sys.exit(0)

# Start the own metal fill of each layer in a run of its own beside the kit's.
# It reads the design alone, unless the kit fills the metals first.
metal_runs = {}
metal_here = list(METALS) if kit_metal else []
if not kit_metal:
    for name in METALS:
        result = work / f"metal_{name}.gds"
        log = work / f"metal_{name}.log"
        command = ["klayout", "-zz", "-r", __file__]
        for key, value in passed.items():
            command += ["-rd", f"{key}={value}"]
        command += ["-rd", f"out={result}", "-rd", f"own_layer={name}", "-rd", f"work={work / ('metal_' + name)}"]
        with open(log, "w") as stream:
            metal_runs[name] = (subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT), result, log)
    say(f"started the own fill of {len(metal_runs)} metal layers")


def frame(area):
    return pya.Region(area.enlarged(2000, 2000)) - pya.Region(area)


def inset(box, distance):
    steps = int(round(distance / layout.dbu))
    return box.enlarged(-steps, -steps)


# Cut the die into pieces for the kit
# The top metals go in one piece, since their fill is cheap and needs 3 um to the die edge.
# The rest goes in tiles with 1.2 um between them, which is above every fill-to-fill
# spacing of the kit's patterns, so that tiles filled apart cannot clash.
inner = inset(die, margin)
covered = keep_out["Activ"] & keep_out["GatPoly"]
if kit_metal:
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        covered &= keep_out[name]
flags = ["no_topmetal"] if kit_metal else ["no_topmetal", "no_metal"]
pieces = [(inset(die, top_margin), ["no_activ", "no_metal"])]
if tile <= 0:
    pieces.append((inner, flags))
else:
    step = int(round(tile / layout.dbu))
    gap = int(round(0.6 / layout.dbu))
    for x in range(inner.left, inner.right, step):
        for y in range(inner.bottom, inner.top, step):
            box = pya.Box(x, y, min(x + step, inner.right), min(y + step, inner.top))
            if (pya.Region(box) - covered).is_empty():
                continue
            pieces.append((box.enlarged(-gap, -gap), flags))

# Write each piece flat, with only the layers that the kit's steps read
# Shapes are taken where fill can go and 3 um round it, so that the kit's flat steps skip
# the inside of the cell rows, the blocks and the partitions.
kit_layers = {
    "no_activ": [(1, 0), (1, 22), (5, 0), (5, 22), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0),
                 (46, 21)],
    "no_metal": [(number, datatype) for number in (8, 10, 30, 50, 67) for datatype in (0, 22, 24)],
    "no_topmetal": [(number, datatype) for number in (126, 134) for datatype in (0, 22, 24)],
}
halo = int(round(10.0 / layout.dbu))
scratch = []
for number, (piece, flags) in enumerate(pieces):
    source = work / f"piece{number}.gds"
    result = work / f"piece{number}_filled.gds"
    log = work / f"piece{number}.log"
    window = pya.Region(piece.enlarged(halo, halo))
    blocked = covered if "no_activ" not in flags else pya.Region()
    near = ((pya.Region(piece) - blocked).sized(int(round(3.0 / layout.dbu)))) & window
    layers = [(26, 0), (160, 0)]
    for skip, entries in kit_layers.items():
        if skip not in flags:
            layers += entries
    markers = [(fill_layers[name], 23) for name in fill_layers]
    piece_layout = pya.Layout()
    piece_layout.dbu = layout.dbu
    piece_top = piece_layout.create_cell(top.name)
    for layer_number, datatype in layers + markers:
        layer = layout.find_layer(layer_number, datatype)
        if layer is None:
            continue
        reach = window if datatype == 23 else near
        region = pya.Region(pya.RecursiveShapeIterator(layout, top, layer, reach, True))
        piece_top.shapes(piece_layout.layer(layer_number, datatype)).insert(region & window)
    piece_top.shapes(piece_layout.layer(39, 0)).insert(frame(piece))
    piece_layout.write(str(source))
    scratch.append((source, result, log, flags))
say(f"wrote {len(scratch)} pieces for the kit in {work}")


# Run the kit's filler
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=str(kit / "libs.tech/klayout"))


def run_kit(source, result, log, flags):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(filler),
               "-rd", f"output_file={result}"]
    for flag in flags:
        command += ["-rd", flag]
    command.append(str(source))
    begin = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    return status, time.time() - begin


failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    runs = {pool.submit(run_kit, *entry): entry for entry in scratch}
    for done in concurrent.futures.as_completed(runs):
        source, result, log, flags = runs[done]
        status, seconds = done.result()
        if status != 0 or not result.is_file():
            failed.append(str(log))
        say(f"kit filled {source.name} in {seconds:.0f} s")
if failed:
    stop("the kit's filler failed, see " + " ".join(failed))

# Reload the clean design
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if partition:
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(partition_gds, options)
    top = layout.cell(top.name)

# Copy the kit's fill shapes flat into the top cell
added = {}
for source, result, log, flags in scratch:
    filled = pya.Layout()
    filled.read(str(result))
    filled_top = filled.top_cell()
    for name, number in fill_layers.items():
        layer = filled.find_layer(number, 22)
        if layer is None:
            continue
        shapes = filled_top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells("*FILL_CELL*")
        region = pya.Region(shapes)
        top.shapes(layout.layer(number, 22)).insert(region)
        added[name] = added.get(name, 0) + region.count()
for name in fill_layers:
    say(f"{name}: {added.get(name, 0)} fill shapes")
if sum(added.values()) == 0:
    stop("the kit's filler produced no shapes")

# Take in the own metal fill of the helper runs
for name, (process, result, log) in metal_runs.items():
    if process.wait() != 0 or not result.is_file():
        stop(f"the own {name} fill failed, see {log}")
    filled = pya.Layout()
    filled.read(str(result))
    number = fill_layers[name]
    layer = filled.find_layer(number, 22)
    region = pya.Region(filled.top_cell().shapes(layer)) if layer is not None else pya.Region()
    top.shapes(layout.layer(number, 22)).insert(region)
    say(f"{name}: {region.count()} own fill shapes")
    added[name] = added.get(name, 0) + region.count()
for name in metal_here:
    count = fill_metal(name)
    say(f"{name}: {count} own fill shapes")
    added[name] = added.get(name, 0) + count

# Top up a top metal between the parent's straps.
# The kit's pattern, 5 by 10 um on a fixed raster, seldom meets the bands between the straps,
# so squares of 10 um (the widest fill that the kit allows), then 5 by 10 and 5 um squares go
# into each band, keeping the kit's spacings to the straps and to the kit's own fill.
for name, region in straps.items():
    number = fill_layers[name]
    half = TOP_METAL_SPACING / 2
    room = pya.Region(inset(die, top_margin)) - grown(region, TOP_METAL_SPACING - half)
    near = room.sized(int(round(4.0 / layout.dbu)))
    room -= grown(layer_region(number, 0, near) + layer_region(number, 2, near), TOP_METAL_FILL[name] + 0.05 - half)
    room -= grown(layer_region(number, 22, near), half)
    count = fill_bands(room, number, ((10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)), TOP_METAL_SPACING)
    say(f"{name}: {count} own fill shapes between the parent's straps")
    added[name] = added.get(name, 0) + count

# Top up Activ
room = pya.Region(inner) - keep_out["Activ"]
near = room.sized(int(round(2.0 / layout.dbu)))
room -= grown(layer_region(1, 22, near), 0.3)
room -= grown(layer_region(5, 0, near) + layer_region(6, 0, near) + layer_region(5, 22, near), 1.1 - 0.3)
room -= band(layer_region(31, 0, near) + layer_region(32, 0, near), 1.0 - 0.3)
room -= band(layer_region(46, 21, near), 1.5 - 0.3)
room -= grown(layer_region(26, 0, near), 1.0 - 0.3)
room -= grown(layer_region(1, 0, near), 0.43 - 0.3)
count = fill_squares(room, 1, ((4.0, 4.0), (2.0, 2.0), (4.0, 1.0), (1.0, 4.0), (1.0, 1.0)), 0.6)
say(f"Activ: {count} own fill shapes")
added["Activ"] += count

# Write the filled layout
for name in fill_layers:
    say(f"{name}: {added.get(name, 0)} fill shapes in all")
# Mark an outline that is not its box as the prBoundary (189/0), which the kit's density deck
# takes as the chip's area; without it the deck measures the layout's extent, the box, and
# counts the notch that the block leaves empty.
pr_boundary = layout.layer(189, 0)
if not outside.is_empty():
    if top.shapes(pr_boundary).is_empty():
        top.shapes(pr_boundary).insert(outline)
        say(f"prBoundary: the outline, {outline.area() * layout.dbu ** 2 / 1e6:.3f} mm2")
    else:
        stop(f"{top.name} already holds a prBoundary that may not be its outline")
# The stream holds the design's top cell alone: no cell of the fill steps may be left over
strays = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if strays:
    stop("cells outside the design's hierarchy: " + " ".join(sorted(strays)))
# Without dates in the header, the same layout gives the same file
pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
say(f"wrote {out}")
