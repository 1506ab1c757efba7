#!/usr/bin/env python3
# DRC windows drawn by sign-off
# usage: $PYTHON_EXE scripts/drc_windows.py [--die WIDTH HEIGHT] [--nets DEF NET_LIST] SIGNOFF_OUT...
"""Count the distinct windows of the die that one or more sign-off DRC draws
checked. Each draw leaves its clips as drc/window*.gds. A clip is one
window of a grid of about 10 um plus a halo (24 x 15 on the two-bank die of
237.6 x 149.04 um, 29 x 18 on the four-bank die of 284.688 x 179.28 um, the
default), so the centre of its widest via layer names the window. A clip
with no via, as in the keep-out, is placed by its small shapes.

With --nets, the windows that the routing of the listed nets crosses in
the DEF are counted too, with those of them that the draws checked.
"""

import glob
import math
import os
import re
import sys

import klayout.db as db

DIE_WIDTH, DIE_HEIGHT = 284.688, 179.28
WINDOW = 10.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer in VIA_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        found = top.dbbox_per_layer(index)
        if not found.empty() and (box.empty() or found.area() > box.area()):
            box = found
    if box.empty():
        for index in layout.layer_indexes():
            found = top.dbbox_per_layer(index)
            if not found.empty() and found.width() < 12 and found.height() < 12:
                box = box + found
    if box.empty() or box.width() > 12 or box.height() > 12:
        fail(f"no window found in {path}")
    centre = box.center()
    window = int(centre.x // (DIE_WIDTH / COLUMNS)), int(centre.y // (DIE_HEIGHT / ROWS))
    if not (0 <= window[0] < COLUMNS and 0 <= window[1] < ROWS):
        fail(f"{path} lies outside the {COLUMNS} x {ROWS} grid of the die")
    return window


def net_windows(def_path, list_path):
    """Windows that the routing of the listed nets crosses."""
    wanted = set(open(list_path).read().split())
    if not wanted:
        fail(f"no nets in {list_path}")
    units = None
    windows = set()
    found = set()
    inside = False
    current = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                current = line.split()[1]
                if current in wanted:
                    found.add(current)
            elif inside and current in wanted and ("+ ROUTED" in line or line.split()[:1] == ["NEW"]):
                if units is None:
                    fail(f"no units in {def_path}")
                last = None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line):
                    if last is not None:
                        x = last[0] if x == "*" else x
                        y = last[1] if y == "*" else y
                    if x == "*" or y == "*":
                        continue
                    point = (float(x) / units, float(y) / units)
                    start = point if last is None else (float(last[0]) / units, float(last[1]) / units)
                    steps = max(1, int(max(abs(point[0] - start[0]), abs(point[1] - start[1])) / 1.0))
                    for step in range(steps + 1):
                        px = start[0] + (point[0] - start[0]) * step / steps
                        py = start[1] + (point[1] - start[1]) * step / steps
                        windows.add((int(px // (DIE_WIDTH / COLUMNS)), int(py // (DIE_HEIGHT / ROWS))))
                    last = (x, y)
    missing = wanted - found
    if missing:
        fail(f"{len(missing)} listed nets are not in {def_path}, such as {sorted(missing)[0]}")
    return windows


def main():
    global DIE_WIDTH, DIE_HEIGHT, COLUMNS, ROWS
    args = sys.argv[1:]
    if args[:1] == ["--die"]:
        if len(args) < 3:
            fail("--die takes a width and a height in um")
        DIE_WIDTH, DIE_HEIGHT = float(args[1]), float(args[2])
        args = args[3:]
    nets = None
    if args[:1] == ["--nets"]:
        if len(args) < 3:
            fail("--nets takes a DEF and a list of nets")
        nets = args[1:3]
        args = args[3:]
    COLUMNS, ROWS = math.ceil(DIE_WIDTH / WINDOW), math.ceil(DIE_HEIGHT / WINDOW)
    if not args:
        fail("usage: scripts/drc_windows.py [--die WIDTH HEIGHT] SIGNOFF_OUT...")
    seen = set()
    for folder in args:
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not clips:
            fail(f"no DRC clips in {folder}")
        windows = {window_of(clip) for clip in clips}
        print(f"drc_windows: {folder} {len(windows)} windows")
        seen |= windows
    print(f"FIGURE drc_windows_checked {len(seen)}")
    print(f"FIGURE drc_windows_total {COLUMNS * ROWS}")
    if nets:
        crossed = net_windows(*nets)
        unchecked = sorted(crossed - seen)
        print(f"drc_windows: the listed nets cross {len(crossed)} windows, {len(crossed & seen)} of them checked")
        if unchecked:
            print("drc_windows: not checked: " + " ".join(f"({x}, {y})" for x, y in unchecked))
        print(f"FIGURE drc_net_windows {len(crossed)}")
        print(f"FIGURE drc_net_windows_checked {len(crossed & seen)}")


if __name__ == "__main__":
    main()
