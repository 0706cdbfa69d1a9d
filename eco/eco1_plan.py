#!/usr/bin/env python3
"""Connection plan of change 1 on the spare cells of a routed revision.

The gates below are the change, each on a named spare and with the function that it takes. Every
existing net that they read is found by its function of the registers (flow/eco_nets.py) and must be
proved equal on its whole support, or the plan stops. The spare flip-flops join the scan chain of the
nearest chain flip-flop on their own clock leaf.
"""
import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_nets  # noqa: E402

SCHEDULE = "u_schedule_queue."
SLAVE = "u_axi_lite_slave."
CONTROL = "u_control_registers."


def q(name):
    return f"q('{name}')"


def functions():
    address = {bit: q(f"{SLAVE}link_address[{bit}]") for bit in range(2, 12)}
    upper_zero = "(" + " & ".join(f"(M ^ {address[bit]})" for bit in range(5, 12)) + ")"
    access = f"({q(SLAVE + 'link_strobe')} & ({q(SLAVE + 'link_phase')} ^ {q(CONTROL + 'phase_seen')}))"
    entry_end = f"({q(CONTROL + 'enable')} & (M ^ {q(SCHEDULE + 'word_valid')}) & {q(SCHEDULE + 'run_live')})"
    length_three = (f"((M ^ {q(SCHEDULE + 'run_length[2]')}) & {q(SCHEDULE + 'run_length[1]')}"
                    f" & {q(SCHEDULE + 'run_length[0]')})")
    complete = f"({length_three} & {q(SCHEDULE + 'first_start_ok')})"
    in_order = f"({q(SCHEDULE + 'arrival_in_window')} & (M ^ {q(SCHEDULE + 'arrival_queue_full')}))"
    good = f"({entry_end} & {complete})"
    dropped = (f"({good} & {q(SCHEDULE + 'aligned')} & (M ^ {in_order})"
               f" & (M ^ ({q(SCHEDULE + 'drop_run[1]')} & {q(SCHEDULE + 'drop_run[0]')})))")
    malformed = f"({entry_end} & (M ^ {complete}))"
    return {
        "access": access,
        "write_access": f"({access} & {q(SLAVE + 'link_write')})",
        "upper_zero": upper_zero,
        "word_id": f"({upper_zero} & (M ^ {address[4]}) & (M ^ {address[3]}) & (M ^ {address[2]}))",
        "low_bits_zero": f"((M ^ {address[3]}) & (M ^ {address[2]}))",
        "address_4": address[4],
        "strobe_0": q(SLAVE + "link_wstrb[0]"),
        "wdata_1": q(SLAVE + "link_wdata[1]"),
        "wdata_2": q(SLAVE + "link_wdata[2]"),
        "wdata_3": q(SLAVE + "link_wdata[3]"),
        "entry_end": entry_end,
        "entry_complete": complete,
        "counted": f"({malformed} | {dropped})",
        "boundary": f"({q(SCHEDULE + 'boundary_pending')} & {q(CONTROL + 'enable')})",
        "plan_drops_0": q(SCHEDULE + "plan_drops[0]"),
        "plan_drops_1": q(SCHEDULE + "plan_drops[1]"),
        "plan_drops_2": q(SCHEDULE + "plan_drops[2]"),
        "plan_drops_3": q(SCHEDULE + "plan_drops[3]"),
        "reset_n": q("core_reset_delay[3]"),
    }


