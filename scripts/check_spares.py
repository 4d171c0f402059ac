#!/usr/bin/env python3
"""Distance from every register of a level to its nearest idle spare of each kind."""

import argparse
import re
import sys

from layout_reader import LayoutError, component_box, read_def, read_lef
from spare_list import SPARE_NAME, read_pin_directions, read_spares

# Kinds that every register must have within the level's spare distance
KINDS = ('flop', 'xor', 'xnor', 'and', 'nand', 'nor', 'mux', 'delay', 'inverter', 'diode')

# Flops and latches of the kit; the delay cells (dlygate) are neither.
REGISTER = re.compile(r'^sg13g2_(s?df|dl[hl])')


def centre(component, macro):
    left, bottom, right, top = component_box(component, macro)
    return (left + right) / 2, (bottom + top) / 2


def check_level(def_path, macros, directions):
    design = read_def(def_path)
    design, spares, faults = read_spares(def_path, directions, design)
    registers = {}
    for name, component in design['components'].items():
        if SPARE_NAME.match(name) or not REGISTER.match(component['master']):
            continue
        if component['location'] is None:
            raise LayoutError(f'{def_path}: register {name} is not placed')
        registers[name] = centre(component, macros[component['master']])
    if not registers:
        raise LayoutError(f'{def_path}: no registers')

    results = {}
    for kind in KINDS:
        places = [centre(spare, macros[spare['master']]) for spare in spares.values()
                  if spare['kind'] == kind and spare['state'] == 'idle' and spare['location'] is not None]
        if not places:
            results[kind] = {'spares': 0, 'distance': None, 'register': None}
            continue
        farthest, register_name = -1.0, None
        for name, (x, y) in registers.items():
            nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in places)
            if nearest > farthest:
                farthest, register_name = nearest, name
        results[kind] = {'spares': len(places), 'distance': farthest, 'register': register_name}
    used = sum(spare['state'] == 'used' for spare in spares.values())
    return {'registers': len(registers), 'kinds': results, 'faults': faults, 'used': used}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='defs', action='append', required=True, metavar='LEVEL=DEF',
                        help='a level and its placed or final DEF, once for each level')
    parser.add_argument('--limit', action='append', required=True, metavar='LEVEL=UM',
                        help="a level's spare distance, once for each level")
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with every master the DEFs use')
    args = parser.parse_args()

    results = []
    try:
        limits = {}
        for item in args.limit:
            level, separator, value = item.partition('=')
            if not separator or not level:
                raise LayoutError(f'--limit wants LEVEL=UM, not {item}')
            try:
                limits[level] = float(value)
            except ValueError:
                raise LayoutError(f'--limit wants LEVEL=UM, not {item}')
        _, macros = read_lef(args.lef)
        directions = read_pin_directions(args.lef)
        for item in args.defs:
            level, separator, path = item.partition('=')
            if not separator or not level or not path:
                raise LayoutError(f'--def wants LEVEL=DEF, not {item}')
            if level not in limits:
                raise LayoutError(f'no --limit for level {level}')
            results.append((level, path, check_level(path, macros, directions)))
    except LayoutError as error:
        print(f'FAIL spares: {error}')
        print('0 passed, 1 failed')
        return 1

    print(f'{"level":<10} {"kind":<9} {"idle spares":>11} {"farthest um":>12}  farthest register')
    for level, path, figures in results:
        for kind, result in figures['kinds'].items():
            distance = '-' if result['distance'] is None else f'{result["distance"]:.1f}'
            print(f'{level:<10} {kind:<9} {result["spares"]:>11} {distance:>12}  {result["register"] or "-"}')
    print()

    passed = failed = 0
    for level, path, figures in results:
        limit = limits[level]
        for fault in figures['faults']:
            print(f'FAIL spares/{level}/ties  {fault}')
        if figures['faults']:
            failed += 1
        else:
            passed += 1
            print(f'PASS spares/{level}/ties  every spare tied or joined, no other cell on a spare tie net')
        for kind, result in figures['kinds'].items():
            if result['distance'] is None:
                failed += 1
                print(f'FAIL spares/{level}/{kind}  no idle spare of this kind ({path})')
            elif result['distance'] > limit:
                failed += 1
                print(f'FAIL spares/{level}/{kind}  {result["distance"]:.1f} um from {result["register"]}, '
                      f'over {limit:.0f} um')
            else:
                passed += 1
                print(f'PASS spares/{level}/{kind}  {result["distance"]:.1f} um at most (limit {limit:.0f} um)')
        print(f'{level}: {figures["registers"]} registers, {figures["used"]} spares used')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
