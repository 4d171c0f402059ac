#!/usr/bin/env python3
"""Breakdown of one sign-off power figure by kind of cell, clock activity and memory use.

We read a sign-off folder's report, instance power table and activity, and the
clock network that scripts/power_breakdown.tcl wrote for the same folder, and
print tables whose parts add up to the report's power_mw. At a top level the
partitions count with the power of their own sign-off run, and with that run's
own session they are also expanded by kind.
"""

import argparse
import json
import math
import os
import re
import statistics
import sys

FIGURES = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
           'clock_power_mw', 'sequential_power_mw', 'macro_power_mw', 'workload_ns')
INSTANCE_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
TOLERANCE_MW = 0.001
SESSION_TOLERANCE = 0.001

# A register or clock buffer counts as running at the full rate within 0.1 %,
# because the activity table keeps six significant digits.
FULL_RATE = 0.999

REGISTER_CELL = re.compile(r'^sg13g2_s?dfrbpq?_\d+$')
GATE_CELL = re.compile(r'^sg13g2_s?lgcp_\d+$')
SEQUENTIAL_CELL = re.compile(r'^sg13g2_(s?df|s?dl[hl]|s?lgcp)')
OTHER_CELL = re.compile(r'^sg13g2_(fill|decap|antennanp|tiehi|tielo)')
LOGIC_CELL = re.compile(r'^sg13g2_')
SRAM_CELL = re.compile(r'^RM_IHPSG13_')
HOLD_NAME = re.compile(r'^hold\d+$')
REPAIR_NAME = re.compile(r'^(rebuffer|fanout|input|output|load_slew)\d+$')
TREE_NAME = re.compile(r'^clkbuf_')

REGISTER_CLOCK_PIN = 'CLK'
REGISTER_OUTPUT_PINS = ('Q', 'Q_N')
GATE_CLOCK_PIN = 'CLK'
GATE_OUTPUT_PIN = 'GCLK'
GATE_ENABLE_PIN = 'GATE'
SRAM_PORTS = ('A', 'B')
SRAM_ENABLES = ('MEN', 'WEN', 'REN')

SRAM_ROLES = {
    'RM_IHPSG13_2P_256x32_c2_bm_bist': 'queue',
    'RM_IHPSG13_1P_256x64_c2_bm_bist': 'frame buffer',
    'RM_IHPSG13_2P_256x16_c2_bm_bist': 'tag log',
}

KINDS = [
    ('clock_trunk', 'clock root and trunk repeaters'),
    ('clock_tree_full', 'clock tree buffers, full rate'),
    ('clock_tree_gated', 'clock tree buffers, behind gates'),
    ('clock_gate', 'clock gates'),
    ('register_clock', 'registers, clock pin'),
    ('register_data', 'registers, data and leakage'),
    ('logic', 'combinational logic'),
    ('repair', 'repair buffers'),
    ('hold', 'hold buffers'),
    ('sram', None),
    ('partition', None),
    ('other', 'tie, antenna and fill cells'),
]

CLOCK_KINDS = ('clock_trunk', 'clock_tree_full', 'clock_tree_gated', 'clock_gate')

BANDS = [
    ('full rate', FULL_RATE, math.inf),
    ('above 50 %', 0.5, FULL_RATE),
    ('10 to 50 %', 0.1, 0.5),
    ('1 to 10 %', 0.01, 0.1),
    ('below 1 %', -math.inf, 0.01),
]

ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r'\\(.)')
CLOCK_LINE = re.compile(r'^create_clock\b.*\s-period\s+(\S+)\s+\[get_ports\s+\{?([^\s{}\]]+)\}?\]')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
TRAILING_BITS = re.compile(r'(\[\d+\])+$')
INDEX = re.compile(r'\[\d+\]')

SESSION_FIELDS = {'total': 3, 'net': 9, 'sink': 6, 'register': 4, 'end': 1}


class BreakdownError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f'{where}: "{text}" is not a number')
    if not math.isfinite(value):
        raise BreakdownError(f'{where}: "{text}" is not a finite number')
    return value


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise BreakdownError(f'{path}: {error.strerror}')


