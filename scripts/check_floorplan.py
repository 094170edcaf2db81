#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
TARGETS = {
    "CORE_UTILIZATION": 0.52,        # (cells + macros) / core at the floorplan
    "MIN_CHANNEL": 14.0,             # um, shortest row that gets a tap
    "M7_RESERVED_EVERY": 3,
    "SCAN_CHAINS": 16,
    "SCAN_GROUPS": 4,
}
UTILIZATION_CEILING = 70.0           # placed cells and macros over the core, in percent, for routability
DIE_ASPECT = 1.4                     # width over height of the outline
ASPECT_TOLERANCE = 0.002
CHAIN_SPREAD = 0.05                  # (longest - shortest) / shortest
GROUP_SHARE = (22.0, 28.0)           # percent of scan flops per stagger group

PIN_EDGES = [
    (r"tone_", "left"),
    (r"est_", "top"),
    (r"rpt_", "right"),
    (r"reg_", "right"),
    (r"scan_", "bottom"),
    (r"test_mode$", "bottom"),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, pin_boxes = {}, {}
    for path in paths:
        macro = pin = None
        use_signal = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin_boxes[words[1]] = words[1], []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, use_signal = words[1], True
            elif pin and words[0] == "USE":
                use_signal = words[1] == "SIGNAL"
            elif pin and use_signal and words[0] == "RECT":
                pin_boxes[macro].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_boxes


def read_layer_width(path, name):
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == name and words[:1] == ["WIDTH"]:
            return float(words[1])
    raise SystemExit("no width for %s in %s" % (name, path))


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "shapes": [], "vias": {}, "tracks": {},
              "rows": [], "nets_layers": set()}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + nx * sx, y + max(ny, 1) * 270))
    section = lambda name: re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    vias = section("VIAS")
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            rects = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                     re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
            design["vias"][name.group(1)] = rects
    components = section("COMPONENTS")
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components.group(1), re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = section("PINS")
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and placed:
            design["pins"][name.group(1).replace("\\", "")] = (int(placed.group(1)), int(placed.group(2)),
                                                               layer.group(1) if layer else None)
    blockages = section("BLOCKAGES")
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not rect:
                continue
            layer = re.search(r"- LAYER (\S+)", entry)
            kind = layer.group(1) if layer else ("SOFT" if "SOFT" in entry else "PLACEMENT")
            design["blockages"].append((kind,) + tuple(int(value) for value in rect.groups()))
    for name in ("SPECIALNETS", "NETS"):
        nets = section(name)
        if not nets:
            continue
        for statement in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)?([^;]*?)(?=\bNEW\b|;|\n\s*-)",
                                     nets.group(1), re.S):
            layer, width, rest = statement.group(1), int(statement.group(2) or 0), statement.group(3)
            if name == "NETS":
                design["nets_layers"].add(layer)
            design["shapes"].extend(route_shapes(layer, width, rest, design["vias"]))
    return design


