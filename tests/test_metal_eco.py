"""The metal-only change's mapping onto spare cells, on a small routed case."""

import itertools
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, 'tests', 'cases', 'metal_eco')
KIT = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell')
LIBERTY = os.path.join(KIT, 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')
LEF = [os.path.join(KIT, 'lef', 'sg13g2_tech.lef'), os.path.join(KIT, 'lef', 'sg13g2_stdcell.lef')]
LAYOUT_TOOL = os.environ.get('LAYOUT', 'laypnr')

sys.path.insert(0, os.path.join(ROOT, 'flow', 'metal_eco'))
sys.path.insert(0, os.path.join(ROOT, 'flow', 'eco'))
import cones  # noqa: E402
import mapping  # noqa: E402
import spares  # noqa: E402


@pytest.fixture(scope='module')
def cells():
    return cones.parse_liberty([LIBERTY])


def copy_case(folder):
    target = os.path.join(folder, 'case')
    shutil.copytree(CASE, target)
    return target


def replace_text(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert old in text, f'{path} no longer holds {old!r}'
    with open(path, 'w') as handle:
        handle.write(text.replace(old, new))


def map_case(case, folder, *extra):
    edits = os.path.join(folder, 'edits.tcl')
    report = os.path.join(folder, 'spares.txt')
    result = subprocess.run([sys.executable, os.path.join(ROOT, 'flow', 'metal_eco', 'spares.py'),
                             '--liberty', LIBERTY, '--lef', *LEF, '--top', 'demo',
                             '--before', os.path.join(case, 'before.v'), '--after', os.path.join(case, 'after.v'),
                             '--layout', os.path.join(case, 'layout.v'), '--def', os.path.join(case, 'layout.def'),
                             '--edits', edits, '--report', report, *extra],
                            capture_output=True, text=True, timeout=120, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, edits, report


def read_edits(path):
    edits = []
    for line in open(path):
        if line.startswith('#') or not line.strip():
            continue
        match = re.match(r'^(disconnect_pin|connect_pin) \{([^}]*)\} (\S+) \{([^}]*)\}$', line.strip())
        assert match, f'unparsed edit: {line!r}'
        edits.append(match.groups())
    return edits


# A plain simulator of one clock cycle, with the Liberty functions evaluated
# by the functional ECO's own evaluator, apart from the mapper's parser

def next_state(netlist, inputs, state):
    values = {}

    def value(net):
        net = netlist.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        if net in values:
            return values[net]
        driver = netlist.driver.get(net)
        assert driver is not None, f'{net} has no driver'
        name, pin = driver
        if name == 'port':
            result = inputs[pin]
        else:
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if cell['sequential']:
                result = state[name]
            else:
                pin_values = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                              if cell['pins'].get(input_pin) == 'input'}
                result = cones.evaluate(cell['functions'][pin], pin_values)
        values[net] = result
        return result

    return {name: value(pins['D']) for name, (master, pins) in netlist.instances.items()
            if netlist.cells[master]['sequential'] and 'D' in pins}


def test_mapping_makes_every_small_kit_function(cells):
    full = {kind: 99 for kind in mapping.GATE_KINDS}
    checked = 0
    for name, cell in sorted(cells.items()):
        if cell['sequential'] or len(cell['functions']) != 1:
            continue
        inputs = sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')
        if not inputs or len(inputs) > 4:
            continue
        text = next(iter(cell['functions'].values()))
        for free in (full, {'nand2': 99}, {'nor2': 99}):
            expressions = mapping.Expressions()
            tree = mapping.parse_function(text)
            root = expressions.from_tree(tree, {pin: expressions.leaf(pin) for pin in inputs})
            if expressions.nodes[root][0] in ('leaf', 'const'):
                continue
            gates, outputs = mapping.Mapper(expressions, free).map([root])
            assert all(kind in free for kind, operands in gates)
            for row in itertools.product((False, True), repeat=len(inputs)):
                leaves = dict(zip(inputs, row))
                assert mapping.evaluate_gates(gates, outputs, leaves)[0] == cones.evaluate(text, leaves), \
                    f'{name} mapped on {sorted(free)} is wrong for {leaves}'
            checked += 1
    assert checked > 60


def test_mapping_fails_without_an_inverting_kind(cells):
    expressions = mapping.Expressions()
    tree = mapping.parse_function(cells['sg13g2_nor2_1']['functions']['Y'])
    root = expressions.from_tree(tree, {'A': expressions.leaf('a'), 'B': expressions.leaf('b')})
    with pytest.raises(mapping.MappingError):
        mapping.Mapper(expressions, {'and2': 4, 'xor2': 4}).map([root])


def test_mapping_prices_a_scarce_kind_out():
    expressions = mapping.Expressions()
    first = expressions.gate('and', expressions.leaf('a'), expressions.leaf('b'))
    second = expressions.gate('and', expressions.leaf('c'), expressions.leaf('d'))
    gates, outputs = mapping.Mapper(expressions, {'and2': 1, 'nor2': 2, 'inv': 4}).map([first, second])
    assert sum(1 for kind, operands in gates if kind == 'and2') <= 1
    for row in itertools.product((False, True), repeat=4):
        leaves = dict(zip('abcd', row))
        assert mapping.evaluate_gates(gates, outputs, leaves) == [row[0] and row[1], row[2] and row[3]]


def test_case_maps_onto_the_near_spares(tmp_path, cells):
    code, out, edits_path, report_path = map_case(CASE, str(tmp_path))
    assert code == 0, out
    edits = read_edits(edits_path)
    report = open(report_path).read()
    touched = {instance for command, instance, pin, net in edits}
    assert not any(name.startswith('spare_2_') for name in touched), 'a far spare group was used'
    assert 'revision bits moved: 2' in report
    assert 'endpoints whose function the change alters: 1' in report
    register = re.search(r'^  flag_reg on (\S+)$', report, re.M).group(1)
    assert register in ('spare_0_flop', 'spare_1_flop')
    assert re.search(r'^    D on \S+: [\d.]+ um to \S+/\S+$', report, re.M)

    # Every register's next state in the changed layout equals the changed
    # netlist's, for all inputs and states, with the spare flop as flag_reg.
    layout = cones.Netlist(os.path.join(CASE, 'layout.v'), 'demo', cells)
    after = cones.Netlist(os.path.join(CASE, 'after.v'), 'demo', cells)
    patched = spares.apply_edits(layout, edits)
    registers = ['count_reg', 'flag_reg', 'id_reg[0]', 'id_reg[1]']
    ports = ['taken', 'bad', 'last', 'sel']
    for row in itertools.product((False, True), repeat=len(ports) + len(registers)):
        inputs = dict(zip(ports, row))
        state = dict(zip(registers, row[len(ports):]))
        wanted = next_state(after, inputs, state)
        layout_state = {name: False for name in patched.instances}
        layout_state.update(state)
        layout_state[register] = state['flag_reg']
        got = next_state(patched, {**inputs, 'scan_en': False, 'scan_in': False, 'rst_n': True}, layout_state)
        for name in registers:
            assert got[register if name == 'flag_reg' else name] == wanted[name], f'{name} for {inputs} {state}'


def test_revision_alone_takes_no_spare(tmp_path):
    case = copy_case(str(tmp_path))
    shutil.copy(os.path.join(case, 'before.v'), os.path.join(case, 'after.v'))
    replace_text(os.path.join(case, 'after.v'), 'u_high  (.L_HI(rev0));', 'u_high  (.L_HI());')
    replace_text(os.path.join(case, 'after.v'), 'g_bit[0].g_cells.u_low  (.L_LO());',
                 'g_bit[0].g_cells.u_low  (.L_LO(rev0));')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code == 0, out
    edits = read_edits(edits_path)
    assert [edit[:2] for edit in edits] == [('disconnect_pin', 'u_rev.g_bit[0].g_cells.u_high'),
                                            ('connect_pin', 'u_rev.g_bit[0].g_cells.u_low')]


def test_fails_on_a_layout_that_is_not_the_base(tmp_path):
    case = copy_case(str(tmp_path))
    replace_text(os.path.join(case, 'layout.v'), 'sg13g2_and2_1 u_seen (.A(taken), .B(bad), .X(seen));',
                 'sg13g2_nand2_1 u_seen (.A(taken), .B(bad), .Y(seen));')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code != 0
    assert 'is not the base synthesis' in out


def test_fails_without_a_spare_flop_on_the_reset(tmp_path):
    case = copy_case(str(tmp_path))
    for group, output in enumerate(['spare_0_flop_q', 'spare_1_flop_q', 'scan_out']):
        replace_text(os.path.join(case, 'layout.v'), f'.RESET_B(rst_n), .Q({output})',
                     f'.RESET_B(spare_{group}_hi), .Q({output})')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code != 0
    assert 'shares the clock and reset of flag_reg' in out


def test_fails_when_the_spares_run_short(tmp_path):
    code, out, edits_path, report_path = map_case(CASE, str(tmp_path), '--spares', 'spare_*_[fi]*')
    assert code != 0
    assert 'the free spares cannot make the change' in out


def test_fails_on_a_removed_register(tmp_path):
    case = copy_case(str(tmp_path))
    replace_text(os.path.join(case, 'after.v'),
                 '  sg13g2_dfrbpq_1 \\id_reg[1]  (.D(id_d1), .CLK(clk), .RESET_B(rst_n), .Q(id_q[1]));\n', '')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code != 0
    assert 'removes registers' in out


def test_edits_stop_on_a_pin_off_its_net(cells):
    layout = cones.Netlist(os.path.join(CASE, 'layout.v'), 'demo', cells)
    with pytest.raises(spares.ChangeError, match='is not on'):
        spares.apply_edits(layout, [('disconnect_pin', 'u_seen', 'A', 'bad')])
    with pytest.raises(spares.ChangeError, match='is still on'):
        spares.apply_edits(layout, [('connect_pin', 'u_seen', 'A', 'bad')])


# The layout stage's edits procs, on the case's netlist in the layout tool

DRIVER = '''
read_lef {tech}
read_lef {cells}
read_liberty {liberty}
read_verilog {case}/layout.v
link_design demo
set block [ord::get_db_block]
source flow/metal_eco/settings.tcl
source flow/metal_eco/spares.tcl
set held {{}}
foreach inst [$block getInsts] {{
  if {{[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]}} {{
    $inst setDoNotTouch 1
    lappend held $inst
  }}
}}
set before [count_free_spares]
foreach edit [read_edits {edits}] {{
  {{*}}$edit
}}
set after [count_free_spares]
puts "free nor2 [dict get $before {{sg13g2_nor2_1 free}}] to [dict get $after {{sg13g2_nor2_1 free}}]"
puts "nets touched [dict size $touched_nets]"
set still 0
foreach inst $held {{
  incr still [$inst isDoNotTouch]
}}
puts "spares still dont_touch $still of [llength $held]"
'''


def run_driver(folder, edits):
    script = os.path.join(folder, 'driver.tcl')
    with open(script, 'w') as handle:
        handle.write(DRIVER.format(tech=LEF[0], cells=LEF[1], liberty=LIBERTY, case=CASE, edits=edits))
    result = subprocess.run([LAYOUT_TOOL, '-exit', script], capture_output=True, text=True, timeout=120, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_layout_procs_apply_the_edits_and_refuse_bad_ones(tmp_path):
    code, out, edits_path, report_path = map_case(CASE, str(tmp_path))
    assert code == 0, out
    code, out = run_driver(str(tmp_path), edits_path)
    assert code == 0, out
    assert 'free nor2 3 to 1' in out
    assert 'spares still dont_touch 33 of 33' in out
    bad = os.path.join(str(tmp_path), 'bad.tcl')
    with open(bad, 'w') as handle:
        handle.write('disconnect_pin {u_seen} A {bad}\n')
    code, out = run_driver(str(tmp_path), bad)
    assert code != 0 and 'u_seen/A is not on bad' in out
    with open(bad, 'w') as handle:
        handle.write('connect_pin {u_seen} A\n')
    code, out = run_driver(str(tmp_path), bad)
    assert code != 0 and 'unparsed line' in out


def test_fails_where_the_base_lacks_the_revision_cells(tmp_path):
    case = copy_case(str(tmp_path))
    replace_text(os.path.join(case, 'layout.v'), '  sg13g2_tielo \\u_rev.g_bit[0].g_cells.u_low  (.L_LO());\n', '')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code != 0
    assert 'the revision cells of u_rev.g_bit[0].g_cells change, but the routed base lacks them' in out


def test_revision_swap_trades_the_open_net(tmp_path):
    case = copy_case(str(tmp_path))
    replace_text(os.path.join(case, 'layout.v'), 'g_bit[0].g_cells.u_low  (.L_LO());',
                 'g_bit[0].g_cells.u_low  (.L_LO(rev0_open));')
    code, out, edits_path, report_path = map_case(case, str(tmp_path))
    assert code == 0, out
    edits = read_edits(edits_path)
    assert edits[:4] == [('disconnect_pin', 'u_rev.g_bit[0].g_cells.u_high', 'L_HI', 'rev0'),
                         ('disconnect_pin', 'u_rev.g_bit[0].g_cells.u_low', 'L_LO', 'rev0_open'),
                         ('connect_pin', 'u_rev.g_bit[0].g_cells.u_low', 'L_LO', 'rev0'),
                         ('connect_pin', 'u_rev.g_bit[0].g_cells.u_high', 'L_HI', 'rev0_open')]


def test_case_files_are_the_generator_output(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(CASE, 'make_case.py'), str(tmp_path)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    for name in ('layout.v', 'layout.def'):
        with open(os.path.join(CASE, name)) as committed, open(os.path.join(str(tmp_path), name)) as fresh:
            assert committed.read() == fresh.read(), f'{name} differs from make_case.py\'s output'
