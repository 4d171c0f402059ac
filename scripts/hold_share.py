#!/usr/bin/env python3
"""Share of the cell area that hold repair added, in each level's final DEF."""

import argparse
import fnmatch
import re
import sys

from layout_reader import LayoutError, area, physical_only, read_def, read_lef
from spare_list import SPARE_NAME, read_pin_directions, read_spares

# The specification's limit: hold buffers under 10% of the cell area
HOLD_SHARE_LIMIT = 0.10

# Hold repair names the cells it adds holdN, and it may also resize a port
# buffer into a delay cell. Synthesis bars the delay cells, so every one in a
# layout counts as a hold fix, except an idle spare.
HOLD_NAME = re.compile(r'(^|/)hold\d+$')
DELAY_CELLS = 'sg13g2_dlygate*'


def hold_share(def_path, macros, directions):
    design = read_def(def_path)

    # Idle spares are counted apart, out of both the hold cells and the cell
    # area. A spare that a metal-only change has taken counts as any cell.
    idle = set()
    if any(SPARE_NAME.match(name) for name in design['components']):
        _, spares, _ = read_spares(def_path, directions, design)
        idle = {name for name, spare in spares.items() if spare['state'] == 'idle'}

    cells = held = 0
    cell_area = hold_area = 0.0
    by_name = by_master = 0
    spare_delay = 0
    spare_area = 0.0
    for name, component in design['components'].items():
        macro = macros.get(component['master'])
        if macro is None:
            raise LayoutError(f'{def_path}: {name} is a {component["master"]}, which no LEF holds')
        if macro['class'] == 'BLOCK' or physical_only(macro):
            continue
        if name in idle:
            spare_area += area(macro)
            spare_delay += fnmatch.fnmatchcase(component['master'], DELAY_CELLS)
            continue
        cells += 1
        cell_area += area(macro)
        named = bool(HOLD_NAME.search(name))
        delay = fnmatch.fnmatchcase(component['master'], DELAY_CELLS)
        if named or delay:
            held += 1
            hold_area += area(macro)
            by_name += named
            by_master += delay
    if not cells:
        raise LayoutError(f'{def_path}: no standard cells')
    return {'cells': cells, 'cell_area': cell_area, 'hold_cells': held, 'hold_area': hold_area,
            'by_name': by_name, 'by_master': by_master, 'share': hold_area / cell_area,
            'spare_delay': spare_delay, 'spare_area': spare_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='defs', action='append', required=True, metavar='LEVEL=DEF',
                        help='a level and its final DEF, once for each level')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with every master the DEFs use')
    args = parser.parse_args()

    results, failures = [], []
    try:
        _, macros = read_lef(args.lef)
        directions = read_pin_directions(args.lef)
        for item in args.defs:
            level, separator, path = item.partition('=')
            if not separator or not level or not path:
                raise LayoutError(f'--def wants LEVEL=DEF, not {item}')
            results.append((level, path, hold_share(path, macros, directions)))
    except LayoutError as error:
        print(f'FAIL hold share: {error}')
        print('0 passed, 1 failed')
        return 1

    print(f'{"level":<10} {"cells":>7} {"cell area um2":>14} {"hold cells":>10} {"by name":>8} '
          f'{"delay cells":>11} {"hold area um2":>14} {"share":>7} {"spare delay":>11} {"spare area um2":>14}')
    for level, path, figures in results:
        print(f'{level:<10} {figures["cells"]:>7} {figures["cell_area"]:>14.1f} {figures["hold_cells"]:>10} '
              f'{figures["by_name"]:>8} {figures["by_master"]:>11} {figures["hold_area"]:>14.1f} '
              f'{100 * figures["share"]:>6.2f}% {figures["spare_delay"]:>11} {figures["spare_area"]:>14.1f}')
    print(f'limit: under {100 * HOLD_SHARE_LIMIT:.0f}% of the cell area in each level, '
          f'idle spares counted apart')
    print()
    for level, path, figures in results:
        passed = figures['share'] < HOLD_SHARE_LIMIT
        failures += [] if passed else [level]
        print(f'{"PASS" if passed else "FAIL"} hold_share/{level}  {100 * figures["share"]:.2f}% '
              f'of {figures["cell_area"]:.0f} um2 ({path})')
    print(f'{len(results) - len(failures)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
