"""Pin tables of a level, written from a layout's DEF, and pins-only DEFs written back from them.

    pin_table.py table --def final.def --source "release 1.3's final layout" --out holbaek_carrier.csv
    pin_table.py def --table holbaek_carrier.csv --cell sg13g2_fill_1 --out holbaek_carrier.def
    pin_table.py compare --table holbaek_carrier.csv --def final.def

A table has one row per pin shape, in the DEF's order, with the shape's
corners in database units on the die. The placement point and orientation
are kept beside them, because DEF gives a shape relative to that point and a
round trip must give the same PINS section.

Sign-off's frozen check refuses a start layout without a cell, so a pins-only
DEF holds one unplaced cell of the master that --cell names.

The compare command holds a layout's every pin to the table, supply pins
included, which sign-off's frozen check passes over.
"""

import argparse
import csv
import os
import sys

COLUMNS = ['pin', 'net', 'special', 'direction', 'use', 'port', 'status', 'x', 'y', 'orient',
           'layer', 'xl', 'yl', 'xh', 'yh']
STATUSES = ('FIXED', 'PLACED', 'COVER')
DIRECTIONS = ('INPUT', 'OUTPUT', 'INOUT', 'FEEDTHRU')
USES = ('SIGNAL', 'POWER', 'GROUND', 'CLOCK', 'TIEOFF', 'ANALOG', 'SCAN', 'RESET')
HEADER = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;']
START_CELL = 'pin_table_cell'


class PinError(Exception):
    pass


# DEF reading

def def_statements(handle, path):
    """Statements of a DEF as word lists, up to END PINS. An END statement has no semicolon."""
    words = []
    for number, line in enumerate(handle, 1):
        text = line.split('#', 1)[0]
        for word in text.split():
            if word == ';':
                yield number, words
                words = []
                continue
            if word.endswith(';'):
                words.append(word[:-1])
                yield number, words
                words = []
                continue
            words.append(word)
            if len(words) == 2 and words[0] == 'END':
                yield number, words
                if words[1] == 'PINS':
                    return
                words = []
    raise PinError(f'{path}: no END PINS')


def read_def(path):
    """Design name, units, die box and pins of a DEF file."""
    layout = {'design': None, 'units': None, 'die': None, 'pins': []}
    in_pins = False
    declared = None
    with open(path) as handle:
        for line, words in def_statements(handle, path):
            if not words:
                continue
            where = f'{path}:{line}'
            if in_pins:
                if words == ['END', 'PINS']:
                    break
                if words[0] != '-':
                    raise PinError(f'{where}: unparsed statement in PINS: {" ".join(words[:6])}')
                layout['pins'].append(parse_pin(where, words))
                continue
            keyword = words[0]
            if keyword == 'DESIGN':
                layout['design'] = words[1]
            elif keyword == 'UNITS':
                if words[1:3] != ['DISTANCE', 'MICRONS'] or len(words) != 4:
                    raise PinError(f'{where}: unparsed UNITS statement')
                layout['units'] = int(words[3])
            elif keyword == 'DIEAREA':
                points = parse_points(where, words[1:])
                if len(points) != 2:
                    raise PinError(f'{where}: the die is a polygon of {len(points)} points, not a box')
                (xl, yl), (xh, yh) = points
                layout['die'] = (xl, yl, xh, yh)
            elif keyword == 'PINS':
                declared = int(words[1])
                in_pins = True
    for key, statement in (('design', 'DESIGN'), ('units', 'UNITS'), ('die', 'DIEAREA')):
        if layout[key] is None:
            raise PinError(f'{path}: no {statement} statement before PINS')
    if declared is None:
        raise PinError(f'{path}: no PINS section')
    if declared != len(layout['pins']):
        raise PinError(f'{path}: PINS declares {declared} pins and lists {len(layout["pins"])}')
    return layout


def parse_points(where, words):
    points = []
    index = 0
    while index < len(words):
        if words[index] != '(' or index + 3 >= len(words) or words[index + 3] != ')':
            raise PinError(f'{where}: unparsed point list: {" ".join(words)}')
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise PinError(f'{where}: a point is not in whole database units: {" ".join(words[index:index + 4])}')
        index += 4
    return points


