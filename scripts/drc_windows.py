#!/usr/bin/env python3
import argparse
import glob
import sys

import klayout.db as db

# The die is cut into 21 x 17 windows of about 9.9 x 9.5 um. Sign-off writes each
# window it reads as a GDS of the shapes that touch it; the vias of a window lie
# inside it, so their box locates the window.
COLUMNS, ROWS = 21, 17
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def windows_of(folder, width, height):
    found = set()
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"{folder}: no window files in drc/")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += layout.top_cell().bbox_per_layer(index)
        if box.empty():
            sys.exit(f"{path}: no via to locate the window by")
        box = box.to_dtype(layout.dbu)
        centre_x, centre_y = (box.left + box.right) / 2, (box.bottom + box.top) / 2
        found.add((int(centre_x // (width / COLUMNS)), int(centre_y // (height / ROWS))))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that sign-off runs have read.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    arguments = parser.parse_args()

    read = set()
    for folder in arguments.runs:
        windows = windows_of(folder, *arguments.die)
        print(f"{folder}: {len(windows)} windows, {len(windows - read)} not read before")
        read |= windows
    print(f"{len(read)} of {COLUMNS * ROWS} windows read, {COLUMNS * ROWS - len(read)} never")
    for row in reversed(range(ROWS)):
        print("".join("#" if (column, row) in read else "." for column in range(COLUMNS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
