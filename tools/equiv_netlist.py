#!/usr/bin/env python3
"""Copy of a layout netlist for the equivalence check."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);",
                       text, re.S | re.M)
    if header is None:
        sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")

    # Removed outputs become inner wires, so their drivers stay in place
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"equiv_netlist: {args.top} has no port {name}")
        ports.remove(name)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_netlist: {name} is not declared once as an output")
    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # Tap, fill and decap cells have no pins in the netlist and no function
    text, dropped = re.subn(r"^\s*[A-Za-z_][\w$]*\s+\\?\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)

    pathlib.Path(args.output).write_text(text)
    print(f"equiv_netlist: {args.output}: ports removed {' '.join(args.remove_port) or 'none'}, "
          f"{dropped} cells without connections dropped")


if __name__ == "__main__":
    main()
