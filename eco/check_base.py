#!/usr/bin/env python3
import argparse
import hashlib
import sys


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError(f"{path}:{number}: not a sha256sum line")
            sums[fields[1].lstrip("*")] = fields[0]
    return sums


def main():
    parser = argparse.ArgumentParser(description="compare start layouts with the checksums of the released base")
    parser.add_argument("sums", help="file of sha256sum lines")
    parser.add_argument("starts", nargs="+", metavar="START",
                        help="a path listed in SUMS, or LISTED=FILE to check FILE against the sum of LISTED")
    args = parser.parse_args()

    try:
        sums = read_sums(args.sums)
    except (OSError, ValueError) as error:
        print(f"base: FAIL cannot run: {error}")
        return 1

    failed = 0
    for start in args.starts:
        listed, _, path = start.partition("=")
        path = path or listed
        if listed not in sums:
            print(f"base: FAIL cannot run: {listed} is not in {args.sums}")
            failed += 1
            continue
        try:
            found = file_sha256(path)
        except OSError as error:
            print(f"base: FAIL cannot run: {error}")
            failed += 1
            continue
        if found == sums[listed]:
            print(f"base: PASS {path} is the released {listed} ({found[:12]})")
        else:
            print(f"base: FAIL {path} differs from the released {listed} (sha256 {found[:12]}, released {sums[listed][:12]})")
            failed += 1

    print(f"base: {len(args.starts) - failed} of {len(args.starts)} files are those of the released base")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
