#!/usr/bin/env python3
# Netlist difference of a metal-only ECO

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    nets = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = master
        for pin, net in PIN.findall(pins):
            if net:
                nets.setdefault(net, set()).add("%s/%s" % (name, pin))
    if not cells:
        sys.exit("netlist_diff: no cells in %s" % path)
    return cells, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/netlist_diff.py BASE_NETLIST ECO_NETLIST")
    base_cells, base_nets = read(sys.argv[1])
    eco_cells, eco_nets = read(sys.argv[2])
    print("netlist_diff: %d cells and %d nets in %s, %d cells and %d nets in %s"
          % (len(base_cells), len(base_nets), sys.argv[1], len(eco_cells), len(eco_nets), sys.argv[2]))

    # compare the cells
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])
    print("netlist_diff: %d cells added, %d removed, %d changed master" % (len(added), len(removed), len(resized)))
    for name in added + removed + resized:
        print("  cell %s" % name)

    # compare the nets by their pins
    new = sorted(set(eco_nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(eco_nets))
    changed = sorted(net for net in set(base_nets) & set(eco_nets) if base_nets[net] != eco_nets[net])
    print("netlist_diff: %d nets new, %d gone, %d with other pins, %d in all"
          % (len(new), len(gone), len(changed), len(new) + len(gone) + len(changed)))
    for label, names in (("new", new), ("gone", gone), ("changed", changed)):
        for net in names:
            before = len(base_nets.get(net, ()))
            after = len(eco_nets.get(net, ()))
            print("  %s %s %d -> %d pins" % (label, net, before, after))
    print("FIGURE netlist_diff_nets %d" % (len(new) + len(gone) + len(changed)))
    print("FIGURE netlist_diff_cells %d" % (len(added) + len(removed) + len(resized)))


main()
