#!/usr/bin/env python3
# compare the pin orders and abstracts of revisions A and B against the revision B pin request, or of a changed
# layout against the released one of the same revision

import argparse
import csv
import re
import sys
from pathlib import Path

MOVED = re.compile(r"pt_out\[\d+\]$")
SHIFT_UM = 45.024
MOVED_COUNT = 272


def read_pins(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle)}


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.DOTALL | re.MULTILINE)
    if not macro:
        raise SystemExit(f"{path}: no macro")
    body = macro.group(2)
    header = {}
    for key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key} (.*?) ;", body, re.MULTILINE)
        header[key] = found.group(1) if found else None
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.DOTALL | re.MULTILINE):
        attributes = tuple(re.findall(r"^\s*(DIRECTION|USE) (\S+) ;", pin, re.MULTILINE))
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[round(float(value), 3) for value in words[1:5]]))
        pins[name] = (attributes, sorted(shapes))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.DOTALL | re.MULTILINE)
    return header, pins, obstruction.group(1) if obstruction else ""


def read_tracks(def_path, layer):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(rf"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER {layer} ;", text, re.MULTILINE)
    return units, int(found.group(1)), int(found.group(2))


def compare_identical(pins, lefs):
    faults, lines = [], []

    pins_old, pins_new = (read_pins(path) for path in pins)
    if list(pins_old) != list(pins_new):
        faults.append("pin order: the pins are not listed in the same order")
    same = 0
    for name in sorted(set(pins_old) | set(pins_new)):
        if name not in pins_old or name not in pins_new:
            faults.append(f"pin order: {name} is in one file only")
        elif pins_old[name] != pins_new[name]:
            faults.append(f"pin order: {name} differs: {pins_old[name]} -> {pins_new[name]}")
        else:
            same += 1
    lines.append(f"pin order: {len(pins_old)} and {len(pins_new)} pins; {same} identical in layer, coordinates and edge")

    (header_old, lef_old, obstruction_old), (header_new, lef_new, obstruction_new) = (read_lef(path) for path in lefs)
    if header_old != header_new:
        faults.append(f"abstract: macro header differs: {header_old} -> {header_new}")
    same = supplies = 0
    for name in sorted(set(lef_old) | set(lef_new)):
        if name not in lef_old or name not in lef_new:
            faults.append(f"abstract: {name} is in one abstract only")
        elif lef_old[name] != lef_new[name]:
            faults.append(f"abstract: {name} differs in direction, use or shapes")
        else:
            same += 1
            attributes = lef_old[name][0]
            if ("USE", "POWER") in attributes or ("USE", "GROUND") in attributes:
                supplies += 1
    if obstruction_old != obstruction_new:
        faults.append("abstract: obstructions differ")
    lines.append(f"abstract: size {header_old['SIZE']} and {header_new['SIZE']}; {len(lef_old)} and {len(lef_new)} pins; "
                 f"{same} identical ({supplies} supply); obstructions "
                 f"{'identical' if obstruction_old == obstruction_new else 'different'}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--def", dest="def_path", help="revision A's routed DEF, for the tracks")
    parser.add_argument("--identical", action="store_true",
                        help="the second pin order and abstract must equal the first, pin for pin")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    if arguments.identical:
        lines, faults = compare_identical(arguments.pins, arguments.lef)
        finish(lines, faults, arguments.out)
    if not arguments.def_path:
        parser.error("--def is needed unless --identical is given")

    faults = []
    lines = []

    # pin order
    pins_a, pins_b = (read_pins(path) for path in arguments.pins)
    if set(pins_a) != set(pins_b):
        faults.append(f"pin order: names differ: {sorted(set(pins_a) ^ set(pins_b))[:10]}")
    units, start, step = read_tracks(arguments.def_path, "M5")
    moved = same = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        row_a, row_b = pins_a[name], pins_b[name]
        if MOVED.match(name):
            moved += 1
            shift = float(row_b["x_um"]) - float(row_a["x_um"])
            if abs(shift - SHIFT_UM) > 0.0005:
                faults.append(f"pin order: {name} moved {shift:.3f} um")
            for key in ("layer", "y_um", "edge"):
                if row_a[key] != row_b[key]:
                    faults.append(f"pin order: {name} {key} {row_a[key]} -> {row_b[key]}")
            tracks = [(round(float(row["x_um"]) * units) - start) / step for row in (row_a, row_b)]
            if any(track != int(track) for track in tracks):
                faults.append(f"pin order: {name} off the M5 tracks ({tracks})")
            elif int(tracks[0]) % 2 != int(tracks[1]) % 2:
                faults.append(f"pin order: {name} changes M5 track parity ({tracks})")
        elif row_a != row_b:
            faults.append(f"pin order: {name} differs: {row_a} -> {row_b}")
        else:
            same += 1
    if moved != MOVED_COUNT:
        faults.append(f"pin order: {moved} pt_out pins, not {MOVED_COUNT}")
    order_a = [name for name in pins_a if not MOVED.match(name)]
    order_b = [name for name in pins_b if not MOVED.match(name)]
    if order_a != order_b:
        faults.append("pin order: the unmoved pins are listed in another order")
    lines.append(f"pin order: {len(pins_a)} pins; {same} identical; {moved} pt_out moved "
                 f"{SHIFT_UM} um east on M5, on the same track parity ({SHIFT_UM * units / step:.0f} tracks)")

    # abstracts
    (header_a, lef_a, obstruction_a), (header_b, lef_b, obstruction_b) = (read_lef(path) for path in arguments.lef)
    if header_a != header_b:
        faults.append(f"abstract: macro header differs: {header_a} -> {header_b}")
    if set(lef_a) != set(lef_b):
        faults.append(f"abstract: pin names differ: {sorted(set(lef_a) ^ set(lef_b))[:10]}")
    supplies = identical = shifted = 0
    for name in sorted(set(lef_a) & set(lef_b)):
        (attributes_a, shapes_a), (attributes_b, shapes_b) = lef_a[name], lef_b[name]
        if attributes_a != attributes_b:
            faults.append(f"abstract: {name} attributes differ")
        if MOVED.match(name):
            expected = sorted((layer, round(x1 + SHIFT_UM, 3), y1, round(x2 + SHIFT_UM, 3), y2)
                              for layer, x1, y1, x2, y2 in shapes_a)
            if shapes_b != expected:
                faults.append(f"abstract: {name} shapes are not revision A's moved {SHIFT_UM} um east")
            else:
                shifted += 1
        elif shapes_a != shapes_b:
            faults.append(f"abstract: {name} shapes differ")
        else:
            identical += 1
            if ("USE", "POWER") in attributes_a or ("USE", "GROUND") in attributes_a:
                supplies += 1
    obstruction_note = "identical" if obstruction_a == obstruction_b else "different"
    if obstruction_a != obstruction_b:
        faults.append("abstract: obstructions differ")
    lines.append(f"abstract: size {header_a['SIZE']} in both; {len(lef_a)} pins; {identical} identical "
                 f"({supplies} supply); {shifted} pt_out shapes moved {SHIFT_UM} um east; obstructions {obstruction_note}")

    finish(lines, faults, arguments.out)


def finish(lines, faults, out):
    lines = lines + [f"FAULT {fault}" for fault in faults]
    lines.append(f"compare: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + lines[-1:]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
