#!/usr/bin/env python3
"""Cell counts of a netlist or DEF: total, flops, latches, clock gates, macros and threshold shares."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|eq_partition)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def verilog_masters(text, top):
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"cell_counts: module {top} not found")
    body = module.group(1)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", body, re.M):
        master = match.group(1)
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            yield master


def def_masters(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("cell_counts: no COMPONENTS in the DEF")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--top", default="")
    parser.add_argument("--slvt-limit", type=float, default=28.0)
    parser.add_argument("--check", action="store_true", help="fail over the SLVT limit")
    args = parser.parse_args()

    text = open(args.design).read()
    if args.design.endswith(".def"):
        masters = collections.Counter(def_masters(text))
    else:
        masters = collections.Counter(verilog_masters(text, args.top))

    kinds = collections.Counter()
    thresholds = collections.Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            kinds["physical"] += count
            continue
        kinds["cells"] += count
        if FLOP.match(master):
            kinds["flops"] += count
        elif LATCH.match(master):
            kinds["latches"] += count
        elif GATE.match(master):
            kinds["clock_gates"] += count
        elif MACRO.match(master):
            kinds["macros"] += count
        found = THRESHOLD.search(master)
        if found:
            thresholds[found.group(1)] += count

    cells = kinds["cells"]
    slvt = 100.0 * thresholds["SL"] / cells if cells else 0.0
    print(f"| figure | count |")
    print(f"|---|---|")
    for key in ("cells", "flops", "latches", "clock_gates", "macros", "physical"):
        print(f"| {key} | {kinds[key]} |")
    for key, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * thresholds[key] / cells if cells else 0.0
        print(f"| {name} | {thresholds[key]} ({share:.1f}%) |")
    verdict = "within" if slvt <= args.slvt_limit else "over"
    print(f"slvt_share_pct {slvt:.2f} {verdict} the limit of {args.slvt_limit:.0f}%")
    if args.check and slvt > args.slvt_limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
