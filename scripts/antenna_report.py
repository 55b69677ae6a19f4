#!/usr/bin/env python3
# Gates over the antenna ratio in a report of the stricter antenna deck
#
# usage: $PYTHON_EXE scripts/antenna_report.py REPORT [--limit RATIO]

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
PROPERTY = re.compile(r"\[#(\w+)\]\s*\w+:\s*(\S+)")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


class ReportError(Exception):
    pass


def centre(shape):
    points = [(float(x), float(y)) for x, y in POINT.findall(shape)]
    if not points:
        raise ReportError(f"marker without a location: {shape}")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("categories") is None:
        raise ReportError(f"{path} is not a KLayout report database")

    top = root.findtext("top-cell") or "?"
    categories = {category.findtext("name") for category in root.find("categories")}
    if not any(name and name.startswith("Ant.") for name in categories):
        raise ReportError(f"{path} has no antenna category")
    missing = [layer for layer in LAYERS if f"Ant.b_{layer}" not in categories]
    if missing:
        raise ReportError(f"{path} has no category Ant.b_{missing[0]}, so the metal rule did not run")

    gates = {}
    others = []
    items = root.find("items")
    for item in [] if items is None else items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or top
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if not value.startswith("[#")]
        if not shapes:
            raise ReportError(f"marker of {category} without a location")
        location = centre(shapes[0])

        # Rules other than the metal ratio have no allowance
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.e") or layer not in CUMULATIVE:
            others.append((category, cell, location))
            continue

        properties = dict(PROPERTY.findall(" ".join(values)))
        if CUMULATIVE[layer] not in properties:
            raise ReportError(f"marker of {category} at {location} has no {CUMULATIVE[layer]}")
        ratio = float(properties[CUMULATIVE[layer]])

        # One gate is marked once for each layer at which it is over the
        # limit. It keeps its largest ratio, with the lowest layer that
        # reaches it.
        key = (cell, shapes[0])
        if key not in gates or ratio > gates[key][0] or \
                (ratio == gates[key][0] and LAYERS.index(layer) < LAYERS.index(gates[key][1])):
            gates[key] = (ratio, layer, cell, location)
    return top, gates, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=220.0)
    args = parser.parse_args()
    limit = f"{args.limit:g}"

    if not os.path.isfile(args.report):
        print(f"FAIL: no report at {args.report}")
        print("antenna_strict: FAIL, no report")
        return 1
    try:
        top, gates, others = read_report(args.report)
    except ReportError as error:
        print(f"FAIL: {error}")
        print("antenna_strict: FAIL, no gate judged")
        return 1

    ranked = sorted(gates.values(), key=lambda gate: gate[0], reverse=True)
    over = [gate for gate in ranked if gate[0] > args.limit]
    print(f"gates: {len(gates)}")
    print(f"gates over {limit}: {len(over)}")
    if ranked:
        ratio, layer, cell, (x, y) = ranked[0]
        print(f"worst: {ratio:.1f} on {layer} at ({x}, {y}) in {cell}")

    for ratio, layer, cell, (x, y) in over:
        print(f"FAIL: gate at ({x}, {y}) in {cell}, ratio {ratio:.1f} on {layer}")
    for category, cell, (x, y) in others:
        print(f"FAIL: marker of {category} at ({x}, {y}) in {cell}")

    if over or others:
        extra = f", {len(others)} markers of other rules" if others else ""
        print(f"antenna_strict: {top} FAIL, {len(over)} of {len(gates)} gates over {limit}{extra}")
        return 1
    print(f"antenna_strict: {top} PASS, {len(gates)} gates, none over {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
