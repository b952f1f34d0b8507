#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst paths of a sign-off run as a table
# ============================================================================
import json
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: worst_paths.py REPORT.json")
report = json.load(open(sys.argv[1]))
items = report["checks"]["slack"]["items"]
pattern = re.compile(r"^(-?[0-9.]+) ns \(at least [^)]*\), (.*)$")

rows = []
for item in items:
    kind, mode, corner = item["name"].split("/")
    if kind not in ("setup", "hold", "output_setup", "output_hold"):
        continue
    match = pattern.match(item["text"])
    if not match:
        sys.exit("worst_paths: unparsed item %s: %s" % (item["name"], item["text"]))
    slack = float(match.group(1)) * 1000
    path = match.group(2)
    rows.append((mode, corner, kind, "%+.1f" % slack, path, item["status"]))
if not rows:
    sys.exit("worst_paths: no slack items in %s" % sys.argv[1])

order = {"func": 0, "shift": 1, "SS": 0, "TT": 1, "FF": 2,
         "setup": 0, "output_setup": 1, "hold": 2, "output_hold": 3}
rows.sort(key=lambda row: (order.get(row[0], 9), order.get(row[1], 9), order.get(row[2], 9)))
header = ("Mode", "Corner", "Check", "Slack (ps)", "Path (startpoint to endpoint)", "Status")
widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
