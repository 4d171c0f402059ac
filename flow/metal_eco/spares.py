#!/usr/bin/env python3
"""Metal-only change: new logic on free spare cells and the revision cells' swaps, as edits of the routed base."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', 'eco'))

import cones  # noqa: E402
import mapping  # noqa: E402


class ChangeError(Exception):
    pass


# Spares within this distance of the change are counted first.
SPARE_RADIUS_UM = 25.0


# Placement
# Cells' origins and orientations from the routed base's DEF, and each pin's
# offset from the kit's and the partition's LEF, in database units.

def parse_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': (0.0, 0.0), 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'SIZE' and pin is None:
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'RECT' and pin is not None and pin not in macros[name]['pins']:
                values = [float(word) for word in re.findall(r'-?\d+(?:\.\d+)?', line)][-4:]
                macros[name]['pins'][pin] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


class Placement:
    def __init__(self, def_path, lef_paths):
        text = open(def_path).read()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
        if not units:
            raise ChangeError('%s has no UNITS' % def_path)
        self.units = int(units.group(1))
        self.macros = parse_lef(lef_paths)
        self.cells = {}
        section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
        if not section:
            raise ChangeError('%s has no COMPONENTS' % def_path)
        for match in re.finditer(r'^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)',
                                 section.group(1), re.M):
            name = match.group(1).replace('\\', '')
            self.cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        self.ports = {}
        section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
        for entry in (section.group(1).split(';') if section else []):
            name = re.search(r'^\s*-\s+(\S+)', entry)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
            if name and place:
                self.ports[name.group(1).replace('\\', '')] = (int(place.group(1)), int(place.group(2)))

    def pin(self, instance, pin):
        """Position of a pin, or of a port where instance is 'port'"""
        if instance == 'port':
            if pin not in self.ports and pin.split('[')[0] not in self.ports:
                raise ChangeError('the DEF places no port %s' % pin)
            return self.ports.get(pin, self.ports.get(pin.split('[')[0]))
        if instance not in self.cells:
            raise ChangeError('the DEF places no cell %s' % instance)
        master, x, y, orient = self.cells[instance]
        if master not in self.macros:
            raise ChangeError('no LEF view of %s' % master)
        width, height = self.macros[master]['size']
        offset = self.macros[master]['pins'].get(pin, self.macros[master]['pins'].get(pin.split('[')[0]))
        if offset is None or orient not in ('N', 'S', 'FN', 'FS'):
            offset = (width / 2, height / 2)
        px, py = offset
        if orient in ('S', 'FN'):
            px = width - px
        if orient in ('S', 'FS'):
            py = height - py
        return (x + round(px * self.units), y + round(py * self.units))

    def centre(self, instance):
        master, x, y, orient = self.cells[instance]
        width, height = self.macros[master]['size'] if master in self.macros else (0.0, 0.0)
        return (x + round(width * self.units / 2), y + round(height * self.units / 2))

    def distance_um(self, first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.units


# Netlist edits
# A netlist model that takes the same disconnect and connect edits as the
# layout, so that the result can be simulated before the layout changes.

def copy_netlist(netlist):
    copy = cones.Netlist.__new__(cones.Netlist)
    copy.cells = netlist.cells
    copy.ports = netlist.ports
    copy.buses = netlist.buses
    copy.alias = netlist.alias
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    copy.index()
    return copy


def apply_edits(netlist, edits):
    result = copy_netlist(netlist)
    for command, instance, pin, net in edits:
        if instance not in result.instances:
            raise ChangeError('no instance %s' % instance)
        pins = result.instances[instance][1]
        if command == 'disconnect_pin':
            if pins.get(pin) != net:
                raise ChangeError('%s/%s is not on %s' % (instance, pin, net))
            del pins[pin]
        else:
            if pin in pins:
                raise ChangeError('%s/%s is still on %s' % (instance, pin, pins[pin]))
            pins[pin] = net
    result.index()
    return result


def support(netlist, net):
    """Register, macro and port outputs that a net depends on"""
    leaves = set()
    seen = set()
    stack = [netlist.resolve(net)]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        if driver[0] == 'port' or netlist.kind(driver[0]) in ('sequential', 'box'):
            leaves.add(driver)
            continue
        master, pins = netlist.instances[driver[0]]
        for pin, input_net in pins.items():
            if netlist.direction(master, pin) == 'input':
                stack.append(netlist.resolve(input_net))
    return leaves


class MappedSignatures(cones.Signatures):
    """Signatures with input ports held at constants, and in which some
    register outputs take another register's random values, so that a spare
    flop stands for the new register"""

    def __init__(self, netlist, keys, held, renames=None):
        super().__init__(netlist, keys)
        self.held = held
        self.renames = renames or {}

    def leaf(self, key):
        if key[0] == 'port' and key[1] in self.held:
            return cones.SIGNATURE_MASK if self.held[key[1]] else 0
        return super().leaf(self.renames.get(key, key))


# Spares

SCAN_PINS = ('SCD', 'SCE')


def functional_loads(netlist, net):
    loads = []
    for name, pin in netlist.loads.get(netlist.resolve(net), []):
        if name != 'port' and (pin in SCAN_PINS or netlist.kind(name) == 'none'):
            continue
        loads.append((name, pin))
    return loads


def spare_kind(netlist, name):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    if cell.get('box'):
        return None
    if cell['sequential']:
        names = set(cell['pins'])
        return 'flop' if {'D', 'Q', 'CLK', 'RESET_B'} <= names and set(SCAN_PINS) <= names else None
    kind = cones.cell_kind(cell)
    if kind in ('tie0', 'tie1'):
        return kind
    if kind == 'buffer':
        return 'delay'
    if kind == 'none':
        return 'diode'
    return mapping.cell_kind(cell)[0]


def output_pins(netlist, name):
    master, pins = netlist.instances[name]
    return [pin for pin, direction in netlist.cells[master]['pins'].items() if direction == 'output']


def spare_is_free(netlist, name, kind):
    if kind in ('tie0', 'tie1', 'diode'):
        return False
    pins = netlist.instances[name][1]
    return all(pin not in pins or not functional_loads(netlist, pins[pin]) for pin in output_pins(netlist, name))


def find_spares(netlist, pattern):
    spares = {}
    for name in sorted(netlist.instances):
        if fnmatch.fnmatchcase(name, pattern):
            kind = spare_kind(netlist, name)
            if kind is not None:
                spares[name] = {'kind': kind, 'free': spare_is_free(netlist, name, kind)}
    return spares


# Revision cells
# A scope that holds exactly one tie-high and one tie-low cell is a
# revision bit. The cell whose output has loads drives the bit. A swap
# trades the two cells' nets, so that the cell that no longer drives the bit
# keeps the open net that the other one had.

def revision_pairs(netlist):
    scopes = defaultdict(list)
    for name in netlist.instances:
        scope = name.rsplit('.', 1)[0] if '.' in name else ''
        scopes[scope].append(name)
    pairs = {}
    for scope, names in scopes.items():
        if len(names) != 2:
            continue
        kinds = {netlist.kind(name): name for name in names}
        if set(kinds) == {'tie0', 'tie1'}:
            pairs[scope] = kinds
    return pairs


def tie_driver(netlist, pair):
    driving = []
    for kind, name in pair.items():
        pins = netlist.instances.get(name, (None, {}))[1]
        for pin in output_pins(netlist, name) if name in netlist.instances else []:
            if pin in pins and functional_loads(netlist, pins[pin]):
                driving.append(name)
    if len(driving) > 1:
        raise ChangeError('both revision cells drive loads: %s' % ', '.join(driving))
    return driving[0] if driving else None


def revision_edits(layout, before, after):
    edits = []
    swaps = []
    before_pairs = revision_pairs(before)
    for scope, pair in sorted(revision_pairs(after).items()):
        if scope in before_pairs and tie_driver(before, before_pairs[scope]) != tie_driver(after, pair) and \
                not all(name in layout.instances for name in pair.values()):
            raise ChangeError('the revision cells of %s change, but the routed base lacks them' % scope)
    for scope, pair in sorted(revision_pairs(layout).items()):
        present = {kind: name for kind, name in pair.items() if name in after.instances}
        if not present:
            continue
        old = tie_driver(layout, pair)
        new = tie_driver(after, present)
        if old is None or new is None or old == new:
            continue
        old_pin = output_pins(layout, old)[0]
        new_pin = output_pins(layout, new)[0]
        net = layout.instances[old][1][old_pin]
        open_net = layout.instances[new][1].get(new_pin)
        edits.append(('disconnect_pin', old, old_pin, net))
        if open_net is not None:
            edits.append(('disconnect_pin', new, new_pin, open_net))
        edits.append(('connect_pin', new, new_pin, net))
        if open_net is not None:
            edits.append(('connect_pin', old, old_pin, open_net))
        swaps.append((scope, old, new, net))
    return edits, swaps


# Layout nets by structure
# Where several nets carry a key, one driven by a logic cell or register is
# taken first, then a buffered copy, and a port's own net last.

def nets_by_key(netlist, structure):
    chosen = {}
    for name, (master, pins) in sorted(netlist.instances.items()):
        kind = netlist.kind(name)
        if kind == 'none':
            continue
        order = 1 if kind == 'buffer' else 0
        for pin in output_pins(netlist, name):
            if pin in pins:
                net = pins[pin]
                key = structure.key(net)
                if key not in chosen or (order, net) < chosen[key]:
                    chosen[key] = (order, net)
    for port, direction in netlist.ports.items():
        if direction == 'input':
            for bit in netlist.bits([port]):
                key = structure.key(bit)
                if key not in chosen:
                    chosen[key] = (2, bit)
    return {key: net for key, (order, net) in chosen.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--boxes', nargs='*', default=[], help='Liberty of macros and black boxes')
    parser.add_argument('--lef', nargs='+', required=True, help='LEF of the cells, macros and partition')
    parser.add_argument('--top', required=True)
    parser.add_argument('--before', required=True, help='synthesis netlist of the base RTL')
    parser.add_argument('--after', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed base')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed base')
    parser.add_argument('--spares', default='spare_*', help='pattern of the spare cells\' names')
    parser.add_argument('--hold', nargs='*', default=[], metavar='PORT=VALUE',
                        help='input ports held at a constant in every comparison, such as a scan enable')
    parser.add_argument('--layout-outputs', nargs='*', default=[], metavar='PATTERN',
                        help='output ports that only the layout drives, such as scan outputs, left out of comparisons')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (ChangeError, mapping.MappingError) as error:
        sys.exit('metal-only change: %s' % error)


def run(arguments):
    cells = cones.parse_liberty(arguments.liberty)
    for name, cell in cones.parse_liberty(arguments.boxes).items():
        cell['box'] = True
        cells[name] = cell
    keys = cones.Keys(cells)
    before = cones.Netlist(arguments.before, arguments.top, cells)
    after = cones.Netlist(arguments.after, arguments.top, cells)
    base = cones.Netlist(arguments.layout, arguments.top, cells)
    placement = Placement(arguments.def_path, arguments.lef)
    lines = []
    held = {}
    for item in arguments.hold:
        port, separator, value = item.partition('=')
        if not separator or value not in ('0', '1'):
            raise ChangeError('unparsed hold %s' % item)
        held[port] = value == '1'

    def compared(netlist):
        return {end: net for end, net in cones.endpoints(netlist).items()
                if end[0] != 'port' or not any(fnmatch.fnmatchcase(end[1].split('[')[0], pattern)
                                               for pattern in arguments.layout_outputs)}

    def sequential(netlist):
        return {name for name in netlist.instances if netlist.kind(name) == 'sequential'}

    # The routed base must be the base synthesis, endpoint by endpoint.
    before_values = MappedSignatures(before, keys, held)
    base_values = MappedSignatures(base, keys, held)
    before_ends = compared(before)
    base_ends = compared(base)
    unlike = [end for end, net in sorted(before_ends.items())
              if end in base_ends and before_values.value(net) != base_values.value(base_ends[end])]
    missing = [end for end in sorted(before_ends) if end not in base_ends]
    if unlike or missing:
        examples = ', '.join('/'.join(end) for end in (unlike + missing)[:5])
        raise ChangeError('the routed base is not the base synthesis: %d endpoints differ, %d are missing, '
                          'such as %s' % (len(unlike), len(missing), examples))

    # Registers of the change
    new_registers = sorted(sequential(after) - sequential(before))
    gone = sorted(sequential(before) - sequential(after))
    if gone:
        raise ChangeError('the change removes registers, which stay in the layout: %s' % ', '.join(gone[:10]))
    spares = find_spares(base, arguments.spares)
    if not spares:
        raise ChangeError('the routed base has no cell named %s' % arguments.spares)

    # Revision cells
    edits, swaps = revision_edits(base, before, after)
    layout = apply_edits(base, edits)

    # Changed endpoints
    after_values = MappedSignatures(after, keys, held)
    layout_values = MappedSignatures(layout, keys, held)
    after_ends = compared(after)
    layout_ends = compared(layout)
    changed = []
    for end, net in sorted(after_ends.items()):
        if end[0] in new_registers:
            continue
        if end not in layout_ends:
            raise ChangeError('the changed netlist\'s endpoint %s/%s is not in the layout' % end)
        if after_values.value(net) != layout_values.value(layout_ends[end]):
            changed.append(end)
    revised = [end for end, net in sorted(after_ends.items())
               if end in base_ends and end not in changed and end[0] not in new_registers
               and base_values.value(base_ends[end]) != after_values.value(net)]

    # New logic as expressions over the layout's nets
    after_keys = cones.Structure(after, keys)
    layout_keys = cones.Structure(layout, keys)
    layout_nets = nets_by_key(layout, layout_keys)
    expressions = mapping.Expressions()
    memo = {}

    # Where the layout's repairs or the new synthesis gave a function another
    # structure, a layout net of the same simulation signature and the same
    # support, or of the inverse signature, is taken. Equal signatures are no
    # proof, so the equivalence checker proves the changed layout, and the
    # report lists these nets.
    by_value = {}
    for name, (master, pins) in sorted(layout.instances.items()):
        if name in spares or layout.kind(name) in ('none', 'tie0', 'tie1'):
            continue
        order = 1 if layout.kind(name) in ('buffer', 'inverter') else 0
        for pin in output_pins(layout, name):
            if pin in pins:
                net = layout.resolve(pins[pin])
                value = layout_values.value(net)
                if value not in (0, cones.SIGNATURE_MASK) and \
                        (value not in by_value or (order, net) < by_value[value]):
                    by_value[value] = (order, net)
    reused = {}

    def reused_by_value(net):
        if net in reused:
            return reused[net][0]
        value = after_values.value(net)
        result = None
        for wanted, inverted in ((value, False), (value ^ cones.SIGNATURE_MASK, True)):
            if wanted in by_value:
                layout_net = by_value[wanted][1]
                if support(after, net) == support(layout, layout_net):
                    result = expressions.leaf(layout_net)
                    if inverted:
                        result = expressions.invert(result)
                    reused[net] = (result, layout_net, inverted)
                    return result
        reused[net] = (None, None, None)
        return None

    def node_of(net):
        net = after.resolve(net)
        if net in memo:
            return memo[net]
        key = after_keys.key(net)
        entry = keys.inverse[key]
        driver = after.driver.get(net)
        if entry[0] == 'const':
            node = expressions.const(int(entry[1]))
        elif key in layout_nets:
            node = expressions.leaf(layout_nets[key])
        elif reused_by_value(net) is not None:
            node = reused_by_value(net)
        elif driver is None or driver[0] == 'port':
            raise ChangeError('the layout has no net for %s of the changed netlist' % net)
        elif driver[0] in new_registers:
            register, pin = driver
            if pin == 'Q':
                node = expressions.leaf('@' + register)
            elif pin == 'Q_N':
                node = expressions.invert(expressions.leaf('@' + register))
            else:
                raise ChangeError('new register %s drives its pin %s, which a spare flop lacks' % driver)
        else:
            name, pin = driver
            kind = after.kind(name)
            master, pins = after.instances[name]
            if kind in ('sequential', 'box', 'none'):
                raise ChangeError('the layout has no net for %s, the output %s of %s' % (net, pin, name))
            inputs = {input_pin: node_of(input_net) for input_pin, input_net in pins.items()
                      if after.direction(master, input_pin) == 'input'}
            gate_kind, order = mapping.cell_kind(cells[master])
            if gate_kind == 'mux2':
                node = expressions.mux(*(inputs[input_pin] for input_pin in order[0]))
            else:
                tree = mapping.parse_function(cells[master]['functions'][pin])
                node = expressions.from_tree(tree, inputs)
        memo[net] = node
        return node

    roots = []
    targets = []
    for end in changed:
        roots.append(node_of(after_ends[end]))
        targets.append(('endpoint', end))
    for register in new_registers:
        master, pins = after.instances[register]
        if 'D' not in pins:
            raise ChangeError('new register %s has no D pin' % register)
        roots.append(node_of(pins['D']))
        targets.append(('register', register))

    # Leaves whose complement the layout already carries
    inverse_nets = {}
    for name in expressions.leaves_of(roots):
        if name.startswith('@'):
            continue
        key = layout_keys.key(name)
        inverse = keys.table.get(('not', key))
        if inverse is not None and inverse in layout_nets:
            inverse_nets[name] = layout_nets[inverse]

    # Mapping onto the free spare kinds
    # Only the spares within a distance of the pins that the change joins
    # count for the mapping at first, and the distance doubles until they
    # suffice, so that the gates are of kinds that the groups around the
    # change hold. Each gate then takes the nearest free spare of its kind.
    free = defaultdict(int)
    for name, spare in spares.items():
        if spare['free']:
            free[spare['kind']] += 1
    if len(new_registers) > free['flop']:
        raise ChangeError('%d new registers, %d free spare flops' % (len(new_registers), free['flop']))

    # Spare flops for the new registers
    # A spare flop serves only where its clock and reset carry the new
    # register's, through buffers and inverter pairs.
    def pin_key(netlist, structure, instance, pin):
        pins = netlist.instances[instance][1]
        return structure.key(pins[pin]) if pin in pins else None

    # Places of the pins that each new part joins
    def fixed_pins(reference):
        """Pins of the layout that an operand or target stands for"""
        if reference[0] == 'leaf' and not reference[1].startswith('@'):
            driver = layout.driver.get(layout.resolve(reference[1]))
            return [driver] if driver else []
        if reference[0] == 'inverse':
            driver = layout.driver.get(layout.resolve(inverse_nets[reference[1]]))
            return [driver] if driver else []
        if reference[0] == 'endpoint':
            return [reference[1]]
        return []

    # Each cone is mapped as synthesis built it and as rebuilt from its truth
    # table where it has few leaves, and the form with fewer gates is kept.
    minimized_roots = [mapping.minimized(expressions, root) for root in roots]
    minimized_roots = [root if other is None else other for root, other in zip(roots, minimized_roots)]

    def attempt(nearby):
        counts = defaultdict(int)
        for name in nearby:
            counts[spares[name]['kind']] += 1
        forms = []
        for candidate in (roots, minimized_roots):
            try:
                forms.append(mapping.Mapper(expressions, counts, inverse_nets).map(candidate))
            except mapping.MappingError as error:
                failure = error
        if not forms:
            raise failure
        gates, outputs = min(forms, key=lambda form: len(form[0]))

        parts = [('gate', index) for index in range(len(gates))] + [('register', name) for name in new_registers]
        links = defaultdict(list)
        for index, (kind, operands) in enumerate(gates):
            for operand in operands:
                if operand[0] == 'gate':
                    links[('gate', index)].append(('gate', operand[1]))
                elif operand[0] == 'leaf' and operand[1].startswith('@'):
                    links[('gate', index)].append(('register', operand[1][1:]))
                else:
                    links[('gate', index)].extend(('pin', pin) for pin in fixed_pins(operand))
        for target, output in zip(targets, outputs):
            source = ('gate', output[1]) if output[0] == 'gate' else \
                ('register', output[1][1:]) if output[0] == 'leaf' and output[1].startswith('@') else None
            if target[0] == 'register':
                if source is not None:
                    links[target].append(source)
                    links[source].append(target)
                else:
                    links[target].extend(('pin', pin) for pin in fixed_pins(output))
            elif source is not None:
                links[source].extend(('pin', pin) for pin in fixed_pins(target))
        for part in list(links):
            for other in links[part]:
                if other[0] in ('gate', 'register') and part not in links[other]:
                    links[other].append(part)

        spare_kind_of = {('gate', index): kind for index, (kind, operands) in enumerate(gates)}
        spare_kind_of.update({('register', name): 'flop' for name in new_registers})
        clock_reset = {}
        for register in new_registers:
            clock_reset[register] = (pin_key(after, after_keys, register, 'CLK'),
                                     pin_key(after, after_keys, register, 'RESET_B'))

        def candidates(part):
            kind = spare_kind_of[part]
            names = [name for name, spare in spares.items() if spare['free'] and spare['kind'] == kind]
            if part[0] == 'register':
                names = [name for name in names
                         if (pin_key(layout, layout_keys, name, 'CLK'), pin_key(layout, layout_keys, name, 'RESET_B'))
                         == clock_reset[part[1]]]
                if not names:
                    raise ChangeError('no free spare flop shares the clock and reset of %s' % part[1])
            return names

        def target_point(part, assigned):
            points = []
            for other in links[part]:
                if other[0] == 'pin':
                    points.append(placement.pin(*other[1]))
                elif other in assigned:
                    points.append(placement.centre(assigned[other]))
            if not points:
                return None
            return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

        def place(order, assigned):
            taken = set()
            result = {}
            for part in order:
                point = target_point(part, {**assigned, **result})
                if point is None:
                    fixed = [placement.pin(*other[1]) for item in parts for other in links[item] if other[0] == 'pin']
                    if not fixed:
                        raise ChangeError('the change joins no pin of the layout')
                    point = (sum(p[0] for p in fixed) // len(fixed), sum(p[1] for p in fixed) // len(fixed))
                names = [name for name in candidates(part) if name not in taken]
                if not names:
                    raise ChangeError('no free spare %s is left' % spare_kind_of[part])
                best = min(names, key=lambda name: (placement.distance_um(point, placement.centre(name)), name))
                taken.add(best)
                result[part] = best
            return result

        # Parts that join the most fixed pins go first. A second pass places
        # each part again with every neighbour known.
        order = sorted(parts, key=lambda part: (-sum(1 for other in links[part] if other[0] == 'pin'), part))
        assigned = place(order, {})
        assigned = place(order, assigned)
        return gates, outputs, assigned

    def search():
        if not roots:
            return [], [], {}, 0.0
        change_points = [placement.pin(*driver) for driver in
                         (layout.driver.get(layout.resolve(name)) for name in expressions.leaves_of(roots)
                          if not name.startswith('@')) if driver]
        change_points += [placement.pin(*target[1]) for target in targets if target[0] == 'endpoint']
        if not change_points:
            raise ChangeError('the change joins no pin of the layout')
        reach = {name: min(placement.distance_um(point, placement.centre(name)) for point in change_points)
                 for name, spare in spares.items() if spare['free']}
        radius = SPARE_RADIUS_UM
        while True:
            nearby = sorted(name for name, distance in reach.items() if distance <= radius)
            try:
                gates, outputs, assigned = attempt(nearby)
                return gates, outputs, assigned, radius
            except (ChangeError, mapping.MappingError) as error:
                if len(nearby) == len(reach):
                    raise ChangeError('the free spares cannot make the change: %s' % error)
                radius *= 2

    gates, outputs, assigned, radius = search()
    spare_kind_of = {('gate', index): kind for index, (kind, operands) in enumerate(gates)}
    spare_kind_of.update({('register', name): 'flop' for name in new_registers})

    # Nets of the new signals
    def output_net(spare, pin):
        net = layout.instances[spare][1].get(pin)
        return net if net is not None else '%s_%s' % (spare, pin)

    spare_order = {}
    for name, (master, pins) in layout.instances.items():
        if name in spares:
            kind = spares[name]['kind']
            if kind in mapping.GATE_KINDS:
                spare_order[name] = mapping.cell_kind(cells[master])[1]
            elif kind in ('tie0', 'tie1'):
                spare_order[name] = ([], output_pins(layout, name)[0])

    def tie_net(bit, near):
        kind = 'tie1' if bit else 'tie0'
        ties = [name for name, spare in spares.items() if spare['kind'] == kind]
        if not ties:
            raise ChangeError('no spare %s cell for a constant' % kind)
        best = min(ties, key=lambda name: (placement.distance_um(near, placement.centre(name)), name))
        return output_net(best, spare_order[best][1])

    def signal(reference, near):
        if reference[0] == 'leaf':
            if reference[1].startswith('@'):
                return output_net(assigned[('register', reference[1][1:])], 'Q')
            return reference[1]
        if reference[0] == 'inverse':
            return inverse_nets[reference[1]]
        if reference[0] == 'const':
            return tie_net(reference[1], near)
        spare = assigned[('gate', reference[1])]
        return output_net(spare, spare_order[spare][1])

    def rewire(instance, pin, net):
        current = layout.instances[instance][1].get(pin)
        if current == net:
            return
        if current is not None:
            edits.append(('disconnect_pin', instance, pin, current))
        edits.append(('connect_pin', instance, pin, net))

    for index, (kind, operands) in enumerate(gates):
        spare = assigned[('gate', index)]
        inputs, output = spare_order[spare]
        near = placement.centre(spare)
        for pin, operand in zip(inputs, operands):
            rewire(spare, pin, signal(operand, near))
        rewire(spare, output, output_net(spare, output))
    for register in new_registers:
        spare = assigned[('register', register)]
        rewire(spare, 'Q', output_net(spare, 'Q'))
    for target, output in zip(targets, outputs):
        if target[0] == 'register':
            spare = assigned[target]
            rewire(spare, 'D', signal(output, placement.centre(spare)))
        else:
            instance, pin = target[1]
            rewire(instance, pin, signal(output, placement.pin(instance, pin)))

    # Check of the edits
    # The changed layout must give every endpoint of the changed netlist its
    # function there, with each spare flop taking its new register's random
    # values, and hold no combinational loop. Signatures are no proof: the
    # equivalence checker proves the routed netlist.
    patched = apply_edits(base, edits)
    renames = {('output', assigned[('register', register)], 'Q'): ('output', register, 'Q')
               for register in new_registers}
    patched_values = MappedSignatures(patched, keys, held, renames)
    patched_ends = compared(patched)
    wrong = []
    for end, net in sorted(after_ends.items()):
        if end[0] in new_registers:
            layout_end = (assigned[('register', end[0])], end[1])
        else:
            layout_end = end
        if layout_end[1] in ('CLK', 'RESET_B') and end[0] in new_registers:
            continue
        if layout_end not in patched_ends or \
                patched_values.value(patched_ends[layout_end]) != after_values.value(net):
            wrong.append(end)
    if wrong:
        raise ChangeError('%d endpoints differ from the changed netlist after the edits, such as %s/%s'
                          % ((len(wrong),) + wrong[0]))

    # Edits for the layout stages
    with open(arguments.edits, 'w') as file:
        file.write('# Generated by flow/metal_eco/spares.py: pins of the routed base moved between nets\n')
        for command, instance, pin, net in edits:
            file.write('%s {%s} %s {%s}\n' % (command, instance, pin, net))

    # Report
    used = defaultdict(int)
    for kind, operands in gates:
        used[kind] += 1
    used['flop'] = len(new_registers)
    lines.append('endpoints whose function the change alters: %d' % len(changed))
    for end in changed:
        lines.append('  %s/%s' % end)
    lines.append('endpoints put right by the revision cells alone: %d' % len(revised))
    by_signature = sorted((net, layout_net, inverted) for net, (node, layout_net, inverted) in reused.items()
                          if layout_net is not None)
    lines.append('layout nets taken by signature and support: %d' % len(by_signature))
    for net, layout_net, inverted in by_signature:
        lines.append('  %s for %s%s' % (layout_net, net, ', inverted' if inverted else ''))
    lines.append('new registers: %d' % len(new_registers))
    for register in new_registers:
        lines.append('  %s on %s' % (register, assigned[('register', register)]))
    lines.append('revision bits moved: %d' % len(swaps))
    for scope, old, new, net in swaps:
        lines.append('  %s: %s from %s to %s' % (scope, net, old, new))
    lines.append('new gates by kind: %s' % ', '.join('%s %d' % item for item in sorted(used.items()) if item[1]))
    lines.append('free spares by kind before the change: %s' % ', '.join(
        '%s %d' % item for item in sorted(free.items())))
    lines.append('free spares counted within %.0f um of the change' % radius)
    lines.append('edits: %d' % len(edits))
    lines.append('spares used, with the distance from each of their pins to the pins that it joins:')
    for part in sorted(assigned, key=lambda part: assigned[part]):
        spare = assigned[part]
        x, y = placement.centre(spare)
        lines.append('  %s (%s, %s) at (%.2f, %.2f) um' % (spare, spare_kind_of[part], layout.instances[spare][0],
                                                           x / placement.units, y / placement.units))
        pins = patched.instances[spare][1]
        for pin in sorted(pins):
            net = patched.resolve(pins[pin])
            if pin in ('CLK', 'RESET_B', 'SCD', 'SCE') or net in ("1'b0", "1'b1"):
                continue
            here = placement.pin(spare, pin)
            others = [patched.driver.get(net)] if patched.direction(layout.instances[spare][0], pin) == 'input' \
                else functional_loads(patched, net)
            for other in others:
                if other is None:
                    continue
                lines.append('    %s on %s: %.1f um to %s/%s' % (pin, net, placement.distance_um(
                    here, placement.pin(*other)), other[0], other[1]))
    with open(arguments.report, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:12]))


if __name__ == '__main__':
    main()
