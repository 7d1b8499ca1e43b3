#!/usr/bin/env python3
# Hand-off kit manifest

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def log(text):
    print(f"handoff_manifest: {text}", flush=True)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff_manifest: git rev-parse failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                            capture_output=True, text=True)
    if status.returncode != 0:
        sys.exit(f"handoff_manifest: git status failed: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def contents(level, part, chains):
    files = [
        (f"{level}.gds", "Final layout with fill, the cells' own layouts"
         + (f" and the {part} layout in every copy" if part else "")),
        (f"{level}.lef", "Abstract for placement and routing at the next level up"),
    ]
    for corner, code in CORNERS.items():
        files.append((f"{level}_{corner}.lib", f"Timing model at {code}, with the routed clock tree and parasitics"))
    files += [
        (f"{level}.signal.v", "Routed netlist for timing and simulation, without supplies (taps, fill and decap"
         " stand in it without pins)"
         + (f", {part} as a cell" if part else "")),
        (f"{level}.lvs.v", "Routed netlist for LVS: every cell (taps, fill and decap too) with VDD and VSS"
         + (f", {part} as a cell" if part else "")),
        (f"{level}.spef", "Parasitics of the final layout (see Extraction)"),
        (f"{level}.func.sdc", "Constraints of the function mode, plain SDC in ps"),
        (f"{level}.shift.sdc", "Constraints of the scan shift mode, plain SDC in ps"),
    ]
    if chains:
        files.append((f"{level}.chains.txt", "Scan chains: each chain's ports, length and output polarity,"
                      " and its flops in shift order, traced from the routed netlist"))
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of one level's hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--part", help="hardened partition that the level holds")
    parser.add_argument("--run", required=True)
    parser.add_argument("--chains", action="store_true", help="the kit holds a scan chain description")
    args = parser.parse_args()

    folder = Path(args.folder)
    files = contents(args.level, args.part, args.chains)
    missing = [name for name, _ in files if not (folder / name).is_file()]
    if missing:
        sys.exit(f"handoff_manifest: missing {', '.join(missing)} in {folder}")
    extra = sorted(path.name for path in folder.iterdir() if path.name not in dict(files) and path.name != "MANIFEST.rst")
    if extra:
        sys.exit(f"handoff_manifest: unlisted {', '.join(extra)} in {folder}")
    made_by = commit()

    # Header and file table
    title = f"{args.level} hand-off kit"
    lines = [title, "=" * len(title), "",
             f"Run ``{args.run}``, commit ``{made_by}``, from the routed layout of ``make handoff``.",
             "A commit that ends in ``-dirty`` had tracked files changed in the tree.", "",
             "Files", "-----", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - Content", "     - SHA-256 (first 16)"]
    for name, text in files:
        lines += [f"   * - ``{name}``", f"     - {text}", f"     - ``{digest(folder / name)}``"]

    # Notes on corners and use
    lines += ["", "Extraction", "----------", "",
              "The SPEF was extracted from the final layout with the ASAP7 kit's extraction rules",
              "(``rcx_patterns.rules``) and the kit's via resistances. The rules hold one model, so the",
              "file stands for nominal RC and serves the SS, TT and FF corners alike, as at sign-off.", "",
              "Timing", "------", "",
              "You time each mode with the kit's RVT and LVT cell libraries of the corner, the macros'",
              "Liberty" + (f", the ``{args.part}`` timing model of the same corner" if args.part else "")
              + ", the signal netlist, the SPEF and the mode's SDC.",
              "Read the SPEF after the SDC, so that the port loads reach every net.",
              "The port budgets count from the clock pin of one register near the registers' mean clock",
              "arrival. The SDC header gives its latency and the mean at each corner.",
              "The sign-off figures also count recovery, removal and clock gating checks.", "",
              "In shift mode the clock gates' test enable is held at 1. OpenSTA then passes no rising",
              "edge through an ``ICGx*`` cell whose clock arc carries the ``when`` condition of the",
              "kit's library, and the gated registers go untimed. Remove that condition from the",
              "CLK to GCLK arcs in a copy of the SEQ libraries before you time shift mode.", ""]
    if args.part:
        lines += ["Hierarchy", "---------", "",
                  f"Every ``{args.part}`` instance is bound by the ``{args.part}`` kit: its Liberty for timing,",
                  "its LVS netlist for LVS and its abstract for routing. The GDS here already holds its layout.", ""]
    (folder / "MANIFEST.rst").write_text("\n".join(lines))
    log(f"wrote {folder / 'MANIFEST.rst'}: {len(files)} files, run {args.run}, commit {made_by}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
