#!/usr/bin/env python3
"""Compares the timing models of two releases port by port, from the
model columns of their read-back tables:
view_compare.py OLD/readback_SS.txt NEW/readback_SS.txt [THRESHOLD_PS]

Prints each port whose setup or hold slack against the models moved by
more than THRESHOLD_PS (default 5), and a summary: ports compared, ports
moved, the largest change of each kind. A port in one table only, a row
that cannot be read, or a table with no port stops the script."""

import re
import sys

ROW = re.compile(r"^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if not re.match(r"^\S+\s+(input|output)\s", line):
            continue
        match = ROW.match(line)
        if not match:
            sys.exit("%s: row not understood: %s" % (path, line))
        port = match.group(1)
        rows[port] = {"dir": match.group(2), "setup": match.group(4), "hold": match.group(7)}
    if not rows:
        sys.exit("%s: no port rows" % path)
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: view_compare.py OLD/readback_X.txt NEW/readback_X.txt [THRESHOLD_PS]")
    old = table(sys.argv[1])
    new = table(sys.argv[2])
    threshold = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
    if set(old) != set(new):
        sys.exit("ports differ: only old %s, only new %s" % (sorted(set(old) - set(new))[:5],
                                                               sorted(set(new) - set(old))[:5]))
    moved = 0
    largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in old:
        changes = []
        for kind in ("setup", "hold"):
            a, b = old[port][kind], new[port][kind]
            x, y = number(a), number(b)
            if x is None or y is None:
                if a != b:
                    sys.exit("%s %s: %s against %s" % (port, kind, a, b))
                continue
            change = y - x
            if abs(change) > abs(largest[kind][0]):
                largest[kind] = (change, port)
            if abs(change) > threshold:
                changes.append("%s %+.2f ps (%.2f to %.2f)" % (kind, change, x, y))
        if changes:
            moved += 1
            print("%-22s %-6s %s" % (port, old[port]["dir"], "; ".join(changes)))
    print("view_compare: %d ports, %d moved by more than %.1f ps; largest setup change %+.2f ps (%s), "
          "largest hold change %+.2f ps (%s)" % (len(old), moved, threshold, largest["setup"][0], largest["setup"][1],
                                               largest["hold"][0], largest["hold"][1]))


if __name__ == "__main__":
    main()
