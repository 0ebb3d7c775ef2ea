#!/usr/bin/env python3
"""Top die size from the partition's LEF: four columns, two rows and the spine, at 2:1."""

import argparse
import math
import re

SITE = 0.054
ROW = 0.270


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--edge-x", type=float, required=True)
    parser.add_argument("--edge-y", type=float, required=True)
    parser.add_argument("--min-spine", type=float, default=30.0)
    args = parser.parse_args()

    text = open(args.lef).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    die_width = 4 * width + 3 * args.channel + 2 * args.edge_x
    die_width = math.ceil(die_width / SITE - 1e-6) * SITE
    die_height = math.ceil(die_width / 2 / ROW - 1e-6) * ROW
    spine = die_height - 2 * height - 2 * args.edge_y
    if spine < args.min_spine:
        raise SystemExit(f"floorplan_size: the spine would be {spine:.1f} um, under {args.min_spine}")
    print(f"# partition {width} x {height} um, spine {spine:.2f} um")
    print(f"export TOP_WIDTH = {die_width:.3f}")
    print(f"export TOP_HEIGHT = {die_height:.3f}")


if __name__ == "__main__":
    main()
