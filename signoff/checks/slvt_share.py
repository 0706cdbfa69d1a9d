#!/usr/bin/env python3
import sys

import netlist


def main():
    arguments, groups, _ = netlist.cell_check("slvt_share", "--limit-pct", float)

    total = sum(groups.values())
    share = 100.0 * groups["SL"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"slvt_share: {verdict} {share:.1f}% SLVT, {groups['SL']} of {total} cells (limit {arguments.limit_pct:g}%), "
          f"RVT {groups['R']}, LVT {groups['L']} ({arguments.netlist})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
