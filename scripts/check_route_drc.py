#!/usr/bin/env python3
"""Fail on router DRC markers in a level's final report, unless the pending list has route_drc/LEVEL."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"FAIL {args.report}: {error.strerror}")
        return 1
    markers = text.count("violation type:")
    key = f"route_drc/{args.level}"
    listed = any(line.split()[:1] == [key] for line in open(args.pending))
    print(f"{key}: {markers} router DRC markers")
    if markers and not listed:
        print(f"FAIL {key}: {markers} markers and no pending row")
        return 1
    if not markers and listed:
        print(f"FAIL {key}: clean, so the pending row must go")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
