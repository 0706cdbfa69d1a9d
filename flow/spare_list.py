#!/usr/bin/env python3
import argparse
import ast
import collections
import csv
import math
import os
import pathlib
import re
import sys

SPARE = re.compile(r"^spare(\d{2,})_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NEIGHBOURHOOD_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("-o", "--out", required=True)
parser.add_argument("--used", help="spares that a change uses, by default spares_used.csv beside the DEF")
arguments = parser.parse_args()

# A changed layout's folder holds the change's list of used spares, and a released one has none.
beside = pathlib.Path(arguments.def_file).with_name("spares_used.csv")
if not arguments.used and beside.is_file():
    arguments.used = str(beside)

# Units and their name patterns are read from the unit picture's table, so that the regions here and the
# colours of the floorplan picture never disagree.
tree = ast.parse(pathlib.Path(__file__).with_name("unit_picture.py").read_text())
table = next(node.value for node in tree.body if isinstance(node, ast.Assign)
             and any(isinstance(target, ast.Name) and target.id == "units" for target in node.targets))
units = [(key, re.compile(pattern)) for key, _, _, pattern in ast.literal_eval(table) if pattern]

# cell sizes and signal pins
platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
sizes = {}
signal_pins = collections.defaultdict(int)
for tag in ("R", "L", "SL"):
    macro = pin = None
    for line in (platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef").read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
            signal_pins[macro] += 1
            pin = None

# placed components
try:
    text = pathlib.Path(arguments.def_file).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    block = text[start:text.index("\nEND COMPONENTS", start)]
except (OSError, AttributeError, ValueError) as error:
    sys.exit(f"spare_list: cannot read {arguments.def_file}: {error}")
components = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.M | re.S):
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
    if place:
        components.append((match.group(1).replace("\\", ""), match.group(2), int(place.group(1)) / scale,
                           int(place.group(2)) / scale, place.group(3)))


def csv_field(value):
    return f'"{value}"' if any(character in value for character in ',"') else value


def centre(master, x, y, orient):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


spares = [(name, master, x, y, orient) for name, master, x, y, orient in components if SPARE.match(name)]
if not spares:
    sys.exit(f"spare_list: no spare cells in {arguments.def_file}")

# used spares
used = {}
if arguments.used:
    try:
        with open(arguments.used, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"spare_list: cannot read {arguments.used}: {error}")
    placed = {name: master for name, master, _, _, _ in spares}
    for row in rows:
        if row.get("spare") not in placed or row.get("cell") != placed[row["spare"]] or not row.get("function"):
            sys.exit(f"spare_list: {arguments.used} has {row}, which is not a placed spare with its cell and function")
        used[row["spare"]] = row["function"]
clusters = collections.defaultdict(list)
for entry in spares:
    clusters[int(SPARE.match(entry[0]).group(1))].append(entry)

# logic cells by unit, on a 10 um grid
grid = collections.defaultdict(list)
for name, master, x, y, orient in components:
    if PHYSICAL.match(master) or master not in sizes or SPARE.match(name):
        continue
    unit = next((key for key, pattern in units if pattern.match(name)), None)
    if unit:
        cx, cy = centre(master, x, y, orient)
        grid[(int(cx // NEIGHBOURHOOD_UM), int(cy // NEIGHBOURHOOD_UM))].append((cx, cy, unit))

# region of each cluster: the unit with most logic cells near its centre
regions = {}
for cluster, cells in sorted(clusters.items()):
    points = [centre(master, x, y, orient) for _, master, x, y, orient in cells]
    cx = sum(point[0] for point in points) / len(points)
    cy = sum(point[1] for point in points) / len(points)
    votes = collections.Counter()
    column, row = int(cx // NEIGHBOURHOOD_UM), int(cy // NEIGHBOURHOOD_UM)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for x, y, unit in grid[(column + dx, row + dy)]:
                if math.hypot(x - cx, y - cy) <= NEIGHBOURHOOD_UM:
                    votes[unit] += 1
    regions[cluster] = votes.most_common(1)[0][0] if votes else "none"

# A changed revision's list gives each spare's use, so that a later change takes only the free ones.
lines = ["instance,cell,x_um,y_um,orient,cluster,region" + (",used,function" if arguments.used else "")]
for cluster, cells in sorted(clusters.items()):
    for name, master, x, y, orient in sorted(cells):
        line = f"{name},{master},{x:.3f},{y:.3f},{orient},{cluster},{regions[cluster]}"
        if arguments.used:
            line += f",yes,{csv_field(used[name])}" if name in used else ",no,"
        lines.append(line)
output = pathlib.Path(arguments.out)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")

# summary by region
order = [key for key, _ in units] + ["none"]
for region in order:
    members = [cluster for cluster in clusters if regions[cluster] == region]
    if members:
        cells = sum(len(clusters[cluster]) for cluster in members)
        print(f"spare_list: region {region}: {len(members)} clusters, {cells} cells")
print(f"spare_list: {len(clusters)} clusters, {len(spares)} cells ({arguments.def_file})")
if arguments.used:
    print(f"spare_list: {len(used)} used ({', '.join(sorted(used))})")

# The spares' outputs are open and their inputs tied, so every stuck-at fault on their pins is untestable.
# A used spare is counted as testable.
spare_faults = 2 * sum(signal_pins[master] for name, master, _, _, _ in spares if name not in used)
design_faults = 2 * sum(signal_pins[master] for _, master, _, _, _ in components
                        if master in sizes and not PHYSICAL.match(master))
share = 100.0 * spare_faults / design_faults
print(f"spare_list: stuck-at sites on spare and tie cells {spare_faults} of {design_faults} on standard-cell pins "
      f"({share:.3f}%), coverage at most {100.0 - share:.3f}%")
