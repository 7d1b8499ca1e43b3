#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import re
import sys
from pathlib import Path

ORIENT_MIRRORED_Y = {"FN": "MY", "N": "R0", "S": "R180", "FS": "MX"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "RECT" and pin:
                masters[name]["pin_x"].extend([float(words[1]), float(words[3])])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(2)) / design["units"], int(place.group(3)) / design["units"], place.group(4)) if place else None,
            "halo": tuple(int(value) / design["units"] for value in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["pins"][name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) / design["units"] for value in layer.groups()[1:]) if layer else None,
            "place": (int(place.group(1)) / design["units"], int(place.group(2)) / design["units"]) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        rect = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if rect:
            design["blockages"].append(tuple(int(value) / design["units"] for value in rect.groups()))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            design["nets"][match.group(1)] = pins
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message, quiet=False):
        if not passed or not quiet:
            print(f"check_floorplan: {'ok  ' if passed else 'FAIL'} {message}")
        if not passed:
            self.failures += 1
        return passed


def core_of(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def instance_box(component, masters):
    x, y, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    return (x, y, x + width, y + height)


def check_utilization(report, design, masters, settings):
    core = core_of(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, f"no LEF for {component['master']}")
            return
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    target = float(settings["target_utilization"])
    report.check(abs(utilization - target) <= 0.02,
                 f"utilization {100 * utilization:.2f}% against {100 * target:.0f}% +-2")


def check_outline(report, design, settings):
    core = core_of(design, settings)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = height / width
    report.check(1.0 <= aspect <= 2.0, f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f} within 1..2")


def check_macros(report, design, masters, settings):
    core = core_of(design, settings)
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    failures = report.failures
    tolerance = 0.001
    centre = (core[0] + core[2]) / 2
    halo_least = float(settings["macro_halo"])
    for name, component in sorted(macros.items()):
        if component["place"] is None:
            report.check(False, f"{name} is not placed")
            continue
        box = instance_box(component, masters)
        inside = box[0] >= core[0] - tolerance and box[1] >= core[1] - tolerance \
            and box[2] <= core[2] + tolerance and box[3] <= core[3] + tolerance
        report.check(inside, f"{name} inside the core", quiet=True)

        west = (box[0] + box[2]) / 2 < centre
        flush = abs(box[0] - core[0]) <= tolerance if west else abs(box[2] - core[2]) <= tolerance
        report.check(flush, f"{name} flush with the {'west' if west else 'east'} core edge", quiet=True)

        orient = ORIENT_MIRRORED_Y.get(component["place"][2], component["place"][2])
        wanted = settings["macro_column_west"] if west else settings["macro_column_east"]
        report.check(orient == wanted, f"{name} orientation {orient}, wanted {wanted}", quiet=True)

        # Pins on the LEF's left edge end up on the east side when mirrored
        master = masters[component["master"]]
        pins_left = min(master["pin_x"]) <= tolerance
        pins_face_east = pins_left == (orient in ("MY", "R180"))
        report.check(pins_face_east == west, f"{name} pin edge faces the spine", quiet=True)

        halo = component["halo"]
        report.check(halo is not None and min(halo) >= halo_least - tolerance,
                     f"{name} halo {halo} of at least {halo_least} um", quiet=True)

        face_x = box[2] if west else box[0]
        reach = halo_least + float(settings["pin_face_depth"]) + tolerance
        facing = [block for block in design["blockages"]
                  if block[1] < box[3] and block[3] > box[1]
                  and min(abs(block[0] - face_x), abs(block[2] - face_x)) <= reach]
        report.check(bool(facing), f"{name} keep-out in front of its pin face", quiet=True)
    report.check(macros and report.failures == failures,
                 f"{len(macros)} macros inside the core, flush, oriented, facing the spine, with halos and keep-outs")


def check_pins(report, design, settings):
    die = design["die"]
    layer = settings["pin_layer"]
    edge = settings["pin_edge"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(len(signal) > 0, f"{len(signal)} signal pins")
    wrong_layer = [name for name, pin in signal.items() if pin["layer"] != layer]
    report.check(not wrong_layer, f"pins on {layer} ({len(wrong_layer)} elsewhere, such as {wrong_layer[:3]})")
    off_edge = []
    for name, pin in signal.items():
        if pin["place"] is None or pin["shape"] is None:
            off_edge.append(name)
            continue
        y_low = pin["place"][1] + min(pin["shape"][1], pin["shape"][3])
        if edge == "bottom" and abs(y_low - die[1]) > 0.001:
            off_edge.append(name)
    report.check(not off_edge, f"pins on the {edge} edge ({len(off_edge)} elsewhere, such as {off_edge[:3]})")


def check_layers(report, design, settings):
    report.check(settings["min_routing_layer"] in ("M1", "M2") and settings["max_routing_layer"] == "M6",
                 f"routing layers {settings['min_routing_layer']}..{settings['max_routing_layer']} within M1..M6")
    above = sorted(layer for layer in design["special_layers"] if layer in ("M7", "M8", "M9", "V6", "V7", "V8"))
    report.check(not above and settings["pdn_pin_layer"] == "M6", f"power grid ends on M6 (layers above: {above})")


def check_chains(report, design, masters, settings):
    components = design["components"]
    net_of_pin = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
        loads[net] = pins
    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    chains = int(settings["scan_chains"])
    lengths = []
    seen = set()
    buffering = re.compile(r"(BUF|HB|INV)")

    # Loads reached from a net through buffers and inverters that repair put in
    def reached(start):
        found = []
        queue = [start]
        visited = {start}
        while queue:
            net = queue.pop(0)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    found.append((instance, pin))
                elif pin == "SI" and components[instance]["master"].startswith("SDFH"):
                    found.append((instance, pin))
                elif pin == "A" and buffering.match(components[instance]["master"]):
                    following = net_of_pin.get((instance, "Y"))
                    if following and following not in visited:
                        visited.add(following)
                        queue.append(following)
        return found

    for chain in range(chains):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = False
        while net:
            found = reached(net)
            if ("PIN", f"scan_out[{chain}]") in found and length > 0:
                ended = True
            following = [instance for instance, pin in found if pin == "SI" and instance not in seen]
            if not following:
                break
            seen.add(following[0])
            length += 1
            net = net_of_pin.get((following[0], "QN"))
        report.check(ended, f"chain {chain}: scan_in[{chain}] -> scan_out[{chain}] through {length} flops")
        lengths.append(length)
    report.check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops in a chain")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} balanced")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed layout")
    parser.add_argument("--floorplan", help="floorplan layout for the utilization; default the placed one")
    parser.add_argument("--settings", default="flow/prm_part/settings.tcl")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7"))
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [Path(args.platform) / "lef" / name for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
    lefs += [Path(args.platform) / "lef" / f"{name}.lef" for name in settings["macro_masters"]]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file}")

    report = Report()
    check_utilization(report, read_def(args.floorplan) if args.floorplan else design, masters, settings)
    check_outline(report, design, settings)
    check_macros(report, design, masters, settings)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    if not args.no_chains:
        check_chains(report, design, masters, settings)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
