#!/usr/bin/env python3
# mean insertion delays of the views step against release 1.2's, which the chip balances its tree to

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revision", required=True, choices=("a", "b"))
    parser.add_argument("--insertion", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.reference) as handle:
        reference = {(row["clock"], row["corner"]): float(row["insertion_ps"])
                     for row in csv.DictReader(handle) if row["revision"] == arguments.revision}

    lines, faults = [], []
    for entry in arguments.insertion:
        corner, _, path = entry.partition("=")
        try:
            with open(path) as handle:
                measured = json.load(handle)
        except (OSError, ValueError) as error:
            faults.append(f"{corner}: cannot read {path} ({error})")
            continue
        for clock in ("clk", "axi_clk"):
            if (clock, corner) not in reference or clock not in measured:
                faults.append(f"{clock} {corner}: no figure in the reference or in {path}")
                continue
            difference = measured[clock] - reference[(clock, corner)]
            line = (f"{clock:8} {corner}: {measured[clock]:7.1f} ps, release 1.2 {reference[(clock, corner)]:7.1f} ps, "
                    f"{difference:+6.1f} ps")
            lines.append(line)
            if abs(difference) > arguments.limit_ps:
                faults.append(f"{line}, over {arguments.limit_ps:.0f} ps")
    corners = {entry.partition("=")[0] for entry in arguments.insertion}
    if {corner for _, corner in reference} - corners:
        faults.append(f"corners without a measurement: {sorted({corner for _, corner in reference} - corners)}")

    verdict = "FAIL" if faults else "PASS"
    lines.append(f"insertion: {verdict} revision {arguments.revision}, {len(lines)} figures within "
                 f"{arguments.limit_ps:.0f} ps of release 1.2" if not faults else
                 f"insertion: {verdict} revision {arguments.revision}: " + "; ".join(faults))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