# Existing nets are written function:polarity (true or inverted), new nets by the gate that drives them,
# and rdata_N the old next state of link_rdata[N]. Flags are bits 1 to 3 of SCH_STATUS.
GATES = [
    # sticky flag 1, an arriving entry dropped
    ("spare25_nand2_0", "clear_n_1", "NAND2", {"A": "write_status", "B": "wdata_1:true"}),
    ("spare25_inv_0", "clear_1", "INV", {"A": "clear_n_1"}),
    ("spare25_nor2_0", "hold_1", "NOR2", {"A": "flag_n_1", "B": "clear_1"}),
    ("spare25_nor2_1", "cause_1", "NOR2", {"A": "counted_n", "B": "entry_complete:inverted"}),
    ("spare25_oai22", "next_n_1", "OAI22", {"A1": "reset_n:true", "A2": "reset_n:true", "B1": "cause_1", "B2": "hold_1"}),
    ("spare25_inv_1", "shift_n_1", "INV", {"A": "scan_enable_1"}),
    ("spare25_aoi22", "next_1", "AOI22", {"A1": "scan_enable_1", "A2": "chain_1", "B1": "shift_n_1", "B2": "next_n_1"}),
    ("spare25_dff_0", "flag_n_1", "DFF", {"D": "next_1"}),
    # sticky flag 2, a malformed entry
    ("spare27_nand2_0", "clear_n_2", "NAND2", {"A": "write_status", "B": "wdata_2:true"}),
    ("spare27_inv_0", "clear_2", "INV", {"A": "clear_n_2"}),
    ("spare27_nor2_0", "hold_2", "NOR2", {"A": "flag_n_2", "B": "clear_2"}),
    ("spare27_nor2_1", "cause_2", "NOR2", {"A": "entry_end:inverted", "B": "entry_complete:true"}),
    ("spare27_oai22", "next_n_2", "OAI22", {"A1": "reset_n:true", "A2": "reset_n:true", "B1": "cause_2", "B2": "hold_2"}),
    ("spare27_inv_1", "shift_n_2", "INV", {"A": "scan_enable_2"}),
    ("spare27_aoi22", "next_2", "AOI22", {"A1": "scan_enable_2", "A2": "chain_2", "B1": "shift_n_2", "B2": "next_n_2"}),
    ("spare27_dff_0", "flag_n_2", "DFF", {"D": "next_2"}),
    # sticky flag 3, a stale entry dropped at a boundary
    ("spare28_nand2_0", "clear_n_3", "NAND2", {"A": "write_status", "B": "wdata_3:true"}),
    ("spare28_inv_0", "clear_3", "INV", {"A": "clear_n_3"}),
    ("spare28_nor2_0", "hold_3", "NOR2", {"A": "flag_n_3", "B": "clear_3"}),
    ("spare28_nor2_1", "cause_3", "NOR2", {"A": "boundary:inverted", "B": "no_drops"}),
    ("spare28_oai22", "next_n_3", "OAI22", {"A1": "reset_n:true", "A2": "reset_n:true", "B1": "cause_3", "B2": "hold_3"}),
    ("spare28_inv_1", "shift_n_3", "INV", {"A": "scan_enable_3"}),
    ("spare28_aoi22", "next_3", "AOI22", {"A1": "scan_enable_3", "A2": "chain_3", "B1": "shift_n_3", "B2": "next_n_3"}),
    ("spare28_dff_0", "flag_n_3", "DFF", {"D": "next_3"}),
    # causes
    ("spare16_inv_0", "counted_n", "INV", {"A": "counted:true"}),
    ("spare28_nand2_1", "drops_12", "NAND2", {"A": "plan_drops_1:inverted", "B": "plan_drops_2:inverted"}),
    ("spare27_nand2_1", "drops_03", "NAND2", {"A": "plan_drops_0:inverted", "B": "plan_drops_3:inverted"}),
    ("spare16_nor2_0", "no_drops", "NOR2", {"A": "drops_12", "B": "drops_03"}),
    # SCH_STATUS address and write
    ("spare23_nor2_1", "upper_4", "NOR2", {"A": "upper_zero:inverted", "B": "address_4:inverted"}),
    ("spare23_nand2_0", "status_word_n", "NAND2", {"A": "upper_4", "B": "low_bits_zero:true"}),
    ("spare23_inv_1", "status_word", "INV", {"A": "status_word_n"}),
    ("spare26_nand2_1", "read_status_n", "NAND2", {"A": "access:true", "B": "status_word"}),
    ("spare24_nor2_0", "strobe_write", "NOR2", {"A": "write_access:inverted", "B": "strobe_0:inverted"}),
    ("spare24_inv_0", "strobe_write_n", "INV", {"A": "strobe_write"}),
    ("spare24_nor2_1", "write_status", "NOR2", {"A": "status_word_n", "B": "strobe_write_n"}),
    # read data: ID bits 0 and 1, and the flags
    # The last two gates of each bit sit next to its register, since the old next state arrives late.
    # An OAI22 with both pairs alike serves as a NOR2.
    ("spare16_oai22", "read_id", "OAI22", {"A1": "access:inverted", "A2": "word_id:inverted",
                                            "B1": "access:inverted", "B2": "word_id:inverted"}),
    ("spare23_inv_0", "rdata_n_0", "INV", {"A": "rdata_0"}),
    ("spare23_nor2_0", "read_0", "NOR2", {"A": "rdata_n_0", "B": "read_id"}),
    ("spare24_oai22", "read_flag_1", "OAI22", {"A1": "read_status_n", "A2": "flag_n_1",
                                                "B1": "read_status_n", "B2": "flag_n_1"}),
    ("spare24_inv_1", "read_flag_n_1", "INV", {"A": "read_flag_1"}),
    ("spare26_nor2_0", "keep_1", "NOR2", {"A": "rdata_1", "B": "read_id"}),
    ("spare26_nand2_0", "read_1", "NAND2", {"A": "keep_1", "B": "read_flag_n_1"}),
    ("spare26_inv_0", "rdata_n_2", "INV", {"A": "rdata_2"}),
    ("spare26_oai22", "read_2", "OAI22", {"A1": "rdata_n_2", "A2": "rdata_n_2", "B1": "read_status_n", "B2": "flag_n_2"}),
    ("spare23_oai22", "read_flag_3", "OAI22", {"A1": "read_status_n", "A2": "flag_n_3",
                                                "B1": "read_status_n", "B2": "flag_n_3"}),
    ("spare26_nor2_1", "read_n_3", "NOR2", {"A": "rdata_3", "B": "read_flag_3"}),
    ("spare26_inv_1", "read_3", "INV", {"A": "read_n_3"}),
]
FUNCTIONS = {"NAND2": "!(A & B)", "NOR2": "!(A | B)", "INV": "!A", "OAI22": "!((A1 | A2) & (B1 | B2))",
             "AOI22": "!((A1 & A2) | (B1 & B2))", "DFF": "QN = !D at the clock edge"}
