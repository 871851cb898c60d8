#!/usr/bin/env python3
"""Routing keep-outs beside the clock wires of a routed DEF, for an ECO's detailed route.

Reads the routed DEF of the start database and writes a Tcl list of rectangles, one for
each stretch of track that runs beside a clock wire (a net with USE CLOCK), one or more
pitches away on the same layer, and that no wire, via or supply shape of the start database
comes near. An ECO route that keeps out of them adds no wire beside a clock wire, so the
clock nets keep the coupling capacitance that they had, and the tree its insertion delays.
Tracks that the start database already uses beside a clock wire stay free for the nets that
the ECO reroutes. A clock net with a non-default rule gets no keep-out nearer than its own
spacing, which the router keeps anyway.

usage: clock_keepouts.py START.def OUT.tcl [--layers M3,M4,M5,M6,M7] [--pitches 2]
"""

import argparse
import bisect
import collections
import re
import sys

# Preferred direction, wire width and spacing of the ASAP7 routing layers (DEF units, 1 nm),
# from the technology LEF
LAYERS = {
    "M2": ("H", 18, 18),
    "M3": ("V", 18, 18),
    "M4": ("H", 24, 24),
    "M5": ("V", 24, 24),
    "M6": ("H", 32, 32),
    "M7": ("V", 32, 32),
}
# A keep-out ends this many pitches short of any shape on its own track, for the end-of-line
# rules, and is dropped if shorter than MIN_PITCHES pitches
END_PITCHES = 2
MIN_PITCHES = 2
# Half the side of the square taken for a via's landing on a layer: the wire width of the
# wider of the two layers at a signal via, and this much at a supply via, whose arrays are
# not read here
SUPPLY_VIA_HALF = 150

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"clock_keepouts: {message}")


def read_def(path):
    """Shapes per layer as rectangles, the clock nets' straight segments, the die and tracks."""
    rects = collections.defaultdict(list)
    clock_segments = []
    rules = {}
    rule = None
    net_rule = None
    tracks = {}
    die = None
    section = None
    net = None
    net_is_clock = False
    net_segments = []
    nets_read = 0
    special_read = 0

    def finish_net():
        if net is not None and net_is_clock:
            clock_segments.extend((net, net_rule) + segment for segment in net_segments)

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", text)]
                    die = tuple(values[:4])
                elif text.startswith("TRACKS"):
                    match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text)
                    if not match:
                        fail(f"cannot read {text}")
                    axis, start, count, step, layer = match.groups()
                    tracks.setdefault((layer, axis), (int(start), int(count), int(step)))
                elif text.startswith("NETS "):
                    section = "nets"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                elif text.startswith("NONDEFAULTRULES "):
                    section = "rules"
                continue
            if section == "rules":
                # Spacing of each non-default rule on each layer
                if text.startswith("END NONDEFAULTRULES"):
                    section = None
                elif text.startswith("- "):
                    rule = text.split()[1]
                    rules[rule] = {}
                else:
                    match = re.search(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)
                    if match and rule is not None:
                        rules[rule][match.group(1)] = int(match.group(3))
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                if section == "nets":
                    finish_net()
                section = None
                net = None
                continue
            if text.startswith("- "):
                if section == "nets":
                    finish_net()
                    nets_read += 1
                else:
                    special_read += 1
                net = text.split()[1]
                net_is_clock = False
                net_rule = None
                net_segments = []
            if section == "nets" and "USE CLOCK" in text:
                net_is_clock = True
            if section == "nets":
                found = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                if found:
                    net_rule = found.group(1)
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            width = None
            if section == "special":
                found = re.match(r"\s*(\d+)", rest)
                width = int(found.group(1)) if found else 0
            if "RECT" in rest:
                rect_text = rest.split("RECT", 1)[1]
                path_text = rest.split("RECT", 1)[0]
            else:
                rect_text = None
                path_text = rest
            points = []
            last_x = last_y = None
            for x, y in POINT.findall(path_text):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                points.append((last_x, last_y))
            if not points:
                continue
            if layer not in LAYERS:
                continue
            half = (width if width else LAYERS[layer][1]) // 2
            if rect_text is not None:
                values = [int(v) for v in re.findall(r"-?\d+", rect_text)[:4]]
                x, y = points[-1]
                rects[layer].append((x + values[0], y + values[1], x + values[2], y + values[3]))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                rects[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                if section == "nets":
                    net_segments.append((layer, x1, y1, x2, y2))
            # A via at the last point lands on this layer and the next one up
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", path_text.strip())
            if via and not via.group(1).startswith(("RECT", "MASK", "VIRTUAL")):
                x, y = points[-1]
                upper = f"M{int(layer[1:]) + 1}" if layer[1:].isdigit() else None
                for target in (layer, upper):
                    if target in LAYERS:
                        if section == "special":
                            size = SUPPLY_VIA_HALF
                        else:
                            size = max(LAYERS[layer][1] if layer in LAYERS else 0, LAYERS[target][1])
                        rects[target].append((x - size, y - size, x + size, y + size))
    if die is None:
        fail("no DIEAREA")
    if nets_read == 0:
        fail("no routed nets")
    if not clock_segments:
        fail("no clock net has a wire (USE CLOCK)")
    for name in {segment[1] for segment in clock_segments if segment[1] is not None}:
        if name not in rules:
            fail(f"clock net rule {name} is not among the DEF's non-default rules")
    return rects, clock_segments, tracks, die, nets_read, special_read, rules


def on_track(layer, coordinate, tracks):
    direction = LAYERS[layer][0]
    axis = "Y" if direction == "H" else "X"
    if (layer, axis) not in tracks:
        fail(f"no {axis} tracks on {layer}")
    start, count, step = tracks[(layer, axis)]
    return (coordinate - start) % step == 0 and start <= coordinate <= start + (count - 1) * step


def subtract(span, cuts):
    """Parts of the span [lo, hi] outside the sorted cut intervals."""
    lo, hi = span
    parts = []
    for cut_lo, cut_hi in cuts:
        if cut_hi <= lo or cut_lo >= hi:
            continue
        if cut_lo > lo:
            parts.append((lo, cut_lo))
        lo = max(lo, cut_hi)
        if lo >= hi:
            break
    if lo < hi:
        parts.append((lo, hi))
    return parts


def merge(intervals):
    merged = []
    for lo, hi in sorted(intervals):
        if merged and lo <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], hi))
        else:
            merged.append((lo, hi))
    return merged


