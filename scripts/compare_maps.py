#!/usr/bin/env python3
"""Compares a map summary built from the layouts with the committed one.

Exits 1 when they differ and 2 when the comparison can't be made."""

import argparse
import difflib
import os
import re
import sys


def alter_row(text):
    """Raises the last number of the first table row by one."""
    lines = text.split("\n")
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        return None
    row = rules[1] + 1
    numbers = list(re.finditer(r"\d+", lines[row]))
    if not numbers:
        return None
    last = numbers[-1]
    value = str(int(last.group()) + 1).zfill(len(last.group()))
    altered = lines[row][:last.start()] + value + lines[row][last.end():]
    print(f"altered row: {altered.strip()}")
    lines[row] = altered
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed")
    parser.add_argument("built")
    parser.add_argument("--alter-row", action="store_true",
                        help="compare with a copy of the committed summary whose first table row is changed")
    options = parser.parse_args()

    texts = []
    for path in (options.committed, options.built):
        try:
            texts.append(open(path).read())
        except OSError as error:
            print(f"compare maps: FAIL: {error}")
            return 2
    committed, built = texts
    name = options.committed
    if options.alter_row:
        committed = alter_row(committed)
        if committed is None:
            print(f"compare maps: FAIL: no table row with a number in {options.committed}")
            return 2
        name = os.path.join(os.path.dirname(options.built), "altered", os.path.basename(options.committed))
        os.makedirs(os.path.dirname(name), exist_ok=True)
        with open(name, "w") as out:
            out.write(committed)

    difference = list(difflib.unified_diff(committed.splitlines(), built.splitlines(), name, options.built,
                                           lineterm=""))
    if difference:
        print("\n".join(difference[:60]))
        if len(difference) > 60:
            print(f"... {len(difference) - 60} more lines")
        print(f"compare maps: FAIL: {options.built} differs from {name}")
        return 1
    print(f"compare maps: PASS: {options.built} equals {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
