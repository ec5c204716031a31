#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fill_layout.py        Metal and active fill of a routed level's GDS
# ----------------------------------------------------------------------

"""Usage: fill_layout.py IN.gds OUT.gds TOP_CELL [options]

Adds fill shapes to the top cell on the kit's filler datatypes, writes
the filled GDS, the fill boxes of the routing layers for extraction,
and the density of each layer over the die and in 800 um windows. Any
missing input or unreadable layout fails with exit code 1.
"""

import argparse
import os
import sys

import klayout.db as db

# ======================================================================
# Layers and fill rules
# ======================================================================

DRAWING, PIN, FILLER, NOFILL = 0, 2, 22, 23
NO_METAL_FILLER = (160, 0)
TRANS = (26, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
ACTIV, GATPOLY = 1, 5

# Metal fill comes in two bands. The far band holds sparse squares on a
# raster from the die's corner, in open areas only. The near band is
# tried at keep-outs from the layer's own metal that shrink to the kit's
# 0.42 um, and the widest one that reaches the target density is kept.
# An 800 um window that stays under a given floor gets the near band
# again inside it, at the widest closer keep-out that lifts every window
# to the floor. Its free area is cut across the layer's direction into pieces of at
# most the kit's 5 um, and pieces narrower than 1 um are dropped.
PIECE_PITCH = 5.42
PIECE_WIDTH = 1.0
REPAIRS = 4
FILL_SPACE = 0.42
GRID = 5                     # drawing grid in database units
FAR_BAND = (2.0, 2.0)
FAR_SQUARE = 3.0
NEAR_BAND = [1.0, 0.8, 0.6, 0.5, 0.42]
METALS = {
    "Metal1":    dict(layer=8,   edge=3.0, vertical=False),
    "Metal2":    dict(layer=10,  edge=3.0, vertical=True),
    "Metal3":    dict(layer=30,  edge=3.0, vertical=False),
    "Metal4":    dict(layer=50,  edge=3.0, vertical=True),
    "Metal5":    dict(layer=67,  edge=3.0, vertical=False),
    "TopMetal1": dict(layer=126, edge=5.0, vertical=True, keepout=3.0, square=5.0, space=5.0),
}
TARGET = {"Metal1": 36.0, "Metal2": 36.0, "Metal3": 36.0, "Metal4": 36.0, "Metal5": 36.0, "TopMetal1": 28.0}
TRANS_KEEPOUT = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 1.0, "TopMetal1": 4.9}

# One active square and one poly bar a unit, 1.1 um apart so that the
# bar never crosses the square.
ACTIVE_SQUARE = 3.4
POLY_BAR = (1.0, 3.4)
ACTIVE_PITCH = (6.6, 5.0)
ACTIVE_KEEPOUT = 1.5
ACTIVE_EDGE = 3.0

DENSITY_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                  "TopMetal1": 126, "TopMetal2": 134}
WINDOW = 800.0
TILE = 200.0


def fail(message):
    print(f"FAIL fill_layout: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} is not readable: {error}")
    return layout


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def um(layout, value):
    return int(round(value / layout.dbu))


# ======================================================================
# Lane cell with its own fill
# ======================================================================

def own_shapes(cell, datatypes_out):
    """Shape count by (layer, datatype) of the cell itself, fill left out."""
    counts = {}
    layout = cell.layout()
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype in datatypes_out:
            continue
        count = cell.shapes(index).size()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def take_filled_block(layout, filled_path, name):
    """Copy the block's own fill into its cell of this layout, after checking that the rest is the same."""
    filled = read(filled_path)
    if not filled.has_cell(name) or not layout.has_cell(name):
        fail(f"cell {name} is missing from {filled_path} or from the top's layout")
    source, target = filled.cell(name), layout.cell(name)
    if own_shapes(source, {FILLER}) != own_shapes(target, {FILLER}):
        fail(f"cell {name} of {filled_path} differs from the top's copy in more than fill")
    if source.child_instances() != target.child_instances():
        fail(f"cell {name} of {filled_path} places {source.child_instances()} cells, the top's copy {target.child_instances()}")
    added = 0
    for index, info in zip(filled.layer_indexes(), filled.layer_infos()):
        if info.datatype != FILLER:
            continue
        shapes = source.shapes(index)
        target_layer = layer(layout, info.layer, info.datatype)
        target.shapes(target_layer).clear()
        target.shapes(target_layer).insert(shapes)
        added += shapes.size()
    if added == 0:
        fail(f"{filled_path} holds no fill in {name}")
    print(f"fill_layout: {added} fill shapes of {name} taken from {filled_path}")


