#!/usr/bin/env python3
# ----------------------------------------------------------------------
# repair_count.py       Cells, area and repair changes of a routed level
# ----------------------------------------------------------------------
#
# Usage: repair_count.py SYNTH.v ROUTED.def LEF...
#
# Counts the routed level's cells with a logic function (fill, taps,
# antenna diodes and spares left out) and their area, the buffers that
# repair inserted (named by the layout tool's repair and tree steps), and
# the synthesized cells that repair resized to another master, a
# flip-flop swapped for its scan twin of the same drive aside.

import re
import sys

REPAIR_PREFIXES = ("rebuffer", "split", "fanout", "load_slew", "hold", "wire", "max_cap", "max_length")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tielo|tiehi)|^(TAP|FILLER|PHY)")


def fail(message):
    print(f"FAIL repair_count: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    name = tokens[1]
                elif name and len(tokens) >= 4 and tokens[0] == "SIZE":
                    sizes[name] = float(tokens[1]) * float(tokens[3])
                elif name and tokens[:2] == ["END", name]:
                    name = None
    return sizes


def read_synth(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no cell in {path}")
    return cells


def read_def(path):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        fail(f"no component in {path}")
    return cells


def main():
    if len(sys.argv) < 4:
        fail("give the synthesized netlist, the routed DEF and the LEFs")
    synth = read_synth(sys.argv[1])
    routed = read_def(sys.argv[2])
    sizes = read_lef_sizes(sys.argv[3:])

    logic = 0
    area = 0.0
    inserted = 0
    resized = 0
    for name, master in routed.items():
        if not master.startswith("sg13g2_") or PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        logic += 1
        area += sizes[master]
        if name not in synth:
            if re.match(r"^(%s)\d+$" % "|".join(REPAIR_PREFIXES), name):
                inserted += 1
        elif synth[name].replace("_dfrbpq_", "_sdfrbpq_") != master:
            # a flip-flop swapped for its scan twin is not a resize
            resized += 1
    print(f"repair_count cells {logic}")
    print(f"repair_count area_um2 {area:.0f}")
    print(f"repair_count inserted_buffers {inserted}")
    print(f"repair_count resized {resized}")


if __name__ == "__main__":
    main()
