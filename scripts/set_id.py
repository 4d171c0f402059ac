#!/usr/bin/env python3
"""Set the ID of a copy of the configuration decoder: release 1.4's from another release's, or a grade's clock grade byte."""

import argparse
import re
import sys


def value(text, name, bits, path):
    found = re.findall(rf"localparam logic \[{bits - 1}:0\] {name} = {bits}'h([0-9a-fA-F]+);", text)
    if len(found) != 1:
        sys.exit(f"{path}: found {len(found)} definitions of {name}, expected 1")
    return int(found[0], 16)


def replace_once(text, pattern, new, path):
    result, count = re.subn(pattern, new, text)
    if count != 1:
        sys.exit(f"{path}: {count} lines match {pattern}, expected 1")
    return result


def byte(text):
    try:
        number = int(text, 16)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a hexadecimal byte")
    if not 0 <= number <= 0xFF:
        raise argparse.ArgumentTypeError(f"{text!r} does not fit in a byte")
    return number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source_group = parser.add_mutually_exclusive_group(required=True)
    source_group.add_argument("--from", dest="source",
                              help="sch_config.sv that holds ID_GRADE and REVISION, copied into release 1.4's")
    source_group.add_argument("--grade", type=byte,
                              help="clock grade byte (hexadecimal) for a sch_config.sv that defines ID_GRADE")
    parser.add_argument("--to", dest="target", required=True, help="the sch_config.sv to change in place")
    args = parser.parse_args()

    target = open(args.target).read()
    if args.grade is not None:
        # The grades' own decoder, whose ID_PREFIX is built from ID_GRADE
        grade = args.grade
        value(target, "ID_GRADE", 8, args.target)
        revision = value(target, "REVISION", 8, args.target)
        target = replace_once(target, r"localparam logic \[7:0\] ID_GRADE = 8'h[0-9a-fA-F]{2};",
                              f"localparam logic [7:0] ID_GRADE = 8'h{grade:02x};", args.target)
    else:
        source = open(args.source).read()
        grade = value(source, "ID_GRADE", 8, args.source)
        revision = value(source, "REVISION", 8, args.source)
        target = replace_once(target, r"localparam logic \[23:0\] ID_PREFIX = 24'h4842[0-9a-fA-F]{2};",
                              f"localparam logic [23:0] ID_PREFIX = 24'h4842{grade:02x};", args.target)
        target = replace_once(target, r"localparam logic \[7:0\] REVISION = 8'h[0-9a-fA-F]{2};",
                              f"localparam logic [7:0] REVISION = 8'h{revision:02x};", args.target)
    open(args.target, "w").write(target)
    print(f"{args.target}: ID 0x4842{grade:02x}{revision:02x}")


if __name__ == "__main__":
    main()
