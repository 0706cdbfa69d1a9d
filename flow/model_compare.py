#!/usr/bin/env python3

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_sdc  # noqa: E402

CHECKS = ("setup", "hold")
RESETS = ("rst_n", "axi_rst_n")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"model_compare: FAIL cannot run, {where}: {text!r} is not a number") from None


def read_timing(path):
    ports, worst, arrival = {}, {}, {}
    if not Path(path).is_file():
        raise SystemExit(f"model_compare: FAIL cannot run, {path} is missing")
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "port" and len(fields) == 5:
            setup, hold = (None if value == "-" else number(value, where) for value in fields[3:5])
            ports[fields[1]] = {"direction": fields[2], "setup": setup, "hold": hold}
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = number(fields[2], where)
        elif fields[0] == "arrival" and len(fields) == 3:
            arrival[fields[1]] = number(fields[2], where)
        else:
            raise SystemExit(f"model_compare: FAIL cannot run, {where} is not understood: {line}")
    if not ports or set(worst) != {"max", "min"}:
        raise SystemExit(f"model_compare: FAIL cannot run, {path} is incomplete")
    return ports, worst, arrival


# port delays as the timer holds them after the signed-off constraints, in ps
def read_port_delays(path):
    delays = {}
    if not Path(path).is_file():
        raise SystemExit(f"model_compare: FAIL cannot run, {path} is missing")
    for line in Path(path).read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        value = number(line.split()[1], path)
        port = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$", line)
        if not port:
            raise SystemExit(f"model_compare: FAIL cannot run, {path}: no port in {line}")
        sides = [side for side in ("max", "min") if f"-{side}" in line.split()] or ["max", "min"]
        for name in (port.group(1) or port.group(2)).split():
            for side in sides:
                entry = delays.setdefault(name, {})
                entry[side] = max(entry.get(side, value), value) if side == "max" else min(entry.get(side, value), value)
    return delays


# SDC port patterns, in which brackets are part of the name
def matches(name, pattern):
    return fnmatch.fnmatchcase(name, re.sub(r"[][]", lambda found: f"[{found.group(0)}]", pattern))


def group_of(name, direction):
    if name in RESETS:
        return "resets"
    for group, _, group_direction, patterns, _ in handoff_sdc.GROUPS:
        if group_direction == direction and any(matches(name, pattern) for pattern in patterns):
            return group
    return None


def revision_budgets(limits, mode, ports):
    periods = {clock: handoff_sdc.clock_limits(limits, clock, mode)[0] for clock in ("clk", "axi_clk")}
    budgets = {}
    for group, clock, direction, _, pattern in handoff_sdc.GROUPS:
        budgets[group] = handoff_sdc.budget(limits, pattern, mode, direction, periods[clock])
    return {name: budgets.get(group_of(name, port["direction"])) for name, port in ports.items()}


# The margins that the hand-off files were written with, which every compared case must have, since a renewed
# table adds this run's excess to them.
def read_margins(path, cases):
    margins = handoff_sdc.read_margin_table(path)
    for grade, revision, mode, corner in cases:
        if not any(key[:4] == (grade, revision, mode, corner) for key in margins):
            raise SystemExit(f"model_compare: FAIL cannot run, {path} has no margins of revision {revision.upper()} "
                             f"{mode} {corner.upper()} at {grade} MHz")
    return margins


def compare(label, flat, model, flat_delays, budgets, tolerance):
    findings, rows = [], []
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            findings.append(f"{label} {name}: port on one side only")
            continue
        direction = flat[name]["direction"]
        for check in CHECKS:
            flat_slack, model_slack = flat[name][check], model[name][check]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is None else "model"
                findings.append(f"{label} {check} {name}: no {check} path on the {side} side")
                continue

            # the signed-off constraints may give this revision's port other budgets
            shift = 0.0
            budget = budgets.get(name)
            if budget is not None and name not in RESETS:
                low, high = budget
                signed = flat_delays.get(name)
                if signed is None:
                    findings.append(f"{label} {name}: no external delay in the signed-off constraints")
                    continue
                shift = signed["max"] - high if check == "setup" else low - signed["min"]
            difference = model_slack - (flat_slack + shift)
            rows.append((name, direction, group_of(name, direction), check, model_slack, flat_slack + shift, difference))
            if difference > tolerance:
                findings.append(f"{label} {check} {name}: model {model_slack:.1f} ps, flat {flat_slack + shift:.1f} ps, "
                                f"model optimistic by {difference:.1f} ps")
    return rows, findings


