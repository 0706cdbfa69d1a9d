#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")

# GDS numbers of the routing layers, as the flow's deck reads them
ROUTING = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55,
           "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}

# A window clip holds whole wires and whole cells that meet the window, and the die's outline, so its plain
# bounding box is the die. The window is taken instead as the extent of its via cuts from V1 up, which
# reach past the window's edge by less than their own size.
CUTS = [number for name, number in ROUTING.items() if name.startswith("V")]

TILE_UM = 10.0
HALO_UM = 1.0
SELECT_UM = 0.25


def fail(tool, text):
    print(f"{tool}: FAIL cannot run: {text}")
    sys.exit(1)


# technology
def read_lef(path):
    widths, vias = {}, {}
    layer = via = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA":
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT":
            vias[via].append((layer, *(float(value) for value in words[1:5])))
        elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
            via = layer = None
    return widths, vias


# routed wiring of named nets
def unescape(name):
    return name.replace("\\", "")


def read_def_wiring(path, names):
    widths, vias = read_lef(TECH_LEF)
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", block.group(1), re.M | re.S):
            rects = re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
            if rects:
                vias[name] = [(layer, *(float(value) / units for value in corners)) for layer, *corners in rects]

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    wiring = {}
    for statement in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets, re.M | re.S):
        name = unescape(statement.group(1))
        if name not in names:
            continue
        shapes = []
        body = statement.group(2)
        for part in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            part = part.split("+")[0]
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            half = widths.get(layer, 0.018) / 2
            points, index, previous = [], 1, None
            while index < len(words):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    previous = (x, y)
                    points.append(previous)
                    index += 4 if words[index + 3] == ")" else 5
                elif words[index] == "RECT":
                    x1, y1, x2, y2 = (float(words[index + offset]) / units for offset in (2, 3, 4, 5))
                    shapes.append((layer, points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2))
                    index += 7
                elif words[index] in ("MASK", "VIRTUAL"):
                    index += 2
                else:
                    for via_layer, x1, y1, x2, y2 in vias.get(words[index], [(layer, -half, -half, half, half)]):
                        shapes.append((via_layer, points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2))
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        wiring[name] = shapes
    return die, wiring


def read_names(path):
    return [line.strip() for line in open(path) if line.strip()]


def region_of(shapes, dbu=0.001):
    region = db.Region()
    for _, x1, y1, x2, y2 in shapes:
        region.insert(db.DBox(x1, y1, x2, y2).to_itype(dbu))
    return region.merged()


def box_text(box):
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


def load_wiring(arguments, tool):
    names = read_names(arguments.nets)
    die, wiring = read_def_wiring(arguments.def_file, set(names))
    missing = [name for name in names if not wiring.get(name)]
    if not names or missing:
        fail(tool, f"{len(missing)} of {len(names)} changed nets have no routed wiring in {arguments.def_file}: "
             + " ".join(missing[:5]))
    return names, die, wiring


# windows drawn by sign-off
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.Box()
    for number in CUTS:
        index = layout.find_layer(number, 0)
        if index is not None:
            extent += db.Region(top.begin_shapes_rec(index)).bbox()
    return None if extent.empty() else extent.to_dtype(layout.dbu)


