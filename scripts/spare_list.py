#!/usr/bin/env python3
"""Spare cells of a level's layout, from its DEF, as a CSV list for the hand-off."""

import argparse
import csv
import re
import sys

from layout_reader import LayoutError, read_def

# Spare instances are named spare_GROUP_KIND, with an index where a kind
# appears more than once in a group.
SPARE_NAME = re.compile(r'^spare_(\d+)_([a-z]+)(?:_(\d+))?$')

# The kit's Liberty sets a fanout limit of 8, which binds tie nets too.
TIE_FANOUT = 8

# Pins of a spare flop that join the level's nets, besides D
FLOP_LEVEL_PINS = ('CLK', 'RESET_B', 'SCE', 'SCD')


def read_pin_directions(paths):
    """Direction of every signal pin of every LEF macro."""
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayoutError(f'LEF {path}: {error.strerror}')
        for macro in re.finditer(r'^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', macro.group(2), re.M | re.S):
                use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin.group(2), re.M)
                if not direction:
                    raise LayoutError(f'LEF {path}: pin {pin.group(1)} of {macro.group(1)} has no DIRECTION')
                pins[pin.group(1)] = direction.group(1)
    return directions


def read_nets(path):
    """Connections of every net in the NETS section: net to a list of (instance, pin)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f'DEF {path}: {error.strerror}')
    section = re.search(r'^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS\s*$', text, re.M | re.S)
    if not section:
        raise LayoutError(f'DEF {path}: no NETS section')
    nets = {}
    for statement in section.group(2).split(';'):
        if not statement.strip():
            continue
        # Connections come before the first property; routing follows it.
        head = statement.split('+', 1)[0]
        words = re.findall(r'\(|\)|[^\s()]+', head)
        if len(words) < 2 or words[0] != '-':
            raise LayoutError(f'DEF {path}: unparsed net: {" ".join(words[:6])}')
        name, rest = words[1], words[2:]
        connections = []
        while rest:
            if len(rest) < 4 or rest[0] != '(' or rest[3] != ')':
                raise LayoutError(f'DEF {path}: unparsed connection of net {name}: {" ".join(rest[:4])}')
            connections.append((rest[1], rest[2]))
            rest = rest[4:]
        nets[name] = connections
    if len(nets) != int(section.group(1)):
        raise LayoutError(f'DEF {path}: NETS declares {section.group(1)} and holds {len(nets)}')
    return nets


def read_spares(def_path, directions, design=None):
    """The design, its spare cells with their state, and the faults found on them.

    A spare is idle while a metal-only change has not taken it: a gate with
    every input on a spare tie net and its output open, a flop with D on a
    spare tie net, a diode with its pin open. Anything else is used. A spare
    input left open, a spare flop off the level's nets, and a spare tie net
    that drives a cell that is no spare, or more than the fanout limit, are
    faults.
    """
    if design is None:
        design = read_def(def_path)
    nets = read_nets(def_path)
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net

    spares = {}
    for name, component in design['components'].items():
        match = SPARE_NAME.match(name)
        if match:
            if component['master'] not in directions:
                raise LayoutError(f'{def_path}: {name} is a {component["master"]}, which no LEF holds')
            spares[name] = {'group': int(match.group(1)), 'kind': match.group(2), 'master': component['master'],
                            'location': component['location'], 'orient': component['orient'],
                            'status': component['status']}

    faults = []
    tie_nets = set()
    for name, spare in spares.items():
        if spare['kind'] != 'tie':
            continue
        outputs = [pin for pin, direction in directions[spare['master']].items() if direction == 'OUTPUT']
        net = pin_net.get((name, outputs[0])) if outputs else None
        if net is None:
            faults.append(f'{name} drives no net')
            continue
        tie_nets.add(net)
        loads = [(inst, pin) for inst, pin in nets[net] if inst != name]
        if len(loads) > TIE_FANOUT:
            faults.append(f'{name} drives {len(loads)} pins on {net}, over the fanout limit of {TIE_FANOUT}')
        for inst, pin in loads:
            if inst == 'PIN' or not SPARE_NAME.match(inst):
                faults.append(f'spare tie net {net} drives {inst} {pin}, which is no spare')

    for name, spare in spares.items():
        kind = spare['kind']
        pins = directions[spare['master']]
        inputs = [pin for pin, direction in pins.items() if direction == 'INPUT']
        outputs = [pin for pin, direction in pins.items() if direction == 'OUTPUT']
        if spare['location'] is None:
            faults.append(f'{name} is not placed')
        if kind == 'tie':
            spare['state'] = 'idle'
            continue
        if kind == 'diode':
            spare['state'] = 'idle' if all((name, pin) not in pin_net for pin in inputs) else 'used'
            continue
        if kind == 'flop':
            for pin in FLOP_LEVEL_PINS:
                net = pin_net.get((name, pin))
                if net is None or net in tie_nets:
                    faults.append(f'spare flop {name} has {pin} {"open" if net is None else "tied"}')
            data = pin_net.get((name, 'D'))
            if data is None:
                faults.append(f'spare flop {name} has D open')
            spare['state'] = 'idle' if data in tie_nets else 'used'
            continue
        tied = True
        for pin in inputs:
            net = pin_net.get((name, pin))
            if net is None:
                faults.append(f'{name} has {pin} open')
            tied = tied and net in tie_nets
        driving = False
        for pin in outputs:
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                driving = True
        spare['state'] = 'idle' if tied and not driving else 'used'
    return design, spares, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help="the level's final DEF")
    parser.add_argument('--lef', nargs='+', required=True, help='LEF files with every master the DEF uses')
    parser.add_argument('--csv', required=True, help='the spare list to write')
    args = parser.parse_args()

    try:
        _, spares, faults = read_spares(args.def_path, read_pin_directions(args.lef))
    except LayoutError as error:
        print(f'FAIL spare list: {error}')
        return 1
    if not spares:
        print(f'FAIL spare list: {args.def_path} holds no spare cell')
        return 1
    for fault in faults:
        print(f'FAIL spare list: {fault}')
    if faults:
        return 1

    with open(args.csv, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['instance', 'group', 'kind', 'master', 'x_um', 'y_um', 'orient', 'state'])
        for name, spare in sorted(spares.items(), key=lambda item: (item[1]['group'], item[0])):
            x, y = spare['location']
            writer.writerow([name, spare['group'], spare['kind'], spare['master'], f'{x:.2f}', f'{y:.2f}',
                             spare['orient'], spare['state']])
    groups = len({spare['group'] for spare in spares.values()})
    used = sum(spare['state'] == 'used' for spare in spares.values())
    print(f'spare list: {len(spares)} cells in {groups} groups, {used} used, written to {args.csv}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
