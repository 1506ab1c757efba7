# Outline and corridor check

import os
import re
import sys
import time

import pya


def fail(message):
    print("check_outline: FAIL " + message)
    sys.exit(1)


def option(name):
    value = globals().get(name)
    if value is None or str(value).strip() == "":
        return None
    return str(value).strip()


start_time = time.time()
gds_path = option("gds_file")
def_path = option("def_file")
settings_path = option("settings_file") or os.environ.get("CHECK_SETTINGS") or "flow/settings.tcl"
inject_path = option("inject")
if gds_path is None or def_path is None:
    fail("give -rd gds_file=GDS and -rd def_file=DEF")
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
for path in [gds_path, def_path, technology_path] + ([inject_path] if inject_path else []):
    if not os.path.isfile(path):
        fail("missing " + path)

# Read the die area from the DEF
# DIEAREA and UNITS stand in the header, ahead of the components, so only
# the head of the file is read.
units = None
die_points = None
with open(def_path) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        if re.match(r"\s*DIEAREA\b", line):
            die_points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
        if re.match(r"\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\b", line):
            break
if units is None or die_points is None:
    fail("no UNITS or DIEAREA line in the header of %s" % def_path)
if len(die_points) != 2 or die_points[0][0] >= die_points[1][0] or die_points[0][1] >= die_points[1][1]:
    fail("DIEAREA of %s is not a rectangle given by two corners: %s" % (def_path, die_points))
die = pya.DBox(die_points[0][0] / units, die_points[0][1] / units, die_points[1][0] / units, die_points[1][1] / units)
print("check_outline: die (%.3f, %.3f) to (%.3f, %.3f) um from %s" % (die.left, die.bottom, die.right, die.top, def_path))

# Read the GDS layer numbers of the kit
with open(technology_path) as handle:
    technology_text = handle.read()
map_match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", technology_text, re.S)
layer_numbers = {}
if map_match:
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", map_match.group(1)):
        layer_numbers[name] = (int(layer), int(datatype))
if not layer_numbers:
    fail("no LEF/DEF layer map in %s" % technology_path)
layer_names = {}
for name, pair in layer_numbers.items():
    layer_names.setdefault(pair, name)

# Find the corridor
# The corridor rises from the top of the monitor keep-out to the north edge
# of the die. The keep-out centre follows the settings' own formula, so a
# change there must be made here too. Each figure can also be given with -rd
# (corridor_x, corridor_layers, corridor_bottom).
settings_text = ""
if os.path.isfile(settings_path):
    with open(settings_path) as handle:
        settings_text = handle.read()


def setting(name):
    match = re.search(r"^\s*set\s+%s\s+(\{[^}]*\}|\S+)\s*$" % name, settings_text, re.M)
    if not match:
        return None
    return match.group(1).strip("{}").strip()


def given(name):
    value = globals().get(name)
    return setting(name) if value is None else str(value).strip()


