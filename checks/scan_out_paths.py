#!/usr/bin/env python3
"""Structural proof for the top's functional-mode false path through the partitions' scan_out.

constraints/rewa_eq_func.sdc drops setup through every u_partition_*/scan_out[*] pin. That is
safe only if nothing functional samples those pins: each must reach, through buffers and
inverters alone, lockup latches whose outputs in turn reach only the top's scan_out ports,
which nothing samples outside shift. This script reads the routed netlist of the top and
proves that for every partition scan_out pin, or fails and names the first load that breaks it.

With --inject-functional-load it first hangs a flip-flop's D pin on one partition scan_out net,
which the check must then fail: the project's way of seeing it fail on a bad input.
"""

import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a value on unchanged or inverted, and their pins
PASS_CELL = re.compile(r"^(BUF|INV|HB\d)")
PASS_IN, PASS_OUT = "A", "Y"
LATCH_CELL = re.compile(r"^DLL")
LATCH_IN, LATCH_OUT = "D", "Q"
PARTITION_CELL = "eq_partition"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def nets_of(expression):
    """Bit nets of a connection, in order: a single net or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("FAIL: the netlist has assign statements, which this check does not follow")
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{declaration.group(4)}[{bit}]")
        else:
            outputs.add(declaration.group(4))
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: nets_of(nets) for pin, nets in CONNECTION.findall(connections)}
        instances.append((cell, name, pins))
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--top", default="rewa_eq")
    parser.add_argument("--partitions", type=int, default=8, help="partition copies expected")
    parser.add_argument("--chains", type=int, default=26, help="scan_out pins per partition")
    parser.add_argument("--inject-functional-load", action="store_true",
                        help="hang a flip-flop's D pin on one partition scan_out net first")
    options = parser.parse_args()

    try:
        instances, outputs = read_netlist(options.netlist, options.top)
    except OSError as error:
        sys.exit(f"FAIL: {error}")

    # Loads of each net, as (cell, instance, pin); partition scan_out nets
    loads = defaultdict(list)
    starts = []
    for cell, name, pins in instances:
        if cell == PARTITION_CELL:
            bits = pins.get("scan_out", [])
            # Concatenations list the highest bit first
            for index, net in enumerate(reversed(bits)):
                starts.append((f"{name}/scan_out[{index}]", net))
            continue
        for pin, nets in pins.items():
            if PASS_CELL.match(cell) and pin != PASS_IN:
                continue
            if LATCH_CELL.match(cell) and pin != LATCH_IN:
                continue
            for net in nets:
                loads[net].append((cell, name, pin))
    outputs_of = {name: pins for cell, name, pins in instances}

    partitions = {start.split("/")[0] for start, _ in starts}
    if len(partitions) != options.partitions or len(starts) != options.partitions * options.chains:
        sys.exit(f"FAIL: found {len(partitions)} partitions and {len(starts)} scan_out pins, expected "
                 f"{options.partitions} and {options.partitions * options.chains}")

    if options.inject_functional_load:
        loads[starts[0][1]].append(("DFFHQNx1_ASAP7_75t_R", "injected_functional_flop", "D"))
        print(f"injected: a flip-flop's D pin on the net of {starts[0][0]}")

    failures = []
    latches = set()
    for start, net in starts:
        # Walk forward; before a latch every load must pass the value on or be a latch, after
        # it every load must pass it on or be a scan_out port
        stack = [(net, False)]
        seen = set()
        while stack:
            current, after_latch = stack.pop()
            if (current, after_latch) in seen:
                continue
            seen.add((current, after_latch))
            if current in outputs:
                if not (after_latch and current.startswith("scan_out[")):
                    failures.append(f"{start}: reaches output port {current} without a lockup latch")
                continue
            if not loads[current]:
                failures.append(f"{start}: net {current} has no load and is no output port")
                continue
            for cell, name, pin in loads[current]:
                if PASS_CELL.match(cell):
                    stack += [(out, after_latch) for out in outputs_of[name].get(PASS_OUT, [])]
                elif LATCH_CELL.match(cell) and not after_latch:
                    latches.add(name)
                    stack += [(out, True) for out in outputs_of[name].get(LATCH_OUT, [])]
                else:
                    failures.append(f"{start}: reaches {name}/{pin} ({cell})")

    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"scan_out paths: FAIL, {len(failures)} loads other than buffers, lockup latches and "
              f"scan_out ports")
        return 1
    print(f"scan_out paths: PASS, {len(starts)} partition scan_out pins reach only buffers, "
          f"{len(latches)} lockup latches and the top's scan_out ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
