# ------------------------------------------------------------------
# layer_diff.py  GDS layers an ECO changed against the base
# ------------------------------------------------------------------
# $PYTHON_EXE checks/layer_diff.py compare BASE_GDS ECO_GDS COLUMNS ROWS REPORT WINDOWS
#     Compares every layer and datatype of ECO_GDS with BASE_GDS, the
#     flattened shapes of the top cell by XOR and the texts as sets, and
#     writes REPORT (changed layers by name, area changed) and WINDOWS
#     (the windows of the DRC grid of COLUMNS x ROWS that hold a changed
#     shape). Exit 1 if a layer below V1 changed or an input cannot be read.
# $PYTHON_EXE checks/layer_diff.py add-shape GDS OUT_GDS
#     Copy of GDS with one M1 box added to the top cell, for the self-test.
#
# Layer names come from the kit's layer properties under
# $FLOW_HOME/platforms/asap7/KLayout, with its LEF/DEF layer map for the
# layers that the properties leave unnamed. Every layer but M2 to M9 and
# V1 to V9 lies below V1 (front-end layers, V0, M1, pins, boundary and
# threshold implants), so a change there fails the comparison; a layer
# that the kit does not name counts as below V1. The window grid is that
# of checks/drc_windows.py: the die is the top cell's box, which starts
# at the origin, cut into COLUMNS x ROWS equal windows.

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

ROUTED = re.compile(r"^(M[2-9]|V[1-9])\b")
GENERATOR = "checks/layer_diff.py"


class LayerError(Exception):
    pass


# ------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------
def kit_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LayerError("FLOW_HOME is not set, so the kit's layer map cannot be found")
    return os.path.join(home, "platforms", "asap7", "KLayout")


