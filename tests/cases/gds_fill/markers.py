#!/usr/bin/env python3
# DRC marker count of KLayout reports

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Count the markers of KLayout DRC reports and fail on any rule not allowed")
parser.add_argument("reports", nargs="+", help="lyrdb files")
parser.add_argument("--allow", action="append", default=[], help="rule whose markers are expected, for example TM2.c")
args = parser.parse_args()

counts = collections.Counter()
for path in args.reports:
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("markers: cannot read %s: %s" % (path, error))
        print("markers: FAIL")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print("markers: %s has no item list" % path)
        print("markers: FAIL")
        sys.exit(1)
    found = 0
    for item in items:
        counts[item.find("category").text.strip("'")] += 1
        found += 1
    print("markers: %s: %d markers" % (path, found))

unexpected = 0
for rule, count in sorted(counts.items()):
    allowed = rule in args.allow
    print("markers: %-10s %6d %s" % (rule, count, "allowed" if allowed else "violation"))
    if not allowed:
        unexpected += count
if unexpected:
    print("markers: FAIL, %d markers of rules not allowed" % unexpected)
    sys.exit(1)
print("markers: PASS")
