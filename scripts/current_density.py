#!/usr/bin/env python3
# ----------------------------------------------------------------------
# current_density.py    Supply grid current against the kit's DC limits
# ----------------------------------------------------------------------

"""Usage: current_density.py TECH_LEF LEVEL:DEF:IR_DIR... [--corner NAME] [--lef MACRO_LEF...]

Reads each level's supply segments from IR_DIR/VDD.current.csv and
IR_DIR/VSS.current.csv (amperes, node coordinates in um), finds the
metal width of every wire segment and the cuts of every via in the DEF's
special wires and in the supply pins of its cells and macros, and holds
each to the technology LEF's DCCURRENTDENSITY AVERAGE. Fails on any segment over its
limit, and on a missing file, an unreadable line, a layer without a
limit, a LEF limit that differs from the kit's process specification,
or a segment whose width or cuts can't be found. The sign-off report
beside each IR_DIR must have read the DEF given, and with --corner it
must give its power at that corner.
"""

import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0

# SG13G2 Process Specification, Rev. 1.2, section 2.15, Maximum Current
# Densities. Metals are in mA per um of width and vias in mA per via, for
# 11 years at 105 C (Attachment A, condition A.v).
SPECIFICATION = "SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current Densities)"
SPECIFIED = {
    "Metal1": 1.0, "Via1": 0.4, "Metal2": 2.0, "Via2": 0.4, "Metal3": 2.0,
    "Via3": 0.4, "Metal4": 2.0, "Via4": 0.4, "Metal5": 2.0, "TopVia1": 1.4,
    "TopMetal1": 15.0, "TopVia2": 10.0, "TopMetal2": 16.0,
}

failures = []


def fail(message):
    print(f"FAIL current density: {message}")
    sys.exit(1)


def note_failure(message):
    failures.append(message)
    print(f"FAIL {message}")


def text_of(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def tokens_of(path):
    text = re.sub(r"#[^\n]*", "", text_of(path))
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


# ======================================================================
# Technology LEF
# ======================================================================

def read_tech(path):
    """Routing and cut layers in stack order, each with its DC limit.

    A routing layer's limit is in mA per um of width. A cut layer's is
    per via of one cut, as the process specification gives it, and not
    per um2 of cut as LEF defines the keyword.
    """
    layers = []
    limits = {}
    kinds = {}
    pitches = {}
    lines = text_of(path).splitlines()
    name = None
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            kinds[name] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                layers.append(name)
        elif name and words[0] == "PITCH" and len(words) >= 2:
            pitches[name] = float(words[1])
        elif name and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                fail(f"{path}: unreadable line '{line.strip()}'")
            limits[name] = float(words[2])
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    # The solver merges nodes closer than half of its node pitch, which
    # is ten routing pitches and at most 10 um.
    merge_radius = {layer: min(10.0, 10 * pitch) / 2 for layer, pitch in pitches.items()}
    return layers, kinds, limits, merge_radius


def read_tech_vias(path, kinds, layers):
    """Fixed vias of the technology LEF, by name, centred at 0, in um."""
    found = {}
    lines = text_of(path).splitlines()
    name = None
    layer = None
    for line in lines:
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) >= 2 and words[-1] != ";":
            name, layer = words[1], None
            metal, cuts = defaultdict(list), []
        elif name and words[0] == "END" and words[1:] == [name]:
            routing = sorted(metal, key=layers.index)
            cut_layers = [item for item in layers if kinds.get(item) == "CUT" and len(routing) == 2
                          and layers.index(routing[0]) < layers.index(item) < layers.index(routing[1])]
            if len(routing) == 2 and len(cut_layers) == 1 and cuts:
                found[name] = (routing[0], cut_layers[0], routing[1], cuts, dict(metal))
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            rect = tuple(float(value) for value in words[1:5])
            (cuts if kinds.get(layer) == "CUT" else metal[layer]).append(rect)
    return found


# ======================================================================
# Macro LEF supply pins
# ======================================================================

def read_macro_pins(paths):
    """{macro: (width, height, {pin: [(layer, x0, y0, x1, y1)]})} of supply pins."""
    macros = {}
    for path in paths:
        words = tokens_of(path)
        index = 0
        macro = None
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                macro = words[index + 1]
                macros[macro] = [0.0, 0.0, {}]
                index += 2
                continue
            if macro and word == "SIZE":
                macros[macro][0] = float(words[index + 1])
                macros[macro][1] = float(words[index + 3])
                index += 4
                continue
            if macro and word == "PIN":
                pin = words[index + 1]
                index += 2
                supply = False
                rects = []
                layer = None
                while not (words[index] == "END" and words[index + 1] == pin):
                    if words[index] == "USE" and words[index + 1] in ("POWER", "GROUND"):
                        supply = True
                    elif words[index] == "LAYER":
                        layer = words[index + 1]
                    elif words[index] == "RECT":
                        values = [float(value) for value in words[index + 1:index + 5]]
                        rects.append((layer, *values))
                        index += 4
                    index += 1
                if supply:
                    macros[macro][2][pin] = rects
                index += 2
                continue
            if macro and word == "END" and index + 1 < len(words) and words[index + 1] == macro:
                macro = None
            index += 1
    return macros


