#!/usr/bin/env python3
"""Picture of a placed or routed DEF, drawn by KLayout with the kit's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    view = lay.LayoutView()
    view.load_layout(arguments.def_file, options, True)
    view.load_layer_props(arguments.layers)
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