def parse_pin(where, words):
    """One pin: its attributes and a list of ports, each with shapes and a placement."""
    pin = {'pin': words[1], 'net': None, 'special': False, 'direction': None, 'use': 'SIGNAL', 'ports': []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != '+':
            raise PinError(f'{where}: pin {pin["pin"]}: unparsed word {words[index]}')
        keyword = words[index + 1] if index + 1 < len(words) else ''
        index += 2
        if keyword == 'NET':
            pin['net'] = words[index]
            index += 1
        elif keyword == 'SPECIAL':
            pin['special'] = True
        elif keyword == 'DIRECTION':
            pin['direction'] = words[index]
            index += 1
        elif keyword == 'USE':
            pin['use'] = words[index]
            index += 1
        elif keyword == 'PORT':
            port = {'shapes': [], 'status': None, 'x': None, 'y': None, 'orient': None}
            pin['ports'].append(port)
        elif keyword == 'LAYER':
            if port is None:
                port = {'shapes': [], 'status': None, 'x': None, 'y': None, 'orient': None}
                pin['ports'].append(port)
            layer = words[index]
            points = parse_points(where, words[index + 1:index + 9])
            if len(points) != 2:
                raise PinError(f'{where}: pin {pin["pin"]}: a {layer} shape is not a box')
            port['shapes'].append((layer, points[0][0], points[0][1], points[1][0], points[1][1]))
            index += 9
        elif keyword in STATUSES:
            if port is None:
                raise PinError(f'{where}: pin {pin["pin"]}: a placement before any shape')
            (x, y), = parse_points(where, words[index:index + 4])
            port.update(status=keyword, x=x, y=y, orient=words[index + 4])
            index += 5
        else:
            raise PinError(f'{where}: pin {pin["pin"]}: unparsed keyword {keyword or "at the end"}')
    if pin['net'] is None or pin['direction'] is None:
        raise PinError(f'{where}: pin {pin["pin"]} has no NET or DIRECTION')
    if pin['direction'] not in DIRECTIONS or pin['use'] not in USES:
        raise PinError(f'{where}: pin {pin["pin"]}: unknown direction {pin["direction"]} or use {pin["use"]}')
    if not pin['ports']:
        raise PinError(f'{where}: pin {pin["pin"]} has no shape')
    for port in pin['ports']:
        if port['status'] is None:
            raise PinError(f'{where}: pin {pin["pin"]} is not placed')
        if port['orient'] != 'N':
            raise PinError(f'{where}: pin {pin["pin"]} is placed in {port["orient"]}; only N is read')
        if not port['shapes']:
            raise PinError(f'{where}: pin {pin["pin"]} has a port without a shape')
    return pin


# Table

def table_rows(layout):
    rows = []
    for pin in layout['pins']:
        for number, port in enumerate(pin['ports']):
            for layer, xl, yl, xh, yh in port['shapes']:
                rows.append({'pin': pin['pin'], 'net': pin['net'], 'special': 'yes' if pin['special'] else 'no',
                             'direction': pin['direction'], 'use': pin['use'], 'port': number,
                             'status': port['status'], 'x': port['x'], 'y': port['y'], 'orient': port['orient'],
                             'layer': layer, 'xl': port['x'] + xl, 'yl': port['y'] + yl,
                             'xh': port['x'] + xh, 'yh': port['y'] + yh})
    return rows


def write_table(layout, source, handle):
    for pin in layout['pins']:
        for name in (pin['pin'], pin['net']):
            if any(char in name for char in ',"\n'):
                raise PinError(f'pin {pin["pin"]}: the name {name!r} does not fit a plain CSV field')
    handle.write(f'# Generated by scripts/pin_table.py from {source}\n')
    handle.write(f'# design {layout["design"]}\n')
    handle.write(f'# units {layout["units"]}\n')
    handle.write('# die {} {} {} {}\n'.format(*layout['die']))
    writer = csv.DictWriter(handle, COLUMNS, lineterminator='\n')
    writer.writeheader()
    writer.writerows(table_rows(layout))


def read_table(path):
    """The layout that a table holds, in the form that read_def gives."""
    layout = {'design': None, 'units': None, 'die': None, 'pins': []}
    with open(path) as handle:
        lines = handle.read().split('\n')
    body = []
    for number, line in enumerate(lines, 1):
        if not line.startswith('#'):
            body.append((number, line))
            continue
        words = line[1:].split()
        if words and words[0] == 'design' and len(words) == 2:
            layout['design'] = words[1]
        elif words and words[0] == 'units' and len(words) == 2:
            layout['units'] = int(words[1])
        elif words and words[0] == 'die' and len(words) == 5:
            layout['die'] = tuple(int(word) for word in words[1:])
    for key in ('design', 'units', 'die'):
        if layout[key] is None:
            raise PinError(f'{path}: no "# {key}" line')
    if body and body[-1][1] == '':
        body.pop()
    if not body or body[0][1] != ','.join(COLUMNS):
        raise PinError(f'{path}: the column line is not {",".join(COLUMNS)}')
    pins = {}
    for number, line in body[1:]:
        fields = line.split(',')
        if len(fields) != len(COLUMNS):
            raise PinError(f'{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}')
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ('port', 'x', 'y', 'xl', 'yl', 'xh', 'yh'):
                row[key] = int(row[key])
        except ValueError:
            raise PinError(f'{path}:{number}: {key} is not a whole number: {row[key]}')
        if row['status'] not in STATUSES or row['direction'] not in DIRECTIONS or row['use'] not in USES \
                or row['special'] not in ('yes', 'no') or row['orient'] != 'N':
            raise PinError(f'{path}:{number}: unknown status, direction, use, special or orientation')
        pin = pins.get(row['pin'])
        if pin is None:
            pin = {'pin': row['pin'], 'net': row['net'], 'special': row['special'] == 'yes',
                   'direction': row['direction'], 'use': row['use'], 'ports': []}
            pins[row['pin']] = pin
            layout['pins'].append(pin)
        elif (pin['net'], pin['special'], pin['direction'], pin['use']) != \
                (row['net'], row['special'] == 'yes', row['direction'], row['use']):
            raise PinError(f'{path}:{number}: pin {row["pin"]} differs from its earlier rows')
        if row['port'] == len(pin['ports']):
            pin['ports'].append({'shapes': [], 'status': row['status'], 'x': row['x'], 'y': row['y'],
                                 'orient': row['orient']})
        elif row['port'] != len(pin['ports']) - 1:
            raise PinError(f'{path}:{number}: pin {row["pin"]} port {row["port"]} out of order')
        port = pin['ports'][-1]
        if (port['status'], port['x'], port['y']) != (row['status'], row['x'], row['y']):
            raise PinError(f'{path}:{number}: pin {row["pin"]} port {row["port"]} differs from its earlier rows')
        port['shapes'].append((row['layer'], row['xl'] - row['x'], row['yl'] - row['y'],
                               row['xh'] - row['x'], row['yh'] - row['y']))
    if not layout['pins']:
        raise PinError(f'{path}: no pins')
    return layout


# DEF writing

def pins_section(layout):
    lines = [f'PINS {len(layout["pins"])} ;']
    for pin in layout['pins']:
        special = ' + SPECIAL' if pin['special'] else ''
        lines.append(f'    - {pin["pin"]} + NET {pin["net"]}{special} + DIRECTION {pin["direction"]} + USE {pin["use"]}')
        for number, port in enumerate(pin['ports'], 1):
            lines.append('      + PORT')
            for layer, xl, yl, xh, yh in port['shapes']:
                lines.append(f'        + LAYER {layer} ( {xl} {yl} ) ( {xh} {yh} )')
            end = ' ;' if number == len(pin['ports']) else ''
            lines.append(f'        + {port["status"]} ( {port["x"]} {port["y"]} ) {port["orient"]}{end}')
    lines.append('END PINS')
    return lines


def write_def(layout, handle, cell=None):
    lines = list(HEADER)
    lines.append(f'DESIGN {layout["design"]} ;')
    lines.append(f'UNITS DISTANCE MICRONS {layout["units"]} ;')
    lines.append('DIEAREA ( {} {} ) ( {} {} ) ;'.format(*layout['die']))
    if cell:
        lines.extend(['COMPONENTS 1 ;', f'    - {START_CELL} {cell} ;', 'END COMPONENTS'])
    lines.extend(pins_section(layout))
    lines.append('END DESIGN')
    handle.write('\n'.join(lines) + '\n')


# Comparison

def pin_form(pin):
    """What a pin must keep: its attributes, and each port's status and shapes on the die."""
    ports = []
    for port in pin['ports']:
        shapes = sorted((layer, port['x'] + xl, port['y'] + yl, port['x'] + xh, port['y'] + yh)
                        for layer, xl, yl, xh, yh in port['shapes'])
        ports.append((port['status'], tuple(shapes)))
    return (pin['net'], pin['special'], pin['direction'], pin['use'], tuple(ports))


def boxes(shapes):
    text = ', '.join('{} ( {} {} ) ( {} {} )'.format(*shape) for shape in shapes[:3])
    return text + (f' and {len(shapes) - 3} more' if len(shapes) > 3 else '')


def difference(name, held, found):
    """One line on how a layout's pin differs from the table's."""
    if held[:4] != found[:4]:
        return f'{name} is NET {found[0]} {found[2]} {found[3]}, the table\'s NET {held[0]} {held[2]} {held[3]}'
    if len(held[4]) != len(found[4]):
        return f'{name} has {len(found[4])} ports, the table {len(held[4])}'
    for number, ((held_status, held_shapes), (found_status, found_shapes)) in enumerate(zip(held[4], found[4])):
        if held_status != found_status:
            return f'{name} port {number} is {found_status}, the table\'s {held_status}'
        if held_shapes != found_shapes:
            extra = [shape for shape in found_shapes if shape not in held_shapes]
            lost = [shape for shape in held_shapes if shape not in found_shapes]
            return f'{name} port {number} has {boxes(extra) or "no other shape"} in place of {boxes(lost) or "nothing"}'
    return f'{name} differs'


def compare(held, layout):
    """Differences of a layout's pins from the table's, one line each."""
    faults = []
    if layout['units'] != held['units']:
        faults.append(f'units {layout["units"]} a micron, the table\'s {held["units"]}')
    if layout['die'] != held['die']:
        faults.append('die {} {} {} {}'.format(*layout['die']) + ', the table\'s {} {} {} {}'.format(*held['die']))
    found = {pin['pin']: pin for pin in layout['pins']}
    kept = {pin['pin']: pin for pin in held['pins']}
    for name, pin in kept.items():
        if name not in found:
            faults.append(f'{name} missing from the layout')
        elif pin_form(pin) != pin_form(found[name]):
            faults.append(difference(name, pin_form(pin), pin_form(found[name])))
    for name in found:
        if name not in kept:
            faults.append(f'{name} is not in the table')
    return faults


def write_atomically(path, write):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    partial = path + '.partial'
    with open(partial, 'w') as handle:
        write(handle)
    os.replace(partial, path)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    commands = parser.add_subparsers(dest='command', required=True)
    table = commands.add_parser('table', help='pin table of a DEF')
    table.add_argument('--def', dest='def_file', required=True)
    table.add_argument('--source', required=True, help='what the DEF is, for the header line')
    table.add_argument('--out', required=True)
    pins = commands.add_parser('def', help='pins-only DEF of a pin table')
    pins.add_argument('--table', required=True)
    pins.add_argument('--cell', help='master of the one unplaced cell that the DEF holds')
    pins.add_argument('--out', required=True)
    check = commands.add_parser('compare', help="a DEF's pins against a pin table")
    check.add_argument('--table', required=True)
    check.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args(argv)

    try:
        if args.command == 'table':
            layout = read_def(args.def_file)
            write_atomically(args.out, lambda handle: write_table(layout, args.source, handle))
        elif args.command == 'def':
            layout = read_table(args.table)
            write_atomically(args.out, lambda handle: write_def(layout, handle, args.cell))
        else:
            faults = compare(read_table(args.table), read_def(args.def_file))
    except (OSError, PinError) as error:
        print(f'pin_table: {error}', file=sys.stderr)
        return 1

    if args.command == 'compare':
        for fault in faults:
            print(f'FAIL {fault}')
        print(f'{args.def_file}: {len(faults)} differences from {args.table}')
        return 1 if faults else 0
    shapes = sum(len(port['shapes']) for pin in layout['pins'] for port in pin['ports'])
    print(f'{layout["design"]}: {len(layout["pins"])} pins, {shapes} shapes written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
