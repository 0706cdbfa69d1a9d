#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import tomllib
from pathlib import Path

MODES = ("func", "shift")

# port groups in the order that the constraints give them, with their clock
CORE_CHAINS = [f"scan_in[{chain}]" for chain in range(15)], [f"scan_out[{chain}]" for chain in range(15)]
GROUPS = [
    # name, clock, direction, ports, limit pattern
    ("ingress", "clk", "input", ["ing_data[*]", "ing_valid[*]"], "ing_data"),
    ("egress", "clk", "output", ["egr_data[*]", "egr_valid[*]"], "egr_data"),
    ("egress ready", "clk", "input", ["egr_ready[*]"], "egr_ready"),
    ("schedule link", "clk", "input", ["sch_data[*]", "sch_valid"], "sch_data"),
    ("pass-through in", "clk", "input", ["pt_in[*]"], "pt_in"),
    ("pass-through out", "clk", "output", ["pt_out[*]"], "pt_out"),
    ("AXI4-Lite in", "axi_clk", "input", ["s_axi_*"], "s_axi_awaddr"),
    ("AXI4-Lite out", "axi_clk", "output", ["s_axi_*"], "s_axi_rdata"),
    ("core scan in", "clk", "input", ["scan_en", "test_mode", *CORE_CHAINS[0]], "scan_in"),
    ("core scan out", "clk", "output", CORE_CHAINS[1], "scan_out"),
    ("AXI scan in", "axi_clk", "input", ["scan_in[15]"], "scan_in"),
    ("AXI scan out", "axi_clk", "output", ["scan_out[15]"], "scan_out"),
]


def load_limits(path):
    if not Path(path).is_file():
        raise SystemExit(f"{path}: no limits file")
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def first_match(entries, name, mode):
    for entry in entries:
        if fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", MODES):
            return entry
    raise SystemExit(f"no limit for {name} in mode {mode}")


# The limits give each period rounded up to 0.1 ps, so the periods come from the signed-off constraints.
SIGNED_PERIODS = {}


def clock_limits(limits, clock, mode):
    entry = first_match(limits["timing"]["clock"], clock, mode)
    period = SIGNED_PERIODS[mode][clock]
    limit = entry["period_ns"] * 1000.0
    if period > limit:
        raise SystemExit(f"{clock} in {mode}: {period} ps is longer than the limit")
    # The uncertainties come from the limits, so limits of the other speed grade must not pass.
    if limit - period >= 0.1:
        raise SystemExit(f"{clock} in {mode}: the limit of {limit:.1f} ps is not the speed grade's {period} ps")
    hold, setup = (value * 1000.0 for value in entry["uncertainty_ns"])
    return period, setup, hold


def signed_periods(sdc_folder, grade):
    def value(path, name):
        found = re.search(rf"^\s*set {name} (\d+(?:\.\d+)?)", Path(path).read_text(), re.MULTILINE)
        if not found:
            raise SystemExit(f"{path}: no {name}")
        return float(found.group(1))

    # the grade's own branch of the grade file
    text = (Path(sdc_folder) / "xbs_slice_grade.sdc").read_text()
    branch = re.search(rf"\$speed_grade == {grade}\}} \{{(.*?)\}}", text, re.DOTALL)
    if not branch:
        raise SystemExit(f"xbs_slice_grade.sdc: no speed grade {grade}")
    clocks = {}
    for name in ("clk_period", "axi_period"):
        found = re.search(rf"^\s*set {name} (\d+(?:\.\d+)?)", branch.group(1), re.MULTILINE)
        if not found:
            raise SystemExit(f"xbs_slice_grade.sdc: no {name} at speed grade {grade}")
        clocks[name] = float(found.group(1))
    shift = Path(sdc_folder) / "xbs_slice_shift.sdc"
    SIGNED_PERIODS["func"] = {"clk": clocks["clk_period"], "axi_clk": clocks["axi_period"]}
    SIGNED_PERIODS["shift"] = {"clk": value(shift, "shift_period"), "axi_clk": value(shift, "shift_period")}


