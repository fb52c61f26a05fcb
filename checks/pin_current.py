# ------------------------------------------------------------------
# pin_current.py  Supply current entering at each edge and region
# ------------------------------------------------------------------
# python3 checks/pin_current.py FLOORPLAN_REPORT IR_DIR REPORT
#
# IR_DIR holds the branch currents of the sign-off IR analysis, one
# NET.current.csv a rail. A node on M7 in the die margin lies on a
# supply pin, and the current of every branch that leaves such a node
# enters the grid there.

import csv
import re
import sys

MARGIN_LAYER = "M7"
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")


def fail(message):
    sys.exit(f"pin current: FAIL, {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: pin_current.py FLOORPLAN_REPORT IR_DIR REPORT")
    floorplan, ir_dir, report = sys.argv[1:]

    try:
        text = open(floorplan).read()
    except OSError as error:
        fail(f"no floorplan report: {error}")
    die = re.search(r"^die_um\s+([0-9.]+) x ([0-9.]+)", text, re.M)
    core = re.search(r"^core_um\s+([0-9.]+) x ([0-9.]+)", text, re.M)
    columns = [(float(a), float(b)) for a, b in re.findall(r"^macro \S+\s+\S+\s+x\s+([0-9.]+) \.\.\s+([0-9.]+)",
                                                           text, re.M)]
    if not die or not core or len(columns) != 10:
        fail(f"{floorplan} gives no die, core or ten macros")
    height = float(die.group(2))
    margin = (height - float(core.group(2))) / 2
    span = (min(c[0] for c in columns), max(c[1] for c in columns))

    def region(x):
        return "west" if x < span[0] else "east" if x > span[1] else "banks"

    rows = []
    for rail in ("VDD", "VSS"):
        path = f"{ir_dir}/{rail}.current.csv"
        totals = {}
        pins = {}
        try:
            handle = open(path)
        except OSError as error:
            fail(f"no branch currents for {rail}: {error}")
        reader = csv.DictReader(handle)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            fail(f"{path} has the columns {reader.fieldnames}")
        for row in reader:
            nodes = [(row[f"Node{n} Layer"], float(row[f"Node{n} X location"]), float(row[f"Node{n} Y location"]))
                     for n in (0, 1)]
            at_pin = [layer == MARGIN_LAYER and (y < margin or y > height - margin) for layer, x, y in nodes]
            if at_pin[0] == at_pin[1]:
                continue
            layer, x, y = nodes[0] if at_pin[0] else nodes[1]
            edge = "south" if y < margin else "north"
            current = abs(float(row["Current"]))
            key = (edge, region(x))
            totals[key] = totals.get(key, 0.0) + current
            pins[(edge, x)] = pins.get((edge, x), 0.0) + current
        if not totals:
            fail(f"{path} has no branch at a supply pin")
        rows.append((rail, totals, pins))

    with open(report, "w") as handle:
        handle.write("Supply current entering at the M7 pins, from the sign-off IR analysis, in mA.\n\n")
        handle.write(f"{'rail':<5} {'edge':<6} {'west':>8} {'banks':>8} {'east':>8} {'total':>8} "
                     f"{'pins':>5} {'largest':>8}\n")
        for rail, totals, pins in rows:
            for edge in ("north", "south"):
                parts = [1e3 * totals.get((edge, name), 0.0) for name in ("west", "banks", "east")]
                edge_pins = [value for (side, x), value in pins.items() if side == edge]
                handle.write(f"{rail:<5} {edge:<6} {parts[0]:>8.2f} {parts[1]:>8.2f} {parts[2]:>8.2f} "
                             f"{sum(parts):>8.2f} {len(edge_pins):>5} {1e3 * max(edge_pins):>8.2f}\n")
            handle.write(f"{rail:<5} {'both':<6} {'':>8} {'':>8} {'':>8} {1e3 * sum(totals.values()):>8.2f}\n")
    print(open(report).read(), end="")


if __name__ == "__main__":
    main()
