#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from chain_pattern import read_chains  # noqa: E402


def instance_span(text, name):
    for written in ("\\" + name + " ", name):
        match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.MULTILINE)
        if match:
            return match.start(), text.index(");", match.end()) + 2
    sys.exit(f"netlist fault: no instance {name}")


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"netlist fault: {name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    # An escaped name ends at white space.
    written = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({written})", text[start:end])
    if count != 1:
        sys.exit(f"netlist fault: {name} has {count} pins {pin}")
    return text[:start] + body + text[end:]


def matching_instances(text, pattern):
    names = []
    for match in re.finditer(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.MULTILINE):
        if re.fullmatch(pattern, match.group(1)):
            names.append(match.group(1))
    if not names:
        sys.exit(f"netlist fault: no instance matches {pattern}")
    return names


# BROKEN CHAIN LINK
# The scan input of one flop takes the scan input of the flop before it, so that flop drops out of the chain.
def skip_flop(text, chains_path, chain_index, position):
    chain = read_chains(chains_path)[chain_index]
    members = chain["members"]
    flops = [index for index, member in enumerate(members) if member[0] == "flop"]
    if position is None:
        position = len(flops) // 2
    while members[flops[position + 1] - 1][0] != "flop":
        position += 1
    skipped = members[flops[position]][2]
    following = members[flops[position + 1]][2]
    net = pin_net(text, skipped, "SI")
    print(f"netlist fault: chain {chain_index} flop {position} ({skipped}) left out, {following} SI from {net}")
    return connect(text, following, "SI", net)


# LOCKUP LATCH BYPASSED
# The flop behind the first lockup latch of a chain takes its scan input from ahead of the latch. Between G0 and G1
# this is a hold race of the delay line against the clock-to-output delay, which the G1 flop loses.
def bypass_lockup(text, chains_path, chain_index):
    members = read_chains(chains_path)[chain_index]["members"]
    for index, member in enumerate(members):
        if member[0] == "lockup":
            latch = member[2]
            following = members[index + 1][2]
            break
    else:
        sys.exit(f"netlist fault: chain {chain_index} has no lockup latch")
    net = pin_net(text, latch, "D")
    print(f"netlist fault: chain {chain_index} lockup {latch} bypassed, {following} SI from {net}")
    return connect(text, following, "SI", net)


# G2 GATE OPEN
# The inverted clk reaches G2 and G3 in every shift cycle and also while clk is stopped low, so a change into shift
# gives them a rising edge.
def open_g2_gate(text):
    for name in matching_instances(text, r"(.*\.)?u_clock_stagger\.u_g2_gate"):
        print(f"netlist fault: {name} enable tied open")
        text = connect(text, name, "B", "1'b0")
    return text


# DELAY LINE OF PLAIN BUFFERS
# Every cell of the group's delay line becomes a BUFx2, as a sizing repair would leave it, so the group rises only
# about a quarter of the intended delay after the group before it (G1 after G0, G3 after G2). The line's cells are
# those of the RTL and any that a layout change added at its end (g3_extend).
def fast_delay_line(text, group):
    for name in matching_instances(text, rf"(.*\.)?u_clock_stagger\.g{group}_(delay\[\d+\]\.u_cell|extend\d+)"):
        start, end = instance_span(text, name)
        text = text[:start] + re.sub(r"^(\s*)\w+", r"\1BUFx2_ASAP7_75t_R", text[start:end], count=1) + text[end:]
    print(f"netlist fault: G{group} delay line made of BUFx2_ASAP7_75t_R")
    return text


# CORE RESET WITHOUT ASYNCHRONOUS ASSERTION
# The core reset synchronizer loses its asynchronous clear, so the core reset waits for clk edges.
def synchronous_core_reset(text):
    for name in matching_instances(text, r"u_core_reset\.stage[12].*"):
        print(f"netlist fault: {name} RESETN tied high")
        text = connect(text, name, "RESETN", "1'b1")
    return text


# SCAN OUTPUTS WITHOUT THEIR GATE
# Every scan_out AND gate takes a constant 1 for test_mode, so the chain tails reach the pins in functional mode.
def ungated_scan_out(text):
    names = matching_instances(text, r"scan_out_gate_\d+")
    if not names:
        sys.exit("netlist fault: no scan_out gate")
    for name in names:
        text = connect(text, name, "B", "1'b1")
    print(f"netlist fault: {len(names)} scan_out gates held open")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["skip-flop", "bypass-lockup", "open-g2-gate", "fast-delay-line",
                                         "synchronous-core-reset", "ungated-scan-out"])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", help="chain definitions, for skip-flop and bypass-lockup")
    parser.add_argument("--chain", type=int, default=12)
    parser.add_argument("--position", type=int)
    parser.add_argument("--group", type=int, choices=[1, 3], default=3, help="delay line, for fast-delay-line")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if args.kind in ("skip-flop", "bypass-lockup") and not args.chains:
        sys.exit(f"netlist fault: {args.kind} needs --chains")
    if args.kind == "skip-flop":
        text = skip_flop(text, args.chains, args.chain, args.position)
    elif args.kind == "bypass-lockup":
        text = bypass_lockup(text, args.chains, args.chain)
    elif args.kind == "open-g2-gate":
        text = open_g2_gate(text)
    elif args.kind == "fast-delay-line":
        text = fast_delay_line(text, args.group)
    elif args.kind == "ungated-scan-out":
        text = ungated_scan_out(text)
    else:
        text = synchronous_core_reset(text)
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
