# $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER... [--die W H] [--point X Y]...
# Sign-off's drc check clips the GDS to windows of a grid of 18 by 9 over the die and runs the deck
# on each window file. A window is named here by its column and row, read from the clip box: the
# union of every layer whose shapes fit in one window and its halo. Where that union spans the
# whole window, its lower left corner less the halo names the window, and otherwise its centre.

import argparse
import pathlib
import sys

import klayout.db as db

COLUMNS = 18
ROWS = 9
HALO = 0.6


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    step_x = width / COLUMNS
    step_y = height / ROWS
    union = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > step_x + 2 * HALO + 0.1 or box.height() > step_y + 2 * HALO + 0.1:
            continue
        union = box if union is None else union + box
    if union is None:
        sys.exit(f"DRC WINDOWS FAIL: {path} holds no clipped shape")
    if union.width() > step_x + HALO:
        column = round((union.left + HALO) / step_x)
    else:
        column = int(union.center().x // step_x)
    if union.height() > step_y + HALO:
        row = round((union.bottom + HALO) / step_y)
    else:
        row = int(union.center().y // step_y)
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--die", nargs=2, type=float, default=[179.28, 89.64])
    parser.add_argument("--point", nargs=2, type=float, action="append", default=[])
    arguments = parser.parse_args()
    width, height = arguments.die

    covered = set()
    for folder in arguments.folders:
        files = sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            sys.exit(f"DRC WINDOWS FAIL: no window files in {folder}")
        windows = [window_of(path, width, height) for path in files]
        if len(set(windows)) != len(windows):
            sys.exit(f"DRC WINDOWS FAIL: {folder} names one window twice")
        covered.update(windows)
        names = " ".join(f"{column},{row}" for column, row in sorted(windows))
        print(f"{folder}: {len(windows)} windows (column,row): {names}")

    total = COLUMNS * ROWS
    print(f"together: {len(covered)} of {total} windows, {100.0 * len(covered) / total:.1f}% of the die")
    unchecked = sorted((column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in covered)
    print(f"not checked: {len(unchecked)} windows: " + " ".join(f"{column},{row}" for column, row in unchecked))
    step_x = width / COLUMNS
    step_y = height / ROWS
    for x, y in arguments.point:
        window = (int(x // step_x), int(y // step_y))
        state = "checked" if window in covered else "not checked"
        print(f"point {x:.3f} {y:.3f}: window {window[0]},{window[1]} {state}")


main()
