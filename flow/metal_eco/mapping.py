"""Logic of a metal-only change in the kinds of gate that the spare cells offer."""

import itertools
import re

# Spare kinds
# Each kind is told by its function over its inputs in a fixed order, so that
# any cell of the kit with that function serves, whatever its pin names.

GATE_KINDS = {
    'inv': (1, lambda a: not a),
    'and2': (2, lambda a, b: a and b),
    'nand2': (2, lambda a, b: not (a and b)),
    'nor2': (2, lambda a, b: not (a or b)),
    'xor2': (2, lambda a, b: a != b),
    'xnor2': (2, lambda a, b: a == b),
    'mux2': (3, lambda select, low, high: high if select else low),
}


def truth_table(function, count):
    return tuple(bool(function(*row)) for row in itertools.product((False, True), repeat=count))


# Liberty functions
# Operators by falling precedence: ! and ' (not), ^ (xor), * & or a space
# (and), + | (or).

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")


def parse_function(text):
    """Expression tree of a Liberty function: ('pin', name), ('const', bit),
    ('not', e), ('and', a, b), ('or', a, b) or ('xor', a, b)"""
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError('unparsed function %r at %d' % (text, position))
        words.append(match.group(1))
        position = match.end()
    state = {'at': 0}

    def peek():
        return words[state['at']] if state['at'] < len(words) else None

    def take():
        word = peek()
        state['at'] += 1
        return word

    def either():
        tree = both()
        while peek() in ('+', '|'):
            take()
            tree = ('or', tree, both())
        return tree

    def both():
        tree = differ()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')', '^', "'")):
            if peek() in ('*', '&'):
                take()
            tree = ('and', tree, differ())
        return tree

    def differ():
        tree = unary()
        while peek() == '^':
            take()
            tree = ('xor', tree, unary())
        return tree

    def unary():
        word = take()
        if word == '!':
            tree = ('not', unary())
        elif word == '(':
            tree = either()
            if take() != ')':
                raise ValueError('unbalanced function %r' % text)
        elif word in ('0', '1'):
            tree = ('const', int(word))
        elif word is None or not re.match(r'[A-Za-z_]', word):
            raise ValueError('unparsed function %r' % text)
        else:
            tree = ('pin', word)
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    tree = either()
    if state['at'] != len(words):
        raise ValueError('unparsed function %r' % text)
    return tree


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return bool(tree[1])
    if kind == 'not':
        return not evaluate_tree(tree[1], values)
    first = evaluate_tree(tree[1], values)
    second = evaluate_tree(tree[2], values)
    if kind == 'and':
        return first and second
    if kind == 'or':
        return first or second
    return first != second


def tree_pins(tree):
    if tree[0] == 'pin':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    return set().union(*(tree_pins(branch) for branch in tree[1:]))


def cell_kind(cell):
    """The spare kind of a Liberty cell, with its input pins in the kind's
    order, or (None, None)"""
    functions = cell['functions']
    inputs = sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')
    if len(functions) != 1 or cell.get('sequential') or cell.get('box'):
        return None, None
    output, text = next(iter(functions.items()))
    tree = parse_function(text)
    if not tree_pins(tree) <= set(inputs):
        return None, None
    for kind, (count, function) in GATE_KINDS.items():
        if count != len(inputs):
            continue
        wanted = truth_table(function, count)
        for order in itertools.permutations(inputs):
            table = truth_table(lambda *row: evaluate_tree(tree, dict(zip(order, row))), count)
            if table == wanted:
                return kind, (list(order), output)
    return None, None


# Expressions
# Nodes are interned tuples, so that equal sub-expressions are one node:
# ('leaf', name), ('const', bit), ('not', n), ('and', a, b), ('or', a, b),
# ('xor', a, b) and ('mux', select, low, high). Inverter pairs cancel and
# constants fold.

