#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_picture.py  Picture of the reserve of spare cells on the die
# ------------------------------------------------------------------
"""usage: spare_picture.py FLOORPLAN_REPORT FINAL_DEF PNG

Draws the die with the macros of the floorplan report, every standard
cell of the final DEF as a grey dot, the spare gates and tie cells of
each cluster as blue bars and its spare flops red (clk) or orange
(pclk), at four pixels a micron.
"""

import re
import struct
import sys
import zlib

SCALE = 4
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (150, 170, 200)
CELL = (215, 215, 215)
GATE = (0, 60, 200)
FLOP_CLK = (220, 0, 0)
FLOP_PCLK = (240, 140, 0)
# Widths of the spare masters in um, from the kit's LVT LEF
WIDTHS = {"INVx2": 0.216, "BUFx4": 0.378, "NAND2x1": 0.324, "NOR2x1": 0.324, "AND2x2": 0.324, "OR2x2": 0.324,
          "AOI22x1": 0.54, "OAI22x1": 0.54, "AO22x1": 0.486, "XOR2x1": 0.648, "XNOR2x1": 0.648, "SDFHx1": 1.35,
          "TIELOx1": 0.162, "TIEHIx1": 0.162}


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
        sys.exit(f"spare_picture: {path} gives no units, die area or components")
    return units, die, components


def read_macros(path):
    pattern = r"^macro \S+\s+\S+\s+x\s+([0-9.]+) \.\.\s+([0-9.]+)\s+y\s+([0-9.]+) \.\.\s+([0-9.]+)"
    macros = [tuple(float(value) for value in match.groups())
              for match in re.finditer(pattern, open(path).read(), re.M)]
    if len(macros) != 10:
        sys.exit(f"spare_picture: {path} gives {len(macros)} macros, not 10")
    return macros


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
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    macros = read_macros(sys.argv[1])
    units, die, components = read_def(sys.argv[2])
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
    spares = []
    for name, master, x, y in components:
        if master.startswith(("FILLER", "TAPCELL", "fakeram", "DECAP")):
            continue
        if name.startswith("spare_"):
            spares.append((name, master, x, y))
        else:
            put(x * SCALE // units, y * SCALE // units, CELL)
    if not spares:
        sys.exit(f"spare_picture: {sys.argv[2]} holds no spare cell")
    for name, master, x, y in spares:
        kind = master.split("_ASAP7")[0]
        colour = GATE if kind != "SDFHx1" else FLOP_PCLK if "_ff_pclk_" in name else FLOP_CLK
        x0 = x * SCALE // units
        x1 = int((x / units + WIDTHS.get(kind, 0.3)) * SCALE)
        y0 = y * SCALE // units
        for px in range(x0, max(x0 + 1, x1)):
            for py in range(y0 - 1, y0 + 3):
                put(px, py, colour)
    for x in range(width):
        put(x, 0, OUTLINE)
        put(x, height - 1, OUTLINE)
    for y in range(height):
        put(0, y, OUTLINE)
        put(width - 1, y, OUTLINE)
    write_png(sys.argv[3], width, height, pixels)
    print(f"spare_picture: {len(spares)} spare cells drawn, {sys.argv[3]}")


if __name__ == "__main__":
    main()
