#!/usr/bin/env python3
"""Compares the partition model's boundary slacks with flat timing, mode by mode and corner by corner."""

import argparse
import sys

# Port groups of the partition's constraints, with the directions they cross
GROUPS = [
    ('queue', 'in'),
    ('control', 'in'),
    ('reset', 'in'),
    ('loop', 'out'),
    ('stall', 'out'),
    ('reply', 'out'),
    ('frame', 'out'),
    ('frame', 'in'),
    ('scan', 'in'),
    ('scan', 'out'),
]
CHECKS = ['setup', 'hold']
COLUMNS = ['copy', 'group', 'direction', 'check', 'slack_ns', 'pin', 'startpoint', 'endpoint']


class InputError(Exception):
    pass


def read_table(path, view, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error.strerror}')
    settings = {}
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        where = f'{path}:{number}'
        if not line.strip():
            continue
        if line.startswith('# '):
            words = line[2:].split()
            if not words:
                raise InputError(f'{where}: unparsed line {line!r}')
            settings.setdefault(words[0], []).append(words[1:])
            continue
        fields = line.split('\t')
        if fields == COLUMNS:
            if header:
                raise InputError(f'{where}: a second column header')
            header = True
            continue
        if not header or len(fields) != len(COLUMNS):
            raise InputError(f'{where}: unparsed line {line!r}')
        copy, group, direction, check, slack = fields[:5]
        if (group, direction) not in GROUPS or check not in CHECKS:
            raise InputError(f'{where}: unknown group {group} {direction} {check}')
        if slack == 'none':
            value = None
        else:
            try:
                value = float(slack)
            except ValueError:
                raise InputError(f'{where}: slack {slack!r} is no number')
        key = (copy, group, direction, check)
        if key in rows:
            raise InputError(f'{where}: {" ".join(key)} is given twice')
        rows[key] = {'slack': value, 'pin': fields[5], 'endpoint': fields[7]}

    def single(name):
        values = settings.get(name, [])
        if len(values) != 1 or len(values[0]) != 1:
            raise InputError(f'{path}: no single "{name}" line')
        return values[0][0]

    if single('complete') != '1':
        raise InputError(f'{path}: the session did not finish')
    if single('view') != view:
        raise InputError(f'{path}: view {single("view")}, expected {view}')
    if single('mode') != mode:
        raise InputError(f'{path}: mode {single("mode")}, expected {mode}')
    if single('corner') != corner:
        raise InputError(f'{path}: corner {single("corner")}, expected {corner}')
    if single('unannotated_drivers') != '0':
        raise InputError(f'{path}: {single("unannotated_drivers")} loaded drivers without parasitics')
    if not header:
        raise InputError(f'{path}: no column header')
    if single('reference_pin') == 'none':
        raise InputError(f'{path}: the port budgets count from no register')
    arrivals = settings.get('reference_arrival_ns', [])
    if len(arrivals) != 1 or len(arrivals[0]) != 2:
        raise InputError(f'{path}: no single early and late reference arrival')
    try:
        early, late = (float(value) for value in arrivals[0])
        mean = float(single('mean_clock_arrival_ns'))
    except ValueError:
        raise InputError(f'{path}: a clock arrival is no number')
    clock = {'pin': single('reference_pin'), 'early': early, 'late': late, 'mean': mean}

    copies = sorted({key[0] for key in rows})
    checks = [check for check in CHECKS if any(key[3] == check for key in rows)]
    if not copies:
        raise InputError(f'{path}: no slack rows')
    for copy in copies:
        for group, direction in GROUPS:
            for check in checks:
                if (copy, group, direction, check) not in rows:
                    raise InputError(f'{path}: no {check} row for {copy} {group} {direction}')
    return clock, rows


def compare(mode, corner, model_path, flat_path, limit, untimed):
    label = f'{mode} {corner}'
    model_clock, model = read_table(model_path, 'model', mode, corner)
    flat_clock, flat = read_table(flat_path, 'flat', mode, corner)
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        raise InputError(f'{label}: the two views time different rows, first {" ".join(missing[0])}')
    # A flat table whose budgets count from another register would carry the
    # shift of the mean clock arrival in every chip-port row.
    if model_clock['pin'] != flat_clock['pin']:
        raise InputError(f'{label}: the model view counts the port budgets from {model_clock["pin"]}, '
                         f'the flat view from {flat_clock["pin"]}')

    rows = []
    for key in sorted(model, key=lambda key: (GROUPS.index(key[1:3]), CHECKS.index(key[3]), key[0])):
        model_slack = model[key]['slack']
        flat_slack = flat[key]['slack']
        listed = (mode, *key[1:]) in untimed
        if listed and model_slack is None and flat_slack is None:
            difference = None
            flag = 'listed'
        elif listed:
            difference = None
            flag = 'untimed' if model_slack is None or flat_slack is None else 'timed'
        elif model_slack is None or flat_slack is None:
            difference = None
            flag = 'untimed'
        else:
            difference = model_slack - flat_slack
            flag = ''
            if difference > limit:
                flag = 'optimistic'
            elif difference < -limit:
                flag = 'pessimistic'
        rows.append((label, *key, model_slack, flat_slack, difference, flag,
                     model[key]['endpoint'], flat[key]['endpoint']))

    notes = [
        f'{label}: budgets from {model_clock["pin"]}, early/late {model_clock["early"]:.4f}/'
        f'{model_clock["late"]:.4f} ns in the model, {flat_clock["early"]:.4f}/{flat_clock["late"]:.4f} ns flat',
        f'{label}: mean register clock arrival {model_clock["mean"]:.4f} ns in the model, '
        f'{flat_clock["mean"]:.4f} ns flat, a shift of {flat_clock["mean"] - model_clock["mean"]:+.4f} ns '
        f'that the shared reference keeps out of the rows',
    ]
    return rows, notes


