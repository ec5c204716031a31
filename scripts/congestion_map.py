#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py     Global-route overflow map of the top
# ----------------------------------------------------------------------

"""Usage: congestion_map.py DEF CONGESTION_REPORT PNG LEF...

Draws the global router's congestion report over the die, with the
lanes and SRAMs outlined, and prints the overflow by region. Fails when
a report line can't be read.
"""

import re
import struct
import sys
import zlib

WIDTH = 800
REGION_MARGIN = 30.0


def fail(message):
    print(f"FAIL congestion map: {message}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(def_file, sizes):
    units = None
    die = None
    blocks = []
    in_components = False
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    blocks.append((found.group(1), found.group(2), (x, y, x + width, y + height)))
    if die is None:
        fail(f"no DIEAREA in {def_file}")
    return die, blocks


def read_report(report_file):
    entries = []
    kind = None
    congestion = None
    with open(report_file) as report:
        for line in report:
            line = line.strip()
            if not line or line.startswith("srcs:"):
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("comment:"):
                found = re.search(r"congestion:(\d+)", line)
                if not found:
                    fail(f"unread line '{line}'")
                congestion = int(found.group(1))
            elif line.startswith("bbox"):
                found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not found or congestion is None:
                    fail(f"unread line '{line}'")
                box = tuple(float(value) for value in found.groups())
                entries.append((kind, congestion, box))
                congestion = None
            else:
                fail(f"unread line '{line}'")
    return entries


# ======================================================================
# Regions
# ======================================================================

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def region_of(box, lanes, srams):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name, _, lane in lanes:
        if lane[1] <= y <= lane[3] and abs(x - lane[2]) <= REGION_MARGIN:
            return "lane east pins"
        if lane[0] <= x <= lane[2] and lane[1] <= y <= lane[3]:
            return "over a lane"
    column_x0 = min(lane[0] for _, _, lane in lanes)
    column_x1 = max(lane[2] for _, _, lane in lanes)
    if column_x0 <= x <= column_x1:
        return "lane gaps"
    for name, _, sram in srams:
        grown = (sram[0] - REGION_MARGIN, sram[1] - REGION_MARGIN, sram[2] + REGION_MARGIN, sram[3] + REGION_MARGIN)
        if overlaps(box, grown):
            found = re.search(r"(fft_bank\d|twiddle|fir_sum\d|fir_coef|fifo_low|fifo_high)", name)
            return "beside " + (found.group(1) if found else name)
    sram_x0 = min(sram[0] for _, _, sram in srams)
    if column_x1 < x < sram_x0:
        return "spine"
    return "elsewhere"


# ======================================================================
# Picture
# ======================================================================

def write_png(file_name, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(file_name, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw(file_name, die, blocks, entries):
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def to_pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = height - 1 - int((box[3] - die[1]) * scale)
        y1 = max(y0 + 1, height - 1 - int((box[1] - die[1]) * scale))
        return max(0, x0), max(0, y0), min(WIDTH, x1), min(height, y1)

    def fill(box, colour):
        x0, y0, x1, y1 = to_pixels(box)
        for row in range(y0, y1):
            for column in range(x0, x1):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)

    def outline(box, colour):
        x0, y0, x1, y1 = to_pixels(box)
        for column in range(x0, x1):
            for row in (y0, y1 - 1):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)
        for row in range(y0, y1):
            for column in (x0, x1 - 1):
                pixels[(row * WIDTH + column) * 3:(row * WIDTH + column) * 3 + 3] = bytes(colour)

    for _, master, box in blocks:
        fill(box, (225, 235, 225) if master == "tracking_lane" else (220, 225, 240))
    for _, congestion, box in sorted(entries, key=lambda entry: entry[1]):
        shade = min(1.0, congestion / 10.0)
        fill(box, (255, int(200 * (1 - shade)), 0))
    for _, master, box in blocks:
        outline(box, (0, 110, 0) if master == "tracking_lane" else (0, 0, 160))
    outline(die, (0, 0, 0))
    write_png(file_name, pixels, WIDTH, height)


# ======================================================================
# Main
# ======================================================================

def main():
    if len(sys.argv) < 5:
        fail("usage: congestion_map.py DEF CONGESTION_REPORT PNG LEF...")
    def_file, report_file, png_file = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, blocks = read_def(def_file, sizes)
    lanes = [block for block in blocks if block[1] == "tracking_lane"]
    srams = [block for block in blocks if block[1] != "tracking_lane"]
    if not lanes or not srams:
        fail(f"found {len(lanes)} lanes and {len(srams)} SRAMs in {def_file}")
    entries = read_report(report_file)

    totals = {}
    for kind, congestion, box in entries:
        region = region_of(box, lanes, srams)
        count, overflow = totals.get(region, (0, 0))
        totals[region] = (count + 1, overflow + congestion)
    print(f"congestion map: {len(entries)} congested tiles, {sum(entry[1] for entry in entries)} tracks over")
    for region, (count, overflow) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"  {region:<24} {count:6d} tiles {overflow:7d} tracks")
    draw(png_file, die, blocks, entries)
    print(f"congestion map: wrote {png_file}")


if __name__ == "__main__":
    main()
