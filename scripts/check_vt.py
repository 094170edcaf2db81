#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
# Physical cells without logic are left out of the threshold share.
PHYSICAL = ["FILLER*", "TAPCELL*", "DECAP*"]
MACROS = ["fakeram*"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="highest SLVT share of the cells, in percent")
    args = parser.parse_args()

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    try:
        lines = open(args.netlist).read().splitlines()
    except OSError as error:
        sys.exit(f"vt share: cannot read {args.netlist}: {error.strerror}")
    for line_number, line in enumerate(lines, start=1):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL):
            physical += 1
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in MACROS):
            macros += 1
        elif STANDARD_CELL.fullmatch(cell):
            counts[FLAVOURS[STANDARD_CELL.fullmatch(cell).group(1)]] += 1
        else:
            sys.exit(f"vt share: {args.netlist} line {line_number}: cell {cell} has no threshold flavour")

    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"vt share: no standard cells in {args.netlist}")
    print(f"{args.netlist}: {cells} standard cells, {physical} filler, tap and decap cells and {macros} macros "
          f"left out")
    print("flavour    cells   share")
    for flavour, count in counts.items():
        print(f"{flavour:<7} {count:8d} {100.0 * count / cells:6.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    if share > args.max_slvt:
        sys.exit(f"vt share: SLVT {share:.2f}% of the cells, over {args.max_slvt:g}%")
    print(f"vt share: SLVT {share:.2f}% of the cells, within {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