OUTPUT = {"NAND2": "Y", "NOR2": "Y", "INV": "Y", "OAI22": "Y", "AOI22": "Y", "DFF": "QN"}
# link_rdata[N] takes read_N in place of its old next state
READ_DATA = {0: "read_0", 1: "read_1", 2: "read_2", 3: "read_3"}
FLAGS = {1: "spare25_dff_0", 2: "spare27_dff_0", 3: "spare28_dff_0"}
SEQUENTIAL = re.compile(r"^SDFH")


def positions(def_path):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components):
        placed[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return placed


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def chains(instances, loads):
    """Chain of each scan flip-flop, traced from scan_in over SI pins, buffers and inverters."""
    member = {}
    lengths = {}
    for chain in range(16):
        net = f"scan_in[{chain}]"
        count = 0
        while True:
            frontier, found = [net], None
            for _ in range(16):
                ahead = []
                for current in frontier:
                    for name, pin in loads.get(current, []):
                        master, pins = instances[name]
                        if pin == "SI" and SEQUENTIAL.match(master):
                            found = found or name
                        elif pin == "A" and re.match(r"^(BUF|HB|INV)", master) and "Y" in pins:
                            ahead.append(eco_nets.clean(pins["Y"]))
                if found:
                    break
                frontier = ahead
            if not found:
                break
            member[found] = chain
            count += 1
            net = eco_nets.clean(instances[found][1]["QN"])
        lengths[chain] = count
    return member, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    network = eco_nets.Network(arguments.netlist)
    placed = positions(arguments.def_path)
    instances = {}
    loads = {}
    for name, master, pins in eco_nets.read_netlist(arguments.netlist)[0]:
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(eco_nets.clean(net), []).append((name, pin))

    # existing nets by function, proved on their support
    targets = functions()
    found = eco_nets.find(network, targets, seed=1)
    failures = []
    verdicts = {}

    # the nearest candidate that is proved
    def existing(key, polarity, near):
        candidates = [c for c in found[key] if c["polarity"] == polarity and c["driver"] in placed]
        for candidate in sorted(candidates, key=lambda c: (distance(placed[c["driver"]], near), c["net"])):
            net = candidate["net"]
            if (net, polarity) not in verdicts:
                verdicts[(net, polarity)] = eco_nets.prove_net(network, net, targets[key], polarity)
            if verdicts[(net, polarity)] == "proved":
                return net
        failures.append(f"no proved net for {key} ({polarity}) among {len(candidates)} candidates")
        return None

    # chain places for the flag flip-flops
    member, lengths = chains(instances, loads)
    taken = set()
    chain_places = {}
    for flag, flop in FLAGS.items():
        clock = eco_nets.clean(instances[flop][1]["CLK"])
        near = placed[flop]
        options = []
        for name, chain in member.items():
            master, pins = instances[name]
            if name in taken or eco_nets.clean(pins["CLK"]) != clock:
                continue
            options.append((distance(placed[name], near), name))
        if not options:
            failures.append(f"no chain flip-flop on the clock leaf of {flop}")
            continue
        gap, follower = min(options)
        taken.add(follower)
        pins = instances[follower][1]
        chain_places[flag] = {"follower": follower, "chain": member[follower], "previous": eco_nets.clean(pins["SI"]),
                              "scan_enable": eco_nets.clean(pins["SE"]), "gap": gap}

    # old next state of link_rdata[N]
    # Hold repair put a delay cell ahead of some of these registers. The change reads the net ahead of it,
    # which the new gates delay instead, and the delay cell's output is taken off.
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[eco_nets.clean(pins[pin])] = name
    released = []

    def old_next_state(bit):
        flop = [name for name in instances if name.startswith(f"{CONTROL}link_rdata[{bit}]$")][0]
        net = eco_nets.clean(instances[flop][1]["D"])
        while net in drivers and re.match(r"^hold\d+$", drivers[net]) and instances[drivers[net]][0].startswith("HB"):
            if len([load for load in loads[net] if load[0] != drivers[net]]) != 1:
                failures.append(f"delay cell {drivers[net]} ahead of link_rdata[{bit}] drives more than it")
                break
            released.append(drivers[net])
            net = eco_nets.clean(instances[drivers[net]][1]["A"])
        return net

    # nets of every gate input
    new_nets = {output for _, output, _, _ in GATES}
    rows = []
    connections = []
    used_functions = {}
    for spare, output, kind, inputs in GATES:
        if spare not in placed or spare not in instances:
            failures.append(f"spare {spare} not in the start")
            continue
        near = placed[spare]
        pins = {}
        for pin, source in inputs.items():
            if source in new_nets:
                net = f"eco1_{source}"
            elif re.match(r"^rdata_\d$", source):
                net = old_next_state(int(source[-1]))
            elif re.match(r"^(chain|scan_enable)_\d$", source):
                place = chain_places.get(int(source[-1]))
                net = place and place["previous" if source.startswith("chain") else "scan_enable"]
            else:
                key, polarity = source.split(":")
                net = existing(key, polarity, near)
                used_functions[source] = net
            if net is None:
                continue
            pins[pin] = net
            connections.append((spare, pin, net))
        out_net = f"eco1_{output}"
        pins[OUTPUT[kind]] = out_net
        connections.append((spare, OUTPUT[kind], out_net))
        rows.append({"spare": spare, "cell": instances[spare][0], "function": f"{output} = {FUNCTIONS[kind]}",
                     "pins": " ".join(f"{pin}={net}" for pin, net in pins.items())})

    # existing pins moved to new nets
    moved = []
    for bit, source in READ_DATA.items():
        flop = [name for name in instances if name.startswith(f"{CONTROL}link_rdata[{bit}]$")][0]
        moved.append((flop, "D", f"eco1_{source}"))
    for flag, place in chain_places.items():
        moved.append((place["follower"], "SI", f"eco1_flag_n_{flag}"))

    if failures:
        for failure in failures:
            print(f"eco1 plan: {failure}")
        return 1

    with open(os.path.join(arguments.out, "eco1_plan.txt"), "w") as handle:
        for cell in sorted(set(released)):
            handle.write(f"disconnect {cell} Y\n")
        for net in sorted(new_nets):
            handle.write(f"net eco1_{net}\n")
        for spare, pin, net in connections:
            handle.write(f"connect {spare} {pin} {net}\n")
        for inst, pin, net in moved:
            handle.write(f"connect {inst} {pin} {net}\n")
    with open(os.path.join(arguments.out, "spares_used.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, ["spare", "cell", "function", "pins"])
        writer.writeheader()
        writer.writerows(rows)
    new_lengths = dict(lengths)
    for place in chain_places.values():
        new_lengths[place["chain"]] += 1
    with open(os.path.join(arguments.out, "scan_chains.txt"), "w") as handle:
        for chain in range(16):
            handle.write(f"scan: chain {chain} has {new_lengths[chain]} flops\n")
    for source, net in sorted(used_functions.items()):
        print(f"eco1 plan: {source} on {net}")
    for flag, place in sorted(chain_places.items()):
        print(f"eco1 plan: flag {flag} ({FLAGS[flag]}) ahead of {place['follower']} in chain {place['chain']}, "
              f"{place['gap']:.1f} um, chain input {place['previous']}, scan enable {place['scan_enable']}")
    for cell in sorted(set(released)):
        print(f"eco1 plan: delay cell {cell} taken off its register, its input left in place")
    print(f"eco1 plan: {len(rows)} spares, {len(new_nets)} new nets, {len(moved)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
