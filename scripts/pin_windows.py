#!/usr/bin/env python3
"""Open the partition abstract's obstruction over its signal pins."""

import argparse
import re
import sys


def parse_rect(line):
    numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
    return tuple(float(value) for value in numbers[:4])


def signal_pin_rects(lines, layer):
    rects = []
    in_pin = False
    is_signal = True
    current_layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin, is_signal, current_layer = True, True, None
        elif in_pin and words[0] == "USE":
            is_signal = words[1] == "SIGNAL"
        elif in_pin and words[0] == "LAYER":
            current_layer = words[1]
        elif in_pin and words[0] == "RECT" and is_signal and current_layer == layer:
            rects.append(parse_rect(line))
        elif in_pin and words[0] == "END" and len(words) > 1 and words[1] != "PORT":
            in_pin = False
    return rects


def subtract(outline, windows):
    """Cover outline minus the windows with rectangles, band by band."""
    x0, y0, x1, y1 = outline
    cuts = {y0, y1}
    for wx0, wy0, wx1, wy1 in windows:
        cuts.update(value for value in (wy0, wy1) if y0 < value < y1)
    cuts = sorted(cuts)
    pieces = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(wx0, x0), min(wx1, x1)) for wx0, wy0, wx1, wy1 in windows
                       if wy0 <= low and wy1 >= high and wx1 > x0 and wx0 < x1)
        start = x0
        for span_low, span_high in spans:
            if span_low > start:
                pieces.append((start, low, span_low, high))
            start = max(start, span_high)
        if start < x1:
            pieces.append((start, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--spacing", type=float, default=0.024)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    pins = signal_pin_rects(lines, args.layer)
    if not pins:
        sys.exit(f"no signal pins on {args.layer} in {args.lef}")

    # The obstruction on the pins' layer, as one or more rectangles
    obs_start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
    layer_line = next(i for i in range(obs_start, len(lines))
                      if lines[i].split()[:2] == ["LAYER", args.layer])
    end = layer_line + 1
    while end < len(lines) and (lines[end].split()[:1] == ["RECT"]
                                or lines[end].split()[:2] == ["LAYER", args.layer]):
        end += 1
    rects = [parse_rect(line) for line in lines[layer_line + 1:end] if line.split()[0] == "RECT"]
    outline = (min(r[0] for r in rects), min(r[1] for r in rects),
               max(r[2] for r in rects), max(r[3] for r in rects))

    # Each pin gets a window one minimum spacing wider on either side, out to
    # the edge that it stands on. Another net's shape inside the partition
    # keeps that spacing from the pin, so only the pin's own net can lie in a
    # window, and the top's router reaches the pin from outside.
    windows = []
    for px0, py0, px1, py1 in pins:
        wy0 = outline[1] if py0 <= 0 else py0
        windows.append((px0 - args.spacing, wy0, px1 + args.spacing, py1))

    # Beside the windows the obstruction is given the layer's least width.
    # A wide one would ask the top's wire for the wide-metal spacing, which
    # the window can't give, while the pin itself already keeps the spacing
    # that the real shapes under the obstruction need.
    pieces = subtract(outline, windows)
    edge_top = max(window[3] for window in windows)
    layer_indent = lines[layer_line][:len(lines[layer_line]) - len(lines[layer_line].lstrip())]
    indent = lines[layer_line + 1][:len(lines[layer_line + 1]) - len(lines[layer_line + 1].lstrip())]
    body = [piece for piece in pieces if piece[1] >= edge_top]
    edge = [piece for piece in pieces if piece[1] < edge_top]
    new_lines = [f"{layer_indent}LAYER {args.layer} ;"]
    new_lines += [f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in body]
    new_lines.append(f"{layer_indent}LAYER {args.layer} DESIGNRULEWIDTH {args.spacing:.3f} ;")
    new_lines += [f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in edge]
    lines[layer_line:end] = new_lines

    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.lef}: {len(pins)} pin windows on {args.layer}, {len(pieces)} obstruction rectangles")


if __name__ == "__main__":
    main()
