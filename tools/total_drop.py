#!/usr/bin/env python3
"""Static drop of the partition and the top together, per rail, at 1.25 times virus power."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
RAIL_VOLTS = 0.63
ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")


class DropError(Exception):
    pass


def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise DropError(f"{path}: {error.strerror}")
    except ValueError as error:
        raise DropError(f"{path}: not JSON ({error})")

    try:
        ir = report["checks"]["ir"]
        items = {item["name"]: item for item in ir["items"]}
        worst_pct = float(ir["figures"]["ir_drop_pct"]["value"])
        top = report["top"]
    except (KeyError, TypeError, ValueError) as error:
        raise DropError(f"{path}: no ir section with items and ir_drop_pct ({error!r})")

    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise DropError(f"{path}: no item drop/{rail} in the ir section")
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise DropError(f"{path}: drop/{rail} not understood: {item.get('text')!r}")
        pct, mv = float(match.group(1)), float(match.group(2))
        if pct <= 0 or mv <= 0:
            raise DropError(f"{path}: drop/{rail} is not a positive drop: {item['text']!r}")
        drops[rail] = {"pct": pct, "mv": mv, "where": match.group(3), "status": item.get("status")}

    # The items must agree with the section's figure, which is the worse rail
    worse = max(drop["pct"] for drop in drops.values())
    if abs(worse - worst_pct) > 1e-4 * max(1.0, worst_pct):
        raise DropError(f"{path}: items give {worse}% but ir_drop_pct is {worst_pct}%")

    # Supply of the run, from its worst rail's percent and millivolts
    rail = max(drops, key=lambda name: drops[name]["pct"])
    supply = drops[rail]["mv"] / drops[rail]["pct"] / 10.0
    return top, report, drops, supply


def partition_gds(report, level):
    return {name: digest for name, digest in report.get("inputs", {}).items()
            if name.endswith("6_final.gds") and f"/{level}/" in name}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition", help="sign-off report of acq_corr")
    parser.add_argument("top", help="sign-off report of braille_acq")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    try:
        part_name, part_report, part, part_supply = read_drops(args.partition)
        top_name, top_report, top, top_supply = read_drops(args.top)
        if abs(part_supply - top_supply) > 0.01 * top_supply:
            raise DropError(f"the runs' supplies differ ({part_supply:.3f} and {top_supply:.3f} V), so their percents don't add")

        # The top must have been signed off on the partition's own layout
        own = partition_gds(part_report, part_name)
        used = partition_gds(top_report, part_name)
        if not own or not used:
            raise DropError(f"no {part_name} GDS among the reports' inputs, so the pair can't be matched")
        if own != used:
            raise DropError(f"{top_name} was signed off on another {part_name} layout than {args.partition} ({used} against {own})")
    except DropError as error:
        print(f"TOTAL-DROP FAIL: {error}")
        return 1

    print(f"Static drop per rail, {part_name} plus {top_name}, at {args.scale:g} x virus power (limit {args.limit:g}%)")
    print(f"{'rail':<6}{part_name:>10}{top_name:>13}{'sum':>9}{'x' + format(args.scale, 'g'):>9}"
          f"{'mV':>8}{'% of ' + format(RAIL_VOLTS, '.2f') + ' V':>13}  verdict")
    failed = []
    for rail in RAILS:
        total = part[rail]["pct"] + top[rail]["pct"]
        scaled = total * args.scale
        scaled_mv = (part[rail]["mv"] + top[rail]["mv"]) * args.scale
        verdict = "PASS" if scaled <= args.limit else "FAIL"
        if verdict == "FAIL":
            failed.append(f"{rail} {scaled:.2f}%")
        print(f"{rail:<6}{part[rail]['pct']:>9.3f}%{top[rail]['pct']:>12.3f}%{total:>8.3f}%{scaled:>8.3f}%"
              f"{scaled_mv:>8.1f}{scaled_mv / 10.0 / RAIL_VOLTS:>12.2f}%  {verdict}")
    print(f"Percents are of the {top_supply:.2f} V supply that both IR runs used, as sign-off counts them; "
          f"the % of {RAIL_VOLTS:.2f} V column is for information.")

    if failed:
        print(f"TOTAL-DROP FAIL: {', '.join(failed)} over {args.limit:g}%")
        return 1
    print("TOTAL-DROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
