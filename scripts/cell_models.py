#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
DELAY_CELL_OUTPUT = re.compile(r"^(\s*)buf \(Y, A\);", re.MULTILINE)
MODULE = re.compile(r"^module (\w+) .*?^endmodule", re.MULTILINE | re.DOTALL)


# Every register and latch gets a clock-to-output delay, because the flops are
# table primitives that update at once, and behind a zero-delay clock tree a
# flop could otherwise see its neighbour's new value. The hold buffers of the
# stagger delay lines get a delay per cell to keep the order of the shift
# group edges. All other cells stay at zero delay.
def convert(text, clock_to_q, delay_cell):
    def module(match):
        body = match.group(0)
        name = match.group(1)
        if "int_fwire_IQ" in body:
            body = SEQUENTIAL_OUTPUT.sub(rf"\1buf #({clock_to_q}) (\2, \3);", body)
        if name.startswith("HB"):
            body = DELAY_CELL_OUTPUT.sub(rf"\1buf #({delay_cell}) (Y, A);", body)
        return body

    return MODULE.sub(module, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the platform's RVT cell models")
    parser.add_argument("--clock-to-q-ps", type=int, default=30)
    parser.add_argument("--delay-cell-ps", type=int, default=40)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The platform has RVT models only, and the LVT and SLVT cells have the same functions.
    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        sys.exit(f"cell models: expected five model files in {args.kit}, found {len(sources)}")

    # The models use a 10 ps precision.
    clock_to_q = f"{args.clock_to_q_ps / 1000:.2f}"
    delay_cell = f"{args.delay_cell_ps / 1000:.2f}"
    parts = []
    for source in sources:
        text = convert(source.read_text(), clock_to_q, delay_cell)
        for flavour in FLAVOURS:
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(parts))
    count = sum(len(MODULE.findall(part)) for part in parts)
    print(f"cell models: {count} modules, clock to output {args.clock_to_q_ps} ps, "
          f"delay cell {args.delay_cell_ps} ps, in {output}")


if __name__ == "__main__":
    main()
