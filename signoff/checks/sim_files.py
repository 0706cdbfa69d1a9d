import argparse
import json
import os
import pathlib
import re

KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODEL = "model/fakeregfile_128x64.sv"
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", re.S | re.M)


class CannotRun(Exception):
    pass


def kit_models(folder):
    # the kit ships RVT models only. The LVT and SLVT cells behave the same, so their modules are
    # copies under the other names, written to the build folder and never to the repository.
    originals = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not originals:
        raise CannotRun(f"no cell models in {KIT_MODELS}")
    folder.mkdir(parents=True, exist_ok=True)
    copies = folder / "cells_lvt_slvt.v"
    blocks = []
    for path in originals:
        for match in MODULE.finditer(path.read_text()):
            for tag in ("L", "SL"):
                body = match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{tag}", 1)
                blocks.append(f"`timescale 1ns/10ps\n`celldefine\n{body}`endcelldefine\n")
    copies.write_text("\n".join(blocks))
    return [str(path) for path in originals] + [str(copies)]


def rtl_files(design="design.json"):
    try:
        return json.loads(pathlib.Path(design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"no RTL list in {design}: {error}")


def write_list(path, files):
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if missing:
        raise CannotRun(f"missing {' '.join(missing)}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name}\n" for name in files))


def run_log(folder, record):
    try:
        return json.loads((folder / record).read_text()), (folder / "sim.log").read_text(errors="replace")
    except (OSError, ValueError) as error:
        raise CannotRun(str(error))


# a prepare step that writes the file list and a judge step that reads the simulation log
def main(check, prepare, judge, prepare_options):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_options(commands.add_parser("prepare"))
    step = commands.add_parser("judge")
    step.add_argument("--folder", required=True)
    step.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return 0 if judge(arguments) else 1
    except CannotRun as error:
        print(f"{check}: FAIL cannot run: {error}")
        return 1
