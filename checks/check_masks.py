#!/usr/bin/env python3
# Mask change list of two top GDS files

import argparse
import fnmatch
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

PURPOSE_SUFFIX = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
LAYER_MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
PROPERTIES_SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
PROPERTIES_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$")
EXTRA_NAME = re.compile(r"^(\d+)/(\d+)=(\S+)$")

# Text markers are squares of 2 dbu, so that a label moved by one dbu still shows
TEXT_ENLARGEMENT = 1

# Layouts shared with the forked workers, and each process's own stores
LAYOUTS = {}
STORES = {}


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description="List the layers that differ between two GDS files of a top.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--top", help="top cell, which both files must hold (default: the single top cell)")
    parser.add_argument("--tech", action="append", default=[], help="KLayout technology file (.lyt)")
    parser.add_argument("--layer-props", action="append", default=[], help="KLayout layer properties (.lyp)")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name for a layer that the platform files do not list")
    parser.add_argument("--allow", nargs="+", action="extend", default=[], metavar="NAME",
                        help="layer names, or patterns such as M1*, that may differ")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    return parser.parse_args()


# Layer names

def names_from_technology(path):
    root = ElementTree.parse(path).getroot()
    names = {}
    for layer_map in root.iter("layer-map"):
        for name, layer, datatype in LAYER_MAP_ENTRY.findall(layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def names_from_properties(path):
    root = ElementTree.parse(path).getroot()
    names = {}
    for properties in root.iter("properties"):
        source = PROPERTIES_SOURCE.match(properties.findtext("source") or "")
        label = (properties.findtext("name") or "").strip()
        if not source or not label:
            continue
        match = PROPERTIES_NAME.match(label)
        words = (match.group(1) if match else label).split()
        suffix = ""
        if len(words) > 1 and words[-1].lower() in PURPOSE_SUFFIX:
            suffix = PURPOSE_SUFFIX[words.pop().lower()]
        names.setdefault((int(source.group(1)), int(source.group(2))), "_".join(words) + suffix)
    return names


def layer_names(args, problems):
    names = {}
    sources = []
    # The technology's LEF/DEF map wins over the display names of the properties
    for path in args.tech:
        try:
            found = names_from_technology(path)
        except (OSError, ElementTree.ParseError) as error:
            problems.append(f"technology file {path} can't be read: {error}")
            continue
        if not found:
            problems.append(f"technology file {path} holds no layer map")
        for key, name in found.items():
            names.setdefault(key, name)
        sources.append(path)
    for path in args.layer_props:
        try:
            found = names_from_properties(path)
        except (OSError, ElementTree.ParseError) as error:
            problems.append(f"layer properties {path} can't be read: {error}")
            continue
        if not found:
            problems.append(f"layer properties {path} name no layer")
        for key, name in found.items():
            names.setdefault(key, name)
        sources.append(path)
    for entry in args.name:
        match = EXTRA_NAME.match(entry)
        if not match:
            problems.append(f"layer name {entry!r} is not of the form LAYER/DATATYPE=NAME")
            continue
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        sources.append(entry)
    if not names:
        problems.append("no layer names: give --tech, --layer-props or --name")
    return names, sources


def allowed_layers(patterns, names, problems):
    allowed = set()
    for pattern in patterns:
        matched = {key for key, name in names.items() if fnmatch.fnmatchcase(name.upper(), pattern.upper())}
        if not matched:
            problems.append(f"allowed layer {pattern} matches no layer name of the platform")
        allowed |= matched
    return allowed


# Layouts

def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: can't be read ({str(error).splitlines()[0]})")
    if layout.cells() == 0:
        raise CheckError(f"{path}: holds no cell")
    return layout


def find_top(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name is None:
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells ({', '.join(sorted(tops)[:5])}), give --top")
        return layout.cell(tops[0]), []
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"{path}: no cell {name}")
    if name not in tops:
        raise CheckError(f"{path}: {name} is placed inside another cell")
    return cell, sorted(set(tops) - {name})


def used_layers(layout, top):
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    used = {}
    for index in layout.layer_indexes():
        shapes = [cell.shapes(index) for cell in cells if not cell.shapes(index).is_empty()]
        if not shapes:
            continue
        texts = any(True for layer_shapes in shapes for _ in layer_shapes.each(db.Shapes.STexts))
        drawn = any(layer_shapes.size() > sum(1 for _ in layer_shapes.each(db.Shapes.STexts))
                    for layer_shapes in shapes)
        info = layout.get_info(index)
        used[(info.layer, info.datatype)] = (drawn, texts)
    return used


# Comparison of one layer

def layer_region(side, key, store, texts):
    layout, top = LAYOUTS[side]
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts if texts else db.Shapes.SAll & ~db.Shapes.STexts
    return db.Region(shapes, store)


def shape_store(kind):
    # Keep one store a process, because a new store a layer maps the hierarchy
    # of both layouts again, which made the top's run 2.5 times as long
    if kind not in STORES:
        store = db.DeepShapeStore()
        if kind == "texts":
            store.text_enlargement = TEXT_ENLARGEMENT
        STORES[kind] = store
    return STORES[kind]


def compare_layer(task):
    key, drawn, texts = task
    start = time.monotonic()
    layout = LAYOUTS["old"][0]
    area_unit = layout.dbu * layout.dbu

    # XOR of the merged drawn shapes
    area = 0.0
    polygons = 0
    if drawn:
        store = shape_store("drawn")
        difference = layer_region("old", key, store, False) ^ layer_region("new", key, store, False)
        difference.flatten().merge()
        area = difference.area() * area_unit
        polygons = difference.count()

    # Labels compared by count and place, not by string
    texts_old = texts_new = texts_moved = 0
    if texts:
        text_store = shape_store("texts")
        old_texts = layer_region("old", key, text_store, True)
        new_texts = layer_region("new", key, text_store, True)
        texts_old = old_texts.count()
        texts_new = new_texts.count()
        texts_moved = (old_texts ^ new_texts).flatten().merge().count()

    return {
        "key": key,
        "area": area,
        "polygons": polygons,
        "texts_old": texts_old,
        "texts_new": texts_new,
        "texts_moved": texts_moved,
        "changed": bool(polygons or texts_moved or texts_old != texts_new),
        "seconds": time.monotonic() - start,
    }


def compare_layers(tasks, jobs):
    if jobs <= 1 or len(tasks) <= 1:
        return [compare_layer(task) for task in tasks]
    # Fork after the read, so that every worker shares the layouts
    # A worker that dies raises BrokenProcessPool here, where a Pool would wait.
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(max_workers=min(jobs, len(tasks)), mp_context=context) as pool:
        return list(pool.map(compare_layer, tasks))


# Report

def write_report(path, lines):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def layer_label(key):
    return f"{key[0]}/{key[1]}"


def format_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    args = parse_args()
    started = time.monotonic()
    problems = []
    notes = []
    results = []
    read_seconds = compare_seconds = 0.0
    top_name = args.top or "?"

    names, name_sources = layer_names(args, problems)
    allowed = allowed_layers(args.allow, names, problems)
    if not args.allow:
        notes.append("no layer may change")

    try:
        # Read both files
        for side, path in (("old", args.old), ("new", args.new)):
            print(f"check_masks: reading {path}", flush=True)
            layout = read_layout(path)
            top, others = find_top(layout, path, args.top)
            top_name = top.name
            if others:
                notes.append(f"{path}: other top cells left out: {', '.join(others[:5])}")
            LAYOUTS[side] = (layout, top)
        if LAYOUTS["old"][1].name != LAYOUTS["new"][1].name:
            raise CheckError(f"top cells differ: {LAYOUTS['old'][1].name} and {LAYOUTS['new'][1].name}")
        if abs(LAYOUTS["old"][0].dbu - LAYOUTS["new"][0].dbu) > 1e-12:
            raise CheckError(f"database units differ: {LAYOUTS['old'][0].dbu} and {LAYOUTS['new'][0].dbu} um")
        read_seconds = time.monotonic() - started

        # Name every layer that holds shapes under the top
        used = [used_layers(*LAYOUTS[side]) for side in ("old", "new")]
        keys = sorted(set(used[0]) | set(used[1]))
        tasks = [(key, *(any(side.get(key, (False, False))[kind] for side in used) for kind in (0, 1)))
                 for key in keys]
        for key in keys:
            if key not in names:
                problems.append(f"layer {layer_label(key)} has no name in {', '.join(name_sources) or 'any file'}")

        # Compare layer by layer
        print(f"check_masks: comparing {len(keys)} layers of {top_name} in {args.jobs} jobs", flush=True)
        compare_start = time.monotonic()
        results = compare_layers(tasks, args.jobs)
        compare_seconds = time.monotonic() - compare_start
        if not keys:
            problems.append(f"no layer holds shapes under {top_name}")
    except CheckError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the comparison stopped: {type(error).__name__}: {error}")

    # Sort the layers into changed and unchanged
    rows = []
    changed = []
    unchanged = []
    refused = []
    for result in results:
        key = result["key"]
        name = names.get(key, "(none)")
        listed = f"{name} ({layer_label(key)})" if key in names else f"{layer_label(key)} (no name)"
        may_change = key in allowed
        if not result["changed"]:
            verdict = "same"
            unchanged.append(listed)
        elif may_change:
            verdict = "changed"
            changed.append(listed)
        else:
            verdict = "changed, not allowed"
            changed.append(listed)
            refused.append(listed)
        if result["changed"]:
            rows.append([layer_label(key), name, "yes" if may_change else "no", f"{result['area']:.6f}",
                         str(result["polygons"]), str(result["texts_old"]), str(result["texts_new"]),
                         str(result["texts_moved"]), verdict])
        print(f"check_masks: {layer_label(key)} {name}: {verdict} ({result['seconds']:.1f} s)", flush=True)
    if refused:
        problems.append(f"layers changed that may not change: {', '.join(refused)}")

    header = ["Layer", "Name", "May change", "XOR area (um2)", "XOR polygons", "Texts old", "Texts new",
              "Texts moved", "Result"]

    total_seconds = time.monotonic() - started
    lines = [
        f"Mask change list of {top_name}",
        "",
        f"Old: {args.old}",
        f"New: {args.new}",
        f"Layers that may change: {' '.join(args.allow) or '(none)'}",
        f"Layer names from: {', '.join(name_sources) or '(none)'}",
        "",
    ]
    lines += format_table(header, rows) if rows else [f"None of the {len(results)} layers compared differs."]
    summary = [
        "",
        f"Layers compared: {len(results)}, changed: {len(changed)}",
        f"Changed layers: {', '.join(changed) or '(none)'}",
        f"Unchanged layers: {', '.join(unchanged) or '(none)'}",
    ]
    summary += [f"Note: {note}" for note in notes]
    summary += [f"Problem: {problem}" for problem in problems]
    summary.append(f"Run time: {read_seconds:.2f} s reading, {compare_seconds:.2f} s comparing, "
                   f"{total_seconds:.2f} s in all (jobs: {args.jobs})")
    summary.append("FAIL" if problems else "PASS")
    write_report(args.report, lines + summary)

    for line in summary[1:]:
        print(f"check_masks: {line}")
    print(f"check_masks: report in {args.report}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
