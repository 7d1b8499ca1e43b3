#!/usr/bin/env python3
# Bad ECO DEFs for check_eco_def: one power via moved by one grid step

import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
start = text.index("\nSPECIALNETS ")
match = re.compile(r"\( (\d+) (\d+) \) (\S*VIA\S*|via\S*)").search(text, start)
if not match:
    sys.exit("eco_def_cases: no power via found")
moved = f"( {int(match.group(1)) + 54} {match.group(2)} ) {match.group(3)}"
out.mkdir(parents=True, exist_ok=True)
(out / "power_via.def").write_text(text[:match.start()] + moved + text[match.end():])
print(f"eco_def_cases: moved {match.group(0)} to {moved} in {out / 'power_via.def'}")