def along_preferred(layer, x1, y1, x2, y2):
    """Track coordinate and span of a segment along its layer's preferred direction, or None."""
    direction = LAYERS[layer][0]
    if direction == "H" and y1 == y2 and x1 != x2:
        return y1, min(x1, x2), max(x1, x2)
    if direction == "V" and x1 == x2 and y1 != y2:
        return x1, min(y1, y2), max(y1, y2)
    return None


def strips(direction, coordinate, width, span, cuts, min_length):
    """Keep-outs of a wire's width along the coordinate, over the span less the cuts."""
    boxes = []
    for part_lo, part_hi in subtract(span, cuts):
        if part_hi - part_lo < min_length:
            continue
        if direction == "H":
            boxes.append((part_lo, coordinate - width // 2, part_hi, coordinate + width // 2))
        else:
            boxes.append((coordinate - width // 2, part_lo, coordinate + width // 2, part_hi))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start_def")
    parser.add_argument("out_tcl")
    parser.add_argument("--layers", default="M3,M4,M5,M6,M7")
    parser.add_argument("--pitches", type=int, default=2)
    parser.add_argument("--cross-nets", default="",
                        help="clock nets, comma separated, whose wires also get keep-outs on the layers above and below")
    args = parser.parse_args()
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in LAYERS:
            fail(f"no rule for layer {layer}")

    rects, clock_segments, tracks, die, nets_read, special_read, rules = read_def(args.start_def)

    # Candidate stretches per (layer, track coordinate), from every clock segment along the
    # preferred direction
    wanted = collections.defaultdict(list)
    for net, rule, layer, x1, y1, x2, y2 in clock_segments:
        if layer not in layers:
            continue
        direction, width, space = LAYERS[layer]
        pitch = width + space
        # A clock net with a non-default rule keeps its own spacing: a keep-out nearer than
        # that would break the rule against the clock wire itself
        rule_space = rules[rule].get(layer, space) if rule is not None else space
        segment = along_preferred(layer, x1, y1, x2, y2)
        if segment is None:
            continue
        coordinate, lo, hi = segment
        if not on_track(layer, coordinate, tracks):
            continue
        for step in range(1, args.pitches + 1):
            if step * pitch - width < rule_space:
                continue
            for side in (-1, 1):
                track = coordinate + side * step * pitch
                if on_track(layer, track, tracks):
                    wanted[(layer, track)].append((lo, hi))

    # Shapes near each track: any shape within a spacing of the keep-out's band takes its
    # stretch, and END_PITCHES more at each end
    by_layer = {}
    for layer in layers:
        direction = LAYERS[layer][0]
        shapes = []
        for x1, y1, x2, y2 in rects[layer]:
            if direction == "H":
                shapes.append((y1, y2, x1, x2))
            else:
                shapes.append((x1, x2, y1, y2))
        shapes.sort()
        by_layer[layer] = shapes
    widest = {layer: max((s[1] - s[0] for s in by_layer[layer]), default=0) for layer in layers}

    keepouts = []
    total = 0
    for (layer, track), spans in sorted(wanted.items()):
        direction, width, space = LAYERS[layer]
        pitch = width + space
        band_lo = track - width // 2 - space + 1
        band_hi = track + width // 2 + space - 1
        shapes = by_layer[layer]
        first = bisect.bisect_left(shapes, (band_lo - widest[layer] - 1,))
        cuts = []
        for index in range(first, len(shapes)):
            across_lo, across_hi, along_lo, along_hi = shapes[index]
            if across_lo > band_hi:
                break
            if across_hi < band_lo:
                continue
            cuts.append((along_lo - END_PITCHES * pitch, along_hi + END_PITCHES * pitch))
        cuts = merge(cuts)
        edge_lo, edge_hi = (die[0], die[2]) if direction == "H" else (die[1], die[3])
        for lo, hi in merge(spans):
            for box in strips(direction, track, width, (max(lo, edge_lo), min(hi, edge_hi)), cuts, MIN_PITCHES * pitch):
                keepouts.append((layer,) + box)
                total += max(box[2] - box[0], box[3] - box[1])

    # Keep-outs over and under the wires of the named clock nets, on the next layers up and
    # down, so that no new wire crosses them there. Each is a strip of the clock wire's
    # footprint, cut two pitches clear of every shape of that layer that comes within a
    # spacing of it, the crossing wires of the start database among them.
    cross_nets = {name.replace("\\", "") for name in args.cross_nets.split(",") if name}
    crossed = set()
    crossing_total = 0
    for net, rule, layer, x1, y1, x2, y2 in clock_segments:
        name = net.replace("\\", "")
        if name not in cross_nets or layer not in LAYERS:
            continue
        direction, width, _ = LAYERS[layer]
        segment = along_preferred(layer, x1, y1, x2, y2)
        if segment is None:
            continue
        coordinate, lo, hi = segment
        crossed.add(name)
        number = int(layer[1:])
        for other in (f"M{number - 1}", f"M{number + 1}"):
            if other not in layers:
                continue
            other_width, other_space = LAYERS[other][1], LAYERS[other][2]
            other_pitch = other_width + other_space
            band_lo = coordinate - width // 2 - other_space + 1
            band_hi = coordinate + width // 2 + other_space - 1
            cuts = []
            for rx1, ry1, rx2, ry2 in rects[other]:
                across_lo, across_hi, along_lo, along_hi = (ry1, ry2, rx1, rx2) if direction == "H" else (rx1, rx2, ry1, ry2)
                if across_hi < band_lo or across_lo > band_hi or along_hi < lo - END_PITCHES * other_pitch \
                        or along_lo > hi + END_PITCHES * other_pitch:
                    continue
                cuts.append((along_lo - END_PITCHES * other_pitch, along_hi + END_PITCHES * other_pitch))
            for box in strips(direction, coordinate, width, (lo, hi), merge(cuts), MIN_PITCHES * other_pitch):
                keepouts.append((other,) + box)
                crossing_total += box[2] - box[0] if direction == "H" else box[3] - box[1]
    missing = sorted(cross_nets - crossed)
    if missing:
        fail(f"no wire on {args.layers} of the clock nets {', '.join(missing)}")
    total += crossing_total

    with open(args.out_tcl, "w") as handle:
        handle.write(f"# Written by scripts/clock_keepouts.py from {args.start_def}: {len(keepouts)} keep-outs\n")
        handle.write(f"# beside the clock wires on {args.layers}, up to {args.pitches} pitches away, "
                     f"{total / 1000:.1f} um of track\n")
        handle.write("set eco_clock_keepouts {\n")
        for layer, x1, y1, x2, y2 in keepouts:
            handle.write(f"  {{{layer} {x1} {y1} {x2} {y2}}}\n")
        handle.write("}\n")
    clock_length = sum(abs(x2 - x1) + abs(y2 - y1) for _, _, layer, x1, y1, x2, y2 in clock_segments if layer in layers)
    print(f"clock_keepouts: {nets_read} nets and {special_read} supply nets read, "
          f"{len(set(s[0] for s in clock_segments))} clock nets with {clock_length / 1000:.1f} um of wire on {args.layers}; "
          f"{len(keepouts)} keep-outs, {total / 1000:.1f} um of track, {crossing_total / 1000:.1f} um of it over and "
          f"under {len(crossed)} clock nets")


if __name__ == "__main__":
    main()
