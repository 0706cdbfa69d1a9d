#!/usr/bin/env python3
import json
import pathlib
import re
import sys

import netlist
import sim_files

CHAINS = 16
PASSING = re.compile(r"^(BUF|HB|INV|AND2)")
SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
SPARE_FLOP = re.compile(r"^spare(\d{2,})_dff_[01]$")
STITCHED = re.compile(r"^scan: chain (\d+) has (\d+) flops$", re.M)
CHAIN_LINE = re.compile(r"^scan chain (\d+): (PASS|FAIL) (.*)$", re.M)
SUMMARY = re.compile(r"^scan shift: (\d+) of (\d+) chains pass$", re.M)


def prepare(arguments):
    folder = pathlib.Path(arguments.folder)
    try:
        report = pathlib.Path(arguments.stitching).read_text()
    except OSError:
        raise sim_files.CannotRun(f"missing stitching report {arguments.stitching}")
    lengths = {int(chain): int(flops) for chain, flops in STITCHED.findall(report)}
    if sorted(lengths) != list(range(CHAINS)):
        raise sim_files.CannotRun(f"{arguments.stitching} names chains {sorted(lengths)}")

    try:
        instances, loads = netlist.connections(arguments.netlist)
    except netlist.Unreadable as error:
        raise sim_files.CannotRun(str(error))
    spares = {name for name in instances if spare_flop(name, instances)}
    flops = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master) and name not in spares}
    muxed = multiplexed(flops, instances)

    # Every stage drives the next from QN, and repair may leave inverters on a scan net, so a chain returns
    # the pattern inverted when its flops, inverters and inverting multiplexers add up to an odd count.
    inverting = []
    chained = set()
    for chain in range(CHAINS):
        traced, inverters, complete = trace(chain, instances, loads, muxed)
        chained.update(traced)
        if not complete or len(traced) != lengths[chain]:
            print(f"scan_shift: chain {chain} traced through {len(traced)} flops to "
                  f"{'scan_out' if complete else 'a net without a scan input'}, the stitching report has {lengths[chain]}")
        inverting.append((lengths[chain] + inverters) % 2)

    # flops that no chain reaches, those without a scan input first
    unchained = sorted(flops - chained, key=lambda name: ("SI" in instances[name][1], name))
    for name in unchained[:10]:
        master, nets = instances[name]
        if "SI" in nets:
            detail = ""
        elif name in muxed:
            detail = f", its scan multiplexer takes {muxed[name][0]}, which no chain reaches"
        else:
            detail = " and has no scan input"
        print(f"scan_shift: {name} ({master}) is in no chain{detail}")
    stitched_spares = sorted(name for name in chained if "SI" not in instances[name][1])
    for name in stitched_spares:
        print(f"scan_shift: {name} ({instances[name][0]}) chained through a multiplexer from {muxed[name][0]}"
              f"{', inverted' if muxed[name][1] else ''}")
    if unchained:
        print(f"scan_shift: {len(unchained)} flops in no chain")

    package = folder / "scan_chains_pkg.sv"
    folder.mkdir(parents=True, exist_ok=True)
    values = ", ".join(str(lengths[chain]) for chain in range(CHAINS))
    inverts = ", ".join(str(value) for value in inverting)
    package.write_text(f"package scan_chains_pkg;\n  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{values}}};\n"
                       f"  localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\nendpackage\n")
    record = {"netlist": arguments.netlist, "lengths": lengths, "flops": len(flops), "unchained": len(unchained),
              "spares": len(spares), "multiplexed": len(stitched_spares)}
    (folder / "chains.json").write_text(json.dumps(record))

    files = sim_files.kit_models(folder / "cells") + [sim_files.MACRO_MODEL, arguments.netlist, str(package),
                                                     "signoff/checks/scan_shift_tb.sv"]
    sim_files.write_list(folder / "files.f", files)
    print(f"scan_shift: {arguments.netlist}, {len(flops)} flops ({len(stitched_spares)} chained through a "
          f"multiplexer) and {len(spares)} unused spare flops, chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops")


