#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np

# VOLTAGE FILE COLUMNS
# The sign-off command's help does not state the columns of its voltage file, so they are taken from the header
# line. Names are compared in lower case without spaces, with the unit that each one implies.
X_COLUMNS = {"xlocation": 1.0, "x": 1.0, "x_um": 1.0, "x(um)": 1.0}
Y_COLUMNS = {"ylocation": 1.0, "y": 1.0, "y_um": 1.0, "y(um)": 1.0}
VOLTAGE_COLUMNS = {"voltage": 1.0, "v": 1.0, "voltage_v": 1.0, "voltage(v)": 1.0, "voltage_mv": 1e-3}

# PICTURE LAYOUT
MAP_WIDTH = 600
MAP_HEIGHT_MAX = 440
LEFT = 84
TOP = 72
BAR_GAP = 36
BAR_WIDTH = 22
RIGHT = 96
BOTTOM = 64
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_DATA = (205, 205, 205)

# Colour scale from low to high drop
SCALE = [
    (0.00, (48, 18, 59)),
    (0.15, (67, 97, 221)),
    (0.35, (40, 188, 235)),
    (0.50, (50, 240, 150)),
    (0.65, (165, 250, 55)),
    (0.80, (250, 185, 45)),
    (0.92, (225, 80, 20)),
    (1.00, (122, 4, 3)),
]

FONT = kdb.TextGenerator.default_generator()
FONT_DBU = 0.001
CAP_HEIGHT = 700  # font units at FONT_DBU
CELL_HEIGHT = 800


def fail(message):
    sys.exit(f"ir map: {message}")


def column(header, names):
    found = [index for index, name in enumerate(header) if name.strip().lower().replace(" ", "") in names]
    if len(found) != 1:
        return None
    index = found[0]
    return index, names[header[index].strip().lower().replace(" ", "")]


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            fail(f"{path} is empty")
        x_column = column(header, X_COLUMNS)
        y_column = column(header, Y_COLUMNS)
        voltage_column = column(header, VOLTAGE_COLUMNS)
        if x_column is None or y_column is None or voltage_column is None:
            fail(f"{path}: unknown header '{','.join(header)}'; expected one column each for x and y in um and for "
                 f"the voltage, such as 'Instance,Terminal,Layer,X location,Y location,Voltage'")
        points = []
        for line_number, row in enumerate(rows, start=2):
            if not row:
                continue
            if len(row) != len(header):
                fail(f"{path} line {line_number}: {len(row)} fields, the header has {len(header)}")
            try:
                point = [float(row[index]) * scale for index, scale in (x_column, y_column, voltage_column)]
            except ValueError:
                fail(f"{path} line {line_number}: not a number in '{','.join(row)}'")
            if not all(math.isfinite(value) for value in point):
                fail(f"{path} line {line_number}: not a finite number in '{','.join(row)}'")
            points.append(point)
    if not points:
        fail(f"{path} has a header and no data")
    return np.array(points)