def read_report(folder):
    path = os.path.join(folder, 'report.json')
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise BreakdownError(f'{path}: {error.strerror}')
    except json.JSONDecodeError as error:
        raise BreakdownError(f'{path}: {error}')
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f'{path}: no figures')
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f'{path}: figure {name} is missing')
        values[name] = float(value)
    design = report.get('top')
    if not isinstance(design, str) or not design:
        raise BreakdownError(f'{path}: no top design name')
    return design, values


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split('\t') != INSTANCE_COLUMNS:
        raise BreakdownError(f'{path}: the header is not {" ".join(INSTANCE_COLUMNS)}')
    instances = []
    seen = set()
    for line_number, line in enumerate(lines[1:], start=2):
        where = f'{path}:{line_number}'
        fields = line.split('\t')
        if len(fields) != len(INSTANCE_COLUMNS) or not fields[0] or not fields[1]:
            raise BreakdownError(f'{where}: cannot parse "{line}"')
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f'{where}: total_w is not the sum of the other columns')
        if fields[0] in seen:
            raise BreakdownError(f'{where}: {fields[0]} is listed twice')
        seen.add(fields[0])
        instances.append({'name': fields[0], 'cell': fields[1], 'internal': internal * 1e3,
                          'switching': switching * 1e3, 'leakage': leakage * 1e3, 'total': total * 1e3})
    if not instances:
        raise BreakdownError(f'{path}: no instances')
    return instances


def read_activity(path):
    """Pin activity as toggles per second and duty.

    The table ends in a loop that applies it, which is skipped as one block.
    """
    lines = read_lines(path)
    activity = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = ACTIVITY_LINE.match(line)
        if match:
            name = TCL_ESCAPE.sub(r'\1', match.group(1))
            where = f'{path}:{index + 1}'
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
            index += 1
            continue
        if line.startswith('foreach ') and line.endswith('{') and lines[-1] == '}':
            depth = sum(text.count('{') - text.count('}') for text in lines[index:])
            if depth == 0:
                break
        raise BreakdownError(f'{path}:{index + 1}: cannot parse "{line}"')
    if not activity:
        raise BreakdownError(f'{path}: no activity')
    return activity


def read_period(path, port):
    for line in read_lines(path):
        match = CLOCK_LINE.match(line)
        if match and match.group(2) == port:
            return number(match.group(1), path)
    raise BreakdownError(f'{path}: no create_clock on port {port}')


def read_session(path):
    session = {'nets': [], 'sinks': [], 'registers': {}}
    ended = False
    for line_number, line in enumerate(read_lines(path), start=1):
        where = f'{path}:{line_number}'
        fields = line.split('\t')
        kind = fields[0]
        if ended or kind not in SESSION_FIELDS or len(fields) != SESSION_FIELDS[kind]:
            raise BreakdownError(f'{where}: cannot parse "{line}"')
        if kind == 'total':
            session['total'] = (number(fields[1], where) * 1e3, number(fields[2], where) * 1e3)
        elif kind == 'net':
            name, driver, port, cell, wire, pin, loads, gate = fields[1:]
            session['nets'].append({'name': name, 'driver': driver, 'port': port, 'cell': cell,
                                    'wire': number(wire, where), 'pin': number(pin, where),
                                    'loads': int(number(loads, where)), 'gate': gate})
        elif kind == 'sink':
            name, port, cell, net, gate = fields[1:]
            session['sinks'].append({'name': name, 'port': port, 'cell': cell, 'net': net, 'gate': gate})
        elif kind == 'register':
            session['registers'][fields[1]] = (number(fields[2], where) * 1e3, number(fields[3], where) * 1e3)
        else:
            ended = True
    for section, present in (('total', 'total' in session), ('clock network', session['nets']),
                             ('end', ended)):
        if not present:
            raise BreakdownError(f'{path}: the {section} section is missing; run scripts/power_breakdown.tcl again')
    return session


def pin_activity(activity, instance, pin):
    key = f'{instance}.{pin}'
    if key not in activity:
        raise BreakdownError(f'the activity table has no {key}')
    return activity[key]


def register_group(name):
    name = REGISTER_SUFFIX.sub('', name)
    name = TRAILING_BITS.sub('', name)
    return INDEX.sub('[*]', name)


