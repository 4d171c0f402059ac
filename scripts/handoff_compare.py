"""Hand-off timing against sign-off's figures for each level, mode and corner.

Each session of the hand-off check leaves slack.tsv and the constraints that
the timer held (constraints.sdc). Every worst slack must be within the limit
of sign-off's figure for the same check, and the constraints must equal those
that sign-off's session applied. A missing or unreadable figure fails.
"""

import argparse
import json
import math
import os
import re
import sys

# Sign-off's slack items that are no path slack, and are not timed here
NOT_COMPARED = ('pulse_width', 'min_period')


class Row:
    def __init__(self, level, mode, corner, check, ours=None, theirs=None, problem=None):
        self.level = level
        self.mode = mode
        self.corner = corner
        self.check = check
        self.ours = ours
        self.theirs = theirs
        self.problem = problem

    def difference_ps(self):
        if self.ours is None or self.theirs is None:
            return None
        return (self.ours - self.theirs) * 1000.0

    def passed(self, limit_ps):
        difference = self.difference_ps()
        return self.problem is None and difference is not None and abs(difference) <= limit_ps


def read_session(path):
    """{check: slack in ns} of a finished session table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if '# complete 1' not in lines:
        raise ValueError(f'{path} is not finished')
    found = {}
    for line in lines:
        if not line or line.startswith('#') or line.startswith('check\t'):
            continue
        fields = line.split('\t')
        if len(fields) != 3:
            raise ValueError(f'{path}: unparsed line: {line}')
        check, value, _endpoint = fields
        try:
            found[check] = float(value)
        except ValueError:
            raise ValueError(f'{path}: {check} has no slack: {value}') from None
        if not math.isfinite(found[check]):
            raise ValueError(f'{path}: {check} has no slack: {value}')
    return found


def signoff_figures(report, mode, corner):
    """{check: slack in ns} that sign-off reported for one mode and corner.

    The two worst slacks come from the figures, which carry six decimals, and
    each check's worst slack from the items of the slack check, which carry
    five digits.
    """
    found = {}
    problems = []
    figures = report.get('figures', {})
    for side in ('setup', 'hold'):
        name = f'{side}_slack_{mode}_{corner}_ns'
        value = figures.get(name)
        if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value):
            found[f'worst_{side}'] = float(value)
        else:
            problems.append(f'figure {name} is missing or not a number')
    items = report.get('checks', {}).get('slack', {}).get('items')
    if not isinstance(items, list):
        return found, problems + ['the report has no slack items']
    for item in items:
        parts = str(item.get('name', '')).split('/')
        if len(parts) != 3 or parts[1:] != [mode, corner] or parts[0] in NOT_COMPARED:
            continue
        match = re.match(r'\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b', str(item.get('text', '')))
        if match is None:
            problems.append(f'item {item.get("name")} has an unparsed text: {item.get("text")!r}')
            continue
        found[parts[0]] = float(match.group(1))
    return found, problems


def constraint_lines(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if line and not line.startswith('#')]


def compare_constraints(ours, theirs):
    """None when equal, else where they first differ."""
    first = constraint_lines(ours)
    second = constraint_lines(theirs)
    for number, (one, other) in enumerate(zip(first, second), 1):
        if one == other:
            continue
        pins = [re.search(r'-reference_pin \[get_pins \{([^}]+)\}\]', line) for line in (one, other)]
        if all(pins) and pins[0].group(1) != pins[1].group(1):
            return f'command {number} counts from {pins[0].group(1)}, sign-off\'s from {pins[1].group(1)}'
        return f'command {number} differs: {one[:90]!r} against {other[:90]!r}'
    if len(first) != len(second):
        return f'{len(first)} commands against {len(second)}'
    return None


def session_error(folder):
    """The first error of a session's log, if any."""
    log = folder.rstrip('/') + '.log'
    if not os.path.isfile(log):
        return f'no log {log}'
    with open(log, errors='replace') as handle:
        for line in handle:
            if line.startswith('Error'):
                return re.sub(r'^(Error: (hand-off timing session: )?)+', '', line.strip())
    return f'no error line in {log}'


