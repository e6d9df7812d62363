#!/usr/bin/env python3
"""Close-up of met4, via4 and met5 in one window of two final GDS files, drawn side by side."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# sky130 drawing layers, drawn in this order
LAYERS = [("met4", 71, 20, 0x5d6d7e, 0xaeb6bf, 9),
          ("met5", 72, 20, 0xa93226, 0xf1948a, 5),
          ("via4", 71, 44, 0x111111, 0x111111, 0)]
LABEL = (200, 0)
GAP_UM = 4.0
WIDTH_PX = 900


def copy_window(source, window, target, offset):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = db.Box(db.DBox(*window).to_itype(layout.dbu))
    shift = db.ICplxTrans(db.DCplxTrans(db.DVector(offset, 0)).to_itrans(layout.dbu))
    found = {}
    for name, layer, datatype, *_ in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise RuntimeError(f"{source}: no layer {layer}/{datatype}")
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        region.merge()
        target[1].shapes(target[0].layer(layer, datatype)).insert(region.transformed(shift))
        found[name] = region.count()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um")
    parser.add_argument("--titles", nargs=2, default=["before", "after"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x1, y1, x2, y2 = args.window
    width = x2 - x1
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("closeup")
    try:
        for number, source in enumerate((args.before, args.after)):
            offset = number * (width + GAP_UM)
            found = copy_window(source, args.window, (picture, top), offset)
            print(f"closeup: {args.titles[number]}: " + ", ".join(f"{count} {name}" for name, count in found.items()))
            label = db.DText(args.titles[number], db.DTrans(db.DVector(x1 + offset + width / 2, y2 + 1.0)))
            label.halign = db.HAlign.HAlignCenter
            top.shapes(picture.layer(*LABEL)).insert(label)
    except RuntimeError as error:
        print(f"closeup: {error}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.5")
    view.set_config("text-font", "0")
    index = view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, layer, datatype, frame, fill, pattern in LAYERS + [("label", *LABEL, 0x111111, 0x111111, 1)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    full = db.DBox(x1 - 0.5, y1 - 0.5, x2 + width + GAP_UM + 0.5, y2 + 3.0)
    view.zoom_box(full)
    height = round(WIDTH_PX * full.height() / full.width())
    view.save_image(args.out, WIDTH_PX, height)
    print(f"closeup: {args.out}, window {x1} {y1} {x2} {y2} um, {WIDTH_PX} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
