#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro for the top: the macro's header (class,
origin, size, symmetry, site), every pin with its shapes, and the obstructions on
the routing layers must be equal. Obstructions on the Vt implant layers
(LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) follow the cells under them, and spare cells
in fill sites change them; they are counted and printed, not judged, since the top
reads the partition's implants from its GDS and routes on the metal layers.

    python3 eco/lef_compare.py NEW.lef REFERENCE.lef
"""
import re
import sys

IMPLANTS = {"LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP"}


def parse(path):
    """Header lines, pins (name -> lines) and obstruction shapes (layer -> lines)."""
    header, pins, obs = [], {}, {}
    section, name, layer = "header", None, None
    with open(path) as stream:
        for raw in stream:
            line = " ".join(raw.split())
            if not line:
                continue
            if section == "header":
                match = re.match(r"PIN (\S+)$", line)
                if match:
                    section, name = "pin", match.group(1)
                    pins[name] = []
                elif line == "OBS":
                    section = "obs"
                else:
                    header.append(line)
            elif section == "pin":
                pins[name].append(line)
                if line == f"END {name}":
                    section = "header"
            elif section == "obs":
                if line == "END":
                    section = "tail"
                    continue
                match = re.match(r"LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                    obs.setdefault(layer, [])
                if layer is None:
                    raise SystemExit(f"lef_compare: {path}: shape before a layer in OBS: {line}")
                obs[layer].append(line)
            else:
                header.append(line)
    if section not in ("tail", "header") or not pins:
        raise SystemExit(f"lef_compare: {path}: no pins, or a section without its end")
    return header, pins, obs


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    new, ref = parse(sys.argv[1]), parse(sys.argv[2])
    failures = []
    if new[0] != ref[0]:
        failures.append("the macro's header differs")
    if set(new[1]) != set(ref[1]):
        failures.append(f"pins differ: {sorted(set(new[1]) ^ set(ref[1]))[:5]}")
    moved = [pin for pin in new[1] if pin in ref[1] and new[1][pin] != ref[1][pin]]
    if moved:
        failures.append(f"{len(moved)} pins with other shapes, first {moved[0]}")
    layers = set(new[2]) | set(ref[2])
    routing = sorted(layer for layer in layers if layer not in IMPLANTS)
    for layer in routing:
        if new[2].get(layer) != ref[2].get(layer):
            failures.append(f"obstruction on {layer} differs")
    implant = sorted(layer for layer in layers if layer in IMPLANTS)
    changed = {layer: len(set(new[2].get(layer, [])) ^ set(ref[2].get(layer, []))) for layer in implant}
    print(f"lef_compare: {len(new[1])} pins, obstructions on {' '.join(routing)} compared; "
          f"implant obstructions not judged, shapes in one file only: "
          + ", ".join(f"{layer} {count}" for layer, count in changed.items()))
    if failures:
        print("FAIL lef_compare: " + "; ".join(failures))
        return 1
    print(f"PASS lef_compare: header, {len(new[1])} pins and the obstructions on {len(routing)} routing layers are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
