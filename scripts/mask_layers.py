#!/usr/bin/env python3
"""Mask list of two GDS files of one level: every layer whose shapes differ, and whether it is a metal or via mask."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# M1 to M9 and V1 to V8 with their pin and label datatypes, by the names of the kit's layer map
METAL = re.compile(r"(M[1-9]|V[1-8])(\.PIN|\.LABEL| drawing| pin| label)?", re.I)


class Fault(Exception):
    pass


def layer_names(lyt_path, lyp_path):
    """Names of the kit's layers: the LEF/DEF layer map of the technology file first, then the layer properties."""
    names = {}
    try:
        technology = ElementTree.parse(lyt_path).getroot()
        properties = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Fault("the kit's layer map can't be read (%s)" % error)

    for entry in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Fault("%s has no LEF/DEF layer map" % lyt_path)
    named = 0
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
            named += 1
    if not named:
        raise Fault("%s names no layer" % lyp_path)
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Fault("%s is missing" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Fault("%s can't be read as GDS (%s)" % (path, str(error).splitlines()[0]))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Fault("%s has no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Fault("%s has %d top cells, so --top must name one" % (path, len(tops)))
        top = tops[0]
    return layout, top


def layers_of(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def texts_of(top, index):
    """Every label under the top cell, flat, as its string and place."""
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare(before, after, names, threads):
    before_layout, before_top = before
    after_layout, after_top = after
    if before_layout.dbu != after_layout.dbu:
        raise Fault("the database units differ (%g and %g um)" % (before_layout.dbu, after_layout.dbu))
    before_layers = layers_of(before_layout)
    after_layers = layers_of(after_layout)
    layers = sorted(set(before_layers) | set(after_layers))
    unmapped = ["%d/%d" % layer for layer in layers if layer not in names]
    if unmapped:
        raise Fault("layers %s are not in the kit's layer map" % ", ".join(unmapped))

    # Both layouts go into one deep shape store, so that the XOR follows the hierarchy and no cell is flattened
    # more than the difference needs. A layer that one file lacks is made there empty, so that it stays deep too.
    store = db.DeepShapeStore()
    store.threads = threads
    square_microns = before_layout.dbu ** 2
    rows = []
    for layer in layers:
        before_index = before_layout.layer(*layer)
        after_index = after_layout.layer(*layer)
        before_region = db.Region(before_top.begin_shapes_rec(before_index), store)
        after_region = db.Region(after_top.begin_shapes_rec(after_index), store)
        difference = before_region ^ after_region
        polygons = 0 if difference.is_empty() else difference.count()
        area = 0.0 if difference.is_empty() else difference.merged().area() * square_microns

        before_texts = texts_of(before_top, before_index)
        after_texts = texts_of(after_top, after_index)
        texts = sum(((before_texts - after_texts) + (after_texts - before_texts)).values())
        if polygons or texts:
            name = names[layer]
            rows.append((layer, name, "metal" if METAL.fullmatch(name) else "base", polygons, area, texts))
    return len(layers), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the start")
    parser.add_argument("after", help="GDS of the change")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file, with its LEF/DEF layer map")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties, which name the cell layers")
    parser.add_argument("--top", help="top cell, where a file holds more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-base-change", action="store_true",
                        help="pass only when a base layer differs, for a bad input")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.lyt, args.lyp)
        before = read_layout(args.before, args.top)
        after = read_layout(args.after, args.top)
        if before[1].name != after[1].name:
            raise Fault("the top cells differ (%s and %s)" % (before[1].name, after[1].name))
        count, rows = compare(before, after, names, args.threads)
    except Fault as fault:
        print("mask_layers: could not run: %s" % fault)
        return 2

    print("mask_layers: %s, %s against %s" % (before[1].name, args.after, args.before))
    if rows:
        print("%-8s %-16s %-6s %10s %14s %8s" % ("layer", "kit name", "mask", "polygons", "area (um2)", "labels"))
    for (layer, datatype), name, mask, polygons, area, texts in rows:
        print("%-8s %-16s %-6s %10d %14.4f %8d" % ("%d/%d" % (layer, datatype), name, mask, polygons, area, texts))
    base = [row[1] for row in rows if row[2] == "base"]
    metal = [row[1] for row in rows if row[2] == "metal"]
    print("mask_layers: %d of %d layers differ, %d base, %d metal or via (%.0f s)" % (
        len(rows), count, len(base), len(metal), time.time() - start))

    if args.expect_base_change:
        if base:
            print("mask_layers: PASS (the base-layer change was seen: %s)" % ", ".join(base))
            return 0
        print("mask_layers: FAIL (a base-layer change was expected, and no base layer differs)")
        return 1
    if base:
        print("mask_layers: FAIL (base layers differ: %s)" % ", ".join(base))
        return 1
    if metal:
        print("mask_layers: PASS (metal and via layers only: %s)" % ", ".join(metal))
    else:
        print("mask_layers: PASS (no layer differs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