# An unused spare flop is known by its name, its master and its D on the net of its own cluster's low tie
# cell, so that a functional flop that lost its scan swap, or a used spare, still counts as a flop to chain.
def spare_flop(name, instances):
    match = SPARE_FLOP.match(name)
    master, nets = instances[name]
    if not match or master != "DFFHQNx1_ASAP7_75t_R":
        return False
    tie = f"spare{match.group(1)}_tie_0"
    tie_master, tie_nets = instances.get(tie, ("", {}))
    return tie_master == "TIELOx1_ASAP7_75t_R" and "D" in nets and nets["D"] == tie_nets.get("L")


# Flops without a scan input whose D follows a single net in shift mode, through gates selected by the
# scan_en tree. A used spare flop joins a chain this way.
def multiplexed(flops, instances):
    driving = netlist.drivers(instances)
    found = {}
    for name in flops:
        master, nets = instances[name]
        if "SI" in nets or not nets.get("D"):
            continue
        sources = netlist.shift_sources(nets["D"], instances, driving)
        if len(sources) == 1:
            found[name] = sources[0]
    return found


# from scan_in through each scan input or scan multiplexer, and over buffers, inverters and the output gate
# to scan_out
def trace(chain, instances, loads, muxed):
    sources = {source: (name, inverted) for name, (source, inverted) in muxed.items()}
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    while True:
        frontier = [(net, 0)]
        found = None
        for _ in range(16):
            ahead = []
            for current, inverted in frontier:
                if current == end:
                    return flops, inverters + inverted, True
                for name, pin in loads[current]:
                    master, nets = instances[name]
                    if pin == "SI" and master.startswith("SDFH"):
                        found = found or (nets["QN"], inverted, name)
                    elif pin == "A" and PASSING.match(master) and "Y" in nets:
                        ahead.append((nets["Y"], inverted + master.startswith("INV")))
            if found:
                break
            frontier = ahead

        # a scan input on the chain net comes first, so a multiplexer on a fork is left out and fails
        if not found and net in sources:
            name, inverted = sources[net]
            found = (instances[name][1].get("QN"), inverted, name)
        if not found or found[2] in flops:
            return flops, inverters, False
        flops.append(found[2])
        net = found[0]
        inverters += found[1]


def judge(arguments):
    chains, log = sim_files.run_log(pathlib.Path(arguments.folder), "chains.json")
    results = {int(chain): (verdict, detail) for chain, verdict, detail in CHAIN_LINE.findall(log)}
    summary = SUMMARY.search(log)
    if sorted(results) != list(range(CHAINS)) or not summary:
        raise sim_files.CannotRun(f"the simulation ended with status {arguments.status} before its report")

    for chain in range(CHAINS):
        verdict, detail = results[chain]
        if verdict == "FAIL":
            print(f"scan_shift: chain {chain} {detail}")
    passing = sum(verdict == "PASS" for verdict, _ in results.values())
    stitched = sum(chains["lengths"].values())
    missing = chains["flops"] - stitched
    ok = passing == CHAINS and missing == 0 and chains["unchained"] == 0 and arguments.status == 0
    verdict = "PASS" if ok else "FAIL"
    print(f"scan_shift: {verdict} {passing} of {CHAINS} chains shift, {stitched} of {chains['flops']} flops "
          f"in the stitching report, {chains['unchained']} in no chain, {chains.get('multiplexed', 0)} through a "
          f"multiplexer, {chains['spares']} unused spare flops left out, "
          f"simulation status {arguments.status} ({chains['netlist']})")
    return ok


def prepare_options(step):
    step.add_argument("--netlist", required=True)
    step.add_argument("--stitching", required=True)
    step.add_argument("--folder", required=True)


if __name__ == "__main__":
    sys.exit(sim_files.main("scan_shift", prepare, judge, prepare_options))
