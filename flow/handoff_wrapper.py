#!/usr/bin/env python3
# a one-instance top around the block's timing model, so that a timer can link it with no other cell

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("-o", "--out", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
module = re.search(r"^module\s+xbs_slice\s*\(.*?^endmodule", text, re.DOTALL | re.MULTILINE)
if not module:
    raise SystemExit(f"{arguments.netlist}: no module xbs_slice")
text = module.group(0)

declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.MULTILINE)
if not declarations:
    raise SystemExit(f"{arguments.netlist}: no port declarations")

names = [name for _, _, name in declarations]
lines = [f"module xbs_slice_chip ({', '.join(names)});"]
for direction, width, name in declarations:
    lines.append(f"  {direction} {width or ''}{name};")
lines.append("")
lines.append("  xbs_slice u_block (")
lines.append(",\n".join(f"    .{name}({name})" for name in names))
lines.append("  );")
lines.append("endmodule")
Path(arguments.out).write_text("\n".join(lines) + "\n")