def place_rect(rect, x, y, width, height, orient):
    """A macro's rectangle at its DEF location and orientation."""
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            fail(f"unknown orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# ======================================================================
# DEF special wires, vias and macros
# ======================================================================

class Grid:
    """The supply metal and vias of one net, in um."""

    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(int)
        self.via_bins = defaultdict(list)
        self.cut_centers = set()

    def add_via(self, bottom, x, y, cuts):
        self.vias[(bottom, round(x, 4), round(y, 4))] += cuts
        self.via_bins[(bottom, math.floor(x / BIN_UM), math.floor(y / BIN_UM))].append((x, y, cuts))

    def fewest_cuts_near(self, bottom, x, y, radius):
        found = []
        for bx in range(math.floor((x - radius) / BIN_UM), math.floor((x + radius) / BIN_UM) + 1):
            for by in range(math.floor((y - radius) / BIN_UM), math.floor((y + radius) / BIN_UM) + 1):
                found += [cuts for vx, vy, cuts in self.via_bins.get((bottom, bx, by), ())
                          if abs(vx - x) <= radius and abs(vy - y) <= radius]
        return min(found, default=0)

    def add_rect(self, layer, x0, y0, x1, y1):
        entry = (x0, y0, x1, y1)
        for bx in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
            for by in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
                self.rects[layer][(bx, by)].append(entry)

    def holding(self, layer, x, y):
        key = (math.floor(x / BIN_UM), math.floor(y / BIN_UM))
        slack = 1e-4
        return [rect for rect in self.rects[layer].get(key, ())
                if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack]


def via_geometry(definition, units, tech_vias):
    """(bottom, cut, top, [cut rects], {metal layer: [rects]}) of a via, centred at 0, in um."""
    if "rule" in definition:
        cut_x, cut_y = (value / units for value in definition["CUTSIZE"])
        space_x, space_y = (value / units for value in definition["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (value / units for value in definition["ENCLOSURE"])
        rows, columns = definition["ROWCOL"]
        bottom, cut, top = definition["LAYERS"]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        cuts = []
        for row in range(rows):
            for column in range(columns):
                left = -array_x / 2 + column * (cut_x + space_x)
                low = -array_y / 2 + row * (cut_y + space_y)
                cuts.append((left, low, left + cut_x, low + cut_y))
        metal = {
            bottom: [(-array_x / 2 - bottom_x, -array_y / 2 - bottom_y, array_x / 2 + bottom_x, array_y / 2 + bottom_y)],
            top: [(-array_x / 2 - top_x, -array_y / 2 - top_y, array_x / 2 + top_x, array_y / 2 + top_y)],
        }
        return bottom, cut, top, cuts, metal
    return tech_vias[definition["name"]]


def read_def(path, tech, tech_vias, macros):
    layers, kinds, _, _ = tech
    words = tokens_of(path)
    units = None
    vias = {}
    components = {}
    grids = {net: Grid() for net in NETS}
    net_pins = {net: set() for net in NETS}
    index = 0
    count = len(words)

    def skip_to_semicolon(position):
        while words[position] != ";":
            position += 1
        return position + 1

    while index < count:
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            units = float(words[index + 3])
            index += 4
        elif word == "VIAS" and words[index + 1] != "END":
            index += 3
            while words[index] == "-":
                name = words[index + 1]
                index += 2
                definition = {"name": name, "rects": []}
                while words[index] != ";":
                    if words[index] == "+":
                        key = words[index + 1]
                        if key == "VIARULE":
                            definition["rule"] = words[index + 2]
                            index += 3
                        elif key == "LAYERS":
                            definition["LAYERS"] = words[index + 2:index + 5]
                            index += 5
                        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                            definition[key] = [int(words[index + 2]), int(words[index + 3])]
                            index += 4
                        elif key == "ENCLOSURE":
                            definition[key] = [int(value) for value in words[index + 2:index + 6]]
                            index += 6
                        elif key == "RECT":
                            layer = words[index + 2]
                            values = [int(value) for value in words[index + 4:index + 6] + words[index + 8:index + 10]]
                            definition["rects"].append((layer, *values))
                            index += 11
                        else:
                            fail(f"{path}: via {name} has '+ {key}', which this check does not read")
                    else:
                        fail(f"{path}: unreadable via {name} at '{words[index]}'")
                index += 1
                if "rule" not in definition:
                    metal = defaultdict(list)
                    cuts = []
                    for layer, x0, y0, x1, y1 in definition["rects"]:
                        rect = (x0 / units, y0 / units, x1 / units, y1 / units)
                        (cuts if kinds.get(layer) == "CUT" else metal[layer]).append(rect)
                    routing = sorted(metal, key=layers.index)
                    cut_layers = {layer for layer, *_ in definition["rects"] if kinds.get(layer) == "CUT"}
                    if len(routing) != 2 or len(cut_layers) != 1:
                        fail(f"{path}: via {name} is not one cut layer between two metals")
                    tech_vias[name] = (routing[0], cut_layers.pop(), routing[1], cuts, dict(metal))
                else:
                    vias[name] = via_geometry(definition, units, tech_vias)
            index += 2
        elif word == "COMPONENTS" and words[index + 1] != "END":
            index += 3
            while words[index] == "-":
                name, master = words[index + 1], words[index + 2]
                end = skip_to_semicolon(index)
                body = words[index:end]
                for status in ("PLACED", "FIXED"):
                    if status in body:
                        at = body.index(status)
                        components[name] = (master, float(body[at + 2]) / units, float(body[at + 3]) / units, body[at + 5])
                index = end
            index += 2
        elif word == "SPECIALNETS" and words[index + 1] != "END":
            index += 3
            while words[index] == "-":
                net = words[index + 1]
                end = skip_to_semicolon(index)
                if net in grids:
                    read_special_net(path, words[index:end], units, vias, tech_vias, grids[net], net_pins[net])
                index = end
            index += 2
        else:
            index += 1
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    for net in NETS:
        if not grids[net].rects:
            fail(f"{path} has no special wires of {net}")

    # Supply pins of the placed macros
    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            continue
        width, height, pins = macros[master]
        for net in NETS:
            for pin in net_pins[net]:
                for layer, *rect in pins.get(pin, ()):
                    grids[net].add_rect(layer, *place_rect(rect, x, y, width, height, orient))
    return grids, units


def read_special_net(path, words, units, vias, tech_vias, grid, pins):
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 1] == "*":
            pins.add(words[index + 2])
        index += 4
    layer = None
    width = 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            width = float(words[index + 2]) / units
            last = None
            index += 3
            continue
        if word == "+":
            key = words[index + 1]
            if key == "SHAPE":
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "STYLE"):
                index += 3
                continue
            if key == "RECT" or key == "POLYGON":
                fail(f"{path}: '+ {key}' in a special net is not read by this check")
            index += 2
            continue
        if word == "(":
            x_word, y_word = words[index + 1], words[index + 2]
            x = last[0] if x_word == "*" else float(x_word) / units
            y = last[1] if y_word == "*" else float(y_word) / units
            index += 4
            if last is not None:
                half = width / 2
                grid.add_rect(layer, min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half)
            last = (x, y)
            continue
        if word in vias or word in tech_vias:
            bottom, _, top, cuts, metal = vias.get(word) or tech_vias[word]
            if last is None:
                fail(f"{path}: via {word} without a location")
            x, y = last
            grid.add_via(bottom, x, y, len(cuts))
            for cut in cuts:
                grid.cut_centers.add((bottom, round(x + (cut[0] + cut[2]) / 2, 4), round(y + (cut[1] + cut[3]) / 2, 4)))
            for metal_layer, rects in metal.items():
                for rect in rects:
                    grid.add_rect(metal_layer, x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            index += 1
            continue
        if word == ";":
            break
        fail(f"{path}: unreadable special wiring at '{word}'")


# ======================================================================
# Segments against the limits
# ======================================================================

def across(rects, horizontal):
    """The widest of the rectangles, across a segment of that direction."""
    return max((rect[3] - rect[1]) if horizontal else (rect[2] - rect[0]) for rect in rects)


def judge(level, net, csv_path, grid, tech):
    layers, kinds, limits, merge_radius = tech
    worst = {}
    feeds = defaultdict(list)
    segments = defaultdict(int)
    unresolved = defaultdict(int)
    first_unresolved = {}
    total_rows = 0
    try:
        handle = open(csv_path, newline="")
    except OSError as error:
        note_failure(f"{level} {net}: can't read {csv_path}: {error}")
        return worst
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            note_failure(f"{level} {net}: {csv_path} has the header {header}, not the solver's")
            return worst
        for number, row in enumerate(reader, 2):
            try:
                lower, x0, y0, upper, x1, y1, current = row
                x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
                amperes = abs(float(current))
            except ValueError:
                note_failure(f"{level} {net}: {csv_path} line {number} can't be read: {','.join(row)}")
                return worst
            total_rows += 1
            if lower not in layers or upper not in layers:
                note_failure(f"{level} {net}: {csv_path} line {number} names a layer that the technology LEF lacks")
                return worst
            if lower == upper:
                layer = lower
                horizontal = abs(x1 - x0) > abs(y1 - y0)
                starts = grid.holding(layer, x0, y0)
                ends = grid.holding(layer, x1, y1)
                if not starts or not ends:
                    unresolved[layer] += 1
                    first_unresolved.setdefault(layer, (x0, y0, x1, y1))
                    continue

                # A segment that crosses from one drawn shape into the next,
                # as in a cell's bent supply pin, takes the narrower of them.
                shared = [rect for rect in starts if rect in ends]
                width = across(shared, horizontal) if shared else min(across(starts, horizontal), across(ends, horizontal))
                density = amperes * 1e3 / width
                unit = "mA/um"
                detail = f"{width:.2f} um wide, ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"
            else:
                if layers.index(lower) > layers.index(upper):
                    lower, upper = upper, lower
                between = [name for name in layers[layers.index(lower) + 1:layers.index(upper)] if kinds[name] == "CUT"]
                if len(between) != 1:
                    note_failure(f"{level} {net}: {csv_path} line {number} joins {lower} and {upper}, which no single cut layer does")
                    return worst
                layer = between[0]
                upper_point = (x0, y0) if row[0] == upper else (x1, y1)
                feeds[upper].append((upper_point, amperes))
                # The solver can merge the lower node into a neighbour, so
                # the via is looked for under either node.
                keys = [(lower, round(x, 4), round(y, 4)) for x, y in ((x1, y1), (x0, y0))]
                cuts = next((grid.vias[key] for key in keys if key in grid.vias), 0) \
                    or next((1 for key in keys if key in grid.cut_centers), 0)
                if not cuts:
                    # Both nodes were merged away from the via. The fewest
                    # cuts of any via within the merge distance stand for it.
                    radius = max(merge_radius.get(lower, 0.0), merge_radius.get(upper, 0.0))
                    cuts = min((count for count in (grid.fewest_cuts_near(lower, x, y, radius) for x, y in ((x0, y0), (x1, y1)))
                                if count), default=0)
                if not cuts:
                    unresolved[layer] += 1
                    first_unresolved.setdefault(layer, (x0, y0, x1, y1))
                    continue
                density = amperes * 1e3 / cuts
                unit = "mA/cut"
                detail = f"{cuts} cuts at ({x0:.2f}, {y0:.2f})"
            if layer not in limits:
                note_failure(f"{level} {net}: the technology LEF gives {layer} no DCCURRENTDENSITY")
                return worst
            segments[layer] += 1
            if layer not in worst or density > worst[layer][0]:
                worst[layer] = (density, unit, detail)
    if total_rows == 0:
        note_failure(f"{level} {net}: {csv_path} holds no segment")
    for layer, missing in sorted(unresolved.items(), key=lambda item: layers.index(item[0])):
        x0, y0, x1, y1 = first_unresolved[layer]
        note_failure(f"{level} {net} {layer}: {missing} segments lie on no supply metal or via of the DEF and macro pins, "
                     f"the first ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    # Sign-off feeds the net over the whole of its pins, so the pin layer
    # carries no current in the solution and its figure stands for
    # nothing. What each pin strap takes through its vias is printed for
    # the chip's feed instead, and is not judged.
    fed = max(worst, key=layers.index, default=None)
    if fed and kinds[fed] == "ROUTING" and worst[fed][0] < 1e-6:
        straps = defaultdict(float)
        for (x, y), amperes in feeds[fed]:
            rects = grid.holding(fed, x, y)
            if not rects:
                note_failure(f"{level} {net} {fed}: a via at ({x:.2f}, {y:.2f}) lands on no {fed} strap")
                return worst
            straps[max(rects, key=lambda rect: max(rect[2] - rect[0], rect[3] - rect[1]))] += amperes
        if not straps:
            note_failure(f"{level} {net} {fed}: no via takes current from the pin layer")
            return worst
        print(f"NOTE {level:<14} {net:<4} {fed:<10} {sum(straps.values()) * 1e3:.2f} mA enter the grid from the pins")
        strap, amperes = max(straps.items(), key=lambda item: item[1])
        width = min(strap[2] - strap[0], strap[3] - strap[1])
        print(f"NOTE {level:<14} {net:<4} {fed:<10} pin layer, fed whole in the solution; the strap at "
              f"({strap[0]:.2f}, {strap[1]:.2f}) to ({strap[2]:.2f}, {strap[3]:.2f}) takes the most, {amperes * 1e3:.2f} mA "
              f"over {width:.2f} um ({amperes * 1e3 / width:.2f} mA/um if fed at one end only, limit {limits[fed]:.2f})")
    for layer in sorted(worst, key=layers.index):
        density, unit, detail = worst[layer]
        limit = limits[layer]
        ratio = density / limit
        verdict = "PASS" if ratio <= 1.0 else "FAIL"
        line = (f"{verdict} {level:<14} {net:<4} {layer:<10} {segments[layer]:>7} segments  "
                f"worst {density:9.4f} {unit:<6} limit {limit:5.2f}  {100 * ratio:6.2f}% of limit  margin {limit - density:8.4f}  {detail}")
        print(line)
        if ratio > 1.0:
            failures.append(line)
    return worst


def power_of(level, ir_dir, corner, def_path):
    """The level's power and its corner, from the sign-off report of the run."""
    path = os.path.join(os.path.dirname(os.path.normpath(ir_dir)), "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        milliwatts = report["figures"]["power_mw"]
        text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        found = re.search(r"corner (\S+)", text)[1]
        inputs = report["inputs"].values()
    except (OSError, ValueError, KeyError, TypeError, AttributeError, StopIteration):
        note_failure(f"{level}: {path} gives no power, corner and inputs")
        return
    print(f"{level}: {milliwatts:.1f} mW on the workload at {found} ({path})")
    if corner and found != corner:
        note_failure(f"{level}: the run in {path} is at {found}, not {corner}")

    # A solution of another layout puts segments where this DEF has no metal
    digest = hashlib.sha256()
    try:
        with open(def_path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"can't read {def_path}: {error}")
    if digest.hexdigest() not in inputs:
        note_failure(f"{level}: the run in {path} read another DEF than {def_path}")


def main(argv):
    corner = None
    if "--corner" in argv:
        at = argv.index("--corner")
        corner = argv[at + 1]
        argv = argv[:at] + argv[at + 2:]
    if "--lef" in argv:
        split = argv.index("--lef")
        arguments, macro_lefs = argv[:split], argv[split + 1:]
    else:
        arguments, macro_lefs = argv, []
    if len(arguments) < 2:
        fail(__doc__.strip().splitlines()[0])
    tech_path = arguments[0]
    tech = read_tech(tech_path)
    layers, kinds, limits, _ = tech
    tech_vias = read_tech_vias(tech_path, kinds, layers)
    macros = read_macro_pins(macro_lefs)

    print("Limits of the technology LEF (DCCURRENTDENSITY AVERAGE), held to the kit's")
    print(f"{SPECIFICATION},")
    print("which gives them for 11 years at 105 C:")
    for layer in layers:
        if layer in limits:
            print(f"  {layer:<10} {limits[layer]:5.1f} {'mA per um of width' if kinds[layer] == 'ROUTING' else 'mA per via (cut)'}")
    print("Metal1 under 0.36 um and Metal2 to Metal5 under 0.3 um wide are held to the limit per um")
    print("of width, which is lower than the fixed current that the section gives such lines.")
    print("The currents are those of the fast corner, the largest that the block draws, and the")
    print("section gives no limit above 105 C.")
    for layer in sorted(limits, key=layers.index):
        if layer not in SPECIFIED or not math.isclose(limits[layer], SPECIFIED[layer]):
            note_failure(f"{layer}: the technology LEF gives {limits[layer]}, the process specification "
                         f"{SPECIFIED.get(layer, 'no limit')}")

    for level_argument in arguments[1:]:
        parts = level_argument.split(":")
        if len(parts) != 3:
            fail(f"'{level_argument}' is not LEVEL:DEF:IR_DIR")
        level, def_path, ir_dir = parts
        power_of(level, ir_dir, corner, def_path)
        grids, _ = read_def(def_path, tech, tech_vias, macros)
        for net in NETS:
            judge(level, net, f"{ir_dir}/{net}.current.csv", grids[net], tech)

    if failures:
        print(f"FAIL current density: {len(failures)} findings")
        return 1
    print("PASS current density: every supply segment of every level is within the kit's DC limit for 105 C")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
