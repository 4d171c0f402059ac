#!/usr/bin/env python3
"""IR drop split: each level within its share, and both together within the rail's limit."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path


class CheckError(Exception):
    pass


DROP_TEXT = re.compile(r"([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), [-+0-9.eE]+ mV at (.+)$")


def level_drops(folder):
    """Worst static drop of each supply net from sign-off's report, and the supply that the percentages refer to."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise CheckError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check; it ran with {report.get('verdict', 'no verdict')}")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unread ir item {name}: {item.get('text', '')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), match.group(2))
    if not drops:
        raise CheckError(f"{path}: the ir check gives no drop per net (status {check.get('status')})")

    # The worst drop in percent and in mV, at full precision, give the supply.
    figures = {}
    for name in ("ir_drop_pct", "ir_drop_mv"):
        value = report.get("figures", {}).get(name, check.get("figures", {}).get(name))
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path} has no figure {name}")
        figures[name] = float(value)
    if figures["ir_drop_pct"] <= 0:
        raise CheckError(f"{path}: a drop of {figures['ir_drop_pct']}% gives no supply")
    volts = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10
    return drops, volts


def pin_drops(folder, net, instances, volts):
    """The top's drop at each partition's supply pins on one net, in percent of the supply."""
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = Path(folder) / "ir" / f"{stem}.voltage.csv"
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    worst = {}
    with open(path) as stream:
        rows = csv.DictReader(stream)
        if not {"Instance", "Voltage"} <= set(rows.fieldnames or []):
            raise CheckError(f"{path} has no Instance and Voltage columns")
        for row in rows:
            instance = row["Instance"].replace("\\", "")
            if instance not in instances:
                continue
            try:
                voltage = float(row["Voltage"])
            except ValueError:
                raise CheckError(f"{path}: unread voltage {row['Voltage']!r} at {instance}")
            ideal = volts if voltage > volts / 2 else 0.0
            drop = 100 * abs(voltage - ideal) / volts
            worst[instance] = max(worst.get(instance, 0.0), drop)
    missing = [instance for instance in instances if instance not in worst]
    if missing:
        raise CheckError(f"{path} has no voltage at {', '.join(missing)}")
    return worst


def share(limits_file):
    limits = tomllib.loads(Path(limits_file).read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{limits_file} sets no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-limits", required=True, help="limits file with the partition's share")
    parser.add_argument("--top-limits", required=True, help="limits file with the top's share")
    parser.add_argument("--rail-limit", type=float, required=True, help="limit of the two levels together, in percent")
    parser.add_argument("--instance", action="append", required=True, help="the partition's instances in the top")
    options = parser.parse_args()

    try:
        partition_share = share(options.partition_limits)
        top_share = share(options.top_limits)
        partition, partition_volts = level_drops(options.partition)
        top, volts = level_drops(options.top)
        if abs(partition_volts - volts) > 0.01 * volts:
            raise CheckError(f"the levels' drops refer to different supplies ({partition_volts:.3f} and {volts:.3f} V)")
        nets = sorted(set(partition) | set(top))
        missing = [net for net in nets if net not in partition or net not in top]
        if missing:
            raise CheckError(f"{', '.join(missing)} is analysed at one level only")
        at_pins = {net: pin_drops(options.top, net, options.instance, volts) for net in nets}
    except CheckError as error:
        print(f"IR FAIL: {error}")
        return 1

    print(f"supply {volts:.3f} V; shares {partition_share:g}% in the partition, {top_share:g}% in the top, "
          f"{options.rail_limit:g}% together")
    print(f"{'net':<8} {'partition %':>12} {'top %':>8} {'top at pins %':>14} {'sum %':>8}  worst instance")
    problems = []
    for net in nets:
        own, top_drop = partition[net][0], top[net][0]
        instance, pins = max(at_pins[net].items(), key=lambda entry: entry[1])
        total = own + pins
        print(f"{net:<8} {own:>12.3f} {top_drop:>8.3f} {pins:>14.3f} {total:>8.3f}  {instance}")
        if own > partition_share:
            problems.append(f"{net}: the partition drops {own:.3f}%, over its share of {partition_share:g}% ({partition[net][1]})")
        if top_drop > top_share:
            problems.append(f"{net}: the top drops {top_drop:.3f}%, over its share of {top_share:g}% ({top[net][1]})")
        if total > options.rail_limit:
            problems.append(f"{net}: {own:.3f}% in the partition and {pins:.3f}% at the pins of {instance} "
                            f"add to {total:.3f}%, over {options.rail_limit:g}%")
    for problem in problems:
        print(f"IR FAIL: {problem}")
    if problems:
        return 1
    print(f"IR PASS: {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
