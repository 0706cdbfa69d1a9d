#!/usr/bin/env python3
"""Join the timing-by-group results of both revisions and every speed grade into one table."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["grade", "revision", "mode", "corner", "check", "group", "number", "endpoints", "failing",
           "worst_ps", "tns_ps", "worst_start", "worst_end", "group_worst_ps", "group_worst_start",
           "group_worst_end"]

FUNC_GROUPS = {
    "egr_ready_gate": "egr_ready to clock gate enables",
    "egr_ready_register": "egr_ready to registers",
    "input_clk": "inputs to clk registers and SRAMs",
    "register_clk": "register to register, clk",
    "register_sram": "register to SRAM inputs",
    "sram_read": "SRAM read",
    "output_clk": "register to outputs, clk",
    "axi_to_clk": "axi_clk to clk",
    "clk_to_axi": "clk to axi_clk",
    "register_axi": "register to register, axi_clk",
    "input_axi": "inputs to axi_clk registers",
    "output_axi": "register to outputs, axi_clk",
    "reset": "reset bound",
}
SHIFT_GROUPS = ["clk", "axi_clk", "reset"]
REVISIONS = ["A", "B"]
RUNS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]


class BadResult(Exception):
    pass


def expected_groups(mode, check):
    groups = list(FUNC_GROUPS) if mode == "func" else list(SHIFT_GROUPS)
    # the reset bound has no hold check
    if check == "hold":
        groups.remove("reset")
    return groups


def number(text, kind, where):
    try:
        return kind(text)
    except ValueError:
        raise BadResult(f"{where}: '{text}' is no figure") from None


def read_run(path, grade, revision, mode, corner, check):
    if not path.is_file():
        raise BadResult(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise BadResult(f"{path}: the header is not {' '.join(COLUMNS)}")

    groups = {}
    for line, row in enumerate(rows[1:], start=2):
        where = f"{path}:{line}"
        if len(row) != len(COLUMNS):
            raise BadResult(f"{where}: {len(row)} fields instead of {len(COLUMNS)}")
        record = dict(zip(COLUMNS, row))
        heading = (record["grade"], record["revision"], record["mode"], record["corner"], record["check"])
        if heading != (grade, revision, mode, corner, check):
            raise BadResult(f"{where}: the row is for {' '.join(heading)}")
        if record["group"] in groups:
            raise BadResult(f"{where}: group {record['group']} again")
        for name in ("endpoints", "failing"):
            record[name] = number(record[name], int, where)
        for name in ("worst_ps", "tns_ps", "group_worst_ps"):
            record[name] = number(record[name], float, where)

        if record["endpoints"] <= 0 or not 0 <= record["failing"] <= record["endpoints"]:
            raise BadResult(f"{where}: {record['failing']} failing of {record['endpoints']} endpoints")
        if (record["failing"] > 0) != (record["worst_ps"] < 0) or (record["failing"] > 0) != (record["tns_ps"] < 0):
            raise BadResult(f"{where}: {record['failing']} failing endpoints with worst {record['worst_ps']} "
                            f"and TNS {record['tns_ps']}")
        if record["group_worst_ps"] > record["worst_ps"]:
            raise BadResult(f"{where}: the group's worst path is above its worst endpoint")
        groups[record["group"]] = record

    for group in expected_groups(mode, check):
        if group not in groups:
            raise BadResult(f"{path}: no row for group {group}")
    return groups


def read_results(folder, revisions=REVISIONS):
    grades = sorted(path.name.removeprefix("grade_") for path in folder.glob("grade_*") if path.is_dir())
    if not grades:
        raise BadResult(f"{folder}: no grade_* folder")
    results = {}
    for grade in grades:
        for revision in revisions:
            for mode, corner, check in RUNS:
                path = folder / f"grade_{grade}" / f"{revision}_{mode}_{corner}.tsv"
                results[grade, revision, mode, check] = read_run(path, grade, revision, mode, corner, check)
    return grades, results


def slack(value):
    return f"{value:+.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def func_table(grades, results, check):
    header = ["group", "grade (MHz)", "endpoints", "A failing", "A worst", "A TNS", "B failing", "B worst", "B TNS",
              "B - A"]
    rows = []
    for group, label in FUNC_GROUPS.items():
        if group not in expected_groups("func", check):
            continue
        for grade in grades:
            a = results[grade, "A", "func", check][group]
            b = results[grade, "B", "func", check][group]
            count = str(a["endpoints"]) if a["endpoints"] == b["endpoints"] else f"{a['endpoints']} / {b['endpoints']}"
            rows.append([f"{a['number']} {label}", grade, count,
                         a["failing"], slack(a["worst_ps"]), f"{a['tns_ps']:.1f}",
                         b["failing"], slack(b["worst_ps"]), f"{b['tns_ps']:.1f}",
                         slack(b["worst_ps"] - a["worst_ps"])])
    corner = "SS" if check == "setup" else "FF"
    return list_table(f"functional mode, {check} at {corner}, slack in ps", header, rows)


def hidden_table(grades, results):
    header = ["group", "check", "grade (MHz)", "A", "B", "path (revision A)"]
    rows = []
    for check in ("setup", "hold"):
        for group, label in FUNC_GROUPS.items():
            if group not in expected_groups("func", check):
                continue
            for grade in grades:
                a = results[grade, "A", "func", check][group]
                b = results[grade, "B", "func", check][group]
                if a["group_worst_ps"] < a["worst_ps"] or b["group_worst_ps"] < b["worst_ps"]:
                    rows.append([f"{a['number']} {label}", check, grade, slack(a["group_worst_ps"]),
                                 slack(b["group_worst_ps"]),
                                 f"``{a['group_worst_start']}`` to ``{a['group_worst_end']}``"])
    if not rows:
        return ""
    return list_table("worst path of a group at an endpoint counted in another group, in ps", header, rows)


def shift_table(grades, results):
    header = ["grade (MHz)", "revision", "clk setup", "axi_clk setup", "reset bound", "clk hold", "axi_clk hold"]
    rows = []
    for grade in grades:
        for revision in REVISIONS:
            setup = results[grade, revision, "shift", "setup"]
            hold = results[grade, revision, "shift", "hold"]
            rows.append([grade, revision, slack(setup["clk"]["worst_ps"]), slack(setup["axi_clk"]["worst_ps"]),
                         slack(setup["reset"]["worst_ps"]), slack(hold["clk"]["worst_ps"]),
                         slack(hold["axi_clk"]["worst_ps"])])
    return list_table("shift mode, worst slack in ps, setup at SS and hold at FF", header, rows)


def write_long(path, grades, results):
    fields = ["grade", "mode", "check", "group", "number"]
    for revision in REVISIONS:
        fields += [f"{revision}_{name}" for name in ("endpoints", "failing", "worst_ps", "tns_ps", "group_worst_ps")]
    fields.append("b_minus_a_ps")
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(fields)
        for grade in grades:
            for mode, _, check in RUNS:
                for group in expected_groups(mode, check):
                    a = results[grade, "A", mode, check][group]
                    b = results[grade, "B", mode, check][group]
                    row = [grade, mode, check, group, a["number"]]
                    for record in (a, b):
                        row += [record["endpoints"], record["failing"], f"{record['worst_ps']:.1f}",
                                f"{record['tns_ps']:.1f}", f"{record['group_worst_ps']:.1f}"]
                    row.append(f"{b['worst_ps'] - a['worst_ps']:.1f}")
                    writer.writerow(row)


def block_table(grades, results, revision):
    header = ["group", "mode", "check", "grade (MHz)", "endpoints", "failing", "worst", "TNS", "worst path"]
    rows = []
    for grade in grades:
        for mode, corner, check in RUNS:
            for group in expected_groups(mode, check):
                record = results[grade, revision, mode, check][group]
                label = FUNC_GROUPS.get(group, group) if mode == "func" else group
                rows.append([f"{record['number']} {label}", mode, f"{check} at {corner}", grade, record["endpoints"],
                             record["failing"], slack(record["worst_ps"]), f"{record['tns_ps']:.1f}",
                             f"``{record['worst_start']}`` to ``{record['worst_end']}``"])
    return list_table(f"revision {revision}, worst slack and TNS in ps", header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder holding one grade_<MHz> folder for each speed grade")
    parser.add_argument("--revision", help="one layout alone, such as the compact derivative's C")
    args = parser.parse_args()

    try:
        grades, results = read_results(args.folder, [args.revision] if args.revision else REVISIONS)
    except BadResult as problem:
        print(f"group timing table: FAIL {problem}", file=sys.stderr)
        return 1

    if args.revision:
        text = block_table(grades, results, args.revision)
        (args.folder / f"table_{args.revision}.rst").write_text(text)
        print(text, end="")
        return 0

    write_long(args.folder / "table.tsv", grades, results)
    text = "\n".join(part for part in (func_table(grades, results, "setup"), func_table(grades, results, "hold"),
                                       hidden_table(grades, results), shift_table(grades, results)) if part)
    (args.folder / "table.rst").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
