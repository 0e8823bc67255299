#!/usr/bin/env python3
# =============================================================================
# spare_table.py
# Spare cluster table of a level, from its DEF
# =============================================================================

import argparse
import math
import re
import sys

BEGIN = ".. begin {} spare table"
END = ".. end {} spare table"
SPARE = re.compile(r"spare_(?P<cluster>[A-Za-z0-9]+)_(?P<kind>[a-z]+[0-9]*)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise ValueError(f"unparsed component line: {line.strip()}")
            name, master, status, x, y = match.groups()
            components.append((name.replace("\\", ""), master, status, int(x), int(y)))
    if units is None or not components:
        raise ValueError(f"{path} holds no units or no placed components")
    return units, components


def clusters_of(units, components):
    clusters = {}
    for name, master, status, x, y in components:
        match = SPARE.match(name)
        if not match:
            continue
        cluster = clusters.setdefault(match.group("cluster"), {"cells": 0, "x": [], "y": [], "loose": 0})
        cluster["cells"] += 1
        cluster["x"].append(x / units)
        cluster["y"].append(y / units)
        cluster["loose"] += status not in ("FIRM", "FIXED")
    return clusters


# Registers are the cells with a clock pin by name, the spare ones left out
def registers_of(units, components):
    return [(name, x / units, y / units) for name, master, status, x, y in components
            if re.match(r"(SDF|DFF|ASYNC_DFF)", master) and not name.startswith("spare_")]


def rows(clusters):
    table = []
    for name in sorted(clusters):
        cluster = clusters[name]
        table.append((f"``{name}``", f"{min(cluster['x']):.3f}", f"{min(cluster['y']):.3f}", str(cluster["cells"])))
    return table


def rst_table(intro, header, body):
    cells = [header] + body
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {intro}", "", rule, line(header), rule] + [line(row) for row in body] + [rule])


def committed(doc, level):
    text = open(doc).read()
    begin, end = BEGIN.format(level), END.format(level)
    if begin not in text or end not in text:
        return None
    return text.split(begin, 1)[1].split(end, 1)[0].strip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("def_file")
    parser.add_argument("--cells", type=int, default=18, help="cells of a whole cluster")
    parser.add_argument("--reach", type=float, help="largest distance in um from a register to its nearest cluster")
    parser.add_argument("--check", metavar="DOC")
    parser.add_argument("--write", metavar="DOC")
    args = parser.parse_args()

    try:
        units, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    clusters = clusters_of(units, components)
    if not clusters:
        print(f"FAIL: {args.def_file} holds no spare cells")
        return 1

    status = 0
    for name, cluster in sorted(clusters.items()):
        if cluster["cells"] != args.cells:
            print(f"FAIL: cluster {name} has {cluster['cells']} cells, not {args.cells}")
            status = 1
        if cluster["loose"]:
            print(f"FAIL: cluster {name} has {cluster['loose']} cells that are not fixed")
            status = 1

    # Distance from each register to the centre of its nearest cluster
    centres = [((min(c["x"]) + max(c["x"])) / 2, (min(c["y"]) + max(c["y"])) / 2) for c in clusters.values()]
    registers = registers_of(units, components)
    if not registers:
        print(f"FAIL: {args.def_file} holds no registers")
        return 1
    reach, farthest = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres), name) for name, x, y in registers)
    spares = sum(c["cells"] for c in clusters.values())
    placed = sum(1 for c in components if not re.match(r"(FILLER|DECAP|TAPCELL)", c[1]) and c[1] != "psd_tile")
    print(f"{args.level}: {len(clusters)} clusters, {spares} spare cells of {placed} placed "
          f"({100.0 * spares / placed:.2f}%), registers within {reach:.1f} um of a cluster (farthest {farthest})")
    if args.reach is not None and reach > args.reach:
        print(f"FAIL: {farthest} lies {reach:.1f} um from the nearest cluster, more than {args.reach:g} um")
        status = 1

    table = rst_table(f"Spare clusters of the {args.level}", ["Cluster", "x (um)", "y (um)", "Cells"], rows(clusters))
    if args.write:
        text = open(args.write).read()
        begin, end = BEGIN.format(args.level), END.format(args.level)
        if begin not in text or end not in text:
            print(f"FAIL: {args.write} has no table between '{begin}' and '{end}'")
            return 1
        head, rest = text.split(begin, 1)
        open(args.write, "w").write(head + begin + "\n\n" + table + "\n\n" + end + rest.split(end, 1)[1])
        print(f"wrote the {args.level} spare table into {args.write}")
    elif args.check:
        found = committed(args.check, args.level)
        if found is None:
            print(f"FAIL: {args.check} has no {args.level} spare table")
            status = 1
        elif found.strip() != table.strip():
            print(f"FAIL: the {args.level} spare table in {args.check} differs from {args.def_file}")
            status = 1
        else:
            print(f"PASS: the {args.level} spare table in {args.check} matches {args.def_file}")
    else:
        print(table)
    return status


if __name__ == "__main__":
    sys.exit(main())
