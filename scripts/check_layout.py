#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the plan's targets."""

import argparse
import glob
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [f"{PLATFORM}/lef/fakeram_256x128.lef", f"{PLATFORM}/lef/fakeram7_64x256.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets of the plan
TARGETS = {
    "eq_partition": {
        "utilization": (0.62, 0.04),
        "min_layer": "M2", "max_layer": "M6",
        "halo": 2.0, "logic_channel": 18.0,
        "pin_edges": {"*": "south"},
    },
    "rewa_eq": {
        "utilization": None,
        "min_layer": "M2", "max_layer": "M7",
        "halo": 2.0, "logic_channel": 18.0, "plain_channel": 12.0, "aspect": (2.0, 0.02),
        "pin_edges": {"tone_": "west", "ch_": "west", "llr_": "east", "*": "north"},
    },
}
CHAIN_LIMIT = 1200
CHAIN_SPREAD = 0.05
PIN_EDGE_ORIENTS = {"R0", "MY", "MX", "R180"}
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def result(self, name, ok, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, DEF_ORIENTS[orient])
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = (match.group(2), "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            pins[name.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+ ROUTED")[0]
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return die, components, pins, nets


def oriented_size(size, orient):
    width, height = size
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        return height, width
    return width, height


def pin_edge_x(x, width, orient):
    # Macro pins are on the west edge in R0; MY and R180 turn them east
    return x + width if orient in ("MY", "R180") else x


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_macros(check, targets, die, macros):
    die_w = die[2] - die[0]
    for name, (x, y, width, height, orient, master) in sorted(macros.items()):
        if orient not in PIN_EDGE_ORIENTS:
            check.result(f"orientation {name}", False, f"{orient} turns the pin edge off the vertical")
            continue
        edge = pin_edge_x(x, width, orient)
        facing_east = orient in ("MY", "R180")
        # Free distance in front of the pin edge, to the next macro or the core edge
        free = (die[2] - edge) if facing_east else (edge - die[0])
        for other, (ox, oy, ow, oh, _, _) in macros.items():
            if other == name or overlap(y, y + height, oy, oy + oh) <= 0:
                continue
            if facing_east and ox >= edge - 1e-3:
                free = min(free, ox - edge)
            if not facing_east and ox + ow <= edge + 1e-3:
                free = min(free, edge - (ox + ow))
        need = targets["logic_channel"]
        check.result(f"pin channel {name}", free >= need - 0.05,
                     f"{orient}, {free:.2f} um of channel in front of the pins (at least {need})")


def check_keepouts(check, targets, components, sizes, classes, macros):
    halo = targets["halo"]
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if name in macros or classes.get(master) == "BLOCK" or status == "UNPLACED":
            continue
        width, height = oriented_size(sizes.get(master, (0, 0)), orient)
        for macro, (mx, my, mw, mh, _, _) in macros.items():
            if (x < mx + mw + halo - 1e-3 and x + width > mx - halo + 1e-3
                    and y < my + mh + halo - 1e-3 and y + height > my - halo + 1e-3):
                intruders.append(f"{name} near {macro}")
                break
    check.result("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro"
                 + (f", such as {intruders[0]}" if intruders else ""))


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, targets, die, pins, max_layer):
    wrong = []
    high = []
    unplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        wanted = targets["pin_edges"]["*"]
        for prefix, edge in targets["pin_edges"].items():
            if prefix != "*" and name.startswith(prefix):
                wanted = edge
                break
        edge = edge_of(pin["at"], die)
        if edge != wanted:
            wrong.append(f"{name} on the {edge} edge, wanted {wanted}")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(max_layer):
            high.append(f"{name} on {pin['layer']}")
    count = len([p for p in pins.values() if p["use"] not in ("POWER", "GROUND")])
    check.result("pin sides", not wrong and not unplaced,
                 f"{count} signal pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
                 + (f", such as {wrong[0]}" if wrong else ""))
    check.result("pin layers", not high, f"{len(high)} pins above {max_layer}"
                 + (f", such as {high[0]}" if high else ""))


def check_supply_pins(check, pins, layer):
    supply = [p for p in pins.values() if p["use"] in ("POWER", "GROUND")]
    check.result("supply pins", bool(supply), f"{len(supply)} supply pins")


def check_utilization(check, targets, die, components, sizes, classes):
    area = 0.0
    missing = set()
    for name, (master, status, x, y, orient) in components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    core = (die[2] - die[0]) * (die[3] - die[1])
    share = area / core
    check.result("cell sizes", not missing, f"{len(missing)} masters without a LEF size"
                 + (f", such as {sorted(missing)[0]}" if missing else ""))
    if targets["utilization"]:
        target, margin = targets["utilization"]
        check.result("utilization", abs(share - target) <= margin,
                     f"{100 * share:.1f}% of {core:.0f} um2 (target {100 * target:.0f} +- {100 * margin:.0f})")
    else:
        check.lines.append(f"INFO utilization: {100 * share:.1f}% of {core:.0f} um2")


