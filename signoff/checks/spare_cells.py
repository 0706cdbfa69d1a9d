#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import pathlib
import re
import sys

ROLES = {
    "dff_0": "DFFHQNx1_ASAP7_75t_R", "dff_1": "DFFHQNx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R", "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R", "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R", "xor2": "XOR2x2_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R", "inv_1": "INVx1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R",
    "tie_0": "TIELOx1_ASAP7_75t_R", "tie_1": "TIELOx1_ASAP7_75t_R",
}
LOW_TIE_ROLES = {"dff_0", "dff_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1"}
SPARE = re.compile(r"^spare(\d{2,})_(\w+)$")
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CORE_CLOCK = "clk"


class CannotRun(Exception):
    pass


def pin_directions():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    directions = collections.defaultdict(dict)
    for tag in ("R", "L", "SL"):
        path = platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise CannotRun(f"cell library {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
    return directions


def read_plan(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CannotRun(f"plan {path}: {error}")
    wanted = ["instance", "master", "x", "y", "orient", "cluster", "role"]
    if not rows or any(any(row.get(field) in (None, "") for field in wanted) for row in rows):
        raise CannotRun(f"plan {path} has no rows or a row without {', '.join(wanted)}")
    try:
        return [(row["instance"], row["master"], int(row["x"]), int(row["y"]), row["orient"], int(row["cluster"]),
                 row["role"]) for row in rows]
    except ValueError as error:
        raise CannotRun(f"plan {path}: {error}")


# spares that a change uses, each with the connections that the change gives it
def read_used(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CannotRun(f"used list {path}: {error}")
    used = {}
    for row in rows:
        if any(not row.get(field) for field in ("spare", "cell", "function", "pins")):
            raise CannotRun(f"used list {path} has a row without spare, cell, function or pins: {row}")
        pins = {}
        for item in row["pins"].split():
            pin, equals, net = item.partition("=")
            if not equals or not pin or not net:
                raise CannotRun(f"used list {path}: {row['spare']} has {item}, not PIN=NET")
            pins[pin] = net.replace("\\", "")
        if row["spare"] in used:
            raise CannotRun(f"used list {path} names {row['spare']} twice")
        used[row["spare"]] = (row["cell"], row["function"], pins)
    return used


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
        start = text.index("\nCOMPONENTS ")
        components_block = text[start:text.index("\nEND COMPONENTS", start)]
        start = text.index("\nNETS ")
        nets_block = text[start:text.index("\nEND NETS", start)]
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise CannotRun(f"DEF {path}: {error}")

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components_block, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", match.group(3))
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[match.group(1).replace("\\", "")] = (match.group(2), status,
                                                        int(x) if x else None, int(y) if y else None, orient)
    if not components:
        raise CannotRun(f"DEF {path} has no components")

    # connections come before the first option of a net, and the routing after it holds points in brackets
    nets = {}
    name = None
    for line in nets_block.splitlines():
        if line.startswith("    - "):
            words = line.split(maxsplit=2)
            name = words[1].replace("\\", "")
            nets[name] = {"pins": [], "use": "SIGNAL"}
            head = words[2] if len(words) > 2 else ""
            open_head = True
        elif name is None:
            continue
        else:
            head = line
        if open_head:
            connections, plus, rest = head.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                nets[name]["pins"].append((instance.replace("\\", ""), pin))
            if plus:
                open_head = False
                head = plus + rest
        if not open_head:
            use = re.search(r"\+ USE (\w+)", head)
            if use:
                nets[name]["use"] = use.group(1)
    if not nets:
        raise CannotRun(f"DEF {path} has no nets")
    return components, nets


def check(plan, components, nets, directions, used):
    findings = []
    pin_net = {}
    for net, record in nets.items():
        for instance, pin in record["pins"]:
            pin_net[(instance, pin)] = net

    # the plan's own form
    clusters = collections.defaultdict(dict)
    for instance, master, x, y, orient, cluster, role in plan:
        if role not in ROLES or ROLES[role] != master or instance != f"spare{cluster:02d}_{role}":
            findings.append(f"plan row {instance} {master} cluster {cluster} role {role} is not of the spare form")
        clusters[cluster][role] = instance
    for cluster, roles in sorted(clusters.items()):
        absent = sorted(set(ROLES) - set(roles))
        if absent:
            findings.append(f"cluster {cluster} incomplete in the plan: no {' '.join(absent)}")

    # placement against the plan
    planned = set()
    for instance, master, x, y, orient, cluster, role in plan:
        planned.add(instance)
        if instance not in components:
            findings.append(f"{instance} missing from the DEF, cluster {cluster} incomplete")
            continue
        placed_master, status, placed_x, placed_y, placed_orient = components[instance]
        if placed_master != master:
            findings.append(f"{instance} is {placed_master}, planned {master}")
        if status != "FIXED":
            findings.append(f"{instance} is {status}, not FIXED")
        if (placed_x, placed_y) != (x, y):
            findings.append(f"{instance} at ({placed_x}, {placed_y}), planned ({x}, {y})")
        if placed_orient != orient:
            findings.append(f"{instance} oriented {placed_orient}, planned {orient}")
    for instance in sorted(components):
        if SPARE.match(instance) and instance not in planned:
            findings.append(f"{instance} is named as a spare but is not in the plan")

    # the used list against the plan and the DEF
    masters = {instance: master for instance, master, *_ in plan}
    listed = {}
    for instance, (cell, function, pins) in sorted(used.items()):
        if instance not in masters:
            findings.append(f"used list names {instance}, which is not a spare of the plan")
            continue
        if cell != masters[instance]:
            findings.append(f"used list gives {instance} as {cell}, planned {masters[instance]}")
        for pin, net in sorted(pins.items()):
            listed[(instance, pin)] = net
            if pin not in directions.get(masters[instance], {}):
                findings.append(f"used list gives {instance} a pin {pin} that {masters[instance]} does not have")
            elif pin_net.get((instance, pin)) != net:
                findings.append(f"{instance} {pin} on {pin_net.get((instance, pin)) or 'no net'}, "
                                f"the used list has {net}")

    # ties, inputs and outputs
    # A tie net is the net on its tie cell's output, whatever its name.
    for cluster, roles in sorted(clusters.items()):
        tie_nets = {}
        for tie in ("tie_0", "tie_1"):
            instance = roles.get(tie)
            if instance in components:
                tie_nets[tie] = pin_net.get((instance, "L"))
                if tie_nets[tie] is None:
                    findings.append(f"{instance} L drives no net")
        expected = {net: {(roles[tie], "L")} | {key for key, value in listed.items() if value == net}
                    for tie, net in tie_nets.items() if net}
        for role, instance in sorted(roles.items()):
            if instance not in components or role.startswith("tie"):
                continue
            master = components[instance][0]
            if master not in directions:
                findings.append(f"{instance} has master {master}, which is not in the cell library")
                continue
            tie = "tie_0" if role in LOW_TIE_ROLES else "tie_1"
            tie_net = tie_nets.get(tie)
            for pin, direction in sorted(directions[master].items()):
                net = pin_net.get((instance, pin))
                if role.startswith("dff") and pin == "CLK" or (instance, pin) in listed:
                    continue
                if direction == "INPUT":
                    if tie_net:
                        expected[tie_net].add((instance, pin))
                    if net is None or net != tie_net:
                        findings.append(f"{instance} {pin} on {net or 'no net'}, not on the net of {roles.get(tie)}")
                elif net is not None:
                    others = [f"{other} {other_pin}" for other, other_pin in nets[net]["pins"]
                              if (other, other_pin) != (instance, pin)]
                    if others:
                        findings.append(f"{instance} {pin} output on {net} drives {' '.join(others[:4])}")
        # a tie cell that the change uses may hold other pins low
        for tie, net in tie_nets.items():
            if not net or roles[tie] in used:
                continue
            extra = [f"{instance} {pin}" for instance, pin in nets[net]["pins"] if (instance, pin) not in expected[net]]
            if extra:
                findings.append(f"tie net {net} of {roles[tie]} also carries {' '.join(extra[:4])}")

        # clock pins of the flops, each on a USE CLOCK net that leads back to the clk port
        for role in ("dff_0", "dff_1"):
            instance = roles.get(role)
            if instance not in components:
                continue
            net = pin_net.get((instance, "CLK"))
            source = clock_source(net, nets, pin_net, components, directions)
            if net is None or nets[net]["use"] != "CLOCK" or source != CORE_CLOCK:
                findings.append(f"{instance} CLK on {net or 'no net'} "
                                f"(USE {nets[net]['use'] if net else '-'}, traced to {source or 'no port'}), "
                                f"not a clock net of {CORE_CLOCK}")
    return findings, clusters


# back from a net through buffers, inverters and clock gates to a port
def clock_source(net, nets, pin_net, components, directions):
    for _ in range(64):
        if net is None:
            return None
        pins = nets[net]["pins"]
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [(instance, pin) for instance, pin in pins if instance in components
                   and directions.get(components[instance][0], {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        instance = drivers[0][0]
        master = components[instance][0]
        if not TREE_CELL.match(master):
            return None
        net = pin_net.get((instance, "CLK" if master.startswith("ICG") else "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", help="spares that a change uses, with their cells and connections")
    arguments = parser.parse_args()
    try:
        plan = read_plan(arguments.plan)
        used = read_used(arguments.used) if arguments.used else {}
        directions = pin_directions()
        components, nets = read_def(arguments.def_file)
    except CannotRun as error:
        print(f"spare_cells: FAIL cannot run: {error}")
        return 1

    findings, clusters = check(plan, components, nets, directions, used)
    for finding in findings:
        print(f"spare_cells: {finding}")
    counts = f"{len(clusters)} clusters, {len(plan)} cells"
    if arguments.used:
        counts += f", {len(used)} used as {arguments.used} lists them"
    if findings:
        print(f"spare_cells: FAIL {len(findings)} findings, {counts} ({arguments.def_file})")
        return 1
    print(f"spare_cells: PASS {counts} ({arguments.def_file})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
