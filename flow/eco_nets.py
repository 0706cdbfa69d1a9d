#!/usr/bin/env python3
"""Find nets of a routed netlist that carry a given function of its registers.

Every register output, memory output and input port is a free variable. All nets are evaluated on random
words of those variables, and a net whose word equals a target's (or its complement) is a candidate. A
candidate is then proved by evaluating it and the target on every value of their joint support, where
that support is small enough; otherwise it is reported as unproved.
"""
import argparse
import gzip
import json
import os
import random
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBRARIES = [
    "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
WORDS = 6144
PROOF_SUPPORT = 20


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_functions():
    functions = {}
    for path in LIBRARIES:
        with gzip.open(os.path.join(PLATFORM, path), "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = base_name(re.match(r'\s*"?(\w+)"?', chunk).group(1))
            pins = {}
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', chunk, re.S):
                found = re.search(r'function\s*:\s*"([^"]+)"', body)
                if found:
                    pins[pin] = found.group(1)
            if pins:
                functions[name] = pins
    return functions


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.replace("~", "M ^ ")
    return eval("lambda v, M: " + text)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances.append((name.strip().lstrip("\\"), master, connections))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M)
    return instances, assigns


def clean(net):
    return net.lstrip("\\").strip()


class Network:
    def __init__(self, netlist):
        functions = read_functions()
        instances, assigns = read_netlist(netlist)
        self.gates = []
        self.free = []
        self.constant = {}
        self.driver = {}
        self.registers = {}
        outputs_of = {}
        for name, master, pins in instances:
            cell = base_name(master)
            if cell.startswith(("SDFH", "DFFH")):
                if "QN" not in pins:
                    continue
                self.free.append(clean(pins["QN"]))
                self.driver[clean(pins["QN"])] = (name, master)
                register = name.split("$")[0]
                self.registers.setdefault(register, []).append(clean(pins["QN"]))
            elif cell.startswith("TIELO"):
                self.constant[clean(pins["L"])] = 0
            elif cell.startswith("TIEHI"):
                self.constant[clean(pins["H"])] = 1
            elif cell in functions:
                for pin, expression in functions[cell].items():
                    if pin in pins:
                        net = clean(pins[pin])
                        self.driver[net] = (name, master)
                        inputs = {p: clean(n) for p, n in pins.items() if p not in functions[cell]}
                        outputs_of.setdefault(net, []).append((compile_function(expression), inputs, name))
            else:
                # memories and clock gates drive free nets
                for pin, net in pins.items():
                    if pin in ("QA", "QB", "Q", "GCLK", "RD") or pin.startswith(("QA", "Q", "rd_out")):
                        self.free.append(clean(net))
                        self.driver[clean(net)] = (name, master)
        self.aliases = {clean(a): clean(b) for a, b in assigns}
        self.outputs_of = outputs_of
        ports = re.search(r"module\s+\w+\s*\((.*?)\);", open(netlist).read(), re.S)
        self.inputs = set()
        for line in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", open(netlist).read(), re.M):
            high, low, name = line
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add(f"{name}[{bit}]")
            else:
                self.inputs.add(name)
        self.free.extend(sorted(self.inputs))
        self.order = self.topological()

    def topological(self):
        known = set(self.free) | set(self.constant)
        order = []
        pending = dict(self.outputs_of)
        waiting = {}
        for net, entries in pending.items():
            needs = {n for _, inputs, _ in entries for n in inputs.values()}
            waiting[net] = needs
        users = {}
        for net, needs in waiting.items():
            for need in needs:
                users.setdefault(need, []).append(net)
        count = {net: sum(1 for need in needs if need not in known) for net, needs in waiting.items()}
        ready = [net for net, left in count.items() if left == 0]
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users.get(net, []):
                count[user] -= 1
                if count[user] == 0:
                    ready.append(user)
        return order

    def evaluate(self, values, mask):
        values = dict(values)
        for net, value in self.constant.items():
            values[net] = mask if value else 0
        for net in self.order:
            function, inputs, _ = self.outputs_of[net][0]
            values[net] = function({pin: values.get(n, 0) for pin, n in inputs.items()}, mask) & mask
        return values

    def support(self, net, limit=10000):
        seen = set()
        stack = [net]
        leaves = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs_of:
                stack.extend(self.outputs_of[current][0][1].values())
            elif current not in self.constant:
                leaves.add(current)
            if len(leaves) > limit:
                break
        return leaves

    def cone_value(self, net, values, mask, memo):
        if net in memo:
            return memo[net]
        if net in values:
            return values[net]
        if net in self.constant:
            return mask if self.constant[net] else 0
        function, inputs, _ = self.outputs_of[net][0]
        result = function({pin: self.cone_value(n, values, mask, memo) for pin, n in inputs.items()}, mask) & mask
        memo[net] = result
        return result


# targets are Python expressions over q('register name') (a register bit's value) and port('name')
def register_finder(network):
    def register_net(name):
        nets = network.registers.get(name)
        if not nets or len(nets) != 1:
            raise KeyError(f"register {name} not found once in the netlist")
        return nets[0]
    return register_net


def find(network, targets, seed=1):
    """Candidates of each target, by their words alone; prove_net settles each one."""
    generator = random.Random(seed)
    mask = (1 << WORDS) - 1
    third = WORDS // 3
    values = {}
    # one third each of even, sparse and dense draws, so that rare decodes still show
    for net in network.free:
        even = generator.getrandbits(third)
        sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
        dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
        values[net] = even | (sparse << third) | (dense << (2 * third))
    values = network.evaluate(values, mask)
    register_net = register_finder(network)

    by_word = {}
    for net in list(network.order) + list(network.free):
        by_word.setdefault(values[net], []).append(net)

    results = {}
    for target, expression in targets.items():
        word = eval(expression, {"q": lambda name: mask ^ values[register_net(name)],
                                 "port": lambda name: values[name], "M": mask})
        found = []
        ones = bin(word).count("1")
        if min(ones, WORDS - ones) >= 16:
            for polarity, key in (("true", word), ("inverted", mask ^ word)):
                for net in by_word.get(key, []):
                    driver = network.driver.get(net, ("", ""))
                    found.append({"net": net, "polarity": polarity, "driver": driver[0], "cell": driver[1]})
        results[target] = found
    return results


def prove_net(network, net, expression, polarity):
    """proved, differs, or unproved where the joint support is too wide to enumerate"""
    register_net = register_finder(network)
    used = set()

    def note(name):
        used.add(register_net(name))
        return 0

    eval(expression, {"q": note, "port": lambda name: used.add(name) or 0, "M": 0})
    joint = used | network.support(net, PROOF_SUPPORT + 1)
    if len(joint) > PROOF_SUPPORT:
        return "unproved"
    return "proved" if prove(network, net, expression, joint, polarity, register_net) else "differs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", required=True, help="JSON file: name -> expression")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    network = Network(arguments.netlist)
    results = find(network, json.load(open(arguments.targets)), arguments.seed)
    targets = json.load(open(arguments.targets))
    for target, found in results.items():
        for candidate in found:
            candidate["proof"] = prove_net(network, candidate["net"], targets[target], candidate["polarity"])
        best = [c for c in found if c["proof"] == "proved"]
        print(f"{target}: {len(found)} candidates, {len(best)} proved"
              + (f", e.g. {best[0]['net']} ({best[0]['polarity']}, {best[0]['cell']})" if best else ""))
    json.dump(results, open(arguments.output, "w"), indent=1)


def prove(network, net, expression, joint, polarity, register_net):
    joint = sorted(joint)
    size = 1 << len(joint)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(joint):
        word = 0
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = block * 2
        repeat = 0
        while repeat < size:
            word |= pattern << repeat
            repeat += period
        values[leaf] = word & mask
    memo = {}
    net_word = network.cone_value(net, values, mask, memo)

    def q(name):
        return mask ^ values[register_net(name)]

    def port(name):
        return values[name]

    word = eval(expression, {"q": q, "port": port, "M": mask})
    if polarity == "inverted":
        word = mask ^ word
    return word == net_word


if __name__ == "__main__":
    sys.exit(main())
