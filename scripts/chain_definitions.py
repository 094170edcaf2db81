#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import liberty  # noqa: E402
from chain_pattern import check_headers, read_chains, segment_faults, shift_costs  # noqa: E402
from gate_netlist import NetlistError, read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_PINS = {"flop": ("SI", "QN", 1), "lockup": ("D", "Q", 0)}     # input, output, inversion


class TraceError(Exception):
    pass


def net_drivers(netlist, cells):
    drivers = {port: ("port", port) for port, direction in netlist.ports.items() if direction == "input"}
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in cells:
            raise TraceError(f"no library has cell {cell} of {instance}")
        for pin, net in pins:
            if cells[cell].pin(cell, pin).direction == "output":
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)
    return drivers


def pin_net(netlist, instance, pin):
    nets = [net for name, net in netlist.instances[instance][1] if name == pin]
    if len(nets) != 1:
        raise TraceError(f"{instance} has no connection on {pin}")
    return nets[0]


# Follows a net back through buffers and inverters to the pin or port that drives it.
def source(netlist, drivers, net):
    inversion = 0
    while True:
        if net not in drivers:
            raise TraceError(f"net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "port":
            return ("port", pin), inversion
        cell = netlist.instances[instance][0]
        if not BUFFER.match(cell) and not INVERTER.match(cell):
            return (instance, pin), inversion
        inversion ^= 1 if INVERTER.match(cell) else 0
        net = pin_net(netlist, instance, "A")


# TRACE
# Each element's scan input must come from the element before it, the first from scan_in, and scan_out from the
# last element through an AND with test_mode. A flop's polarity is that of the value it holds against scan_in. SDFH
# has only QN, so each flop inverts on its way to the next.
def trace_chain(netlist, drivers, chain):
    elements = [member for member in chain["members"] if member[0] != "gate"]
    expected = ("port", chain["scan_in"])
    polarity = 0
    loads = []
    for kind, group, name in elements:
        if name not in netlist.instances:
            raise TraceError(f"chain {chain['index']}: {name} is not in the netlist")
        input_pin, output_pin, inversion = SCAN_PINS[kind]
        found, link_inversion = source(netlist, drivers, pin_net(netlist, name, input_pin))
        if found != expected:
            raise TraceError(f"chain {chain['index']}: {input_pin} of {name} comes from {found[0]} {found[1]}, "
                             f"not from {expected[0]} {expected[1]}")
        polarity ^= link_inversion
        loads.append(polarity)
        polarity ^= inversion
        expected = (name, output_pin)

    (gate, _), inversion = source(netlist, drivers, chain["scan_out"])
    cell = netlist.instances[gate][0] if gate != "port" else "port"
    if not cell.startswith("AND2"):
        raise TraceError(f"chain {chain['index']}: {chain['scan_out']} is driven by {cell}, not an AND2 gate")
    inputs = {pin: source(netlist, drivers, pin_net(netlist, gate, pin)) for pin in ("A", "B")}
    tails = [(found, link) for found, link in inputs.values() if found == expected]
    modes = [found for found, link in inputs.values() if found == ("port", "test_mode") and link == 0]
    if len(tails) != 1 or len(modes) != 1:
        raise TraceError(f"chain {chain['index']}: {gate} does not take {expected[0]} and test_mode")
    polarity ^= inversion ^ tails[0][1]
    return elements, loads, polarity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definitions written by the stitching step")
    parser.add_argument("--netlist", required=True, help="the gate-level netlist that is handed off")
    parser.add_argument("--liberty", action="append", required=True, help="libraries of every cell, one corner")
    parser.add_argument("--count", type=int, default=16, help="number of chains expected")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    errors = check_headers(chains)
    for chain in chains:
        errors += shift_costs(chain)[2] + segment_faults(chain)
    if len(chains) != args.count:
        errors.append(f"{len(chains)} chains, expected {args.count}")
    if errors:
        sys.exit("\n".join(f"chain definitions: {error}" for error in errors))

    try:
        netlist = read_netlist(args.netlist)
        drivers = net_drivers(netlist, liberty.read_libraries(args.liberty))
        lines = [f"design {netlist.name}"]
        for chain in chains:
            elements, loads, inverts = trace_chain(netlist, drivers, chain)
            if inverts != (chain["parity"] == "odd"):
                raise TraceError(f"chain {chain['index']} inverts {inverts} in the netlist, {chain['parity']} parity "
                                 f"in the chain file")

            # Shift index, counted in shift cycles from scan_out. A flop whose link to the next costs no cycle
            # shares the next flop's index.
            costs, _, _ = shift_costs(chain)
            flop_index = [0] * (len(costs) + 1)
            for position in reversed(range(len(costs))):
                flop_index[position] = flop_index[position + 1] + costs[position]
            if flop_index[0] != chain["depth"] - 1 or flop_index[-1] != 0:
                raise TraceError(f"chain {chain['index']}: indices run from {flop_index[0]} to {flop_index[-1]}")

            lines.append(f"chain {chain['index']} group {chain['group']} scan_in {chain['scan_in']} "
                         f"scan_out {chain['scan_out']} flops {chain['flops']} depth {chain['depth']} "
                         f"inverts {inverts}")
            position = 0
            for (kind, group, name), load in zip(elements, loads):
                if kind == "lockup":
                    lines.append(f"  lockup {group} - - - {name}")
                    continue
                if position + 1 < len(flop_index) and flop_index[position + 1] == flop_index[position]:
                    lines.append(f"  shared {group} {flop_index[position]} {load} - {name}")
                else:
                    lines.append(f"  flop {group} {flop_index[position]} {load} {load ^ inverts} {name}")
                position += 1
            lines.append("end")
    except (TraceError, NetlistError, liberty.LibertyError, OSError) as error:
        sys.exit(f"chain definitions: {error}")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    flops = sum(chain["flops"] for chain in chains)
    shared = sum(line.startswith("  shared") for line in lines)
    lockups = sum(line.startswith("  lockup") for line in lines)
    print(f"chain definitions: {len(chains)} chains, {flops} flops ({shared} shared), {lockups} lockup latches, "
          f"traced in {args.netlist}, written to {output}")


if __name__ == "__main__":
    main()
