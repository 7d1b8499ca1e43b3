#!/usr/bin/env python3
# Spare cell cases for the floorplan check

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "checks"))
from check_floorplan import boxes_of, listed, read_lef, read_settings  # noqa: E402

SITE = 54
ROW = 270
FLOP = "SDFHx1_ASAP7_75t_R"
GATE = "NAND2x1_ASAP7_75t_L"


def snap(value, step):
    return int(round(value / step)) * step


class Layout:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.components = []
        self.nets = {"clk": [("PIN", "clk")], "data_in": [("PIN", "data_in")], "scan_en": [("PIN", "scan_en")]}

    def place(self, name, master, x, y):
        self.components.append((name, master, x, y))
        return x + int(round(self.masters[master]["size"][0] * 1000))

    def add_group(self, region, number, x, y):
        tag = f"{self.settings['spare_prefix']}{region}_{number:02d}"
        tie_net = f"{tag}_lo"
        self.nets[tie_net] = [(f"{tag}_tie", "L")]
        pairs = listed(self.settings["spare_cells"])
        cells = []
        kinds = {}
        for index in range(0, len(pairs), 2):
            master = pairs[index]
            kind = master.split("x")[0].lower()
            for _ in range(int(pairs[index + 1])):
                cells.append((f"{tag}_{kind}_{kinds.get(kind, 0)}", master))
                kinds[kind] = kinds.get(kind, 0) + 1
        cells.append((f"{tag}_tie", self.settings["spare_tie"]))

        # Two rows of cells, the flops' clocks tied or on the functional
        # clock as the settings give
        half = (len(cells) + 1) // 2
        for row, members in enumerate((cells[:half], cells[half:])):
            left = x
            for name, master in members:
                left = self.place(name, master, left, y + row * ROW)
                for pin, direction in sorted(self.masters[master]["pins"].items()):
                    if direction != "INPUT":
                        continue
                    tree = self.settings.get("spare_flop_clock", "tree") == "tree"
                    net = "clk" if tree and pin in self.masters[master]["clocks"] else tie_net
                    self.nets[net].append((name, pin))

    def add_logic(self, region, x, y):
        flop = f"{region}_state_reg"
        gate = f"{region}_next"
        right = self.place(gate, GATE, x, y)
        self.place(flop, FLOP, right, y)
        self.nets["data_in"] += [(gate, "A"), (gate, "B"), (flop, "SI")]
        self.nets["scan_en"].append((flop, "SE"))
        self.nets["clk"].append((flop, "CLK"))
        self.nets[f"{region}_d"] = [(gate, "Y"), (flop, "D")]

    def write(self, path, design, die, lines):
        text = [*lines, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
                "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
                f"COMPONENTS {len(self.components)} ;"]
        for name, master, x, y in self.components:
            orient = "N" if (y // ROW) % 2 == 0 else "FS"
            text.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
        text += ["END COMPONENTS", "PINS 3 ;"]
        for index, pin in enumerate(("clk", "data_in", "scan_en")):
            text.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL")
            text.append(f"      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( {40000 + 960 * index} 42 ) N ;")
        text += ["END PINS", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            text.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
        text += ["END NETS", "END DESIGN", ""]
        Path(path).write_text("\n".join(text))


def build(settings, masters, skip_region=None):
    layout = Layout(settings, masters)
    keepouts = boxes_of(settings.get("spare_keepouts", []))
    for region in listed(settings["spare_regions"]):
        if region == skip_region:
            continue
        x0, y0, x1, y1 = boxes_of(settings[f"spare_region_{region}"])[0]

        # Stand the group and its logic at the box centre, south of any keep-out there
        x = (x0 + x1) / 2 - 2.0
        y = (y0 + y1) / 2
        for kx0, ky0, kx1, ky1 in keepouts:
            if kx0 - 5 < x < kx1 and ky0 - 1 < y < ky1:
                y = ky0 - 2.0
        x = snap(x * 1000, SITE)
        y = snap(y * 1000, 2 * ROW)
        layout.add_group(region, 1, x, y)
        layout.add_logic(region, x, y + 2 * ROW)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write small top-level DEFs that the spare checks must refuse")
    parser.add_argument("--settings", default=str(ROOT / "flow/tagus_prm/settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", str(ROOT / "build/platform/asap7")))
    parser.add_argument("--out", default=os.path.relpath(ROOT / "tests/cases"))
    parser.add_argument("--base", help="also write the faultless layout here")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef([Path(args.platform) / "lef" / name for name in
                        ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")])
    die = (351648, 497340)
    regions = listed(settings["spare_regions"])
    prefix = settings["spare_prefix"]
    header = f"# Generated by tests/cases/floorplan_spare_cases.py from {Path(args.settings).resolve().relative_to(ROOT)}; edit the script, not this file"

    if args.base:
        build(settings, masters).write(args.base, "tagus_prm", die, [header])
        print(f"floorplan_spare_cases: {args.base}: no fault")

    # One group's gate input left off the tie net
    layout = build(settings, masters)
    victim = f"{prefix}{regions[1]}_01_nand2_0"
    tie = f"{prefix}{regions[1]}_01_lo"
    layout.nets[tie].remove((victim, "B"))
    path = Path(args.out) / "floorplan_spare_open_input.def"
    layout.write(path, "tagus_prm", die, [header, "# Refused for: no spare input open"])
    print(f"floorplan_spare_cases: {path}: {victim}/B open")

    # The last region without its group
    layout = build(settings, masters, skip_region=regions[-1])
    path = Path(args.out) / "floorplan_spare_region_short.def"
    layout.write(path, "tagus_prm", die, [header, "# Refused for: every region holds its groups' cells"])
    print(f"floorplan_spare_cases: {path}: no group in region {regions[-1]}")

    # A spare inverter driving a logic gate
    layout = build(settings, masters)
    spare = f"{prefix}{regions[2]}_01_inv_0"
    gate = f"{regions[2]}_next"
    layout.nets["data_in"].remove((gate, "A"))
    layout.nets[f"{spare}_y"] = [(spare, "Y"), (gate, "A")]
    path = Path(args.out) / "floorplan_spare_output_used.def"
    layout.write(path, "tagus_prm", die, [header, "# Refused for: spare outputs open"])
    print(f"floorplan_spare_cases: {path}: {spare}/Y drives {gate}/A")

    # A spare flop whose clock is left on the functional clock, where the
    # settings tie it, or tied where they put it on the tree
    layout = build(settings, masters)
    flop = f"{prefix}{regions[0]}_01_sdfh_0"
    tie_net = f"{prefix}{regions[0]}_01_lo"
    if settings.get("spare_flop_clock", "tree") == "tie":
        layout.nets[tie_net].remove((flop, "CLK"))
        layout.nets["clk"].append((flop, "CLK"))
        reason, fault = "spare inputs driven by a spare tie cell alone", "on the functional clock"
    else:
        layout.nets["clk"].remove((flop, "CLK"))
        layout.nets[tie_net].append((flop, "CLK"))
        reason, fault = "spare flop clocks on a clock net of other flops", "on the tie net"
    path = Path(args.out) / "floorplan_spare_clock_wrong.def"
    layout.write(path, "tagus_prm", die, [header, f"# Refused for: {reason}"])
    print(f"floorplan_spare_cases: {path}: {flop}/CLK {fault}")

if __name__ == "__main__":
    main()