def budget(limits, pattern, mode, direction, period):
    entry = first_match(limits["timing"]["port"], pattern, mode)
    if f"{direction}_ns" in entry:
        low, high = entry[f"{direction}_ns"]
        return low * 1000.0, high * 1000.0
    low, high = entry[f"{direction}_pct"]
    return low * period / 100.0, high * period / 100.0


def pin_offset(sdc):
    found = re.search(r"^set pin_offset (\d+(?:\.\d+)?)", Path(sdc).read_text(), re.MULTILINE)
    if not found:
        raise SystemExit(f"{sdc}: no pin_offset")
    return float(found.group(1))


MARGIN_COLUMNS = ["grade", "revision", "mode", "corner", "group", "setup_ps", "hold_ps"]


# every row of the margin table, keyed by grade, revision, mode, corner and port group
def read_margin_table(path):
    if not Path(path).is_file():
        raise SystemExit(f"{path}: no margin table")
    names = {group[0] for group in GROUPS} | {"resets"}
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), 1)
             if line and not line.startswith("#")]
    if not lines or lines[0][1].split(",") != MARGIN_COLUMNS:
        raise SystemExit(f"{path}: the columns are not {','.join(MARGIN_COLUMNS)}")
    table = {}
    for number, line in lines[1:]:
        fields = line.split(",")
        if len(fields) != len(MARGIN_COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(fields)} fields in {line}")
        row = dict(zip(MARGIN_COLUMNS, fields))
        if row["group"] not in names:
            raise SystemExit(f"{path}:{number}: unknown port group {row['group']}")
        try:
            setup, hold = float(row["setup_ps"]), float(row["hold_ps"])
        except ValueError:
            raise SystemExit(f"{path}:{number}: a margin is not a number: {line}") from None
        table[(row["grade"], row["revision"], row["mode"], row["corner"], row["group"])] = {"setup": setup, "hold": hold}
    return table


# A missing table or case is a fault, because without its margins the model would be handed off optimistic.
def load_margins(path, grade, revision, mode, corner):
    case = (grade, revision, mode, corner)
    margins = {key[4]: value for key, value in read_margin_table(path).items() if key[:4] == case}
    if not margins:
        raise SystemExit(f"{path}: no margins of revision {revision.upper()} {mode} {corner.upper()} at {grade} MHz")
    return margins


def port_query(group, direction):
    ports = " ".join(group)
    if group == ["s_axi_*"]:
        return f'[get_ports -filter "direction == {direction}" s_axi_*]'
    return f"[get_ports {{{ports}}}]"