def compare_session(level, mode, corner, folder, signoff, reports):
    rows = []
    report = reports.get(signoff)
    if report is None:
        try:
            with open(os.path.join(signoff, 'report.json')) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            report = {'unreadable': str(error)}
        reports[signoff] = report
    if 'unreadable' in report:
        theirs, problems = {}, [f'sign-off report: {report["unreadable"]}']
    else:
        theirs, problems = signoff_figures(report, mode, corner)
    for problem in problems:
        rows.append(Row(level, mode, corner, '-', problem=problem))

    table = os.path.join(folder, 'slack.tsv')
    ours = {}
    if not os.path.isfile(table):
        rows.append(Row(level, mode, corner, '-', problem=f'the session failed: {session_error(folder)}'))
    else:
        try:
            ours = read_session(table)
        except (OSError, ValueError) as error:
            rows.append(Row(level, mode, corner, '-', problem=str(error)))

    for check in sorted(set(ours) | set(theirs), key=check_order):
        row = Row(level, mode, corner, check, ours.get(check), theirs.get(check))
        if check not in theirs:
            row.problem = 'sign-off has no figure'
        elif check not in ours and ours:
            row.problem = 'the session has no figure'
        elif check not in ours:
            row.problem = 'no session result'
        rows.append(row)

    constraints = Row(level, mode, corner, 'constraints')
    if not ours:
        constraints.problem = 'no result'
        rows.append(constraints)
        return rows
    try:
        difference = compare_constraints(os.path.join(folder, 'constraints.sdc'),
                                         os.path.join(signoff, 'timing', mode, corner, 'effective.sdc'))
        constraints.problem = difference
    except OSError as error:
        constraints.problem = f'cannot compare: {error.strerror}: {error.filename}'
    rows.append(constraints)
    return rows


CHECK_ORDER = ['worst_setup', 'worst_hold', 'setup', 'output_setup', 'recovery', 'hold', 'output_hold', 'removal']


def check_order(check):
    return (CHECK_ORDER.index(check), check) if check in CHECK_ORDER else (len(CHECK_ORDER), check)


def number(value):
    return '-' if value is None else f'{value:.6f}'


def table(rows, limit_ps):
    head = ('level', 'mode', 'corner', 'check', 'hand-off ns', 'sign-off ns', 'difference ps', 'result')
    lines = []
    for row in rows:
        difference = row.difference_ps()
        if row.check == 'constraints':
            result = 'same as sign-off' if row.problem is None else 'FAIL: ' + row.problem
            lines.append((row.level, row.mode, row.corner, row.check, '-', '-', '-', result))
            continue
        result = 'pass' if row.passed(limit_ps) else 'FAIL' + (f': {row.problem}' if row.problem else '')
        lines.append((row.level, row.mode, row.corner, row.check, number(row.ours), number(row.theirs),
                      '-' if difference is None else f'{difference:+.1f}'.replace('-0.0', '+0.0'), result))
    widths = [max(len(line[column]) for line in lines + [head]) for column in range(len(head) - 1)]
    text = []
    for line in [head] + lines:
        cells = [cell.rjust(width) if 4 <= column <= 6 else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(line, widths))]
        text.append('  '.join(cells + [line[-1]]).rstrip())
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--limit-ps', type=float, default=5.0)
    parser.add_argument('--session', nargs=5, action='append', required=True,
                        metavar=('LEVEL', 'MODE', 'CORNER', 'SESSION_FOLDER', 'SIGNOFF_FOLDER'))
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    reports = {}
    rows = []
    for level, mode, corner, folder, signoff in arguments.session:
        rows += compare_session(level, mode, corner, folder, signoff, reports)
    failed = [row for row in rows
              if (row.problem is not None) or (row.check != 'constraints' and not row.passed(arguments.limit_ps))]
    lines = [f'Hand-off timing against sign-off, within {arguments.limit_ps:g} ps', '']
    lines += table(rows, arguments.limit_ps)
    lines += ['', f'Not compared: {", ".join(NOT_COMPARED)}, which are no path slack.']
    lines.append(f'Result: {len(rows) - len(failed)} rows pass and {len(failed)} fail.')
    text = '\n'.join(lines) + '\n'
    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    with open(arguments.summary, 'w') as handle:
        handle.write(text)
    print(text, end='')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
