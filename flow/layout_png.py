#!/usr/bin/env python3
"""Floorplan picture of a placed DEF: macros, standard-cell density, pins and the keep-out."""

import argparse
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

DENSITY_LIMITS = [0.2, 0.4, 0.6, 0.8]
DENSITY_COLOURS = [0xedf8e9, 0xbae4b3, 0x74c476, 0x31a354, 0x006d2c]
GROUP_COLOURS = [0xd35400, 0x222222, 0x8e44ad, 0x1f5fbf, 0xb7950b, 0x16a085, 0xc0392b]
MACRO_FILL = 0xdde3ee
MACRO_EDGE = 0x2c3e50
KEEPOUT_EDGE = 0xc0392b
DIE_EDGE = 0x555555
TEXT_COLOUR = 0x111111
BINS_ACROSS = 64

# sizes in pixels of the finished picture
MACRO_TEXT = 16
SMALL_TEXT = 12
LABEL_TEXT = 13
LANE = 24
TICK = 9
GAP = 4
TITLE_BAND = 26
LEGEND_BAND = 30

DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT"}
PLACEMENT = r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w*)"


class PictureError(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = [line.split("#")[0].replace(";", " ; ").split() for line in handle]
        name = None
        depth = 0
        for words in lines:
            if not words:
                continue
            if name is None:
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, depth = words[1], 0
                    entry = {"class": "", "subclass": "", "size": None}
                    (masters if words[0] == "MACRO" else sites)[name] = entry
            elif words[0] in ("PIN", "OBS", "PORT"):
                depth += 1
            elif words[0] == "END":
                if depth == 0 and len(words) > 1 and words[1] == name:
                    name = None
                elif depth:
                    depth -= 1
            elif depth == 0 and words[0] == "CLASS":
                entry["class"] = words[1]
                entry["subclass"] = words[2] if words[2] != ";" else ""
            elif depth == 0 and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
    for name, entry in list(masters.items()) + list(sites.items()):
        if entry["size"] is None:
            raise PictureError(f"LEF {name} has no SIZE")
    return masters, sites


def def_statements(path):
    """Yield (section, statement) pairs with routing skipped. A section's own head line is yielded as well."""
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    section = None
    pending = []
    ended = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None and stripped.split()[0] in DEF_SECTIONS:
                section = stripped.split()[0]
                yield section, stripped
                continue
            if section is not None and stripped == f"END {section}":
                section = None
                continue
            if section is None and stripped == "END DESIGN":
                ended = True
                break
            if section is not None and section not in wanted:
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending)
                pending = []
    if section is not None or not ended:
        raise PictureError(f"file ends inside {section}" if section else "no END DESIGN")