def write_mode(limits, mode, corner, insertion, offset, revision, margins, out):
    lines = []
    periods = {}

    lines.append("# clocks")
    for clock in ("clk", "axi_clk"):
        period, setup, hold = clock_limits(limits, clock, mode)
        periods[clock] = period
        lines.append(f"create_clock -name {clock} -period {period:.3f} [get_ports {clock}]")
    for clock in ("clk", "axi_clk"):
        _, setup, hold = clock_limits(limits, clock, mode)
        lines.append(f"set_clock_uncertainty -setup {setup:.1f} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {hold:.1f} [get_clocks {clock}]")
    lines.append("")
    lines.append("# The timing model carries its own clock tree, so its arcs count from the clock pins only with")
    lines.append("# propagated clocks.")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("")
    lines.append(f"# The clk and axi_clk pins may see coinciding edges up to {offset:g} ps apart in either order.")
    for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk")):
        _, setup, hold = clock_limits(limits, capture, mode)
        lines.append(f"set_clock_uncertainty -setup {setup + offset:.1f} -from [get_clocks {launch}] -to [get_clocks {capture}]")
        lines.append(f"set_clock_uncertainty -hold {hold + offset:.1f} -from [get_clocks {launch}] -to [get_clocks {capture}]")
    lines.append("")

    level = 0 if mode == "func" else 1
    lines.append("# test controls")
    lines.append(f"set_case_analysis {level} [get_ports scan_en]")
    lines.append(f"set_case_analysis {level} [get_ports test_mode]")
    lines.append("")

    lines.append("# outside loads")
    lines.append("set_load 10 [all_outputs]")
    lines.append("")

    lines.append("# resets")
    lines.append("# Both resets are asynchronous and enter two-flop synchronizers, so they keep a bound of one core")
    lines.append("# period and no hold check. The model's arcs at these pins already take off the clock tree, so the")
    lines.append("# bound counts from the mean insertion delay like the port budgets and keeps the clock latency.")
    core_period = clock_limits(limits, "clk", "func")[0]
    reset_margin = margins.get("resets", {}).get("setup", 0.0)
    lines.append(f"set_input_delay -clock clk {insertion['clk']:.1f} [get_ports rst_n]")
    lines.append(f"set_input_delay -clock axi_clk {insertion['axi_clk']:.1f} [get_ports axi_rst_n]")
    lines.append(f"set_max_delay {core_period - reset_margin:.3f} -from [get_ports {{rst_n axi_rst_n}}]")
    lines.append("set_false_path -hold -from [get_ports {rst_n axi_rst_n}]")
    lines.append("")

    # Sign-off counts port budgets from the mean clock arrival at the registers, which only the routed tree
    # gives. Here they count from the clock pins, so inputs get the corner's mean insertion delay added and
    # outputs have it taken off.
    lines.append(f"# port budgets of revision {revision.upper()}, counted from the clock pins")
    lines.append(f"# mean insertion delay at {corner.upper()}: clk {insertion['clk']:.1f} ps, axi_clk {insertion['axi_clk']:.1f} ps")
    if margins:
        lines.append("# Where the model was measured optimistic against signed-off flat timing, the group's delays")
        lines.append("# are tightened by that margin.")
    for name, clock, direction, ports, pattern in GROUPS:
        low, high = budget(limits, pattern, mode, direction, periods[clock])
        latency = insertion[clock]
        setup_margin = margins.get(name, {}).get("setup", 0.0)
        hold_margin = margins.get(name, {}).get("hold", 0.0)
        query = port_query(ports, direction)
        if direction == "input":
            command = "set_input_delay"
            late, early = high + latency, low + latency
        else:
            command = "set_output_delay"
            late, early = high - latency, low - latency
        late, early = late + setup_margin, early - hold_margin
        if setup_margin or hold_margin:
            lines.append(f"# {name}: {high:.1f} ps, margins {setup_margin:.1f} ps setup and {hold_margin:.1f} ps hold")
        else:
            lines.append(f"# {name}: {high:.1f} ps")
        lines.append(f"{command} -clock {clock} -max {late:.1f} {query}")
        lines.append(f"{command} -clock {clock} -min {early:.1f} {query}")
    lines.append("")

    out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True, help="the signed-off functional constraints, for the pin allowance")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--grade", required=True, choices=["1125", "1250"], help="speed grade in MHz")
    parser.add_argument("--insertion", nargs="+", required=True, help="MODE:CORNER=FILE.json")
    # A changed layout's views take their own table through HANDOFF_MARGINS, because the views rule is shared
    # with the released revisions.
    default_margins = os.environ.get("HANDOFF_MARGINS") or Path(__file__).resolve().parent / "model_compare_margins.csv"
    parser.add_argument("--margins", default=default_margins,
                        help="model against flat margins per speed grade, revision, mode, corner and port group")
    parser.add_argument("--name", default="xbs_slice", help="name of the files, ahead of mode and corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits = load_limits(arguments.limits)
    offset = pin_offset(arguments.sdc)
    signed_periods(Path(arguments.sdc).parent, arguments.grade)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for item in arguments.insertion:
        key, path = item.split("=", 1)
        mode, corner = key.split(":")
        insertion = json.loads(Path(path).read_text())
        margins = load_margins(arguments.margins, arguments.grade, arguments.revision, mode, corner)
        write_mode(limits, mode, corner, insertion, offset, arguments.revision, margins,
                   out / f"{arguments.name}_{mode}_{corner}.sdc")


if __name__ == "__main__":
    main()
