#!/usr/bin/env python3
"""Hold two grades' copies of the RTL to the one line in which they may differ, the clock grade byte of ID."""

import argparse
import os
import re
import sys

GRADE_FILE = os.path.join('top', 'sch_config.sv')
GRADE_LINE = re.compile(r"^(\s*localparam logic \[7:0\] ID_GRADE = 8'h)([0-9a-fA-F]{2})(;\s*)$")


class CompareError(Exception):
    pass


def tree(folder):
    if not os.path.isdir(folder):
        raise CompareError(f'{folder}: no such folder')
    files = {}
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            files[os.path.relpath(path, folder)] = path
    if GRADE_FILE not in files:
        raise CompareError(f'{folder}: no {GRADE_FILE}')
    return files


def read(path):
    try:
        with open(path, 'rb') as handle:
            return handle.read()
    except OSError as error:
        raise CompareError(f'{path}: {error.strerror}')


def grade_of(path):
    """The file's grade byte, and its lines with that byte blanked."""
    try:
        lines = read(path).decode().splitlines()
    except UnicodeDecodeError:
        raise CompareError(f'{path}: not text')
    found = [number for number, line in enumerate(lines) if GRADE_LINE.match(line)]
    if len(found) != 1:
        raise CompareError(f'{path}: {len(found)} lines set ID_GRADE, expected 1')
    match = GRADE_LINE.match(lines[found[0]])
    lines[found[0]] = match.group(1) + '..' + match.group(3)
    return match.group(2).lower(), lines


def byte(text):
    try:
        number = int(text, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f'{text!r} is not a hexadecimal byte')
    if not 0 <= number <= 0xFF:
        raise argparse.ArgumentTypeError(f'{text!r} does not fit in a byte')
    return f'{number:02x}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first', help="one grade's rtl folder")
    parser.add_argument('second', help="the other grade's rtl folder")
    parser.add_argument('--grades', nargs=2, type=byte, required=True, metavar='BYTE',
                        help='the grade bytes that the two copies must hold, in hex')
    args = parser.parse_args()

    faults = []
    try:
        first, second = tree(args.first), tree(args.second)
        faults += [f'only in {args.first}: {name}' for name in sorted(set(first) - set(second))]
        faults += [f'only in {args.second}: {name}' for name in sorted(set(second) - set(first))]
        common = sorted(set(first) & set(second))
        for name in common:
            if name != GRADE_FILE and read(first[name]) != read(second[name]):
                faults.append(f'differs: {name}')

        (first_grade, first_lines), (second_grade, second_lines) = (grade_of(first[GRADE_FILE]),
                                                                    grade_of(second[GRADE_FILE]))
        if len(first_lines) != len(second_lines):
            faults.append(f'{GRADE_FILE}: {len(first_lines)} lines against {len(second_lines)}')
        for number, (line_a, line_b) in enumerate(zip(first_lines, second_lines), start=1):
            if line_a != line_b:
                faults.append(f'{GRADE_FILE} line {number} differs: {line_a.strip()!r} against {line_b.strip()!r}')
        for folder, grade, expected in ((args.first, first_grade, args.grades[0]),
                                        (args.second, second_grade, args.grades[1])):
            if grade != expected:
                faults.append(f"{folder}: ID_GRADE is 8'h{grade}, expected 8'h{expected}")
    except CompareError as error:
        print(f'FAIL grade copies: {error}')
        return 2

    for fault in faults:
        print(f'FAIL {fault}')
    if faults:
        print(f'{len(faults)} faults between {args.first} and {args.second}')
        return 1
    print(f"{len(common)} files of {args.first} and {args.second} equal but for ID_GRADE, "
          f"8'h{first_grade} and 8'h{second_grade}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
