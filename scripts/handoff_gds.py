#!/usr/bin/env python3
"""Top-level GDS for the hand-off, holding the partition's own layout."""

import argparse
import json
import shutil
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def only_cell(layout, path):
    names = [cell.name for cell in layout.top_cells()]
    if len(names) != 1:
        sys.exit(f"handoff_gds: {path} has top cells {names}, not one")
    return layout.top_cells()[0]


def drop_repeated_shapes(cell):
    """Erase every repeat of a shape in the cells below a cell, and count the
    cells that had one."""
    layout = cell.layout()
    changed = 0
    for index in cell.called_cells():
        child = layout.cell(index)
        repeated = []
        for layer in layout.layer_indexes():
            seen = set()
            for shape in child.shapes(layer).each():
                key = str(shape)
                if key in seen:
                    repeated.append((layer, shape))
                seen.add(key)
        for layer, shape in repeated:
            child.shapes(layer).erase(shape)
        changed += bool(repeated)
    return changed


def same_layout(cell_a, cell_b):
    """True when both cells, and every cell below them, hold the same
    instances and shapes. The diff takes a layer that only one layout
    declares as a difference, so each layout first gets the other's layers."""
    layout_a, layout_b = cell_a.layout(), cell_b.layout()
    for source, target in ((layout_a, layout_b), (layout_b, layout_a)):
        for index in source.layer_indexes():
            target.layer(source.get_info(index))
    return db.LayoutDiff().compare(cell_a, cell_b, db.LayoutDiff.Silent)


def placements(layout, cell, top):
    """How often a cell is placed in the flattened top cell."""
    if cell.cell_index() == top.cell_index():
        return 1
    total = 0
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        total += instance.size() * placements(layout, layout.cell(parent.parent_cell_index()), top)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    top_layout = read(args.top_gds)
    top = only_cell(top_layout, args.top_gds)
    block_layout = read(args.block_gds)
    block = only_cell(block_layout, args.block_gds)
    report = {"top": top.name, "source": args.top_gds, "block": block.name,
              "block_source": args.block_gds}

    # The flow's GDS merge normally brings the partition in already. Where it
    # is missing or differs from the partition's own GDS, that GDS replaces it.
    # Some of the kit's cells hold a shape twice, and the flow's merge reads
    # the kit's cells and then the partition's GDS into the same cells, so a
    # cell used at both levels can hold every shape twice. Repeats are
    # dropped on both sides before the compare.
    repeated = {"partition": drop_repeated_shapes(block)}
    merged = False
    inside = top_layout.cell(block.name)
    if inside is None or inside.is_empty():
        report["block_in_top"] = "missing, merged from the partition's GDS"
        merged = True
    else:
        repeated["top"] = drop_repeated_shapes(inside)
        if same_layout(inside, block):
            report["block_in_top"] = "present, equal to the partition's GDS"
        else:
            report["block_in_top"] = "differed, replaced by the partition's GDS"
            merged = True
    report["cells_with_repeated_shapes"] = repeated
    if merged:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        top_layout.read(args.block_gds, options)
        drop_repeated_shapes(top_layout.cell(block.name))
        if not same_layout(top_layout.cell(block.name), block):
            sys.exit(f"handoff_gds: {block.name} still differs from {args.block_gds} after the merge")

    # The kit gives the SRAMs an abstract only, so their cells are placed but
    # hold no shapes. A missing cell means the placements themselves are lost.
    report["macros"] = {}
    for name in args.macros:
        cell = top_layout.cell(name)
        if cell is None:
            sys.exit(f"handoff_gds: no cell {name} in {args.top_gds}")
        count = placements(top_layout, cell, top_layout.cell(top.name))
        if count == 0:
            sys.exit(f"handoff_gds: {name} is never placed under {top.name}")
        report["macros"][name] = {
            "placements": count,
            "layout": "empty cell, the kit has no layout for it" if cell.is_empty() else "shapes",
        }

    if merged:
        top_layout.write(args.out)
    else:
        shutil.copyfile(args.top_gds, args.out)
    report["written"] = "merged by KLayout" if merged else "the flow's GDS, copied unchanged"

    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    print(json.dumps(report, indent=2))


if __name__ == "__main__":
    main()
