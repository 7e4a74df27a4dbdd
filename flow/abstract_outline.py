#!/usr/bin/env python3
"""Abstract obstructions cut to the die outline."""

import argparse
import re
import sys


def read_outline(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        sys.exit(f"abstract outline: no UNITS or DIEAREA in {def_path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def rectangles(points):
    """Split a rectilinear polygon into horizontal slabs, merging equal neighbours."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif x0 != x1 and y0 != y1:
            sys.exit("abstract outline: the die outline is not rectilinear")
    levels = sorted({y for _, y in points})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == bottom and slabs[-1][3] == spans:
            slabs[-1] = (slabs[-1][0], slabs[-1][1], top, spans)
        else:
            slabs.append((bottom, bottom, top, spans))
    return [(x0, bottom, x1, top) for bottom, _, top, spans in slabs for x0, x1 in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    points = read_outline(args.def_path)
    pieces = rectangles(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    if len(pieces) == 1:
        print(f"abstract outline: {args.def_path} is a rectangle, {args.lef} kept as written")
        return

    # Replace each obstruction over the whole bounding box by the outline's rectangles
    box_rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    with open(args.lef) as handle:
        lines = handle.readlines()
    output = []
    in_obstructions = False
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif stripped == "END" and in_obstructions:
            in_obstructions = False
        match = box_rect.match(line)
        if in_obstructions and match and all(abs(float(value) - bound) < 0.0005 for value, bound in zip(match.groups()[1:], box)):
            indent = match.group(1)
            output.extend(f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in pieces)
            replaced += 1
        else:
            output.append(line)
    if replaced == 0:
        sys.exit(f"abstract outline: no obstruction over the whole box in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.writelines(output)
    print(f"abstract outline: {replaced} obstructions cut to {len(pieces)} rectangles of the die outline in {args.lef}")


if __name__ == "__main__":
    main()