def number(value):
    return 'none' if value is None else f'{value:.3f}'


def summary(rows):
    lines = [f'{"mode and corner":<22} {"group":<8} {"dir":<4} {"check":<6} {"model ns":>9} {"flat ns":>9} '
             f'{"diff ns":>8} {"copy diff ns":>13}  flag']
    seen = []
    for row in rows:
        if (row[0], *row[2:5]) not in seen:
            seen.append((row[0], *row[2:5]))
    for corner, group, direction, check in seen:
        picked = [row for row in rows if (row[0], row[2], row[3], row[4]) == (corner, group, direction, check)]
        model = [row[5] for row in picked if row[5] is not None]
        flat = [row[6] for row in picked if row[6] is not None]
        spread = [row[7] for row in picked if row[7] is not None]
        worst_model = min(model) if len(model) == len(picked) else None
        worst_flat = min(flat) if len(flat) == len(picked) else None
        difference = None if worst_model is None or worst_flat is None else worst_model - worst_flat
        largest = max(spread, key=abs) if len(spread) == len(picked) else None
        flags = sorted({row[8] for row in picked if row[8]})
        lines.append(f'{corner:<22} {group:<8} {direction:<4} {check:<6} {number(worst_model):>9} '
                     f'{number(worst_flat):>9} {number(difference):>8} {number(largest):>13}  {" ".join(flags)}')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--pair', nargs=4, action='append', required=True,
                        metavar=('MODE', 'CORNER', 'MODEL', 'FLAT'), help='the mode, corner and their model and flat tables')
    parser.add_argument('--untimed', nargs=4, action='append', default=[],
                        metavar=('MODE', 'GROUP', 'DIRECTION', 'CHECK'),
                        help='a row that the constraints leave untimed in both views')
    parser.add_argument('--limit', type=float, default=0.030, help='largest difference in ns that passes')
    parser.add_argument('--table', help='file for the table of every copy')
    args = parser.parse_args()

    rows = []
    notes = []
    try:
        for mode, corner, model_path, flat_path in args.pair:
            corner_rows, corner_notes = compare(mode, corner, model_path, flat_path, args.limit,
                                                {tuple(row) for row in args.untimed})
            rows += corner_rows
            notes += corner_notes
        for entry in args.untimed:
            if not any((row[0].split(' ')[0], *row[2:5]) == tuple(entry) for row in rows):
                raise InputError(f'the untimed row {" ".join(entry)} is in no table')
    except InputError as error:
        print(f'Error: boundary comparison: {error}')
        return 2

    if args.table:
        with open(args.table, 'w') as table:
            table.write('\t'.join(['mode', 'corner', 'copy', 'group', 'direction', 'check', 'model_ns', 'flat_ns',
                                   'difference_ns', 'flag', 'model_endpoint', 'flat_endpoint']) + '\n')
            for row in rows:
                table.write('\t'.join([*row[0].split(' '), *row[1:5], number(row[5]), number(row[6]), number(row[7]),
                                       row[8] or '-', row[9], row[10]]) + '\n')

    print('\n'.join(summary(rows)))
    print()
    for note in notes:
        print(note)
    # A model that reads less slack than flat timing is safe for the chip, so
    # pessimistic rows are counted and optimistic ones fail. An untimed row
    # fails unless it is listed and neither view times it.
    failed = [row for row in rows if row[8] in ('optimistic', 'untimed', 'timed')]
    pessimistic = [row for row in rows if row[8] == 'pessimistic']
    listed = [row for row in rows if row[8] == 'listed']
    print(f'Difference is model slack less flat slack, worst over the copies; '
          f'copy diff is the largest of one copy.')
    if pessimistic:
        print(f'boundary comparison: {len(pessimistic)} of {len(rows)} rows read more than '
              f'{args.limit * 1000:.0f} ps less slack in the model than flat')
    if listed:
        print(f'boundary comparison: {len(listed)} of {len(rows)} rows are untimed in both views, as listed')
    if failed:
        print(f'boundary comparison: {len(failed)} of {len(rows)} rows read more than '
              f'{args.limit * 1000:.0f} ps more slack in the model than flat, are untimed in one view, '
              f'or are listed as untimed and timed')
        return 1
    print(f'boundary comparison: no row reads more than {args.limit * 1000:.0f} ps more slack '
          f'in the model than flat')
    return 0


if __name__ == '__main__':
    sys.exit(main())
