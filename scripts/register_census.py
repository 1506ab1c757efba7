#!/usr/bin/env python3
# Register census of a netlist
# usage: scripts/register_census.py NETLIST.v
"""Count the registers of a flat netlist, the hold multiplexers in front of
them, the inverters behind them and the clock gates.

A hold multiplexer is the cell that drives a flop's D pin and reads that
flop's own output, directly or through one inverter. An output inverter is
an inverter whose input is a flop's QN pin. Each output inverter is
counted once, by the first of these that it feeds: its own flop's hold
multiplexer, a register, an SRAM pin, an output port, other logic.
"""

import re
import sys
from collections import Counter

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def read_cells(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+atu\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module atu in {path}")
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body.group(1), re.S | re.M):
        master, name, pins = match.groups()
        if master in {"input", "output", "wire", "assign", "inout"}:
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        cells.append((master, name, connections))
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def main():
    if len(sys.argv) != 2:
        fail("usage: scripts/register_census.py NETLIST.v")
    cells = read_cells(sys.argv[1])
    driver = {}
    for master, name, connections in cells:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = (master, name, pin)

    # follow one inverter back from a net
    def through_inverter(net):
        found = driver.get(net)
        if found and INVERTER.match(found[0]):
            return by_name[found[1]][2].get("A", "")
        return None

    by_name = {name: (master, name, connections) for master, name, connections in cells}
    counts = Counter()
    for master, name, connections in cells:
        if GATE.match(master):
            counts["clock_gates"] += 1
        if not FLOP.match(master):
            continue
        counts["registers"] += 1
        output = connections.get("QN") or connections.get("Q")
        if not output:
            fail(f"flop {name} has no output")
        data = connections.get("D")
        found = driver.get(data)
        if found and not FLOP.match(found[0]):
            inputs = [net for pin, net in by_name[found[1]][2].items() if pin not in OUTPUT_PINS]
            sources = set(inputs) | {through_inverter(net) for net in inputs}
            if output in sources:
                counts["hold_multiplexers"] += 1
    # sort the output inverters by what they feed
    readers = {}
    for master, name, connections in cells:
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((master, name, pin))
    for master, name, connections in cells:
        if not INVERTER.match(master):
            continue
        counts["inverters"] += 1
        source = driver.get(connections.get("A", ""))
        if not source or not FLOP.match(source[0]):
            continue
        counts["output_inverters"] += 1
        loads = readers.get(connections.get("Y", ""), [])
        kinds = set()
        for load_master, load_name, load_pin in loads:
            if FLOP.match(load_master):
                kinds.add("register")
            elif load_master.startswith("fakeram"):
                kinds.add("sram")
            elif source[1] in {reader[1] for reader in readers.get(by_name[load_name][2].get("Y", ""), [])}:
                kinds.add("own_hold")
            else:
                kinds.add("logic")
        if not loads:
            kinds.add("port")
        for kind in ("own_hold", "register", "sram", "port", "logic"):
            if kind in kinds:
                counts[f"output_inverters_to_{kind}"] += 1
                break
    counts["cells"] = len(cells)
    keys = ["cells", "registers", "hold_multiplexers", "inverters", "output_inverters"]
    keys += [f"output_inverters_to_{kind}" for kind in ("own_hold", "register", "sram", "port", "logic")]
    for key in keys + ["clock_gates"]:
        print(f"FIGURE {key} {counts[key]}")


if __name__ == "__main__":
    main()
