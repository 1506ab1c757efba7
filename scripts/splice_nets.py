#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys

from compare_def_nets import entries, join_entry, net_key, pin_count, read_names, split_entry


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    return start, lines.index("END NETS", start)


def read_routed(path, wanted):
    """Return the header and wiring lines of the wanted nets in a DEF's NETS section."""
    with open(path) as channel:
        lines = channel.read().split("\n")
    start, end = nets_section(lines)
    routed = {}
    for name, entry in entries(lines[start + 1:end]):
        if net_key(name) in wanted:
            routed[net_key(name)] = split_entry(entry)
    return routed


def pins(header):
    """The connections of a net, in any order."""
    return sorted(re.findall(r"\( ([^()]*) \)", " ".join(" ".join(header).split())))


def main():
    parser = argparse.ArgumentParser(description="Replace the wiring of listed nets in a DEF by that of another DEF.")
    parser.add_argument("edited", help="DEF whose every other line is kept")
    parser.add_argument("routed", help="DEF that holds the new wiring")
    parser.add_argument("nets", help="file of the nets to splice, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    wanted = read_names(arguments.nets)
    routed = read_routed(arguments.routed, wanted)
    missing = wanted - set(routed)
    if missing:
        print("splice_nets: %d nets are not in the NETS of %s: %s" % (
            len(missing), arguments.routed, ", ".join(sorted(missing))))
        return 1

    # Copy the edited DEF, with the listed nets' wiring replaced
    with open(arguments.edited) as channel:
        lines = channel.read().split("\n")
    start, end = nets_section(lines)
    spliced = set()
    unlike = []
    wireless = []
    body = []
    for name, entry in entries(lines[start + 1:end]):
        key = net_key(name)
        if key not in wanted:
            body.extend(entry)
            continue
        header, _ = split_entry(entry)
        new_header, wiring = routed[key]
        if pins(header) != pins(new_header):
            unlike.append(key)
        if not wiring and pin_count(header) > 1:
            wireless.append(key)
        body.extend(join_entry(header, wiring))
        spliced.add(key)
    missing = wanted - spliced
    if missing or unlike:
        if missing:
            print("splice_nets: %d nets are not in the NETS of %s: %s" % (
                len(missing), arguments.edited, ", ".join(sorted(missing))))
        if unlike:
            print("splice_nets: %d nets have other connections in the two files: %s" % (
                len(unlike), ", ".join(sorted(unlike))))
        return 1
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print("splice_nets: %d nets spliced into %s, %d of them with no wire%s" % (
        len(spliced), arguments.output, len(wireless), ": " + ", ".join(sorted(wireless)) if wireless else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