def check_settings(check, targets, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    check.result("routing layers", low == targets["min_layer"] and high == targets["max_layer"],
                 f"{low} to {high} (plan {targets['min_layer']} to {targets['max_layer']})")
    halo = settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")
    check.result("row keep-out setting", all(h is not None and float(h) >= targets["halo"] for h in halo),
                 f"MACRO_ROWS_HALO {halo[0]} x {halo[1]} um (at least {targets['halo']})")


def check_top_floorplan(check, targets, die, macros):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect, tolerance = targets["aspect"]
    check.result("die aspect", abs(width / height - aspect) <= tolerance * aspect,
                 f"{width:.1f} x {height:.1f} um, {width / height:.3f} to 1")
    blocks = {n: m for n, m in macros.items() if m[5] == "eq_partition"}
    check.result("partitions", len(blocks) == 8, f"{len(blocks)} partitions placed")
    if len(blocks) != 8:
        return
    middle = (die[1] + die[3]) / 2
    for name, (x, y, w, h, orient, _) in blocks.items():
        north = y > middle
        wanted = "R0" if north else "MX"
        check.result(f"partition orientation {name}", orient == wanted,
                     f"{orient} in the {'north' if north else 'south'} row (wanted {wanted})")
    columns = sorted({round(m[0], 1) for m in blocks.values()})
    widths = sorted({round(m[2], 1) for m in blocks.values()})
    gaps = [columns[i + 1] - (columns[i] + widths[0]) for i in range(len(columns) - 1)]
    check.result("plain channels", all(0 <= g <= targets["plain_channel"] + 1e-3 for g in gaps),
                 f"column gaps {', '.join(f'{g:.2f}' for g in gaps)} um (at most {targets['plain_channel']})")


def check_spine_order(check, die, components):
    # Register and cell centroids of the spine's units, west to east
    units = [("ingress", ("u_tone_ingress.", "u_channel_ingress.")),
             ("stage 0", ("u_spine_stage_0.", "g_spine[0].")),
             ("stage 1", ("u_spine_stage_1.", "g_spine[1].")),
             ("stage 2", ("u_spine_stage_2.", "g_spine[2].")),
             ("stage 3", ("u_spine_stage_3.", "g_spine[3].")),
             ("egress", ("u_llr_egress.",))]
    control = ("u_tap_controller.", "u_ring_node.", "u_mbist_control.", "u_top_registers.")
    centroids = {}
    for name, prefixes in units + [("control", control)]:
        xs = [c[2] for n, c in components.items() if n.replace("\\", "").startswith(prefixes)]
        centroids[name] = sum(xs) / len(xs) if xs else None
    order = [centroids[name] for name, _ in units]
    width = die[2] - die[0]
    in_order = None not in order and all(a < b for a, b in zip(order, order[1:]))
    check.result("spine order", in_order, ", ".join(
        f"{name} {centroids[name]:.0f}" if centroids[name] is not None else f"{name} missing"
        for name, _ in units) + " um")
    middle = centroids["control"]
    check.result("control in the middle", middle is not None and abs(middle - width / 2) <= 0.15 * width,
                 f"control units at {middle:.0f} um of {width:.0f}" if middle is not None else "no control units")


def trace_chains(check, chain_map, components, pins, nets):
    # Follow each chain in the DEF from its scan_in port to its scan_out
    # port, through the buffers that placement put on the way
    by_net = {}
    outputs = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            by_net.setdefault(net, []).append((inst, pin))
            if inst != "PIN" and pin in ("QN", "Q", "Y"):
                outputs[inst] = net
    port_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net

    off_chain = {o["name"].replace("\\", "") for o in chain_map["off_chain"]}

    def reach(net, target):
        elements = []
        found_port = False
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in by_net.get(current, []):
                if inst == "PIN":
                    found_port = found_port or pin.replace("\\", "") == target
                    continue
                master = components[inst][0]
                if pin == "SI" and inst.replace("\\", "") in off_chain:
                    # An off-chain flop's SI is tied to its own D, which can
                    # be a chain's net
                    continue
                if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    elements.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")) and inst in outputs:
                    queue.append(outputs[inst])
        return elements, found_port

    broken = []
    for chain in chain_map["chains"]:
        net = port_net.get(chain["scan_in"])
        length = 0
        seen = set()
        ended = False
        while net is not None:
            elements, found_port = reach(net, chain["scan_out"])
            elements = [e for e in elements if e not in seen]
            if found_port and not elements:
                ended = True
                break
            if len(elements) != 1:
                break
            inst = elements[0]
            seen.add(inst)
            if components[inst][0].startswith("SDF"):
                length += 1
            net = outputs.get(inst)
        if not ended or length != chain["length"]:
            broken.append(f"chain {chain['index']} traced {length} flops"
                          f"{'' if ended else ' and no port'}, map says {chain['length']}")
    # A block's chain runs from its scan_out pin through one lockup latch to
    # the top's port
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst.replace("\\", ""), pin.replace("\\", ""))] = net
    exits = chain_map.get("block_chains", [])
    for item in exits:
        net = pin_net.get((item["instance"], f"scan_out[{item['chain']}]"))
        elements, _ = reach(net, item["scan_out"]) if net else ([], False)
        latch = elements[0] if len(elements) == 1 else None
        if latch is None or latch.replace("\\", "") != item["lockup_latch"]:
            broken.append(f"{item['instance']} chain {item['chain']} reaches {elements[:2]}, not its latch")
            continue
        elements, found_port = reach(outputs.get(latch), item["scan_out"])
        if elements or not found_port:
            broken.append(f"{item['instance']} chain {item['chain']} latch does not reach {item['scan_out']} alone")
    check.result("chain connections", not broken,
                 f"{len(chain_map['chains'])} chains and {len(exits)} block exits traced in the DEF"
                 + (f"; {broken[0]}" if broken else ""))


