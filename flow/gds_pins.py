#!/usr/bin/env python3
"""Copy the pin shapes of a block's GDS onto the drawing datatype, so that a top's wires meet metal at each pin."""

import argparse

import klayout.db as db

# sky130: li1 and met1 to met5, pin datatype 16, drawing datatype 20
LAYERS = [67, 68, 69, 70, 71, 72]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    copied = 0
    for number in LAYERS:
        pins = layout.find_layer(number, 16)
        if pins is None:
            continue
        drawing = layout.layer(number, 20)
        shapes = top.shapes(pins)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    layout.write(arguments.gds)
    print(f"{copied} pin shapes of {arguments.top} copied to datatype 20")


if __name__ == "__main__":
    main()