def layer_names():
    """(layer, datatype) -> name, from the kit's .lyp and the layer map of its .lyt"""
    folder = kit_folder()
    properties = [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lyp")]
    if len(properties) != 1:
        raise LayerError(f"{folder} holds {len(properties)} layer property files, not one")
    names = {}
    for entry in ElementTree.parse(properties[0]).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        found = re.match(r"^(\d+)/(\d+)", source)
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if found and label:
            names[(int(found.group(1)), int(found.group(2)))] = label
    for name in sorted(os.listdir(folder)):
        if name.endswith(".lyt"):
            with open(os.path.join(folder, name)) as handle:
                for label, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
                    names.setdefault((int(layer), int(datatype)), label)
    if not names:
        raise LayerError(f"no layer names read from {folder}")
    return names


def is_routed(name):
    return bool(name and ROUTED.match(name))


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerError(f"{path} cannot be read ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayerError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


class Changes(kdb.TileOutputReceiver):
    """Area and polygon count of a layer's XOR in each window"""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.windows = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        if obj.is_empty():
            return
        centre = tile.center()
        key = (int(centre.x * dbu // self.width), int(centre.y * dbu // self.height))
        area, count = self.windows.get(key, (0.0, 0))
        self.windows[key] = (area + obj.area() * dbu * dbu, count + obj.count())


def layer_xor(base, eco, key, die, columns, rows, threads):
    width, height = die.width() / columns, die.height() / rows
    changes = Changes(width, height)
    processor = kdb.TilingProcessor()
    processor.input("base", base[0], base[1].cell_index(), base[0].layer(*key))
    processor.input("eco", eco[0], eco[1].cell_index(), eco[0].layer(*key))
    processor.dbu = base[0].dbu
    processor.tile_size(width, height)
    processor.tile_origin(0, 0)
    processor.threads = threads
    processor.output("changes", changes)
    processor.queue("_output(changes, _tile & (base ^ eco))")
    processor.execute(f"XOR of layer {key[0]}/{key[1]}")
    return changes.windows


def layer_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return set()
    found = set()
    for text in kdb.Texts(top.begin_shapes_rec(index)).each():
        found.add((text.string, text.x, text.y))
    return found


def compare(base_path, eco_path, columns, rows, report_path, windows_path):
    names = layer_names()
    base = read_gds(base_path)
    eco = read_gds(eco_path)
    if base[0].dbu != eco[0].dbu:
        raise LayerError(f"database units differ: {base[0].dbu} and {eco[0].dbu}")
    die = eco[1].dbbox()
    if die.left != 0 or die.bottom != 0:
        raise LayerError(f"the top cell's box {die} does not start at the origin, so it fits no window grid")
    threads = int(os.environ.get("THREADS", "2"))
    keys = set()
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows_out = []
    changed = []
    below = []
    windows = {}
    for key in sorted(keys):
        name = names.get(key, "")
        areas = layer_xor(base, eco, key, die, columns, rows, threads)
        before = layer_texts(base[0], base[1], key)
        after = layer_texts(eco[0], eco[1], key)
        texts = before ^ after
        area = sum(value[0] for value in areas.values())
        polygons = sum(value[1] for value in areas.values())
        for text, x, y in texts:
            spot = (int(x * base[0].dbu // (die.width() / columns)), int(y * base[0].dbu // (die.height() / rows)))
            areas.setdefault(spot, (0.0, 0))
        level = "routed" if is_routed(name) else "below V1"
        label = f"{name or 'unnamed'} ({key[0]}/{key[1]})"
        rows_out.append(f"{key[0]:>5} {key[1]:>5}  {name or 'unnamed':<20} {level:<9} {area:>12.4f} {polygons:>9} "
                        f"{len(before - after):>8} {len(after - before):>8}")
        if areas:
            changed.append(label)
            if level != "routed":
                below.append(f"{label} {area:.4f} um2")
            for spot, (value, _) in areas.items():
                entry = windows.setdefault(spot, [0.0, set()])
                entry[0] += value
                entry[1].add(name or f"{key[0]}/{key[1]}")

    failures = []
    lines = [f"# Layer comparison of {eco_path} with {base_path} ({GENERATOR})",
             f"# Layer names from {kit_folder()}; XOR of the flattened top cell, texts compared as sets",
             "",
             f"{'layer':>5} {'type':>5}  {'name':<20} {'level':<9} {'changed um2':>12} {'polygons':>9} "
             f"{'texts -':>8} {'texts +':>8}"]
    lines += rows_out
    lines.append("")
    lines.append(f"{'PASS' if not below else 'FAIL'}  {'base layers':<14} {len(below)} layers below V1 changed"
                 + (f": {'; '.join(below)}" if below else ""))
    if below:
        failures.append("base layers")
    outside = sorted(spot for spot in windows if not (0 <= spot[0] < columns and 0 <= spot[1] < rows))
    lines.append(f"{'PASS' if not outside else 'FAIL'}  {'die':<14} changes outside the {columns} x {rows} grid of "
                 f"{die.width():.3f} x {die.height():.3f} um: {len(outside)}")
    if outside:
        failures.append("die")
    lines.append(f"INFO  {'changed layers':<14} {len(changed)} of {len(keys)}"
                 + (f": {', '.join(changed)}" if changed else ""))
    lines.append(f"INFO  {'windows':<14} {len(windows)} of {columns * rows} windows hold a changed shape, "
                 f"listed in {windows_path}")
    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"layer diff: {verdict}, {len(changed)} of {len(keys)} layers changed, {len(windows)} windows, "
                 f"{len(failures)} failed items{': ' + ' '.join(failures) if failures else ''}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    width, height = die.width() / columns, die.height() / rows
    out = [f"# DRC windows that hold a shape of {eco_path} changed from {base_path}; generated by {GENERATOR}",
           f"# grid {columns} x {rows} over {die.width():.3f} x {die.height():.3f} um, as checks/drc_windows.py",
           "# column row x0_um y0_um x1_um y1_um changed_um2 layers"]
    for column, row in sorted(windows, key=lambda spot: (spot[1], spot[0])):
        area, layers = windows[(column, row)]
        names = ",".join(sorted(layer.replace(" ", "_") for layer in layers))
        out.append(f"{column} {row} {column * width:.3f} {row * height:.3f} {(column + 1) * width:.3f} "
                   f"{(row + 1) * height:.3f} {area:.4f} {names}")
    with open(windows_path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(lines[-5:]))
    return 0 if not failures else 1


# ------------------------------------------------------------------
# Bad input for the self-test
# ------------------------------------------------------------------
def add_shape(gds, out_path):
    layout, top = read_gds(gds)
    index = layout.layer(19, 0)
    die = top.bbox()
    size = kdb.Box(0, 0, int(round(0.2 / layout.dbu)), int(round(0.018 / layout.dbu)))
    for step in range(1, 100):
        spot = kdb.Vector(die.left + die.width() * step // 100, die.bottom + die.height() * step // 100)
        box = size.moved(spot)
        covered = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        if covered.area() < box.area():
            top.shapes(index).insert(box)
            layout.write(out_path)
            print(f"add-shape: one M1 box {box.to_dtype(layout.dbu)} added to {top.name}")
            return 0
    raise LayerError("no spot found where a new M1 box shows")


def main(argv):
    try:
        if len(argv) == 8 and argv[1] == "compare":
            return compare(argv[2], argv[3], int(argv[4]), int(argv[5]), argv[6], argv[7])
        if len(argv) == 4 and argv[1] == "add-shape":
            return add_shape(argv[2], argv[3])
    except (LayerError, OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"layer diff: FAIL, {error}")
        return 1
    print("usage: see the head of checks/layer_diff.py")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
