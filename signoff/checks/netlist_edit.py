#!/usr/bin/env python3
import pathlib
import re
import sys


def reconnect(text, instance, pin, net):
    start = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", lambda match: f".{pin}({net})", statement, count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]


def main():
    if len(sys.argv) != 4:
        print("usage: netlist_edit.py NETLIST EDITS OUTPUT")
        return 2
    source, edits, output = (pathlib.Path(name) for name in sys.argv[1:])
    text = source.read_text()
    for line in edits.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        instance, pin, net = line.split()
        text = reconnect(text, instance, pin, net)
        print(f"netlist_edit: {instance} {pin} now on {net}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
