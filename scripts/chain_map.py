#!/usr/bin/env python3
"""Scan chain map of both levels, traced in the routed netlists."""

import argparse
import json
import os
import re
import sys
import textwrap
import time

from routed_netlist import (CELL_LEFS, MACRO_LEFS, Level, NetlistError, Placement, block_transform,
                            plain, read_lef, read_module)

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^DLL")
PASS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PARTITION, TOP = "eq_partition", "rewa_eq"


class MapError(Exception):
    pass


class Tracer:
    """Chains of one level, from each scan_in port to its scan_out port."""

    def __init__(self, level, placement, cells, block_chains=None):
        self.level = level
        self.placement = placement
        self.cells = cells
        self.block_chains = block_chains or {}
        self.clock_cache = {}

    def clock_of_net(self, net):
        start = net
        if start in self.clock_cache:
            return self.clock_cache[start]
        inverted = False
        for _ in range(64):
            if net is None:
                raise MapError(f"clock net {start} is cut")
            if self.level.module.ports.get(net) == "input":
                self.clock_cache[start] = (net, inverted)
                return net, inverted
            driver = self.level.driver.get(net)
            if driver is None:
                raise MapError(f"clock net {net} has no driver")
            instance, pin = driver
            master = self.level.master(instance)
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.level.pin_net(instance, "CLK")
            elif PASS.match(master) and pin == "Y":
                inverted ^= bool(INVERTING.match(master))
                net = self.level.pin_net(instance, "A")
            else:
                raise MapError(f"clock net {net} comes from {instance}/{pin} ({master})")
        raise MapError(f"clock net {start} passes more than 64 cells")

    def clock(self, instance):
        return self.clock_of_net(self.level.pin_net(instance, "CLK"))

    def follow(self, net):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, False)]
        visited = set()
        while stack:
            current, inverted = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out[") and self.level.module.ports.get(current) == "output":
                found.append(("port", current, inverted))
            for instance, pin in self.level.loads.get(current, ()):
                master = self.level.master(instance)
                if master in self.level.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                elif SCAN_FLOP.match(master):
                    # A flop off the chains has its SI on its own D net
                    if pin == "SI" and self.level.pin_net(instance, "D") != current:
                        found.append(("flop", instance, inverted))
                elif LATCH.match(master):
                    if pin == "D":
                        found.append(("latch", instance, inverted))
                elif PASS.match(master) and pin == "A":
                    output = self.level.output_pins.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTING.match(master))))
        return found

    def element(self, kind, instance):
        if instance not in self.placement.components:
            raise MapError(f"{instance} is in the netlist but not in the DEF")
        master = self.level.master(instance)
        if self.placement.components[instance][0] != master:
            raise MapError(f"{instance} is {master} in the netlist and "
                           f"{self.placement.components[instance][0]} in the DEF")
        port, inverted = self.clock(instance)
        return {"kind": kind, "instance": instance, "cell": master,
                "clock": (port, "fall" if inverted else "rise"),
                "at": self.placement.centre(instance, self.cells)}

    def trace(self, scan_in):
        net = scan_in
        elements = []
        blocks = []
        inverted = False
        seen = set()
        while True:
            found = [item for item in self.follow(net) if item[1] not in seen]
            if len(found) != 1:
                names = ", ".join(f"{kind} {target}" for kind, target, _ in found[:3]) or "nothing"
                raise MapError(f"chain from {scan_in} reaches {names} after {len(elements)} elements")
            kind, target, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                return {"scan_in": scan_in, "scan_out": target, "elements": elements,
                        "inverts": inverted, "blocks": blocks}
            seen.add(target)
            if kind == "block":
                instance, pin = target
                inner = self.block_chains.get(pin)
                if inner is None:
                    raise MapError(f"{instance}/{pin} starts no chain of the block")
                transform = block_transform(self.placement, instance, inner["placement"])
                for item in inner["chain"]["elements"]:
                    port, edge_inverted = self.clock_of_net(self.level.pin_net(instance, item["clock"][0]))
                    edge = item["clock"][1]
                    if edge_inverted:
                        edge = "rise" if edge == "fall" else "fall"
                    elements.append(dict(item, instance=f"{instance}/{item['instance']}",
                                         clock=(port, edge), at=transform(item["at"])))
                inverted ^= inner["chain"]["inverts"]
                blocks.append({"instance": instance, "scan_in": pin,
                               "scan_out": inner["chain"]["scan_out"]})
                net = self.level.pin_net(instance, inner["chain"]["scan_out"])
            else:
                elements.append(self.element(kind, target))
                net = self.level.output_pins.get((target, "QN" if kind == "flop" else "Q"))
                inverted ^= kind == "flop"
            if net is None:
                raise MapError(f"chain from {scan_in} stops at {target}")


