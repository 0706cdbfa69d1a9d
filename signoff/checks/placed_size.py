#!/usr/bin/env python3
import argparse
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--planned", type=int, required=True)
    arguments = parser.parse_args()

    try:
        groups, macros = netlist.logic_cells(netlist.masters(arguments.netlist))
    except netlist.Unreadable as error:
        print(f"placed_size: FAIL cannot run: {error}")
        return 1

    # the count informs and has no limit of its own
    placed = sum(groups.values())
    print(f"placed_size: PASS {placed} placed cells, {placed / arguments.planned:.2f} of the planned {arguments.planned}, "
          f"and {macros} macros, without taps, fill or decap ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
