#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# routing layers of the technology LEF, lowest first, with the colour of their signal wires
METALS = [
    ("M1", 0x9aa7b8),
    ("M2", 0x5b8bd9),
    ("M3", 0x3aa655),
    ("M4", 0xe08a1e),
    ("M5", 0xc83a3a),
    ("M6", 0x8e44ad),
    ("M7", 0x17a2b8),
    ("M8", 0x6d6d6d),
    ("M9", 0x444444),
]

# datatypes that the DEF reader gives each kind of shape
SIGNAL = 0
PIN = 2
SUPPLY = 10

# layers drawn from the components
CELLS = db.LayerInfo(1000, 0, "CELLS")
MACROS = db.LayerInfo(1001, 0, "MACROS")
MACRO_FRAMES = db.LayerInfo(1002, 0, "MACRO_FRAMES")
NAMES = db.LayerInfo(1003, 0, "NAMES")

# layers of the marked instances, drawn over the placement
MARKS = db.LayerInfo(1004, 0, "MARKS")
MARK_FRAMES = db.LayerInfo(1005, 0, "MARK_FRAMES")
MARK_NAMES = db.LayerInfo(1006, 0, "MARK_NAMES")
LEGEND = db.LayerInfo(1007, 0, "LEGEND")
MARK_COLOUR = 0xe00000
MARK_TEXT_COLOUR = 0x8c0000

# sizes of the marks in pixels of the image
MARK_MINIMUM = 2
MARK_FRAME_MARGIN = 3
MARK_TEXT = 13
MARK_SPACE = 3
LEGEND_TEXT = 14


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a PNG of a level's routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology or standard-cell LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of an SRAM or a partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="pixels along the longer side")
    parser.add_argument("--panels", choices=["split", "overlay"], default="split",
                        help="placement and signal routing side by side, or in one panel")
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)",
                        help="masters left out of the placement, as a regular expression")
    parser.add_argument("--supply", choices=["dimmed", "hidden"], default="dimmed")
    parser.add_argument("--labels", action=argparse.BooleanOptionalAction, default=True,
                        help="name each macro instance and each cluster of marked instances")
    marks = parser.add_mutually_exclusive_group()
    marks.add_argument("--mark", action="append", default=[], metavar="PATTERN",
                       help="instances to draw in a strong colour over the placement, as a shell pattern on the "
                            "instance name (spare_*); may be given more than once")
    marks.add_argument("--mark-map", metavar="CSV",
                       help="instances to draw in a strong colour, from a spare-cell map (eco/spares/LEVEL.csv), "
                            "grouped by its cluster column")
    parser.add_argument("--cluster", default=r"^spare_([^_]+)_",
                        help="regular expression whose first group names the cluster of an instance that --mark "
                             "selects")
    return parser.parse_args()


# macro sizes by name, from the LEF
def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
                    name = None
    return sizes


# Each marked instance's cluster by instance name, the legend's words for the marks, and the names that must be
# found. An instance that --mark selects but the cluster expression does not match gets an empty cluster name, so
# no label.
def mark_rule(arguments):
    if arguments.mark_map:
        with open(arguments.mark_map, newline="") as text:
            rows = csv.DictReader(line for line in text if not line.startswith("#"))
            clusters = {row["name"]: row["cluster"] for row in rows}
        return clusters.get, os.path.basename(arguments.mark_map), set(clusters)
    grouping = re.compile(arguments.cluster)

    def cluster_of(name):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.mark):
            return None
        found = grouping.search(name)
        return found.group(1) if found else ""

    return cluster_of, " ".join(arguments.mark), set()


def die_area(path):
    units = 1000
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                left, bottom, right, top = (int(value) / units for value in found.groups())
                return db.DBox(left, bottom, right, top)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"layout_picture: no DIEAREA in {path}")


