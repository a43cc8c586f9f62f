#!/usr/bin/env python3
"""Slack of every mode and corner from two sign-off reports, side by side:
slack_table.py BEFORE/report.json AFTER/report.json

Prints one row for each setup and hold item of the 'slack' check (setup,
hold, output_setup, output_hold, recovery) in either report, in ps, and
the change. A report without the check, or an item whose text does not
start with a slack in ns, stops the script."""

import json
import re
import sys

KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery")
NUMBER = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns")


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit("%s has no slack check" % path)
    found = {}
    for item in checks["slack"]["items"]:
        kind = item["name"].split("/")[0]
        if kind not in KINDS:
            continue
        match = NUMBER.match(item["text"])
        if not match:
            sys.exit("%s: item %s does not start with a slack: %s" % (path, item["name"], item["text"]))
        found[item["name"]] = float(match.group(1)) * 1000.0
    if not found:
        sys.exit("%s: the slack check has no setup or hold item" % path)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slack_table.py BEFORE/report.json AFTER/report.json")
    before = slacks(sys.argv[1])
    after = slacks(sys.argv[2])
    names = sorted(set(before) | set(after), key=lambda name: (KINDS.index(name.split("/")[0]), name))
    print("%-26s %12s %12s %10s" % ("item (ps)", "before", "after", "change"))
    for name in names:
        old = before.get(name)
        new = after.get(name)
        change = "" if old is None or new is None else "%+.2f" % (new - old)
        print("%-26s %12s %12s %10s" % (name, "-" if old is None else "%+.2f" % old,
                                         "-" if new is None else "%+.2f" % new, change))


if __name__ == "__main__":
    main()