# ======================================================================
# Free area by tiles
# ======================================================================

def free_area(layout, top, layers, blocked, keepout_um, inside, threads):
    """inside, less every shape of the layers sized by the keep-out and less blocked."""
    keepout = um(layout, keepout_um)
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_border(keepout_um + 1.0, keepout_um + 1.0)
    processor.frame = inside.bbox().to_dtype(layout.dbu)
    indexes = [index for index in (layout.find_layer(*pair) for pair in layers) if index is not None]
    metal = db.RecursiveShapeIterator(layout, top, indexes) if indexes else db.RecursiveShapeIterator(layout, top, [])
    processor.input("metal", metal)
    processor.input("inside", inside)
    processor.input("blocked", blocked)
    processor.var("keepout", keepout)
    result = db.Region()
    processor.output("free", result)
    processor.queue("_output(free, ((inside & _tile) - metal.sized(keepout) - blocked).merged, true)")
    processor.execute("free area")
    result.merge()
    return result


def place(layout, top, free, cell_name, shapes, pitch, origin, margin=None, remaining=None, insert=True):
    """Fill free with a cell holding shapes; the placed boxes are returned flat.

    The raster starts at origin, or where origin is None, at the best
    place for each polygon of free. Where remaining is a region, it
    receives what is left unfilled, the placed cells grown by margin
    taken out.
    """
    cell = layout.create_cell(cell_name)
    footprint = db.Box()
    for index, box in shapes:
        cell.shapes(index).insert(box)
        footprint += box
    scratch = layout.create_cell(cell_name + "_scratch")
    arguments = [free, cell.cell_index(), footprint, db.Vector(pitch[0], 0), db.Vector(0, pitch[1]), origin]
    parts, untouched = db.Region(), db.Region()
    if remaining is not None:
        arguments += [parts, margin, untouched]
    scratch.fill_region(*arguments)
    if remaining is not None:
        remaining += parts + untouched
        remaining.merge()
    placed = {index: [] for index, _ in shapes}
    for instance in scratch.each_inst():
        for array in instance.cell_inst.each_trans():
            for index, box in shapes:
                placed[index].append(box.transformed(array))
    if insert:
        for index, boxes in placed.items():
            for box in boxes:
                top.shapes(index).insert(box)
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(cell.cell_index())
    return placed


# ======================================================================
# Density
# ======================================================================

def merged_area(layout, top, layers, die, threads):
    """Area in um2 of the merged shapes of the layers inside the die."""
    indexes = [index for index in (layout.find_layer(*pair) for pair in layers) if index is not None]
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.frame = die.to_dtype(layout.dbu)
    processor.input("shapes", db.RecursiveShapeIterator(layout, top, indexes))
    die_region = db.Region(die)
    processor.input("die", die_region)
    receiver = TileAreas()
    processor.output("area", receiver)
    processor.queue("_output(area, (shapes & die & _tile).area)")
    processor.execute("merged area")
    return sum(receiver.areas.values())


