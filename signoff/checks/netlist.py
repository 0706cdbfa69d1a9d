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


# shift-mode logic
# Values are 0, 1 or None for unknown. Only the gates that a multiplexer built from spares can hold are known,
# and every other cell output is unknown.
GATE = re.compile(r"^(INV|BUF|HB[1-4]|NAND2|NOR2|AND2|OR2|XOR2|XNOR2|AOI22|OAI22|AOI21|OAI21)x")
BUFFERING = {"INV", "BUF", "HB1", "HB2", "HB3", "HB4"}
SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
SEQUENTIAL_OUTPUTS = ("QN", "Q")
SCAN_ENABLE = "scan_en"
LOGIC_DEPTH = 4
BUFFER_DEPTH = 64


def _and(*values):
    return 0 if 0 in values else None if None in values else 1


def _or(*values):
    return 1 if 1 in values else None if None in values else 0


def _not(value):
    return None if value is None else 1 - value


def _xor(first, second):
    return None if None in (first, second) else first ^ second


FUNCTIONS = {
    "INV": lambda p: _not(p["A"]),
    "BUF": lambda p: p["A"],
    "NAND2": lambda p: _not(_and(p["A"], p["B"])),
    "NOR2": lambda p: _not(_or(p["A"], p["B"])),
    "AND2": lambda p: _and(p["A"], p["B"]),
    "OR2": lambda p: _or(p["A"], p["B"]),
    "XOR2": lambda p: _xor(p["A"], p["B"]),
    "XNOR2": lambda p: _not(_xor(p["A"], p["B"])),
    "AOI22": lambda p: _not(_or(_and(p["A1"], p["A2"]), _and(p["B1"], p["B2"]))),
    "OAI22": lambda p: _not(_and(_or(p["A1"], p["A2"]), _or(p["B1"], p["B2"]))),
    "AOI21": lambda p: _not(_or(_and(p["A1"], p["A2"]), p["B"])),
    "OAI21": lambda p: _not(_and(_or(p["A1"], p["A2"]), p["B"])),
}
for _kind in ("HB1", "HB2", "HB3", "HB4"):
    FUNCTIONS[_kind] = FUNCTIONS["BUF"]


def gate_kind(master):
    match = GATE.match(master)
    return match.group(1) if match else None


# net to the instance and pin that drive it, for gates, flops and tie cells
def drivers(instances):
    driving = {}
    for name, (master, nets) in instances.items():
        if gate_kind(master):
            pins = ("Y",)
        elif SEQUENTIAL.match(master):
            pins = SEQUENTIAL_OUTPUTS
        elif master.startswith(("TIELO", "TIEHI")):
            pins = ("L", "H")
        else:
            continue
        for pin in pins:
            if nets.get(pin):
                driving[nets[pin]] = (name, pin)
    return driving


# The gates in front of a D pin, walked back through at most LOGIC_DEPTH gates that are not buffers or
# inverters. Returns the gates and the nets where the walk stopped.
def cone(net, instances, driving):
    gates = {}
    leaves = set()
    pending = [(net, 0, 0)]
    while pending:
        current, logic, buffers = pending.pop()
        driver = driving.get(current)
        kind = gate_kind(instances[driver[0]][0]) if driver else None
        if not kind or current == SCAN_ENABLE or logic > LOGIC_DEPTH or buffers > BUFFER_DEPTH:
            leaves.add(current)
            continue
        name = driver[0]
        if name in gates:
            continue
        gates[name] = current
        buffering = kind in BUFFERING
        for pin, input_net in instances[name][1].items():
            if pin != "Y":
                pending.append((input_net, logic + (not buffering), buffers + buffering))
    return gates, leaves


def shift_value(net, instances, driving, gates, fixed, memo):
    if net in fixed:
        return fixed[net]
    if net in memo:
        return memo[net]
    memo[net] = None
    driver = driving.get(net)
    value = None
    if driver and driver[0] in gates:
        master, nets = instances[driver[0]]
        inputs = {pin: shift_value(input_net, instances, driving, gates, fixed, memo)
                  for pin, input_net in nets.items() if pin != "Y"}
        try:
            value = FUNCTIONS[gate_kind(master)](inputs)
        except KeyError:
            value = None
    elif driver and instances[driver[0]][0].startswith("TIELO"):
        value = 0
    elif driver and instances[driver[0]][0].startswith("TIEHI"):
        value = 1
    memo[net] = value
    return value


# The nets that a D pin follows in shift mode, with scan_en high and every other input unknown: each
# returned net drives the D pin alone, as itself (0) or inverted (1). With scan_en unknown the D pin must
# not follow it, so that a plain buffer or inverter path without a select is not taken for a multiplexer.
def shift_sources(d_net, instances, driving):
    gates, leaves = cone(d_net, instances, driving)
    sources = []
    for leaf in sorted(leaves - {SCAN_ENABLE}):
        shift = [shift_value(d_net, instances, driving, gates, {SCAN_ENABLE: 1, leaf: bit}, {}) for bit in (0, 1)]
        loose = [shift_value(d_net, instances, driving, gates, {leaf: bit}, {}) for bit in (0, 1)]
        if None not in shift and shift[0] != shift[1] and None in loose:
            sources.append((leaf, shift[0]))
    return sources
