#!/usr/bin/env python3
# =============================================================================
# vt_share.py
# Threshold flavours of the tile and top cells
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVORS = ("SL", "L", "R")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(1), match.group(2)


def verilog_instances(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(2), match.group(1)


def count(path, tile_module=None):
    text = Path(path).read_text()
    reader = def_instances if re.search(r"^COMPONENTS\s", text, re.M) else verilog_instances
    counts = Counter()
    tiles = 0
    for _, master in reader(text):
        if master == tile_module:
            tiles += 1
            continue
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        counts[flavor.group(1) if flavor else "other"] += 1
    if not sum(counts.values()):
        raise ValueError("no standard cells found")
    return counts, tiles


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over the tile and the top")
    parser.add_argument("--tile", required=True, help="final DEF or netlist of the tile")
    parser.add_argument("--top", required=True, help="final DEF or netlist of the top")
    parser.add_argument("--tile-module", default="psd_tile")
    parser.add_argument("--copies", type=int, default=16, help="tile instances that the top must hold")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share of all cells, percent")
    args = parser.parse_args()

    try:
        tile, _ = count(args.tile)
        top, copies = count(args.top, args.tile_module)
    except (OSError, ValueError) as error:
        print(f"vt_share: cannot count: {error}", file=sys.stderr)
        return 2
    if copies != args.copies:
        print(f"vt_share: the top holds {copies} instances of {args.tile_module}, not {args.copies}", file=sys.stderr)
        return 2

    total = Counter()
    for flavor, number in tile.items():
        total[flavor] += number * copies
    total.update(top)

    # Table
    print(f"{'Level':<10} {'Copies':>6} {'Cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'Other':>6} {'SLVT %':>7}")
    for name, counts, number in (("tile", tile, 1), ("top", top, 1), ("all", total, 1)):
        cells = sum(counts.values())
        copies_text = str(copies) if name == "tile" else ""
        print(f"{name:<10} {copies_text:>6} {cells:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} "
              f"{counts['other']:>6} {100.0 * counts['SL'] / cells:>7.2f}")

    share = 100.0 * total["SL"] / sum(total.values())
    if share > args.limit:
        print(f"FAIL: SLVT is {share:.2f}% of all cells, above {args.limit:.2f}%")
        return 1
    print(f"PASS: SLVT is {share:.2f}% of all cells, within {args.limit:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
