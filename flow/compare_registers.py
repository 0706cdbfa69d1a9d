#!/usr/bin/env python3
"""Registers of two word-level references, paired by the name and width of their outputs."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\\\$(\w*dff\w*)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.DOTALL)
WIDTH = re.compile(r"\.WIDTH\(32'd(\d+)\)")
OUTPUT = re.compile(r"\.Q\((.*?)\)\s*(?:,|$)", re.DOTALL)


def registers(path):
    found = {}
    for kind, parameters, pins in CELL.findall(Path(path).read_text()):
        width = WIDTH.search(parameters)
        output = OUTPUT.search(pins)
        if not width or not output:
            raise SystemExit(f"{path}: unread register cell {kind}: {pins[:80]}")
        name = " ".join(output.group(1).split())
        if name in found:
            raise SystemExit(f"{path}: two registers drive {name}")
        found[name] = (kind, int(width.group(1)))
    if not found:
        raise SystemExit(f"{path}: no registers")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    frozen = registers(arguments.frozen)
    changed = registers(arguments.changed)
    faults = []
    for name in sorted(frozen.keys() - changed.keys()):
        faults.append(f"register {name} is gone")
    for name in sorted(changed.keys() - frozen.keys()):
        faults.append(f"register {name} is new")
    for name in sorted(frozen.keys() & changed.keys()):
        if frozen[name] != changed[name]:
            faults.append(f"register {name} was {frozen[name]} and is {changed[name]}")
    for fault in faults:
        print(f"registers: FAIL {fault}")
    bits = sum(width for _, width in frozen.values())
    print(f"registers: {'FAIL' if faults else 'PASS'} {len(frozen)} register cells ({bits} bits) in the frozen RTL, "
          f"{len(changed)} in the changed RTL, {len(faults)} unpaired or changed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
