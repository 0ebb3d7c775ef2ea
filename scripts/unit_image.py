#!/usr/bin/env python3
"""Placement of one level coloured by unit, as a PNG with a legend."""

import argparse
import collections
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

from routed_netlist import NetlistError, Placement, plain, read_lef

# Instance prefix, unit and colour at each level, a nested prefix before its parent
UNITS = {
    "eq_partition": [
        ("u_array.u_reciprocal", "reciprocal", 0xd62728),
        ("u_array", "mac_array", 0x1f77b4),
        ("u_intake", "tone_intake", 0x17becf),
        ("u_loads", "load_buffer", 0xe377c2),
        ("u_channel_store", "channel_store", 0xff7f0e),
        ("u_vector_store", "vector_store", 0xbcbd22),
        ("u_inverse_store", "inverse_store", 0x8c564b),
        ("u_refine", "refine_unit", 0x2ca02c),
        ("u_sequencer", "tone_sequencer", 0x9467bd),
        ("u_release", "llr_release", 0xf0b400),
        ("u_mbist", "mbist_engine", 0x98df8a),
        ("u_registers", "partition_registers", 0xc5b0d5),
        ("u_ring_node", "ring_node", 0x9edae5),
    ],
    "rewa_eq": [
        ("u_tone_ingress", "tone_ingress", 0x17becf),
        ("u_channel_ingress", "channel_ingress", 0xff7f0e),
        ("u_spine_stage_0", "spine_stage_0", 0x1f77b4),
        ("u_spine_stage_1", "spine_stage_1", 0x2ca02c),
        ("u_spine_stage_2", "spine_stage_2", 0x9467bd),
        ("u_spine_stage_3", "spine_stage_3", 0xe377c2),
        ("u_llr_egress", "llr_egress", 0xd62728),
        ("u_ring_node", "ring_node", 0x9edae5),
        ("u_top_registers", "top_registers", 0xc5b0d5),
        ("u_tap_controller", "tap_controller", 0x8c564b),
        ("u_mbist_control", "mbist_control", 0x98df8a),
        ("u_reset_control", "reset_control", 0xbcbd22),
    ],
}
PORTS = ("port registers", 0x393b79)
TREES = ("clock and scan cells", 0x8c8c8c)
LINKS = ("other repeaters", 0xd2d2d2)
BLOCK_FILL, BLOCK_FRAME = 0xe8e8e8, 0x505050
NOTES = {
    "eq_partition": ["slicer_demapper sits in", "each mac_array lane"],
    "rewa_eq": [],
}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TREE_NAME = re.compile(r"^(clkbuf_|clkload|ring_clock_delay|scan_enable_|scan_lockup)")
REGISTER_NAME = re.compile(r"\$_")
# Clock and scan pins join every unit of a domain or chain, so labels never cross them
SKIPPED_PINS = {"clk", "se", "si"}

# Legend sizes in pixels of the image
TEXT_PIXELS = 12
NOTE_PIXELS = 11
BLOCK_TEXT_PIXELS = 14
ROW_PIXELS = 19
MARGIN_PIXELS = 12
CHAR_WIDTH = 0.82
FONT = 2


class ImageError(Exception):
    pass


def read_nets(path):
    """Component and pin of every connection of every net, routes left out."""
    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pins = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                head = stripped.split(" + ", 1)
                pins = [(plain(c), plain(p)) for c, p in connection.findall(head[0]) if c != "PIN"]
                nets.append(pins)
                if len(head) > 1 or stripped.rstrip().endswith(";"):
                    pins = None
            elif pins is not None:
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    pins = None
                else:
                    head = stripped.split(" + ", 1)
                    pins.extend((plain(c), plain(p)) for c, p in connection.findall(head[0]) if c != "PIN")
                    if len(head) > 1 or stripped.rstrip().endswith(";"):
                        pins = None
    if not in_nets or not nets:
        raise ImageError(f"{path} has no NETS section")
    return nets


