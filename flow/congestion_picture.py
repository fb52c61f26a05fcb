# ------------------------------------------------------------------
# congestion_picture.py  Picture and regional tally of route overflow
# ------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

SCALE = 3
COLOURS = {1: (255, 214, 0), 2: (255, 140, 0), 3: (228, 40, 0), 4: (140, 0, 0)}


def read_floorplan(path):
    text = open(path).read()
    die = re.search(r"^die_um\s+([0-9.]+) x ([0-9.]+)", text, re.M)
    core = re.search(r"^core_um\s+([0-9.]+) x ([0-9.]+)", text, re.M)
    if not die or not core:
        sys.exit(f"{path}: no die or core line")
    macros = []
    for match in re.finditer(r"^macro \S+\s+\S+\s+x\s+([0-9.]+) \.\.\s+([0-9.]+)\s+y\s+([0-9.]+) \.\.\s+([0-9.]+)",
                             text, re.M):
        x0, x1, y0, y1 = (float(v) for v in match.groups())
        macros.append((x0, y0, x1, y1))
    if len(macros) != 10:
        sys.exit(f"{path}: {len(macros)} macros, expected 10")
    die_w, die_h = float(die.group(1)), float(die.group(2))
    margin = (die_w - float(core.group(1))) / 2
    return die_w, die_h, (margin, margin, die_w - margin, die_h - margin), macros


def read_gcells(path):
    gcells = []
    entry = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("srcs:"):
            continue
        if line.startswith("violation type:"):
            entry = {"direction": line.split(":", 1)[1].split()[0].lower()}
        elif line.startswith("comment:"):
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not match:
                sys.exit(f"{path}: comment not understood: {line}")
            entry["overflow"] = int(match.group(3))
        elif line.startswith("bbox"):
            match = re.search(r"\(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
            if not match or "overflow" not in entry:
                sys.exit(f"{path}: box not understood: {line}")
            entry["box"] = tuple(float(v) for v in match.groups())
            gcells.append(entry)
            entry = {}
        else:
            sys.exit(f"{path}: line not understood: {line}")
    return gcells


def read_summary(path):
    text = open(path).read()
    overflow = re.search(r"^overflow\s+(\d+) tracks", text, re.M)
    area = re.search(r"^worst_area\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) um", text, re.M)
    if not overflow or not area:
        sys.exit(f"{path}: no overflow or worst area")
    return int(overflow.group(1)), tuple(float(v) for v in area.groups())


# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------
def regions(core, macros):
    columns = sorted({(m[0], m[2]) for m in macros})
    if len(columns) != 4:
        sys.exit(f"{len(columns)} macro columns, expected 4")
    names = ["bank 0 column A", "bank 0 channel", "bank 0 column B", "bank gap",
             "bank 1 column A", "bank 1 channel", "bank 1 column B"]
    edges = [core[0]]
    for x0, x1 in columns:
        edges += [x0, x1]
    edges.append(core[2])
    bands = [("west region", edges[0], edges[1])]
    for index, name in enumerate(names):
        bands.append((name, edges[index + 1], edges[index + 2]))
    bands.append(("east region", edges[-2], edges[-1]))
    stack_y0 = min(m[1] for m in macros)
    stack_y1 = max(m[3] for m in macros)
    return bands, stack_y0, stack_y1


def region_of(x, y, bands, stack_y0, stack_y1):
    if y < stack_y0:
        return "south strip"
    if y > stack_y1:
        return "north strip"
    for name, x0, x1 in bands:
        if x0 <= x < x1:
            return name
    return "east pin edge" if x >= bands[-1][2] else "west pin edge"


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, die_w, die_h, core, macros, gcells, area):
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def fill(box, colour):
        x0, y0, x1, y1 = (int(round(v * SCALE)) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = bytes(colour)

    def frame(box, colour, thickness=1):
        x0, y0, x1, y1 = box
        step = thickness / SCALE
        for edge in ((x0, y0, x1, y0 + step), (x0, y1 - step, x1, y1),
                     (x0, y0, x0 + step, y1), (x1 - step, y0, x1, y1)):
            fill(edge, colour)

    fill(core, (240, 240, 240))
    for macro in macros:
        fill(macro, (190, 190, 200))
        frame(macro, (90, 90, 110))
    for gcell in sorted(gcells, key=lambda g: g["overflow"]):
        fill(gcell["box"], COLOURS[min(gcell["overflow"], 4)])
    frame(core, (0, 0, 0))
    frame((area[0] - 2, area[1] - 2, area[2] + 2, area[3] + 2), (0, 60, 220), 2)
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("summary")
    parser.add_argument("gcells")
    parser.add_argument("picture")
    parser.add_argument("tally")
    args = parser.parse_args()

    die_w, die_h, core, macros = read_floorplan(args.floorplan)
    overflow, area = read_summary(args.summary)
    gcells = read_gcells(args.gcells) if overflow else []
    counted = sum(g["overflow"] for g in gcells)
    if counted != overflow:
        sys.exit(f"{args.gcells} holds {counted} tracks of overflow, the summary {overflow}")

    bands, stack_y0, stack_y1 = regions(core, macros)
    tally = {}
    for gcell in gcells:
        x0, y0, x1, y1 = gcell["box"]
        name = region_of((x0 + x1) / 2, (y0 + y1) / 2, bands, stack_y0, stack_y1)
        cells, tracks, directions = tally.get(name, (0, 0, {}))
        directions[gcell["direction"]] = directions.get(gcell["direction"], 0) + gcell["overflow"]
        tally[name] = (cells + 1, tracks + gcell["overflow"], directions)

    with open(args.tally, "w") as handle:
        handle.write(f"{'region':<18} {'x (um)':>15} {'gcells':>7} {'tracks':>7} {'share':>7} "
                     f"{'horizontal':>11} {'vertical':>9}\n")
        spans = {name: f"{x0:.1f} .. {x1:.1f}" for name, x0, x1 in bands}
        spans["south strip"] = f"y < {stack_y0:.1f}"
        spans["north strip"] = f"y > {stack_y1:.1f}"
        spans["east pin edge"] = f"x > {bands[-1][2]:.1f}"
        spans["west pin edge"] = f"x < {bands[0][1]:.1f}"
        for name in [b[0] for b in bands] + ["south strip", "north strip", "west pin edge", "east pin edge"]:
            cells, tracks, directions = tally.get(name, (0, 0, {}))
            share = 100.0 * tracks / overflow if overflow else 0.0
            handle.write(f"{name:<18} {spans.get(name, '-'):>15} {cells:>7} {tracks:>7} {share:>6.1f}% "
                         f"{directions.get('horizontal', 0):>11} {directions.get('vertical', 0):>9}\n")
        handle.write(f"{'total':<18} {'':>15} {len(gcells):>7} {counted:>7}\n")

    draw(args.picture, die_w, die_h, core, macros, gcells, area)
    print(open(args.tally).read(), end="")


if __name__ == "__main__":
    main()
