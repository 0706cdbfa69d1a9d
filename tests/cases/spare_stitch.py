#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "signoff/checks"))
import netlist  # noqa: E402

STITCHED = re.compile(r"^scan: chain (\d+) has (\d+) flops$", re.M)
PASSING = re.compile(r"^(BUF|HB|INV|AND2)")


def verilog_net(name):
    return f"{name} " if name.startswith("\\") else name


# DEF names carry no leading backslash and escape the brackets of an escaped Verilog name
def def_name(name):
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


# an instance name is never a bus bit, so its brackets are always escaped in the DEF
def def_instance(name):
    return def_name(name if name.startswith("\\") else "\\" + name)


def plain(name):
    return name.replace("\\", "").strip()


def set_pin(text, instance, pin, net):
    start = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"spare_stitch: no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", lambda match: f".{pin}({verilog_net(net)})", statement, count=1)
    if count == 0:
        closing = statement.rindex(")")
        changed = f"{statement[:closing]},\n    .{pin}({verilog_net(net)}){statement[closing:]}"
    return text[:start.start()] + changed + text[end:]


def move_def_pin(nets, instance, pin, net):
    token = f" ( {def_instance(instance)} {pin} )"
    nets, count = re.subn(re.escape(token), "", nets)
    if count > 1:
        raise SystemExit(f"spare_stitch: {instance} {pin} on {count} nets")
    head = re.compile(rf"^(    - {re.escape(def_name(net))})( |$)", re.M)
    if not head.search(nets):
        raise SystemExit(f"spare_stitch: no net {net} in the DEF")
    return head.sub(lambda match: match.group(1) + token + match.group(2), nets, count=1)


# the chain that a flop stands in, forward through scan inputs and buffers to a scan_out port
def chain_of(flop, instances, loads):
    net = instances[flop][1]["QN"]
    for _ in range(4000):
        frontier = [net]
        net = None
        for _ in range(16):
            ahead = []
            for current in frontier:
                if current.startswith("scan_out["):
                    return int(current[len("scan_out["):-1])
                for name, pin in loads[current]:
                    master, nets = instances[name]
                    if pin == "SI":
                        net = net or nets["QN"]
                    elif pin == "A" and PASSING.match(master) and "Y" in nets:
                        ahead.append(nets["Y"])
            if net:
                break
            frontier = ahead
        if not net:
            break
    raise SystemExit(f"spare_stitch: {flop} reaches no scan_out")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--stitching", required=True)
parser.add_argument("--cluster", required=True, help="spare cluster, such as spare03")
parser.add_argument("--flop", required=True, help="the chain flop whose scan input the spare flop takes over")
parser.add_argument("--unstitched", action="store_true", help="use the spare flop functionally and leave it off the chain")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

instances, loads = netlist.connections(arguments.netlist)
flop = arguments.flop
if flop not in instances or "SI" not in instances[flop][1]:
    raise SystemExit(f"spare_stitch: {flop} is not a scan flop of {arguments.netlist}")
spare = arguments.cluster
chain_net = instances[flop][1]["SI"]
select = instances[flop][1]["SE"]
functional = instances[flop][1]["D"]

# The multiplexer of the plan: in shift mode D follows the chain net and QN inverts it, as an SDFH does.
masters = {name: instances[name][0] for name in (f"{spare}_nand2_0", f"{spare}_oai22", f"{spare}_dff_0")}
if arguments.unstitched:
    edits = {f"{spare}_dff_0": {"D": functional}}
    functions = {f"{spare}_dff_0": "flop on the functional next state"}
else:
    edits = {
        f"{spare}_nand2_0": {"A": select, "B": chain_net, "Y": f"{spare}_scan_select"},
        f"{spare}_oai22": {"A1": select, "A2": functional, "B1": f"{spare}_scan_select",
                           "B2": f"{spare}_scan_select", "Y": f"{spare}_scan_d"},
        f"{spare}_dff_0": {"D": f"{spare}_scan_d", "QN": f"{spare}_scan_q"},
        flop: {"SI": f"{spare}_scan_q"},
    }
    functions = {f"{spare}_nand2_0": "scan select", f"{spare}_oai22": "scan multiplexer",
                 f"{spare}_dff_0": "flop in the chain"}
new_nets = sorted({net for pins in edits.values() for net in pins.values() if net.startswith(f"{spare}_scan_")})

# netlist
text = pathlib.Path(arguments.netlist).read_text()
for instance, pins in edits.items():
    for pin, net in pins.items():
        text = set_pin(text, instance, pin, net)
first_wire = re.search(r"^ wire .*;$", text, re.M)
text = text[:first_wire.start()] + "".join(f" wire {net};\n" for net in new_nets) + text[first_wire.start():]
folder = pathlib.Path(arguments.out)
folder.mkdir(parents=True, exist_ok=True)
(folder / "6_final.v").write_text(text)

# DEF, without wires for the new connections
if arguments.def_file:
    text = pathlib.Path(arguments.def_file).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    created = collections.defaultdict(list)
    for instance, pins in edits.items():
        for pin, net in pins.items():
            if net in new_nets:
                nets = re.sub(re.escape(f" ( {def_instance(instance)} {pin} )"), "", nets)
                created[net].append(f"( {def_instance(instance)} {pin} )")
            else:
                nets = move_def_pin(nets, instance, pin, net)
    count = int(re.match(r"\nNETS (\d+) ;", nets).group(1))
    nets = nets.replace(f"\nNETS {count} ;", f"\nNETS {count + len(created)} ;", 1)
    nets += "".join(f"\n    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in sorted(created.items()))
    (folder / "6_final.def").write_text(text[:start] + nets + text[end:])

# chain lengths and the list of used spares
report = pathlib.Path(arguments.stitching).read_text()
lengths = {int(chain): int(flops) for chain, flops in STITCHED.findall(report)}
chain = chain_of(flop, instances, loads)
if not arguments.unstitched:
    lengths[chain] += 1
(folder / "scan_chains.txt").write_text("".join(f"scan: chain {index} has {lengths[index]} flops\n"
                                                for index in sorted(lengths)))
rows = ["spare,cell,function,pins"]
for instance in sorted(functions):
    pins = " ".join(f"{pin}={plain(net)}" for pin, net in edits[instance].items())
    rows.append(f"{instance},{masters[instance]},{functions[instance]},{pins}")
(folder / "spares_used.csv").write_text("\n".join(rows) + "\n")
print(f"spare_stitch: {spare}_dff_0 {'used off the chains' if arguments.unstitched else 'ahead of ' + flop} "
      f"in chain {chain}, {len(new_nets)} new nets ({folder})")