# vias that only the supply nets use, by name
def supply_vias(path):
    used = {"NETS": set(), "SPECIALNETS": set()}
    section = None
    with open(path) as text:
        for line in text:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in used:
                section = word
            elif word == "END":
                section = None
            elif section:
                used[section].update(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", line))
    return used["SPECIALNETS"] - used["NETS"]


def read_layout(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef + arguments.macro_lef
    config.read_lef_with_def = False
    # The kit's LEF names a FOREIGN cell for each master, which would otherwise be looked for and drawn empty.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_lef_pins = False
    config.routing_datatype = SIGNAL
    config.via_geometry_datatype = SIGNAL
    config.special_routing_datatype = SUPPLY
    config.special_routing_suffix = ".SUPPLY"
    config.pins_datatype = PIN
    config.pins_suffix = ".PIN"
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def layer_named(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


# Every placed component becomes one box on the cell or macro layer of the top cell, and is then removed. Drawing
# the cells' own shapes at this scale gives a uniform grey, and filler, tap and decap cells would cover the gaps
# that show the placement. Vias are instances too, but carry no component name, so they stay. Marked instances
# are kept aside by cluster and drawn once the panels are laid out.
def flatten_components(layout, top, macros, physical, cluster_of):
    cells = top.shapes(layout.layer(CELLS))
    blocks = top.shapes(layout.layer(MACROS))
    labels = []
    marked = {}
    counts = {"cells": 0, "macros": 0, "physical": 0, "marked": 0}
    components = []
    layout.update()
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        components.append(instance)
        master = instance.cell.name
        box = instance.bbox()
        if master in macros:
            # The reader draws no outline for a partition's abstract, so its box comes from the LEF's size.
            if box.empty():
                width, height = macros[master]
                box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(layout.dbu)
            blocks.insert(box)
            labels.append((name, box))
            counts["macros"] += 1
        elif (cluster := cluster_of(name)) is not None:
            marked.setdefault(cluster, []).append((name, box.to_dtype(layout.dbu)))
            counts["marked"] += 1
        elif re.search(physical, master):
            counts["physical"] += 1
        else:
            cells.insert(box)
            counts["cells"] += 1
    for instance in components:
        instance.delete()
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    return labels, marked, counts


# The supply nets' vias are flattened into the supply layers, since their arrays along the rails would otherwise
# be drawn as signal wires.
def flatten_supply_vias(layout, top, names):
    supply_layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == SIGNAL and info.name:
            supply_layers[index] = layout.layer(db.LayerInfo(f"{info.name}.SUPPLY"))
    flattened = []
    for instance in top.each_inst():
        # The reader names a via's cell after the via, with a prefix.
        if instance.cell.name.removeprefix("VIA_") not in names:
            continue
        for index, supply in supply_layers.items():
            top.shapes(supply).insert(instance.cell.shapes(index), instance.cplx_trans)
        flattened.append(instance)
    for instance in flattened:
        instance.delete()
    return len(flattened)


# Supply pins run the length of the die and signal pins are a track wide, so a pin longer than a tenth of the
# die's shorter side is taken as a supply pin.
def separate_supply_pins(layout, top, die):
    limit = min(die.width(), die.height()) * 0.1 / layout.dbu
    for name, _ in METALS:
        pins = layer_named(layout, f"{name}.PIN")
        if pins is None:
            continue
        supply = layer_named(layout, f"{name}.SUPPLY")
        if supply is None:
            supply = layout.layer(db.LayerInfo(f"{name}.SUPPLY"))
        long_pins = [shape for shape in top.shapes(pins).each() if max(shape.bbox().width(), shape.bbox().height()) > limit]
        for shape in long_pins:
            top.shapes(supply).insert(shape)
            top.shapes(pins).erase(shape)


# The routing, with frames of the macros and the pins, moves beside the placement: to the right of a tall die and
# below a wide one.
def split_panels(layout, top, die):
    gap = 0.04 * min(die.width(), die.height())
    if die.width() >= die.height():
        shift = db.DVector(0, -(die.height() + gap))
    else:
        shift = db.DVector(die.width() + gap, 0)
    move = db.DCplxTrans(shift)
    routing = set()
    for name, _ in METALS:
        for suffix in ("", ".SUPPLY"):
            index = layer_named(layout, f"{name}{suffix}")
            if index is not None:
                routing.add(index)
    for index in routing:
        top.shapes(index).transform(move)
    for instance in top.each_inst():
        instance.transform(move)
    frames = top.shapes(layout.layer(MACRO_FRAMES))
    for shape in top.shapes(layout.layer(MACROS)).each():
        if shape.is_box():
            frames.insert(shape.dbox.transformed(move))
    for name, _ in METALS:
        pins = layer_named(layout, f"{name}.PIN")
        if pins is not None:
            for shape in list(top.shapes(pins).each()):
                top.shapes(pins).insert(shape.dpolygon.transformed(move))
    outline = die.transformed(move)
    return db.DBox(min(die.left, outline.left), min(die.bottom, outline.bottom),
                   max(die.right, outline.right), max(die.top, outline.top))


def add_layer(view, layout, name, fill, frame, dither, width=1):
    index = layer_named(layout, name)
    if index is None:
        return
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}" if info.layer >= 0 else info.name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


# A tall macro is named along its height, in letters sized to fit its box.
def label(name, box, dbu):
    generator = db.TextGenerator.default_generator()
    upright = box.height() > box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    text = generator.text(name, dbu)
    scale = min(0.25 * across / text.bbox().height(), 0.6 * along / text.bbox().width())
    text = text.transformed(db.ICplxTrans(scale))
    if upright:
        text = text.transformed(db.Trans.R90)
    return text.moved(box.center() - text.bbox().center())


def text_shapes(string, height, dbu):
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.text("0", dbu).bbox().height() * dbu)
    return generator.text(string, dbu).transformed(db.ICplxTrans(scale))


def image_size(extent, longer):
    if extent.width() >= extent.height():
        return longer, max(1, round(longer * extent.height() / extent.width()))
    return max(1, round(longer * extent.width() / extent.height())), longer


def pixel_size(extent, longer):
    width, height = image_size(extent, longer)
    margin = 0.01 * max(extent.width(), extent.height())
    return max((extent.width() + 2 * margin) / width, (extent.height() + 2 * margin) / height)


# Marks are sized in pixels of the image, so that a cell a fraction of a pixel wide still shows and the names keep
# one size at every level. Names may also use a row above the die, which no other panel takes, and the legend
# line goes above that. Both move the scale a little, so the pixel is measured again with them in.
def draw_marks(layout, top, marked, die, extent, longer, subject, obstacles, named):
    pixel = pixel_size(extent, longer)
    above = (MARK_TEXT + MARK_SPACE + 2 + 1.6 * LEGEND_TEXT) * pixel
    pixel = pixel_size(db.DBox(extent.left, extent.bottom, extent.right, extent.top + above), longer)
    space_for_names = db.DBox(die.left, die.bottom, die.right, die.top + (MARK_TEXT + MARK_SPACE + 2) * pixel)

    # cells and cluster frames
    shapes = top.shapes(layout.layer(MARKS))
    minimum = MARK_MINIMUM * pixel
    frames = {}
    for cluster, members in marked.items():
        bound = db.DBox()
        for _, box in members:
            box = box.enlarged(max(0, minimum - box.width()) / 2, max(0, minimum - box.height()) / 2)
            shapes.insert(box)
            bound += box
        if cluster:
            frames[cluster] = bound.enlarged(MARK_FRAME_MARGIN * pixel, MARK_FRAME_MARGIN * pixel)
            top.shapes(layout.layer(MARK_FRAMES)).insert(frames[cluster])

    # cluster names beside their frames, kept clear of every other name and frame
    clusters = sorted(frames)
    unnamed = []
    placed = []
    taken = list(obstacles) + list(frames.values())
    gap = 2 * pixel
    space = MARK_SPACE * pixel
    for cluster in clusters if named else []:
        frame = frames[cluster]
        text = text_shapes(cluster, MARK_TEXT * pixel, layout.dbu)
        size = text.bbox().to_dtype(layout.dbu)
        right = frame.right + gap
        left = frame.left - gap - size.width()
        centre = frame.center().x - size.width() / 2
        middle = frame.center().y - size.height() / 2
        upper = frame.top - size.height()
        for x, y in ((right, middle), (left, middle), (centre, frame.top + gap),
                     (centre, frame.bottom - gap - size.height()), (right, upper), (right, frame.bottom),
                     (left, upper), (left, frame.bottom)):
            place = db.DBox(x, y, x + size.width(), y + size.height())
            clear = not any(place.enlarged(space, space).overlaps(box) for box in taken + placed if box is not frame)
            if clear and space_for_names.contains(place.p1) and space_for_names.contains(place.p2):
                top.shapes(layout.layer(MARK_NAMES)).insert(text.moved((place.p1 - size.p1).to_itype(layout.dbu)))
                placed.append(place)
                break
        else:
            unnamed.append(cluster)

    # legend
    legend_height = LEGEND_TEXT * pixel
    legend_bottom = max([extent.top] + [place.top for place in placed]) + 0.6 * legend_height
    swatch = db.DBox(extent.left, legend_bottom, extent.left + legend_height, legend_bottom + legend_height)
    shapes.insert(swatch)
    count = sum(len(members) for members in marked.values())
    words = f"{subject}: {count} instances in {len(clusters)} clusters"
    if unnamed:
        words += f" ({' '.join(unnamed)} too crowded to name)"
    legend = text_shapes(words, legend_height, layout.dbu)
    start = db.DPoint(swatch.right + 0.6 * legend_height, legend_bottom)
    legend = legend.moved((start - legend.bbox().to_dtype(layout.dbu).p1).to_itype(layout.dbu))
    top.shapes(layout.layer(LEGEND)).insert(legend)
    return extent + swatch + legend.bbox().to_dtype(layout.dbu), unnamed


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file] + arguments.lef + arguments.macro_lef:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing input {path}")

    die = die_area(arguments.def_file)
    layout = read_layout(arguments)
    top = layout.top_cell()
    cluster_of, subject, expected = mark_rule(arguments)
    labels, marked, counts = flatten_components(layout, top, macro_sizes(arguments.macro_lef), arguments.physical,
                                                cluster_of)
    flatten_supply_vias(layout, top, supply_vias(arguments.def_file))
    separate_supply_pins(layout, top, die)
    named = []
    if arguments.labels:
        texts = top.shapes(layout.layer(NAMES))
        for name, box in labels:
            text = label(name, box, layout.dbu)
            texts.insert(text)
            named.append(text.bbox().to_dtype(layout.dbu))
    extent = split_panels(layout, top, die) if arguments.panels == "split" else die

    marking = bool(arguments.mark or arguments.mark_map)
    if marking:
        found = {name for members in marked.values() for name, _ in members}
        missing = sorted(expected - found)
        if missing:
            print(f"layout_picture: {len(missing)} instances of {arguments.mark_map} are not in the DEF, "
                  f"{missing[0]} first", file=sys.stderr)
        if not found:
            print(f"layout_picture: no instance matches {subject}", file=sys.stderr)
        extent, unnamed = draw_marks(layout, top, marked, die, extent, arguments.width, subject, named,
                                     arguments.labels)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    # Level 0 would draw the top cell as a frame alone, and level 2 draws the vias' shapes.
    view.max_hier_levels = 2
    view.clear_layers()

    # Layers are drawn in list order, so the placement goes first and the pins last.
    add_layer(view, layout, CELLS.name, 0xc8c8c8, 0xc8c8c8, 0)
    add_layer(view, layout, MACROS.name, 0xf6e6a6, 0x806000, 0, width=2)
    add_layer(view, layout, NAMES.name, 0x403000, 0x403000, 0)
    if arguments.supply == "dimmed":
        for name, _ in METALS:
            add_layer(view, layout, f"{name}.SUPPLY", 0xeeeeee, 0xdddddd, 1)
    for name, colour in METALS:
        add_layer(view, layout, name, colour, colour, 1)
    add_layer(view, layout, MACRO_FRAMES.name, 0x806000, 0x806000, 1, width=2)
    for name, _ in METALS:
        add_layer(view, layout, f"{name}.PIN", 0x000000, 0x000000, 0, width=2)
    if marking:
        add_layer(view, layout, MARKS.name, MARK_COLOUR, MARK_COLOUR, 0)
        add_layer(view, layout, MARK_FRAMES.name, MARK_COLOUR, MARK_COLOUR, 1, width=2)
        add_layer(view, layout, MARK_NAMES.name, MARK_TEXT_COLOUR, MARK_TEXT_COLOUR, 0)
        add_layer(view, layout, LEGEND.name, 0x202020, 0x202020, 0)

    margin = 0.01 * max(extent.width(), extent.height())
    view.zoom_box(extent.enlarged(margin, margin))
    width, height = image_size(extent, arguments.width)
    view.save_image(arguments.out, width, height)
    marks = ""
    if marking:
        clusters = len([cluster for cluster in marked if cluster])
        marks = f", {counts['marked']} marked in {clusters} clusters"
        if unnamed:
            marks += f" ({' '.join(unnamed)} left unnamed)"
    print(f"layout_picture: wrote {arguments.out} ({width} x {height} pixels), {counts['cells']} cells, "
          f"{counts['macros']} macros, {counts['physical']} physical cells left out{marks}")


if __name__ == "__main__":
    main()
