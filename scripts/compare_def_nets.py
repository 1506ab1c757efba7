#!/usr/bin/env python3
# Net by net comparison of two DEF files

import argparse
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
SECTION = re.compile(r"^([A-Z]+) \d+ ;")
SHOWN = 80


def net_key(name):
    return name.replace("\\", "")


def read_names(path):
    with open(path) as channel:
        return {net_key(line.strip()) for line in channel if line.strip()}


def split_entry(lines):
    """Split a NETS entry into its connection lines and its wiring lines.

    The closing semicolon is taken off the last line, so that the two parts
    can be joined again in any mix."""
    lines = list(lines)
    lines[-1] = lines[-1].rstrip()
    if not lines[-1].endswith(";"):
        raise ValueError("entry does not end in a semicolon: " + lines[0][:80])
    lines[-1] = lines[-1][:-1].rstrip()
    header = []
    wiring = []
    for line in lines:
        (wiring if line.lstrip().startswith(WIRING) else header).append(line)
    return header, wiring


def join_entry(header, wiring):
    lines = header + wiring
    lines[-1] += " ;"
    return lines


def pin_count(header):
    return " ".join(header).count("(")


def entries(lines):
    """Yield the entries of a section as (name, lines)."""
    entry = []
    for line in lines:
        if not entry and not line.lstrip().startswith("- "):
            raise ValueError("expected an entry, found: " + line[:80])
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry[0].split()[1], entry
            entry = []
    if entry:
        raise ValueError("unfinished entry " + entry[0][:80])


def read_def(path):
    """Read a DEF into its nets, its components and the text of the rest by section."""
    with open(path) as channel:
        lines = channel.read().split("\n")
    nets = {}
    components = {}
    other = {}
    section = "HEADER"
    body = []
    for line in lines:
        match = SECTION.match(line)
        if match and (section == "HEADER" or section.startswith("after ")):
            other.setdefault(section, []).extend(body)
            section = match.group(1)
            body = [line]
        elif line == "END " + section:
            if section == "NETS":
                for name, entry in entries(body[1:]):
                    header, wiring = split_entry(entry)
                    nets[net_key(name)] = (" ".join(header), "\n".join(wiring))
            elif section == "COMPONENTS":
                for name, entry in entries(body[1:]):
                    components[name] = "\n".join(entry)
            else:
                other[section] = body
            section = "after " + section
            body = []
        else:
            body.append(line)
    other.setdefault(section, []).extend(body)
    return nets, components, {name: "\n".join(text) for name, text in other.items()}


def show(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += ", and %d more" % (len(names) - SHOWN)
    return text


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of two DEF files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--expect", help="file of the nets that may differ, one a line")
    arguments = parser.parse_args()

    first_nets, first_components, first_other = read_def(arguments.first)
    second_nets, second_components, second_other = read_def(arguments.second)
    print("compare_def_nets: %s has %d nets and %d components, %s has %d nets and %d components" % (
        arguments.first, len(first_nets), len(first_components),
        arguments.second, len(second_nets), len(second_components)))

    # Compare the nets
    alone = set(first_nets) ^ set(second_nets)
    common = set(first_nets) & set(second_nets)
    connections = {name for name in common if first_nets[name][0] != second_nets[name][0]}
    routing = {name for name in common if first_nets[name][1] != second_nets[name][1]}
    print("compare_def_nets: %d nets differ in routing%s" % (len(routing), ": " + show(routing) if routing else ""))
    print("compare_def_nets: %d nets differ in connections%s" % (
        len(connections), ": " + show(connections) if connections else ""))
    print("compare_def_nets: %d nets are in one file only%s" % (len(alone), ": " + show(alone) if alone else ""))

    # Compare the rest
    components = {name for name in set(first_components) | set(second_components)
                  if first_components.get(name) != second_components.get(name)}
    print("compare_def_nets: %d components differ%s" % (
        len(components), ": " + show(components) if components else ""))
    sections = {name for name in set(first_other) | set(second_other)
                if first_other.get(name) != second_other.get(name)}
    print("compare_def_nets: %d other sections differ%s" % (
        len(sections), ": " + show(sections) if sections else ""))

    changed = routing | connections | alone
    expected = read_names(arguments.expect) if arguments.expect else set()
    unexpected = changed - expected
    if arguments.expect:
        print("compare_def_nets: %d of %d expected nets differ, %d other nets differ%s" % (
            len(changed & expected), len(expected), len(unexpected),
            ": " + show(unexpected) if unexpected else ""))
    if unexpected or components or sections:
        print("compare_def_nets: FAIL")
        return 1
    print("compare_def_nets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
