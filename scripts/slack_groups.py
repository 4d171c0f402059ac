#!/usr/bin/env python3
"""Setup endpoints of a flat timing session, grouped by register and unit."""

import argparse
import collections
import re
import sys


def register(name):
    name = name.replace("\\", "")
    name = re.sub(r"u_carrier\d", "u_carrierN", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_\w+", "", name)
    if "u_macro/" not in name:
        name = re.sub(r"/[A-Z][A-Z_0-9]*$", "", name)
    return name


def read_endpoints(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ns", "startpoint", "endpoint"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{path}:{number}: slack {fields[0]} is no number")
            rows.append((slack, fields[1], fields[2]))
    if not rows:
        sys.exit(f"{path}: no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoints.tsv of a flat timing session")
    parser.add_argument("--below", type=float, default=1.0, help="groups whose worst slack is below this, ns")
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    for slack, start, end in read_endpoints(args.endpoints):
        groups[(register(start), register(end))].append(slack)

    rows = sorted(groups.items(), key=lambda item: min(item[1]))
    print(f"{'worst_ns':>9} {'failing':>7} {'endpoints':>9}  startpoint -> endpoint")
    for (start, end), slacks in rows:
        worst = min(slacks)
        if worst >= args.below:
            continue
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"{worst:9.3f} {failing:7d} {len(slacks):9d}  {start} -> {end}")


if __name__ == "__main__":
    main()
