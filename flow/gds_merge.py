#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out with its cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Name the LEFs by absolute path, because the technology file's paths count
    # from the DEF's folder and a missing one loses the vias without an error.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    args = parse_args()
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # Clear the abstracts of every cell but the vias, then read the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print(f"gds_merge: reading {path}")
        layout.read(path)

    # Every placed cell needs a layout unless it may stay empty
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

    # Copy the pins to the drawn datatype, so that the deck and the top's
    # wires see them as metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        region = db.Region(shapes)
        top.shapes(drawn).insert(region)
        copied += region.count()
    print(f"gds_merge: {copied} pin shapes copied to datatype {DRAWN_DATATYPE}")

    # Keep the top and what it calls
    merged = db.Layout()
    merged.dbu = layout.dbu
    target = merged.create_cell(args.top)
    target.copy_tree(top)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds_merge: wrote {args.out}")


if __name__ == "__main__":
    main()
