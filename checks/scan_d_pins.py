#!/usr/bin/env python3
"""Structural proof for the shift mode's hold exception on scan flops' D pins.

constraints/rewa_eq_shift.sdc drops hold on ring/core crossings that end on a scan flop's D pin,
which is safe only if shift never selects that pin: every scan flop's SE must be driven from the
scan_en port, which shift holds high, through buffers and an even number of inverters alone. This
script proves that on the routed netlists, for every scan flop of the partition and of the top, and
for every partition copy's scan_en pin in the top, or fails and names the first that breaks it.

With --inject-bad-enable it first moves one scan flop's SE onto another net of its level, which
the check must then fail: the project's way of seeing it fail on a bad input.
"""

import argparse
import re
import sys

from scan_out_paths import PASS_IN, PASS_OUT, read_netlist

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
PARTITION_CELL = "eq_partition"
ENABLE_PORT = "scan_en"


def drivers_of(instances):
    """Buffer and inverter outputs, by net, as (instance, input net, inverts)."""
    drivers = {}
    for cell, name, pins in instances:
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            continue
        for net in pins.get(PASS_OUT, []):
            drivers[net] = (name, pins.get(PASS_IN, [None])[0], bool(INVERTER.match(cell)))
    return drivers


def trace(net, drivers, port):
    """Follow a net back through buffers and inverters; None if it reaches the port uninverted."""
    inverted = False
    seen = set()
    while net != port:
        if net is None or net in seen:
            return f"net {net} forms no path to {port}"
        seen.add(net)
        if net not in drivers:
            return f"net {net} is driven by something other than a buffer, an inverter or {port}"
        _, net, inverts = drivers[net]
        inverted ^= inverts
    if inverted:
        return f"reaches {port} through an odd number of inverters"
    return None


def check_level(path, top, inject):
    instances, _ = read_netlist(path, top)
    drivers = drivers_of(instances)
    if inject:
        for index, (cell, name, pins) in enumerate(instances):
            if SCAN_FLOP.match(cell):
                pins = dict(pins, SE=pins["D"])
                instances[index] = (cell, name, pins)
                print(f"injected: {top}/{name} SE moved onto its D net {pins['D'][0]}")
                break

    failures = []
    flops = 0
    copies = 0
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            flops += 1
            pin = "SE"
        elif cell == PARTITION_CELL:
            copies += 1
            pin = ENABLE_PORT
        else:
            continue
        nets = pins.get(pin, [])
        if len(nets) != 1:
            failures.append(f"{top}/{name} ({cell}): {pin} is not connected to one net")
            continue
        problem = trace(nets[0], drivers, ENABLE_PORT)
        if problem:
            failures.append(f"{top}/{name} ({cell}) {pin}: {problem}")
    return flops, copies, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("partition", help="routed netlist of the partition")
    parser.add_argument("top", help="routed netlist of the top")
    parser.add_argument("--partitions", type=int, default=8, help="partition copies expected")
    parser.add_argument("--inject-bad-enable", action="store_true",
                        help="move one partition scan flop's SE onto its D net first")
    options = parser.parse_args()

    try:
        partition_flops, _, partition_failures = check_level(
            options.partition, "eq_partition", options.inject_bad_enable)
        top_flops, copies, top_failures = check_level(options.top, "rewa_eq", False)
    except (OSError, KeyError, IndexError) as error:
        print(f"scan D pins: FAIL, the netlists could not be read ({error!r})")
        return 1

    failures = partition_failures + top_failures
    if partition_flops == 0 or top_flops == 0:
        failures.append(f"found {partition_flops} scan flops in the partition and {top_flops} in the top")
    if copies != options.partitions:
        failures.append(f"found {copies} partition copies in the top, expected {options.partitions}")

    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"scan D pins: FAIL, {len(failures)} scan enables not driven from {ENABLE_PORT}")
        return 1
    print(f"scan D pins: PASS, the SE pins of {partition_flops} scan flops in the partition and "
          f"{top_flops} in the top, and the {ENABLE_PORT} pins of {copies} partition copies, are "
          f"driven from {ENABLE_PORT} through buffers and an even number of inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
