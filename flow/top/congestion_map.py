#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# Picture of the global router's overflow on the top
# =============================================================================

import argparse
import re
import struct
import zlib


def read_def(path):
    """Die box and lower left corners of the tiles, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = []
    for match in re.finditer(r"^\s+- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        master, x, y, orientation = match.groups()
        if master == "psd_tile":
            blocks.append((int(x) / units, int(y) / units))
    return die, blocks


def read_overflow(path):
    cells = []
    pattern = r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, open(path).read()):
        overflow, x1, y1, x2, y2 = match.groups()
        cells.append((int(overflow), float(x1), float(y1), float(x2), float(y2)))
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Overflow of the global router over the top's floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read())
    if not size:
        raise SystemExit(f"congestion map: no SIZE in {args.lef}")
    cells = read_overflow(args.report)
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x1, y1, x2, y2, color):
        for py in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(color)

    # Tiles in grey, overflow from yellow (1 track) to red (10 and more)
    tile_w, tile_h = float(size.group(1)), float(size.group(2))
    for x, y in blocks:
        fill(x, y, x + tile_w, y + tile_h, (70, 90, 100))
    for overflow, x1, y1, x2, y2 in sorted(cells):
        share = min(overflow, 10) / 10
        fill(x1, y1, x2, y2, (255, int(230 * (1 - share)), 0))
    write_png(args.png, width, height, pixels)
    total = sum(cell[0] for cell in cells)
    print(f"congestion map: {len(cells)} gcells over capacity, {total} tracks, {args.png}")


if __name__ == "__main__":
    main()
