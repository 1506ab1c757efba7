#!/usr/bin/env python3
# Bump feed points for the IR analysis

import re
import sys

# Bump array of the chip
# 16 um pads, both nets on the same columns, rows of the two nets 25 um apart.
# The array keeps its pitch over any outline and takes every pad that
# reaches the die.
pad_size = 16.0
first_column = 20.0
column_pitch = 54.0
first_rows = {"VDD": 15.0, "VSS": 40.0}
row_pitch = 50.0
point_spacing = 6.0


def pad_centres(first, pitch, extent):
    centres = []
    centre = first
    while centre - pad_size / 2 < extent:
        centres.append(centre)
        centre += pitch
    return centres


def read_settings(path, banks):
    text = open(path).read()
    values = {}
    for name in ("m9_strap", "keepout_size", "core_margin_x", "core_margin_y"):
        match = re.search(r"^set %s \{?([0-9. ]+)\}?$" % name, text, re.M)
        if not match:
            sys.exit("bump_sources: %s not found in %s" % (name, path))
        values[name] = [float(value) for value in match.group(1).split()]
    match = re.search(r"^\s+%d \{([0-9.]+) ([0-9.]+)\}$" % banks, text, re.M)
    if not match:
        sys.exit("bump_sources: the outline for BANKS = %d is not found in %s" % (banks, path))
    values["outline"] = [float(match.group(1)), float(match.group(2))]
    return values


def strap_centres(width, pitch, offset, core_x, core_width, first):
    # The grid starts with VSS at the offset from the core edge, which is a
    # strap's centre line, and each pitch holds a VSS and a VDD strap.
    start = core_x + offset if first else core_x + offset + pitch / 2
    centres = []
    x = start
    while x + width / 2 <= core_x + core_width + 1e-6:
        centres.append(round(x, 4))
        x += pitch
    return centres


def main():
    banks = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else "flow/settings.tcl", banks)
    width, pitch, offset = settings["m9_strap"]
    die_width, die_height = settings["outline"]
    core_x = settings["core_margin_x"][0]
    core_y = settings["core_margin_y"][0]
    core_width = die_width - 2 * core_x
    keepout = settings["keepout_size"][0]
    keepout_x = (die_width / 2 - keepout / 2, die_width / 2 + keepout / 2)
    keepout_y = (die_height * 2 / 3 - keepout / 2, die_height * 2 / 3 + keepout / 2)

    # Feed every strap under a pad at three points
    for net, first in (("VDD", False), ("VSS", True)):
        points = []
        centres = strap_centres(width, pitch, offset, core_x, core_width, first)
        for column in pad_centres(first_column, column_pitch, die_width):
            for row in pad_centres(first_rows[net], row_pitch, die_height):
                for x in centres:
                    if abs(x - column) > pad_size / 2:
                        continue
                    for y in (row - point_spacing, row, row + point_spacing):
                        in_keepout_x = keepout_x[0] - width <= x <= keepout_x[1] + width
                        in_keepout_y = keepout_y[0] - 1.0 <= y <= keepout_y[1] + 1.0
                        if in_keepout_x and in_keepout_y:
                            continue
                        if core_y + 1.0 <= y <= die_height - core_y - 1.0:
                            points.append((x, y))
        print("sources.%s = [" % net)
        for index in range(0, len(points), 4):
            row = ", ".join('["M9", %g, %g]' % point for point in points[index:index + 4])
            print("    %s," % row)
        print("]")
        print("bump_sources: %s has %d feed points" % (net, len(points)), file=sys.stderr)


main()
