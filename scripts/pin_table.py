#!/usr/bin/env python3
# Pin tables from the abstract

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


class TableError(Exception):
    pass


def read_lef(path):
    """Outline and pins of the one macro: name -> (use, [(layer, x0, y0, x1, y1)])."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise TableError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                if layer is None:
                    raise TableError(f"pin {name} has a shape before its layer")
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise TableError(f"pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise TableError(f"{path} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    """The edge a pin shape touches, and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    return None, None


def signal_rows(width, height, pins):
    """One row for each bus or single pin on one edge and layer, in order along the edges."""
    groups = {}
    for name, (use, shapes) in pins.items():
        if use not in ("SIGNAL", "CLOCK"):
            continue
        if len(shapes) != 1:
            raise TableError(f"pin {name} has {len(shapes)} shapes, the table expects one")
        edge, position = edge_of(shapes[0], width, height)
        if edge is None:
            raise TableError(f"pin {name} touches no edge")
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        groups.setdefault((base, edge, shapes[0][0]), []).append((bit, position))
    rows = []
    for (base, edge, layer), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        positions = [position for _, position in members]
        if bits:
            label = f"``{base}[{max(bits)}:{min(bits)}]``" if len(bits) > 1 else f"``{base}[{bits[0]}]``"
            if len(bits) != max(bits) - min(bits) + 1:
                label = ", ".join(f"``{base}[{bit}]``" for bit in sorted(bits, reverse=True))
        else:
            label = f"``{base}``"
        if len(positions) > 1:
            place = f"{min(positions):.3f} to {max(positions):.3f}"
        else:
            place = f"{positions[0]:.3f}"
        rows.append((EDGES.index(edge), min(positions), label, edge, layer, len(members), place))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins):
    rows = []
    for name, (use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[4] - shape[2], 3) for shape in shapes})
        spans = sorted({(shape[1], shape[3]) for shape in shapes})
        centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
        rows.append((f"``{name}``", ", ".join(layers), len(shapes), ", ".join(f"{width:.2f}" for width in widths),
                     ", ".join(f"{x0:.2f} to {x1:.2f}" for x0, x1 in spans),
                     ", ".join(f"{centre:.2f}" for centre in centres)))
    if not rows:
        raise TableError("the abstract has no supply pins")
    return rows


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin and supply tables of the abstract as an RST include.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("output", help="RST file to write")
    arguments = parser.parse_args()
    try:
        width, height, pins = read_lef(arguments.lef)
        signals = signal_rows(width, height, pins)
        supplies = supply_rows(pins)
    except (OSError, TableError) as error:
        print(f"pin_table: {error}")
        return 1

    lines = [f".. Written by scripts/pin_table.py from {arguments.lef}, do not edit", ""]
    lines += list_table(("Pins", "Edge", "Layer", "Count", "Position along the edge (um)"), list(signals),
                        (30, 10, 10, 10, 40))
    lines += ["", f"Positions are pin centres, from the south edge on the west and east edges and from the west"
              f" edge on the north and south edges, in an outline of {width:.2f} x {height:.2f} um.", ""]
    lines += list_table(("Supply", "Layer", "Straps", "Width (um)", "Extent in x (um)", "Strap centres in y (um)"),
                        supplies, (10, 8, 8, 10, 16, 48))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(row[3] for row in signals)
    print(f"pin_table: {count} signal pins in {len(signals)} rows and {len(supplies)} supplies written to "
          f"{arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
