#!/usr/bin/env python3
"""The shift power window of a sign-off power run must open after the longest chain is full."""
import argparse
import json
import re
import sys

FULL_CYCLES = 1000


def fail(message):
    sys.exit(f'shift window: {message}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run', help="a sign-off run's output folder with the shift workload's power")
    parser.add_argument('--chains', required=True)
    args = parser.parse_args()

    with open(args.chains) as source:
        lengths = [int(match.group(1)) for match in re.finditer(r'^chain \d+ .* flops (\d+) ', source.read(), re.M)]
    if not lengths:
        fail(f'{args.chains}: no chains')

    # BENCH
    figures = {}
    shift = None
    with open(f'{args.run}/activity/run.log') as source:
        for line in source:
            match = re.match(r'FIGURE (shift_filled_ns|shift_end_ns) (\d+)$', line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
            match = re.search(r'(\d+) shift cycles at ([\d.]+) ns, scan_out checked from cycle (\d+)', line)
            if match:
                shift = int(match.group(1)), float(match.group(2)), int(match.group(3))
    if len(figures) != 2 or shift is None:
        fail(f'{args.run}/activity/run.log: no shift figures')
    cycles, period, watched = shift
    start = figures['shift_filled_ns'] - watched * period

    # POWER WINDOW
    with open(f'{args.run}/report.json') as source:
        notes = json.load(source)['checks']['power'].get('notes', [])
    window = [re.search(r'activity is counted from ([\d.]+) to ([\d.]+) ns', note) for note in notes]
    window = [match for match in window if match]
    if len(window) != 1:
        fail(f'{args.run}/report.json: no power window among the notes')
    opens, closes = (float(value) for value in window[0].groups())

    full = start + max(lengths) * period
    kept = (closes - max(opens, full)) / period
    print(f'shift window: shift from {start:.0f} ns at {period:g} ns, longest chain {max(lengths)} flops full at '
          f'{full:.0f} ns, power counted from {opens:.0f} to {closes:.0f} ns (cycles '
          f'{(opens - start) / period:.0f} to {(closes - start) / period:.0f} of {cycles})')
    if opens < full:
        fail(f'the window opens {(full - opens) / period:.0f} cycles before the longest chain is full')
    if kept < FULL_CYCLES:
        fail(f'{kept:.0f} full-chain cycles, fewer than {FULL_CYCLES}')
    if closes > figures['shift_end_ns']:
        fail(f"the window ends after shift, at {figures['shift_end_ns']} ns")
    print(f'shift window: {kept:.0f} full-chain cycles, pass')


if __name__ == '__main__':
    main()