def new_row():
    return {'count': 0, 'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0}


def add(row, count, internal, switching, leakage, total):
    row['count'] += count
    row['internal'] += internal
    row['switching'] += switching
    row['leakage'] += leakage
    row['total'] += total


class Level:
    """One sign-off folder, read and sorted into kinds."""

    def __init__(self, folder, session_path, partition=None):
        self.folder = folder
        self.design, self.figures = read_report(folder)
        self.instances = read_instances(os.path.join(folder, 'power', 'instances.tsv'))
        self.activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'))
        self.clock_port = 'clk'
        self.period_ns = read_period(os.path.join(folder, 'power', 'mode.sdc'), self.clock_port)
        self.session = read_session(session_path)
        self.partition = partition
        self.cycles = self.figures['workload_ns'] / self.period_ns

        self.clock_rate = self.activity.get(self.clock_port, (None,))[0]
        if self.clock_rate is None:
            raise BreakdownError(f'the activity table has no clock port {self.clock_port}')
        expected = 2e9 / self.period_ns
        if abs(self.clock_rate - expected) > 0.001 * expected:
            raise BreakdownError(f'{self.clock_port} toggles {self.clock_rate:.6g} times a second, '
                                 f'not twice in each {self.period_ns:.3f} ns cycle')

        self.check_session_total()
        self.read_clock_network()
        self.sort_instances()
        self.check_sum()

    def check_session_total(self):
        session_total, table_total = self.session['total']
        listed = sum(instance['total'] for instance in self.instances)
        if abs(table_total - listed) > 1e-6 * abs(listed):
            raise BreakdownError(f'the session read {table_total:.6f} mW from instances.tsv, which adds up '
                                 f'to {listed:.6f} mW; the session is from another run')
        if abs(session_total - listed) > SESSION_TOLERANCE * abs(listed):
            raise BreakdownError(f'the session gave {session_total:.6f} mW against {listed:.6f} mW in '
                                 'instances.tsv, more than 0.1 % apart')

    def read_clock_network(self):
        self.nets = self.session['nets']
        self.drivers = {}
        for net in self.nets:
            if net['driver'] != '-':
                self.drivers[net['driver']] = net
        self.sinks = {}
        for sink in self.session['sinks']:
            self.sinks[(sink['name'], sink['port'])] = sink

    def sort_instances(self):
        self.rows = {}
        self.kind_of = {}
        self.registers = []
        self.gates = []
        self.srams = []
        self.partitions = []
        by_name = {instance['name']: instance for instance in self.instances}
        for driver in self.drivers:
            if driver not in by_name:
                raise BreakdownError(f'the clock network driver {driver} is not in instances.tsv')

        partition_cell = self.partition.design if self.partition else None
        for instance in self.instances:
            name, cell = instance['name'], instance['cell']
            values = (1, instance['internal'], instance['switching'], instance['leakage'], instance['total'])
            if cell == partition_cell:
                self.partitions.append(instance)
                if abs(instance['total']) > 1e-12:
                    raise BreakdownError(f'partition {name} has {instance["total"]} mW of its own in instances.tsv')
                continue
            if SRAM_CELL.match(cell):
                kind = ('sram', cell)
                self.srams.append(instance)
            elif GATE_CELL.match(cell):
                kind = 'clock_gate'
                self.gates.append(instance)
            elif REGISTER_CELL.match(cell):
                self.registers.append(instance)
                self.split_register(instance)
                continue
            elif name in self.drivers:
                kind = self.clock_buffer_kind(instance)
            elif OTHER_CELL.match(cell):
                kind = 'other'
            elif TREE_NAME.match(name):
                raise BreakdownError(f'clock tree buffer {name} is not on the network from {self.clock_port}')
            elif HOLD_NAME.match(name):
                kind = 'hold'
            elif REPAIR_NAME.match(name):
                kind = 'repair'
            elif LOGIC_CELL.match(cell) and not SEQUENTIAL_CELL.match(cell):
                kind = 'logic'
            else:
                raise BreakdownError(f'{name} is a {cell}, which fits no kind; for a partition, give its '
                                     'sign-off folder with --partition')
            self.kind_of[name] = kind
            add(self.rows.setdefault(kind, new_row()), *values)

        if set(self.session['registers']) != {instance['name'] for instance in self.registers}:
            raise BreakdownError('the session and instances.tsv list different registers')
        if self.partitions:
            if self.partition is None:
                raise BreakdownError(f'{len(self.partitions)} instances are not standard cells or SRAMs; '
                                     'give the partition sign-off folder with --partition')
            self.add_partitions()
        elif self.partition is not None:
            raise BreakdownError(f'no instance of {self.partition.design} in instances.tsv')

    def split_register(self, instance):
        name = instance['name']
        if name not in self.session['registers']:
            raise BreakdownError(f'register {name} is not in the session')
        annotated, clock_only = self.session['registers'][name]
        if abs(annotated - instance['internal']) > SESSION_TOLERANCE * abs(instance['internal']) + 1e-12:
            raise BreakdownError(f'register {name}: the session gave {annotated} mW of internal power, '
                                 f'instances.tsv {instance["internal"]} mW')
        data_internal = instance['internal'] - clock_only
        instance['clock'] = clock_only
        add(self.rows.setdefault('register_clock', new_row()), 1, clock_only, 0.0, 0.0, clock_only)
        add(self.rows.setdefault('register_data', new_row()), 1, data_internal, instance['switching'],
            instance['leakage'], instance['total'] - clock_only)
        self.kind_of[name] = 'register'

    def clock_buffer_kind(self, instance):
        net = self.drivers[instance['name']]
        if not TREE_NAME.match(instance['name']):
            return 'clock_trunk'
        if net['gate'] != '-':
            return 'clock_tree_gated'
        rate = pin_activity(self.activity, instance['name'], net['port'])[0] / self.clock_rate
        if rate < FULL_RATE:
            raise BreakdownError(f'clock buffer {instance["name"]} is behind no gate but runs at '
                                 f'{100 * rate:.1f} % of the clock')
        return 'clock_tree_full'

    def add_partitions(self):
        figures = self.partition.figures
        count = len(self.partitions)
        add(self.rows.setdefault('partition', new_row()), count, count * figures['internal_power_mw'],
            count * figures['switching_power_mw'], count * figures['leakage_power_mw'],
            count * figures['power_mw'])

    def check_sum(self):
        self.parts = sum(row['total'] for row in self.rows.values())
        self.difference = self.parts - self.figures['power_mw']
        self.macros = sum(row['total'] for kind, row in self.rows.items() if kind == 'partition' or
                          (isinstance(kind, tuple) and kind[0] == 'sram'))
        self.macro_difference = self.macros - self.figures['macro_power_mw']

    def label(self, kind):
        if isinstance(kind, tuple):
            role = SRAM_ROLES.get(kind[1], 'SRAM')
            return f'SRAM, {role} ({kind[1]})'
        if kind == 'partition':
            return f'partitions ({self.partition.design})'
        return dict(KINDS)[kind]

    def ordered_kinds(self, rows):
        order = []
        for kind, _ in KINDS:
            if kind == 'sram':
                order += sorted(key for key in rows if isinstance(key, tuple))
            elif kind in rows:
                order.append(kind)
        return order


class Partition:
    """A partition known only by its report, without a session of its own."""

    def __init__(self, folder):
        self.folder = folder
        self.design, self.figures = read_report(folder)
        self.session = None


def plural(count, word):
    return f'{count} {word}' if count == 1 else f'{count} {word}s'


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def mw(value):
    text = f'{value:.3f}'
    return '0.000' if text == '-0.000' else text


def signed(value):
    text = f'{value:+.6f}'
    return '+0.000000' if text == '-0.000000' else text


def kind_table(level, rows, total_mw):
    table = []
    for kind in level.ordered_kinds(rows):
        row = rows[kind]
        table.append([level.label(kind), str(row['count']), mw(row['internal']), mw(row['switching']),
                      mw(row['leakage']), mw(row['total']), f'{share(row["total"], total_mw):.1f}'])
    sums = [sum(row[column] for row in rows.values()) for column in ('internal', 'switching', 'leakage', 'total')]
    cells = sum(row['count'] for kind, row in rows.items() if kind != 'register_data')
    table.append(['sum of parts', str(cells)] + [mw(value) for value in sums]
                 + [f'{share(sums[3], total_mw):.1f}'])
    return {'header': ['kind', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share %'],
            'rows': table}


def section_kinds(level):
    figures = level.figures
    notes = [
        f'Sum of parts {level.parts:.6f} mW, power_mw {figures["power_mw"]:.6f} mW, '
        f'difference {signed(level.difference)} mW.',
        f'SRAMs and partitions {level.macros:.6f} mW against '
        f'macro_power_mw {figures["macro_power_mw"]:.6f} mW, difference {signed(level.macro_difference)} mW.',
        'The clock-pin part of a register is its internal power with every other pin held still at its '
        'annotated duty. The data part holds the rest of its internal power, its output switching and its '
        'leakage. The sum counts each register once.',
    ]
    clock_cells = sum(level.rows[kind]['total'] for kind in CLOCK_KINDS if kind in level.rows)
    registers = sum(instance['total'] for instance in level.registers)
    notes.append(f'For comparison, sign-off\'s own groups: clock_power_mw {figures["clock_power_mw"]:.3f} mW '
                 f'against {clock_cells:.3f} mW in the clock network\'s buffers and gates here, and '
                 f'sequential_power_mw {figures["sequential_power_mw"]:.3f} mW against {registers:.3f} mW '
                 'in the registers.')
    if level.partitions:
        notes.append(f'Each of the {len(level.partitions)} partitions counts with {level.partition.design}\'s '
                     f'own sign-off power of {level.partition.figures["power_mw"]:.3f} mW, split as in that run.')
    return {'title': 'Power by kind', 'tables': [kind_table(level, level.rows, figures['power_mw'])],
            'notes': notes}


def section_expanded(level):
    inner = level.partition
    count = len(level.partitions)
    rows = {}
    for source, times in ((level.rows, 1), (inner.rows, count)):
        for kind, row in source.items():
            if kind == 'partition':
                continue
            add(rows.setdefault(kind, new_row()), row['count'] * times, row['internal'] * times,
                row['switching'] * times, row['leakage'] * times, row['total'] * times)
    parts = sum(row['total'] for row in rows.values())
    difference = parts - level.figures['power_mw']
    notes = [f'The top level with {count} copies of {inner.design}\'s own breakdown. Sum of parts '
             f'{parts:.6f} mW, power_mw {level.figures["power_mw"]:.6f} mW, difference {signed(difference)} mW.']
    return {'title': 'Power by kind with the partitions expanded',
            'tables': [kind_table(level, rows, level.figures['power_mw'])], 'notes': notes,
            'difference': difference}


def register_rate(level, instance):
    return pin_activity(level.activity, instance['name'], REGISTER_CLOCK_PIN)[0] / level.clock_rate


def register_gate(level, instance):
    sink = level.sinks.get((instance['name'], REGISTER_CLOCK_PIN))
    if sink is None:
        raise BreakdownError(f'register {instance["name"]} is not on the clock network from {level.clock_port}')
    return sink['gate']


def section_registers(level):
    registers = level.registers
    bands = {band: [0, 0.0, 0.0] for band, _, _ in BANDS}
    gated = slow = gated_full = ungated_slow = 0
    for instance in registers:
        rate = register_rate(level, instance)
        for band, low, high in BANDS:
            if low <= rate < high:
                bands[band][0] += 1
                bands[band][1] += instance['total']
                bands[band][2] += instance['clock']
                break
        behind = register_gate(level, instance) != '-'
        gated += behind
        slow += rate < FULL_RATE
        gated_full += behind and rate >= FULL_RATE
        ungated_slow += not behind and rate < FULL_RATE
    count = len(registers)
    table = [[band, str(values[0]), f'{share(values[0], count):.1f}', mw(values[1]), mw(values[2])]
             for band, values in bands.items()]
    table.append(['all', str(count), '100.0' if count else '0.0',
                  mw(sum(values[1] for values in bands.values())), mw(sum(values[2] for values in bands.values()))])
    notes = [
        'The band is the register clock pin\'s toggle rate as a share of the clock port\'s.',
        f'Gating coverage, traced through the netlist: {gated} of {plural(count, "register")} '
        f'({share(gated, count):.1f} %) behind a clock gate.',
        f'Gating coverage from activity: {slow} of {plural(count, "register")} ({share(slow, count):.1f} %) '
        'clocked below the full rate.',
    ]
    if gated_full:
        notes.append(f'{plural(gated_full, "register")} behind a gate clocked at the full rate all through '
                     'the workload.')
    if ungated_slow:
        notes.append(f'{plural(ungated_slow, "register")} behind no gate clocked below the full rate.')
    return {'title': 'Registers by clock activity',
            'tables': [{'header': ['clock rate', 'registers', 'share %', 'total mW', 'clock pin mW'],
                        'rows': table}], 'notes': notes}


def section_ungated(level, limit=25):
    groups = {}
    cycle_rate = level.clock_rate / 2.0
    for instance in level.registers:
        if register_gate(level, instance) != '-':
            continue
        toggles = None
        for pin in REGISTER_OUTPUT_PINS:
            if f'{instance["name"]}.{pin}' in level.activity:
                toggles = level.activity[f'{instance["name"]}.{pin}'][0]
                break
        if toggles is None:
            raise BreakdownError(f'the activity table has no output of register {instance["name"]}')
        group = groups.setdefault(register_group(instance['name']), [0, 0.0, 0.0, 0.0])
        group[0] += 1
        group[1] += instance['total']
        group[2] += instance['clock']
        group[3] += toggles / cycle_rate
    ordered = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    table = [[name, str(values[0]), mw(values[1]), mw(values[2]), f'{values[3] / values[0]:.4f}']
             for name, values in ordered[:limit]]
    count = sum(values[0] for values in groups.values())
    power = sum(values[1] for values in groups.values())
    notes = [f'{plural(count, "register")} behind no clock gate, in {plural(len(groups), "group")} with '
             f'{power:.3f} mW in all. Up to {limit} groups are shown, largest first. Bit indices and the '
             'synthesis suffix are taken off the names, and generate indices are shown as [*].',
             'The toggle rate is the mean number of output toggles per clock cycle of one bit.']
    return {'title': 'Ungated registers',
            'tables': [{'header': ['register', 'bits', 'total mW', 'clock pin mW', 'toggles per cycle'],
                        'rows': table, 'names': True}], 'notes': notes}


def section_gates(level):
    if not level.gates:
        return {'title': 'Clock gates', 'tables': [], 'notes': ['No clock gates.']}
    behind = {}
    for sink in level.sinks.values():
        if sink['gate'] == '-' or OTHER_CELL.match(sink['cell']):
            continue
        entry = behind.setdefault(sink['gate'], [0, 0])
        entry[0 if REGISTER_CELL.match(sink['cell']) else 1] += 1
    driven = {net['driver'] for net in level.nets if net['port'] == GATE_OUTPUT_PIN}
    table = []
    runs = []
    for instance in sorted(level.gates, key=lambda item: (-item['total'], item['name'])):
        name = instance['name']
        if name not in driven:
            raise BreakdownError(f'clock gate {name} is not on the clock network from {level.clock_port}')
        run = pin_activity(level.activity, name, GATE_OUTPUT_PIN)[0] / level.clock_rate
        duty = pin_activity(level.activity, name, GATE_ENABLE_PIN)[1]
        runs.append(run)
        registers, others = behind.get(name, [0, 0])
        table.append([name, f'{run:.4f}', f'{duty:.4f}', str(registers), str(others), mw(instance['total'])])
    summary = [['clock gates', str(len(runs))],
               ['median run fraction', f'{statistics.median(runs):.4f}'],
               ['mean run fraction', f'{statistics.fmean(runs):.4f}'],
               ['gates running above half the cycles', str(sum(run > 0.5 for run in runs))],
               ['gates that never ran', str(sum(run == 0.0 for run in runs))],
               ['registers behind gates', str(sum(entry[0] for entry in behind.values()))],
               ['clock gate power mW', mw(sum(instance['total'] for instance in level.gates))]]
    notes = ['The run fraction is the gated clock\'s toggles over the clock port\'s, the share of cycles in '
             'which the gate lets the clock through. The GATE duty is the share of time that the enable is '
             'high. Registers and other sinks count those whose nearest gate is this one.']
    return {'title': 'Clock gates',
            'tables': [{'header': ['statistic', 'value'], 'rows': summary},
                       {'header': ['clock gate', 'run fraction', 'GATE duty', 'registers', 'other sinks',
                                   'total mW'], 'rows': table, 'names': True}], 'notes': notes}


def section_memories(level):
    if not level.srams:
        return {'title': 'Memories', 'tables': [], 'notes': ['No memories.']}
    power = []
    enables = []
    for instance in sorted(level.srams, key=lambda item: item['name']):
        name = instance['name']
        power.append([name, SRAM_ROLES.get(instance['cell'], instance['cell']), mw(instance['internal']),
                      mw(instance['switching']), mw(instance['leakage']), mw(instance['total'])])
        ports = [port for port in SRAM_PORTS if f'{name}.{port}_MEN' in level.activity]
        if not ports:
            raise BreakdownError(f'the activity table has no memory enable of {name}')
        for port in ports:
            row = [name, port]
            for enable in SRAM_ENABLES:
                duty = pin_activity(level.activity, name, f'{port}_{enable}')[1]
                row += [f'{duty:.4f}', f'{duty * level.cycles:.0f}']
            enables.append(row)
    notes = [f'The workload runs {level.figures["workload_ns"]:.2f} ns, {level.cycles:.0f} cycles of '
             f'{level.period_ns:.2f} ns. A pin\'s cycles are its duty times the workload cycles.']
    return {'title': 'Memories',
            'tables': [{'header': ['memory', 'role', 'internal mW', 'switching mW', 'leakage mW', 'total mW'],
                        'rows': power, 'names': True},
                       {'header': ['memory', 'port', 'MEN duty', 'MEN cycles', 'WEN duty', 'WEN cycles',
                                   'REN duty', 'REN cycles'], 'rows': enables, 'names': True}],
            'notes': notes}


def net_group(level, net):
    if net['driver'] == '-':
        return 'clock port'
    kind = level.kind_of.get(net['driver'])
    return {'clock_trunk': 'root and trunk repeaters', 'clock_tree_full': 'tree buffers, full rate',
            'clock_tree_gated': 'tree buffers, behind gates', 'clock_gate': 'clock gate outputs'}[kind]


def section_wires(level):
    by_name = {instance['name']: instance for instance in level.instances}
    groups = {}
    implied = []
    for net in level.nets:
        group = groups.setdefault(net_group(level, net), [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        switching = by_name[net['driver']]['switching'] if net['driver'] != '-' else 0.0
        capacitance = net['wire'] + net['pin']
        wire_part = switching * net['wire'] / capacitance if capacitance > 0 else 0.0
        group[0] += 1
        group[1] += net['wire'] * 1e12
        group[2] += net['pin'] * 1e12
        group[3] += switching
        group[4] += wire_part
        group[5] += switching - wire_part
        if net['driver'] != '-' and switching > 0:
            toggles = pin_activity(level.activity, net['driver'], net['port'])[0]
            implied.append(2e-3 * switching / (capacitance * toggles))
    order = ['clock port', 'root and trunk repeaters', 'tree buffers, full rate', 'tree buffers, behind gates',
             'clock gate outputs']
    table = []
    for name in order:
        if name in groups:
            values = groups[name]
            table.append([name, str(values[0]), f'{values[1]:.3f}', f'{values[2]:.3f}', mw(values[3]),
                          mw(values[4]), mw(values[5]), f'{share(values[4], values[3]):.1f}'])
    sums = [sum(values[index] for values in groups.values()) for index in range(6)]
    table.append(['all', str(sums[0]), f'{sums[1]:.3f}', f'{sums[2]:.3f}', mw(sums[3]), mw(sums[4]), mw(sums[5]),
                  f'{share(sums[4], sums[3]):.1f}'])
    if not implied:
        raise BreakdownError('no clock net has switching power')
    square = statistics.median(implied)
    spread = max(abs(value - square) for value in implied) / square
    if spread > 0.001:
        raise BreakdownError(f'the clock nets\' switching power does not follow their capacitance: the implied '
                             f'supply varies by {100 * spread:.2f} %')
    notes = ['Each driver\'s switching power is split between wire and pins by the share of each in its net\'s '
             'capacitance. The net from the clock port has no driving cell in the design, so its power is not '
             'part of the total.',
             f'Switching power against capacitance and toggles gives a supply of {math.sqrt(square):.4f} V on '
             f'every clock net, within {100 * spread:.4f} %.']
    return {'title': 'Clock wire and pin capacitance',
            'tables': [{'header': ['nets', 'count', 'wire pF', 'pin pF', 'switching mW', 'wire mW', 'pins mW',
                                   'wire %'], 'rows': table}], 'notes': notes}


def breakdown(level):
    sections = [section_kinds(level)]
    if level.partitions and level.partition.session is not None:
        sections.append(section_expanded(level))
    sections += [section_registers(level), section_ungated(level), section_gates(level),
                 section_memories(level), section_wires(level)]
    return sections


def text_table(table):
    header, rows = table['header'], table['rows']
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]

    def line(cells):
        out = [str(cells[0]).ljust(widths[0])]
        out += [str(cell).rjust(width) for cell, width in zip(cells[1:], widths[1:])]
        return '  '.join(out).rstrip()
    rule = '  '.join('-' * width for width in widths)
    return [line(header), rule] + [line(row) for row in rows]


def rst_cell(text, name):
    if name:
        return f'``{text}``'
    return text.replace('*', '\\*')


def rst_table(table):
    header = table['header']
    rows = [[rst_cell(str(cell), table.get('names') and index == 0) for index, cell in enumerate(row)]
            for row in table['rows']]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        return '  '.join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render(level, sections, rst):
    title = f'Power of {level.design}'
    lines = [title, ('-' if rst else '=') * len(title), '']
    lines.append(f'Sign-off folder {level.folder}, {level.figures["power_mw"]:.3f} mW over a workload of '
                 f'{level.figures["workload_ns"]:.2f} ns ({level.cycles:.0f} cycles of {level.period_ns:.2f} ns).')
    if level.partition is not None:
        lines.append(f'Partition sign-off folder {level.partition.folder}.')
    lines.append('')
    for section in sections:
        lines += [section['title'], ('~' if rst else '-') * len(section['title']), '']
        for table in section['tables']:
            lines += (rst_table(table) if rst else text_table(table)) + ['']
        for note in section['notes']:
            lines += [note.replace('[*]', '``[*]``') if rst else note, '']
    return '\n'.join(lines).rstrip() + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('signoff', help='sign-off folder')
    parser.add_argument('--session', required=True, help='scripts/power_breakdown.tcl output for the folder')
    parser.add_argument('--partition', help='sign-off folder of the partition, for a top level')
    parser.add_argument('--partition-session', help='scripts/power_breakdown.tcl output for the partition, '
                        'to expand the partitions by kind')
    parser.add_argument('--rst', action='store_true', help='write reStructuredText tables')
    parser.add_argument('--output', help='file to write, in place of standard output')
    args = parser.parse_args()

    try:
        partition = None
        if args.partition_session and not args.partition:
            raise BreakdownError('--partition-session needs --partition')
        if args.partition:
            if args.partition_session:
                partition = Level(args.partition, args.partition_session)
            else:
                partition = Partition(args.partition)
        level = Level(args.signoff, args.session, partition)
        sections = breakdown(level)
        text = render(level, sections, args.rst)
    except BreakdownError as error:
        print(f'error: {error}', file=sys.stderr)
        return 1

    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
        print(f'{args.output}: sum of parts {level.parts:.6f} mW, power_mw {level.figures["power_mw"]:.6f} mW, '
              f'difference {signed(level.difference)} mW')
    else:
        sys.stdout.write(text)

    failed = False
    checks = [('power_mw', level.difference), ('macro_power_mw', level.macro_difference)]
    if isinstance(partition, Level):
        checks += [('the partition\'s power_mw', partition.difference),
                   ('the partition\'s macro_power_mw', partition.macro_difference)]
    checks += [('power_mw with the partitions expanded', section['difference'])
               for section in sections if 'difference' in section]
    for name, difference in checks:
        if abs(difference) > TOLERANCE_MW:
            print(f'error: the parts differ from {name} by {signed(difference)} mW', file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
