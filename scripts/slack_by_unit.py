#!/usr/bin/env python3
"""Failing endpoints by unit (first level of the instance name): count, worst and total slack."""

import collections
import re
import sys

units = collections.defaultdict(list)
for line in open(sys.argv[1]):
    found = re.match(r"^(\S+)\s.*?\s(-[\d.]+)\s+\(VIOLATED\)", line)
    if found:
        name = found.group(1).replace("\\", "")
        unit = name.split(".")[0] if "." in name else "ports"
        units[unit].append(float(found.group(2)))
print("| unit | failing endpoints | worst slack (ps) | total (ps) |")
print("|---|---|---|---|")
for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
    print(f"| {unit} | {len(slacks)} | {min(slacks):.1f} | {sum(slacks):.0f} |")
