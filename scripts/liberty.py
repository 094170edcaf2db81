import gzip
import pathlib
import re

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
INDEX = re.compile(r'^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)\s*;')
BUS_BIT = re.compile(r"^(.*)\[\d+\]$")
CAPACITANCE_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")


class LibertyError(Exception):
    pass


class Table:
    """An NLDM power table, with its input transition index and its output load index, if any."""

    def __init__(self, template, variables, where):
        self.template = template
        self.variables = variables
        self.where = where
        self.index_text = {}
        self.values_text = ""
        self.index = None
        self.values = None

    def parse(self):
        self.index = {key: numbers(text, self.where) for key, text in self.index_text.items()}
        self.values = numbers(self.values_text, self.where)

    def lookup(self, transition, load):
        if self.values is None:
            self.parse()
        axes = []
        for number in ("1", "2"):
            variable = self.variables.get(f"variable_{number}")
            if variable is None:
                continue
            points = self.index.get(f"index_{number}", [])
            if variable == "input_transition_time":
                axes.append((points, transition))
            elif variable == "total_output_net_capacitance":
                axes.append((points, load))
            else:
                raise LibertyError(f"power table of template {self.template} is indexed by {variable}")
        if not axes:
            return self.values[0]
        if len(axes) == 1:
            points, value = axes[0]
            return interpolate(points, self.values, value)
        (rows, row_value), (columns, column_value) = axes
        width = len(columns)
        if len(self.values) != len(rows) * width:
            raise LibertyError(f"power table of template {self.template} has {len(self.values)} values")
        per_row = [interpolate(columns, self.values[i * width:(i + 1) * width], column_value) for i in range(len(rows))]
        return interpolate(rows, per_row, row_value)


def interpolate(points, values, value):
    if len(points) != len(values):
        raise LibertyError(f"{len(points)} index points and {len(values)} values")
    if len(points) == 1:
        return values[0]
    # Outside the index the end segments are extended, as timing tools do.
    upper = 1
    while upper < len(points) - 1 and points[upper] < value:
        upper += 1
    lower = upper - 1
    fraction = (value - points[lower]) / (points[upper] - points[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.capacitance = 0.0                        # in the library's capacitance unit
        self.power = []                               # (related_pg_pin, rise table, fall table)


class Library:
    def __init__(self, path):
        self.path = path
        self.capacitance_unit_ff = None
        self.voltage = None
        self.cells = {}

    def pin(self, cell, pin):
        pins = self.cells[cell]
        if pin in pins:
            return pins[pin]
        bus = BUS_BIT.match(pin)
        if bus and bus.group(1) in pins:
            return pins[bus.group(1)]
        raise LibertyError(f"cell {cell} of {self.path} has no pin {pin}")


def read_library(path):
    """Units, supply, and for every cell its pins with direction, capacitance and internal power tables."""
    path = pathlib.Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    library = Library(path)
    templates = {}
    stack = []
    cell = pin = template = power = table = None
    collecting = None
    depth = 0
    with opener(path, "rt") as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        if collecting is not None:
            collecting.append(line)
            depth += line.count("(") - line.count(")")
            if depth == 0:
                table.values_text = " ".join(collecting)
                collecting = None
            continue
        stripped = line.strip()
        if not stripped or stripped[0] == '"':
            continue
        opened = GROUP.match(line) if "{" in line else None
        if opened:
            kind, name = opened.groups()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = library.cells.setdefault(name, {})
            elif kind in ("pin", "bus") and cell is not None and stack[-2] in ("cell", "bus"):
                if kind == "pin" and stack[-2] == "bus":
                    continue
                pin = cell.setdefault(name, Pin(name))
            elif kind in ("power_lut_template", "lu_table_template") and len(stack) == 2:
                template = templates.setdefault(name, {})
            elif kind == "internal_power" and pin is not None:
                power = {"related_pg_pin": None, "rise_power": None, "fall_power": None}
            elif kind in ("rise_power", "fall_power") and power is not None:
                table = Table(name, templates.get(name, {}), f"{path}:{number}")
                power[kind] = table
            if "}" in line[opened.end():]:
                close(stack, kind)
            continue
        if stripped.startswith("}"):
            kind = stack.pop() if stack else None
            if kind is None:
                raise LibertyError(f"{path}:{number}: unbalanced brace")
            if kind == "cell" and len(stack) == 1:
                cell = pin = None
            elif kind in ("pin", "bus") and pin is not None and stack[-1] == "cell":
                pin = None
            elif kind in ("power_lut_template", "lu_table_template"):
                template = None
            elif kind == "internal_power" and power is not None:
                if power["rise_power"] is not None or power["fall_power"] is not None:
                    pin.power.append((power["related_pg_pin"], power["rise_power"], power["fall_power"]))
                power = None
            elif kind in ("rise_power", "fall_power"):
                table = None
            continue
        if table is not None:
            index = INDEX.match(line)
            if index:
                table.index_text[index.group(1)] = index.group(2)
            elif stripped.startswith("values"):
                collecting = [line]
                depth = line.count("(") - line.count(")")
                if depth == 0:
                    table.values_text = line
                    collecting = None
            continue
        attribute = ATTRIBUTE.match(line) if ":" in line else None
        if attribute:
            key, value = attribute.groups()
            if template is not None and key.startswith("variable_"):
                template[key] = value
            elif power is not None and key == "related_pg_pin":
                power["related_pg_pin"] = value
            elif pin is not None and key == "direction":
                pin.direction = value
            elif pin is not None and key == "capacitance" and stack[-1] in ("pin", "bus"):
                pin.capacitance = float(value)
            elif len(stack) == 1 and key == "nom_voltage":
                library.voltage = float(value)
            continue
        unit = CAPACITANCE_UNIT.match(line) if "capacitive_load_unit" in line else None
        if unit:
            scale = {"ff": 1.0, "pf": 1000.0}.get(unit.group(2).lower())
            if scale is None:
                raise LibertyError(f"{path}:{number}: capacitance unit {unit.group(2)}")
            library.capacitance_unit_ff = float(unit.group(1)) * scale
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
    if library.capacitance_unit_ff is None or library.voltage is None:
        raise LibertyError(f"{path}: no capacitive_load_unit or nom_voltage")
    return library


def close(stack, kind):
    if stack and stack[-1] == kind:
        stack.pop()


def numbers(text, where):
    inner = text[text.index("(") + 1:text.rindex(")")] if "(" in text else text
    fields = [field for field in re.split(r"[\s,\"\\]+", inner) if field]
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise LibertyError(f"{where}: not a number in {inner.strip()[:60]}") from None


def read_libraries(paths):
    cells = {}
    for path in paths:
        library = read_library(path)
        for name in library.cells:
            cells[name] = library
    return cells
