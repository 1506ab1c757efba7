#!/usr/bin/env python3
# Peak memory of a sign-off run by check

import os
import subprocess
import sys
import time


def children(pid, table):
    found = [pid]
    index = 0
    while index < len(found):
        found.extend(child for child, parent in table.items() if parent == found[index])
        index += 1
    return found


def read_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = open("/proc/%s/stat" % entry).read().rsplit(")", 1)[1].split()
            table[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    return table


def resident_kb(pid):
    try:
        for line in open("/proc/%d/status" % pid):
            if line.startswith("VmRSS:"):
                return int(line.split()[1])
    except OSError:
        pass
    return 0


def check_of(pid, out):
    # A tool runs in its check's folder, or names a file there.
    places = []
    try:
        places.append(os.readlink("/proc/%d/cwd" % pid))
    except OSError:
        pass
    try:
        places.extend(open("/proc/%d/cmdline" % pid).read().split("\0"))
    except OSError:
        pass
    for place in places:
        place = os.path.realpath(place) if place.startswith(("/", ".", "build")) else place
        if place.startswith(out + "/"):
            return place[len(out) + 1:].split("/")[0]
    return "signoff"


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: scripts/memory_by_check.py OUT_DIR -- COMMAND ...")
    # The sign-off command reports its folders with links resolved.
    report = os.path.abspath(sys.argv[1]) + ".memory.txt"
    out = os.path.realpath(sys.argv[1])
    start = time.time()
    process = subprocess.Popen(sys.argv[3:])
    peaks = {}
    total_peak = (0, 0.0)
    while process.poll() is None:
        table = read_table()
        usage = {}
        for pid in children(process.pid, table):
            usage.setdefault(check_of(pid, out), 0)
            usage[check_of(pid, out)] += resident_kb(pid)
        elapsed = time.time() - start
        for check, kb in usage.items():
            if kb > peaks.get(check, (0, 0.0))[0]:
                peaks[check] = (kb, elapsed)
        total = sum(usage.values())
        if total > total_peak[0]:
            total_peak = (total, elapsed)
        time.sleep(2)

    # Write the peaks
    with open(report, "w") as file:
        file.write("check peak_gb at_min\n")
        for check, (kb, elapsed) in sorted(peaks.items(), key=lambda item: -item[1][0]):
            file.write("%s %.2f %.1f\n" % (check, kb / 1048576, elapsed / 60))
        file.write("total %.2f %.1f\n" % (total_peak[0] / 1048576, total_peak[1] / 60))
        file.write("wall_min %.1f\n" % ((time.time() - start) / 60))
        file.write("exit %d\n" % process.returncode)
    print("memory_by_check: peaks in %s" % report)
    sys.exit(process.returncode)


main()
