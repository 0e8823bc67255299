#!/usr/bin/env python3
# =============================================================================
# worst_paths.py
# Worst paths of a timing report, with their largest stage
# =============================================================================

import argparse
import re
import sys

def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [], "group": "", "type": ""}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
        else:
            current["lines"].append(line.rstrip("\n"))
    for path_ in paths:
        if "end" not in path_ or "slack" not in path_:
            raise ValueError(f"{path}: a path from {path_['start']} has no endpoint or slack")
    return paths


# The data part runs from the launching register's clock pin, or from the
# input delay, to the data arrival. A line with five numbers is a cell's
# output and its delay that cell's, a line with three numbers is an input pin
# and its delay the wire's. The clock skew is the capturing register's clock
# arrival less the launching one's, with the reference pin standing in for
# the register at a port.
def stage_line(line):
    match = re.match(r"^\s*([-\d.\s]+?)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?", line)
    if not match:
        return None
    return [float(value) for value in match.group(1).split()], match.group(2), match.group(3)


# A register's clock pin is CLK; a tile's, at the top, is its port clk
CLOCK_PIN = re.compile(r"/(CLK|clk)$")


def analyse(path):
    data = []
    launch = capture = None
    edges = []
    previous = None
    part = "launch"
    for line in path["lines"]:
        if "data arrival time" in line:
            part = "capture"
            continue
        if re.search(r"\((rise|fall) edge\)", line):
            edges.append(float(line.split()[1]))
        parsed = stage_line(line)
        if part == "capture":
            if parsed and CLOCK_PIN.search(parsed[1]):
                capture = parsed[0][-1]
            continue
        if launch is None:
            if "input external delay" in line:
                launch = previous
            elif parsed and CLOCK_PIN.search(parsed[1]) and parsed[1].rsplit("/", 1)[0] == path["start"]:
                launch = parsed[0][-1]
            if parsed:
                previous = parsed[0][-1]
            continue
        if not parsed:
            continue
        values, pin, cell = parsed
        if len(values) == 5:
            data.append((values[3], f"cell {pin.rsplit('/', 1)[0]} ({cell})"))
        elif len(values) == 3:
            data.append((values[1], f"wire to {pin}"))
        else:
            raise ValueError(f"unparsed line on the path from {path['start']}: {line.strip()}")
    if not data or launch is None or capture is None or len(edges) != 2:
        raise ValueError(f"no data stages or clock pins on the path from {path['start']} to {path['end']}")
    delay, name = max(data)
    return delay, name, sum(value for value, _ in data), (capture - edges[1]) - (launch - edges[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk", help="path group")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--unit", type=float, default=1000.0, help="report unit in ps")
    args = parser.parse_args()

    try:
        paths = [path for path in read_paths(args.report) if path["group"] == args.group]
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if len(paths) < args.count:
        print(f"FAIL: {args.report} holds {len(paths)} paths of group {args.group}, not {args.count}")
        return 1
    paths.sort(key=lambda path: path["slack"])
    print(f"{'slack, ps':>9}  {'start':<44} {'end':<44} {'data, ps':>8} {'skew, ps':>8}  largest stage")
    for path in paths[:args.count]:
        try:
            delay, name, total, skew = analyse(path)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        print(f"{path['slack'] * args.unit:9.1f}  {path['start']:<44} {path['end']:<44} {total * args.unit:8.1f}"
              f" {skew * args.unit:+8.1f}  {name} {delay * args.unit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
