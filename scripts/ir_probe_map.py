#!/usr/bin/env python3
import argparse
import csv
import math
import sys

COLUMNS = ["x_um", "y_um", "current_ma", "vdd_drop_mv", "vss_rise_mv"]
VALUES = {"current": ("current_ma", "mA", "{:5.2f}"), "vdd": ("vdd_drop_mv", "mV", "{:5.1f}"),
          "vss": ("vss_rise_mv", "mV", "{:5.1f}")}


def fail(message):
    sys.exit(f"probe map: {message}")


def read_tiles(path, column):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tiles = {}
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != COLUMNS:
            fail(f"{path}: header is not {','.join(COLUMNS)}")
        index = COLUMNS.index(column)
        for line_number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {line_number}: {len(row)} fields, the header has {len(COLUMNS)}")
            try:
                x, y = float(row[0]), float(row[1])
                value = float(row[index]) if row[index] else None
            except ValueError:
                fail(f"{path} line {line_number}: not a number in '{','.join(row)}'")
            if value is not None and not math.isfinite(value):
                fail(f"{path} line {line_number}: not a finite number")
            tiles[x, y] = value
    if not tiles:
        fail(f"{path} has a header and no tiles")
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tiles", help="tile file of the grid probe")
    parser.add_argument("--value", choices=sorted(VALUES), default="current")
    args = parser.parse_args()

    column, unit, cell = VALUES[args.value]
    tiles = read_tiles(args.tiles, column)
    xs = sorted({x for x, _ in tiles})
    ys = sorted({y for _, y in tiles}, reverse=True)
    blank = " " * len(cell.format(0.0))

    # NORTH ROW FIRST
    # Current tiles end in the row's total and a last line of column totals,
    # drop tiles in the row's worst.
    total = args.value == "current"
    print(f"{column} per tile, rows from y = {ys[0]:g} um down, columns from x = {xs[0]:g} um")
    for y in ys:
        values = [tiles.get((x, y)) for x in xs]
        known = [value for value in values if value is not None]
        summary = sum(known) if total else max(known, default=0.0)
        line = " ".join(blank if value is None else cell.format(value) for value in values)
        print(f"{y:6g} {line} | {summary:7.2f} {unit}")
    if total:
        sums = [sum(tiles.get((x, y)) or 0.0 for y in ys) for x in xs]
        print(f"{'sum':>6} " + " ".join(cell.format(value) for value in sums))
        print(f"total {sum(sums):.2f} {unit}")
    else:
        worst = max((value for value in tiles.values() if value is not None), default=None)
        if worst is None:
            fail(f"{args.tiles}: no tile holds a {column} figure")
        print(f"worst {worst:.2f} {unit}")


if __name__ == "__main__":
    main()
