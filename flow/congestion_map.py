#!/usr/bin/env python3
"""Heat map and tightest gcells from a gcell capacity and usage table."""
import argparse
import csv
import struct
import sys
import zlib

HORIZONTAL = ('M2', 'M4', 'M6')
VERTICAL = ('M3', 'M5', 'M7')


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def colour(ratio):
    # blue through green and yellow to red at full use, magenta above it
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 80)), (0.5, (0, 160, 0)), (0.8, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('--png', required=True)
    parser.add_argument('--scale', type=int, default=3, help='pixels a gcell')
    parser.add_argument('--top', type=int, default=10)
    args = parser.parse_args()

    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f'congestion: {args.table} is empty')

    xs = sorted({float(row['x_um']) for row in rows})
    ys = sorted({float(row['y_um']) for row in rows})
    cells = {}
    macros = set()
    layer_use = {name: [0, 0] for name in HORIZONTAL + VERTICAL}
    for row in rows:
        ratios = {}
        for direction, names in (('H', HORIZONTAL), ('V', VERTICAL)):
            capacity = sum(float(row[f'{name}_capacity']) for name in names)
            usage = sum(float(row[f'{name}_usage']) for name in names)
            ratios[direction] = usage / capacity if capacity else (0.0 if usage == 0 else 9.9)
        if row['macro'] == '1':
            pass
        for name in HORIZONTAL + VERTICAL:
            layer_use[name][0] += float(row[f'{name}_capacity'])
            layer_use[name][1] += float(row[f'{name}_usage'])
        if row['macro'] == '1':
            macros.add((float(row['x_um']), float(row['y_um'])))
            continue
        cells[(float(row['x_um']), float(row['y_um']))] = ratios

    print('layer  capacity  usage  use')
    for name, (capacity, usage) in layer_use.items():
        print(f'{name:5s} {capacity:9.0f} {usage:7.0f} {100.0 * usage / capacity if capacity else 0:5.1f}%')
    worst = sorted(cells.items(), key=lambda item: -max(item[1].values()))
    for threshold in (0.8, 0.9, 1.0):
        count = sum(1 for ratios in cells.values() if max(ratios.values()) >= threshold)
        print(f'gcells off the macros at {100 * threshold:.0f}% or more of their tracks in one direction: {count} of {len(cells)}')
    print(f'tightest {args.top} gcells (lower left corner, horizontal and vertical use):')
    for (x, y), ratios in worst[:args.top]:
        print(f'  {x:8.2f} {y:8.2f}  H {100 * ratios["H"]:5.1f}%  V {100 * ratios["V"]:5.1f}%')

    scale = args.scale
    width = len(xs) * scale
    height = len(ys) * scale
    pixels = bytearray(width * height * 3)
    column_of = {x: index for index, x in enumerate(xs)}
    row_of = {y: index for index, y in enumerate(ys)}
    for (x, y), ratios in list(cells.items()) + [(cell, None) for cell in macros]:
        rgb = (128, 128, 128) if ratios is None else colour(max(ratios.values()))
        left = column_of[x] * scale
        top = (len(ys) - 1 - row_of[y]) * scale
        for line in range(top, top + scale):
            for pixel in range(left, left + scale):
                pixels[(line * width + pixel) * 3:(line * width + pixel) * 3 + 3] = bytes(rgb)
    write_png(args.png, pixels, width, height)


if __name__ == '__main__':
    main()
