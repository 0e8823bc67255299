#!/usr/bin/env python3
# =============================================================================
# handoff_check.py
# Read-back of the hand-off GDS and the macro's port timing
# =============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


# -----------------------------------------------------------------------------
# GDS cell tree
# -----------------------------------------------------------------------------

def check_gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    faults = []

    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}")
        return 1

    # A cell counts as empty with neither shapes nor instances, or with an
    # empty extent, which also catches a tree of empty cells
    called = [layout.cell(index) for index in top.called_cells()]
    empty = []
    for cell in [top] + called:
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if (shapes == 0 and cell.child_instances() == 0) or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        faults.append(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")

    for entry in args.macro:
        name, count = entry.split("=")
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed != int(count):
            faults.append(f"{name} placed {placed} times, expected {count}")

    box = top.dbbox()
    if args.size:
        width, height = args.size
        if min(box.left, box.bottom) < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
            faults.append(f"geometry {box} leaves the outline of {width} x {height} um")

    print(f"{Path(args.gds).name}: top cell {args.top}, {len(called)} cells under it, extent {box}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print(f"PASS: {Path(args.gds).name} has one top cell and no empty cell, and every referenced cell has geometry")
    return 1 if faults else 0


# -----------------------------------------------------------------------------
# Wrapper netlist and port budgets for the timing read-back
# -----------------------------------------------------------------------------

def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise SystemExit(f"FAIL: {path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def reference_latencies(sta_tsv):
    found = {}
    with open(sta_tsv) as table:
        for row in csv.reader(table, delimiter="\t"):
            if row and row[0] == "reference":
                found[row[1]] = float(row[3]) * 1000
    return found


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = [f"module {args.top}_soc ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} u_macro ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")

    # The SoC's registers are clocked at the macro's mean arrival, so a
    # virtual clock with that latency launches and captures at each port. Its
    # early and late latencies take the constraints' 5% derates, as the
    # macro's own tree does. The clock ports keep their driving cell, as in
    # sign-off.
    for corner, name in CORNERS.items():
        folder = Path(args.signoff_timing) / name
        applied = (folder / "effective.sdc").read_text()
        latencies = reference_latencies(folder / "sta.tsv")
        sdc = ["set_units -time ps -capacitance fF"]
        for clock, latency in sorted(latencies.items()):
            period = float(re.search(rf"create_clock -name {clock} -period ([\d.]+)", applied).group(1)) * 1000
            sdc += [f"create_clock -name {clock} -period {period:g} [get_ports {clock}]",
                    f"set_propagated_clock [get_clocks {clock}]",
                    f"create_clock -name soc_{clock} -period {period:g}",
                    f"set_clock_latency -source -early {latency * 0.95:.3f} [get_clocks soc_{clock}]",
                    f"set_clock_latency -source -late {latency * 1.05:.3f} [get_clocks soc_{clock}]"]
            for check, value in re.findall(rf"set_clock_uncertainty -(setup|hold) ([\d.]+) {clock}\n", applied):
                sdc.append(f"set_clock_uncertainty -{check} {float(value) * 1000:g} [get_clocks {{{clock} soc_{clock}}}]")
        for line in applied.splitlines():
            delay = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] (.*?)"
                             r"(?:-reference_pin \[get_pins \{[^}]*\}\] )?(\[get_ports \{[^}]*\}\])$", line)
            if delay:
                kind, value, clock, flags, port = delay.groups()
                sdc.append(f"set_{kind}_delay {float(value) * 1000:g} -clock soc_{clock} {flags.strip()} {port}")
            elif line.startswith(("set_driving_cell", "set_load", "set_case_analysis")):
                sdc.append(re.sub(r"-input_transition_(rise|fall) [\d.]+ ", "", line))
        (out / f"budgets_{corner}.sdc").write_text("\n".join(sdc) + "\n")
        print(f"{out}/budgets_{corner}.sdc: {len(sdc)} lines, reference arrival "
              + ", ".join(f"{clock} {latency:.1f} ps" for clock, latency in sorted(latencies.items())))
    return 0


# -----------------------------------------------------------------------------
# Port slacks from the views against sign-off's
# -----------------------------------------------------------------------------

def signoff_slacks(sta_tsv):
    worst = {}
    with open(sta_tsv) as table:
        for row in csv.reader(table, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            _, delay, check, _, slack, end, start = row[:7]
            port = end if check.startswith("output") else start
            key = (port, delay)
            worst[key] = min(worst.get(key, float("inf")), float(slack) * 1000)
    return worst


def compare(args):
    status = 0
    rows = []
    for corner, name in CORNERS.items():
        theirs = signoff_slacks(Path(args.signoff_timing) / name / "sta.tsv")
        ours_path = Path(args.work) / f"slack_{corner}.tsv"
        if not ours_path.exists():
            print(f"FAIL: no {ours_path}")
            return 1
        unconstrained = []
        for port, delay, slack, arc in csv.reader(open(ours_path), delimiter="\t"):
            if slack == "none":
                unconstrained.append(f"{port} ({delay})")
                continue
            other = None if port in args.exceptions else theirs.get((port, delay))
            gap = None if other is None else float(slack) - other
            rows.append((name, port, delay, float(slack), other, gap, arc))
        if unconstrained:
            print(f"FAIL: {name}: {len(unconstrained)} port checks have no path in the views: "
                  + " ".join(unconstrained[:8]))
            status = 1

    out = Path(args.work) / "slack_compare.tsv"
    with open(out, "w") as table:
        table.write("corner\tport\tcheck\tarc_ps\tview_slack_ps\tsignoff_slack_ps\tview_minus_signoff_ps\n")
        for name, port, delay, ours, theirs, gap, arc in rows:
            table.write(f"{name}\t{port}\t{'setup' if delay == 'max' else 'hold'}\t{arc}\t{ours:.1f}\t"
                        f"{'' if theirs is None else f'{theirs:.1f}'}\t{'' if gap is None else f'{gap:+.1f}'}\n")

    compared = [row for row in rows if row[5] is not None]
    for name in CORNERS.values():
        for delay in ("max", "min"):
            found = [row for row in rows if row[0] == name and row[2] == delay]
            gaps = [row[5] for row in found if row[5] is not None]
            if not found or not gaps:
                print(f"FAIL: {name} {delay}: no port to set beside sign-off")
                status = 1
                continue
            worst = min(found, key=lambda row: row[3])
            print(f"{name} {'setup' if delay == 'max' else 'hold '}: worst view slack {worst[3]:6.1f} ps ({worst[1]}), "
                  f"{len(gaps)} ports beside sign-off, view minus sign-off {min(gaps):+.1f} to {max(gaps):+.1f} ps")

    # Sign-off's figure of a port is that of the worst path through each
    # endpoint, so it may stand above the port's own worst, and only a view
    # that reads more slack counts as optimistic. Sign-off clocks the SoC's
    # side at one register's early or late arrival, and the read-back at the
    # mean arrival with the derates; the tolerance, the setup uncertainty of
    # 25 ps, bounds that difference.
    failing = [row for row in rows if row[3] < 0]
    optimistic = [row for row in compared if row[5] > args.tolerance]
    for name, port, delay, ours, theirs, gap, _ in failing[:10]:
        print(f"FAIL: {name} {port} {delay}: {ours:.1f} ps in the views, against the budgets")
    for name, port, delay, ours, theirs, gap, _ in optimistic[:10]:
        print(f"FAIL: {name} {port} {delay}: views {ours:.1f} ps, sign-off {theirs:.1f} ps")
    if failing or optimistic or not compared:
        status = 1

    samples = [row for row in rows if row[6]]
    if samples:
        print(f"{'corner':6s} {'port':16s} {'check':5s} {'arc, ps':>8s} {'views, ps':>9s} {'sign-off, ps':>12s}")
        order = list(CORNERS.values())
        for name, port, delay, ours, theirs, gap, arc in sorted(
                samples, key=lambda row: (row[1], row[2] == "min", order.index(row[0]))):
            arc = arc if arc == "none" else f"{float(arc):.1f}"
            print(f"{name:6s} {port:16s} {'setup' if delay == 'max' else 'hold':5s} {arc:>8s} {ours:9.1f} "
                  f"{'--' if theirs is None else f'{theirs:.1f}':>12s}")
    if status == 0:
        print(f"PASS: every port meets its budget through the views, and none reads more than "
              f"{args.tolerance:g} ps above sign-off's slack ({out})")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--macro", action="append", default=[], metavar="NAME=COUNT")
    gds.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--signoff-timing", required=True)
    wrapper.add_argument("--out", required=True)

    slacks = commands.add_parser("compare")
    slacks.add_argument("--work", required=True)
    slacks.add_argument("--signoff-timing", required=True)
    slacks.add_argument("--tolerance", type=float, default=25.0)
    slacks.add_argument("--except", dest="exceptions", nargs="*", default=[],
                        help="ports timed by an exception that the views drop")

    args = parser.parse_args()
    return {"gds": check_gds, "wrapper": write_wrapper, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
