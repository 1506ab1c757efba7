# GDS merge
#
# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import re
import sys

import pya

platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram_256x64.lef",
)]
cell_gds_files = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in ("R", "L", "SL")]

# The SRAM views come without layout, so their cells stay empty and are
# checked as black boxes.
black_box = re.compile(r"fakeram")


def fail(message):
    print("merge_gds: FAIL " + message)
    sys.exit(1)


for path in [def_file] + lef_files + cell_gds_files:
    if not os.path.exists(path):
        fail("missing " + path)

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts its
# own from the folder of the DEF and would drop the vias without an error.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("merge_gds: read %s, top cell %s" % (def_file, top.name))

# Collect the cells that the DEF places
masters = {}
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    masters[cell.name] = cell
print("merge_gds: %d masters placed" % len(masters))

# Put each master's layout in place of its LEF view
replaced = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    for name, cell in masters.items():
        if name in replaced or not library.has_cell(name):
            continue
        cell.clear()
        cell.copy_tree(library.cell(name))
        replaced.add(name)
    print("merge_gds: %s gave %d cells so far" % (os.path.basename(path), len(replaced)))

# Empty the black boxes
boxes = []
missing = []
for name, cell in masters.items():
    if name in replaced:
        continue
    if black_box.search(name):
        cell.clear()
        boxes.append(name)
    else:
        missing.append(name)
if missing:
    fail("no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
print("merge_gds: black boxes %s" % ", ".join(sorted(boxes)))

# Write the merged GDS without dates, so that a rerun gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("merge_gds: wrote %s, %d cells" % (gds_file, layout.cells()))