class Expressions:
    def __init__(self):
        self.nodes = []
        self.index = {}

    def make(self, node):
        if node not in self.index:
            self.index[node] = len(self.nodes)
            self.nodes.append(node)
        return self.index[node]

    def leaf(self, name):
        return self.make(('leaf', name))

    def const(self, bit):
        return self.make(('const', int(bool(bit))))

    def constant_of(self, node):
        entry = self.nodes[node]
        return entry[1] if entry[0] == 'const' else None

    def invert(self, node):
        entry = self.nodes[node]
        if entry[0] == 'not':
            return entry[1]
        if entry[0] == 'const':
            return self.const(not entry[1])
        return self.make(('not', node))

    def gate(self, kind, first, second):
        one, two = self.constant_of(first), self.constant_of(second)
        if kind == 'and':
            if one == 0 or two == 0:
                return self.const(0)
            if one == 1:
                return second
            if two == 1:
                return first
            if first == second:
                return first
        elif kind == 'or':
            if one == 1 or two == 1:
                return self.const(1)
            if one == 0:
                return second
            if two == 0:
                return first
            if first == second:
                return first
        else:
            if one is not None:
                return self.invert(second) if one else second
            if two is not None:
                return self.invert(first) if two else first
            if first == second:
                return self.const(0)
        return self.make((kind,) + tuple(sorted((first, second))))

    def mux(self, select, low, high):
        constant = self.constant_of(select)
        if constant is not None:
            return high if constant else low
        if low == high:
            return low
        return self.make(('mux', select, low, high))

    def from_tree(self, tree, inputs):
        """Node of a Liberty function tree, its pins bound to nodes"""
        kind = tree[0]
        if kind == 'pin':
            return inputs[tree[1]]
        if kind == 'const':
            return self.const(tree[1])
        if kind == 'not':
            return self.invert(self.from_tree(tree[1], inputs))
        return self.gate(kind, self.from_tree(tree[1], inputs), self.from_tree(tree[2], inputs))

    def value(self, node, leaves):
        entry = self.nodes[node]
        kind = entry[0]
        if kind == 'leaf':
            return leaves[entry[1]]
        if kind == 'const':
            return bool(entry[1])
        if kind == 'not':
            return not self.value(entry[1], leaves)
        if kind == 'mux':
            return self.value(entry[3] if self.value(entry[1], leaves) else entry[2], leaves)
        first = self.value(entry[1], leaves)
        second = self.value(entry[2], leaves)
        if kind == 'and':
            return first and second
        if kind == 'or':
            return first or second
        return first != second

    def leaves_of(self, roots):
        seen = set()
        leaves = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            entry = self.nodes[node]
            if entry[0] == 'leaf':
                leaves.add(entry[1])
            elif entry[0] != 'const':
                stack.extend(entry[1:])
        return leaves


# Mapping
# Each node is built in either polarity from the cheapest of a few forms
# over the spare kinds. A gate costs one, and more for a kind that has few
# free spares left; a kind with none cannot be chosen. An inverter can be a
# nand2 or nor2 with both inputs on one net where the spares lack one, and
# an xor or a multiplexer falls back on and and or where its kind is short.
# A node's direct forms build on its inputs alone; its best form may also
# invert its other polarity's direct form, so that no form depends on itself.

INFINITE = float('inf')