def check_chains(check, chain_maps, level):
    chain_map = chain_maps[level]
    lengths = [c["length"] for c in chain_map["chains"]]
    every = [c["length"] for m in chain_maps.values() for c in m["chains"]]
    longest = max(every)
    check.result("chain limit", max(lengths) <= CHAIN_LIMIT,
                 f"{len(lengths)} chains, longest {max(lengths)} flops (at most {CHAIN_LIMIT})")
    check.result("chain balance", min(every) >= (1 - CHAIN_SPREAD) * longest,
                 f"{min(every)} to {longest} flops over {', '.join(sorted(chain_maps))}"
                 f" (within {100 * CHAIN_SPREAD:.0f}% of the longest)")
    missing = []
    for chain in chain_map["chains"]:
        changes = len(chain["domains"]) - 1
        inner = [l for l in chain["lockup_latches"] if l["to"] != "port"]
        if len(inner) < changes:
            missing.append(f"chain {chain['index']}")
    # A block's chain leaves it through a latch at the top
    for item in chain_map.get("block_chains", []):
        if not item.get("lockup_latch"):
            missing.append(f"{item['instance']} chain {item['chain']} exit")
    check.result("lockup latches", not missing,
                 f"{len(missing)} domain changes or block exits without a latch"
                 + (f", such as {missing[0]}" if missing else ""))
    tap_domain = [c["index"] for c in chain_map["chains"] if any(d.startswith("tck/") for d in c["domains"])]
    check.result("TAP off the chains", not tap_domain,
                 f"{len(tap_domain)} chains hold tck-domain flops")
    synchronizers = set(chain_map["synchronizers"])
    last_sync = [c["index"] for c in chain_map["chains"]
                 if re.sub(r"\\", "", c["last"]).split(".stage[")[0] in synchronizers]
    check.result("synchronizers", not last_sync,
                 f"{len(synchronizers)} synchronizers kept whole, {len(last_sync)} chains end on one")
    reasons = [o for o in chain_map["off_chain"] if not o.get("reason")]
    check.result("off-chain list", not reasons,
                 f"{len(chain_map['off_chain'])} flops off the chains, each with a reason")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chain-map", required=True)
    parser.add_argument("--other-chain-map", action="append", default=[],
                        help="chain maps of the other levels, for the balance across levels")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    check = Checker()
    settings = read_config(args.config)
    extra_lefs = glob.glob(os.path.join(os.path.dirname(args.def_file), "..", "eq_partition", "views", "*.lef"))
    sizes, classes = read_lef_sizes(CELL_LEFS + MACRO_LEFS + extra_lefs)
    die, components, pins, nets = read_def(args.def_file)

    macros = {}
    for name, (master, status, x, y, orient) in components.items():
        if classes.get(master) == "BLOCK":
            width, height = oriented_size(sizes[master], orient)
            macros[name] = (x, y, width, height, orient, master)

    unplaced = [n for n, c in components.items() if c[1] == "UNPLACED"]
    check.result("placement", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")
    check_utilization(check, targets, die, components, sizes, classes)
    check_settings(check, targets, settings)
    check_pins(check, targets, die, pins, targets["max_layer"])
    check_supply_pins(check, pins, targets["max_layer"])
    fakerams = {n: m for n, m in macros.items() if m[5].startswith("fakeram")}
    check_macros(check, targets, die, fakerams)
    check_keepouts(check, targets, components, sizes, classes, macros)
    if args.level == "rewa_eq":
        check_top_floorplan(check, targets, die, macros)
        check_spine_order(check, die, components)

    chain_maps = {args.level: json.load(open(args.chain_map))}
    for path in args.other_chain_map:
        other = json.load(open(path))
        chain_maps[other["design"]] = other
    check_chains(check, chain_maps, args.level)
    trace_chains(check, chain_maps[args.level], components, pins, nets)

    print("\n".join(check.lines))
    print(f"{args.level}: {len(check.failures)} of {len([l for l in check.lines if not l.startswith('INFO')])}"
          f" checks failed" + (f" ({', '.join(check.failures)})" if check.failures else ""))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
