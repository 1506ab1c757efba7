#!/usr/bin/env python3
# Bump feed points for the IR analysis

import re
import sys

# Bump array of the chip
# 16 um pads, both nets on the same columns, rows of the two nets 25 um apart.
pad_size = 16.0
pad_columns = [20.0, 74.0, 128.0, 182.0, 236.0]
pad_rows = {"VDD": [15.0, 65.0, 115.0], "VSS": [40.0, 90.0, 140.0]}
point_spacing = 6.0


def read_settings(path):
    text = open(path).read()
    values = {}
    for name in ("m9_strap", "keepout_size", "core_margin_x", "core_margin_y"):
        match = re.search(r"^set %s \{?([0-9. ]+)\}?$" % name, text, re.M)
        if not match:
            sys.exit("bump_sources: %s not found in %s" % (name, path))
        values[name] = [float(value) for value in match.group(1).split()]
    match = re.search(r"^\s+2 \{([0-9.]+) ([0-9.]+)\}$", text, re.M)
    if not match:
        sys.exit("bump_sources: the two-bank outline is not found in %s" % path)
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
    settings = read_settings(sys.argv[1] if len(sys.argv) > 1 else "flow/settings.tcl")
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
        for column in pad_columns:
            for row in pad_rows[net]:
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
