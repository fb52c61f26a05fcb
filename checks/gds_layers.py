# ------------------------------------------------------------------
# gds_layers.py  No shapes above M7 in the final GDS
# ------------------------------------------------------------------
# Run with the Python that holds the klayout module:
#   $PYTHON_EXE checks/gds_layers.py GDS REPORT

import sys

import klayout.db as kdb

# GDS layer numbers of the kit's stack above M7
ABOVE_M7 = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
ROUTING = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}


def shape_count(cell, index):
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def main():
    if len(sys.argv) != 3:
        print("gds layer check: FAIL, usage: gds_layers.py GDS REPORT")
        return 1
    gds, report = sys.argv[1:]

    failures = []
    rows = []
    try:
        layout = kdb.Layout()
        layout.read(gds)
    except Exception as error:
        print(f"gds layer check: FAIL, {gds} could not be read ({error})")
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        failures.append(f"{len(tops)} top cells, expected one")
    else:
        top = tops[0]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = shape_count(top, index)
            name = ABOVE_M7.get(info.layer, ROUTING.get(info.layer, ""))
            rows.append((info.layer, info.datatype, name, count))
            if info.layer in ABOVE_M7 and count:
                failures.append(f"{count} shapes on {name} ({info.layer}/{info.datatype})")
        drawn = {layer for layer, datatype, name, count in rows if layer in ROUTING and count}
        if len(drawn) != len(ROUTING):
            absent = [ROUTING[layer] for layer in sorted(ROUTING) if layer not in drawn]
            failures.append(f"no shapes on {' '.join(absent)}: not a routed layout")

    with open(report, "w") as handle:
        handle.write(f"{'layer':>6} {'type':>5} {'name':<5} {'shapes':>10}\n")
        for layer, datatype, name, count in sorted(rows):
            handle.write(f"{layer:>6} {datatype:>5} {name:<5} {count:>10}\n")
        handle.write("\n")
        for failure in failures:
            handle.write(f"failure: {failure}\n")
        verdict = "FAIL" if failures else "PASS"
        handle.write(f"gds layer check: {verdict}\n")

    with open(report) as handle:
        print(handle.read(), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
