#!/usr/bin/env python3
# =============================================================================
# metal_region.py
# Region and nets of a metal ECO's changes
# =============================================================================
"""Prints the box around the changed signal nets of a metal ECO, with a
margin, and their names, from the stage's list of changed nets. Nets of the revision cells are left out
when spare cells changed too."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Region of a metal ECO's changed nets.")
    parser.add_argument("changed", help="6_0_metal_eco_changed.txt of the stage")
    parser.add_argument("--margin", type=float, default=2.0, help="um around the nets")
    parser.add_argument("--print", choices=["area", "nets"], required=True)
    arguments = parser.parse_args()

    boxes = {}
    with open(arguments.changed) as changed:
        for line in changed:
            found = re.match(r"\s*(new|changed)\s+(\S+)\s.*\bcluster (\S+)\s+box (\S+) (\S+) (\S+) (\S+)\s*$", line)
            if not found:
                print(f"FAIL: unread line {line.strip()!r}", file=sys.stderr)
                return 1
            name, cluster = found.group(2), found.group(3)
            if found.group(4) == "-" or re.fullmatch(r"spare_.+_(low|high)", name):
                continue
            boxes[name] = (cluster, [float(value) for value in found.groups()[3:]])
    if not boxes:
        print(f"FAIL: no routed signal net in {arguments.changed}", file=sys.stderr)
        return 1
    # The revision cells lie far from any cluster, so they are drawn alone
    # only when nothing else changed
    if any(cluster != "revision" for cluster, _ in boxes.values()):
        boxes = {name: entry for name, entry in boxes.items() if entry[0] != "revision"}
    boxes = {name: box for name, (_, box) in boxes.items()}
    if arguments.print == "nets":
        print(" ".join(sorted(boxes)))
        return 0
    margin = arguments.margin
    print(min(box[0] for box in boxes.values()) - margin, min(box[1] for box in boxes.values()) - margin,
          max(box[2] for box in boxes.values()) + margin, max(box[3] for box in boxes.values()) + margin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