class Mapper:
    def __init__(self, expressions, free, inverse_leaves=()):
        self.expressions = expressions
        self.free = dict(free)
        self.inverse_leaves = set(inverse_leaves)
        self.weight = {}
        self.memo = {}
        self.direct_memo = {}
        self.built = {}

    def price(self, kind):
        count = self.free.get(kind, 0)
        if count <= 0:
            return INFINITE
        return 1.0 + self.weight.get(kind, 0.0) + 0.01 / count

    def best(self, node, positive):
        key = (node, positive)
        if key in self.built:
            return (0.0, ('made', self.built[key]))
        if key not in self.memo:
            forms = [self.direct(node, positive)]
            other = self.direct(node, not positive)
            if other[0] < INFINITE:
                operand = ('direct', node, not positive)
                for kind, operands in (('inv', [operand]), ('nand2', [operand, operand]), ('nor2', [operand, operand])):
                    forms.append((self.price(kind) + other[0], ('gate', kind, tuple(operands))))
            self.memo[key] = min(forms, key=lambda form: form[0])
        return self.memo[key]

    def direct(self, node, positive):
        key = (node, positive)
        if key not in self.direct_memo:
            self.direct_memo[key] = min(self.forms(node, positive), key=lambda form: form[0],
                                        default=(INFINITE, None))
        return self.direct_memo[key]

    def option(self, kind, operands):
        cost = self.price(kind)
        for node, positive in operands:
            cost += self.best(node, positive)[0]
        return (cost, ('gate', kind, tuple(operands)))

    def forms(self, node, positive):
        expressions = self.expressions
        entry = expressions.nodes[node]
        kind = entry[0]
        if kind == 'const':
            return [(0.0, ('const', entry[1] if positive else 1 - entry[1]))]
        if kind == 'leaf':
            if positive:
                return [(0.0, ('leaf', entry[1]))]
            if entry[1] in self.inverse_leaves:
                return [(0.0, ('inverse', entry[1]))]
            return []
        if kind == 'not':
            return [self.best(entry[1], not positive)]
        if kind == 'mux':
            select, low, high = entry[1:]
            spread = expressions.gate('or', expressions.gate('and', expressions.invert(select), low),
                                      expressions.gate('and', select, high))
            return [self.option('mux2', [(select, True), (low, positive), (high, positive)]),
                    self.option('mux2', [(select, False), (high, positive), (low, positive)]),
                    self.best(spread, positive)]
        first, second = entry[1], entry[2]
        if kind == 'and':
            if positive:
                return [self.option('and2', [(first, True), (second, True)]),
                        self.option('nor2', [(first, False), (second, False)])]
            return [self.option('nand2', [(first, True), (second, True)])]
        if kind == 'or':
            if positive:
                return [self.option('nand2', [(first, False), (second, False)])]
            return [self.option('nor2', [(first, True), (second, True)]),
                    self.option('and2', [(first, False), (second, False)])]
        same, other = ('xor2', 'xnor2') if positive else ('xnor2', 'xor2')
        spread = expressions.gate('or', expressions.gate('and', first, expressions.invert(second)),
                                  expressions.gate('and', expressions.invert(first), second))
        return [self.option(same, [(first, True), (second, True)]),
                self.option(other, [(first, False), (second, True)]),
                self.option(other, [(first, True), (second, False)]),
                self.best(spread, positive)]

    def build(self, roots):
        """Gates that make each root: a list of (kind, operands), where an
        operand is ('leaf', name), ('inverse', name), ('const', bit) or
        ('gate', index), and each root's operand. The roots are built one
        after another, and what one has built costs the next nothing."""
        gates = []
        made = {}
        self.built = {}

        def make(operand):
            if operand[0] == 'direct':
                cost, plan = self.direct(operand[1], operand[2])
            else:
                cost, plan = self.best(*operand)
            if plan is None or cost == INFINITE:
                raise MappingError('the free spares cannot make node %d' % operand[-2])
            if plan[0] == 'made':
                return plan[1]
            if plan[0] != 'gate':
                result = plan
            else:
                key = (plan[1], plan[2])
                if key not in made:
                    operands = tuple(make(child) for child in plan[2])
                    made[key] = len(gates)
                    gates.append((plan[1], operands))
                result = ('gate', made[key])
            if operand[0] != 'direct':
                self.built[operand] = result
            return result

        outputs = []
        for node in roots:
            self.memo = {}
            self.direct_memo = {}
            outputs.append(make((node, True)))
        return gates, outputs

    def map(self, roots, rounds=8):
        """Gates within the free spares of each kind. A kind that runs short
        is priced higher and the roots are mapped again."""
        for _ in range(rounds):
            gates, outputs = self.build(roots)
            used = {}
            for kind, operands in gates:
                used[kind] = used.get(kind, 0) + 1
            short = {kind: count for kind, count in used.items() if count > self.free.get(kind, 0)}
            if not short:
                return gates, outputs
            for kind in short:
                self.weight[kind] = self.weight.get(kind, 0.0) + 2.0
        raise MappingError('the free spares run short: %s' % ', '.join(
            '%s needs %d of %d' % (kind, count, self.free.get(kind, 0)) for kind, count in sorted(short.items())))


class MappingError(Exception):
    pass


def gate_value(kind, values):
    return GATE_KINDS[kind][1](*values)


def evaluate_gates(gates, outputs, leaves):
    """Values of the mapped outputs for leaf values, to check a mapping"""
    results = []

    def operand(item):
        if item[0] == 'leaf':
            return leaves[item[1]]
        if item[0] == 'inverse':
            return not leaves[item[1]]
        if item[0] == 'const':
            return bool(item[1])
        return results[item[1]]

    for kind, operands in gates:
        results.append(gate_value(kind, [operand(item) for item in operands]))
    return [operand(item) for item in outputs]


