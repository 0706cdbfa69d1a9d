#!/usr/bin/env python3
"""Compare routed DEFs with the first 16 hex digits of the SHA-256 that a release recorded."""
import argparse
import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b''):
            sha.update(chunk)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True, help='lines of NAME DIGEST')
    parser.add_argument('--def', dest='defs', action='append', required=True, metavar='NAME=PATH')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    reference = {}
    with open(args.reference) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            name, value = line.split()
            reference[name] = value
    if not reference:
        sys.exit(f'release DEFs: no digest in {args.reference}')

    lines = []
    differ = 0
    seen = set()
    for item in args.defs:
        name, path = item.split('=', 1)
        if name not in reference:
            sys.exit(f'release DEFs: {name} has no digest in {args.reference}')
        seen.add(name)
        found = digest(path)
        same = found == reference[name]
        differ += not same
        lines.append(f'{"SAME" if same else "DIFFERS"} {name} {path} {found} release {reference[name]}')
    missing = sorted(set(reference) - seen)
    if missing:
        sys.exit(f'release DEFs: no DEF given for {", ".join(missing)}')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if differ else 0)


if __name__ == '__main__':
    main()