def judge(arguments):
    folder = Path(arguments.folder)
    levels = [item.split(":") for item in arguments.levels]
    if any(len(level) != 4 for level in levels):
        raise SystemExit("model_compare: FAIL cannot run, a level is not GRADE:REVISION:LIMITS:REPORT")
    cases = [(grade, revision, mode, corner) for grade, revision, _, _ in levels
             for mode in arguments.modes for corner in arguments.corners]
    margins = read_margins(arguments.margins, cases)
    grades = list(dict.fromkeys(level[0] for level in levels))
    failed, all_rows, worst_groups = {grade: [] for grade in grades}, [], {}

    for grade, revision, limits_path, report_path in levels:
        handoff_sdc.signed_periods(Path(arguments.sdc).parent, grade)
        limits = handoff_sdc.load_limits(limits_path)
        if not Path(report_path).is_file():
            raise SystemExit(f"model_compare: FAIL cannot run, {report_path} is missing")
        try:
            figures = json.loads(Path(report_path).read_text())["figures"]
        except (ValueError, KeyError):
            raise SystemExit(f"model_compare: FAIL cannot run, {report_path} holds no figures") from None
        for mode in arguments.modes:
            for corner in arguments.corners:
                label = f"{grade} MHz {revision.upper()} {mode} {corner.upper()}"
                stem = folder / grade / f"{revision}_{mode}_{corner}"
                flat, flat_worst, arrival = read_timing(f"{stem}.flat.tsv")
                model, model_worst, _ = read_timing(f"{stem}.model.tsv")
                flat_delays = read_port_delays(f"{stem}.flat.sdc")
                budgets = revision_budgets(limits, mode, flat)

                # the flat run must give sign-off's own figures before it can stand for them
                findings = []
                for side, check in (("max", "setup"), ("min", "hold")):
                    signed = figures.get(f"{check}_slack_{mode}_{corner.upper()}_ns")
                    if signed is None:
                        findings.append(f"{label}: sign-off has no {check} figure")
                        continue
                    signed = number(signed, report_path)
                    if abs(signed * 1000.0 - flat_worst[side]) > arguments.signoff_tolerance_ps:
                        findings.append(f"{label}: flat worst {check} {flat_worst[side]:.2f} ps is not sign-off's "
                                        f"{signed * 1000.0:.2f} ps")
                for clock in ("clk", "axi_clk"):
                    signed = figures.get(f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns")
                    if signed is None or clock not in arrival:
                        findings.append(f"{label}: no clock arrival of {clock}")
                        continue
                    signed = number(signed, report_path)
                    if abs(signed * 1000.0 - arrival[clock]) > arguments.signoff_tolerance_ps:
                        findings.append(f"{label}: flat mean arrival of {clock} {arrival[clock]:.2f} ps is not sign-off's "
                                        f"{signed * 1000.0:.2f} ps")

                rows, compared = compare(label, flat, model, flat_delays, budgets, arguments.tolerance_ps)
                findings += compared
                for row in rows:
                    all_rows.append((grade, revision, mode, corner) + row)
                    key = (grade, revision, mode, corner, row[2], row[3])
                    worst_groups[key] = max(worst_groups.get(key, -math.inf), row[6])

                summary = []
                for check in CHECKS:
                    checked = [row for row in rows if row[3] == check]
                    if not checked:
                        summary.append(f"no {check} path")
                        continue
                    high = max(checked, key=lambda row: row[6])
                    low = min(checked, key=lambda row: row[6])
                    summary.append(f"{check} {round(high[6], 1) + 0.0:+.1f} ps ({high[0]}) to {round(low[6], 1) + 0.0:+.1f} ps ({low[0]})")
                outside = len(findings)
                print(f"model_compare: {label}: {len({row[0] for row in rows})} ports, model against flat "
                      f"{', '.join(summary)}, {outside} outside {arguments.tolerance_ps:g} ps")
                for finding in findings:
                    print(f"  {finding}")
                if findings:
                    failed[grade].append(label)

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("grade\trevision\tmode\tcorner\tport\tdirection\tgroup\tcheck\tmodel_ps\tflat_ps\tdifference_ps\n")
            for row in all_rows:
                handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.2f}" for value in row) + "\n")

    if arguments.margins_out:
        table = {}
        for (grade, revision, mode, corner, group, check), worst in worst_groups.items():
            old = margins.get((grade, revision, mode, corner, group), {}).get(check, 0.0)
            table.setdefault((grade, revision, mode, corner, group), {})[check] = max(0.0, math.ceil((old + worst) * 10) / 10)

        # A case left out of this run keeps its old margins, so that a partial run can't drop them.
        compared = {key[:4] for key in worst_groups}
        for key, value in margins.items():
            if key[:4] not in compared:
                table[key] = dict(value)
        with open(arguments.margins_out, "w") as handle:
            handle.write(",".join(handoff_sdc.MARGIN_COLUMNS) + "\n")
            for key in sorted(table):
                value = table[key]
                if value.get("setup", 0.0) or value.get("hold", 0.0):
                    handle.write(f"{','.join(key)},{value.get('setup', 0.0):.1f},{value.get('hold', 0.0):.1f}\n")

    # each grade is judged alone, then all together
    per_grade = len(arguments.modes) * len(arguments.corners)
    for grade in grades:
        total = per_grade * sum(1 for level in levels if level[0] == grade)
        if failed[grade]:
            print(f"model_compare: {grade} MHz: FAIL {len(failed[grade])} of {total} outside {arguments.tolerance_ps:g} ps: "
                  f"{', '.join(failed[grade])}")
        else:
            print(f"model_compare: {grade} MHz: PASS {total} of {total} within {arguments.tolerance_ps:g} ps")
    total = per_grade * len(levels)
    outside = sum(len(labels) for labels in failed.values())
    if outside:
        print(f"model_compare: FAIL {outside} of {total} outside {arguments.tolerance_ps:g} ps")
        raise SystemExit(1)
    print(f"model_compare: PASS {total} of {total} within {arguments.tolerance_ps:g} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="the runs, in one folder per speed grade")
    parser.add_argument("--levels", nargs="+", required=True, help="GRADE:REVISION:LIMITS:REPORT")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="the signed-off functional constraints")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--signoff-tolerance-ps", type=float, default=0.1)
    parser.add_argument("--margins", required=True, help="the margin table that the hand-off constraints were written with")
    parser.add_argument("--margins-out", help="a margin table that covers every optimistic port group of this run")
    parser.add_argument("--table", help="every compared port as a tab-separated file")
    arguments = parser.parse_args()

    # The shared readers stop with a bare message, which is reported here as a check that can't run.
    try:
        judge(arguments)
    except SystemExit as stop:
        if isinstance(stop.code, str) and not stop.code.startswith("model_compare:"):
            raise SystemExit(f"model_compare: FAIL cannot run, {stop.code}") from None
        raise


if __name__ == "__main__":
    main()
