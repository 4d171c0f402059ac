#!/usr/bin/env python3
"""Functional ECO patch: the changed endpoints' fan-in cones as edits of the routed layout."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


# Liberty
# Each cell's pin directions, output functions and kind. A cell is
# sequential when it has an ff, latch or clock gate group.

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_text(body, pin_match.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                pins[pin_match.group(1)] = direction.group(1) if direction else 'internal'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pins[pin_match.group(1)] == 'output':
                    functions[pin_match.group(1)] = function.group(1)
            for bus_match in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                bus_body = block_text(body, bus_match.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', bus_body)
                pins[bus_match.group(1)] = direction.group(1) if direction else 'internal'
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


def block_text(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError('unbalanced Liberty group')


def evaluate(function, values):
    expression = function.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return bool(eval(expression, {}, dict(values)))


def cell_kind(cell):
    """buffer, inverter, tie0, tie1, logic or none (no output)"""
    functions = cell['functions']
    if len(functions) != 1:
        return 'none' if not functions else 'logic'
    function = next(iter(functions.values())).replace(' ', '')
    inputs = [pin for pin, direction in cell['pins'].items() if direction == 'input']
    if function == '0':
        return 'tie0'
    if function == '1':
        return 'tie1'
    if len(inputs) == 1 and function.strip('()') == inputs[0]:
        return 'buffer'
    if len(inputs) == 1 and function in ('!(%s)' % inputs[0], '!%s' % inputs[0]):
        return 'inverter'
    return 'logic'


def symmetric_groups(cell):
    """Input pins that can be swapped without changing the outputs"""
    inputs = sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')
    functions = list(cell['functions'].values())
    if not functions or len(inputs) > 6:
        return [[pin] for pin in inputs]
    rows = []
    for row in range(1 << len(inputs)):
        rows.append({pin: bool(row >> bit & 1) for bit, pin in enumerate(inputs)})
    table = [tuple(evaluate(function, row) for function in functions) for row in rows]

    def swappable(first, second):
        for row, outputs in zip(rows, table):
            swapped = dict(row)
            swapped[first], swapped[second] = row[second], row[first]
            index = sum(1 << bit for bit, pin in enumerate(inputs) if swapped[pin])
            if table[index] != outputs:
                return False
        return True

    groups = []
    for pin in inputs:
        for group in groups:
            if swappable(group[0], pin):
                group.append(pin)
                break
        else:
            groups.append([pin])
    return groups


# Structural Verilog
# Modules of kit cells, macros and black boxes, as written by synthesis and
# by the layout tool: ports, wires, assigns and named connections.

TOKEN = re.compile(r'\s*(\\\S+\s|[A-Za-z_][\w$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S)')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            break
        result.append(match.group(1).strip() if not match.group(1).startswith('\\') else match.group(1)[1:-1])
        position = match.end()
    return result


class Netlist:
    def __init__(self, path, top, cells):
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens(open(path).read()), top)
        self.index()

    def parse(self, words, top):
        position = 0
        while position < len(words):
            if words[position] == 'module' and words[position + 1] == top:
                break
            position += 1
        else:
            raise ValueError('module %s not found' % top)
        while position < len(words) and words[position] != ';':
            position += 1
        position += 1
        while words[position] != 'endmodule':
            word = words[position]
            if word in ('input', 'output', 'inout', 'wire'):
                position = self.declaration(words, position)
            elif word == 'assign':
                end = words.index(';', position)
                left = self.bits(words[position + 1:words.index('=', position)])
                right = self.bits(words[words.index('=', position) + 1:end])
                for target, source in zip(left, right):
                    self.alias[target] = source
                position = end + 1
            else:
                position = self.instance(words, position)

    def declaration(self, words, position):
        kind = words[position]
        end = words.index(';', position)
        part = words[position + 1:end]
        msb = lsb = None
        if part and part[0] == '[':
            msb, lsb = int(part[1]), int(part[3])
            part = part[5:]
        for name in [word for word in part if word != ',']:
            if msb is not None:
                self.buses[name] = (msb, lsb)
            if kind != 'wire':
                self.ports[name] = kind
        return end + 1

    def bits(self, words):
        """Bits of an expression, most significant first"""
        result = []
        position = 0
        if words and words[0] == '{':
            words = words[1:-1]
        while position < len(words):
            word = words[position]
            if word == ',':
                position += 1
                continue
            if re.match(r"\d+'[bB]", word):
                width, value = word.split("'")
                digits = value[1:].replace('_', '')
                result.extend('1\'b' + digit for digit in digits.rjust(int(width), '0'))
                position += 1
                continue
            if position + 3 < len(words) and words[position + 1] == '[' and words[position + 3] == ']':
                result.append('%s[%s]' % (word, words[position + 2]))
                position += 4
                continue
            if position + 5 < len(words) and words[position + 1] == '[' and words[position + 3] == ':':
                msb, lsb = int(words[position + 2]), int(words[position + 4])
                step = -1 if msb >= lsb else 1
                result.extend('%s[%d]' % (word, bit) for bit in range(msb, lsb + step, step))
                position += 6
                continue
            if word in self.buses:
                msb, lsb = self.buses[word]
                step = -1 if msb >= lsb else 1
                result.extend('%s[%d]' % (word, bit) for bit in range(msb, lsb + step, step))
            else:
                result.append(word)
            position += 1
        return result

    def instance(self, words, position):
        master, name = words[position], words[position + 1]
        end = position + 2
        depth = 0
        while True:
            if words[end] == '(':
                depth += 1
            elif words[end] == ')':
                depth -= 1
            elif words[end] == ';' and depth == 0:
                break
            end += 1
        connections = {}
        index = position + 3
        while index < end:
            if words[index] == '.':
                pin = words[index + 1]
                start = index + 3
                depth = 1
                stop = start
                while depth:
                    if words[stop] == '(':
                        depth += 1
                    elif words[stop] == ')':
                        depth -= 1
                    stop += 1
                expression = words[start:stop - 1]
                if expression:
                    bits = self.bits(expression)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        width = len(bits)
                        for offset, bit in enumerate(bits):
                            connections['%s[%d]' % (pin, width - 1 - offset)] = bit
                index = stop
            else:
                index += 1
        self.instances[name] = (master, connections)
        return end + 1

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        base = pin.split('[')[0]
        return cell['pins'].get(pin, cell['pins'].get(base))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, kind in self.ports.items():
            for bit in self.bits([name]):
                if kind == 'input':
                    self.driver[bit] = ('port', bit)
                else:
                    self.loads[self.resolve(bit)].append(('port', bit))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                net = self.resolve(net)
                direction = self.direction(master, pin)
                if direction is None:
                    raise ValueError('%s (%s): no view for pin %s' % (name, master, pin))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        if cell.get('box'):
            return 'box'
        if cell['sequential']:
            return 'sequential'
        return cell_kind(cell)


# Structure keys
# A net's key names the function that drives it in terms of register, macro
# and port outputs. Buffers are transparent, inverter pairs cancel, drive
# strengths are ignored and swappable pins are sorted, so that a net keeps
# its key through the layout's repairs. Keys are interned as integers shared
# by all netlists.

class Keys:
    def __init__(self, cells):
        self.table = {}
        self.inverse = []
        self.cells = cells
        self.groups = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.inverse)
            self.inverse.append(key)
        return self.table[key]

    def cell_groups(self, master):
        if master not in self.groups:
            self.groups[master] = symmetric_groups(self.cells[master])
        return self.groups[master]


def cell_type(master):
    return re.sub(r'_\d+$', '', master)


class Structure:
    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys
        self.memo = {}

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        result = self.compute(net)
        self.memo[net] = result
        return result

    def compute(self, net):
        keys = self.keys
        if net in ("1'b0", "1'b1"):
            return keys.intern(('const', net[-1]))
        driver = self.netlist.driver.get(net)
        if driver is None:
            return keys.intern(('undriven', net))
        name, pin = driver
        if name == 'port':
            return keys.intern(('port', pin))
        master, connections = self.netlist.instances[name]
        kind = self.netlist.kind(name)
        if kind in ('sequential', 'box'):
            return keys.intern(('output', name, pin))
        if kind == 'tie0':
            return keys.intern(('const', '0'))
        if kind == 'tie1':
            return keys.intern(('const', '1'))
        inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                  if self.netlist.direction(master, input_pin) == 'input'}
        if kind == 'buffer':
            return self.key(next(iter(inputs.values())))
        if kind == 'inverter':
            inner = self.key(next(iter(inputs.values())))
            if inner is None:
                return keys.intern(('loop', net))
            inner_key = keys.inverse[inner]
            if inner_key[0] == 'not':
                return inner_key[1]
            return keys.intern(('not', inner))
        operands = []
        for group in keys.cell_groups(master):
            operands.append(tuple(sorted(self.key(inputs[pin]) if pin in inputs else -1 for pin in group)))
        if any(None in group for group in operands):
            return keys.intern(('loop', net))
        return keys.intern(('gate', cell_type(master), pin, tuple(operands)))


# Simulation signatures
# Every register, macro and port output takes the same random bits in each
# netlist, drawn from its name, and each net's signature is its value under
# them. Some patterns draw inputs at 1 with a probability of a quarter or
# three quarters, so that rarer conditions show too. Signatures find the
# endpoints that changed and check the edits, but a layout net is reused for
# a new function only where its structure is the same. Equal signatures are
# no proof: at the first ECO run, 838 nets reused on their signatures alone
# left 12 bits of the finish time wrong for input values with few bits set.

SIGNATURE_BLOCKS = (0.5, 0.25, 0.75, 0.5)
RECTIFICATION_TRIALS = 400
SIGNATURE_BLOCK_BITS = 4096
SIGNATURE_BITS = SIGNATURE_BLOCK_BITS * len(SIGNATURE_BLOCKS)
SIGNATURE_MASK = (1 << SIGNATURE_BITS) - 1


def leaf_bits(name):
    seed = int(hashlib.sha256(repr(name).encode()).hexdigest()[:16], 16)
    generator = random.Random(seed)
    value = 0
    for block, probability in enumerate(SIGNATURE_BLOCKS):
        bits = 0
        for bit in range(SIGNATURE_BLOCK_BITS):
            if generator.random() < probability:
                bits |= 1 << bit
        value |= bits << (block * SIGNATURE_BLOCK_BITS)
    return value


class Signatures:
    compiled = {}

    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys
        self.memo = {}
        self.leaves = {}
        self.visiting = set()

    def function(self, master, pin):
        if (master, pin) not in Signatures.compiled:
            text = self.netlist.cells[master]['functions'][pin]
            inputs = sorted(name for name, direction in self.netlist.cells[master]['pins'].items()
                            if direction == 'input')
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            Signatures.compiled[(master, pin)] = (inputs, eval('lambda %s: %s' % (', '.join(inputs) or '_', expression)))
        return Signatures.compiled[(master, pin)]

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = leaf_bits(key)
        return self.leaves[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            return 0 if net == "1'b0" else SIGNATURE_MASK
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = 0
        elif driver[0] == 'port':
            result = self.leaf(('port', driver[1]))
        else:
            name, pin = driver
            master, connections = self.netlist.instances[name]
            kind = self.netlist.kind(name)
            if kind in ('sequential', 'box'):
                result = self.leaf(('output', name, pin))
            elif kind == 'tie0':
                result = 0
            elif kind == 'tie1':
                result = SIGNATURE_MASK
            else:
                if net in self.visiting:
                    raise SystemExit('combinational loop through %s' % net)
                self.visiting.add(net)
                inputs, evaluate_cell = self.function(master, pin)
                values = [self.value(connections[input_pin]) if input_pin in connections else 0
                          for input_pin in inputs]
                result = evaluate_cell(*values) & SIGNATURE_MASK
                self.visiting.discard(net)
        self.memo[net] = result
        return result


# Endpoints
# Data inputs of registers, clock gates, macros and black boxes, and output
# ports. Clock pins are left out, since the ECO changes no clock.

CLOCK_PINS = re.compile(r'^(CLK|A_CLK|B_CLK|clk)$')


def endpoints(netlist):
    result = {}
    for name, (master, connections) in netlist.instances.items():
        if netlist.kind(name) not in ('sequential', 'box'):
            continue
        for pin, net in connections.items():
            if netlist.direction(master, pin) == 'input' and not CLOCK_PINS.match(pin):
                result[(name, pin)] = netlist.resolve(net)
    for name, kind in netlist.ports.items():
        if kind == 'output':
            for bit in netlist.bits([name]):
                result[('port', bit)] = netlist.resolve(bit)
    return result


# Scan flops keep the functional pin names of the plain flops that they
# replace, so no pin is renamed here.
def layout_pin(pin):
    return pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--boxes', nargs='*', default=[], help='Liberty of macros and black boxes')
    parser.add_argument('--top', required=True)
    parser.add_argument('--before', required=True, help='synthesis netlist of the released RTL')
    parser.add_argument('--after', required=True, help='synthesis netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--changed-nets', nargs='*', default=[], help='nets that the patch changes')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--edits', required=True, help='Tcl list of edits for the layout')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    for name, cell in parse_liberty(arguments.boxes).items():
        cell['box'] = True
        cells[name] = cell
    keys = Keys(cells)

    before = Netlist(arguments.before, arguments.top, cells)
    after = Netlist(arguments.after, arguments.top, cells)
    layout = Netlist(arguments.layout, arguments.top, cells)
    before_keys = Structure(before, keys)
    after_keys = Structure(after, keys)
    layout_keys = Structure(layout, keys)

    # Changed endpoints between the two synthesis netlists
    before_ends = endpoints(before)
    after_ends = endpoints(after)
    added = sorted(set(after_ends) - set(before_ends))
    removed = sorted(set(before_ends) - set(after_ends))
    new_registers = sorted({name for name, pin in added if name != 'port' and name not in before.instances})
    if new_registers:
        raise SystemExit('the patched RTL adds registers or macros: %s' % ', '.join(new_registers[:20]))
    before_values = Signatures(before, keys)
    after_values = Signatures(after, keys)
    layout_values = Signatures(layout, keys)
    changed = [end for end in sorted(after_ends)
               if end not in before_ends
               or before_values.value(before_ends[end]) != after_values.value(after_ends[end])]

    # Layout nets by key
    # Where several nets carry a key, one driven by a logic cell or register
    # is taken first, then a buffered copy, and a port's own net last.
    layout_by_key = {}
    rank = {}
    for net in set(layout.driver) | set(layout.loads):
        net = layout.resolve(net)
        key = layout_keys.key(net)
        driver = layout.driver.get(net)
        if driver is None or (driver[0] != 'port' and layout.kind(driver[0]) == 'none'):
            continue
        if driver[0] == 'port':
            order = 2
        elif layout.kind(driver[0]) == 'buffer':
            order = 1
        else:
            order = 0
        if key not in layout_by_key or (order, net) < rank[key]:
            layout_by_key[key] = net
            rank[key] = (order, net)

    # Cone of each changed endpoint, built from layout nets where the layout
    # already has the same structure, and from copies of the new netlist's
    # cells elsewhere
    new_cells = []
    connections = []
    counter = [0]
    made = {}
    reused = [0]

    def materialize(net):
        net = after.resolve(net)
        key = after_keys.key(net)
        kind_of_key = keys.inverse[key][0]
        if kind_of_key == 'const':
            return None, keys.inverse[key][1]
        if key in layout_by_key:
            reused[0] += 1
            return layout_by_key[key], None
        if key in made:
            return made[key], None
        if kind_of_key in ('output', 'port', 'undriven', 'loop'):
            raise SystemExit('the layout has no net for %s (%s)' % (net, keys.inverse[key]))
        name, pin = after.driver[net]
        master, pins = after.instances[name]
        kind = after.kind(name)
        inputs = [(input_pin, input_net) for input_pin, input_net in sorted(pins.items())
                  if after.direction(master, input_pin) == 'input']
        if kind == 'buffer':
            return materialize(inputs[0][1])

        # The inputs come first. An inverter pair has the key of its input,
        # so a cone below may already have made this function.
        sources = []
        for input_pin, input_net in inputs:
            source, constant = materialize(input_net)
            if constant is not None:
                counter[0] += 1
                tie_name = '%stie_%d' % (arguments.prefix, counter[0])
                tie_net = '%snet_%d' % (arguments.prefix, counter[0])
                new_cells.append((tie_name, 'sg13g2_tielo' if constant == '0' else 'sg13g2_tiehi', 'constant'))
                connections.append((tie_name, 'L_LO' if constant == '0' else 'L_HI', tie_net))
                source = tie_net
            sources.append((input_pin, source))
        if key in made:
            return made[key], None
        counter[0] += 1
        cell_name = '%scell_%d' % (arguments.prefix, counter[0])
        net_name = '%snet_%d' % (arguments.prefix, counter[0])
        made[key] = net_name
        new_cells.append((cell_name, master, name))
        for input_pin, source in sources:
            connections.append((cell_name, input_pin, source))
        connections.append((cell_name, pin, net_name))
        return net_name, None

    # Rectification points
    # A net of the layout whose function no longer exists in the new netlist,
    # fed only by functions that do, is where the change enters. Each such
    # net is tried against each new function of that kind, and the pair that
    # puts the most changed endpoints right is kept, until all are right or
    # no pair helps. The loads of a kept net then move to the new function,
    # and the cells behind the net stay as they are.
    after_ends_values = {end: after_values.value(net) for end, net in after_ends.items()}
    layout_ends = {}
    for end in changed:
        name, pin = end
        if name == 'port' or name not in layout.instances or pin not in layout.instances[name][1]:
            continue
        layout_ends[end] = layout.resolve(layout.instances[name][1][pin])
    for net in layout_ends.values():
        layout_values.value(net)
    after_signatures = {after_values.value(net) for net in set(after.driver)}
    layout_signatures = {layout_values.value(net) for net in set(layout.driver)}

    def fan_in(netlist, roots):
        seen = set()
        stack = [netlist.resolve(net) for net in roots]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            if netlist.kind(driver[0]) in ('sequential', 'box', 'tie0', 'tie1', 'none'):
                continue
            master, pins = netlist.instances[driver[0]]
            for input_pin, input_net in pins.items():
                if netlist.direction(master, input_pin) == 'input':
                    stack.append(netlist.resolve(input_net))
        return seen

    def gate_inputs(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == 'port' or netlist.kind(driver[0]) not in ('logic', 'inverter'):
            return None
        master, pins = netlist.instances[driver[0]]
        return [netlist.resolve(input_net) for input_pin, input_net in pins.items()
                if netlist.direction(master, input_pin) == 'input']

    # Layout nets in front of the wrong endpoints, each with the patterns in
    # which an endpoint behind it is wrong
    errors = {end: layout_values.value(net) ^ after_ends_values[end] for end, net in layout_ends.items()}
    error_at = defaultdict(int)
    for end, net in layout_ends.items():
        error_at[net] |= errors[end]
    behind_memo = {}

    def error_behind(net):
        if net in behind_memo:
            return behind_memo[net]
        behind_memo[net] = 0
        error = error_at.get(net, 0)
        for name, pin in layout.loads.get(net, []):
            if name == 'port' or layout.kind(name) not in ('logic', 'buffer', 'inverter'):
                continue
            master, pins = layout.instances[name]
            for output_pin, output_net in pins.items():
                if layout.direction(master, output_pin) == 'output':
                    error |= error_behind(layout.resolve(output_net))
        behind_memo[net] = error
        return error

    old_candidates = [net for net in sorted(fan_in(layout, layout_ends.values()))
                      if gate_inputs(layout, net) is not None and error_behind(net)]

    # New functions: the nets that the patch changes, kept by name in the new
    # netlist, or else those whose inputs the layout has but whose function
    # it lacks
    if arguments.changed_nets:
        new_candidates = []
        for name in arguments.changed_nets:
            net = after.resolve(name)
            if net not in after.driver:
                raise SystemExit('the patched netlist has no net %s' % name)
            new_candidates.append(net)
    else:
        new_candidates = []
        for net in sorted(fan_in(after, [after_ends[end] for end in layout_ends])):
            inputs = gate_inputs(after, net)
            if inputs is None or after_values.value(net) in layout_signatures:
                continue
            if all(after_values.value(input_net) in layout_signatures for input_net in inputs):
                new_candidates.append(net)
    print('rectification candidates: %d layout nets, %d new functions' % (len(old_candidates), len(new_candidates)),
          flush=True)

    fanout_memo = {}

    def fan_out(net):
        if net in fanout_memo:
            return fanout_memo[net]
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in layout.loads.get(current, []):
                if name == 'port' or layout.kind(name) not in ('logic', 'buffer', 'inverter'):
                    continue
                master, pins = layout.instances[name]
                for output_pin, output_net in pins.items():
                    if layout.direction(master, output_pin) == 'output':
                        stack.append(layout.resolve(output_net))
        fanout_memo[net] = seen
        return seen

    def wrong_endpoints(overrides):
        if not overrides:
            memo = layout_values.memo
        else:
            touched = set()
            for net in overrides:
                touched |= fan_out(net)
            memo = {net: value for net, value in layout_values.memo.items() if net not in touched}
            memo.update(overrides)
        trial = Signatures(layout, keys)
        trial.memo = memo
        trial.leaves = layout_values.leaves
        return {end for end, net in layout_ends.items() if trial.value(net) != after_ends_values[end]}

    # A pair can only be right if the two functions differ in every pattern
    # in which an endpoint behind the layout net is wrong, so pairs are tried
    # in order of how little the functions differ, after that filter.
    pairs = []
    for old_net in old_candidates:
        error = error_behind(old_net)
        old_value = layout_values.value(old_net)
        for new_net in new_candidates:
            difference = old_value ^ after_values.value(new_net)
            if difference and not error & ~difference:
                pairs.append((bin(difference).count('1'), old_net, new_net))
    pairs.sort()
    print('rectification pairs after the filter: %d' % len(pairs), flush=True)

    points = {}
    wrong = wrong_endpoints({})
    for difference, old_net, new_net in pairs[:RECTIFICATION_TRIALS]:
        if not wrong:
            break
        if old_net in points:
            continue
        overrides = {net: after_values.value(target) for net, target in points.items()}
        overrides[old_net] = after_values.value(new_net)
        remaining = wrong_endpoints(overrides)
        if len(remaining) < len(wrong) and remaining <= wrong:
            points[old_net] = new_net
            wrong = remaining

    # Rectification only serves where it puts every changed endpoint right.
    # Where the released logic shares the changed signal with its
    # neighbours, some endpoints stay wrong, and the whole cones are copied.
    partial_points = {}
    if wrong:
        partial_points = points
        points = {}
        wrong = set(layout_ends)

    load_moves = []
    for old_net, new_net in sorted(points.items()):
        source, constant = materialize(new_net)
        if constant is not None:
            raise SystemExit('rectification point %s takes a constant' % old_net)
        for name, pin in layout.loads.get(old_net, []):
            if name == 'port':
                raise SystemExit('rectification point %s drives a port' % old_net)
            if layout.kind(name) == 'none':
                continue
            load_moves.append((name, pin, source))

    reconnect = []
    unchanged_in_layout = []
    for end in changed:
        if end in layout_ends and end not in wrong:
            continue
        name, pin = end
        if name == 'port':
            raise SystemExit('an output port changed: %s' % pin)
        if name not in layout.instances:
            raise SystemExit('endpoint %s/%s is not in the layout' % end)
        layout_net = layout.instances[name][1].get(layout_pin(pin))
        target_key = after_keys.key(after_ends[end])
        if layout_net is not None and layout_keys.key(layout_net) == target_key:
            unchanged_in_layout.append(end)
            continue
        source, constant = materialize(after_ends[end])
        if constant is not None:
            counter[0] += 1
            tie_name = '%stie_%d' % (arguments.prefix, counter[0])
            tie_net = '%snet_%d' % (arguments.prefix, counter[0])
            new_cells.append((tie_name, 'sg13g2_tielo' if constant == '0' else 'sg13g2_tiehi', 'constant'))
            connections.append((tie_name, 'L_LO' if constant == '0' else 'L_HI', tie_net))
            source = tie_net
        reconnect.append((name, layout_pin(pin), source))

    # Size of the released cones, which bounds what the ECO may remove
    released_cone = set()
    for net in fan_in(layout, layout_ends.values()):
        driver = layout.driver.get(net)
        if driver is not None and driver[0] != 'port' and layout.kind(driver[0]) not in ('sequential', 'box', 'none'):
            released_cone.add(driver[0])

    # Check of the edits
    # The layout netlist with the edits applied must give every changed
    # endpoint the patched netlist's function and every other endpoint its
    # released one, on the same random values, and hold no combinational loop.
    patched = Netlist.__new__(Netlist)
    patched.cells = cells
    patched.ports = layout.ports
    patched.buses = layout.buses
    patched.alias = layout.alias
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    for cell_name, master, origin in new_cells:
        patched.instances[cell_name] = (master, {})
    for cell_name, pin, net in connections:
        patched.instances[cell_name][1][pin] = net
    for name, pin, net in reconnect + load_moves:
        patched.instances[name][1][pin] = net
    patched.index()
    patched_values = Signatures(patched, keys)
    patched_values.leaves = layout_values.leaves
    changed_set = set(changed)

    def layout_net_before(end):
        name, pin = end
        return pin if name == 'port' else layout.instances[name][1][pin]

    wrong_after_patch = []
    for end, net in after_ends.items():
        name, pin = end
        if name == 'port':
            layout_net = pin
        elif name in patched.instances and pin in patched.instances[name][1]:
            layout_net = patched.instances[name][1][pin]
        else:
            continue
        expected = after_ends_values[end] if end in changed_set else layout_values.value(layout_net_before(end))
        if patched_values.value(layout_net) != expected:
            wrong_after_patch.append(end)
    if wrong_after_patch:
        raise SystemExit('%d endpoints differ from the patched netlist after the edits, such as %s/%s'
                         % ((len(wrong_after_patch),) + wrong_after_patch[0]))

    # Edits for the layout script
    def tcl(word):
        return '{%s}' % word

    with open(arguments.edits, 'w') as file:
        file.write('# Generated by flow/eco/cones.py: cells, nets and connections of the ECO\n')
        file.write('set eco_cells {\n')
        for cell_name, master, origin in new_cells:
            file.write('  {%s %s %s}\n' % (tcl(cell_name), master, tcl(origin)))
        file.write('}\n')
        file.write('set eco_connections {\n')
        for cell_name, pin, net in connections:
            file.write('  {%s %s %s}\n' % (tcl(cell_name), pin, tcl(net)))
        file.write('}\n')
        file.write('set eco_endpoints {\n')
        for name, pin, net in reconnect + load_moves:
            file.write('  {%s %s %s}\n' % (tcl(name), pin, tcl(net)))
        file.write('}\n')

    with open(arguments.report, 'w') as file:
        file.write('endpoints whose function changed between the two synthesis netlists: %d\n' % len(changed))
        file.write('of those, already equal in the layout: %d\n' % len(unchanged_in_layout))
        file.write('rectification points: %d, their loads moved: %d\n' % (len(points), len(load_moves)))
        for old_net, new_net in sorted(points.items()):
            file.write('  layout net %s takes the function of %s of the patched netlist\n' % (old_net, new_net))
        for old_net, new_net in sorted(partial_points.items()):
            file.write('  discarded, since endpoints stayed wrong: %s to %s\n' % (old_net, new_net))
        file.write('changed endpoints left to their cones: %d\n' % len(wrong))
        file.write('endpoints reconnected: %d\n' % len(reconnect))
        file.write('released cells in the fan-in cones of the changed endpoints: %d\n' % len(released_cone))
        file.write('cells added: %d\n' % len(new_cells))
        file.write('layout nets reused by structure: %d\n' % reused[0])
        file.write('endpoints only in the patched netlist: %d, only in the released one: %d\n'
                   % (len(added), len(removed)))
        for name, pin, net in reconnect:
            file.write('reconnected %s/%s\n' % (name, pin))
        for cell_name, master, origin in new_cells:
            file.write('added %s %s (from %s)\n' % (cell_name, master, origin))
    print(open(arguments.report).read().split('reconnected')[0].strip())


if __name__ == '__main__':
    main()