def route_shapes(layer, width, rest, vias):
    """Shapes of one DEF routing statement: its wire segments, RECT patches and the via at its last point. A '*'
    repeats the previous point's coordinate, and a third number in a point is its extension."""
    shapes, points, last = [], [], None
    tokens = re.findall(r"\(([^)]*)\)|(RECT)|([A-Za-z_]\w*)", rest)
    index = 0
    while index < len(tokens):
        group, rect, word = tokens[index]
        if rect:
            index += 1
            numbers = [int(value) for value in tokens[index][0].split()] if index < len(tokens) else []
            if len(numbers) != 4 or last is None:
                raise ValueError("RECT without a point or four numbers: %s" % rest.strip()[:80])
            x, y = last
            shapes.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
        elif group:
            values = group.split()
            if len(values) not in (2, 3):
                raise ValueError("point with %d values: %s" % (len(values), rest.strip()[:80]))
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
        elif word in vias and last is not None:
            for via_layer, a, b, c, d in vias[word]:
                shapes.append((via_layer, last[0] + a, last[1] + b, last[0] + c, last[1] + d))
        index += 1
    half = width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True, help="flow settings, later files override")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains")
    args = parser.parse_args()

    settings = {}
    for path in args.config:
        settings.update(read_settings(path))
    m7_width = read_layer_width(args.tech, "M7")
    sizes, pin_boxes = read_lef(args.lef)
    design = read_def(args.def_file)
    unit = design["units"]
    faults = []
    fault = faults.append

    # SETTINGS
    for name, target in TARGETS.items():
        if name not in settings or float(settings[name]) != float(target):
            fault("setting %s is %s, the target is %s" % (name, settings.get(name), target))

    # CORE AND UTILIZATION
    margin_x = round(float(settings["CORE_MARGIN_X"]) * unit)
    margin_y = round(float(settings["CORE_MARGIN_Y"]) * unit)
    dx0, dy0, dx1, dy1 = design["die"]
    core = (dx0 + margin_x, dy0 + margin_y, dx1 - margin_x, dy1 - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = (dx1 - dx0) / (dy1 - dy0)
    if abs(aspect - DIE_ASPECT) > ASPECT_TOLERANCE:
        fault("die aspect %.4f, expected %s" % (aspect, DIE_ASPECT))
    for name, size in (("DIE_WIDTH", dx1 - dx0), ("DIE_HEIGHT", dy1 - dy0)):
        if name not in settings or round(float(settings[name]) * unit) != size:
            fault("die %s is %.3f um, the setting is %s" % (name.split("_")[1].lower(), size / unit, settings.get(name)))
    cell_area = macro_area = 0.0
    macros, cells = {}, {}
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            fault("no LEF size for %s (%s)" % (name, component["master"]))
            continue
        width, height = (round(value * unit) for value in sizes[component["master"]])
        if component["status"] == "UNPLACED":
            fault("%s is not placed" % name)
            continue
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"].startswith("fakeram"):
            macros[name] = dict(component, box=box)
            macro_area += width * height
        else:
            cells[name] = box
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    least = 100.0 * float(settings["CORE_UTILIZATION"]) - 1.0
    if not least <= utilization <= UTILIZATION_CEILING:
        fault("utilization %.1f%%, expected %.0f%% to %.0f%%" % (utilization, least, UTILIZATION_CEILING))

    # MACROS
    # R0 or MY only, flush with the core edge or MIN_CHANNEL from it and from
    # each other, and each RAM's pins facing a channel of that width. A gap
    # narrower than two halos, to the core edge or between macros, holds no
    # row.
    gap = round(float(settings["MIN_CHANNEL"]) * unit)
    rowless = round(2 * float(settings["MACRO_HALO"]) * unit)
    if len(macros) != 14:
        fault("%d macros, expected 14" % len(macros))
    for name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] not in ("N", "FN"):
            fault("%s has orientation %s" % (name, macro["orient"]))
        if macro["status"] != "FIXED":
            fault("%s is not fixed" % name)
        for distance in (x0 - core[0], core[2] - x1, y0 - core[1], core[3] - y1):
            if distance < 0 or rowless <= distance < gap:
                fault("%s stands %.2f um from the core edge" % (name, distance / unit))
        for other, second in macros.items():
            if other <= name:
                continue
            a0, b0, a1, b1 = second["box"]
            dx, dy = max(a0 - x1, x0 - a1), max(b0 - y1, y0 - b1)
            if dx < 0 and dy < 0:
                fault("%s overlaps %s" % (name, other))
            elif (dy < 0 and rowless <= dx < gap) or (dx < 0 and rowless <= dy < gap):
                fault("%s and %s leave a channel of %.2f um" % (name, other, max(dx, dy) / unit))
        boxes = pin_boxes.get(macro["master"], [])
        if boxes:
            width = sizes[macro["master"]][0]
            left = sum(1 for box in boxes if box[0] < width / 2)
            pins_left = (left > len(boxes) / 2) == (macro["orient"] == "N")
            reach = x0 - core[0] if pins_left else core[2] - x1
            for other, second in macros.items():
                a0, b0, a1, b1 = second["box"]
                if other == name or max(b0 - y1, y0 - b1) >= 0:
                    continue
                distance = x0 - a1 if pins_left else a0 - x1
                if distance >= 0:
                    reach = min(reach, distance)
            if reach < gap:
                fault("%s faces its pins into %.2f um" % (name, reach / unit))

    # KEEP-OUTS
    # No cell within the halo of a macro, no row closer than the halo, and a
    # soft blockage over every RAM pin channel.
    halo = round(float(settings["MACRO_HALO"]) * unit) - 1
    for macro_name, macro in macros.items():
        x0, y0, x1, y1 = macro["box"]
        keepout = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for name, box in cells.items():
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                fault("%s stands within the halo of %s" % (name, macro_name))
        for row in design["rows"]:
            if row[0] < keepout[2] and row[2] > keepout[0] and row[1] < keepout[3] and row[3] > keepout[1]:
                fault("a row at y %.3f runs into the halo of %s" % (row[1] / unit, macro_name))
                break
    soft = [blockage[1:] for blockage in design["blockages"] if blockage[0] == "SOFT"]
    estimate = sorted(macro["box"] for macro in macros.values() if macro["master"] == "fakeram_256x64")
    for left, right in zip(estimate, estimate[1:]):
        if right[0] - left[2] >= gap and left[1] == right[1]:
            covered = any(box[0] <= left[2] and box[2] >= right[0] for box in soft)
            if not covered:
                fault("no soft blockage in the channel at x %.2f um" % (left[2] / unit))

    # PINS
    for name, (x, y, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = min((x - dx0, "left"), (dx1 - x, "right"), (y - dy0, "bottom"), (dy1 - y, "top"))[1]
        for pattern, expected in PIN_EDGES:
            if re.match(pattern, name) and edge != expected:
                fault("pin %s is on the %s edge, expected %s" % (name, edge, expected))
        if name.startswith("tone_") and not dy0 + 0.3 * (dy1 - dy0) <= y <= dy0 + 0.7 * (dy1 - dy0):
            fault("pin %s is not at mid height" % name)
        if layer in ("M7", "M8", "M9"):
            fault("pin %s is on %s" % (name, layer))

    # ROUTING LAYERS
    low, high = settings["SIGNAL_LAYERS"].split("-")
    if int(high[1:]) != 7 or int(low[1:]) < 1:
        fault("signal layers %s, expected up to M7" % settings["SIGNAL_LAYERS"])
    for layer in design["nets_layers"]:
        if re.match(r"M\d$", layer) and int(layer[1:]) > 7:
            fault("signal wires on %s" % layer)

    # M7 FEEDTHROUGH TRACKS
    # Every reserved track carries its full-height obstruction and no shape.
    every, phase = int(settings["M7_RESERVED_EVERY"]), int(settings["M7_RESERVED_PHASE"])
    start, count, step = design["tracks"][("M7", "X")]
    half = round(m7_width * unit / 2)
    reserved = [start + index * step for index in range(count) if index % every == phase]
    obstructed = set()
    for blockage in design["blockages"]:
        if blockage[0] == "M7" and blockage[2] <= dy0 and blockage[4] >= dy1:
            obstructed.add((blockage[1] + blockage[3]) // 2)
    missing = [x for x in reserved if x not in obstructed]
    if missing:
        fault("%d reserved M7 tracks have no obstruction, the first at x %.3f um"
              % (len(missing), missing[0] / unit))
    on_reserved = 0
    for layer, x0, y0, x1, y1 in design["shapes"]:
        if layer != "M7":
            continue
        first = (x0 - half - start + step - 1) // step
        for index in range(max(first, 0), (x1 + half - start) // step + 1):
            track = start + index * step
            if index % every == phase and x0 < track + half and x1 > track - half:
                on_reserved += 1
                break
    if on_reserved:
        fault("%d shapes on reserved M7 tracks" % on_reserved)

    # SCAN CHAINS
    if args.chains:
        chains, current = [], None
        for line in open(args.chains):
            words = line.split()
            if words and words[0] == "chain":
                current = {"index": int(words[1]), "group": words[3], "elements": []}
                chains.append(current)
            elif words and current is not None:
                current["elements"].append((words[0], words[1], words[2].replace("\\", "")))
        if len(chains) != int(settings["SCAN_CHAINS"]):
            fault("%d scan chains, expected %s" % (len(chains), settings["SCAN_CHAINS"]))
        lengths = [sum(1 for element in chain["elements"] if element[0] == "flop") for chain in chains]
        if lengths and (max(lengths) - min(lengths)) > CHAIN_SPREAD * min(lengths):
            fault("chain lengths %d to %d differ by more than %.0f%%"
                  % (min(lengths), max(lengths), 100 * CHAIN_SPREAD))
        shares, seen = {}, set()
        for chain in chains:
            group = int(chain["group"][1:])
            if chain["index"] // 4 != group:
                fault("chain %d is in group G%d" % (chain["index"], group))
            flops = [element for element in chain["elements"] if element[0] == "flop"]
            if not flops or flops[0][1] != "G0" or flops[-1][1] != "G0":
                fault("chain %d does not start and end on G0" % chain["index"])
            previous = None
            kinds = [element[0] for element in chain["elements"]]
            if "gate" not in kinds or kinds.index("gate") != len(kinds) - 1:
                fault("chain %d does not end in an output gate" % chain["index"])
            for kind, member, name in chain["elements"]:
                if kind != "flop" and name not in design["components"]:
                    fault("%s of chain %d is not in the DEF" % (name, chain["index"]))
                if kind == "flop":
                    if name in seen:
                        fault("%s is in two chains" % name)
                    seen.add(name)
                    if name not in design["components"]:
                        fault("%s is not in the DEF" % name)
                    shares[member] = shares.get(member, 0) + 1
                    if member not in ("G0", "R", chain["group"]) or (member == "R" and chain["group"] != "G0"):
                        fault("chain %d holds a %s flop" % (chain["index"], member))
                    if previous is not None and previous[0] == "flop" and previous[1] != member and \
                            not (previous[1] in ("G1", "G2", "G3") and member == "G0") and \
                            not (previous[1] == "G0" and member in ("G2", "G3")):
                        fault("chain %d crosses from %s to %s without a lockup" % (chain["index"], previous[1],
                                                                                  member))
                previous = (kind, member)
        scan_flops = {name for name, component in design["components"].items()
                      if component["master"].startswith("SDFH")}
        if scan_flops - seen:
            fault("%d scan flops are in no chain" % len(scan_flops - seen))
        total = sum(shares.values())
        for group in ("G0", "G1", "G2", "G3"):
            share = 100.0 * shares.get(group, 0) / max(total, 1)
            if not GROUP_SHARE[0] <= share <= GROUP_SHARE[1]:
                fault("group %s holds %.1f%% of the scan flops" % (group, share))
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 0.0
        print("chains: %d, lengths %d to %d (%.1f%%), shares %s" % (len(chains), min(lengths or [0]),
              max(lengths or [0]), spread, ", ".join("%s %.1f%%" % (group, 100.0 * count / max(total, 1))
                                                     for group, count in sorted(shares.items()))))

    print("core %.2f x %.2f um, utilization %.1f%%, %d macros, %d pins, %d reserved M7 tracks"
          % (core_width / unit, core_height / unit, utilization, len(macros), len(design["pins"]), len(reserved)))
    for line in faults[:50]:
        print("FAULT: " + line)
    if len(faults) > 50:
        print("FAULT: %d more" % (len(faults) - 50))
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