# BINNING
# Each bin shows the largest drop of its nodes. A bin without nodes takes the largest drop of its eight neighbours,
# and stays grey where they have none either (inside macros, outside the rows).
def bin_drops(x, y, drop):
    x_low, x_high, y_low, y_high = x.min(), x.max(), y.min(), y.max()
    width = max(x_high - x_low, 1e-3)
    height = max(y_high - y_low, 1e-3)
    size = max(math.sqrt(width * height / len(drop)), 0.5)
    columns = max(1, int(math.ceil(width / size)))
    rows = max(1, int(math.ceil(height / size)))
    column_index = np.minimum(((x - x_low) / width * columns).astype(int), columns - 1)
    row_index = np.minimum(((y - y_low) / height * rows).astype(int), rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row_index, column_index), drop)
    padded = np.pad(grid, 1, constant_values=-np.inf)
    neighbours = np.max([padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + columns]
                         for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
    filled = np.where(np.isfinite(grid), grid, neighbours)
    return filled, (x_low, x_high, y_low, y_high)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    stops = np.array([stop for stop, _ in SCALE])
    table = np.array([colour for _, colour in SCALE], dtype=float)
    return np.stack([np.interp(fraction, stops, table[:, channel]) for channel in range(3)], axis=-1)


def nice_ticks(low, high, count=5):
    span = high - low
    if span <= 0:
        return [low]
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    step = min((factor * magnitude for factor in (1, 2, 2.5, 5, 10) if factor * magnitude >= raw))
    first = math.ceil(low / step - 1e-9) * step
    ticks = []
    value = first
    while value <= high + 1e-9 * step:
        ticks.append(round(value, 10))
        value += step
    return ticks


def label(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# TEXT
# Glyphs come from KLayout's stroke font as polygons, which are rasterized with their pixel coverage.
def text_mask(text, cap_pixels):
    region = FONT.text(text, FONT_DBU, 1.0)
    if region.is_empty():
        return np.zeros((1, 1))
    pitch = max(1, int(round(CAP_HEIGHT / cap_pixels)))
    box = region.bbox()
    columns = int(math.ceil(box.right / pitch)) + 2
    rows = int(math.ceil(CELL_HEIGHT / pitch)) + 2
    origin = kdb.Point(-pitch, -pitch)
    coverage = np.array(region.rasterize(origin, kdb.Vector(pitch, pitch), columns, rows), dtype=float)
    return np.flipud(np.clip(coverage / (pitch * pitch), 0.0, 1.0))


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255.0)

    def rectangle(self, left, top, width, height, colour):
        self.pixels[top:top + height, left:left + width] = colour

    def text(self, text, x, y, cap_pixels, align="left", rotate=False, colour=BLACK):
        mask = text_mask(text, cap_pixels)
        if rotate:
            mask = np.rot90(mask)
        height, width = mask.shape
        if align == "center":
            x -= width // 2
        elif align == "right":
            x -= width
        y -= height // 2
        x0, y0 = max(x, 0), max(y, 0)
        x1 = min(x + width, self.pixels.shape[1])
        y1 = min(y + height, self.pixels.shape[0])
        alpha = mask[y0 - y:y1 - y, x0 - x:x1 - x, None]
        area = self.pixels[y0:y1, x0:x1]
        self.pixels[y0:y1, x0:x1] = area * (1.0 - alpha) + np.array(colour, dtype=float) * alpha

    def png(self, path, notes):
        image = np.clip(np.rint(self.pixels), 0, 255).astype(np.uint8)
        height, width, _ = image.shape
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
        for key, value in notes.items():
            data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        pathlib.Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file of one supply net from the sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage at the power corner, in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is its voltage above 0")
    parser.add_argument("--workload", required=True, help="workload of the sign-off run, for the title")
    parser.add_argument("--max-mv", type=float, help="top of the colour scale, for maps drawn to one scale")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    points = read_voltages(args.voltages)
    x, y, voltage = points[:, 0], points[:, 1], points[:, 2]
    if voltage.min() < -0.01 * args.supply or voltage.max() > 1.01 * args.supply:
        fail(f"{args.voltages}: voltages {voltage.min():.4f} to {voltage.max():.4f} V lie outside 0 to the "
             f"{args.supply} V supply")
    # A power net sits near the supply and a ground net near 0, so a file of the other kind is refused.
    if args.ground != (np.median(voltage) < 0.5 * args.supply):
        fail(f"{args.voltages}: median voltage {np.median(voltage):.4f} V does not fit a "
             f"{'ground' if args.ground else 'power'} net of a {args.supply} V supply")
    drop = (voltage if args.ground else args.supply - voltage) * 1000.0
    worst = drop.max()
    grid, (x_low, x_high, y_low, y_high) = bin_drops(x, y, drop)

    # SCALE
    known = grid[np.isfinite(grid)]
    scale_low = max(0.0, math.floor(known.min() * 10) / 10)
    scale_high = args.max_mv if args.max_mv else known.max()
    if scale_high <= scale_low:
        scale_high = scale_low + 0.1

    # MAP
    aspect = (y_high - y_low) / max(x_high - x_low, 1e-3)
    map_width = MAP_WIDTH
    map_height = int(round(map_width * aspect))
    if map_height > MAP_HEIGHT_MAX:
        map_height = MAP_HEIGHT_MAX
        map_width = int(round(map_height / aspect))
    map_height = max(map_height, 40)
    width = LEFT + map_width + BAR_GAP + BAR_WIDTH + RIGHT
    height = TOP + map_height + BOTTOM
    canvas = Canvas(width, height)
    rows, columns = grid.shape
    row_of_pixel = np.minimum(((map_height - 1 - np.arange(map_height)) * rows) // map_height, rows - 1)
    column_of_pixel = np.minimum((np.arange(map_width) * columns) // map_width, columns - 1)
    values = grid[row_of_pixel[:, None], column_of_pixel[None, :]]
    picture = colours((values - scale_low) / (scale_high - scale_low))
    picture[~np.isfinite(values)] = NO_DATA
    canvas.pixels[TOP:TOP + map_height, LEFT:LEFT + map_width] = picture

    # AXES
    canvas.rectangle(LEFT - 1, TOP - 1, map_width + 2, 1, BLACK)
    canvas.rectangle(LEFT - 1, TOP + map_height, map_width + 2, 1, BLACK)
    canvas.rectangle(LEFT - 1, TOP - 1, 1, map_height + 2, BLACK)
    canvas.rectangle(LEFT + map_width, TOP - 1, 1, map_height + 2, BLACK)
    x_ticks = nice_ticks(x_low, x_high)
    for tick in x_ticks:
        position = LEFT + int(round((tick - x_low) / max(x_high - x_low, 1e-3) * (map_width - 1)))
        canvas.rectangle(position, TOP + map_height, 1, 5, BLACK)
        canvas.text(label(tick), position, TOP + map_height + 16, 9, align="center")
    y_ticks = nice_ticks(y_low, y_high)
    for tick in y_ticks:
        position = TOP + map_height - 1 - int(round((tick - y_low) / max(y_high - y_low, 1e-3) * (map_height - 1)))
        canvas.rectangle(LEFT - 5, position, 5, 1, BLACK)
        canvas.text(label(tick), LEFT - 9, position, 9, align="right")
    canvas.text("x (um)", LEFT + map_width // 2, TOP + map_height + 40, 10, align="center")
    canvas.text("y (um)", LEFT - 62, TOP + map_height // 2, 10, align="center", rotate=True)

    # COLOUR BAR
    bar_left = LEFT + map_width + BAR_GAP
    fractions = (map_height - 1 - np.arange(map_height)) / max(map_height - 1, 1)
    canvas.pixels[TOP:TOP + map_height, bar_left:bar_left + BAR_WIDTH] = colours(fractions)[:, None, :]
    canvas.rectangle(bar_left - 1, TOP - 1, BAR_WIDTH + 2, 1, BLACK)
    canvas.rectangle(bar_left - 1, TOP + map_height, BAR_WIDTH + 2, 1, BLACK)
    canvas.rectangle(bar_left - 1, TOP - 1, 1, map_height + 2, BLACK)
    canvas.rectangle(bar_left + BAR_WIDTH, TOP - 1, 1, map_height + 2, BLACK)
    bar_ticks = nice_ticks(scale_low, scale_high)
    for tick in bar_ticks:
        position = TOP + map_height - 1 - int(round((tick - scale_low) / (scale_high - scale_low) * (map_height - 1)))
        canvas.rectangle(bar_left + BAR_WIDTH, position, 5, 1, BLACK)
        canvas.text(label(tick), bar_left + BAR_WIDTH + 9, position, 9)
    # The stroke font has capitals only, so the unit is spelled out rather than read as MV.
    canvas.text("drop (millivolts)", bar_left + BAR_WIDTH // 2, TOP - 14, 9, align="center")

    # TITLE
    canvas.text(f"{args.net} static IR drop, {args.workload}", LEFT, 22, 12)
    share = 100.0 * worst / 1000.0 / args.supply
    canvas.text(f"worst {worst:.2f} millivolts, {share:.2f} percent of {args.supply:g} V, {len(drop)} nodes",
                LEFT, 46, 10)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    canvas.png(output, {"Title": f"{args.net} static IR drop, {args.workload}",
                        "Software": "scripts/ir_map.py", "Source": str(args.voltages)})
    print(f"ir map: {args.net} worst drop {worst:.2f} mV ({share:.2f}%) over {len(drop)} nodes, {output}")


if __name__ == "__main__":
    main()
