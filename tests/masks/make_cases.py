#!/usr/bin/env python3
# GDS pairs for the mask change check

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import klayout.db as db

# One placement site of asap7sc7p5t and one row, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

ROW_CELLS = [
    ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "FILLER_ASAP7_75t_R",
     "BUFx2_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"],
    ["TAPCELL_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"],
]
MOVED_CELL = "NAND2xp5_ASAP7_75t_R"

BOUNDARY = (100, 0)
M2 = (20, 0)
V1 = (21, 0)
M3 = (30, 0)
M3_LABEL = (30, 2)
V2 = (25, 0)
M8 = (80, 0)
UNNAMED = (240, 0)


def parse_args():
    parser = argparse.ArgumentParser(description="Write GDS pairs for checks/check_masks.py.")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="small pairs built from the platform's cell layouts")
    cases.add_argument("--cells", required=True, help="GDS of the standard cells")
    cases.add_argument("--out", required=True)
    move = commands.add_parser("move", help="copy of a GDS with one standard cell instance moved")
    move.add_argument("gds")
    move.add_argument("--top", required=True)
    move.add_argument("--cell", default="INVx1_ASAP7_75t_R", help="master of the instance to move")
    move.add_argument("--sites", type=int, default=1)
    move.add_argument("--out", required=True)
    return parser.parse_args()


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"make_cases: wrote {path}")


def box(layout, x1, y1, x2, y2):
    return db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))


def cell_width(cell):
    outline = db.Region(cell.begin_shapes_rec(cell.layout().layer(*BOUNDARY)))
    return outline.bbox().width() if not outline.is_empty() else cell.bbox().width()


@dataclass
class Variant:
    move_cell: str = ""
    longer_m2: bool = False
    extra_v1: bool = False
    split_wires: bool = False
    flatten_block: bool = False
    m8: bool = False
    unnamed: bool = False
    label_shift: float = 0.0
    top_name: str = "mask_case"


def build(cells_gds, variant):
    library = db.Layout()
    library.read(cells_gds)
    layout = db.Layout()
    layout.dbu = library.dbu
    site = round(SITE_WIDTH / layout.dbu)
    row = round(ROW_HEIGHT / layout.dbu)

    # Copy the cells used
    masters = {}
    for name in sorted({name for cells in ROW_CELLS for name in cells}):
        source = library.cell(name)
        if source is None:
            sys.exit(f"make_cases: {cells_gds} has no cell {name}")
        master = layout.create_cell(name)
        master.copy_tree(source)
        masters[name] = master

    # Place a row, leaving one free site after the cell that may move
    def place_row(parent, cells, y, flipped, moved):
        x = 0
        for name in cells:
            placement = db.Trans(db.Trans.M0, x, y + row) if flipped else db.Trans(db.Trans.R0, x, y)
            if moved and name == MOVED_CELL:
                placement = db.Trans(site, 0) * placement
            parent.insert(db.CellInstArray(masters[name].cell_index(), placement))
            x += cell_width(masters[name]) + (site if name == MOVED_CELL else 0)

    # Two rows in a block, the second flipped
    block = layout.create_cell("mask_block")
    for number, cells in enumerate(ROW_CELLS):
        place_row(block, cells, number * row, number % 2 == 1, variant.move_cell == "block")

    # Block wires on M2 with a via to M1
    m2 = layout.layer(*M2)
    v1 = layout.layer(*V1)
    end = 1.20 if variant.longer_m2 else 0.90
    if variant.split_wires:
        block.shapes(m2).insert(box(layout, 0.05, 0.117, 0.50, 0.153))
        block.shapes(m2).insert(box(layout, 0.40, 0.117, end, 0.153))
    else:
        block.shapes(m2).insert(box(layout, 0.05, 0.117, end, 0.153))
    block.shapes(v1).insert(box(layout, 0.117, 0.117, 0.153, 0.153))

    # Two copies of the block under the top, the second mirrored
    top = layout.create_cell(variant.top_name)
    width = block.bbox().width() + 10 * site
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M90, 2 * width, 0)))

    # A row of the top's own cells above the blocks
    place_row(top, ROW_CELLS[0], 4 * row, False, variant.move_cell == "top")

    # Top wires on M3 with a via to M2, drawn again as overlapping pieces in one variant
    m3 = layout.layer(*M3)
    v2 = layout.layer(*V2)
    length = 2 * width * layout.dbu
    if variant.split_wires:
        top.shapes(m3).insert(db.Polygon(box(layout, 0.10, 0.40, length / 2, 0.44)))
        top.shapes(m3).insert(box(layout, length / 2 - 0.10, 0.40, length - 0.10, 0.44))
        top.shapes(m3).insert(box(layout, 0.20, 0.40, 0.60, 0.44))
    else:
        top.shapes(m3).insert(box(layout, 0.10, 0.40, length - 0.10, 0.44))
    top.shapes(v2).insert(box(layout, 0.117, 0.40, 0.153, 0.44))
    if variant.extra_v1:
        top.shapes(v1).insert(box(layout, 0.50, 0.117, 0.536, 0.153))
    label = db.DText("case_net", db.DTrans(0.30 + variant.label_shift, 0.42))
    top.shapes(layout.layer(*M3_LABEL)).insert(label)
    if variant.m8:
        top.shapes(layout.layer(*M8)).insert(box(layout, 0.10, 0.10, 0.50, 0.20))
    if variant.unnamed:
        top.shapes(layout.layer(*UNNAMED)).insert(box(layout, 0.10, 0.10, 0.50, 0.20))
    if variant.flatten_block:
        top.flatten(1, True)
    return layout


CASES = {
    "base": Variant(),
    "redrawn": Variant(split_wires=True, flatten_block=True),
    "moved": Variant(move_cell="top"),
    "moved_in_block": Variant(move_cell="block"),
    "metal": Variant(longer_m2=True, extra_v1=True),
    "upper_metal": Variant(m8=True),
    "label": Variant(label_shift=0.018),
    "unnamed": Variant(unnamed=True),
    "no_top": Variant(top_name="other_top"),
}


def write_cases(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, variant in CASES.items():
        write(build(args.cells, variant), out / f"{name}.gds")

    # Cut a file short, so that the reader stops inside a record
    whole = (out / "base.gds").read_bytes()
    (out / "truncated.gds").write_bytes(whole[: len(whole) // 2])
    print(f"make_cases: wrote {out / 'truncated.gds'}")


def move_instance(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"make_cases: {args.gds} has no cell {args.top}")
    master = layout.cell(args.cell)
    if master is None:
        sys.exit(f"make_cases: {args.gds} has no cell {args.cell}")

    # Take the lowest, then leftmost, instance of the master in the top
    candidates = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not candidates:
        sys.exit(f"make_cases: {args.top} places no {args.cell}")
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dtrans
    shift = round(args.sites * SITE_WIDTH / layout.dbu)
    instance.transform(db.Trans(shift, 0))
    print(f"make_cases: moved {args.cell} at {before.disp} by {args.sites} sites to {instance.dtrans.disp}")
    write(layout, args.out)


def main():
    args = parse_args()
    if args.command == "cases":
        write_cases(args)
    else:
        move_instance(args)


if __name__ == "__main__":
    main()
