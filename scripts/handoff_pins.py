#!/usr/bin/env python3
# =============================================================================
# handoff_pins.py
# Pin and strap tables of a macro, from its LEF
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

EDGES = ("west", "south", "east", "north")
BEGIN = ".. begin {} table"
END = ".. end {} table"


def read_lef(path):
    macro = {"pins": {}}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
    return macro


def edge_of(shape, size, grain=1e-3):
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= grain:
        return "west", (y0 + y1) / 2
    if x1 >= width - grain:
        return "east", (y0 + y1) / 2
    if y0 <= grain:
        return "south", (x0 + x1) / 2
    if y1 >= height - grain:
        return "north", (x0 + x1) / 2
    return None, None


def port_rows(macro, grain=5e-4):
    pins = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        for shape in pin["shapes"]:
            edge, place = edge_of(shape, macro["size"])
            pins.append((EDGES.index(edge) if edge else 9, place or 0.0, base, bit, direction, edge or "inside", shape[0]))
    pins.sort()

    # A row holds the bits of one bus that follow each other along the edge,
    # one bit apart and at one pitch. Any pin off that pitch starts a new row.
    rows = []
    for edge_index, place, base, bit, direction, edge, layer in pins:
        if rows:
            row = rows[-1]
            pitch = place - row["places"][-1]
            if (row["base"] == base and row["edge"] == edge and row["layer"] == layer and bit is not None
                    and row["bits"][-1] is not None and abs(bit - row["bits"][-1]) == 1
                    and (len(row["bits"]) == 1 or (bit - row["bits"][-1]) == (row["bits"][1] - row["bits"][0]))
                    and (row["pitch"] is None or abs(pitch - row["pitch"]) < grain)):
                row["bits"].append(bit)
                row["places"].append(place)
                row["pitch"] = pitch
                continue
        rows.append({"base": base, "edge": edge, "layer": layer, "direction": direction,
                     "bits": [bit], "places": [place], "pitch": None})

    table = []
    for row in rows:
        bits = row["bits"]
        if bits[0] is None:
            name = f"``{row['base']}``"
        elif len(bits) == 1:
            name = f"``{row['base']}[{bits[0]}]``"
        else:
            name = f"``{row['base']}[{bits[0]}:{bits[-1]}]``"
        pitch = f"{row['pitch']:.3f}" if row["pitch"] is not None else "-"
        table.append((name, len(bits), row["direction"], row["edge"], row["layer"],
                      row["places"][0], pitch, row["places"][-1]))
    return table


def strap_rows(macro):
    rows = []
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        by_layer = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            upright = Counter((x1 - x0) < (y1 - y0) for x0, y0, x1, y1 in boxes).most_common(1)[0][0]
            if upright:
                widths = [x1 - x0 for x0, _, x1, _ in boxes]
                centres = sorted({round((x0 + x1) / 2, 3) for x0, _, x1, _ in boxes})
            else:
                widths = [y1 - y0 for _, y0, _, y1 in boxes]
                centres = sorted({round((y0 + y1) / 2, 3) for _, y0, _, y1 in boxes})
            steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = steps.most_common(1)[0][0] if steps else 0.0
            rows.append((name, layer, "north-south" if upright else "east-west",
                         Counter(round(w, 3) for w in widths).most_common(1)[0][0],
                         len(centres), pitch, centres[0], centres[-1]))
    return rows


def rst_table(intro, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(value.ljust(width) for value, width in zip(row, widths))).rstrip()
    text = [f".. table:: {intro}", "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule]
    return "\n".join(text)


def tables(macro):
    ports = [(name, bits, direction, edge, layer, f"{first:.3f}", pitch, f"{last:.3f}")
             for name, bits, direction, edge, layer, first, pitch, last in port_rows(macro)]
    straps = [(f"``{name}``", layer, run, f"{width:.3f}", count, f"{pitch:.3f}", f"{first:.3f}", f"{last:.3f}")
              for name, layer, run, width, count, pitch, first, last in strap_rows(macro)]
    return {
        "pin": rst_table("Signal pins", ["Port", "Bits", "Dir", "Edge", "Layer", "First (um)", "Pitch (um)",
                                           "Last (um)"], ports),
        "strap": rst_table("Power pins", ["Net", "Layer", "Run", "Width (um)", "Count", "Pitch (um)",
                                          "First (um)", "Last (um)"], straps),
    }


def committed(doc, name):
    text = open(doc).read()
    begin, end = BEGIN.format(name), END.format(name)
    if begin not in text or end not in text:
        return None
    return text.split(begin, 1)[1].split(end, 1)[0].strip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--check", metavar="DOC", help="compare with the tables committed in DOC")
    parser.add_argument("--write", metavar="DOC", help="replace the tables in DOC")
    parser.add_argument("--prefix", default="", help="name of the macro's tables in DOC, such as tile")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    if "size" not in macro or not macro["pins"]:
        print(f"FAIL: {args.lef} holds no macro with pins")
        return 1
    generated = {f"{args.prefix} {name}".strip(): table for name, table in tables(macro).items()}

    if args.write:
        text = open(args.write).read()
        for name, table in generated.items():
            begin, end = BEGIN.format(name), END.format(name)
            if begin not in text or end not in text:
                print(f"FAIL: {args.write} has no {name} table between '{begin}' and '{end}'")
                return 1
            head, rest = text.split(begin, 1)
            text = head + begin + "\n\n" + table + "\n\n" + end + rest.split(end, 1)[1]
        open(args.write, "w").write(text)
        print(f"wrote the tables of {args.lef} into {args.write}")
        return 0

    if not args.check:
        for name, table in generated.items():
            print(BEGIN.format(name), "", table, "", END.format(name), "", sep="\n")
        return 0

    status = 0
    for name, table in generated.items():
        found = committed(args.check, name)
        if found is None:
            print(f"FAIL: {args.check} has no {name} table between '{BEGIN.format(name)}' and '{END.format(name)}'")
            status = 1
        elif found.strip() != table.strip():
            print(f"FAIL: the {name} table in {args.check} differs from {args.lef}")
            status = 1
        else:
            print(f"PASS: the {name} table in {args.check} matches {args.lef}")
    return status


if __name__ == "__main__":
    sys.exit(main())
