#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Windows of the die that sign-off's DRC draws judged
# =============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

# ASAP7's well, fin, gate, gate cut, select and threshold layers
FRONT_END_LAYERS = {1, 2, 7, 10, 12, 13, 16}


def window_index(path, pitch_x, pitch_y, columns, rows):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    # The front-end layers come from the cells, which are cut at the window,
    # where metal shapes may reach beyond it
    common = None
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in FRONT_END_LAYERS:
            continue
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        common = box if common is None else common & box
    if common is None or common.empty():
        raise ValueError(f"{path}: no front-end layer bounds a window")
    centre = common.center()
    column = int(centre.x // pitch_x)
    row = int(centre.y // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: centre {centre} lies outside the die")
    return column, row


def read_map(path, columns, rows):
    # North row first, as --map prints it
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("--")]
    if len(lines) != rows:
        raise ValueError(f"{path}: {len(lines)} rows, the grid has {rows}")
    judged = set()
    for number, line in enumerate(lines):
        if len(line) != columns or set(line) - {"#", "."}:
            raise ValueError(f"{path}: row {number + 1} is not {columns} characters of # and .: {line!r}")
        row = rows - 1 - number
        judged |= {(column, row) for column, mark in enumerate(line) if mark == "#"}
    return judged


def wire_windows(path, pitch_x, pitch_y, columns, rows):
    """Windows that the boxes of an ECO's changed nets touch."""
    windows = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.search(r"\bbox (\S+) (\S+) (\S+) (\S+)\s*$", line)
            if not found:
                raise ValueError(f"{path}:{number}: no box in {line.strip()!r}")
            if found.group(1) == "-":
                continue
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            for column in range(int(x0 // pitch_x), int(x1 // pitch_x) + 1):
                for row in range(int(y0 // pitch_y), int(y1 // pitch_y) + 1):
                    if not (0 <= column < columns and 0 <= row < rows):
                        raise ValueError(f"{path}:{number}: box outside the die")
                    windows.add((column, row))
    if not windows:
        raise ValueError(f"{path}: no routed box")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--map", action="store_true", help="print the grid, north row first, # for a judged window")
    parser.add_argument("--prior", metavar="MAP",
                        help="a map that --map printed for earlier runs, whose # windows count as judged; "
                             "lines that start with -- are comments")
    parser.add_argument("--wires", metavar="FILE",
                        help="changed nets of a metal ECO with their boxes (\"box X0 Y0 X1 Y1\" in um); "
                             "lists the windows that they touch and whether a run judged each")
    args = parser.parse_args()

    columns, rows = args.grid
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    union = set()
    try:
        if args.prior:
            union = read_map(args.prior, columns, rows)
            print(f"{args.prior}: {len(union)} windows judged by earlier runs")
        for run in args.runs:
            paths = sorted(glob.glob(os.path.join(run, "window*.gds")))
            if not paths:
                raise ValueError(f"{run}: no window*.gds")
            judged = {window_index(path, pitch_x, pitch_y, columns, rows) for path in paths}
            if len(judged) != len(paths):
                raise ValueError(f"{run}: {len(paths)} windows fall on {len(judged)} grid places")
            new = len(judged - union)
            union |= judged
            print(f"{run}: {len(judged)} windows, {new} not judged by the runs before it")
    except (ValueError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"together: {len(union)} of {columns * rows} windows ({100.0 * len(union) / (columns * rows):.1f}%)")
    if args.map:
        for row in reversed(range(rows)):
            print("".join("#" if (column, row) in union else "." for column in range(columns)))
    if args.wires:
        try:
            touched = wire_windows(args.wires, pitch_x, pitch_y, columns, rows)
        except (ValueError, OSError) as error:
            print(f"FAIL: {error}")
            return 1
        left = sorted(touched - union)
        print(f"changed wires: {len(touched)} windows, {len(touched) - len(left)} judged, {len(left)} not judged"
              + (": " + " ".join(f"({column},{row})" for column, row in left) if left else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
