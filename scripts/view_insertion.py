#!/usr/bin/env python3
"""Clock insertion that each corner's timing view of the partition carries."""

import argparse
import re
import sys


def table(text, name):
    match = re.search(r'lu_table_template\(' + re.escape(name) + r'\)\s*\{(.*?)\}', text, re.S)
    if not match or 'input_net_transition' not in match.group(1):
        raise ValueError(f'template {name} is not indexed by input transition')
    index = re.search(r'index_1\("([^"]+)"\)', match.group(1))
    return [float(value) for value in index.group(1).split(',')]


def insertion(path, clock, slew):
    text = open(path).read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        start = text.find(f'pin({clock})')
    if start < 0:
        raise ValueError(f'no pin {clock}')
    end = text.find('pin(', start + 4)
    pin = text[start:end if end > 0 else len(text)]
    times = {}
    for kind in ('min', 'max'):
        match = re.search(kind + r'_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', pin)
        if not match:
            raise ValueError(f'pin {clock} has no {kind}_clock_tree_path')
        values = [float(value) for value in match.group(2).split(',')]
        if match.group(1) == 'scalar':
            times[kind] = values[0]
            continue
        index = table(text, match.group(1))
        at = min(max(slew, index[0]), index[-1])
        step = next(i for i in range(len(index) - 1) if at <= index[i + 1])
        x0, x1, y0, y1 = index[step], index[step + 1], values[step], values[step + 1]
        times[kind] = y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--slew', type=float, default=0.05, help='clock slew at the port, ns')
    parser.add_argument('views', nargs='+', help='CORNER=FILE')
    args = parser.parse_args()
    print(f'corner\tmin_ns\tmax_ns\t(at a clock port slew of {args.slew} ns)')
    for item in args.views:
        corner, _, path = item.partition('=')
        try:
            times = insertion(path, args.clock, args.slew)
        except (OSError, ValueError) as error:
            sys.exit(f'{path}: {error}')
        print(f'{corner}\t{times["min"]:.3f}\t{times["max"]:.3f}')


if __name__ == '__main__':
    main()
