#!/usr/bin/env python3
"""Static IR drop maps of the sign-off runs, one PNG per level and rail."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

RAILS = ("VDD", "VSS")
RAIL_VOLTS = 0.63
CSV_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Bin size in um and pixels per bin, by level
GRID = {"acq_corr": (0.54, 4), "braille_acq": (1.08, 2)}
DEFAULT_GRID = (1.0, 2)

# Dark blue through green and yellow to red
COLOURS = np.array([[20, 30, 110], [30, 110, 200], [40, 180, 150], [150, 210, 60],
                    [250, 200, 40], [240, 110, 30], [190, 20, 20]], dtype=float)
EMPTY = (205, 205, 205)

LAYOUT_SCRIPT = """
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
box = lambda b: [b.xMin() / unit, b.yMin() / unit, b.xMax() / unit, b.yMax() / unit]
macros = [{"name": inst.getName(), "master": inst.getMaster().getName(), "box": box(inst.getBBox())}
          for inst in block.getInsts() if inst.getMaster().isBlock()]
print("LAYOUT " + json.dumps({"die": box(block.getDieArea()), "macros": macros}))
"""


class MapError(Exception):
    pass


def load_report(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        power = report["checks"]["power"]
        power_mw = float(power["figures"]["power_mw"]["value"])
        total = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
        raise MapError(f"{path}: no power figure ({error!r})")
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not workload:
        raise MapError(f"{path}: power item 'total' not understood: {total}")
    return report, power_mw, workload.groups()


def read_supply(run, rail):
    path = os.path.join(run, "ir", f"{rail}.log")
    try:
        text = open(path).read()
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    try:
        return float(supply.group(1)), float(worst.group(1)), last_digit(worst.group(1))
    except (AttributeError, ValueError):
        raise MapError(f"{path}: no IR report")


def last_digit(number):
    mantissa, _, exponent = number.lower().partition("e")
    decimals = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 10.0 ** (int(exponent or 0) - decimals)


def read_voltages(path, rail):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"{path}: {error.strerror}")
    names, points = [], []
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise MapError(f"{path}: header {header} is not {CSV_HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6 or row[1] != rail:
                raise MapError(f"{path}:{number}: not a {rail} pin: {row}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise MapError(f"{path}:{number}: unparsable: {row}")
            names.append(row[0])
    if not points:
        raise MapError(f"{path}: no pins")
    values = np.array(points)
    return names, values[:, 0], values[:, 1], values[:, 2]


def read_layout(report):
    odbs = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    top = report.get("top", "")
    odbs = [name for name in odbs if f"/{top}/" in name] or odbs
    if len(odbs) != 1:
        raise MapError(f"report inputs name {len(odbs)} databases of {top}")
    path = odbs[0]
    if not os.path.exists(path):
        raise MapError(f"{path}: missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    if digest.hexdigest() != report["inputs"][path]:
        print(f"note: {path} changed since the sign-off run, outlines are the current ones")

    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(LAYOUT_SCRIPT)
    try:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", script.name, path],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = [line for line in result.stdout.splitlines() if line.startswith("LAYOUT ")]
    if result.returncode or not lines:
        raise MapError(f"{path}: openroad could not read the layout\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return path, json.loads(lines[0][7:])


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    return np.stack([np.interp(fraction, np.arange(len(COLOURS)), COLOURS[:, channel]) for channel in range(3)], axis=-1)


def nice_step(span):
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10):
        if span / step <= 8:
            return step
    return 20


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def draw_map(level, rail, run, report_facts, layout, out, work):
    power_mw, (workload, mode, corner) = report_facts
    supply, _, _ = read_supply(run, "VDD")
    _, logged, unit = read_supply(run, rail)
    csv_path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    names, x, y, volts = read_voltages(csv_path, rail)
    drop = (supply - volts if rail == "VDD" else volts) * 1000.0

    # The CSV and the solver's log must agree on the worst drop, to the log's last digit
    if abs(drop.max() / 1000.0 - logged) > unit:
        raise MapError(f"{csv_path}: worst drop {drop.max():.3f} mV, the log says {logged * 1000:.3f} mV")

    # Bin the pins, keeping the largest drop in each bin
    bin_um, zoom = GRID.get(level, DEFAULT_GRID)
    x0, y0, x1, y1 = layout["die"]
    columns = int(np.ceil((x1 - x0) / bin_um))
    rows = int(np.ceil((y1 - y0) / bin_um))
    column = np.clip(((x - x0) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((y1 - y) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drop)

    # Wide cells leave one-bin holes between their pins, which the neighbours fill
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)

    worst = int(np.argmax(drop))
    worst_mv = float(drop[worst])
    step = nice_step(worst_mv)
    top_mv = step * np.ceil(worst_mv / step)

    image = colour(grid / top_mv).astype(np.uint8)
    image[grid < 0] = EMPTY
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    scale = zoom / bin_um

    # Canvas: title band, map, colour bar with mV and percent labels
    margin, title_height, bar_width, label_width = 20, 80, 22, 150
    map_height, map_width = image.shape[:2]
    width = margin + map_width + 30 + bar_width + label_width
    height = title_height + map_height + margin + 24
    canvas = np.full((height, width, 3), 255, dtype=np.uint8)
    canvas[title_height:title_height + map_height, margin:margin + map_width] = image
    bar_left = margin + map_width + 30
    ramp = colour(np.linspace(1.0, 0.0, map_height))[:, None, :].repeat(bar_width, axis=1)
    canvas[title_height:title_height + map_height, bar_left:bar_left + bar_width] = ramp.astype(np.uint8)

    def place(ux, uy):
        return margin + (ux - x0) * scale, title_height + (y1 - uy) * scale

    draw = ["font 'DejaVu-Sans'", "stroke-antialias 1", "text-antialias 1"]
    draw += ["fill none", "stroke black", "stroke-width 1",
             "rectangle %.1f,%.1f %.1f,%.1f" % (margin - 0.5, title_height - 0.5, margin + map_width - 0.5, title_height + map_height - 0.5),
             "rectangle %.1f,%.1f %.1f,%.1f" % (bar_left - 0.5, title_height - 0.5, bar_left + bar_width - 0.5, title_height + map_height - 0.5)]

    # Macro outlines, the partitions named
    for macro in layout["macros"]:
        left, top = place(macro["box"][0], macro["box"][3])
        right, bottom = place(macro["box"][2], macro["box"][1])
        hardened = not macro["master"].startswith("fakeram")
        draw += ["fill none", "stroke %s" % ("white" if hardened else "gray40"), "stroke-width %d" % (2 if hardened else 1),
                 "rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom)]
        if hardened:
            draw += ["stroke none", "fill white", "font-size 13",
                     "text %.1f,%.1f %s" % (left + 5, top + 16, quote(macro["name"]))]

    # Worst point
    px, py = place(x[worst], y[worst])
    draw += ["fill none", "stroke black", "stroke-width 3", "circle %.1f,%.1f %.1f,%.1f" % (px, py, px + 9, py),
             "stroke magenta", "stroke-width 2", "circle %.1f,%.1f %.1f,%.1f" % (px, py, px + 9, py),
             "line %.1f,%.1f %.1f,%.1f" % (px - 14, py, px + 14, py), "line %.1f,%.1f %.1f,%.1f" % (px, py - 14, px, py + 14)]
    label = "worst %.2f mV" % worst_mv
    label_x = px + 14 if px + 14 + 110 < margin + map_width else px - 124
    label_y = py - 12 if py - 24 > title_height else py + 26
    draw += ["stroke white", "stroke-width 3", "fill black", "font-size 13", "text %.1f,%.1f %s" % (label_x, label_y, quote(label)),
             "stroke none", "text %.1f,%.1f %s" % (label_x, label_y, quote(label))]

    # Scale: mV beside the bar, percent of the rail voltage beyond it
    draw += ["stroke none", "fill black", "font-size 12",
             "text %d,%d 'mV'" % (bar_left + bar_width + 8, title_height - 14),
             "text %d,%d %s" % (bar_left + bar_width + 62, title_height - 14, quote("%% of %.2f V" % RAIL_VOLTS))]
    for tick in np.arange(0.0, top_mv + step / 2, step):
        ty = title_height + map_height - 1 - tick / top_mv * (map_height - 1)
        draw += ["stroke black", "stroke-width 1",
                 "line %.1f,%.1f %.1f,%.1f" % (bar_left + bar_width, ty, bar_left + bar_width + 5, ty), "stroke none",
                 "text %.1f,%.1f %s" % (bar_left + bar_width + 8, ty + 4, quote("%g" % round(tick, 3))),
                 "text %.1f,%.1f %s" % (bar_left + bar_width + 62, ty + 4, quote("%.2f" % (tick / 10.0 / RAIL_VOLTS)))]

    # Title: what the map shows and where it came from
    instance = names[worst]
    first = "%s %s static drop at %.1f mW (%s, mode %s, corner %s, %.2f V)" % (level, rail, power_mw, workload, mode, corner, supply)
    second = "worst %.2f mV (%.2f%% of %.2f V, %.2f%% of %.2f V) at %s (%.2f, %.2f) um" % (
        worst_mv, worst_mv / 10.0 / supply, supply, worst_mv / 10.0 / RAIL_VOLTS, RAIL_VOLTS, instance, x[worst], y[worst])
    third = "sign-off run %s, %s.voltage.csv; grey: no cell pin" % (run.rstrip("/"), rail)
    draw += ["stroke none", "fill black", "font-size 15", "text %d,20 %s" % (margin, quote(first)),
             "font-size 12", "text %d,40 %s" % (margin, quote(second)), "text %d,56 %s" % (margin, quote(third))]

    os.makedirs(work, exist_ok=True)
    raw = os.path.join(work, f"ir_{level}_{rail}.ppm")
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height) + canvas.tobytes())
    os.makedirs(out, exist_ok=True)
    png = os.path.join(out, f"ir_{level}_{rail}.png")
    if os.path.exists(png):
        os.unlink(png)
    result = subprocess.run(["convert", raw, "-draw", "\n".join(draw), "-strip",
                             "-define", "png:exclude-chunks=date,time", "-type", "TrueColor", png],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(png):
        raise MapError(f"{png}: convert failed: {result.stderr.strip()}")
    print("%s %s: worst %.2f mV (%.3f%% of %.2f V) at %s (%.2f, %.2f), %d pins, %s" % (
        level, rail, worst_mv, worst_mv / 10.0 / supply, supply, instance, x[worst], y[worst], len(drop), png))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, e.g. build/signoff/acq_corr")
    parser.add_argument("--out", default="doc/pictures")
    parser.add_argument("--work", default="build/ir_maps")
    args = parser.parse_args()

    failed = False
    for run in args.runs:
        try:
            report, power_mw, workload = load_report(run)
            level = report.get("top") or report.get("name")
            _, layout = read_layout(report)
            for rail in RAILS:
                draw_map(level, rail, run, (power_mw, workload), layout, args.out, args.work)
        except MapError as error:
            print(f"ir-maps FAIL {run}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
