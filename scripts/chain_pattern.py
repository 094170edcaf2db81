#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^chain (\d+) group (G\d) scan_in (\S+) scan_out (\S+) flops (\d+) depth (\d+) parity (even|odd)$")
MEMBER = re.compile(r"^  (flop|lockup) (G\d|R) (\S+)$|^  (gate) (-) (\S+)$")


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, group, scan_in, scan_out, flops, depth, parity = header.groups()
            chains.append({"index": int(index), "group": group, "scan_in": scan_in, "scan_out": scan_out,
                           "flops": int(flops), "depth": int(depth), "parity": parity, "members": []})
        elif member and chains:
            chains[-1]["members"].append(tuple(part for part in member.groups() if part is not None))
        elif line.strip():
            sys.exit(f"{path}:{number}: unexpected line: {line}")
    return chains


def check_headers(chains):
    errors = []
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position:
            errors.append(f"chain {index} listed at position {position}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            errors.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        flops = [member for member in chain["members"] if member[0] == "flop"]
        if len(flops) != chain["flops"]:
            errors.append(f"chain {index} lists {len(flops)} flops, header says {chain['flops']}")
        # Every SDFH flop inverts. Lockup latches and the output gate do not.
        if chain["parity"] != ("odd" if len(flops) % 2 else "even"):
            errors.append(f"chain {index} has {len(flops)} flops and {chain['parity']} parity")
        if not flops or flops[0][1] != "G0" or flops[-1][1] != "G0":
            errors.append(f"chain {index} does not start and end on G0 flops")
        gates = [position for position, member in enumerate(chain["members"]) if member[0] == "gate"]
        if gates != [len(chain["members"]) - 1]:
            errors.append(f"chain {index} does not end in one output gate")
        names = [member[2] for member in chain["members"]]
        if len(set(names)) != len(names):
            errors.append(f"chain {index} lists an element twice")
    return errors


# SHIFT DEPTH
# Within one shift period the group edges come in the order G0 (with reg_clk), G1, G2, G3. G2 and G3 are half a
# period after G0 and G1, so a G2 or G3 flop takes the new value of a G0, G1 or reg_clk flop in the same period, and
# that link costs no shift cycle. A lockup latch cannot give it one, since a latch on the launching clock opens with
# the G2 edge and before the G3 edge. G1 trails G0 and G3 trails G2 only by the delay line, and reg_clk may be skewed
# against clk, so those links need a lockup latch on the launching clock. The latch holds the value until that
# clock falls, and the link costs one cycle.
SAME_PERIOD = {("G0", "G2"), ("G0", "G3"), ("G1", "G2"), ("G1", "G3"), ("R", "G2"), ("R", "G3")}
NEEDS_LOCKUP = {("G0", "G1"), ("R", "G1"), ("G2", "G3"), ("G0", "R"), ("R", "G0")}


def shift_costs(chain):
    """Cycles that each link between consecutive flops costs, the flop groups in order, and faults found."""
    costs = []
    groups = []
    faults = []
    lockups = []
    for kind, group, name in chain["members"]:
        if kind == "gate":
            continue
        if kind == "lockup":
            lockups.append(group)
            continue
        if groups:
            link = (groups[-1], group)
            where = f"chain {chain['index']} at {name}"
            if len(lockups) > 1:
                faults.append(f"{where}: {len(lockups)} lockup latches in a row")
            if link in NEEDS_LOCKUP and not lockups:
                faults.append(f"{where}: {link[0]} to {link[1]} without a lockup latch")
            if link not in NEEDS_LOCKUP and lockups:
                faults.append(f"{where}: lockup latch between {link[0]} and {link[1]}")
            if lockups and lockups[0] != link[0]:
                faults.append(f"{where}: lockup latch on {lockups[0]}, launched from {link[0]}")
            costs.append(0 if link in SAME_PERIOD else 1)
        elif lockups:
            faults.append(f"chain {chain['index']}: lockup latch ahead of the first flop")
        groups.append(group)
        lockups = []
    if lockups:
        faults.append(f"chain {chain['index']}: lockup latch behind the last flop")
    return costs, groups, faults


# REG_CLK SEGMENTS AND SYNCHRONIZERS
# reg_clk flops stand in one contiguous segment of a G0 chain. The first stage of a synchronizer (meta in sync_2ff)
# must be followed by its own second stage, so that its output reaches no other register and no chain ends on it.
FIRST_STAGE = re.compile(r"^(.*_sync)\.meta(\$.*)?$")


def segment_faults(chain):
    faults = []
    flops = [member for member in chain["members"] if member[0] == "flop"]
    groups = [member[1] for member in flops]
    if "R" in groups:
        first = groups.index("R")
        last = len(groups) - 1 - groups[::-1].index("R")
        if chain["group"] != "G0":
            faults.append(f"chain {chain['index']} ({chain['group']}) holds reg_clk flops")
        if any(group != "R" for group in groups[first:last + 1]):
            faults.append(f"chain {chain['index']}: reg_clk flops are not one contiguous segment")
    for position, (_, _, name) in enumerate(flops):
        stage = FIRST_STAGE.match(name)
        if not stage:
            continue
        following = flops[position + 1][2] if position + 1 < len(flops) else None
        if following is None:
            faults.append(f"chain {chain['index']} ends on the synchronizer stage {name}")
        elif not re.fullmatch(re.escape(stage.group(1)) + r"\.q(\$.*)?", following):
            faults.append(f"chain {chain['index']}: synchronizer stage {name} is followed by {following}")
    return faults


def sv_list(values):
    text = ", ".join(str(value) for value in values)
    return "'{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definitions written by the stitching step")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include for the scan testbench")
    parser.add_argument("--count", type=int, default=16, help="number of chains expected")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    errors = check_headers(chains)
    for chain in chains:
        costs, _, faults = shift_costs(chain)
        errors += faults + segment_faults(chain)
        if not faults and sum(costs) + 1 != chain["depth"]:
            errors.append(f"chain {chain['index']} states a shift depth of {chain['depth']}, its links give "
                          f"{sum(costs) + 1}")
    if len(chains) != args.count:
        errors.append(f"{len(chains)} chains, expected {args.count}")
    all_names = [member[2] for chain in chains for member in chain["members"]]
    if len(set(all_names)) != len(all_names):
        errors.append("an element sits in more than one chain")
    if errors:
        for error in errors:
            print(f"chain definitions: {error}", file=sys.stderr)
        sys.exit(1)

    # REG_CLK FLOPS
    # These are the only flops that a capture on reg_clk alone changes. For each, the shifts after the capture
    # before its value reaches scan_out.
    capture_chain = []
    capture_shifts = []
    for chain in chains:
        costs, groups, _ = shift_costs(chain)
        for position, group in enumerate(groups):
            if group == "R":
                capture_chain.append(chain["index"])
                capture_shifts.append(sum(costs[position:]))

    lengths = [chain["flops"] for chain in chains]
    depths = [chain["depth"] for chain in chains]
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {sv_list(lengths)};",
        f"localparam int CHAIN_DEPTH [CHAIN_COUNT] = {sv_list(depths)};",
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = {sv_list(int(chain['parity'] == 'odd') for chain in chains)};",
        f"localparam int CHAIN_GROUP [CHAIN_COUNT] = {sv_list(int(chain['group'][1:]) for chain in chains)};",
        f"localparam int MAX_DEPTH = {max(depths)};",
        f"localparam int CAPTURE_FLOPS = {len(capture_chain)};",
        f"localparam int CAPTURE_CHAIN [{max(1, len(capture_chain))}] = {sv_list(capture_chain or [-1])};",
        f"localparam int CAPTURE_SHIFTS [{max(1, len(capture_chain))}] = {sv_list(capture_shifts or [-1])};",
    ]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"chain definitions: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, shift depths {min(depths)} to {max(depths)}, {len(capture_chain)} reg_clk flops")
    for chain in chains:
        if chain["depth"] != chain["flops"]:
            print(f"chain definitions: chain {chain['index']} ({chain['group']}) has {chain['flops']} flops and a "
                  f"shift depth of {chain['depth']}")


if __name__ == "__main__":
    main()
