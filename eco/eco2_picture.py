#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco2_picture.py  Picture of ECO 2's reconnections on the die
# ------------------------------------------------------------------
"""usage: eco2_picture.py FLOORPLAN_REPORT FINAL_DEF SPARE_TABLE NETS_FILE PNG

Draws the die with the macros of the floorplan report, every standard
cell as a grey dot, the spare clusters as green squares, the spare
cells that ECO 2 connects (SPARE_TABLE) as red squares and the routed
wires of the changed nets (NETS_FILE, one name a line) in blue, two
pixels a micron.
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
SPARE = (40, 160, 40)
WIRE = (0, 60, 220)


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
        sys.exit(f"eco2_picture: {path} gives no units, die area or components")
    return units, die, components


def read_macros(path):
    pattern = r"^macro \S+\s+\S+\s+x\s+([0-9.]+) \.\.\s+([0-9.]+)\s+y\s+([0-9.]+) \.\.\s+([0-9.]+)"
    macros = [tuple(float(value) for value in match.groups())
              for match in re.finditer(pattern, open(path).read(), re.M)]
    if len(macros) != 10:
        sys.exit(f"eco2_picture: {path} gives {len(macros)} macros, not 10")
    return macros


def read_table(path):
    with open(path) as handle:
        rows = handle.read().splitlines()[1:]
    names = {row.split(",")[0] for row in rows if row.strip()}
    if not names:
        sys.exit(f"eco2_picture: {path} names no spare cell")
    return names


def read_wires(path, nets):
    """Routed segments of NETS in the DEF, as pairs of points."""
    segments = []
    inside = False
    current = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
            if current not in nets:
                continue
            last = None
            for x, y in point.findall(stripped):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    segments.append((last, (x, y)))
                last = (x, y)
    return segments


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
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    macros = read_macros(sys.argv[1])
    units, die, components = read_def(sys.argv[2])
    added = read_table(sys.argv[3])
    nets = {line.strip().replace("\\", "") for line in open(sys.argv[4]) if line.strip()}
    segments = read_wires(sys.argv[2], nets)
    if not segments:
        sys.exit(f"eco2_picture: no routed wire of the changed nets in {sys.argv[2]}")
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
    spares = []
    for name, master, x, y in components:
        if master.startswith(("FILLER", "TAPCELL", "fakeram")):
            continue
        px, py = x * SCALE // units, y * SCALE // units
        if name in added:
            marks.append((px, py))
            found += 1
        elif name.startswith("spare_c"):
            spares.append((px, py))
        else:
            put(px, py, CELL)
    for px, py in spares:
        for dx in range(-1, 2):
            for dy in range(-1, 2):
                put(px + dx, py + dy, SPARE)
    for (x0, y0), (x1, y1) in segments:
        steps = max(abs(x1 - x0), abs(y1 - y0)) * SCALE // units + 1
        for step in range(steps + 1):
            x = (x0 + (x1 - x0) * step // steps) * SCALE // units
            y = (y0 + (y1 - y0) * step // steps) * SCALE // units
            for d in (-1, 0, 1):
                put(x + d, y, WIRE)
                put(x, y + d, WIRE)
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
        sys.exit(f"eco2_picture: {len(added) - found} cells of the patch are not in {sys.argv[2]}")
    write_png(sys.argv[5], width, height, pixels)
    print(f"eco2_picture: {found} spare cells and {len(segments)} wire segments of {len(nets)} nets drawn, {sys.argv[5]}")


if __name__ == "__main__":
    main()
