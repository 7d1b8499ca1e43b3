#!/usr/bin/env python3
# ASAP7 platform without SLVT

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Names of the SLVT views: Liberty (SLVT), LEF and GDS (_SL_), synthesis maps (_SL.v)
SLVT_NAME = re.compile(r"SLVT|_SL_|_SL\.")

# Config files that are rewritten rather than linked
REWRITTEN = {"config.mk"}


def is_slvt(path):
    return bool(SLVT_NAME.search(path.name))


def rewrite_config(text):
    # Keep the Vt list free of SLVT, whatever ASAP7_USE_VT asks for
    text = re.sub(
        r"^export VT_LIST = .*$",
        "export VT_LIST = $(filter-out SLVT,$(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT))",
        text,
        flags=re.MULTILINE,
    )
    if "SLVT" in text.replace("filter-out SLVT", ""):
        raise SystemExit("config.mk still names SLVT after the rewrite")
    return text


def wanted_entries(kit):
    entries = {}
    for path in sorted(kit.rglob("*")):
        relative = path.relative_to(kit)
        if path.is_dir() and not path.is_symlink():
            entries[relative] = ("dir", None)
        elif is_slvt(path) or is_slvt(path.resolve()):
            continue
        elif relative.name in REWRITTEN and relative.parent == Path("."):
            entries[relative] = ("rewrite", path)
        else:
            entries[relative] = ("link", path.resolve())
    return entries


def remove(path):
    if path.is_dir() and not path.is_symlink():
        shutil.rmtree(path)
    else:
        path.unlink()


def build(kit, target):
    entries = wanted_entries(kit)
    target.mkdir(parents=True, exist_ok=True)
    changed = 0

    # drop what the kit no longer gives
    for path in sorted(target.rglob("*"), reverse=True):
        relative = path.relative_to(target)
        if relative not in entries or (entries[relative][0] == "dir") != (path.is_dir() and not path.is_symlink()):
            remove(path)
            changed += 1

    # make folders, links and rewritten files
    for relative, (kind, source) in entries.items():
        path = target / relative
        if kind == "dir":
            path.mkdir(exist_ok=True)
        elif kind == "link":
            if path.is_symlink() and os.readlink(path) == str(source):
                continue
            if path.exists() or path.is_symlink():
                path.unlink()
            path.symlink_to(source)
            changed += 1
        else:
            text = rewrite_config(source.read_text())
            if path.is_symlink():
                path.unlink()
            if not path.exists() or path.read_text() != text:
                path.write_text(text)
                changed += 1
    return entries, changed


def verify(target):
    found = [str(path) for path in target.rglob("*") if is_slvt(path) or is_slvt(path.resolve())]
    if found:
        raise SystemExit("SLVT views left in the copy: " + ", ".join(found[:5]))
    liberty = sorted(target.glob("lib/NLDM/*.lib*"))
    if not any("_LVT_SS_" in path.name for path in liberty) or not any("_RVT_SS_" in path.name for path in liberty):
        raise SystemExit("the copy lacks the RVT or LVT slow Liberty")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/platform/asap7")
    args = parser.parse_args()

    kit = Path(args.kit)
    target = Path(args.out).absolute()
    if not (kit / "config.mk").is_file():
        sys.exit(f"no ASAP7 platform at {kit}")

    print(f"tech_setup: {kit} -> {target}")
    entries, changed = build(kit, target)
    verify(target)
    skipped = sum(1 for path in kit.rglob("*") if path.is_file() and (is_slvt(path) or is_slvt(path.resolve())))
    print(f"tech_setup: {len(entries)} entries, {changed} changed, {skipped} SLVT files left out")


if __name__ == "__main__":
    main()
