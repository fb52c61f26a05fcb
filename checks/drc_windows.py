# ------------------------------------------------------------------
# drc_windows.py  Distinct DRC windows over several sign-off draws
# ------------------------------------------------------------------
# $PYTHON_EXE checks/drc_windows.py COLUMNS ROWS DRC_DIR [DRC_DIR ...]
#
# Each DRC_DIR is the drc folder of one sign-off run, with a clipped
# GDS for every window it checked. A window is placed on the grid of
# COLUMNS x ROWS by the centre of its V4, V5 and V6 shapes (GDS layers
# 45, 55 and 65), because the power grid puts those vias into every
# window, over the macros too, and vias are clipped exactly where wires
# and cells may reach past the window.

import glob
import sys

import klayout.db as db

WINDOW_LAYERS = (45, 55, 65)


def fail(message):
    sys.exit(f"drc windows: FAIL, {message}")


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0 or info.layer not in WINDOW_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        fail(f"{path} holds no via of the grid")
    x = box.center().x
    y = box.center().y
    return int(x // (die.width() / columns)), int(y // (die.height() / rows))


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py COLUMNS ROWS DRC_DIR [DRC_DIR ...]")
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    seen = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(f"{folder}/window*.gds"))
        reports = glob.glob(f"{folder}/window*.lyrdb")
        if not files or len(reports) != len(files):
            fail(f"{folder} has {len(files)} windows and {len(reports)} reports")
        windows = {window_of(path, columns, rows) for path in files}
        print(f"{folder:<60} {len(files):>4} windows, {len(windows):>4} distinct")
        seen |= windows
    print(f"drc windows: {len(seen)} of {columns * rows} distinct windows checked")


if __name__ == "__main__":
    main()
