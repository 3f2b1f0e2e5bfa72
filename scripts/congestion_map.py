#!/usr/bin/env python3
"""Overflow of a global route's congestion report, binned, as a table and a PNG."""
import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    with open(path) as report:
        text = report.read()
    entries = [(int(m.group(2)), float(m.group(3)), float(m.group(4))) for m in ENTRY.finditer(text)]
    if "violation type" in text and not entries:
        raise ValueError(f"{path}: congestion entries that this script cannot read")
    return entries


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="height shown, um")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size, um")
    parser.add_argument("--table-bin", type=float, nargs=2, default=(50.0, 10.0))
    parser.add_argument("--png")
    args = parser.parse_args()

    entries = read_report(args.report)
    total = sum(over for over, _, _ in entries)
    print(f"{args.report}: {len(entries)} gcell edges over, {total} tracks of overflow")

    # Table, north at the top
    bin_x, bin_y = args.table_bin
    table = {}
    for over, x, y in entries:
        key = (int(y // bin_y), int(x // bin_x))
        table[key] = table.get(key, 0) + over
    columns = int(args.width // bin_x) + 1
    print("y\\x " + " ".join(f"{int(c * bin_x):5d}" for c in range(columns)))
    for row in sorted({key[0] for key in table}, reverse=True):
        print(f"{int(row * bin_y):4d} " + " ".join(f"{table.get((row, c), 0):5d}" for c in range(columns)))

    # Picture: white is free, red the most overflow in a bin
    if args.png:
        scale = 3
        bins_x = int(args.width // args.bin) + 1
        bins_y = int(args.height // args.bin) + 1
        grid = [[0] * bins_x for _ in range(bins_y)]
        for over, x, y in entries:
            grid[min(int(y // args.bin), bins_y - 1)][min(int(x // args.bin), bins_x - 1)] += over
        peak = max(max(row) for row in grid) or 1
        width, height = bins_x * scale, bins_y * scale
        pixels = bytearray()
        for py in range(height):
            row = grid[bins_y - 1 - py // scale]
            for px in range(width):
                share = row[px // scale] / peak
                pixels += bytes((255, int(255 * (1 - share)), int(255 * (1 - share))))
        write_png(args.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        sys.exit(2)
