#!/usr/bin/env python3
import argparse
import array
import csv
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from ir_map import BLACK, WHITE, Canvas  # noqa: E402

# WINDOW CLASSES
# First match wins. A window with no shape at all should not occur inside a routed die, and is kept apart if it does.
CLASSES = [
    ("cells", (226, 112, 36)),
    ("fill and taps only", (236, 196, 52)),
    ("signal wires over a macro", (148, 82, 196)),
    ("macro area only", (52, 98, 196)),
    ("signal wires only", (34, 160, 150)),
    ("grid only", (196, 48, 60)),
    ("nothing", (40, 40, 40)),
]
CHECKED = (212, 226, 212)
MACRO_LINE = (16, 24, 80)
GRID_LINE = WHITE

# PICTURE LAYOUT
MAP_WIDTH = 900
LEFT = 56
RIGHT = 24
TOP = 78
LEGEND_ROW = 24
SWATCH = 14

# x' = a x + b y, y' = c x + d y for each DEF orientation
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
TURNED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"drc window map: {message}")


# LEF
# Quoted properties and comments are dropped first, since the kit's rule strings hold words such as WIDTH and END.
def lef_lines(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', '""', text, flags=re.S)
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if words:
            yield number, words


def read_lef(paths, units):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        block = None
        for number, words in lef_lines(path):
            where = f"{path} line {number}"
            if block is None:
                if words[-1] == ";":
                    continue
                if words[0] == "END":
                    if words[1:] != ["LIBRARY"]:
                        raise InputError(f"{where}: END outside a block")
                    continue
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"):
                    block = {"kind": "skip", "end": ["END", words[0]]}
                elif len(words) < 2:
                    raise InputError(f"{where}: unexpected '{' '.join(words)}'")
                elif words[0] == "LAYER":
                    block = {"kind": "layer", "name": words[1], "end": ["END", words[1]], "type": None,
                             "width": None}
                elif words[0] == "VIA":
                    block = {"kind": "via", "name": words[1], "end": ["END", words[1]], "boxes": [], "layers": set()}
                elif words[0] == "MACRO":
                    block = {"kind": "macro", "name": words[1], "end": ["END", words[1]], "class": None,
                             "size": None, "inner": None}
                else:
                    block = {"kind": "skip", "end": ["END", words[1]]}
                continue

            if words == block["end"]:
                if block["kind"] == "layer" and block["type"] == "ROUTING":
                    if block["width"] is None:
                        raise InputError(f"{where}: routing layer {block['name']} has no WIDTH")
                    layers[block["name"]] = block["width"]
                elif block["kind"] == "via":
                    if not block["boxes"]:
                        raise InputError(f"{where}: via {block['name']} has no RECT")
                    boxes = np.array(block["boxes"])
                    vias[block["name"]] = ((boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(),
                                            boxes[:, 3].max()), frozenset(block["layers"] & set(layers)))
                elif block["kind"] == "macro":
                    if block["class"] is None or block["size"] is None:
                        raise InputError(f"{where}: macro {block['name']} lacks CLASS or SIZE")
                    macros[block["name"]] = (block["class"], *block["size"])
                block = None
                continue

            if block["kind"] == "layer":
                if words[0] == "TYPE":
                    block["type"] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and block["width"] is None:
                    block["width"] = round(float(words[1]) * units)
            elif block["kind"] == "via":
                if words[0] == "LAYER":
                    block["layers"].add(words[1])
                elif words[0] in ("RECT", "POLYGON"):
                    values = [word for word in words[1:-1] if word not in ("(", ")")]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        numbers = [float(value) for value in values]
                    except ValueError:
                        numbers = []
                    if words[-1] != ";" or len(numbers) < 4 or len(numbers) % 2:
                        raise InputError(f"{where}: unreadable {words[0]}")
                    xs, ys = numbers[0::2], numbers[1::2]
                    block["boxes"].append([round(min(xs) * units), round(min(ys) * units),
                                           round(max(xs) * units), round(max(ys) * units)])
            elif block["kind"] == "macro":
                inner = block["inner"]
                if inner is not None:
                    if words == inner:
                        block["inner"] = None
                elif words[0] == "PIN":
                    block["inner"] = ["END", words[1]]
                elif words[0] == "OBS":
                    block["inner"] = ["END"]
                elif words[0] == "CLASS":
                    block["class"] = tuple(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise InputError(f"{where}: unreadable SIZE")
                    block["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        if block is not None:
            raise InputError(f"{path}: block {' '.join(block['end'][1:])} has no END")
    return layers, vias, macros


# DEF SECTIONS
def read_def_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def statements(text, name, required=True):
    """The '- ...' statements of one section, as token lists, checked against the section's count."""
    found = list(re.finditer(rf"^\s*{name}\s+(\d+)\s*;\s*$(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S))
    if len(found) > 1:
        raise InputError(f"DEF has {len(found)} {name} sections")
    if not found:
        if required:
            raise InputError(f"DEF has no {name} section")
        return []
    count, body = int(found[0].group(1)), found[0].group(2)
    if '"' in body or "\\;" in body:
        raise InputError(f"{name}: quoted strings and escaped semicolons are not read")
    pieces = body.split(";")
    if pieces[-1].strip():
        raise InputError(f"{name}: text after the last statement: '{pieces[-1].strip()[:60]}'")
    result = []
    for piece in pieces[:-1]:
        tokens = piece.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise InputError(f"{name}: statement does not start with '- name': '{' '.join(tokens)[:80]}'")
        result.append(tokens)
    if len(result) != count:
        raise InputError(f"{name}: {len(result)} statements, the section header says {count}")
    return result


def header_value(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise InputError(f"DEF has no readable {what}")
    return match.groups()


def read_def_vias(text, layer_widths):
    vias = {}
    for tokens in statements(text, "VIAS", required=False):
        name, where = tokens[1], f"VIAS {tokens[1]}"
        boxes, layers, rule = [], set(), {}
        index = 2
        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    raise InputError(f"{where}: unexpected '{tokens[index]}'")
                key = tokens[index + 1]
                if key in ("RECT", "POLYGON"):
                    layer = tokens[index + 2]
                    index += 3
                    if tokens[index:index + 2] == ["+", "MASK"]:
                        index += 3
                    xs, ys = [], []
                    while index < len(tokens) and tokens[index] == "(":
                        if tokens[index + 3] != ")":
                            raise InputError(f"{where}: unreadable point")
                        xs.append(int(tokens[index + 1]))
                        ys.append(int(tokens[index + 2]))
                        index += 4
                    if len(xs) < 2:
                        raise InputError(f"{where}: {key} with {len(xs)} points")
                    boxes.append((min(xs), min(ys), max(xs), max(ys)))
                    layers.add(layer)
                elif key in ("VIARULE", "PATTERN"):
                    rule[key] = tokens[index + 2]
                    index += 3
                elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    rule[key] = [int(value) for value in tokens[index + 2:index + 4]]
                    index += 4
                elif key in ("ENCLOSURE", "OFFSET"):
                    rule[key] = [int(value) for value in tokens[index + 2:index + 6]]
                    index += 6
                elif key == "LAYERS":
                    rule[key] = tokens[index + 2:index + 5]
                    layers.update(rule[key])
                    index += 5
                else:
                    raise InputError(f"{where}: unknown option '+ {key}'")
        except (IndexError, ValueError):
            raise InputError(f"{where}: unreadable statement")
        if rule:
            missing = [key for key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE") if key not in rule]
            if missing or boxes:
                raise InputError(f"{where}: VIARULE via without {', '.join(missing) or 'RECT mixed in'}")
            rows, columns = rule.get("ROWCOL", [1, 1])
            width = columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]
            height = rows * rule["CUTSIZE"][1] + (rows - 1) * rule["CUTSPACING"][1]
            origin = rule.get("ORIGIN", [0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            for side in (0, 2):
                x = origin[0] + offset[side]
                y = origin[1] + offset[side + 1]
                boxes.append((x - width // 2 - enclosure[side], y - height // 2 - enclosure[side + 1],
                              x + width // 2 + enclosure[side], y + height // 2 + enclosure[side + 1]))
        if not boxes:
            raise InputError(f"{where}: no shapes")
        boxes = np.array(boxes)
        vias[name] = ((boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()),
                      frozenset(layers & set(layer_widths)))
    return vias


# COMPONENTS
def read_components(text, macros):
    components = []
    for tokens in statements(text, "COMPONENTS"):
        name, where = tokens[1], f"COMPONENTS {tokens[1]}"
        if len(tokens) < 3 or tokens[2] not in macros:
            raise InputError(f"{where}: cell {tokens[2] if len(tokens) > 2 else '?'} is in no LEF given")
        place = None
        index = 3
        try:
            while index < len(tokens):
                if tokens[index] != "+":
                    raise InputError(f"{where}: unexpected '{tokens[index]}'")
                key = tokens[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                        raise InputError(f"{where}: unreadable placement")
                    place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                    index += 7
                elif key == "UNPLACED":
                    raise InputError(f"{where}: unplaced in a routed DEF")
                elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                    index += 3
                elif key == "HALO":
                    index += 7 if tokens[index + 2] == "SOFT" else 6
                elif key == "ROUTEHALO":
                    index += 5
                elif key == "PROPERTY":
                    index += 4
                else:
                    raise InputError(f"{where}: unknown option '+ {key}'")
        except (IndexError, ValueError):
            raise InputError(f"{where}: unreadable statement")
        if place is None:
            raise InputError(f"{where}: no placement")
        kind, width, height = macros[tokens[2]]
        if place[2] in TURNED:
            width, height = height, width
        components.append((name, tokens[2], kind, place[0], place[1], place[0] + width, place[1] + height))
    return components


def cell_kind(lef_class, master):
    if lef_class[0] == "BLOCK":
        return "macro"
    if lef_class[0] == "CORE":
        return "physical" if lef_class[1:2] in (("SPACER",), ("WELLTAP",)) else "cell"
    if lef_class[0] == "ENDCAP":
        return "physical"
    raise InputError(f"cell {master} has LEF class {' '.join(lef_class)}, which is not mapped")


# ROUTING
# Regular wires take the layer's LEF width or the net's non-default rule, special wires their own width. Each segment
# is widened by half the width at its ends too, whatever extension the DEF gives.
class Router:
    def __init__(self, layer_widths, vias, rules):
        self.layer_widths = layer_widths
        self.vias = vias
        self.rules = rules

    def route(self, tokens, index, boxes, special, rule, where):
        count = len(tokens)
        widths = self.rules[rule] if rule else self.layer_widths
        while True:
            layer = tokens[index]
            if layer not in self.layer_widths:
                raise InputError(f"{where}: '{layer}' is not a routing layer of the LEF")
            index += 1
            if special:
                half = int(tokens[index]) // 2
                index += 1
            else:
                half = widths.get(layer, self.layer_widths[layer]) // 2
            last = None
            virtual = False
            while index < count:
                token = tokens[index]
                if token == "(":
                    if tokens[index + 3] == ")":
                        step = 4
                    elif tokens[index + 4] == ")":
                        step = 5
                    else:
                        raise InputError(f"{where}: unreadable point")
                    x, y = tokens[index + 1], tokens[index + 2]
                    if last is None and (x == "*" or y == "*"):
                        raise InputError(f"{where}: '*' in the first point")
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None and not virtual:
                        boxes.extend((min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                      max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    last, virtual = point, False
                    index += step
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    if special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    return index
                elif token == "RECT":
                    if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise InputError(f"{where}: unreadable RECT")
                    x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                    boxes.extend((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    index += 7
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                elif token in self.vias:
                    if last is None:
                        raise InputError(f"{where}: via {token} before any point")
                    (x0, y0, x1, y1), metals = self.vias[token]
                    index += 1
                    if index < count and tokens[index] in ORIENTATIONS:
                        a, b, c, d = ORIENTATIONS[tokens[index]]
                        xs = [a * x + b * y for x in (x0, x1) for y in (y0, y1)]
                        ys = [c * x + d * y for x in (x0, x1) for y in (y0, y1)]
                        x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
                        index += 1
                    if index < count and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        x1 += (columns - 1) * int(tokens[index + 5])
                        y1 += (rows - 1) * int(tokens[index + 6])
                        index += 7
                    boxes.extend((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    if layer in metals and len(metals) == 2:
                        (layer,) = metals - {layer}
                        if not special:
                            half = widths.get(layer, self.layer_widths[layer]) // 2
                else:
                    raise InputError(f"{where}: unexpected '{token}' in the routing")
            else:
                return index


def read_nondefault_rules(text):
    rules = {}
    for tokens in statements(text, "NONDEFAULTRULES", required=False):
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths
    return rules


def read_nets(text, router):
    """Wire boxes of NETS as a flat array of x0, y0, x1, y1, and the count of nets with routing."""
    boxes = array.array("q")
    routed = 0
    for tokens in statements(text, "NETS"):
        where = f"NETS {tokens[1]}"
        index = 2
        count = len(tokens)
        rule = None
        start = len(boxes)
        try:
            while index < count and tokens[index] == "(":
                index = tokens.index(")", index) + 1
            while index < count:
                if tokens[index] != "+":
                    raise InputError(f"{where}: unexpected '{tokens[index]}'")
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = router.route(tokens, index + 2, boxes, False, rule, where)
                elif key == "USE":
                    if tokens[index + 2] in ("POWER", "GROUND"):
                        raise InputError(f"{where}: supply net in NETS")
                    index += 3
                elif key == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                    if rule not in router.rules:
                        raise InputError(f"{where}: rule {rule} is not in NONDEFAULTRULES")
                    if len(boxes) > start:
                        raise InputError(f"{where}: NONDEFAULTRULE after the routing")
                    index += 3
                elif key in ("SOURCE", "WEIGHT", "PATTERN"):
                    index += 3
                elif key == "PROPERTY":
                    index += 4
                else:
                    raise InputError(f"{where}: unknown option '+ {key}'")
        except (IndexError, ValueError):
            raise InputError(f"{where}: unreadable statement")
        routed += len(boxes) > start
    return np.frombuffer(boxes, dtype=np.int64).reshape(-1, 4), routed


def read_special_nets(text, router):
    boxes = array.array("q")
    for tokens in statements(text, "SPECIALNETS"):
        where = f"SPECIALNETS {tokens[1]}"
        index = 2
        count = len(tokens)
        try:
            while index < count and tokens[index] == "(":
                index = tokens.index(")", index) + 1
            while index < count:
                if tokens[index] != "+":
                    raise InputError(f"{where}: unexpected '{tokens[index]}'")
                key = tokens[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if key == "SHIELD" else 2
                    index = router.route(tokens, index, boxes, True, None, where)
                elif key in ("RECT", "POLYGON"):
                    index += 3
                    if tokens[index:index + 2] == ["+", "MASK"]:
                        index += 3
                    xs, ys = [], []
                    while index < count and tokens[index] == "(":
                        xs.append(int(tokens[index + 1]))
                        ys.append(int(tokens[index + 2]))
                        index += 4
                    boxes.extend((min(xs), min(ys), max(xs), max(ys)))
                elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE", "ESTCAP"):
                    index += 3
                elif key == "FIXEDBUMP":
                    index += 2
                elif key == "PROPERTY":
                    index += 4
                else:
                    raise InputError(f"{where}: unknown option '+ {key}'")
        except (IndexError, ValueError):
            raise InputError(f"{where}: unreadable statement")
    return np.frombuffer(boxes, dtype=np.int64).reshape(-1, 4)


# WINDOWS
class Grid:
    def __init__(self, die, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns, self.rows = columns, rows
        self.pitch_x = (self.x1 - self.x0) / columns
        self.pitch_y = (self.y1 - self.y0) / rows

    def touched(self, boxes):
        """Windows that share area with any of the boxes (N x 4, DEF units), as a rows x columns bool array."""
        boxes = np.asarray(boxes, dtype=np.float64).reshape(-1, 4)
        inside = (boxes[:, 2] > boxes[:, 0]) & (boxes[:, 3] > boxes[:, 1])
        boxes = boxes[inside]
        c0 = np.floor((boxes[:, 0] - self.x0) / self.pitch_x).astype(np.int64)
        c1 = np.ceil((boxes[:, 2] - self.x0) / self.pitch_x).astype(np.int64) - 1
        r0 = np.floor((boxes[:, 1] - self.y0) / self.pitch_y).astype(np.int64)
        r1 = np.ceil((boxes[:, 3] - self.y0) / self.pitch_y).astype(np.int64) - 1
        keep = (c1 >= 0) & (c0 < self.columns) & (r1 >= 0) & (r0 < self.rows)
        c0, c1, r0, r1 = (np.clip(values[keep], 0, limit - 1) for values, limit in
                          ((c0, self.columns), (c1, self.columns), (r0, self.rows), (r1, self.rows)))
        difference = np.zeros((self.rows + 1, self.columns + 1), dtype=np.int64)
        np.add.at(difference, (r0, c0), 1)
        np.add.at(difference, (r0, c1 + 1), -1)
        np.add.at(difference, (r1 + 1, c0), -1)
        np.add.at(difference, (r1 + 1, c1 + 1), 1)
        return difference.cumsum(axis=0).cumsum(axis=1)[:self.rows, :self.columns] > 0


def read_windows(path, columns, rows):
    runs = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = [(number, line) for number, line in enumerate(handle, start=1) if not line.startswith("#")]
    if not lines or lines[0][1].strip() != "run,column,row":
        raise InputError(f"{path}: the first line after the comments must be 'run,column,row'")
    seen = set()
    for (number, _), fields in zip(lines[1:], csv.reader(line for _, line in lines[1:])):
        where = f"{path} line {number}"
        if len(fields) != 3 or not fields[0].strip():
            raise InputError(f"{where}: expected run,column,row, got '{','.join(fields)}'")
        run = fields[0].strip()
        try:
            column, row = int(fields[1]), int(fields[2])
        except ValueError:
            raise InputError(f"{where}: column and row must be integers, got '{','.join(fields)}'")
        if not (0 <= column < columns and 0 <= row < rows):
            raise InputError(f"{where}: window ({column}, {row}) lies outside the {columns} x {rows} grid")
        if (run, column, row) in seen:
            raise InputError(f"{where}: run {run} lists window ({column}, {row}) twice")
        seen.add((run, column, row))
        runs.setdefault(run, set()).add((column, row))
    if not runs:
        raise InputError(f"{path}: no windows")
    return runs


# PICTURE
def draw(path, grid, classes, counts, macros, title, subtitle, legend):
    scale = MAP_WIDTH / (grid.x1 - grid.x0)
    map_height = int(round((grid.y1 - grid.y0) * scale))
    legend_rows = (len(legend) + 1) // 2
    height = TOP + map_height + 44 + legend_rows * LEGEND_ROW + 16
    canvas = Canvas(LEFT + MAP_WIDTH + RIGHT, height)

    # WINDOWS
    pixel_x = (np.arange(MAP_WIDTH) + 0.5) / scale
    pixel_y = (map_height - np.arange(map_height) - 0.5) / scale
    column_of = np.minimum((pixel_x / grid.pitch_x).astype(int), grid.columns - 1)
    row_of = np.minimum((pixel_y / grid.pitch_y).astype(int), grid.rows - 1)
    palette = np.array([colour for _, colour in CLASSES] + [CHECKED], dtype=float)
    shade = np.where(counts > 0, len(CLASSES), classes)
    canvas.pixels[TOP:TOP + map_height, LEFT:LEFT + MAP_WIDTH] = palette[shade[row_of[:, None], column_of[None, :]]]
    for column in range(1, grid.columns):
        canvas.rectangle(LEFT + int(round(column * grid.pitch_x * scale)), TOP, 1, map_height, GRID_LINE)
    for row in range(1, grid.rows):
        canvas.rectangle(LEFT, TOP + map_height - int(round(row * grid.pitch_y * scale)), MAP_WIDTH, 1, GRID_LINE)

    # MACROS AND DIE
    def outline(x0, y0, x1, y1, colour, thickness):
        left = LEFT + int(round((x0 - grid.x0) * scale))
        right = LEFT + int(round((x1 - grid.x0) * scale))
        top = TOP + map_height - int(round((y1 - grid.y0) * scale))
        bottom = TOP + map_height - int(round((y0 - grid.y0) * scale))
        canvas.rectangle(left, top, right - left, thickness, colour)
        canvas.rectangle(left, bottom - thickness, right - left, thickness, colour)
        canvas.rectangle(left, top, thickness, bottom - top, colour)
        canvas.rectangle(right - thickness, top, thickness, bottom - top, colour)

    for x0, y0, x1, y1 in macros:
        outline(x0, y0, x1, y1, MACRO_LINE, 2)
    canvas.rectangle(LEFT - 2, TOP - 2, MAP_WIDTH + 4, 2, BLACK)
    canvas.rectangle(LEFT - 2, TOP + map_height, MAP_WIDTH + 4, 2, BLACK)
    canvas.rectangle(LEFT - 2, TOP - 2, 2, map_height + 4, BLACK)
    canvas.rectangle(LEFT + MAP_WIDTH, TOP - 2, 2, map_height + 4, BLACK)

    # INDICES
    for column in range(grid.columns):
        centre = LEFT + int(round((column + 0.5) * grid.pitch_x * scale))
        canvas.text(str(column), centre, TOP + map_height + 12, 7, align="center")
    for row in range(grid.rows):
        centre = TOP + map_height - int(round((row + 0.5) * grid.pitch_y * scale))
        canvas.text(str(row), LEFT - 8, centre, 7, align="right")
    canvas.text("column", LEFT + MAP_WIDTH // 2, TOP + map_height + 28, 8, align="center")
    canvas.text("row", 14, TOP + map_height // 2, 8, align="center", rotate=True)

    # TITLE AND LEGEND
    canvas.text(title, LEFT, 24, 12)
    canvas.text(subtitle, LEFT, 50, 9)
    legend_top = TOP + map_height + 52
    column_width = MAP_WIDTH // 2
    for number, (text, colour, frame) in enumerate(legend):
        x = LEFT + (number % 2) * column_width
        y = legend_top + (number // 2) * LEGEND_ROW
        canvas.rectangle(x, y - SWATCH // 2, SWATCH, SWATCH, BLACK)
        canvas.rectangle(x + 1, y - SWATCH // 2 + 1, SWATCH - 2, SWATCH - 2, WHITE if frame else colour)
        if frame:
            canvas.rectangle(x + 1, y - SWATCH // 2 + 1, SWATCH - 2, 2, colour)
            canvas.rectangle(x + 1, y + SWATCH // 2 - 3, SWATCH - 2, 2, colour)
            canvas.rectangle(x + 1, y - SWATCH // 2 + 1, 2, SWATCH - 2, colour)
            canvas.rectangle(x + SWATCH - 3, y - SWATCH // 2 + 1, 2, SWATCH - 2, colour)
        canvas.text(text, x + SWATCH + 10, y, 8)

    output = pathlib.Path(path)
    output.parent.mkdir(parents=True, exist_ok=True)
    canvas.png(output, {"Title": title, "Software": "scripts/drc_window_map.py"})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--windows", required=True, help="run,column,row list of checked windows")
    parser.add_argument("--name", help="layout name for the picture's title")
    parser.add_argument("-o", "--output", required=True, help="window table (CSV)")
    parser.add_argument("--png", required=True, help="map picture")
    args = parser.parse_args()
    columns, rows = args.grid
    if columns < 1 or rows < 1:
        fail(f"grid {columns} x {rows} has no windows")

    try:
        runs = read_windows(args.windows, columns, rows)
        text = read_def_text(args.def_file)
        if not re.search(r"^\s*END\s+DESIGN\s*$", text, re.M):
            raise InputError(f"{args.def_file} has no END DESIGN line")
        design = header_value(text, r"^\s*DESIGN\s+(\S+)\s*;", "DESIGN")[0]
        units = int(header_value(text, r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", "UNITS")[0])
        die_points = header_value(text, r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", "DIEAREA")[0]
        points = [tuple(int(value) for value in pair) for pair in re.findall(r"(-?\d+)\s+(-?\d+)", die_points)]
        xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
        if len(xs) != 2 or len(ys) != 2:
            raise InputError(f"DIEAREA is not a rectangle: {die_points.strip()}")
        # The checked windows are numbered from x = y = 0, as in scripts/drc_windows.py.
        if xs[0] != 0 or ys[0] != 0:
            raise InputError(f"DIEAREA starts at ({xs[0]}, {ys[0]}), not at the origin")
        grid = Grid((xs[0], ys[0], xs[1], ys[1]), columns, rows)

        layer_widths, lef_vias, masters = read_lef(args.lef, units)
        if not layer_widths:
            raise InputError("no routing layer in the LEF files; the tech LEF must be given")
        vias = dict(lef_vias)
        vias.update(read_def_vias(text, layer_widths))
        router = Router(layer_widths, vias, read_nondefault_rules(text))
        kinds = {master: (cell_kind(lef_class, master), width, height)
                 for master, (lef_class, width, height) in masters.items()}
        components = read_components(text, kinds)
        wires, routed_nets = read_nets(text, router)
        supply = read_special_nets(text, router)
        del text
    except InputError as error:
        fail(str(error))
    if routed_nets == 0:
        fail(f"{args.def_file}: no net has routing; the script needs the routed DEF")

    # CONTENTS
    def boxes_of(kind):
        return np.array([component[3:] for component in components if component[2] == kind],
                        dtype=np.int64).reshape(-1, 4)

    macro_boxes = boxes_of("macro")
    has_cell = grid.touched(boxes_of("cell"))
    has_physical = grid.touched(boxes_of("physical"))
    has_macro = grid.touched(macro_boxes)
    has_wire = grid.touched(wires)
    has_supply = grid.touched(supply)
    classes = np.full((rows, columns), len(CLASSES) - 1)
    for index, test in reversed(list(enumerate([
            has_cell,
            has_physical,
            has_macro & has_wire,
            has_macro,
            has_wire,
            has_supply]))):
        classes[test] = index

    counts = np.zeros((rows, columns), dtype=int)
    for windows in runs.values():
        for column, row in windows:
            counts[row, column] += 1

    # TABLE
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as handle:
        handle.write("# Generated by scripts/drc_window_map.py from the routed DEF and the windows that sign-off "
                     "DRC runs checked.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["column", "row", "x0", "y0", "x1", "y1", "runs", "class"])
        for column in range(columns):
            for row in range(rows):
                corners = [(grid.x0 + column * grid.pitch_x) / units, (grid.y0 + row * grid.pitch_y) / units,
                           (grid.x0 + (column + 1) * grid.pitch_x) / units,
                           (grid.y0 + (row + 1) * grid.pitch_y) / units]
                writer.writerow([column, row] + [f"{value:.4f}" for value in corners] +
                                [counts[row, column], CLASSES[classes[row, column]][0]])

    # SUMMARY
    total = rows * columns
    checked = int((counts > 0).sum())
    name = args.name or design
    print(f"{name} ({design}): {total} windows of {grid.pitch_x / units:.3f} x {grid.pitch_y / units:.3f} um, "
          f"{len(runs)} runs, {len(components)} components, {routed_nets} routed nets")
    print(f"checked {checked}, never checked {total - checked}")
    print(f"{'class':<28}{'windows':>9}{'checked':>9}{'never checked':>15}")
    legend = [(f"checked by at least one run ({checked})", CHECKED, False)]
    for index, (label, colour) in enumerate(CLASSES):
        members = classes == index
        never = int((members & (counts == 0)).sum())
        if members.any() or label != "nothing":
            print(f"{label:<28}{int(members.sum()):>9}{int((members & (counts > 0)).sum()):>9}{never:>15}")
        if never:
            legend.append((f"never checked, {label} ({never})", colour, False))
    legend.append((f"macro outline ({len(macro_boxes)})", MACRO_LINE, True))

    title = f"{name} DRC windows: {checked} of {total} checked by {len(runs)} runs"
    subtitle = (f"{design}, {grid.columns} x {grid.rows} windows of {grid.pitch_x / units:.2f} x "
                f"{grid.pitch_y / units:.2f} um on a {(grid.x1 - grid.x0) / units:g} x "
                f"{(grid.y1 - grid.y0) / units:g} um die")
    draw(args.png, grid, classes, counts, macro_boxes, title, subtitle, legend)
    print(f"table {output}, map {args.png}")


if __name__ == "__main__":
    main()
