#!/usr/bin/env python3
"""Writes a netlist copy in which one chain skips its first flop, so the chain is one flop short."""

import argparse
import json
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASSING = re.compile(r"^(BUF|HB)")


def fail(message):
    sys.exit(f"break chain: {message}")


def net_name(text):
    # An escaped name ends at white space, which must stay in front of the closing parenthesis.
    name = text.strip()
    return name + " " if name.startswith("\\") else name


def verilog_name(map_name):
    return "\\" + map_name.replace("\\", "") if re.search(r"[^\w$]", map_name.replace("\\", "")) else map_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--map", required=True, type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=0, help="index of the chain in the map")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    chains = {chain["index"]: chain for chain in json.loads(arguments.map.read_text())["chains"]}
    if arguments.chain not in chains:
        fail(f"no chain {arguments.chain} in {arguments.map}")
    chain = chains[arguments.chain]
    first = verilog_name(chain["first"])

    text = arguments.netlist.read_text()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
        for pin in ("SI", "A"):
            if pin in pins and (pin == "SI" or PASSING.match(cell)):
                loads.setdefault(pins[pin], []).append((name, pin))
    if first not in instances:
        fail(f"the chain's first flop {first} is not in {arguments.netlist}")

    # Follow the first flop's output through buffers to the next scan input.
    _, first_pins, _, _ = instances[first]
    frontier = [first_pins["QN"]]
    second = None
    while frontier and second is None:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            if pin == "SI":
                second = name
                break
            frontier.append(instances[name][1]["Y"])
    if second is None:
        fail(f"no scan input follows {first}")

    cell, second_pins, start, end = instances[second]
    body = text[start:end]
    scan_pin = re.compile(r"\.SI\(\s*" + re.escape(second_pins["SI"].strip()) + r"\s*\)")
    if len(scan_pin.findall(body)) != 1:
        fail(f"can't find the scan input of {second} once")
    body = scan_pin.sub(lambda _: f".SI({first_pins['SI']})", body)
    broken = text[:start] + body + text[end:]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(broken)
    print(f"break chain: chain {arguments.chain} ({chain['scan_in']}) skips {first.lstrip(chr(92))}, "
          f"{second.lstrip(chr(92))} takes {first_pins['SI'].strip()}, so the chain holds "
          f"{chain['length'] - 1} flops where the map gives {chain['length']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
