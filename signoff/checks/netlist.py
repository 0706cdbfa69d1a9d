import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def body(path, top="xbs_slice"):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    match = re.search(rf"^module {top}\b.*?;$(.*?)^endmodule\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no complete module {top} in {path}")
    return match.group(1)


def masters(path):
    count = collections.Counter()
    for line in body(path).splitlines():
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            count[found.group(1)] += 1
    if not count:
        raise Unreadable(f"no instances in {path}")
    return count


# standard cells that carry logic, grouped by threshold voltage, with fill, decap and taps left out
def logic_cells(count):
    groups = collections.Counter()
    macros = 0
    for master, number in count.items():
        threshold = THRESHOLD.search(master)
        if not threshold:
            macros += number
        elif not PHYSICAL.match(master):
            groups[threshold.group(1)] += number
    return groups, macros


# a check on the logic cells of the netlist named on the command line, against one figure given as option
def cell_check(check, option, kind):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument(option, type=kind, required=True)
    arguments = parser.parse_args()
    try:
        groups, macros = logic_cells(masters(arguments.netlist))
    except Unreadable as error:
        print(f"{check}: FAIL cannot run: {error}")
        sys.exit(1)
    return arguments, groups, macros


# instance name to master and pin nets, and net name to the instance pins on it
def connections(path):
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, pins in STATEMENT.findall(body(path)):
        if master in KEYWORDS:
            continue
        nets = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name.lstrip("\\").strip()] = (master, nets)
        for pin, net in nets.items():
            loads[net].append((name.lstrip("\\").strip(), pin))
    if not instances:
        raise Unreadable(f"no instances in {path}")
    return instances, loads
