#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LANES = re.compile(r"^workload: .*?(\d+) lanes switched, (\d+) lanes dropped, (\d+) lanes checked at e0\+(\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit-cycles", type=int, required=True)
    arguments = parser.parse_args()

    try:
        text = pathlib.Path(arguments.log).read_text(errors="replace")
    except OSError as error:
        print(f"latency: FAIL cannot run: {error}")
        return 1
    lines = text.splitlines()
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in text
    found = LANES.search(text)
    if not found:
        print(f"latency: FAIL cannot run: no lane count in {arguments.log}")
        return 1

    switched, dropped, checked, cycles = (int(value) for value in found.groups())
    ok = passed and switched > 0 and checked == switched - dropped and cycles <= arguments.limit_cycles
    verdict = "PASS" if ok else "FAIL"
    print(f"latency: {verdict} {cycles} cycles from the boundary to word 0 (limit {arguments.limit_cycles}), "
          f"{checked} of {switched - dropped} delivered lanes checked, bench {'passed' if passed else 'failed'} "
          f"({arguments.log})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
