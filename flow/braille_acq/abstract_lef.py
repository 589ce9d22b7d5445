#!/usr/bin/env python3
"""Abstract of a hardened block for the top: every routing layer of the block closed
to the top, except a clearance around each signal pin.

Usage: abstract_lef.py STOCK.lef OUT.lef LAYER=WIDTH ...

STOCK is write_abstract_lef's output. Its pins are kept. Its obstructions follow the
block's own shapes, so the top's grid and router could use every gap between them:
in t16 the top's M5 supply straps ran inside the partitions between the partition's
wires, and after the partition's routed ECO moved a wire into such a gap the GDS had
a short from VSS into u_corr1. Here each routing layer of the block is one
obstruction over the whole block, less, on the layers of the signal pins, a
clearance around each pin (CLEAR_SIDE beside it, CLEAR_END beyond its inner end,
enough for the end-of-line rule of a wire that ends on the pin), and, on the layer
of the supply pins, the supply pins themselves. Layers the block does not route on
(its implant layers) keep the stock obstructions.

Each obstruction carries the layer's minimum width as its DESIGNRULEWIDTH. Taken as
wide metal, it asked 0.072 um of M5 spacing from a wire on a pin, and t17's route
ended with 462 such markers at the south pins; the block's own shapes there are
minimum-width wires, and its wide straps keep 0.3 um from its edges.
"""
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
ROUTING = re.compile(r"^M\d+$")

# Clearances beside and beyond each signal pin, on the pin's layer and the one above.
# M5: width 0.024, spacing 0.024, end of line 0.024 within 0.04 of the wire's side. On
# M6 the via up from the pin needs its landing: with less than 0.2 um either side of
# the pin the detailed router found no access point for it (DRT-0073), with 0.2 it did.
CLEAR = {0: (0.048, 0.06), 1: (0.2, 0.1)}


def split_macro(lines):
    """Header, pin blocks (name, lines), obstruction layers in order with their lines, trailer."""
    header, pins = [], []
    index = 0
    while not lines[index].startswith("  PIN "):
        header.append(lines[index])
        index += 1
    while lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if lines[index - 1].startswith("  END " + name):
                break
        pins.append((name, block))
    if not lines[index].startswith("  OBS"):
        raise SystemExit(f"abstract_lef: expected OBS after the pins, found: {lines[index].strip()}")
    index += 1
    obstructions = {}
    layer = None
    while not lines[index].startswith("  END"):
        match = LAYER.match(lines[index])
        rect = RECT.match(lines[index])
        if match:
            layer = match.group(1)
            obstructions[layer] = []
        elif rect and layer:
            obstructions[layer].append(lines[index])
        elif lines[index].strip():
            raise SystemExit(f"abstract_lef: unread obstruction line: {lines[index].strip()}")
        index += 1
    return header, pins, obstructions, lines[index + 1:]


def pin_rects(block):
    rects = []
    layer = None
    for line in block:
        match = LAYER.match(line)
        rect = RECT.match(line)
        if match:
            layer = match.group(1)
        elif rect:
            rects.append((layer, tuple(float(v) for v in rect.groups())))
    return rects


def complement(box, holes):
    """box less the union of holes, as rectangles: bands between the holes' y edges,
    each split in x around the holes that span it, then equal neighbouring bands merged"""
    x1, y1, x2, y2 = box
    holes = [(max(h[0], x1), max(h[1], y1), min(h[2], x2), min(h[3], y2)) for h in holes]
    holes = [h for h in holes if h[2] > h[0] and h[3] > h[1]]
    ys = sorted({y1, y2} | {h[1] for h in holes} | {h[3] for h in holes})
    bands = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((h[0], h[2]) for h in holes if h[1] <= low and h[3] >= high)
        free, at = [], x1
        for left, right in spans:
            if left > at:
                free.append((at, left))
            at = max(at, right)
        if at < x2:
            free.append((at, x2))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def clearance(rect, vertical, side, end):
    side, end = (side, end) if vertical else (end, side)
    return (rect[0] - side, rect[1] - end, rect[2] + side, rect[3] + end)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    widths = dict(arg.split("=") for arg in sys.argv[3:])
    lines = read(sys.argv[1])
    header, pins, obstructions, trailer = split_macro(lines)
    size = [SIZE.match(line) for line in header if SIZE.match(line)]
    if len(size) != 1:
        raise SystemExit("abstract_lef: no single SIZE line in the macro")
    box = (0.0, 0.0, float(size[0].group(1)), float(size[0].group(2)))

    routing = [layer for layer in obstructions if ROUTING.match(layer)]
    holes = {}
    signal = supply = 0
    for _, block in pins:
        text = "".join(block)
        power = "USE POWER" in text or "USE GROUND" in text
        for layer, rect in pin_rects(block):
            if power:
                holes.setdefault(layer, []).append(rect)
                supply += 1
                continue
            signal += 1
            vertical = (rect[3] - rect[1]) >= (rect[2] - rect[0])
            for step, (side, end) in CLEAR.items():
                index = routing.index(layer) + step if layer in routing else -1
                if 0 <= index < len(routing):
                    holes.setdefault(routing[index], []).append(clearance(rect, vertical, side, end))
    if not signal or not supply:
        raise SystemExit(f"abstract_lef: {signal} signal and {supply} supply pin shapes; both are needed")
    unknown = set(holes) - set(obstructions)
    if unknown:
        raise SystemExit(f"abstract_lef: pins on layers with no obstruction: {sorted(unknown)}")
    # Above the pin layer the block's own shapes must stay clear of the clearances: the
    # stock obstructions there, less the supply pins, may not reach into them
    signal_layers = {layer for _, block in pins if "USE POWER" not in "".join(block)
                     and "USE GROUND" not in "".join(block) for layer, _ in pin_rects(block)}
    above = {routing[routing.index(layer) + step] for layer in signal_layers for step in CLEAR
             if step > 0 and routing.index(layer) + step < len(routing)}
    for layer in sorted(above):
        supply_rects = [rect for _, block in pins for l, rect in pin_rects(block) if l == layer]
        shapes = [tuple(float(v) for v in RECT.match(line).groups()) for line in obstructions[layer]]
        shapes = [r for r in shapes if not any(overlaps(r, p) for p in supply_rects)]
        clashes = [(h, r) for h in holes[layer] for r in shapes if overlaps(h, r)]
        if clashes:
            raise SystemExit(f"abstract_lef: {len(clashes)} clearances on {layer} meet the block's shapes, first {clashes[0]}")

    out = list(header)
    for _, block in pins:
        out.extend(block)
    out.append("  OBS\n")
    counts = {}
    for layer, rect_lines in obstructions.items():
        if ROUTING.match(layer):
            if layer not in widths:
                raise SystemExit(f"abstract_lef: no minimum width given for {layer}")
            rects = complement(box, holes.get(layer, []))
            out.append(f"    LAYER {layer} DESIGNRULEWIDTH {widths[layer]} ;\n")
            out.extend("     RECT  %.3f %.3f %.3f %.3f ;\n" % rect for rect in rects)
            counts[layer] = len(rects)
        elif rect_lines:
            out.append(f"    LAYER {layer} ;\n")
            out.extend(rect_lines)
    out.append("  END\n")
    out.extend(trailer)
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    print("abstract_lef: %d signal and %d supply pin shapes; obstructions %s" % (
        signal, supply, ", ".join(f"{layer} {count}" for layer, count in counts.items())))


if __name__ == "__main__":
    main()
