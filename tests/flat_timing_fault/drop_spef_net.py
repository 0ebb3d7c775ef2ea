#!/usr/bin/env python3
"""Writes a copy of a SPEF file without the parasitics of one net."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("net", help="net name as the SPEF's name map gives it")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.spef.read_text()

    # Name map entry of the net
    entry = re.search(rf"^(\*\d+) {re.escape(arguments.net)}$", text, re.MULTILINE)
    if entry is None:
        sys.exit(f"{arguments.spef}: {arguments.net} is not in the name map")
    index = entry.group(1)

    # Its D_NET section, which ends at *END
    section = re.search(rf"^\*D_NET {re.escape(index)} .*?^\*END\n\n?", text, re.MULTILINE | re.DOTALL)
    if section is None:
        sys.exit(f"{arguments.spef}: {arguments.net} ({index}) has no D_NET section")

    # Coupling capacitors of other nets that end on the dropped net stay in place, so only the
    # net itself loses its annotation.
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text[:section.start()] + text[section.end():])
    print(f"{arguments.output}: {arguments.net} ({index}) left out, "
          f"{section.group(0).count(chr(10))} lines")


if __name__ == "__main__":
    main()
