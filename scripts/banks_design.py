#!/usr/bin/env python3
# Design description at another bank count

import json
import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/banks_design.py BANKS BUILD_DIR")
    banks = int(sys.argv[1])
    build = sys.argv[2]
    design = json.load(open("design.json"))

    # Copy the RTL with another default, because the bench sets no parameter
    rtl = os.path.join(build, "rtl")
    os.makedirs(rtl, exist_ok=True)
    files = []
    changed = 0
    for path in design["files"]:
        copy = os.path.join(rtl, os.path.basename(path))
        text = open(path).read()
        if os.path.basename(path) == design["top"] + ".sv":
            text, count = re.subn(r"parameter int BANKS = \d+", "parameter int BANKS = %d" % banks, text)
            changed += count
        open(copy, "w").write(text)
        files.append(copy)
    if changed != 1:
        sys.exit("banks_design: expected one default of BANKS in the top, found %d" % changed)
    design["files"] = files

    # Run every bench run at that size
    runs = []
    for run in design["bench"]["plusargs"]:
        run, count = re.subn(r"\+banks=\d+", "+banks=%d" % banks, run)
        if count != 1:
            sys.exit("banks_design: expected one +banks in the bench run '%s'" % run)
        runs.append(run)
    design["bench"]["plusargs"] = runs
    target = os.path.join(build, "design.json")
    json.dump(design, open(target, "w"), indent=2)
    print("banks_design: %s with BANKS = %d, %d RTL files in %s" % (target, banks, len(files), rtl))


main()
