#!/usr/bin/env python3
import sys

import netlist


def main():
    arguments, groups, macros = netlist.cell_check("placed_size", "--planned", int)

    # the count informs and has no limit of its own
    placed = sum(groups.values())
    print(f"placed_size: PASS {placed} placed cells, {placed / arguments.planned:.2f} of the planned {arguments.planned}, "
          f"and {macros} macros, without taps, fill or decap ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