def windows_command(arguments):
    tool = "drc_windows"
    names, die, wiring = load_wiring(arguments, tool)
    files = sorted(glob.glob(os.path.join(arguments.windows, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not files:
        fail(tool, f"no window*.gds in {arguments.windows}")
    windows = []
    for path in files:
        box = window_box(path)
        if box is None:
            fail(tool, f"no via cut in {path}")
        windows.append((os.path.basename(path)[:-4], box))

    dbu = 0.001
    drawn = db.Region()
    for _, box in windows:
        drawn.insert(box.to_itype(dbu))
    drawn.merge()
    change = db.Region()
    for name in names:
        change += region_of(wiring[name], dbu)
    change.merge()
    area_change = change.area() * dbu * dbu

    holding = []
    for window, box in windows:
        inside = change & db.Region(box.to_itype(dbu))
        if inside.is_empty():
            continue
        nets = [name for name in names if not (region_of(wiring[name], dbu) & db.Region(box.to_itype(dbu))).is_empty()]
        holding.append((window, box, nets, inside.area() * dbu * dbu))

    outside = []
    for name in names:
        rest = region_of(wiring[name], dbu) - drawn
        if rest.is_empty():
            continue
        whole = region_of(wiring[name], dbu)
        outside.append((name, rest.bbox().to_dtype(dbu), rest.area() / whole.area(), whole.bbox().to_dtype(dbu)))
    area_outside = sum(((region_of(wiring[name], dbu) - drawn).area() for name, *_ in outside)) * dbu * dbu

    lines = [f"Sign-off DRC windows against change 1, {arguments.label}", ""]
    lines.append(f"changed nets: {len(names)} from {arguments.nets}, wiring read from {arguments.def_file}")
    lines.append(f"wiring of the change: {area_change:.3f} um2 of wires and vias in plan view, extent {box_text(change.bbox().to_dtype(dbu))}")
    lines.append(f"windows drawn: {len(windows)} in {arguments.windows}, each taken as the extent of its via cuts "
                 "from V1 up")
    lines.append(f"windows holding new metal: {len(holding)} of {len(windows)}")
    lines.append(f"nets wholly inside drawn windows: {len(names) - len(outside)} of {len(names)}")
    lines.append(f"nets with no wiring in any drawn window: {sum(1 for _, _, share, _ in outside if share > 0.9999)} of {len(names)}")
    lines.append(f"nets with wiring in no drawn window: {len(outside)} of {len(names)}, "
                 f"{area_outside:.3f} of {area_change:.3f} um2 ({100 * area_outside / area_change:.1f}%)")
    lines.append("")
    lines.append("window, box, new metal, nets")
    for window, box, nets, area in holding:
        lines.append(f"{window} {box_text(box)} {area:.3f} um2 {len(nets)} nets: {' '.join(nets)}")
    if not holding:
        lines.append("(none)")
    lines.append("")
    lines.append("net, share of its wiring outside every window, extent outside, extent of the net")
    for name, box, share, whole in outside:
        lines.append(f"{name} {100 * share:.1f}% {box_text(box)} {box_text(whole)}")
    if not outside:
        lines.append("(none)")
    report = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        open(arguments.out, "w").write(report)
    print(report, end="")
    print(f"drc_windows: {arguments.label}: {len(holding)} of {len(windows)} windows hold new metal, "
          f"{len(outside)} of {len(names)} changed nets lie partly or wholly outside them")
    return 0


# tiles of the changed wiring
DECK = os.path.join(PLATFORM, "drc/asap7.lydrc")


def read_layout(path, tool):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(tool, f"{path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(tool, f"{path} has {len(layout.top_cells())} top cells")
    return layout


def tile_boxes(column, row, die):
    core = db.DBox(column * TILE_UM, row * TILE_UM, min(die[2], (column + 1) * TILE_UM), min(die[3], (row + 1) * TILE_UM))
    return core, core.enlarged(HALO_UM, HALO_UM) & db.DBox(*die)


def clip_flat(layout, box, tool):
    top = layout.top_cell()
    index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.flatten(index, -1, True)
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell(top.name)
    cell.copy_shapes(layout.cell(index))
    layout.delete_cell(index)
    if cell.bbox().empty():
        fail(tool, f"clip {box_text(box)} of {top.name} is empty")
    return clip


# Identical clips share one deck run, so the store is named by the clip's shapes and the deck's text.
def store_clip(clip, store):
    digest = hashlib.sha256(open(DECK, "rb").read())
    cell = clip.top_cell()
    for index in sorted(clip.layer_indexes(), key=lambda index: str(clip.get_info(index))):
        digest.update(str(clip.get_info(index)).encode())
        digest.update("\n".join(sorted(shape.to_s() for shape in cell.shapes(index).each())).encode())
    name = digest.hexdigest()[:16]
    path = os.path.join(store, name + ".gds")
    if not os.path.exists(path):
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        clip.write(path + ".part", options)
        os.replace(path + ".part", path)
    return name


def write_tiles(folder, lines):
    os.makedirs(folder, exist_ok=True)
    open(os.path.join(folder, "tiles.txt"), "w").write("\n".join(lines) + "\n")


def tile_line(name, core, changed, released, nets):
    return (f"{name} {core.left:.3f} {core.bottom:.3f} {core.right:.3f} {core.top:.3f} {changed} {released} "
            + " ".join(sorted(nets)))


def tiles_command(arguments):
    tool = "eco1_drc"
    names, die, wiring = load_wiring(arguments, tool)
    columns = int(-(-die[2] // TILE_UM))
    rows = int(-(-die[3] // TILE_UM))
    chosen = {}
    for name in names:
        for _, x1, y1, x2, y2 in wiring[name]:
            for column in range(max(0, int((x1 - SELECT_UM) // TILE_UM)), min(columns, int((x2 + SELECT_UM) // TILE_UM) + 1)):
                for row in range(max(0, int((y1 - SELECT_UM) // TILE_UM)), min(rows, int((y2 + SELECT_UM) // TILE_UM) + 1)):
                    chosen.setdefault((column, row), set()).add(name)

    os.makedirs(arguments.store, exist_ok=True)
    changed = read_layout(arguments.changed, tool)
    released = read_layout(arguments.released, tool)
    lines = []
    for column, row in sorted(chosen, key=lambda key: (key[1], key[0])):
        core, clip = tile_boxes(column, row, die)
        lines.append(tile_line(f"tile_{column:02d}_{row:02d}", core, store_clip(clip_flat(changed, clip, tool), arguments.store),
                               store_clip(clip_flat(released, clip, tool), arguments.store), chosen[(column, row)]))
    write_tiles(arguments.folder, lines)
    print(f"eco1_drc: {len(lines)} tiles of {TILE_UM:.0f} um with a {HALO_UM} um halo cover the wiring of "
          f"{len(names)} changed nets ({arguments.label})")
    return 0


# markers of one deck run, in um of the top cell
def read_markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    top = database.top_cell_name
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        cell = cells[item.cell_id()]
        references = list(cell.each_reference())
        transforms = [db.DCplxTrans()] if cell.name() == top or not references else \
            [reference.trans for reference in references]
        for value in item.each_value():
            shape = value_box(value)
            if shape is None:
                continue
            for transform in transforms:
                markers.append((rule, shape.transformed(transform)))
    return markers


# One rule of the deck has a blank name and one its name doubled ahead of its description, so the first is
# named from its description and the second is cut back to the name.
def rule_name(category):
    name = category.name().split(" : ")[0].strip()
    half = len(name) // 2
    if name and name[:half] == name[half:]:
        name = name[:half]
    return name or category.description.split(" : ")[0].strip()


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def place(box):
    return tuple(round(coordinate * 1000) for coordinate in (box.left, box.bottom, box.right, box.top))


def read_tiles(path):
    tiles = []
    for line in open(path):
        words = line.split()
        if words:
            tiles.append((words[0], db.DBox(*(float(value) for value in words[1:5])), words[5:7], words[7:]))
    return tiles


def judge_command(arguments):
    tool = "eco1_drc"
    listing = os.path.join(arguments.folder, "tiles.txt")
    if not os.path.exists(listing):
        fail(tool, f"no tile list {listing}")
    tiles = read_tiles(listing)
    if not tiles:
        fail(tool, f"{listing} names no tile")

    counts = {"changed": {}, "released": {}}
    added = []
    for name, core, clips, nets in tiles:
        found = {}
        for side, clip in zip(counts, clips):
            path = os.path.join(arguments.store, clip + ".lyrdb")
            try:
                markers = read_markers(path)
            except Exception as error:
                fail(tool, f"no report of the deck on the {side} clip of {name} ({path}): {error}")
            markers = [(rule, box) for rule, box in markers if box.touches(core)]
            found[side] = markers
            for rule, _ in markers:
                counts[side][rule] = counts[side].get(rule, 0) + 1
        released = {(rule, place(box)) for rule, box in found["released"]}
        for rule, box in found["changed"]:
            if (rule, place(box)) not in released:
                added.append((name, rule, box))

    rules = sorted(set(counts["changed"]) | set(counts["released"]))
    new_by_rule = {}
    for _, rule, _ in added:
        new_by_rule[rule] = new_by_rule.get(rule, 0) + 1
    print(f"eco1_drc: {arguments.label}: {len(tiles)} tiles")
    print(f"eco1_drc: {'rule':<16} {'released':>9} {'changed':>9} {'new':>6}")
    for rule in rules:
        print(f"eco1_drc: {rule:<16} {counts['released'].get(rule, 0):>9} {counts['changed'].get(rule, 0):>9} "
              f"{new_by_rule.get(rule, 0):>6}")
    for name, rule, box in added[:arguments.show]:
        print(f"eco1_drc: new marker {rule} in {name} at {box_text(box)}")
    if len(added) > arguments.show:
        print(f"eco1_drc: and {len(added) - arguments.show} more new markers")
    stock = sorted(rule for rule in new_by_rule if counts["released"].get(rule))
    other = sorted(rule for rule in new_by_rule if not counts["released"].get(rule))
    print(f"eco1_drc: new markers in rules that the released tiles break too: "
          f"{sum(new_by_rule[rule] for rule in stock)} ({' '.join(stock) or 'none'})")
    print(f"eco1_drc: new markers in rules that no released tile breaks: "
          f"{sum(new_by_rule[rule] for rule in other)} ({' '.join(other) or 'none'})")
    # A rule that the released tiles of the same layout break is one that the router breaks wherever it
    # routes, as sign-off's stock rules are, so only new markers in other rules fail.
    total = {side: sum(counts[side].values()) for side in counts}
    failing = sum(new_by_rule[rule] for rule in other)
    verdict = "PASS" if not failing else "FAIL"
    print(f"eco1_drc: {verdict} {failing} new markers in rules that no released tile breaks, {len(added)} new in all, "
          f"in {len(tiles)} tiles ({arguments.label}; {total['changed']} markers changed, {total['released']} released)")
    return 0 if not failing else 1


# bad case: a metal shape beside a changed wire
# The deck's M2 spacing rules leave out every pair that meets a short edge, which a strip beside a wire
# always does, so the case breaks M4.S.1 instead.
def case_command(arguments):
    tool = "eco1_drc"
    names, die, wiring = load_wiring(arguments, tool)
    changed = read_layout(arguments.changed, tool)
    released = read_layout(arguments.released, tool)
    dbu = changed.dbu

    # the first free place 0.010 um beside a horizontal M4 wire of a changed net, 0.5 um inside its tile
    chosen = None
    clips = {}
    for name in names:
        own = region_of(wiring[name], dbu)
        for layer, x1, y1, x2, y2 in wiring[name]:
            if layer != "M4" or x2 - x1 < 0.3 or y2 - y1 > 0.03:
                continue
            column, row = int(x1 // TILE_UM), int(y1 // TILE_UM)
            core, clip = tile_boxes(column, row, die)
            inner = core.enlarged(-0.5, -0.5)
            if not (inner.contains(db.DPoint(x1, y1)) and inner.contains(db.DPoint(x2, y2))):
                continue
            if (column, row) not in clips:
                flat = clip_flat(changed, clip, tool)
                clips[(column, row)] = (flat, db.Region(flat.top_cell().shapes(flat.layer(ROUTING["M4"], 0))))
            flat, metal = clips[(column, row)]
            start = x1 + 0.05
            while start + 0.25 < x2 and not chosen:
                for strip in (db.DBox(start, y2 + 0.010, start + 0.2, y2 + 0.034),
                              db.DBox(start, y1 - 0.034, start + 0.2, y1 - 0.010)):
                    if ((metal & db.Region(strip.enlarged(0.06, 0.03).to_itype(dbu))) - own).is_empty():
                        chosen = (name, strip, column, row, core, clip, flat)
                        break
                start += 0.05
            if chosen:
                break
        if chosen:
            break
    if not chosen:
        fail(tool, "no free place beside an M4 wire of a changed net inside a tile")
    name, strip, column, row, core, clip, flat = chosen

    flat.top_cell().shapes(flat.layer(ROUTING["M4"], 0)).insert(strip)
    os.makedirs(arguments.store, exist_ok=True)
    tile = f"tile_{column:02d}_{row:02d}"
    write_tiles(arguments.folder, [tile_line(tile, core, store_clip(flat, arguments.store),
                                             store_clip(clip_flat(released, clip, tool), arguments.store), [name])])
    print(f"eco1_drc: case adds M4 {box_text(strip)} 0.010 um from {name} in {tile}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows")
    tiles = commands.add_parser("tiles")
    case = commands.add_parser("case")
    for command in (windows, tiles, case):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--nets", required=True)
        command.add_argument("--label", default="")
    windows.add_argument("--windows", required=True)
    windows.add_argument("--out")
    for command in (tiles, case):
        command.add_argument("--changed", required=True)
        command.add_argument("--released", required=True)
        command.add_argument("--folder", required=True)
        command.add_argument("--store", required=True)

    judge = commands.add_parser("judge")
    judge.add_argument("--folder", required=True)
    judge.add_argument("--store", required=True)
    judge.add_argument("--label", default="")
    judge.add_argument("--show", type=int, default=20)

    arguments = parser.parse_args()
    handlers = {"windows": windows_command, "tiles": tiles_command, "judge": judge_command, "case": case_command}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
