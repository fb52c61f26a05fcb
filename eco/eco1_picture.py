#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco1_picture.py  Picture of the ECO's cells on the die
# ------------------------------------------------------------------
"""usage: eco1_picture.py FLOORPLAN_REPORT FINAL_DEF PATCH_FILE PNG

Draws the die with the macros of the floorplan report, every standard cell as a grey dot, and the
cells that ECO 1 added (those of PATCH_FILE and the hold buffers named
eco1_hold* and eco1_scan*) as red squares, two pixels a micron.
"""

import re
import struct
import sys
import zlib

SCALE = 2
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (150, 170, 200)
CELL = (205, 205, 205)
NEW = (220, 0, 0)


def read_def(path):
    units = None
    die = None
    components = []
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            else:
                match = component.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y)))
    if units is None or die is None or not components:
        sys.exit(f"eco1_picture: {path} gives no units, die area or components")
    return units, die, components


def read_macros(path):
    pattern = r"^macro \S+\s+\S+\s+x\s+([0-9.]+) \.\.\s+([0-9.]+)\s+y\s+([0-9.]+) \.\.\s+([0-9.]+)"
    macros = [tuple(float(value) for value in match.groups())
              for match in re.finditer(pattern, open(path).read(), re.M)]
    if len(macros) != 10:
        sys.exit(f"eco1_picture: {path} gives {len(macros)} macros, not 10")
    return macros


def read_patch(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("flop", "cell"):
                names.add(fields[1])
    if not names:
        sys.exit(f"eco1_picture: {path} names no cell")
    return names


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    macros = read_macros(sys.argv[1])
    units, die, components = read_def(sys.argv[2])
    added = read_patch(sys.argv[3])
    width = die[0] * SCALE // units + 1
    height = die[1] * SCALE // units + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][x] = colour

    for x0, x1, y0, y1 in macros:
        for x in range(int(x0 * SCALE), int(x1 * SCALE) + 1):
            for y in range(int(y0 * SCALE), int(y1 * SCALE) + 1):
                put(x, y, MACRO)
    found = 0
    marks = []
    for name, master, x, y in components:
        if master.startswith(("FILLER", "TAPCELL", "fakeram")):
            continue
        px, py = x * SCALE // units, y * SCALE // units
        if name in added or name.startswith(("eco1_hold", "eco1_scan")):
            marks.append((px, py))
            found += 1
        else:
            put(px, py, CELL)
    for px, py in marks:
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                put(px + dx, py + dy, NEW)
    for x in range(width):
        put(x, 0, OUTLINE)
        put(x, height - 1, OUTLINE)
    for y in range(height):
        put(0, y, OUTLINE)
        put(width - 1, y, OUTLINE)
    if found < len(added):
        sys.exit(f"eco1_picture: {len(added) - found} cells of the patch are not in {sys.argv[2]}")
    write_png(sys.argv[4], width, height, pixels)
    print(f"eco1_picture: {found} new cells drawn, {sys.argv[4]}")


if __name__ == "__main__":
    main()
