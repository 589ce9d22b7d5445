#!/usr/bin/env python3
"""Abstract of a hardened block whose pins carry the end of their own joining wire.

Usage: pin_wires.py MERGED.lef EXACT.lef OUT.lef

MERGED is write_abstract_lef's default output, EXACT the same block written with
-bloat_factor 0. On each layer that holds signal pins, the merged obstructions are
replaced by the exact shapes, and the part of each exact shape that lies within
REACH um of a pin joins that pin's port. The rest of the shape stays an obstruction:
joined whole, a wire that runs deep into the block let the global router reach the
pin in the block's middle.
"""
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def split_macro(lines):
    """Header, pin blocks (name, lines), obstruction lines by layer, trailer."""
    header, pins, trailer = [], [], []
    obstructions = defaultdict(list)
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
        raise SystemExit(f"pin_wires: expected OBS after the pins, found: {lines[index].strip()}")
    index += 1
    layer = None
    while not lines[index].startswith("  END"):
        match = LAYER.match(lines[index])
        rect = RECT.match(lines[index])
        if match:
            layer = match.group(1)
        elif rect and layer:
            obstructions[layer].append(tuple(float(v) for v in rect.groups()))
        elif lines[index].strip():
            raise SystemExit(f"pin_wires: unread obstruction line: {lines[index].strip()}")
        index += 1
    index += 1
    trailer = lines[index:]
    return header, pins, obstructions, trailer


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


REACH = 1.0


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    merged = split_macro(read(sys.argv[1]))
    exact = split_macro(read(sys.argv[2]))
    header, pins, obstructions, trailer = merged
    exact_obs = exact[2]

    signal_pins = [(name, block) for name, block in pins if "USE POWER" not in "".join(block)
                   and "USE GROUND" not in "".join(block)]
    pin_layers = {layer for _, block in signal_pins for layer, _ in pin_rects(block)}
    if not pin_layers:
        raise SystemExit("pin_wires: no signal pin found")

    # Buckets of exact shapes on the pin layers, 2 um wide
    buckets = defaultdict(list)
    for layer in pin_layers:
        for number, rect in enumerate(exact_obs[layer]):
            for bx in range(int(rect[0] // 2), int(rect[2] // 2) + 1):
                for by in range(int(rect[1] // 2), int(rect[3] // 2) + 1):
                    buckets[layer, bx, by].append(number)

    def neighbours(layer, rect):
        for bx in range(int(rect[0] // 2), int(rect[2] // 2) + 1):
            for by in range(int(rect[1] // 2), int(rect[3] // 2) + 1):
                for number in buckets.get((layer, bx, by), ()):
                    if touches(rect, exact_obs[layer][number]):
                        yield number

    def clip(rect, box):
        return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))

    def subtract(rect, box):
        """rect minus box, as up to four rectangles"""
        if not touches(rect, box) or clip(rect, box)[0] >= clip(rect, box)[2] or clip(rect, box)[1] >= clip(rect, box)[3]:
            return [rect]
        x1, y1, x2, y2 = rect
        bx1, by1, bx2, by2 = clip(rect, box)
        pieces = [(x1, y1, x2, by1), (x1, by2, x2, y2), (x1, by1, bx1, by2), (bx2, by1, x2, by2)]
        return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]

    remaining = {layer: {number: [rect] for number, rect in enumerate(exact_obs[layer])} for layer in pin_layers}
    joined = defaultdict(list)
    for name, block in signal_pins:
        for layer, rect in pin_rects(block):
            box = (rect[0] - REACH, rect[1] - REACH, rect[2] + REACH, rect[3] + REACH)
            for number in set(neighbours(layer, rect)):
                part = clip(exact_obs[layer][number], box)
                if part[2] <= part[0] or part[3] <= part[1]:
                    continue
                joined[name].append((layer, part))
                remaining[layer][number] = [piece for kept in remaining[layer][number] for piece in subtract(kept, box)]

    out = list(header)
    for name, block in pins:
        extra = joined.get(name)
        if extra:
            end_port = max(i for i, line in enumerate(block) if line.strip() == "END")
            added = []
            for layer in sorted({layer for layer, _ in extra}):
                added.append(f"      LAYER {layer} ;\n")
                for _, rect in sorted(r for r in extra if r[0] == layer):
                    added.append("        RECT  %.3f %.3f %.3f %.3f ;\n" % rect)
            block = block[:end_port] + added + block[end_port:]
        out.extend(block)

    out.append("  OBS\n")
    for layer in list(obstructions) + [l for l in exact_obs if l not in obstructions]:
        if layer in pin_layers:
            rects = [piece for pieces in remaining[layer].values() for piece in pieces]
        else:
            rects = obstructions[layer]
        if not rects:
            continue
        out.append(f"    LAYER {layer} ;\n")
        out.extend("     RECT  %.3f %.3f %.3f %.3f ;\n" % rect for rect in rects)
    out.append("  END\n")
    out.extend(trailer)
    with open(sys.argv[3], "w") as handle:
        handle.writelines(out)
    moved = sum(len(v) for v in joined.values())
    print(f"pin_wires: {moved} shapes joined {len(joined)} of {len(signal_pins)} signal pins on {', '.join(sorted(pin_layers))}")


if __name__ == "__main__":
    main()
