#!/usr/bin/env python3
"""Make the top abstract's bump-layer supply straps into pins of their nets."""

import argparse
import re
import sys


def strap_rects(def_path, layer):
    """Each supply net's straps on the layer, in microns, from the DEF's special nets."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"supply_pins: {def_path} has no UNITS line")
    scale = float(units.group(1))

    # Signal routing on the layer would be covered by nothing once its obstruction goes
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets is None:
        sys.exit(f"supply_pins: {def_path} has no NETS section")
    if re.search(rf"\b{layer}\b", nets.group(1)):
        sys.exit(f"supply_pins: signal nets of {def_path} are routed on {layer}")

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special is None:
        sys.exit(f"supply_pins: {def_path} has no SPECIALNETS section")
    rects = {}
    net = None
    for statement in special.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            net = words[1]
        wires = re.findall(rf"(?:ROUTED|NEW) {layer} (\d+)([^()]*)\( (\S+) (\S+) \S* ?\) \( (\S+) (\S+)", statement)
        for width, options, x0, y0, x1, y1 in wires:
            if "STRIPE" not in options:
                sys.exit(f"supply_pins: net {net} has a {layer} wire that is not a strap: {options.strip()}")
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if xs[0] == xs[1]:
                rect = (xs[0] - half, ys[0], xs[0] + half, ys[1])
            elif ys[0] == ys[1]:
                rect = (xs[0], ys[0] - half, xs[1], ys[0] + half)
            else:
                sys.exit(f"supply_pins: net {net} has a diagonal {layer} wire")
            rects.setdefault(net, []).append(tuple(value / scale for value in rect))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    rects = strap_rects(args.def_file, args.layer)
    if not rects:
        sys.exit(f"supply_pins: no {args.layer} straps in {args.def_file}")

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # One more port for each supply pin, ahead of the pin's END
    output = []
    pin = None
    added = set()
    in_obs = False
    dropped = 0
    skip_layer = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            if pin in rects:
                output.append("    PORT")
                output.append(f"      LAYER {args.layer} ;")
                for x0, y0, x1, y1 in rects[pin]:
                    output.append(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
                output.append("    END")
                added.add(pin)
            pin = None

        # The layer holds nothing but the straps, so its obstruction goes
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            skip_layer = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip_layer = words[1] == args.layer
            if skip_layer:
                dropped += 1
                continue
        if in_obs and skip_layer:
            continue
        output.append(line)

    missing = set(rects) - added
    if missing:
        sys.exit(f"supply_pins: {args.lef} has no pin for {', '.join(sorted(missing))}")
    if dropped != 1:
        sys.exit(f"supply_pins: {args.lef} has {dropped} {args.layer} obstructions, not one")

    with open(args.lef, "w") as handle:
        handle.write("\n".join(output))
    for net in sorted(rects):
        print(f"supply_pins: {net}: {len(rects[net])} {args.layer} straps made pins")


if __name__ == "__main__":
    main()
