#!/usr/bin/env python3
# list a revision's hand-off views; a missing or empty view stops the build

import argparse
import hashlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--constraints", nargs="+", required=True, help="name of each speed grade's hand-off constraints")
parser.add_argument("--name", default="xbs_slice", help="name of the view files")
parser.add_argument("--pins", help="pin order file, by default named after the revision")
parser.add_argument("--view", action="append", default=[], metavar="KIND=FILE", help="a further view")
parser.add_argument("-o", "--out", required=True)
arguments = parser.parse_args()

design = arguments.name
views = [
    ("layout", f"{design}.gds"),
    ("abstract", f"{design}.lef"),
    ("netlist", f"{design}.v"),
    ("pin order", arguments.pins or f"{design}_rev_{arguments.revision}.pins.csv"),
    ("spare list", f"{design}_spares.csv"),
]
for corner in arguments.corners:
    views.append((f"timing model func {corner.upper()}", f"{design}_{corner}.lib"))
for corner in arguments.corners:
    views.append((f"timing model shift {corner.upper()}", f"{design}_shift_{corner}.lib"))
for corner in arguments.corners:
    views.append((f"parasitics {corner.upper()}", f"{design}_{corner}.spef"))
for name in arguments.constraints:
    grade = name.removeprefix(design).strip("_")
    for mode in arguments.modes:
        for corner in arguments.corners:
            kind = " ".join(filter(None, ["constraints", grade, mode, corner.upper()]))
            views.append((kind, f"handoff/{name}_{mode}_{corner}.sdc"))
for item in arguments.view:
    kind, _, name = item.partition("=")
    views.append((kind, name))

folder = Path(arguments.dir)
missing = []
lines = [f"# hand-off views of revision {arguments.revision.upper()}: view, file, bytes, sha256"]
for kind, name in views:
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        missing.append(name)
        continue
    if kind == "spare list" and len(path.read_text().splitlines()) < 2:
        missing.append(name)
        continue
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines.append(f"{kind},{name},{path.stat().st_size},{digest}")

if missing:
    raise SystemExit(f"{folder}: missing or empty: {' '.join(missing)}")
Path(arguments.out).write_text("\n".join(lines) + "\n")
print(f"{folder}: {len(views)} views")
