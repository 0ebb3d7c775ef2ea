#!/usr/bin/env python3
"""Append one row to runs/runs.csv from a stage's reports."""

import argparse
import csv
import os
import re
import subprocess

FIELDS = ["run", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow",
          "drc", "area_um2", "cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--timing", help="summary of timing_report.tcl, func mode is taken")
    parser.add_argument("--cells", help="cell_counts.py output")
    parser.add_argument("--area", default="")
    parser.add_argument("--overflow", default="")
    parser.add_argument("--drc", default="")
    parser.add_argument("--wns", default="")
    parser.add_argument("--tns", default="")
    parser.add_argument("--hold", default="")
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    row = dict.fromkeys(FIELDS, "")
    row.update(run=args.run, level=args.level, stage=args.stage, overflow=args.overflow,
               drc=args.drc, area_um2=args.area, wns_ps=args.wns, tns_ps=args.tns, hold_ps=args.hold)
    row["commit"] = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                   text=True).stdout.strip()
    if args.timing:
        for line in open(args.timing):
            found = re.match(r"mode func .*setup_wns_ps (\S+) setup_tns_ps (\S+) hold_wns_ps (\S+)", line)
            if found:
                row["wns_ps"], row["tns_ps"], row["hold_ps"] = found.groups()
    if args.cells:
        found = re.search(r"\| cells \| (\d+) \|", open(args.cells).read())
        if found:
            row["cells"] = found.group(1)

    new = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=FIELDS, lineterminator="\n")
        if new:
            writer.writeheader()
        writer.writerow(row)


if __name__ == "__main__":
    main()
