#!/usr/bin/env python3
# Design description of the ECO copy

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/eco_design.py DESIGN_JSON SOURCE_DIR")
    design = json.load(open(sys.argv[1]))
    source = sys.argv[2]

    # point every RTL, model and bench file at the patched copy
    def moved(path):
        copy = os.path.join(source, path)
        if not os.path.isfile(copy):
            sys.exit("eco_design: %s is not in the copy %s" % (path, source))
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print("eco_design: %d RTL files and %d bench files in %s"
          % (len(design["files"]), len(design["bench"]["files"]), source), file=sys.stderr)


main()