def port_number(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def domain(clock):
    return f"{clock[0]}/{clock[1]}"


def flops(chain):
    return [e for e in chain["elements"] if e["kind"] == "flop"]


def domains(chain):
    ordered = []
    for element in flops(chain):
        if not ordered or ordered[-1] != domain(element["clock"]):
            ordered.append(domain(element["clock"]))
    return ordered


def latches(chain):
    """Each lockup latch with the number of flops ahead of it."""
    result = []
    count = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            count += 1
        else:
            result.append((count, element))
    return result


def trace_level(tracer):
    ports = sorted((p for p, d in tracer.level.module.ports.items() if d == "input" and p.startswith("scan_in[")),
                   key=port_number)
    if not ports:
        raise MapError(f"{tracer.level.module.name} has no scan_in ports")
    chains = [tracer.trace(port) for port in ports]
    outs = [c["scan_out"] for c in chains]
    if len(set(outs)) != len(outs):
        raise MapError(f"{tracer.level.module.name}: two chains end on one scan_out port")
    return chains


def compare(level, chains, chain_map, partition_map=None):
    """Differences between the traced chains and the stitcher's chain map."""
    differences = []

    def differ(what, traced, mapped):
        if traced != mapped:
            differences.append(f"{level} {what}: traced {traced}, map says {mapped}")

    own = {c["scan_in"]: c for c in chain_map["chains"]}
    exits = {e["scan_out"]: e for e in chain_map.get("block_chains", [])}
    partition_chains = {c["scan_out"]: c for c in (partition_map or {}).get("chains", [])}
    matched_own, matched_exits = set(), set()
    for chain in chains:
        name = f"chain {chain['scan_in']}"
        # The scan shift check takes a chain's polarity from its flop count alone
        if chain["inverts"] != (len(flops(chain)) % 2 == 1):
            differences.append(f"{level} {name}: {len(flops(chain))} flops, but the path "
                               f"{'inverts' if chain['inverts'] else 'does not invert'}")
        if chain["blocks"]:
            entry = exits.get(chain["scan_out"])
            if entry is None:
                differences.append(f"{level} {name}: passes a block, but the map has no block exit at "
                                   f"{chain['scan_out']}")
                continue
            matched_exits.add(chain["scan_out"])
            # The shift testbench takes chain k from scan_in[k] to scan_out[k]
            differ(f"{name} scan_out", chain["scan_out"], f"scan_out[{port_number(chain['scan_in'])}]")
            block = chain["blocks"][-1]
            differ(f"{name} block", (block["instance"], block["scan_out"]),
                   (entry["instance"], f"scan_out[{entry['chain']}]"))
            inner = partition_chains.get(block["scan_out"])
            differ(f"{name} length", len(flops(chain)), inner["length"] if inner else None)
            last = latches(chain)[-1][1] if latches(chain) else None
            differ(f"{name} exit latch", last and last["instance"], entry["lockup_latch"])
            differ(f"{name} exit latch clock", last and domain(last["clock"]), entry["domain"])
            continue
        entry = own.get(chain["scan_in"])
        if entry is None:
            differences.append(f"{level} {name}: not in the map")
            continue
        matched_own.add(chain["scan_in"])
        differ(f"{name} scan_out", chain["scan_out"], entry["scan_out"])
        differ(f"{name} length", len(flops(chain)), entry["length"])
        differ(f"{name} clocks", domains(chain), entry["domains"])
        differ(f"{name} first flop", flops(chain)[0]["instance"], plain(entry["first"]))
        differ(f"{name} last flop", flops(chain)[-1]["instance"], plain(entry["last"]))
        # A latch is clocked like the flop ahead of it, so its clock is the map's "from"
        traced_latches = [(element["instance"], domain(element["clock"])) for _, element in latches(chain)]
        mapped_latches = [(plain(l["name"]), l["from"]) for l in entry["lockup_latches"]]
        differ(f"{name} lockup latches", traced_latches, mapped_latches)
    for port in set(own) - matched_own:
        differences.append(f"{level} map chain {port}: not traced")
    for port in set(exits) - matched_exits:
        differences.append(f"{level} map block exit {port}: not traced")
    return differences


def check_off_chain(level, chains, chain_map):
    """Every flop and latch of the level is on a chain or on the map's list of flops left off."""
    on_chain = set()
    for chain in chains:
        on_chain.update(e["instance"] for e in chain["elements"])
    listed = {plain(o["name"]): o for o in chain_map["off_chain"]}
    problems = []
    for instance, (master, _) in level.module.instances.items():
        if SEQUENTIAL.match(master) and instance not in on_chain and instance not in listed:
            problems.append(f"{instance} ({master}) is on no chain and not listed as off the chains")
    for instance in listed:
        if instance in on_chain:
            problems.append(f"{instance} is listed as off the chains but is on one")
        elif instance not in level.module.instances:
            problems.append(f"{instance} is listed as off the chains but is not in the netlist")
    return problems, listed


# Full map

def write_full(path, level, chains, run):
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/chain_map.py from the routed {level} of run {run}\n")
        out.write("chain\tscan_in\tscan_out\tposition\tkind\tinstance\tcell\tclock\tx_um\ty_um\n")
        for chain in chains:
            count = 0
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    count += 1
                x, y = element["at"]
                out.write(f"{port_number(chain['scan_in'])}\t{chain['scan_in']}\t{chain['scan_out']}\t{count}\t"
                          f"{element['kind']}\t{element['instance']}\t{element['cell']}\t"
                          f"{domain(element['clock'])}\t{x:.3f}\t{y:.3f}\n")


# Summary

def number(value):
    return f"{value:,}"


def clock_text(chain):
    names = []
    for item in domains(chain):
        clock, edge = item.split("/")
        names.append(clock if edge == "rise" else f"{clock} (falling)")
    return ", ".join(names)


def literal(text):
    return f"``{text}``"


def latch_text(chain):
    items = [f"{literal(element['instance'])} after {number(count)} at ({element['at'][0]:.2f}, {element['at'][1]:.2f})"
             for count, element in latches(chain)]
    return " and ".join(items) if items else "none"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    # The last column of a simple table may run past its rule
    widths[-1] = len(header[-1])
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def heading(text, mark, over=False):
    line = mark * len(text)
    return f"{line}\n{text}\n{line}" if over else f"{text}\n{line}"


def summary(run, levels, off_chain):
    partition = levels[PARTITION]
    top = levels[TOP]
    partition_flops = sum(len(flops(c)) for c in partition)
    top_flops = sum(len(flops(c)) for c in top)
    through = [c for c in top if c["blocks"]]
    own = [c for c in top if not c["blocks"]]
    every = [len(flops(c)) for c in partition + top]
    lines = [
        f".. Generated by scripts/chain_map.py (make maps) from the routed layouts of run {run}, and "
        "compared with this copy by make check-maps.",
        "",
        heading("Rewa-EQ scan chain map", "=", over=True),
        "",
        f"Each chain below was traced in the routed netlists of run {run}, from its ``scan_in`` port "
        "through the SI and QN pins of every scan flop, the buffers and inverters on the way and the "
        "lockup latches, to its ``scan_out`` port, and it agrees with the map that the stitcher wrote "
        f"at placement. ``eq_partition`` has {len(partition)} chains with {number(partition_flops)} "
        f"flops. ``rewa_eq`` has {len(top)} chains with {number(top_flops)} flops, of which "
        f"{len(through)} pass through a partition copy and {len(own)} hold the top's own flops. "
        f"Chains hold {number(min(every))} to {number(max(every))} flops.",
        "",
        "Every SDFH flop passes its state on from QN, so a chain with an odd number of flops "
        "delivers each bit complemented at ``scan_out``, and the lockup latches don't invert. Each "
        "latch is given with the number of flops ahead of it and its centre in microns on the die of "
        "its level. The order of every flop, with its cell, clock and centre, is written to "
        "``build/maps/`` by ``make maps``.",
        "",
        heading("Partition chains", "="),
        "",
    ]
    rows = [[port_number(c["scan_in"]), literal(c["scan_in"]), literal(c["scan_out"]), number(len(flops(c))),
             "yes" if c["inverts"] else "no", clock_text(c), latch_text(c)] for c in partition]
    lines += [simple_table(["Chain", "Scan in", "Scan out", "Flops", "Inverts", "Clocks in order",
                            "Lockup latches"], rows), ""]

    lines += [heading("Top chains", "="), "",
              f"Chain k of partition copy p runs from ``scan_in[{len(partition)}p+k]`` to "
              f"``scan_out[{len(partition)}p+k]`` and "
              "leaves the partition through a lockup latch next to its ``scan_out`` port. Partition "
              "latches are named by their path in the copy and placed on the top's die.", ""]
    rows = []
    for chain in top:
        if chain["blocks"]:
            parts = [f"{literal(b['instance'])} chain {port_number(b['scan_out'])}" for b in chain["blocks"]]
            owner = ", ".join(parts)
        else:
            owner = "top"
        rows.append([port_number(chain["scan_in"]), literal(chain["scan_in"]), literal(chain["scan_out"]), owner,
                     number(len(flops(chain))), "yes" if chain["inverts"] else "no", clock_text(chain),
                     latch_text(chain)])
    lines += [simple_table(["Chain", "Scan in", "Scan out", "Through", "Flops", "Inverts", "Clocks in order",
                            "Lockup latches"], rows), ""]

    lines += [heading("First and last flops", "="), "",
              "A chain through a partition copy starts and ends on the flops of its partition chain, "
              "inside that copy.", ""]
    rows = [[literal(level), port_number(c["scan_in"]), literal(flops(c)[0]["instance"]),
             literal(flops(c)[-1]["instance"])] for level, chains in ((PARTITION, partition), (TOP, own))
            for c in chains]
    lines += [simple_table(["Level", "Chain", "First flop", "Last flop"], rows), ""]

    lines += [heading("Flops off the chains", "="), ""]
    groups = {}
    for level, listed in off_chain.items():
        for name, item in listed.items():
            unit = name.split(".")[0]
            cell = re.sub(r"_ASAP7_75t_\w+$", "", item["cell"])
            group = groups.setdefault((level, unit, item["reason"]), {"count": 0, "cells": set()})
            group["count"] += 1
            group["cells"].add(cell)
    if groups:
        lines += ["The stitcher leaves these flops off the chains, for the reason given. Every other flop "
                  "and latch of both netlists is on a chain.", ""]
        rows = [[literal(level), literal(unit), number(g["count"]), ", ".join(sorted(g["cells"])), reason]
                for (level, unit, reason), g in sorted(groups.items())]
        lines += [simple_table(["Level", "Unit", "Flops", "Cells", "Reason"], rows), ""]
    else:
        lines += ["Every flop and latch of both netlists is on a chain.", ""]
    # Paragraphs are wrapped, tables and headings are kept as they are
    return "\n".join(item if "\n" in item or item.startswith("..") else paragraph(item) for item in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with one folder per level")
    parser.add_argument("--run", required=True, help="run whose layouts the build folder holds")
    parser.add_argument("--out", default="build/maps")
    options = parser.parse_args()

    started = time.time()
    paths = {level: {name: os.path.join(options.build, level, name)
                     for name in ("final.v", "final.def", "chain_map.json")} for level in (PARTITION, TOP)}
    try:
        maps = {}
        for level in (PARTITION, TOP):
            try:
                maps[level] = json.load(open(paths[level]["chain_map.json"]))
            except (OSError, ValueError) as error:
                raise MapError(f"can't read the chain map of {level}: {error}")
        cells = read_lef(CELL_LEFS + MACRO_LEFS)

        partition_module = read_module(paths[PARTITION]["final.v"], PARTITION)
        partition_placement = Placement(paths[PARTITION]["final.def"])
        partition = Tracer(Level(partition_module, cells), partition_placement, cells)
        partition_chains = trace_level(partition)

        top_module = read_module(paths[TOP]["final.v"], TOP, {PARTITION: partition_module})
        top_placement = Placement(paths[TOP]["final.def"])
        block_chains = {c["scan_in"]: {"chain": c, "placement": partition_placement} for c in partition_chains}
        top = Tracer(Level(top_module, cells, {PARTITION: partition_module}), top_placement, cells, block_chains)
        top_chains = trace_level(top)
    except (MapError, NetlistError) as error:
        print(f"chain map: FAIL: {error}")
        return 1

    differences = compare(PARTITION, partition_chains, maps[PARTITION])
    differences += compare(TOP, top_chains, maps[TOP], maps[PARTITION])
    off_chain = {}
    for level, tracer, chains in ((PARTITION, partition, partition_chains), (TOP, top, top_chains)):
        problems, off_chain[level] = check_off_chain(tracer.level, chains, maps[level])
        differences += [f"{level}: {p}" for p in problems]

    os.makedirs(options.out, exist_ok=True)
    write_full(os.path.join(options.out, f"{PARTITION}_chains.tsv"), PARTITION, partition_chains, options.run)
    write_full(os.path.join(options.out, f"{TOP}_chains.tsv"), TOP, top_chains, options.run)
    text = summary(options.run, {PARTITION: partition_chains, TOP: top_chains}, off_chain)
    with open(os.path.join(options.out, "chain_map.rst"), "w") as out:
        out.write(text + "\n")

    for difference in differences[:20]:
        print(difference)
    elapsed = time.time() - started
    if differences:
        print(f"chain map: FAIL: {len(differences)} differences from the stitcher's chain maps ({elapsed:.0f} s)")
        return 1
    print(f"chain map: PASS: {len(partition_chains)} partition and {len(top_chains)} top chains traced, "
          f"every one as the stitcher's chain maps have it ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
