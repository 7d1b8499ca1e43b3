#!/usr/bin/env python3
# Floorplan, scan and spare cell targets

import argparse
import bisect
import gzip
import os
import re
import sys
from pathlib import Path

WIRING_PREFIXES = ("TAPCELL", "BUF", "HB", "TIE", "ICG", "FILLER", "DECAP")
ORIENT_MIRRORED_Y = {"FN": "MY", "N": "R0", "S": "R180", "FS": "MX"}

# Flow stages that come before the spares stage
STAGES_BEFORE_SPARES = ("floorplan", "pdn", "scan_swap", "place_global", "scan_stitch", "place_repair")


class InputError(Exception):
    pass


class Settings(dict):
    def __missing__(self, key):
        raise InputError(f"settings have no {key}")


def read_settings(path):
    settings = Settings()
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
        shapes = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pin_x": [], "pins": {}, "clocks": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                shapes = True
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"].pop(pin, None)
                shapes = False
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                masters[name]["clocks"].add(pin)
            elif words[0] == "RECT" and pin and shapes:
                masters[name]["pin_x"].extend([float(words[1]), float(words[3])])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_flops(paths):
    flops = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return flops


def section_of(text, name, required=False):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}", text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def scaled(values, units):
    return tuple(int(value) / units for value in values)


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "regions": {}, "groups": {}}
    design_line = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not (design_line and units and die):
        raise InputError("no DESIGN, UNITS or DIEAREA line")
    if not re.search(r"^\s*END DESIGN", text, re.M):
        raise InputError("no END DESIGN line, so the file is cut short")
    design["name"] = design_line.group(1)
    design["units"] = units = int(units.group(1))
    design["die"] = scaled(die.groups(), units)

    count, section = section_of(text, "COMPONENTS", required=True)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
            "halo": scaled(halo.groups(), units) if halo else None,
        }
    if len(design["components"]) != count:
        raise InputError(f"COMPONENTS {count} but {len(design['components'])} read")

    count, section = section_of(text, "PINS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["pins"][name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "shape": scaled(layer.groups()[1:], units) if layer else None,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    if len(design["pins"]) != count:
        raise InputError(f"PINS {count} but {len(design['pins'])} read")

    # Placement blockages, partial ones too, with every rectangle
    _, section = section_of(text, "BLOCKAGES")
    for entry in section.split(";"):
        if re.search(r"^\s*-\s+PLACEMENT", entry, re.M):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design["blockages"].append(scaled(rect, units))

    _, section = section_of(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|V\d+)", section))

    # Pins stand ahead of the first option, so routes are never read as pins
    count, section = section_of(text, "NETS")
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    if len(design["nets"]) != count:
        raise InputError(f"NETS {count} but {len(design['nets'])} read")
    strangers = sorted({instance for pins in design["nets"].values() for instance, _ in pins
                        if instance != "PIN" and instance not in design["components"]})
    if strangers:
        raise InputError(f"nets name {len(strangers)} instances that are no components, such as {strangers[:3]}")

    count, section = section_of(text, "REGIONS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            rects = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            kind = re.search(r"\+ TYPE (\S+)", match.group(2))
            design["regions"][match.group(1)] = {
                "boxes": [scaled(rect, units) for rect in rects],
                "type": kind.group(1) if kind else "FENCE",
            }
    if len(design["regions"]) != count:
        raise InputError(f"REGIONS {count} but {len(design['regions'])} read")

    count, section = section_of(text, "GROUPS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            members, _, options = match.group(2).partition("+")
            region = re.search(r"REGION (\S+)", "+" + options)
            design["groups"][match.group(1)] = {"members": members.split(), "region": region.group(1) if region else None}
    if len(design["groups"]) != count:
        raise InputError(f"GROUPS {count} but {len(design['groups'])} read")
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

    def note(self, message):
        print(f"check_floorplan: {message}")


def core_of(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def instance_box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW", "R90", "R270"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(box, other):
    tolerance = 1e-6
    return box[0] < other[2] - tolerance and box[2] > other[0] + tolerance \
        and box[1] < other[3] - tolerance and box[3] > other[1] + tolerance


def listed(value):
    return value.split() if isinstance(value, str) else value


def boxes_of(values):
    numbers = [float(value) for value in listed(values)]
    if len(numbers) % 4:
        raise InputError(f"box list {values} is not a multiple of four numbers")
    return [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]


def is_macro(master):
    return master["class"].startswith("BLOCK") or master["class"].startswith("RING") or master["class"].startswith("PAD")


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


def check_released_die(report, design, settings):
    if "released_die" not in settings:
        return
    wanted = [float(value) for value in settings["released_die"]]
    x0, y0, x1, y1 = design["die"]
    size = [x1 - x0, y1 - y0]
    same = all(abs(have - want) <= 0.001 for have, want in zip(size, wanted))
    report.check(same, f"die {size[0]:.3f} x {size[1]:.3f} um, released {wanted[0]:.3f} x {wanted[1]:.3f} um")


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


def check_chains(report, design, masters, settings, used=()):
    components = design["components"]
    net_of_pin = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
        loads[net] = pins
    prefix = settings.get("spare_prefix")
    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]
    flops = [name for name in scan_flops if not (prefix and name.startswith(prefix)) or name in used]
    report.note(f"{len(scan_flops) - len(flops)} spare flops left out of the scan flops")
    used_flops = sorted(name for name in used if name in scan_flops)
    if used_flops:
        report.note(f"{len(used_flops)} spare flops used by a fix counted as scan flops: {', '.join(used_flops)}")
    chains = int(settings["scan_chains"])
    first = int(settings.get("scan_first_chain", 0))
    lengths = []
    own_lengths = []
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

    for chain in range(first, first + chains):
        net = net_of_pin.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        members = set()
        ended = False
        while net:
            found = reached(net)
            if ("PIN", f"scan_out[{chain}]") in found and length > 0:
                ended = True
            following = [instance for instance, pin in found if pin == "SI" and instance not in seen]
            if not following:
                break
            seen.add(following[0])
            members.add(following[0])
            length += 1
            net = net_of_pin.get((following[0], "QN"))
        report.check(ended, f"chain {chain}: scan_in[{chain}] -> scan_out[{chain}] through {length} flops")
        lengths.append(length)
        own_lengths.append(length - len(members.intersection(used_flops)))
    spares_met = sorted(seen - set(flops))
    report.check(not spares_met, f"no {'unused ' if used_flops else ''}spare flop on a chain "
                 f"({len(spares_met)} on one, such as {spares_met[:3]})")
    report.check(len(seen & set(flops)) == len(flops), f"{len(seen & set(flops))} of {len(flops)} scan flops in a chain")
    if used_flops:
        lost = sorted(set(used_flops) - seen)
        report.check(not lost, f"{len(used_flops) - len(lost)} of {len(used_flops)} used spare flops in a chain"
                     f"{f' ({lost[:3]} in none)' if lost else ''}")
        if lengths:
            report.check(max(own_lengths) - min(own_lengths) <= 1,
                         f"chain lengths {lengths}, {own_lengths} without the used spare flops, balanced")
    elif lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} balanced")


# Nearest point by Manhattan distance, searched outward in x order
class Nearest:
    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [point[0] for point in self.points]

    def distance(self, x, y):
        best = float("inf")
        right = bisect.bisect_left(self.xs, x)
        left = right - 1
        while left >= 0 or right < len(self.points):
            if left >= 0:
                dx = x - self.xs[left]
                if dx >= best:
                    left = -1
                else:
                    best = min(best, dx + abs(y - self.points[left][1]))
                    left -= 1
            if right < len(self.points):
                dx = self.xs[right] - x
                if dx >= best:
                    right = len(self.points)
                else:
                    best = min(best, dx + abs(y - self.points[right][1]))
                    right += 1
        return best


def is_spare_tie(master):
    return master["class"] in ("CORE TIEHIGH", "CORE TIELOW")


# Take a spare whose output reaches another pin as used by a fix
def find_used_spares(design, masters, settings):
    prefix = settings["spare_prefix"]
    net_of_pin = {(instance, pin): net for net, pins in design["nets"].items() for instance, pin in pins}
    used = set()
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not name.startswith(prefix) or is_spare_tie(master):
            continue
        for pin, kind in master["pins"].items():
            net = net_of_pin.get((name, pin))
            if kind == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                used.add(name)
    return used


def read_expected_spares(value):
    path = Path(value)
    if "," not in value and path.is_file():
        text = "\n".join(line.split()[0] for line in path.read_text().splitlines()
                         if line.strip() and not line.lstrip().startswith("#"))
    elif "/" in value or value.endswith((".txt", ".rpt", ".list")):
        raise InputError(f"no expected spare list {value}")
    else:
        text = value
    names = [name for name in re.split(r"[,\s]+", text) if name]
    if not names:
        raise InputError(f"expected spare list {value} names no cell")
    return names


def check_spares(report, design, masters, flop_masters, settings, eco=None):
    components = design["components"]
    prefix = settings["spare_prefix"]
    regions = listed(settings["spare_regions"])
    region_boxes = {region: boxes_of(settings[f"spare_region_{region}"]) for region in regions}
    minimum = {region: int(settings[f"spare_groups_{region}"]) for region in regions}
    pairs = listed(settings["spare_cells"])
    mix = {pairs[index]: int(pairs[index + 1]) for index in range(0, len(pairs), 2)}
    tie_master = settings["spare_tie"]
    reach = float(settings["spare_reach"])

    spares = {name: component for name, component in components.items() if name.startswith(prefix)}
    if not spares:
        report.check(sum(minimum.values()) == 0,
                     f"spare cells present (none named {prefix}*, and the settings ask for {sum(minimum.values())} groups)")
        return
    unplaced = sorted(name for name, component in spares.items() if component["place"] is None)
    if not report.check(not unplaced, f"{len(spares)} spare cells placed ({len(unplaced)} not, such as {unplaced[:3]})"):
        return

    def region_of(point):
        for region in regions:
            for x0, y0, x1, y1 in region_boxes[region]:
                if x0 <= point[0] < x1 and y0 <= point[1] < y1:
                    return region
        return None

    # Group each spare by its name
    pattern = re.compile(rf"^{re.escape(prefix)}({'|'.join(sorted(map(re.escape, regions), key=len, reverse=True))})_(\d+)_(.+)$")
    groups = {}
    misnamed = []
    for name in spares:
        match = pattern.match(name)
        if match:
            groups.setdefault(f"{prefix}{match.group(1)}_{match.group(2)}", []).append(name)
        else:
            misnamed.append(name)
    report.check(not misnamed, f"spare names give a region and group ({len(misnamed)} do not, such as {sorted(misnamed)[:3]})")
    wanted = dict(mix)
    wanted[tie_master] = wanted.get(tie_master, 0) + 1
    incomplete = []
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            held[components[name]["master"]] = held.get(components[name]["master"], 0) + 1
        short = [f"{master} {held.get(master, 0)}/{count}" for master, count in wanted.items() if held.get(master, 0) < count]
        if short:
            incomplete.append(f"{group} ({', '.join(short)})")
    report.check(not incomplete, f"{len(groups)} spare groups complete ({len(incomplete)} not, such as {incomplete[:2]})")

    # Count each type per region by the cell's centre
    centres = {name: centre_of(instance_box(component, masters)) for name, component in spares.items()}
    counts = {}
    outside = []
    for name, centre in centres.items():
        region = region_of(centre)
        if region is None:
            outside.append(name)
            continue
        key = (components[name]["master"], region)
        counts[key] = counts.get(key, 0) + 1
    report.check(not outside, f"every spare in a spare region ({len(outside)} outside, such as {sorted(outside)[:3]})")
    short = []
    for region in regions:
        for master, count in wanted.items():
            need = minimum[region] * (1 if master == tie_master else count)
            if counts.get((master, region), 0) < need:
                short.append(f"{region} {master} {counts.get((master, region), 0)}/{need}")
    report.check(not short, f"every region holds its groups' cells ({len(short)} short, such as {short[:3]})")

    # Connections of every pin, and each net's drivers
    net_of_pin = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            port = design["pins"].get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"], "INOUT") if port else "INOUT"
        return masters[components[instance]["master"]]["pins"].get(pin, "INOUT")

    def drivers(net):
        return [(instance, pin) for instance, pin in design["nets"][net] if direction(instance, pin) != "INPUT"]

    def is_tie(instance):
        return instance in spares and masters[components[instance]["master"]]["class"] in ("CORE TIEHIGH", "CORE TIELOW")

    def is_flop(instance):
        return instance != "PIN" and components[instance]["master"] in flop_masters

    # With the flop clock set to tie, a spare flop's clock pin is tied like
    # its other inputs, and a fix hangs it on the nearest clock leaf
    clock_mode = settings.get("spare_flop_clock", "tree")
    if clock_mode not in ("tie", "tree"):
        raise ValueError(f"spare_flop_clock is {clock_mode}, neither tie nor tree")
    used = eco["used"] if eco else set()
    open_inputs = []
    untied = []
    unclocked = []
    driven_outputs = []
    tie_loads = []
    used_tied = []
    used_open = []
    used_unclocked = []
    for name in sorted(spares):
        master = masters[components[name]["master"]]
        clocked = components[name]["master"] in flop_masters

        # Hold a used spare's inputs off the tie nets and its outputs on nets
        if name in used:
            for pin, kind in sorted(master["pins"].items()):
                net = net_of_pin.get((name, pin))
                if kind == "INPUT" and net is None:
                    open_inputs.append(f"{name}/{pin}")
                elif kind == "INPUT" and clocked and pin in master["clocks"]:
                    functional = [instance for instance, other in design["nets"][net]
                                  if instance not in spares and is_flop(instance)
                                  and other in masters[components[instance]["master"]]["clocks"]]
                    if not functional or any(is_tie(instance) for instance, _ in drivers(net)):
                        used_unclocked.append(f"{name}/{pin} on {net}")
                elif kind == "INPUT":
                    if any(is_tie(instance) for instance, _ in drivers(net)):
                        used_tied.append(f"{name}/{pin} on {net}")
                elif net is None or len(design["nets"][net]) < 2:
                    used_open.append(f"{name}/{pin}")
            continue

        for pin, kind in sorted(master["pins"].items()):
            net = net_of_pin.get((name, pin))
            if kind == "INPUT" and net is None:
                open_inputs.append(f"{name}/{pin}")
            elif kind == "INPUT" and clocked and pin in master["clocks"] and clock_mode == "tree":
                tied = any(is_tie(instance) or "TIE" in masters[components[instance]["master"]]["class"]
                           for instance, _ in drivers(net) if instance != "PIN")
                functional = [instance for instance, other in design["nets"][net]
                              if instance not in spares and is_flop(instance)
                              and other in masters[components[instance]["master"]]["clocks"]]
                if tied or not functional:
                    unclocked.append(f"{name}/{pin} on {net}")
            elif kind == "INPUT":
                sources = drivers(net)
                if len(sources) != 1 or not is_tie(sources[0][0]):
                    untied.append(f"{name}/{pin} on {net}")
            elif kind == "OUTPUT" and net is not None and is_tie(name):
                others = [f"{instance}/{other}" for instance, other in design["nets"][net]
                          if (instance, other) != (name, pin) and instance not in spares]
                tie_loads.extend(others)
            elif net is not None and len(design["nets"][net]) > 1:
                driven_outputs.append(f"{name}/{pin} on {net}")
    free = "unused spare" if eco else "spare"
    report.check(not open_inputs, f"no spare input open ({len(open_inputs)} open, such as {open_inputs[:3]})")
    report.check(not untied, f"{free} inputs driven by a spare tie cell alone ({len(untied)} not, such as {untied[:3]})")
    if clock_mode == "tree":
        report.check(not unclocked, f"{free} flop clocks on a clock net of other flops ({len(unclocked)} not, such as {unclocked[:3]})")
    report.check(not driven_outputs, f"{free} outputs open ({len(driven_outputs)} on a net, such as {driven_outputs[:3]})")
    report.check(not tie_loads, f"spare tie cells feed spares alone ({len(tie_loads)} other loads, such as {tie_loads[:3]})")

    # List the spares that the fix uses and match them with the plan
    if eco:
        report.note(f"{len(used)} spare cells used by the fix, found by a connected output")
        for name in sorted(used):
            master = masters[components[name]["master"]]
            pins = [f"{pin} {net_of_pin.get((name, pin), 'open')}" for pin in sorted(master["pins"])]
            print(f"  {name:<28} {components[name]['master']:<22} {', '.join(pins)}")
        by_group = {}
        for name in used:
            match = pattern.match(name)
            group = f"{match.group(1)}_{match.group(2)}" if match else "unknown"
            by_group[group] = by_group.get(group, 0) + 1
        report.note("used spares by group: " + ", ".join(f"{group} {count}" for group, count in sorted(by_group.items())))
        report.check(not used_tied, f"used spare inputs off the tie nets ({len(used_tied)} not, such as {used_tied[:3]})")
        report.check(not used_open, f"used spare outputs connected ({len(used_open)} open, such as {used_open[:3]})")
        report.check(not used_unclocked, f"used spare flop clocks on a clock net of other flops "
                     f"({len(used_unclocked)} not, such as {used_unclocked[:3]})")
        if eco.get("expected") is not None:
            expected = set(eco["expected"])
            missing = sorted(expected - used)
            extra = sorted(used - expected)
            report.check(not missing and not extra, f"used spares match the {len(expected)} expected "
                         f"({len(missing)} expected but unused, such as {missing[:3]}; "
                         f"{len(extra)} used but not expected, such as {extra[:3]})")

    # Scan: a spare flop's inputs other than the clock are tied and its outputs open
    spare_flops = [name for name in spares if components[name]["master"] in flop_masters and name not in used]
    faults = {entry.split("/")[0] for entry in open_inputs + untied + driven_outputs}
    chained = sorted(name for name in spare_flops if name in faults)
    report.check(not chained, f"{len(spare_flops)} spare flops off the scan chains, scan input and enable tied, "
                 f"outputs open ({len(chained)} not, such as {chained[:3]})")

    # Keep-outs, macro halos, placement blockages and fences, by the cell box
    blocked = [("keep-out", box) for box in boxes_of(settings.get("spare_keepouts", []))]
    halo = float(settings["macro_halo"])
    for name, component in components.items():
        master = masters[component["master"]]
        if is_macro(master) and component["place"]:
            x0, y0, x1, y1 = instance_box(component, masters)
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            blocked.append((f"halo of {name}", (x0 - max(halo, left), y0 - max(halo, bottom),
                                                x1 + max(halo, right), y1 + max(halo, top))))
    blocked += [("placement blockage", box) for box in design["blockages"]]
    members = {}
    for group in design["groups"].values():
        if group["region"]:
            members.setdefault(group["region"], []).extend(group["members"])
    fences = []
    for region, entry in design["regions"].items():
        if entry["type"] == "GUIDE":
            continue
        allowed = re.compile("|".join(re.escape(member).replace(r"\*", ".*") for member in members.get(region, [])) or "(?!)")
        fences += [(region, allowed, box) for box in entry["boxes"]]
    intruders = []
    for name in sorted(spares):
        box = instance_box(spares[name], masters)
        for reason, area in blocked:
            if overlaps(box, area):
                intruders.append(f"{name} in {reason}")
        for region, allowed, area in fences:
            if overlaps(box, area) and not allowed.fullmatch(name):
                intruders.append(f"{name} in fence {region}")
    report.check(not intruders, f"no spare in a keep-out, macro halo, placement blockage or foreign fence "
                 f"({len(intruders)} are, such as {intruders[:3]})")

    # Reach from the centre of each logic cell to the centre of the nearest
    # spare of each type, the same point the spares stage places groups by
    logic = []
    unplaced = []
    for name, component in components.items():
        master = masters[component["master"]]
        if name in spares or is_macro(master) or master["class"] in ("CORE WELLTAP", "CORE SPACER") \
                or master["class"].startswith("ENDCAP"):
            continue
        # Buffers, ties and clock gates carry wires and clocks, and a fix
        # changes gates and flops, as in the spares stage
        if component["master"].startswith(WIRING_PREFIXES):
            continue
        if component["place"] is None:
            unplaced.append(name)
        else:
            logic.append((name, centre_of(instance_box(component, masters))))
    report.check(logic and not unplaced, f"{len(logic)} logic cells placed ({len(unplaced)} not, such as {sorted(unplaced)[:3]})")
    # Measure the reach from the spares that are still free
    farthest = {}
    for master in mix:
        points = [centres[name] for name in spares if components[name]["master"] == master and name not in used]
        if not points:
            farthest[master] = (float("inf"), "no spare of the type")
            continue
        nearest = Nearest(points)
        worst = (0.0, "")
        for name, (x, y) in logic:
            distance = nearest.distance(x, y)
            if distance > worst[0]:
                worst = (distance, f"{name} at {x:.1f} {y:.1f}")
        farthest[master] = worst
    beyond = [master for master, (distance, _) in farthest.items() if distance > reach]
    for master in beyond:
        report.note(f"farthest from {master}: {farthest[master][1]}, {farthest[master][0]:.1f} um")
    if settings.get("_reach_note"):
        report.note(f"reach reported only: {len(beyond)} types have a logic cell beyond {reach:g} um")
    else:
        report.check(not beyond, f"every logic cell within {reach:g} um of a spare of each type ({len(beyond)} types beyond)")

    # Table for the run record
    width = max(len(master) for master in wanted)
    header = f"{'type':<{width}}  group" + "".join(f"  {region:>8}" for region in regions) + "     all  farthest um"
    report.note("spares by type and region" + (", farthest from the unused ones" if used else ""))
    print(f"  {header}")
    minimum_row = f"{'groups wanted':<{width}}       " + "".join(f"  {minimum[region]:>8}" for region in regions)
    print(f"  {minimum_row}")
    for master, count in wanted.items():
        cells = [counts.get((master, region), 0) for region in regions]
        distance = f"{farthest[master][0]:11.1f}" if master in farthest else f"{'':>11}"
        print(f"  {master:<{width}}  {count:>5}" + "".join(f"  {cell:>8}" for cell in cells)
              + f"  {sum(cells):>6}  {distance}")


def choose_settings(args, design):
    if args.settings:
        return Path(args.settings)
    path = Path("flow") / design["name"] / "settings.tcl"
    if not path.exists():
        raise InputError(f"no settings for design {design['name']} at {path}; give --settings")
    return path


def read_masters(args, design, settings):
    platform = Path(args.platform)
    lefs = [platform / "lef" / name for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")]
    lefs += [platform / "lef" / f"{name}.lef" for name in settings.get("macro_masters", [])]
    lefs += [Path(path) for path in args.lef]
    masters = read_lef(lefs)

    # Look for macros and partitions that no LEF given so far holds
    for master in sorted({component["master"] for component in design["components"].values()} - set(masters)):
        for path in (platform / "lef" / f"{master}.lef", Path("build") / master / "views" / f"{master}.lef"):
            if path.exists():
                masters.update(read_lef([path]))
                break
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        raise InputError(f"no LEF for {missing[:5]}; give --lef")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed layout")
    parser.add_argument("--floorplan", help="floorplan layout for the utilization; default the placed one")
    parser.add_argument("--settings", help="layout settings; default flow/DESIGN/settings.tcl for the DEF's design")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--stage", help="flow stage of the layout; default the DEF's file name")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    parser.add_argument("--reach-note", action="store_true",
                        help="report the spares' reach without holding it, for layouts after timing repair")
    parser.add_argument("--eco", action="store_true",
                        help="after a fix: spares with a connected output are used, the rest must stay tied")
    parser.add_argument("--eco-used", metavar="NAMES",
                        help="spares the fix must use, comma separated or a file of names; implies --eco")
    args = parser.parse_args()

    print(f"check_floorplan: {args.def_file}")
    try:
        design = read_def(args.def_file)
        settings_path = choose_settings(args, design)
        settings = read_settings(settings_path)
        settings["_reach_note"] = args.reach_note
        masters = read_masters(args, design, settings)
        flop_masters = read_flops(sorted(Path(args.platform).glob("lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*")))
        if not flop_masters:
            raise InputError(f"no flops in the sequential Liberty files under {args.platform}")
        print(f"check_floorplan: design {design['name']}, settings {settings_path}")

        report = Report()
        check_released_die(report, design, settings)

        # The partition's floorplan rules; the top holds partitions and has none of them
        if "block_masters" in settings:
            report.note("top level: utilization, outline, macro column, pin and layer checks do not apply")
        else:
            check_utilization(report, read_def(args.floorplan) if args.floorplan else design, masters, settings)
            check_outline(report, design, settings)
            check_macros(report, design, masters, settings)
            check_pins(report, design, settings)
            check_layers(report, design, settings)
        eco = None
        if args.eco or args.eco_used:
            if "spare_prefix" not in settings:
                raise InputError("settings give no spare cells to check a fix against")
            eco = {"used": find_used_spares(design, masters, settings),
                   "expected": read_expected_spares(args.eco_used) if args.eco_used else None}
        if not args.no_chains:
            check_chains(report, design, masters, settings, eco["used"] if eco else ())

        stage = args.stage or Path(args.def_file).stem
        if "spare_prefix" not in settings:
            report.note("settings give no spare cells: spare checks skipped")
        elif stage in STAGES_BEFORE_SPARES:
            report.note(f"stage {stage} comes before the spares: spare checks skipped")
        else:
            check_spares(report, design, masters, flop_masters, settings, eco)
    except (InputError, OSError, ValueError) as error:
        print(f"check_floorplan: FAIL cannot check {args.def_file}: {error}")
        sys.exit(2)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
