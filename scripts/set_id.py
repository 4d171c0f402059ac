#!/usr/bin/env python3
"""Give a copy of release 1.4's configuration decoder the ID of another release."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", required=True, help="sch_config.sv that holds ID_GRADE and REVISION")
    parser.add_argument("--to", dest="target", required=True, help="release 1.4's sch_config.sv, changed in place")
    args = parser.parse_args()

    source = open(args.source).read()
    grade = value(source, "ID_GRADE", 8, args.source)
    revision = value(source, "REVISION", 8, args.source)

    target = open(args.target).read()
    target = replace_once(target, r"localparam logic \[23:0\] ID_PREFIX = 24'h4842[0-9a-fA-F]{2};",
                          f"localparam logic [23:0] ID_PREFIX = 24'h4842{grade:02x};", args.target)
    target = replace_once(target, r"localparam logic \[7:0\] REVISION = 8'h[0-9a-fA-F]{2};",
                          f"localparam logic [7:0] REVISION = 8'h{revision:02x};", args.target)
    open(args.target, "w").write(target)
    print(f"{args.target}: ID 0x4842{grade:02x}{revision:02x}")


if __name__ == "__main__":
    main()
