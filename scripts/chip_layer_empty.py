#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chip_layer_empty.py   No shape on the chip's layers in a block's GDS
# ----------------------------------------------------------------------

# Usage: chip_layer_empty.py TOP_CELL GDS [TOP_CELL GDS ...]
# TopMetal2 (GDS layer 134) and the TopVia2 cuts below it (133) belong
# to the chip over the whole block. Every datatype of both layers counts,
# pins and fill included, through the whole hierarchy of the top cell.
# Prints one PASS or FAIL line a file and exits 1 on any FAIL.

import sys

import klayout.db as kdb

CHIP_LAYERS = {134: "TopMetal2", 133: "TopVia2"}


def check(top_name, path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL chip_layer {path}: cannot read ({error})")
        return False
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL chip_layer {path}: no cell {top_name}")
        return False
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in CHIP_LAYERS:
            shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
            if shapes:
                name = f"{CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})"
                counts[name] = counts.get(name, 0) + shapes
    if counts:
        listed = ", ".join(f"{count} on {name}" for name, count in sorted(counts.items()))
        print(f"FAIL chip_layer {top_name}: {listed} in {path}")
        return False
    print(f"PASS chip_layer {top_name}: no shape on TopMetal2 or TopVia2 in {path}")
    return True


def main():
    args = sys.argv[1:]
    if not args or len(args) % 2:
        print("usage: chip_layer_empty.py TOP_CELL GDS [TOP_CELL GDS ...]")
        sys.exit(2)
    results = [check(args[i], args[i + 1]) for i in range(0, len(args), 2)]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
