#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import liberty  # noqa: E402
from chain_pattern import read_chains  # noqa: E402
from gate_netlist import NetlistError, read_netlist  # noqa: E402

GROUPS = ("G0", "G1", "G2", "G3")
ESCAPE = re.compile(r"\\(.)")


class InputError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name)


# PARASITICS
# Total capacitance of every extracted net. The writer leaves pin capacitance out of the totals, and a net with a
# single pin is not extracted.
def read_spef(path):
    names = {}
    capacitance = {}
    scale = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*DESIGN_FLOW" and "PIN_CAP" in line and '"PIN_CAP NONE"' not in line:
                raise InputError(f"{path}:{number}: net totals include pin capacitance: {line.strip()}")
            if keyword == "*C_UNIT":
                scale = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}[fields[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*POWER_NETS", "*GROUND_NETS", "*END"):
                section = keyword
            elif keyword == "*D_NET":
                capacitance[unescape(names.get(fields[1], fields[1]))] = float(fields[2]) * scale
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section in ("*PORTS", "*CONN", "*CAP", "*RES") or keyword.startswith("*") and section is None:
                continue
            else:
                raise InputError(f"{path}:{number}: unexpected line: {line.strip()[:80]}")
    if scale is None or not capacitance:
        raise InputError(f"{path}: no *C_UNIT or no nets")
    return capacitance


# CHARGE PER TRANSITION
# A rising net takes C x VDD from the supply for its wire and pin capacitance. Each cell adds the internal energy
# that its library gives for the supply pin: the driver for its output transition, at the net's load, and every
# input pin for its own transition, both at one input transition time. Macros add their pin capacitance only, and
# a net driven from an input port takes its charge from outside the block.
def net_charges(netlist, wire_capacitance, cells, macros, transition_ps):
    supply = {library.voltage for library in cells.values()}
    if len(supply) != 1:
        raise InputError(f"the cell libraries give {len(supply)} supply voltages: {sorted(supply)}")
    supply = supply.pop()
    connections = netlist.connections()
    for port in netlist.ports:
        connections.setdefault(port, [])
    charges = {}
    for name, pins in connections.items():
        if name in wire_capacitance:
            load = wire_capacitance[name]
        elif len(pins) + (name in netlist.ports) > 1:
            raise InputError(f"net {name} has {len(pins)} pins and no parasitics")
        else:
            load = 0.0
        for instance, pin, cell in pins:
            library = cells.get(cell) or macros.get(cell)
            if library is None:
                raise InputError(f"no library has cell {cell} of {instance}")
            if library.pin(cell, pin).direction == "input":
                load += library.pin(cell, pin).capacitance * library.capacitance_unit_ff
        external = netlist.ports.get(name) == "input"
        switching = 0.0 if external else load * supply
        internal_rise = internal_fall = 0.0
        for instance, pin, cell in pins:
            library = cells.get(cell)
            if library is None:
                continue
            arcs = [(rise, fall) for ground, rise, fall in library.pin(cell, pin).power if ground in (None, "VDD")]
            unit = library.capacitance_unit_ff
            rises = [rise.lookup(transition_ps, load / unit) for rise, _ in arcs if rise is not None]
            falls = [fall.lookup(transition_ps, load / unit) for _, fall in arcs if fall is not None]
            internal_rise += statistics.fmean(rises) * unit if rises else 0.0
            internal_fall += statistics.fmean(falls) * unit if falls else 0.0
        # fC from fF x V and fJ / V
        charges[name] = (switching, internal_rise / supply, internal_fall / supply)
    return charges, supply


# GROUP CLOCKS
# The nets at the clock pins of each group's scan flops. Their rising transitions mark the group's edges.
def group_clock_nets(netlist, chains_path):
    clock_nets = {}
    for chain in read_chains(chains_path):
        for kind, group, name in chain["members"]:
            if kind != "flop" or group not in GROUPS:
                continue
            if name not in netlist.instances:
                raise InputError(f"chain flop {name} is not in the netlist")
            clocks = [net for pin, net in netlist.instances[name][1] if pin == "CLK"]
            if len(clocks) != 1:
                raise InputError(f"chain flop {name} has {len(clocks)} clock connections")
            if clock_nets.setdefault(clocks[0], group) != group:
                raise InputError(f"net {clocks[0]} clocks flops of {clock_nets[clocks[0]]} and {group}")
    return clock_nets


# SIMULATION DUMP
# Toggles are taken between the values at the end of consecutive time steps, so a net that returns within a step
# counts nothing. Logic behind the idle macros' read data is unknown in the simulation. A change between a known
# value and an unknown one is taken as half a transition, as if the unknown value were 0 or 1 with equal chance, and
# its charge is also summed apart.
def read_vcd(path, charges, clock_nets):
    timescale_ps = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    scale = None
    header = []
    bits = {}
    scopes = set()
    scope = []
    number = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            header.append(line)
            text = " ".join(header)
            if "$end" not in text:
                continue
            header = []
            fields = text.split()
            if fields[0] == "$timescale":
                match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(fields[1:-1]))
                if not match or match.group(2) not in timescale_ps:
                    raise InputError(f"{path}:{number}: timescale {' '.join(fields[1:-1])}")
                scale = int(match.group(1)) * timescale_ps[match.group(2)]
            elif fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                width, code, name = int(fields[2]), fields[3], unescape(fields[4])
                scopes.add(".".join(scope))
                if width == 1:
                    bits[code] = [name]
                else:
                    bounds = re.fullmatch(r"\[(\d+):(\d+)\]", fields[5])
                    if not bounds:
                        raise InputError(f"{path}:{number}: vector {name} without a range")
                    high, low = (int(value) for value in bounds.groups())
                    step = -1 if high >= low else 1
                    bits[code] = [f"{name}[{index}]" for index in range(high, low + step, step)]
            elif fields[0] == "$enddefinitions":
                break
        if scale is None or len(scopes) != 1:
            raise InputError(f"{path}: no timescale, or nets of {len(scopes)} scopes instead of one")

        slots = {}
        for code, names in bits.items():
            slots[code] = [(charges.get(name), clock_nets.get(name), name) for name in names]
        values = {}
        pending = {}
        steps = []                                    # (time in ps, switching fC, internal fC, rising nets, unknown fC)
        edges = {group: [] for group in GROUPS}
        time = None
        started = False
        silent_unknown = set()

        def commit():
            switching = internal = uncertain = 0.0
            rising = 0
            for code, value in pending.items():
                old = values.get(code)
                values[code] = value
                if old is None or not started:
                    continue
                for (charge, group, name), before, after in zip(slots[code], old, value):
                    if before == after or before in "xz" and after in "xz":
                        continue
                    if charge is None:
                        silent_unknown.add(name)
                        continue
                    weight = 1.0 if before in "01" and after in "01" else 0.5
                    if after == "1" or before == "0":
                        switching += weight * charge[0]
                        internal += weight * charge[1]
                        rising += weight
                        if weight < 1.0:
                            uncertain += weight * (charge[0] + charge[1])
                        elif group is not None and (not edges[group] or edges[group][-1] != time * scale):
                            edges[group].append(time * scale)
                    else:
                        internal += weight * charge[2]
                        if weight < 1.0:
                            uncertain += weight * charge[2]
            if switching or internal:
                steps.append((time * scale, switching, internal, rising, uncertain))
            pending.clear()

        for number, line in enumerate(stream, number + 1):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word[0] == "#" and len(fields) == 1 and word[1:].isdigit():
                commit()
                time = int(word[1:])
            elif word[0] in "01xzXZ" and len(fields) == 1 and word[1:] in slots:
                pending[word[1:]] = word[0].lower()
            elif word[0] in "bB" and len(fields) == 2 and fields[1] in slots and re.fullmatch(r"[01xzXZ]+", word[1:]):
                width = len(slots[fields[1]])
                value = word[1:].lower()
                pad = value[0] if value[0] in "xz" else "0"
                pending[fields[1]] = value.rjust(width, pad)[-width:]
            elif word in ("$dumpvars", "$dumpall", "$dumpon"):
                continue
            elif word == "$end":
                if time is not None and not started:
                    commit()
                    started = True
            elif word == "$dumpoff":
                break
            else:
                raise InputError(f"{path}:{number}: unexpected line: {line.strip()[:80]}")
        commit()
    if silent_unknown:
        raise InputError(f"{len(silent_unknown)} toggling nets are not in the netlist, such as {min(silent_unknown)}")
    return steps, edges


# SHIFT CYCLES
# A cycle runs from one G0 edge to the next, and each group's window from its own edge to the next group's edge.
def cycles(steps, edges):
    starts = edges["G0"]
    if len(starts) < 3:
        raise InputError(f"{len(starts)} G0 edges in the dump, too few for a shift cycle")
    table = []
    offsets = {group: [] for group in GROUPS}
    position = 0
    for start, end in zip(starts, starts[1:]):
        bounds = [start]
        for group in GROUPS[1:]:
            inside = [edge for edge in edges[group] if start <= edge < end]
            if len(inside) != 1:
                raise InputError(f"cycle from {start:.0f} ps: {len(inside)} {group} edges")
            bounds.append(inside[0])
        if bounds != sorted(bounds):
            raise InputError(f"cycle from {start:.0f} ps: group edges out of order at {bounds}")
        for group, bound in zip(GROUPS, bounds):
            offsets[group].append(bound - start)
        bounds.append(end)
        while position < len(steps) and steps[position][0] < start:
            position += 1
        row = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        while position < len(steps) and steps[position][0] < end:
            time, *amounts = steps[position]
            group = GROUPS[max(index for index in range(4) if bounds[index] <= time)]
            for index, amount in enumerate(amounts):
                row[group][index] += amount
            position += 1
        table.append(row)
    return table, offsets, [end - start for start, end in zip(starts, starts[1:])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of the block's top-level nets in shift")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--chains", required=True, help="chain definitions, for the group of every scan flop")
    parser.add_argument("--liberty", action="append", required=True, help="standard cell library, one corner")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro library, for pin capacitance")
    parser.add_argument("--transition-ps", type=float, required=True, help="input transition for internal energy")
    parser.add_argument("--window-ps", type=float, required=True, help="time over which a group's charge is drawn")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        for path in [args.vcd, args.netlist, args.spef, args.chains] + args.liberty + args.macro_liberty:
            if not pathlib.Path(path).is_file():
                raise InputError(f"no file {path}")
        cells = liberty.read_libraries(args.liberty)
        macros = liberty.read_libraries(args.macro_liberty)
        netlist = read_netlist(args.netlist)
        charges, supply = net_charges(netlist, read_spef(args.spef), cells, macros, args.transition_ps)
        clock_nets = group_clock_nets(netlist, args.chains)
        steps, edges = read_vcd(args.vcd, charges, clock_nets)
        table, offsets, periods = cycles(steps, edges)
    except (InputError, NetlistError, liberty.LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"shift charge: {error}")

    # REPORT
    # Charges in pC, and 1 pC per ps is 1 A
    window = args.window_ps
    period = statistics.fmean(periods)
    lines = [
        f"shift charge: {len(table)} shift cycles of {period / 1000:.3f} ns from {args.vcd}",
        f"supply {supply:.3f} V, internal energy at {args.transition_ps:.0f} ps input transition, {len(charges)} nets",
        "edges after G0: " + ", ".join(f"{group} {statistics.fmean(offsets[group]) / 1000:.3f} ns"
                                        for group in GROUPS[1:]),
        "",
        f"{'group':<10}{'rising nets':>12}{'switching pC':>14}{'internal pC':>13}{'total pC':>10}{'worst pC':>10}"
        f"{'peak mA':>9}",
    ]
    worst = {}
    for group in GROUPS + ("one edge",):
        if group == "one edge":
            rows = [[sum(row[g][k] for g in GROUPS) for k in range(4)] for row in table]
        else:
            rows = [row[group] for row in table]
        totals = [(switching + internal) / 1000 for switching, internal, _, _ in rows]
        worst[group] = max(totals)
        lines.append(f"{group:<10}{statistics.fmean(r[2] for r in rows):>12.0f}"
                     f"{statistics.fmean(r[0] for r in rows) / 1000:>14.1f}"
                     f"{statistics.fmean(r[1] for r in rows) / 1000:>13.1f}{statistics.fmean(totals):>10.1f}"
                     f"{worst[group]:>10.1f}{1000 * worst[group] / window:>9.0f}")
    average = statistics.fmean(sum(row[g][0] + row[g][1] for g in GROUPS) for row in table) / 1000
    uncertain = statistics.fmean(sum(row[g][3] for g in GROUPS) for row in table) / 1000
    staggered = max(worst[group] for group in GROUPS)
    lines += [
        "",
        f"average current {1000 * average / period:.1f} mA, {1000 * average * supply / period:.2f} mW "
        f"without leakage and macros",
        f"changes to or from unknown values: {uncertain:.2f} pC a cycle, {100 * uncertain / average:.1f}% of the total",
        f"peak current over {window:.0f} ps: staggered {1000 * staggered / window:.0f} mA, one edge "
        f"{1000 * worst['one edge'] / window:.0f} mA, ratio {worst['one edge'] / staggered:.2f}",
    ]
    report = "\n".join(lines) + "\n"
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
