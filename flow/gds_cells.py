#!/usr/bin/env python3
"""List the cells of a merged GDS and fail unless each named macro is there whole, as in its own GDS."""

import argparse
import sys

import klayout.db as db


# Cells of the macro's tree whose shapes or instances differ from its own GDS, and those
# that hold some shapes twice
def compare(layout, cell, reference, reference_cell):
    different, doubled = [], []
    for index in [reference_cell.cell_index()] + list(reference_cell.called_cells()):
        original = reference.cell(index)
        merged = layout.cell(original.name)
        if merged is None or merged.child_instances() != original.child_instances():
            different.append(original.name)
            continue
        shapes = {"merged": 0, "original": 0}
        for layer in reference.layer_indexes():
            info = reference.get_info(layer)
            merged_layer = layout.find_layer(info.layer, info.datatype)
            merged_shapes = merged.shapes(merged_layer) if merged_layer is not None else None
            shapes["original"] += original.shapes(layer).size()
            shapes["merged"] += merged_shapes.size() if merged_shapes is not None else 0
            if not (db.Region(original.shapes(layer)) ^ db.Region(merged_shapes or db.Shapes())).is_empty():
                different.append(f"{original.name} {info}")
        if shapes["merged"] != shapes["original"] and original.name not in different:
            doubled.append(f"{original.name} ({shapes['merged']} shapes for {shapes['original']})")
    return 1 + len(reference_cell.called_cells()), different, doubled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS",
                        help="macro cell and the GDS it comes from")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failed = []
    if tops != [args.top]:
        failed.append(f"top cells {tops}, wanted [{args.top}]")

    # Every cell with its own shapes and instances
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"cell {cell.name} shapes {shapes} instances {cell.child_instances()}")

    # Each macro against its own GDS, counted over its cell tree
    for entry in args.macro:
        name, _, source = entry.partition("=")
        cell = layout.cell(name)
        if cell is None:
            failed.append(f"{name} missing")
            continue
        reference = db.Layout()
        reference.read(source)
        reference_cell = reference.cell(name)
        if reference_cell is None:
            failed.append(f"{name} not in {source}")
            continue
        cells, different, doubled = compare(layout, cell, reference, reference_cell)
        placed = sum(1 for instance in layout.cell(args.top).each_inst() if instance.cell.name == name)
        print(f"macro {name}: {cells} cells as in {source}, {len(different)} differ; {placed} placed in {args.top}")
        # Leaf cells that both SRAMs share by name get the shapes of both files in the merge. The
        # copies lie on one another, so only the shape count changes, and that is listed, not failed.
        for entry in doubled:
            print(f"note: {name}: same geometry, shapes held more than once: {entry}")
        if different:
            failed.append(f"{name}: {len(different)} cells differ from {source}, such as {', '.join(different[:3])}")
        if placed == 0:
            failed.append(f"{name} not placed in {args.top}")

    for message in failed:
        print(f"FAIL {message}")
    print(f"gds cells: {'all macros merged' if not failed else f'{len(failed)} failed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
