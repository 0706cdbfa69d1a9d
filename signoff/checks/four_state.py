#!/usr/bin/env python3
import json
import pathlib
import re
import sys

import sim_files

OUTPUT_LINE = re.compile(r"^four-state (\w+): (PASS|FAIL) (.*)$", re.M)
SUMMARY = re.compile(r"^four-state: (\d+) of (\d+) control outputs known after reset, (\d+) accesses not accepted$", re.M)


def prepare(arguments):
    folder = pathlib.Path(arguments.folder)
    cells = sim_files.kit_models(folder / "cells")
    if arguments.netlist:
        design = [arguments.netlist]
        source = arguments.netlist
    else:
        root = pathlib.Path(arguments.rtl_root)
        design = [str(root / name) for name in sim_files.rtl_files()]
        source = f"RTL in {root}/"
    sim_files.write_list(folder / "files.f", cells + [sim_files.MACRO_MODEL] + design + ["signoff/checks/four_state_tb.sv"])
    (folder / "source.json").write_text(json.dumps({"source": source}))
    print(f"four_state: {source}")


def judge(arguments):
    record, log = sim_files.run_log(pathlib.Path(arguments.folder), "source.json")
    try:
        source = record["source"]
    except KeyError as error:
        raise sim_files.CannotRun(str(error))
    results = OUTPUT_LINE.findall(log)
    summary = SUMMARY.search(log)
    if not summary or not results:
        raise sim_files.CannotRun(f"the simulation ended with status {arguments.status} before its report")

    for name, verdict, detail in results:
        if verdict == "FAIL":
            print(f"four_state: {name} {detail}")
    known, outputs, stalled = (int(value) for value in summary.groups())
    ok = known == outputs and stalled == 0 and arguments.status == 0
    verdict = "PASS" if ok else "FAIL"
    print(f"four_state: {verdict} {known} of {outputs} control outputs known after reset, {stalled} accesses "
          f"not accepted, simulation status {arguments.status} ({source})")
    return ok


def prepare_options(step):
    step.add_argument("--folder", required=True)
    step.add_argument("--rtl-root", default=".")
    step.add_argument("--netlist")


if __name__ == "__main__":
    sys.exit(sim_files.main("four_state", prepare, judge, prepare_options))
