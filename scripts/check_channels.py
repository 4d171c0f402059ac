#!/usr/bin/env python3
"""Partition utilization from its final DEF, and the channels between the partitions in the top's."""

import argparse
import sys

from layout_reader import LayoutError, area, component_box, core_box, physical_only, read_def, read_lef

# The specification's targets
UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.005
CHANNEL_LIMIT_UM = 40.0


def utilization(def_path, sites, macros):
    """Standard cells and macros over the core; fill and decap cells do not count."""
    design = read_def(def_path)
    cell_area = macro_area = 0.0
    for name, component in design['components'].items():
        macro = macros.get(component['master'])
        if macro is None:
            raise LayoutError(f'{def_path}: {name} is a {component["master"]}, which no LEF holds')
        if macro['class'] == 'BLOCK':
            macro_area += area(macro)
        elif not physical_only(macro):
            cell_area += area(macro)
    left, bottom, right, top = core_box(design, sites)
    core_area = (right - left) * (top - bottom)
    return {'cell_area': cell_area, 'macro_area': macro_area, 'core_area': core_area,
            'core': (left, bottom, right, top), 'utilization': (cell_area + macro_area) / core_area}


def channels(def_path, macros, partition, count):
    """The gaps between the partitions, north to south, with the instances on each side."""
    design = read_def(def_path)
    if partition not in macros:
        raise LayoutError(f'the partition {partition} is in no LEF')
    placed = []
    for name, component in design['components'].items():
        if component['master'] != partition:
            continue
        if component['location'] is None:
            raise LayoutError(f'{def_path}: {name} is not placed')
        placed.append((name, component_box(component, macros[partition])))
    if len(placed) != count:
        raise LayoutError(f'{def_path}: {len(placed)} instances of {partition}, expected {count}')
    placed.sort(key=lambda item: -item[1][1])
    gaps = []
    for (north, upper), (south, lower) in zip(placed, placed[1:]):
        if upper[0] >= lower[2] or lower[0] >= upper[2]:
            raise LayoutError(f'{def_path}: {north} and {south} do not stack, so no channel lies between them')
        gaps.append((north, south, upper[1] - lower[3]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--carrier-def', required=True, help="the partition's final DEF")
    parser.add_argument('--top-def', required=True, help="the top's final DEF")
    parser.add_argument('--partition', required=True, help="the partition's master name")
    parser.add_argument('--partitions', type=int, required=True, help='instances of the partition in the top')
    parser.add_argument('--lef', nargs='+', required=True,
                        help="LEF files with the site and every master, the partition's abstract included")
    args = parser.parse_args()

    try:
        sites, macros = read_lef(args.lef)
        used = utilization(args.carrier_def, sites, macros)
        gaps = channels(args.top_def, macros, args.partition, args.partitions)
    except LayoutError as error:
        print(f'FAIL channels: {error}')
        print('0 passed, 1 failed')
        return 1

    left, bottom, right, top = used['core']
    print(f'Partition core {right - left:.2f} x {top - bottom:.2f} um ({used["core_area"]:.0f} um2), '
          f'standard cells {used["cell_area"]:.0f} um2, macros {used["macro_area"]:.0f} um2')
    print(f'{"channel":<26} {"width um":>9}')
    for north, south, gap in gaps:
        print(f'{north + " / " + south:<26} {gap:>9.2f}')
    print()

    results = []
    share = used['utilization']
    results.append((abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, 'utilization',
                    f'{100 * share:.2f}% of the core, target {100 * UTILIZATION_TARGET:.0f}% '
                    f'within {100 * UTILIZATION_TOLERANCE:.1f} points ({args.carrier_def})'))
    for north, south, gap in gaps:
        results.append((0.0 <= gap <= CHANNEL_LIMIT_UM, f'channel/{north}-{south}',
                        f'{gap:.2f} um, at most {CHANNEL_LIMIT_UM:g} um'
                        + (' (the partitions overlap)' if gap < 0 else '')))
    failed = 0
    for passed, name, detail in results:
        print(f'{"PASS" if passed else "FAIL"} {name}  {detail}')
        failed += not passed
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
