#!/usr/bin/env python3
# IR hot spots of the flat map

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hot spots on the tile maps of the flat IR run")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the flat IR run")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the top, for the die outline")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="analysed power over the virus power")
    parser.add_argument("--partition-share", type=float, default=0.5, help="percent of the supply at the virus power")
    parser.add_argument("--margin-fraction", type=float, default=0.1, help="of the partition's share")
    parser.add_argument("--window", type=float, default=200.0, help="um each side of a tile")
    parser.add_argument("--side-band", type=float, default=150.0, help="um east of the column")
    parser.add_argument("--egress-depth", type=float, default=1000.0, help="um below the notch")
    parser.add_argument("--egress-reach", type=float, default=500.0, help="um west of the notch")
    parser.add_argument("--csv", type=Path, help="table of the hot spots, default DIR/hotspots.csv")
    return parser.parse_args()


def read_rows(path, columns):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle)
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            try:
                rows.append({name: row[name] if name in ("kind", "name") else float(row[name]) for name in columns})
            except (TypeError, ValueError):
                raise InputError(f"unparsed line {line} in {path}")
    if not rows:
        raise InputError(f"{path} is empty")
    return rows


# Read the die outline from the DEF header, and the notch of an L
def read_die(path):
    if not path.is_file():
        raise InputError(f"cannot read {path}")
    units = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise InputError(f"{path} has no DIEAREA")
        else:
            raise InputError(f"{path} has no DIEAREA")
    if not units:
        raise InputError(f"{path} gives no units before its DIEAREA")
    points = [(x / units, y / units) for x, y in points]
    if len(points) == 2:
        return points, None
    if len(points) != 6:
        raise InputError(f"the die of {path} is neither a rectangle nor an L")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    corner = [(x, y) for x, y in points if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    if len(corner) != 1:
        raise InputError(f"cannot find the notch of the die in {path}")
    return points, corner[0]


def region_of(x, y, partitions, notch, side_band, egress_depth, egress_reach):
    west = min(box[0] for box in partitions)
    east = max(box[2] for box in partitions)
    if x < west:
        return "strip"
    if x < east:
        return "corridor"
    if x < east + side_band:
        return "column east side"
    if notch and notch[1] - egress_depth <= y < notch[1] and x >= notch[0] - egress_reach:
        return "egress corner under the notch"
    return "band"


# Join tiles over the margin into 8-connected groups
def groups_of(mask):
    labels = numpy.zeros(mask.shape, dtype=int)
    count = 0
    for start in zip(*numpy.nonzero(mask)):
        if labels[start]:
            continue
        count += 1
        labels[start] = count
        stack = [start]
        while stack:
            column, row = stack.pop()
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    neighbour = (column + dc, row + dr)
                    if (0 <= neighbour[0] < mask.shape[0] and 0 <= neighbour[1] < mask.shape[1]
                            and mask[neighbour] and not labels[neighbour]):
                        labels[neighbour] = count
                        stack.append(neighbour)
    return labels, count


def main():
    arguments = parse_arguments()
    try:
        outline = read_rows(arguments.dir / "outline.csv", ["kind", "name", "x1_um", "y1_um", "x2_um", "y2_um"])
        partitions = [(row["x1_um"], row["y1_um"], row["x2_um"], row["y2_um"]) for row in outline
                      if row["kind"] == "partition"]
        if not partitions:
            raise InputError(f"{arguments.dir / 'outline.csv'} names no partition")
        _, notch = read_die(arguments.def_file)
        margin_pct = arguments.margin_fraction * arguments.partition_share * arguments.scale
        margin_mv = margin_pct / 100 * arguments.supply * 1e3
        print(f"ir hotspots: margin {margin_mv:.3f} mV ({margin_pct:.4f}% of {arguments.supply} V at"
              f" {arguments.scale} times the virus power), surroundings within {arguments.window:.0f} um")

        table = []
        for rail in arguments.rails:
            tiles = read_rows(arguments.dir / f"{rail}.tiles.csv", ["x_um", "y_um", "size_um", "drop_mv"])
            size = tiles[0]["size_um"]
            if size <= 0 or any(tile["size_um"] != size for tile in tiles):
                raise InputError(f"{rail}.tiles.csv has tiles of more than one size")

            # Lay the top's tiles on a grid, leaving the partitions out
            columns = int(max(tile["x_um"] for tile in tiles) / size) + 1
            rows = int(max(tile["y_um"] for tile in tiles) / size) + 1
            drops = numpy.full((columns, rows), numpy.nan)
            for tile in tiles:
                x = tile["x_um"] + size / 2
                y = tile["y_um"] + size / 2
                if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in partitions):
                    continue
                drops[int(round(tile["x_um"] / size)), int(round(tile["y_um"] / size))] = tile["drop_mv"]
            top = ~numpy.isnan(drops)
            if not top.any():
                raise InputError(f"{rail}.tiles.csv has no tile outside the partitions")

            # Measure each tile against the median of the top's tiles around it
            reach = int(round(arguments.window / size))
            surroundings = numpy.full(drops.shape, numpy.nan)
            for column, row in zip(*numpy.nonzero(top)):
                window = drops[max(0, column - reach):column + reach + 1, max(0, row - reach):row + reach + 1]
                surroundings[column, row] = numpy.nanmedian(window)
            excess = drops - surroundings
            texture = numpy.percentile(excess[top], 99.9)
            print(f"ir hotspots: {rail} {int(top.sum())} top tiles of {size:g} um, worst {numpy.nanmax(drops):.3f} mV,"
                  f" excess over the surroundings at the 99.9th percentile {texture:.3f} mV")

            labels, count = groups_of(numpy.where(top, excess, -1.0) > margin_mv)
            spots = []
            for label in range(1, count + 1):
                members = labels == label
                peak = numpy.unravel_index(numpy.nanargmax(numpy.where(members, drops, numpy.nan)), drops.shape)
                x = (peak[0] + 0.5) * size
                y = (peak[1] + 0.5) * size
                spots.append({
                    "rail": rail, "x_um": x, "y_um": y,
                    "region": region_of(x, y, partitions, notch, arguments.side_band,
                                        arguments.egress_depth, arguments.egress_reach),
                    "drop_mv": drops[peak], "drop_pct": drops[peak] / arguments.supply / 10,
                    "surroundings_mv": surroundings[peak], "excess_mv": excess[peak],
                    "area_um2": int(members.sum()) * size * size})
            spots.sort(key=lambda spot: -spot["excess_mv"])
            print(f"ir hotspots: {rail} {len(spots)} hot spots")
            for spot in spots:
                print(f"ir hotspots: {rail} ({spot['x_um']:.0f}, {spot['y_um']:.0f}) um, {spot['region']},"
                      f" {spot['drop_mv']:.2f} mV ({spot['drop_pct']:.3f}%), {spot['excess_mv']:.2f} mV over"
                      f" {spot['surroundings_mv']:.2f} mV around, {spot['area_um2']:.0f} um2")
            table.extend(spots)
    except InputError as error:
        print(f"ir hotspots: FAIL, {error}")
        return 1

    path = arguments.csv or arguments.dir / "hotspots.csv"
    fields = ["rail", "x_um", "y_um", "region", "drop_mv", "drop_pct", "surroundings_mv", "excess_mv", "area_um2"]
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for spot in table:
            writer.writerow({name: f"{value:.4f}" if isinstance(value, float) else value for name, value in spot.items()})
    print(f"ir hotspots: table in {path}")
    if table:
        print(f"ir hotspots: FAIL, {len(table)} hot spots stand over the margin")
        return 1
    print("ir hotspots: PASS, no hot spot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
