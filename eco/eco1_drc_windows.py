#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco1_drc_windows.py  DRC windows that hold the ECO's changes
# ------------------------------------------------------------------
"""usage: eco1_drc_windows.py START_DEF ECO_DEF PATCH_FILE REPORT DRC_DIR [DRC_DIR ...]

Finds the windows of the sign-off DRC grid (20 x 16 over the die) that
hold a cell the ECO added or a wire of a net whose routing differs from
the start layout, and which of them the DRC runs of DRC_DIR checked on
the ECO's layout. The windows of each run are read by checks/drc_windows.py.
"""

import glob
import importlib.util
import re
import sys

COLUMNS, ROWS = 20, 16


def fail(message):
    sys.exit(f"eco1 drc windows: FAIL, {message}")


def load_windows_module():
    spec = importlib.util.spec_from_file_location("drc_windows", "checks/drc_windows.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_def(path):
    units = die = None
    components = {}
    nets = {}
    section = None
    current = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = [line]
                elif current:
                    nets[current].append(line)
    if units is None or die is None or not components or not nets:
        fail(f"{path} gives no units, die, components or nets")
    return units, die, components, {name: "".join(lines) for name, lines in nets.items()}


def route_segments(text):
    """Wire segments of a net's routing, as pairs of points in DEF units."""
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    body = re.sub(r"RECT\s*\([^)]*\)", " ", text[start:])
    segments = []
    for path in re.split(r"\bNEW\b|\+ ROUTED", body):
        points = []
        x = y = None
        for first, second in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
            x = int(first) if first != "*" else x
            y = int(second) if second != "*" else y
            if x is not None and y is not None:
                points.append((x, y))
        if len(points) == 1:
            segments.append((points[0], points[0]))
        segments.extend(zip(points, points[1:]))
    return segments


def main():
    if len(sys.argv) < 6:
        fail("usage: eco1_drc_windows.py START_DEF ECO_DEF PATCH_FILE REPORT DRC_DIR [DRC_DIR ...]")
    start_def, eco_def, patch, report = sys.argv[1:5]
    folders = sys.argv[5:]
    _, _, _, start_nets = read_def(start_def)
    units, die, components, eco_nets = read_def(eco_def)
    width, height = die[0] / COLUMNS, die[1] / ROWS

    def window(x, y):
        return min(int(x // width), COLUMNS - 1), min(int(y // height), ROWS - 1)

    added = set()
    with open(patch) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in ("flop", "cell"):
                added.add(fields[1])
    added |= {name for name in components if name.startswith(("eco1_hold", "eco1_scan"))}
    missing = [name for name in added if name not in components]
    if missing or not added:
        fail(f"{len(missing)} cells of the patch are not placed in {eco_def}")

    cells = {}
    for name in added:
        key = window(*components[name])
        cells[key] = cells.get(key, 0) + 1

    def routing(text):
        start = text.find("+ ROUTED")
        return text[start:] if start >= 0 else ""

    changed = [name for name, text in eco_nets.items()
               if name not in start_nets or routing(text) != routing(start_nets[name])]
    wires = {}
    for name in changed:
        keys = set()
        for (x0, y0), (x1, y1) in route_segments(eco_nets[name]):
            if not (0 <= min(x0, x1) and max(x0, x1) <= die[0] and 0 <= min(y0, y1) and max(y0, y1) <= die[1]):
                fail(f"net {name} has a wire outside the die")
            (c0, r0), (c1, r1) = window(x0, y0), window(x1, y1)
            keys |= {(c, r) for c in range(min(c0, c1), max(c0, c1) + 1) for r in range(min(r0, r1), max(r0, r1) + 1)}
        for key in keys:
            wires[key] = wires.get(key, 0) + 1

    windows_module = load_windows_module()
    checked = {}
    for folder in folders:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        if not files:
            fail(f"{folder} holds no checked window")
        for path in files:
            checked.setdefault(windows_module.window_of(path, COLUMNS, ROWS), []).append(folder)

    touched = sorted(set(cells) | set(wires), key=lambda key: (key[1], key[0]))
    lines = [f"Generated by eco/eco1_drc_windows.py from {eco_def}. Do not edit.",
             f"Windows of the {COLUMNS} x {ROWS} DRC grid ({width / units:.3f} x {height / units:.3f} um) "
             f"that hold the ECO's {len(added)} cells or wires of its {len(changed)} rerouted nets",
             "",
             f"{'window':<8} {'x um':>15} {'y um':>15} {'cells':>6} {'nets':>5}  checked by"]
    for column, row in touched:
        runs = sorted(set(checked.get((column, row), [])))
        label = ", ".join(folder.rstrip("/").split("/")[-2] for folder in runs) if runs else "not checked"
        lines.append(f"{column:>2},{row:<5} {column * width / units:7.1f}-{(column + 1) * width / units:<7.1f} "
                     f"{row * height / units:7.1f}-{(row + 1) * height / units:<7.1f} "
                     f"{cells.get((column, row), 0):>6} {wires.get((column, row), 0):>5}  {label}")
    done = sum(1 for key in touched if key in checked)
    lines += ["", f"eco1 drc windows: {done} of {len(touched)} windows with ECO changes checked by "
                  f"{len(folders)} runs on the ECO's layout, {len(touched) - done} not checked"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