corridor_x_text = given("corridor_x")
if corridor_x_text is None and re.search(r"^\s*set\s+corridor_centre\s", settings_text, re.M):
    # The corridor is centred between the two M7 rail straps on either side
    # of the midline, by the settings' own formula.
    try:
        strap_pitch, strap_offset = [float(value) for value in setting("m7_strap").split()][1:3]
        margin_x = float(setting("core_margin_x"))
        corridor_width = float(setting("corridor_width"))
    except (AttributeError, TypeError, ValueError):
        fail("m7_strap, core_margin_x or corridor_width not found in %s" % settings_path)
    step = strap_pitch / 2
    strap_west = margin_x + strap_offset + int((die.width() / 2 - margin_x - strap_offset) // step) * step
    centre = strap_west + step / 2
    corridor_x_text = "%.3f %.3f" % (centre - corridor_width / 2, centre + corridor_width / 2)
corridor_layers_text = given("corridor_layers")
corridor_bottom_text = option("corridor_bottom")
if corridor_bottom_text is None:
    keepout_size = setting("keepout_size")
    centre_formula = re.search(r"^\s*set\s+keepout_center_y\s+\[expr\s+\{\s*\$die_height\s*-\s*\$die_height\s*/\s*3\s*\}\]",
                               settings_text, re.M)
    if keepout_size is not None and centre_formula:
        centre_y = die.top - die.height() / 3
        corridor_bottom_text = str(centre_y + float(keepout_size) / 2)
if corridor_x_text is None or corridor_layers_text is None or corridor_bottom_text is None:
    fail("corridor not found in %s (corridor_x %s, corridor_layers %s, keep-out top %s)" %
         (settings_path, corridor_x_text, corridor_layers_text, corridor_bottom_text))
try:
    corridor_west, corridor_east = [float(value) for value in corridor_x_text.split()]
    corridor_bottom = float(corridor_bottom_text)
except ValueError:
    fail("corridor_x '%s' or corridor bottom '%s' is not a pair of numbers and a number" %
         (corridor_x_text, corridor_bottom_text))
corridor_layers = corridor_layers_text.split()
if not corridor_layers:
    fail("empty list of corridor layers")
unknown = [name for name in corridor_layers if name not in layer_numbers]
if unknown:
    fail("corridor layers %s are not in the layer map" % " ".join(unknown))
corridor = pya.DBox(corridor_west, corridor_bottom, corridor_east, die.top)
if corridor.empty() or corridor.width() <= 0 or corridor.height() <= 0:
    fail("corridor (%.3f, %.3f) to (%.3f, %.3f) um is empty" % (corridor_west, corridor_bottom, corridor_east, die.top))
print("check_outline: corridor (%.3f, %.3f) to (%.3f, %.3f) um on %s" %
      (corridor.left, corridor.bottom, corridor.right, corridor.top, " ".join(corridor_layers)))

# Read the GDS
layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail("cannot read %s: %s" % (gds_path, str(error).splitlines()[0]))
tops = layout.top_cells()
if len(tops) != 1:
    fail("%s has %d top cells, expected one" % (gds_path, len(tops)))
top = tops[0]
print("check_outline: read %s, top cell %s, %d cells, dbu %g um, %.1f s" %
      (gds_path, top.name, layout.cells(), layout.dbu, time.time() - start_time))

# Add the injected shapes
# Each line of -rd inject gives a kit layer name and a box in um.
if inject_path:
    added = 0
    with open(inject_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[0] not in layer_numbers:
                fail("bad line in %s: %s" % (inject_path, line.strip()))
            layer, datatype = layer_numbers[fields[0]]
            box = pya.DBox(*[float(value) for value in fields[1:]])
            top.shapes(layout.layer(layer, datatype)).insert(box)
            added += 1
    if added == 0:
        fail("no shapes in %s" % inject_path)
    print("check_outline: added %d shapes from %s" % (added, inject_path))


def layer_label(index):
    info = layout.get_info(index)
    name = layer_names.get((info.layer, info.datatype))
    return "%d/%d%s" % (info.layer, info.datatype, " (%s)" % name if name else "")


# Find the layers whose box leaves the die
layers = [index for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty()]
if not layers:
    fail("%s holds no shapes" % gds_path)
suspects = [index for index in layers if not die.contains(top.dbbox_per_layer(index).p1)
            or not die.contains(top.dbbox_per_layer(index).p2)]
print("check_outline: %d layers with shapes, %d reach past the die by their boxes%s" %
      (len(layers), len(suspects), ": " + ", ".join(layer_label(index) for index in suspects) if suspects else ""))


# Measure a shape's overshoot past the die in um
def overshoot(box):
    return max(box.top - die.top, die.bottom - box.bottom, die.left - box.left, box.right - die.right)


# Scan the strips outside the die
# Each strip is searched in touching mode, so that texts (points) are seen
# too, and a shape counts only where it reaches past the die. A shape in a
# corner strip can be met twice and is counted once.
outline_failures = 0
for index in suspects:
    bound = top.dbbox_per_layer(index)
    strips = [
        pya.DBox(bound.left, die.top, bound.right, max(bound.top, die.top)),
        pya.DBox(bound.left, min(bound.bottom, die.bottom), bound.right, die.bottom),
        pya.DBox(min(bound.left, die.left), die.bottom, die.left, die.top),
        pya.DBox(die.right, die.bottom, max(bound.right, die.right), die.top),
    ]
    seen = set()
    worst = 0.0
    worst_box = None
    sides = {}
    for strip in strips:
        if strip.width() <= 0 or strip.height() <= 0:
            continue
        iterator = top.begin_shapes_rec_touching(index, strip)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            iterator.next()
            amount = overshoot(box)
            if amount <= 1e-9:
                continue
            key = (box.left, box.bottom, box.right, box.top)
            if key in seen:
                continue
            seen.add(key)
            for side, reach in (("north", box.top - die.top), ("south", die.bottom - box.bottom),
                                ("west", die.left - box.left), ("east", box.right - die.right)):
                if reach > 1e-9:
                    sides[side] = max(sides.get(side, 0.0), reach)
            if amount > worst:
                worst = amount
                worst_box = box
    if seen:
        outline_failures += len(seen)
        print("check_outline: FAIL %s: %d shapes past the die outline, worst %.1f nm at (%.3f, %.3f) to (%.3f, %.3f), %s" %
              (layer_label(index), len(seen), 1000 * worst, worst_box.left, worst_box.bottom, worst_box.right,
               worst_box.top, ", ".join("%s %.1f nm" % (side, 1000 * reach) for side, reach in sorted(sides.items()))))

# Find the shapes in the corridor
# Every datatype of a corridor layer's GDS number counts (wires, vias, grid,
# pins). A shape that only abuts the corridor is allowed.
corridor_numbers = {layer_numbers[name][0]: name for name in corridor_layers}
limits = corridor.to_itype(layout.dbu)
corridor_region = pya.Region(limits)
corridor_failures = 0
corridor_layer_count = 0
for index in layers:
    info = layout.get_info(index)
    if info.layer not in corridor_numbers:
        continue
    corridor_layer_count += 1
    if not top.dbbox_per_layer(index).overlaps(corridor):
        continue
    hits = 0
    example = None
    iterator = top.begin_shapes_rec_touching(index, corridor)
    while not iterator.at_end():
        shape = iterator.shape()
        transform = iterator.trans()
        iterator.next()
        if shape.is_text():
            point = transform * shape.text.trans.disp
            if limits.left < point.x < limits.right and limits.bottom < point.y < limits.top:
                hits += 1
                example = example or pya.Box(point, point)
            continue
        if not shape.bbox().transformed(transform).overlaps(limits):
            continue
        if shape.is_box():
            overlap = True
        else:
            overlap = not (pya.Region(shape.polygon.transformed(transform)) & corridor_region).is_empty()
        if overlap:
            hits += 1
            example = example or shape.bbox().transformed(transform)
    if hits:
        corridor_failures += hits
        area = example.to_dtype(layout.dbu)
        print("check_outline: FAIL %s: %d shapes in the corridor of %s, such as (%.3f, %.3f) to (%.3f, %.3f)" %
              (layer_label(index), hits, corridor_numbers[info.layer], area.left, area.bottom, area.right, area.top))
missing_layers = [name for name, pair in ((name, layer_numbers[name]) for name in corridor_layers)
                  if not any(layout.get_info(index).layer == pair[0] for index in layers)]
if missing_layers:
    fail("no shapes on %s in %s, so the corridor check would see nothing" % (" ".join(missing_layers), gds_path))

# Report
elapsed = time.time() - start_time
if outline_failures or corridor_failures:
    if outline_failures:
        print("check_outline: FAIL %d shapes past the die outline" % outline_failures)
    if corridor_failures:
        print("check_outline: FAIL %d shapes in the corridor" % corridor_failures)
    print("check_outline: %.1f s" % elapsed)
    sys.exit(1)
print("check_outline: ok %d layers inside the die %.3f x %.3f um, corridor %.3f x %.3f um clear on %d GDS layers of %s, %.1f s" %
      (len(layers), die.width(), die.height(), corridor.width(), corridor.height(), corridor_layer_count,
       " ".join(corridor_layers), elapsed))
