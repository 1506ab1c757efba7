#!/usr/bin/env python3
# Pin places from an abstract
# usage: scripts/pin_places.py ABSTRACT.lef SOURCE > flow/pin_places.txt
import sys

lef_path, source = sys.argv[1], sys.argv[2]
pins = []
name = None
layer = None
rects = []
use = None

# Read each signal pin's layer and shape
for line in open(lef_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN" and len(words) == 2:
        name, layer, rects, use = words[1], None, [], None
    elif name and words[0] == "USE":
        use = words[1]
    elif name and words[0] == "LAYER":
        layer = words[1]
    elif name and words[0] == "RECT":
        rects.append((layer, [float(value) for value in words[1:5]]))
    elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
        if use not in ("POWER", "GROUND"):
            if len(rects) != 1:
                sys.exit("pin_places: %s has %d shapes, expected one" % (name, len(rects)))
            pins.append((name, rects[0]))
        name = None

if not pins:
    sys.exit("pin_places: no signal pin in %s" % lef_path)

# Write the centre and size of each
print("# Written by scripts/pin_places.py from %s; do not edit" % source)
print("# pin layer x_center y_center width height (um)")
for name, (layer, (x1, y1, x2, y2)) in pins:
    print("%s %s %.4f %.4f %.4f %.4f" % (name, layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1))
print("pin_places: %d signal pins" % len(pins), file=sys.stderr)