def on_grid(boxes):
    """Each box grown outward to the drawing grid."""
    grown = db.Region()
    for polygon in boxes.each():
        box = polygon.bbox()
        grown.insert(db.Box(box.left // GRID * GRID, box.bottom // GRID * GRID,
                            -(-box.right // GRID) * GRID, -(-box.top // GRID) * GRID))
    return grown


def cut(layout, free, die, gap, vertical):
    """free cut into pieces of the kit's fill sizes, clean of the kit's width and space rules.

    A slot along the layer's direction is cut into equal pieces, wider
    areas on a raster in both directions. Where two parts of a piece
    meet at a corner, or a notch is left, the place is cut out and the
    piece opened again.
    """
    grid, space = GRID, um(layout, gap)
    half = um(layout, PIECE_WIDTH) // 2
    longest = um(layout, PIECE_PITCH) - space
    free = free.sized(-grid).snapped(grid, grid)
    free = free.sized(-half).sized(half) & free
    slots, found, wide = db.Region(), db.Region(), db.Region()
    for polygon in free.each():
        box = polygon.bbox()
        length, width = (box.height(), box.width()) if vertical else (box.width(), box.height())
        if width > longest:
            wide.insert(polygon)
            continue
        count = -(-(length + space) // (longest + space))
        if count > 1:
            step = (length + space) // count // grid * grid
            for index in range(1, count):
                at = (box.bottom if vertical else box.left) + index * step - space
                slots.insert(db.Box(box.left, at, box.right, at + space) if vertical else db.Box(at, box.bottom, at + space, box.top))
        found.insert(polygon)
    found -= slots
    pitch = longest + space
    lines = db.Region()
    for x in range(die.left, die.right + pitch, pitch):
        lines.insert(db.Box(x, die.bottom, x + space, die.top))
    for y in range(die.bottom, die.top + pitch, pitch):
        lines.insert(db.Box(die.left, y, die.right, y + space))
    found += wide - lines
    found = found.sized(-half).sized(half) & found
    for _ in range(REPAIRS):
        bad = found.width_check(um(layout, PIECE_WIDTH)).polygons(1) + found.space_check(space).polygons(1)
        if bad.is_empty():
            break
        found -= on_grid(bad.extents(space))
        found = found.sized(-half).sized(half) & found
    found = found.with_bbox_width(0, longest + 1, False).with_bbox_height(0, longest + 1, False)
    if not (found.width_check(um(layout, PIECE_WIDTH)).is_empty() and found.space_check(space).is_empty()):
        fail("fill pieces still break the width or space rule after repair")
    return found


def pieces(layout, top, name, free, sizes, space, origin):
    """Rectangles of the given sizes, largest first, each size filling what the larger ones left."""
    target = layer(layout, METALS[name]["layer"], FILLER)
    found = db.Region()
    for step, (width, height) in enumerate(sizes):
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        pitch = (um(layout, width + space), um(layout, height + space))
        remaining = db.Region()
        margin = db.Vector(um(layout, space), um(layout, space))
        placed = place(layout, top, free, f"fill_{name}_{step}", [(target, box)], pitch, origin, margin, remaining, insert=False)
        found.insert(placed[target])
        free = remaining
    return found


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj * dbu * dbu


def windows(layout, top, die, indexes, threads, window_tile):
    """(area in um2 over the die, [(window box, density %)]) of the merged shapes on the layer indexes."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(window_tile, window_tile)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.frame = die.to_dtype(layout.dbu)
    processor.input("shapes", db.RecursiveShapeIterator(layout, top, indexes))
    die_region = db.Region(die)
    processor.input("die", die_region)
    receiver = TileAreas()
    processor.output("area", receiver)
    processor.queue("_output(area, (shapes & die & _tile).area)")
    processor.execute("density")
    areas = receiver.areas
    columns = 1 + max(ix for ix, _ in areas)
    rows = 1 + max(iy for _, iy in areas)
    span = max(1, int(round(WINDOW / window_tile)))
    found = []
    for ix in range(max(1, columns - span + 1)):
        for iy in range(max(1, rows - span + 1)):
            keys = [(x, y) for x in range(ix, min(columns, ix + span)) for y in range(iy, min(rows, iy + span))]
            box = db.Box()
            for x, y in keys:
                box += db.Box(die.left + x * um(layout, window_tile), die.bottom + y * um(layout, window_tile),
                              die.left + (x + 1) * um(layout, window_tile), die.bottom + (y + 1) * um(layout, window_tile))
            box &= die
            found.append((box, 100.0 * sum(areas.get(key, 0.0) for key in keys) / (box.area() * layout.dbu * layout.dbu)))
    return sum(areas.values()), found


def densities(layout, top, die, threads, window_tile):
    """{layer: (global %, lowest window %, highest window %)} over the raster of 800 um windows at a 400 um step."""
    found = {}
    die_area = die.area() * layout.dbu * layout.dbu
    for name, number in DENSITY_LAYERS.items():
        indexes = [index for index in (layout.find_layer(number, datatype) for datatype in (DRAWING, FILLER)) if index is not None]
        total, raster = windows(layout, top, die, indexes, threads, window_tile)
        found[name] = (100.0 * total / die_area, min(pct for _, pct in raster), max(pct for _, pct in raster))
    return found


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("top")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=FILLED.gds",
                        help="a hardened block placed here, to carry its own fill and keep the top's out")
    parser.add_argument("--layers", default="Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--boxes", help="file for the fill boxes of the routing layers, in database units")
    parser.add_argument("--report", help="file for the densities")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--target", action="append", default=[], metavar="LAYER=PERCENT",
                        help="a metal's density target over the die, in place of the default")
    parser.add_argument("--window-floor", action="append", default=[], metavar="LAYER=PERCENT",
                        help="a metal's lowest density in any 800 um window, reached by closer fill in those windows only")
    options = parser.parse_args()
    floors = {}
    for setting in options.window_floor:
        name, _, percent = setting.partition("=")
        if name not in TARGET or name == "TopMetal1":
            fail(f"--window-floor names no routing metal: {setting}")
        try:
            floors[name] = float(percent)
        except ValueError:
            fail(f"--window-floor has no percentage: {setting}")
    for setting in options.target:
        name, _, percent = setting.partition("=")
        if name not in TARGET:
            fail(f"--target names no metal: {setting}")
        try:
            TARGET[name] = float(percent)
        except ValueError:
            fail(f"--target has no percentage: {setting}")

    layout = read(options.input)
    if not layout.has_cell(options.top):
        fail(f"{options.input} has no cell {options.top}")
    top = layout.cell(options.top)
    if list(top.each_parent_inst()):
        fail(f"{options.top} is placed inside another cell")
    wanted = options.layers.split(",")
    unknown = [name for name in wanted if name not in METALS and name != "Activ"]
    if unknown:
        fail(f"unknown fill layers {unknown}")

    # Die and outline of the top cell
    boundary = layout.find_layer(189, 4)
    die = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if die.empty():
        fail(f"{options.top} has no boundary shape on 189/4")
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        fail(f"shapes of {options.top} lie outside its boundary {die}")
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype == FILLER and not top.shapes(index).is_empty():
            fail(f"{options.top} already holds fill on {info.layer}/{info.datatype}")

    # Hardened blocks with their own fill
    blocks = []
    for entry in options.block:
        name, _, path = entry.partition("=")
        take_filled_block(layout, path, name)
        blocks.append(name)
    block_region = db.Region()
    cell_region = db.Region()
    front_end = [index for index in (layout.find_layer(*pair) for pair in FRONT_END) if index is not None]
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name in blocks:
            block_region.insert(instance.bbox())
        if any(not cell.bbox_per_layer(index).empty() for index in front_end):
            cell_region.insert(instance.bbox())
    if blocks and block_region.count() == 0:
        fail(f"no instance of {blocks} in {options.top}")
    block_region.merge()
    cell_region.merge()

    origin = db.Point(die.left, die.bottom)
    boxes = []
    placed_total = {}
    nearest = {}

    # Active and poly, outside every cell outline
    if "Activ" in wanted:
        inside = db.Region(die.enlarged(-um(layout, ACTIVE_EDGE), -um(layout, ACTIVE_EDGE)))
        blocked = cell_region.sized(um(layout, ACTIVE_KEEPOUT))
        free = free_area(layout, top, [TRANS], blocked, ACTIVE_KEEPOUT, inside, options.threads)
        square = um(layout, ACTIVE_SQUARE)
        bar_left = square + um(layout, 1.1)
        shapes = [(layer(layout, ACTIV, FILLER), db.Box(0, 0, square, square)),
                  (layer(layout, GATPOLY, FILLER), db.Box(bar_left, 0, bar_left + um(layout, POLY_BAR[0]), um(layout, POLY_BAR[1])))]
        pitch = (um(layout, ACTIVE_PITCH[0]), um(layout, ACTIVE_PITCH[1]))
        placed = place(layout, top, free, "fill_active", shapes, pitch, origin)
        placed_total["Activ"] = len(placed[shapes[0][0]])
        placed_total["GatPoly"] = len(placed[shapes[1][0]])

    # Metal layers, band by band until the target density
    die_um2 = die.area() * layout.dbu * layout.dbu
    trans = layout.find_layer(*TRANS)
    for name, rule in METALS.items():
        if name not in wanted:
            continue
        number = rule["layer"]
        target = layer(layout, number, FILLER)
        inside = db.Region(die.enlarged(-um(layout, rule["edge"]), -um(layout, rule["edge"])))
        layers = [(number, DRAWING), (number, PIN), (number, FILLER), (number, NOFILL), NO_METAL_FILLER]
        drawn = merged_area(layout, top, [(number, DRAWING), (number, PIN), (number, FILLER)], die, options.threads)
        density = 100.0 * drawn / die_um2
        print(f"fill_layout: {name:10s} before {density:6.2f} %", flush=True)
        def band(keepout, gap, placed, area=inside):
            blocked = placed.sized(um(layout, FILL_SPACE))
            if name != "TopMetal1":
                blocked += block_region.sized(um(layout, keepout))
            if trans is not None:
                blocked += db.Region(top.begin_shapes_rec(trans)).sized(um(layout, TRANS_KEEPOUT[name]))
            free = free_area(layout, top, layers, blocked, keepout, area, options.threads)
            if "square" in rule:
                return pieces(layout, top, name, free, [(rule["square"], rule["square"])], gap, None)
            if keepout == FAR_BAND[0]:
                return pieces(layout, top, name, free, [(FAR_SQUARE, FAR_SQUARE)], gap, origin)
            return cut(layout, free, die, gap, rule["vertical"])

        def reached(pieces):
            return 100.0 * (drawn + pieces.area() * layout.dbu * layout.dbu) / die_um2

        placed, near, nearest[name] = db.Region(), db.Region(), None
        if "square" in rule:
            trials = [(rule["keepout"], rule["space"])]
        else:
            trials = [FAR_BAND] + [(keepout, FILL_SPACE) for keepout in NEAR_BAND]
        if density < TARGET[name]:
            placed = band(*trials[0], db.Region())
            nearest[name] = trials[0][0]
            print(f"fill_layout: {name:10s} {trials[0][0]:.2f} um, {reached(placed):6.2f} %", flush=True)
        for keepout, gap in trials[1:]:
            if reached(placed) >= TARGET[name]:
                break
            trial = band(keepout, gap, placed)
            print(f"fill_layout: {name:10s} {keepout:.2f} um, {reached(placed + trial):6.2f} %", flush=True)
            if reached(placed + trial) >= TARGET[name] or keepout == trials[-1][0]:
                near = trial
                nearest[name] = keepout
                break

        # Windows under the floor get the near band again at closer
        # keep-outs, inside those windows only, so that the fill stays
        # away from the wires everywhere else. The die-wide near band is
        # kept outside them, a fill space from their edge.
        windows_low = db.Region()
        if name in floors:
            indexes = [index for index in (layout.find_layer(number, datatype) for datatype in (DRAWING, PIN, FILLER))
                       if index is not None]

            def low_windows(fill):
                top.shapes(target).insert(fill)
                _, raster = windows(layout, top, die, indexes, options.threads, WINDOW / 2)
                top.shapes(target).clear()
                return raster

            raster = low_windows(placed + near)
            for box, percent in raster:
                if percent < floors[name]:
                    windows_low.insert(box)
            windows_low.merge()
            print(f"fill_layout: {name:10s} lowest window {min(p for _, p in raster):6.2f} %, "
                  f"{sum(1 for _, p in raster if p < floors[name])} windows under {floors[name]:.0f} %", flush=True)
        if not windows_low.is_empty():
            outside = near.not_interacting(windows_low.sized(um(layout, FILL_SPACE)))
            closer = [keepout for keepout in NEAR_BAND if nearest[name] is None or keepout < nearest[name]]
            if not closer:
                fail(f"{name} has windows under {floors[name]:.0f} % with fill already at the closest keep-out")
            for keepout in closer:
                inner = band(keepout, FILL_SPACE, placed + outside, inside & windows_low)
                raster = low_windows(placed + outside + inner)
                lowest = min(p for _, p in raster)
                print(f"fill_layout: {name:10s} {keepout:.2f} um in those windows, lowest window {lowest:6.2f} %", flush=True)
                if lowest >= floors[name] or keepout == closer[-1]:
                    near = outside + inner
                    nearest[name] = keepout
                    break
        placed += near
        top.shapes(target).insert(placed)
        count = placed.count()
        density = reached(placed)
        for polygon in placed.each():
            for part in polygon.decompose_trapezoids():
                boxes.append((name, part.bbox()))
        placed_total[name] = count

    for name, count in placed_total.items():
        where = f", nearest {nearest[name]:.2f} um from the layer's metal" if nearest.get(name) else ""
        print(f"fill_layout: {name:10s} {count:8d} shapes{where}")

    # Every fill corner on the drawing grid
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype != FILLER:
            continue
        for shape in top.shapes(index).each():
            off = [point for point in shape.polygon.each_point_hull() if point.x % GRID or point.y % GRID]
            if off:
                fail(f"fill on {info.layer}/{info.datatype} off the drawing grid at {off[0]}")

    # Filled layout, without time stamps so that a rerun gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.write_context_info = False
    layout.write(options.output, save)

    if options.boxes:
        with open(options.boxes, "w") as file:
            file.write(f"# Fill boxes of {options.top}, written by scripts/fill_layout.py\n")
            for name, shape in boxes:
                file.write(f"{name} {shape.left} {shape.bottom} {shape.right} {shape.top}\n")

    # Densities after fill
    table = densities(layout, top, die, options.threads, WINDOW / 2)
    lines = [f"# Densities of {options.top}, written by scripts/fill_layout.py",
             f"# die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, windows of {WINDOW:.0f} um at a {WINDOW / 2:.0f} um step",
             f"{'layer':10s} {'die %':>7s} {'low %':>7s} {'high %':>7s}"]
    for name, (overall, low, high) in table.items():
        lines.append(f"{name:10s} {overall:7.2f} {low:7.2f} {high:7.2f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
