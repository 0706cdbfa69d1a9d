#!/usr/bin/env python3
import argparse
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        groups, macros = netlist.logic_cells(netlist.masters(arguments.netlist))
    except netlist.Unreadable as error:
        print(f"slvt_share: FAIL cannot run: {error}")
        return 1

    total = sum(groups.values())
    share = 100.0 * groups["SL"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"slvt_share: {verdict} {share:.1f}% SLVT, {groups['SL']} of {total} cells (limit {arguments.limit_pct:g}%), "
          f"RVT {groups['R']}, LVT {groups['L']} ({arguments.netlist})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
