import collections
import pathlib
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unreadable(Exception):
    pass


def masters(path, top="xbs_slice"):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(str(error))
    match = re.search(rf"^module {top}\b(.*?)^endmodule\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no complete module {top} in {path}")
    count = collections.Counter()
    for line in match.group(1).splitlines():
        found = INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            count[found.group(1)] += 1
    if not count:
        raise Unreadable(f"no instances in {path}")
    return count


# standard cells that carry logic, grouped by threshold voltage, with fill, decap and taps left out
def logic_cells(count):
    groups = collections.Counter()
    macros = 0
    for master, number in count.items():
        threshold = THRESHOLD.search(master)
        if not threshold:
            macros += number
        elif not PHYSICAL.match(master):
            groups[threshold.group(1)] += number
    return groups, macros
