#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, macros and partitions")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths in the technology file count from the DEF's folder, so they are replaced by absolute ones. LEFs
    # lying beside the DEF (such as an earlier abstract of the same block) are not read.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # cells from their GDS alone, never from their LEF abstracts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout, options


def merge_layouts(layout, paths, work):
    # A partition's GDS brings the kit's cells again. The copy already read is kept.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        copy = block_copy(layout, path, work)
        layout.read(copy, options)
        if copy != path:
            os.remove(copy)


def block_copy(layout, path, work):
    """A partition's via cells renamed after the partition, or another partition's via of the same name is drawn in
    its place. Two partitions' DEFs name a via by its cut layers and count alone, whatever its metal enclosure."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1 or layout.cell(tops[0].name) is None:
        return path
    prefix = tops[0].name + "_"
    renamed = 0
    for cell in block.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = prefix + cell.name
            renamed += 1
    if not renamed:
        return path
    copy = os.path.join(work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
    block.write(copy)
    print(f"merge_gds: {renamed} via cells of {tops[0].name} renamed")
    return copy


def empty_cells(layout, top):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            empty.append(cell.name)
    return sorted(empty)


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.lyt] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing input {path}")

    layout, _ = read_def(arguments)
    if len(layout.top_cells()) != 1:
        sys.exit("merge_gds: the DEF gave more than one top cell")
    top_name = layout.top_cell().name

    merge_layouts(layout, arguments.gds, os.path.dirname(os.path.abspath(arguments.out)))
    top = layout.cell(top_name)

    # every placed cell needs a layout, unless it is a macro that the kit ships without one
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = [name for name in empty_cells(layout, top) if not (allowed and allowed.fullmatch(name))]
    allowed_empty = [name for name in empty_cells(layout, top) if allowed and allowed.fullmatch(name)]
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(missing))
    for name in allowed_empty:
        print(f"merge_gds: {name} stays empty")

    # only the design's own tree goes out
    # No time stamps, so that a layout built again from the same DEF gives the same file, which sign-off's check of
    # the levels compares.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"merge_gds: wrote {arguments.out} ({top.called_cells().__len__() + 1} cells under {top_name})")


if __name__ == "__main__":
    main()