def design_name(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^DESIGN\s+(\S+)\s*;", line)
            if found:
                return found.group(1)
            if line.startswith("COMPONENTS"):
                break
    raise ImageError(f"{path} names no design")


def seed_groups(placement, cells, table):
    """Group of every cell that its name places, and the blocks and macros apart."""
    groups = {}
    blocks = []
    for name, (master, _, _, _) in placement.components.items():
        if master not in cells:
            raise ImageError(f"no LEF view of {master} ({name})")
        if PHYSICAL.match(master):
            continue
        if cells[master].kind == "BLOCK":
            blocks.append(name)
        unit = next((unit for prefix, unit, _ in table if name.startswith(prefix + ".")), None)
        if unit:
            groups[name] = unit
        elif "." in name:
            raise ImageError(f"{name} is in no unit of the table")
        elif TREE_NAME.match(name):
            groups[name] = TREES[0]
        elif REGISTER_NAME.search(name):
            groups[name] = PORTS[0]
    return groups, blocks


def spread(groups, nets, cells, placement, blocks):
    """Labels the unnamed cells from their neighbours. A cell takes the unit of the
    nearest named cells that it feeds, or else of the nearest that drive it. Where
    several units are equally near, the one with most connections wins. Cells left
    over join only ports, blocks and scan inputs."""
    drivers, loads = collections.defaultdict(list), collections.defaultdict(list)
    blocked = set(blocks)
    for pins in nets:
        driver = None
        sinks = []
        for component, pin in pins:
            if component in blocked or pin.lower() in SKIPPED_PINS:
                continue
            master = placement.components.get(component, (None,))[0]
            if master is None:
                raise ImageError(f"net connects {component}, which the DEF does not place")
            if pin in cells[master].outputs:
                driver = component
            else:
                sinks.append(component)
        if driver is None:
            continue
        for sink in sinks:
            drivers[sink].append(driver)
            loads[driver].append(sink)

    counts = {"named": len(groups)}
    for step, neighbours in (("backward", drivers), ("forward", loads)):
        frontier = list(groups)
        assigned = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                for neighbour in neighbours.get(cell, ()):
                    if neighbour not in groups:
                        votes[neighbour][groups[cell]] += 1
            frontier = []
            for cell, tally in votes.items():
                groups[cell] = max(sorted(tally), key=tally.get)
                frontier.append(cell)
            assigned += len(frontier)
        counts[step] = assigned
    return counts


def cell_box(placement, cells, name):
    master, x, y, orient = placement.components[name]
    width, height = (round(v * placement.units) for v in cells[master].size)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def write_text(shapes, string, x, y, size, halign=0):
    text = db.Text(string, db.Trans(x, y))
    text.size = size
    text.font = FONT
    text.halign = halign
    text.valign = 1
    shapes.insert(text)


def add_comment(path, comment):
    """Puts a tEXt chunk after the PNG header."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        raise ImageError(f"{path} is not a PNG")
    body = b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    open(path, "wb").write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    start = time.time()

    # Placement, connectivity and views
    design = design_name(args.def_file)
    if design not in UNITS:
        raise ImageError(f"no unit table for {design}")
    table = UNITS[design]
    cells = read_lef(args.lef)
    placement = Placement(args.def_file)
    nets = read_nets(args.def_file)

    # Unit of every cell
    groups, blocks = seed_groups(placement, cells, table)
    counts = spread(groups, nets, cells, placement, blocks)
    drawn = [name for name, (master, _, _, _) in placement.components.items()
             if not PHYSICAL.match(master) and name not in blocks]
    for name in drawn:
        groups.setdefault(name, LINKS[0])

    # Area of every group
    area = collections.Counter()
    population = collections.Counter()
    for name in drawn:
        box = cell_box(placement, cells, name)
        area[groups[name]] += box.area()
        population[groups[name]] += 1
    legend = [(unit, colour) for _, unit, colour in table]
    legend += [group for group in (PORTS, TREES, LINKS) if population[group[0]]]
    for unit, _ in legend:
        if not population[unit]:
            raise ImageError(f"unit {unit} has no cell in {args.def_file}")
    total_area = sum(area.values())
    labels = [f"{unit}  {100 * area[unit] / total_area:.1f}%" for unit, _ in legend]
    labels.append("SRAM macros" if design == "eq_partition" else "eq_partition blocks")

    # Scale, with the legend right of a squarish die and below a long one
    left, bottom, right, top = placement.die
    notes = NOTES[design] + ["percent of standard cell area"]
    text_pixels = max([len(label) * TEXT_PIXELS for label in labels]
                      + [len(note) * NOTE_PIXELS for note in notes])
    column_pixels = ROW_PIXELS + text_pixels * CHAR_WIDTH + 2 * MARGIN_PIXELS
    if right - left < 1.5 * (top - bottom):
        die_pixels = args.width - 2 * MARGIN_PIXELS - column_pixels
        columns = 1
    else:
        die_pixels = args.width - 2 * MARGIN_PIXELS
        columns = max(1, int(die_pixels // column_pixels))
    per_pixel = (right - left) / die_pixels

    def pixels(count):
        return round(count * per_pixel)

    layout = db.Layout()
    layout.dbu = 1.0 / placement.units
    picture = layout.create_cell(design)
    layers = [layout.layer(index + 1, 0) for index in range(len(legend))]
    block_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    texts = picture.shapes(text_layer)

    # Die, blocks and cells
    picture.shapes(die_layer).insert(db.Box(left, bottom, right, top))
    for name in blocks:
        box = cell_box(placement, cells, name)
        picture.shapes(block_layer).insert(box)
        if design == "rewa_eq":
            write_text(texts, name, box.center().x, box.center().y, pixels(BLOCK_TEXT_PIXELS), 1)
    layer_of = {unit: layer for (unit, _), layer in zip(legend, layers)}
    for name in drawn:
        picture.shapes(layer_of[groups[name]]).insert(cell_box(placement, cells, name))

    # Legend
    if columns == 1:
        x, y = right + pixels(2 * MARGIN_PIXELS), top
    else:
        x, y = left, bottom - pixels(MARGIN_PIXELS)
    y -= pixels(ROW_PIXELS)
    swatch = pixels(TEXT_PIXELS)
    write_text(texts, design, x, y + swatch // 2, pixels(TEXT_PIXELS * 1.2))
    y -= pixels(ROW_PIXELS * 1.3)
    rows = -(-len(labels) // columns)
    for index, (label, layer) in enumerate(zip(labels, layers + [block_layer])):
        column_x = x + pixels(column_pixels) * (index // rows)
        row_y = y - pixels(ROW_PIXELS) * (index % rows)
        picture.shapes(layer).insert(db.Box(column_x, row_y, column_x + swatch, row_y + swatch))
        write_text(texts, label, column_x + swatch + pixels(MARGIN_PIXELS // 2), row_y + swatch // 2,
                   pixels(TEXT_PIXELS))
    y -= pixels(ROW_PIXELS) * rows
    for note in notes:
        write_text(texts, note, x, y + swatch // 2, pixels(NOTE_PIXELS))
        y -= pixels(ROW_PIXELS * NOTE_PIXELS / TEXT_PIXELS)

    # Drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, colour, 0) for layer, (_, colour) in zip(layers, legend)]
    # The text layer is white so that the viewer's mark at each text origin is hidden.
    # The letters take text-color.
    styles += [(block_layer, BLOCK_FILL, BLOCK_FRAME, 0), (die_layer, BLOCK_FRAME, BLOCK_FRAME, 1),
               (text_layer, 0xffffff, 0xffffff, 0)]
    for layer, fill, frame, pattern in styles:
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source_layer = info.layer
        properties.source_datatype = info.datatype
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                       ("text-color", "#000000")):
        view.set_config(key, value)
    view.max_hier()
    frame = db.Box(left - pixels(MARGIN_PIXELS), min(bottom, y) - pixels(MARGIN_PIXELS),
                   left + pixels(args.width - MARGIN_PIXELS), top + pixels(MARGIN_PIXELS))
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.image, args.width, height, 2, 1, 0, frame.to_dtype(layout.dbu), False)
    add_comment(args.image, f"Generated by scripts/unit_image.py from {os.path.basename(args.def_file)} "
                f"of {design}")

    # Summary
    print(f"{design}: {len(drawn)} cells, {len(blocks)} blocks; {counts['named']} named, "
          f"{counts['backward']} from their loads, {counts['forward']} from their drivers, "
          f"{population[LINKS[0]]} left over")
    for unit, _ in legend:
        print(f"  {unit:30s} {population[unit]:7d} cells  {100 * area[unit] / total_area:5.1f}% of area")
    print(f"{args.image}: {args.width} x {height} px, {os.path.getsize(args.image)} bytes, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (ImageError, NetlistError, OSError) as error:
        sys.exit(f"unit_image: {error}")