# Two-level minimization
# A cone over a few leaves is also rebuilt from its truth table: the prime
# implicants of the function or of its complement, a smallest cover, and
# that cover factored by the literal that the most cubes share. The mapper
# then takes whichever form needs fewer spares.

MINIMIZED_LEAVES = 6


def truth_rows(expressions, root, leaves):
    rows = []
    for index in range(1 << len(leaves)):
        values = {leaf: bool(index >> bit & 1) for bit, leaf in enumerate(leaves)}
        rows.append(expressions.value(root, values))
    return rows


def prime_implicants(minterms, count):
    """Cubes as (mask, value) pairs: the bits in mask are fixed to value"""
    full = (1 << count) - 1
    current = {(full, term) for term in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        for first in current:
            for bit in range(count):
                if first[0] >> bit & 1 and not first[1] >> bit & 1:
                    second = (first[0], first[1] | 1 << bit)
                    if second in current:
                        merged.add((first[0] & ~(1 << bit), first[1]))
                        used.add(first)
                        used.add(second)
        primes |= current - used
        current = merged
    return primes


def cover(primes, minterms):
    """A smallest set of primes over the minterms, by essential primes first
    and then the prime that covers the most left"""
    def covers(cube, term):
        return term & cube[0] == cube[1]

    left = set(minterms)
    chosen = []
    for term in sorted(minterms):
        holders = [cube for cube in primes if covers(cube, term)]
        if len(holders) == 1 and holders[0] not in chosen:
            chosen.append(holders[0])
    for cube in chosen:
        left = {term for term in left if not covers(cube, term)}
    while left:
        best = max(sorted(primes), key=lambda cube: (sum(1 for term in left if covers(cube, term)),
                                                     -bin(cube[0]).count('1')))
        chosen.append(best)
        left = {term for term in left if not covers(best, term)}
    return chosen


def factor(expressions, cubes, literals):
    """Node of a sum of cubes, factored by the most shared literal"""
    if not cubes:
        return expressions.const(0)
    if any(mask == 0 for mask, value in cubes):
        return expressions.const(1)
    counts = {}
    for mask, value in cubes:
        for bit in range(len(literals)):
            if mask >> bit & 1:
                literal = (bit, value >> bit & 1)
                counts[literal] = counts.get(literal, 0) + 1
    (bit, polarity), shared = max(sorted(counts.items()), key=lambda item: item[1])
    literal = literals[bit] if polarity else expressions.invert(literals[bit])
    if shared == 1:
        node = None
        for mask, value in cubes:
            term = None
            for position in range(len(literals)):
                if mask >> position & 1:
                    leaf = literals[position] if value >> position & 1 else expressions.invert(literals[position])
                    term = leaf if term is None else expressions.gate('and', term, leaf)
            node = term if node is None else expressions.gate('or', node, term)
        return node
    inside = [(mask & ~(1 << bit), value & ~(1 << bit)) for mask, value in cubes
              if mask >> bit & 1 and (value >> bit & 1) == polarity]
    outside = [cube for cube in cubes if not (cube[0] >> bit & 1 and (cube[1] >> bit & 1) == polarity)]
    node = expressions.gate('and', literal, factor(expressions, inside, literals))
    if outside:
        node = expressions.gate('or', node, factor(expressions, outside, literals))
    return node


def minimized(expressions, root):
    """The root rebuilt from its truth table, from the function or its
    complement, whichever needs fewer cubes; None over too many leaves"""
    leaves = sorted(expressions.leaves_of([root]))
    if not leaves or len(leaves) > MINIMIZED_LEAVES:
        return None
    rows = truth_rows(expressions, root, leaves)
    literals = [expressions.leaf(leaf) for leaf in leaves]
    forms = []
    for polarity in (True, False):
        minterms = [index for index, value in enumerate(rows) if value == polarity]
        cubes = cover(prime_implicants(minterms, len(leaves)), minterms) if minterms else []
        node = factor(expressions, cubes, literals)
        forms.append((len(cubes), 0 if polarity else 1, node if polarity else expressions.invert(node)))
    return min(forms)[2]