def points(text, scale):
    return [db.DPoint(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path, masters, sites):
    units = None
    name = ""
    die = []
    rows = []
    components = []
    pins = []
    keepouts = []
    supply_pins = 0
    declared = {}
    for section, statement in def_statements(path):
        words = statement.split()
        if words[0] == section:
            if len(words) > 1 and words[1].isdigit():
                declared[section] = int(words[1])
        elif section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DESIGN":
                name = words[1]
            elif words[0] in ("DIEAREA", "ROW"):
                if units is None:
                    raise PictureError(f"{words[0]} comes before UNITS")
                if words[0] == "DIEAREA":
                    die = points(statement, units)
                else:
                    rows.append(read_row(words, sites, units))
        elif words[0] != "-" or len(words) < 2:
            raise PictureError(f"cannot read {section} statement '{statement[:80]}'")
        elif section == "COMPONENTS":
            place = re.search(PLACEMENT, statement)
            if place is None:
                raise PictureError(f"component {words[1]} is not placed")
            if words[2] not in masters:
                raise PictureError(f"master {words[2]} of {words[1]} is not in the LEF files")
            corner = db.DPoint(int(place[1]) / units, int(place[2]) / units)
            components.append((words[1].replace("\\", ""), words[2], corner, place[3]))
        elif section == "PINS":
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            if "+ SPECIAL" in statement or (use and use[1] in ("POWER", "GROUND")):
                supply_pins += 1
                continue
            place = re.search(PLACEMENT, statement)
            if place is None:
                raise PictureError(f"pin {words[1]} is not placed")
            pins.append((words[1].replace("\\", ""), db.DPoint(int(place[1]) / units, int(place[2]) / units)))
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                for corners in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", statement):
                    keepouts.append(db.DBox(*points(corners, units)))

    if units is None:
        raise PictureError("no UNITS DISTANCE MICRONS")
    if len(die) < 2:
        raise PictureError("no DIEAREA")
    if not components:
        raise PictureError("no COMPONENTS")
    for section, count in (("COMPONENTS", len(components)), ("PINS", len(pins) + supply_pins)):
        if declared.get(section, 0) != count:
            raise PictureError(f"{section} declares {declared.get(section, 0)} entries and holds {count}")
    if not rows:
        raise PictureError("no ROW statements")
    if len(die) == 2:
        die = [die[0], db.DPoint(die[1].x, die[0].y), die[1], db.DPoint(die[0].x, die[1].y)]
    return {"name": name, "die": db.DPolygon(die), "rows": rows, "components": components, "pins": pins,
            "keepouts": keepouts}


def read_row(words, sites, units):
    # ROW name site x y orient DO columns BY lines STEP x y
    if len(words) < 6 or words[2] not in sites:
        raise PictureError(f"cannot read row {' '.join(words[:3])}")
    site_width, site_height = sites[words[2]]["size"]
    x, y = int(words[3]) / units, int(words[4]) / units
    width, height = site_width, site_height
    if "DO" in words and "STEP" in words:
        at, step = words.index("DO"), words.index("STEP")
        columns, lines = int(words[at + 1]), int(words[at + 3])
        width += (columns - 1) * int(words[step + 1]) / units
        height += (lines - 1) * int(words[step + 2]) / units
    return db.DBox(x, y, x + width, y + height)


def placed_box(master, corner, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(corner.x, corner.y, corner.x + width, corner.y + height)


def short_macro_name(instance):
    parts = [part for part in re.split(r"[./]", instance) if part and part != "u_macro"]
    return re.sub(r"^u_", "", parts[-1]) if parts else instance


def macro_kind(master_name):
    size = re.search(r"(\d+)kbyte", master_name)
    return f"{size[1]} KB SRAM" if size else master_name


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if re.match(r"(clk|rst|reset)", base):
        return "clk/reset"
    return base.split("_")[0] + "_*" if "_" in base else base


def text_length(string, pixels):
    widths = {character: 0.4 for character in "ijl.,:;!|'"}
    widths.update({character: 1.45 for character in "mwMW%"})
    return sum(widths.get(character, 0.9) for character in string) * pixels


def density_steps(cells, rows, die):
    """Cell area over row area in square bins, as a shade step for every bin that holds a cell."""
    size = die.width() / BINS_ACROSS
    columns = BINS_ACROSS
    lines = int(die.height() / size) + 1
    cell_area = {}
    for box in cells:
        centre = box.center()
        key = (min(lines - 1, max(0, int((centre.y - die.bottom) / size))),
               min(columns - 1, max(0, int((centre.x - die.left) / size))))
        cell_area[key] = cell_area.get(key, 0.0) + box.area()
    row_area = {}
    for row in rows:
        line = min(lines - 1, max(0, int((row.center().y - die.bottom) / size)))
        first = max(0, int((row.left - die.left) / size))
        last = min(columns - 1, int((row.right - die.left) / size))
        for column in range(first, last + 1):
            left = die.left + column * size
            overlap = min(row.right, left + size) - max(row.left, left)
            if overlap > 0:
                row_area[(line, column)] = row_area.get((line, column), 0.0) + overlap * row.height()
    steps = []
    for (line, column), area in cell_area.items():
        if row_area.get((line, column), 0.0) > 0:
            density = area / row_area[(line, column)]
            left, bottom = die.left + column * size, die.bottom + line * size
            steps.append((db.DBox(left, bottom, left + size, bottom + size),
                          sum(1 for limit in DENSITY_LIMITS if density >= limit)))
    return steps


def pin_labels(groups, scale):
    """Put each group label on the nearest free lane out from its edge."""
    labels = []
    for (edge, group), spots in sorted(groups.items(), key=lambda item: -len(item[1])):
        centre = statistics.median(spot.y if edge in "WE" else spot.x for spot in spots)
        text = f"{group} ({len(spots)})"
        half = (text_length(text, LABEL_TEXT) / 2 + GAP) * scale
        lane = 0
        while any(label["edge"] == edge and label["lane"] == lane
                  and abs(label["centre"] - centre) < half + label["half"] for label in labels):
            lane += 1
        labels.append({"edge": edge, "lane": lane, "centre": centre, "half": half, "text": text,
                       "group": group, "spots": spots})
    return labels


class Canvas:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.scale = scale
        self.styles = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, pixels, x, y, align="centre", angle=0):
        text = db.DText(string, db.DTrans(angle // 90, False, db.DVector(x, y)))
        text.size = pixels * self.scale
        text.halign = {"left": db.HAlign.HAlignLeft, "right": db.HAlign.HAlignRight}.get(align, db.HAlign.HAlignCenter)
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)
        return text_length(string, pixels) * self.scale

    def save(self, path, width, height, world):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # Font 2 is the sans-serif stroke font, which scales and turns with the text. The default
        # font is a fixed bitmap that ignores both.
        view.set_config("text-font", "2")
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, world, False)


def draw(design, cells, macros, out, width, source):
    die = design["die"].bbox()
    groups = {}
    for name, spot in design["pins"]:
        distances = {"W": spot.x - die.left, "E": die.right - spot.x, "S": spot.y - die.bottom, "N": die.top - spot.y}
        edge = min(distances, key=distances.get)
        groups.setdefault((edge, pin_group(name)), []).append(spot)
    colours = {group: GROUP_COLOURS[index % len(GROUP_COLOURS)]
               for index, group in enumerate(sorted({group for _, group in groups}))}

    # The margins hold the label lanes and so depend on the scale, which depends on the margins.
    scale = die.width() / width
    for _ in range(4):
        labels = pin_labels(groups, scale)
        margins = {edge: TICK + GAP + LANE * (1 + max([label["lane"] for label in labels if label["edge"] == edge],
                                                       default=-1)) for edge in "WESN"}
        margins["S"] += LEGEND_BAND
        margins["N"] = max(margins["N"], TITLE_BAND)
        scale = die.width() / (width - margins["W"] - margins["E"])
    world = db.DBox(die.left - margins["W"] * scale, die.bottom - margins["S"] * scale,
                    die.right + margins["E"] * scale, die.top + margins["N"] * scale)
    canvas = Canvas(scale)

    # density, clipped to the rows
    shade_layers = [canvas.layer(colour) for colour in DENSITY_COLOURS]
    to_dbu = db.DCplxTrans(1.0 / canvas.layout.dbu)
    rows = db.Region([row.transformed(to_dbu).to_itype(1) for row in design["rows"]]).merged()
    shades = [db.Region() for _ in DENSITY_COLOURS]
    for box, step in density_steps(cells, design["rows"], die):
        shades[step].insert(box.transformed(to_dbu).to_itype(1))
    for layer, region in zip(shade_layers, shades):
        canvas.top.shapes(layer).insert((region & rows).merged())

    # keep-out, macros and the die edge
    keepout_layer = canvas.layer(KEEPOUT_EDGE, KEEPOUT_EDGE, pattern=7, width=2)
    for box in design["keepouts"]:
        canvas.box(keepout_layer, box)
    macro_layer = canvas.layer(MACRO_FILL, MACRO_EDGE, width=2)
    for _, _, box in macros:
        canvas.box(macro_layer, box)
    die_layer = canvas.layer(DIE_EDGE, DIE_EDGE, pattern=1, width=2)
    canvas.top.shapes(die_layer).insert(design["die"])

    # macro and keep-out labels
    paper_layer = canvas.layer(0xffffff, width=0)
    text_layer = canvas.layer(TEXT_COLOUR, width=0)
    keepout_text = canvas.layer(KEEPOUT_EDGE, width=0)
    for name, master_name, box in macros:
        centre = box.center()
        canvas.text(text_layer, short_macro_name(name), MACRO_TEXT, centre.x, centre.y + 0.7 * MACRO_TEXT * scale)
        canvas.text(text_layer, macro_kind(master_name), SMALL_TEXT, centre.x, centre.y - 0.9 * MACRO_TEXT * scale)
    for box in design["keepouts"]:
        length = text_length("keep-out", MACRO_TEXT) * scale
        if length < box.width() - 4 * GAP * scale:
            centre = box.center()
            canvas.box(paper_layer, db.DBox(centre.x - length / 2, centre.y - MACRO_TEXT * scale,
                                            centre.x + length / 2, centre.y + MACRO_TEXT * scale))
            canvas.text(keepout_text, "keep-out", MACRO_TEXT, centre.x, centre.y)

    # pins as ticks outside the die edge, with one label for each group
    tick = TICK * scale
    half_width = 0.6 * scale
    for label in labels:
        tick_layer = canvas.layer(colours[label["group"]])
        label_layer = canvas.layer(colours[label["group"]], width=0)
        edge = label["edge"]
        for spot in label["spots"]:
            if edge in "WE":
                x = die.left - tick if edge == "W" else die.right
                canvas.box(tick_layer, db.DBox(x, spot.y - half_width, x + tick, spot.y + half_width))
            else:
                y = die.bottom - tick if edge == "S" else die.top
                canvas.box(tick_layer, db.DBox(spot.x - half_width, y, spot.x + half_width, y + tick))
        offset = (TICK + GAP + label["lane"] * LANE + LABEL_TEXT / 2) * scale
        if edge == "W":
            canvas.text(label_layer, label["text"], LABEL_TEXT, die.left - offset, label["centre"], angle=90)
        elif edge == "E":
            canvas.text(label_layer, label["text"], LABEL_TEXT, die.right + offset, label["centre"], angle=90)
        elif edge == "S":
            canvas.text(label_layer, label["text"], LABEL_TEXT, label["centre"], die.bottom - offset)
        else:
            canvas.text(label_layer, label["text"], LABEL_TEXT, label["centre"], die.top + offset)

    # title and legend
    title = (f"{design['name']}   {source}   die {die.width():.2f} x {die.height():.2f} um   "
             f"{len(cells):,} cells   {len(macros)} macros")
    canvas.text(text_layer, title, LABEL_TEXT, world.left + GAP * scale, world.top - TITLE_BAND / 2 * scale, align="left")
    swatch = LABEL_TEXT * scale
    space = GAP * scale
    x = world.left + space
    y = world.bottom + LEGEND_BAND / 2 * scale
    x += canvas.text(text_layer, "cell area / row area", SMALL_TEXT, x, y, align="left") + 2 * space
    limits = [0.0] + DENSITY_LIMITS
    for step, layer in enumerate(shade_layers):
        canvas.box(layer, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        canvas.box(die_layer, db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        if step + 1 < len(limits):
            words = f"{limits[step] * 100:.0f}-{limits[step + 1]:.0%}"
        else:
            words = f"{limits[step]:.0%}+"
        x += swatch + space
        x += canvas.text(text_layer, words, SMALL_TEXT, x, y, align="left") + 2 * space
    for layer, words in ((macro_layer, "SRAM macro"), (keepout_layer, "keep-out")):
        x += space
        canvas.box(layer, db.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2))
        x += 1.6 * swatch + space
        x += canvas.text(text_layer, words, SMALL_TEXT, x, y, align="left") + 2 * space

    canvas.save(out, width, int(round(world.height() / scale)), world)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_file, masters, sites)
    except (PictureError, OSError, ValueError, IndexError) as error:
        print(f"layout_png: {arguments.def_file}: {error}", file=sys.stderr)
        return 1

    # Macros are blocks taller than a core site. Fill and tap cells are left out of the density.
    site_height = max((site["size"][1] for site in sites.values() if site["class"] == "CORE"), default=0.0)
    macros = []
    cells = []
    for name, master_name, corner, orient in design["components"]:
        master = masters[master_name]
        if master["subclass"] in ("SPACER", "WELLTAP"):
            continue
        box = placed_box(master, corner, orient)
        if master["class"] == "BLOCK" and master["size"][1] > site_height:
            macros.append((name, master_name, box))
        else:
            cells.append(box)
    if not cells:
        print(f"layout_png: {arguments.def_file}: no placed standard cells", file=sys.stderr)
        return 1

    draw(design, cells, macros, arguments.out, arguments.width, os.path.basename(arguments.def_file))
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"layout_png: no picture written to {arguments.out}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.out}: {len(cells)} cells, {len(macros)} macros, {len(design['pins'])} pins, "
          f"{len(design['keepouts'])} keep-out areas")
    return 0


if __name__ == "__main__":
    sys.exit(main())
