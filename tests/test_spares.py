"""The spare check, the spare list and the hold share's spare count on a small layout with two spare groups."""

import csv
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, 'tests', 'cases', 'spares', 'good.def')
SCRIPTS = os.path.join(ROOT, 'scripts')
KIT = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef')
KIT_LEF = [os.path.join(KIT, 'sg13g2_tech.lef'), os.path.join(KIT, 'sg13g2_stdcell.lef')]


def python(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *args], capture_output=True,
                            text=True, timeout=120, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def variant(tmp_path, *edits):
    with open(CASE) as handle:
        text = handle.read()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / 'case.def'
    path.write_text(text)
    return str(path)


def check(path, limit=200):
    return python('check_spares.py', f'--def=case={path}', f'--limit=case={limit}', '--lef', *KIT_LEF)


# An ECO has taken group 1's XOR, whose output now drives u_state.mode's D.
TAKE_XOR = [('NETS 16 ;', 'NETS 17 ;'),
            ('END NETS', '    - eco_0 ( spare_1_xor X ) ( u_state.mode D ) + USE SIGNAL ;\nEND NETS')]


# Spare check
def test_good_case_passes():
    code, out = check(CASE)
    assert code == 0, out
    assert 'PASS spares/case/xor  99.6 um at most (limit 200 um)' in out
    assert 'PASS spares/case/ties' in out
    assert '11 passed, 0 failed' in out


def test_register_beyond_the_distance_fails():
    code, out = check(CASE, limit=100)
    assert code == 1, out
    assert 'FAIL spares/case/xnor  120.2 um from u_count.carry, over 100 um' in out
    assert 'PASS spares/case/xor  99.6 um' in out


def test_a_used_spare_no_longer_counts(tmp_path):
    code, out = check(variant(tmp_path, *TAKE_XOR))
    assert code == 1, out
    assert 'FAIL spares/case/xor  329.5 um from u_state.mode, over 200 um' in out
    assert 'case: 3 registers, 1 spares used' in out


def test_repair_cell_on_a_tie_net_fails(tmp_path):
    path = variant(tmp_path, ('COMPONENTS 32 ;', 'COMPONENTS 33 ;'),
                   ('END COMPONENTS', '    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 250080 3780 ) N ;\nEND COMPONENTS'),
                   ('( spare_0_inverter A )', '( spare_0_inverter A ) ( hold7 A )'))
    code, out = check(path)
    assert code == 1, out
    assert 'FAIL spares/case/ties  spare tie net spare_0_tie_1_net drives hold7 A, which is no spare' in out
    assert 'spare_0_tie_1 drives 9 pins on spare_0_tie_1_net, over the fanout limit of 8' in out


def test_open_spare_input_fails(tmp_path):
    code, out = check(variant(tmp_path, ('( spare_0_mux S ) ', '')))
    assert code == 1, out
    assert 'FAIL spares/case/ties  spare_0_mux has S open' in out


def test_spare_flop_off_the_clock_fails(tmp_path):
    code, out = check(variant(tmp_path, ('( spare_1_flop CLK ) ', '')))
    assert code == 1, out
    assert 'FAIL spares/case/ties  spare flop spare_1_flop has CLK open' in out


def test_missing_kind_fails(tmp_path):
    path = variant(tmp_path, ('_inverter', '_invert'))
    code, out = check(path)
    assert code == 1, out
    assert 'FAIL spares/case/inverter  no idle spare of this kind' in out


def test_unparsed_net_fails(tmp_path):
    code, out = check(variant(tmp_path, ('( spare_0_and A )', '( spare_0_and A')))
    assert code == 1, out
    assert 'FAIL spares: ' in out and 'unparsed connection of net spare_0_tie_0_net' in out


def test_missing_nets_fail(tmp_path):
    with open(CASE) as handle:
        text = handle.read()
    start = text.index('NETS 16 ;')
    end = text.index('END NETS') + len('END NETS\n')
    path = tmp_path / 'case.def'
    path.write_text(text[:start] + text[end:])
    code, out = check(str(path))
    assert code == 1, out
    assert 'no NETS section' in out


def test_level_without_a_limit_fails():
    code, out = python('check_spares.py', f'--def=top={CASE}', '--limit=case=200', '--lef', *KIT_LEF)
    assert code == 1, out
    assert 'no --limit for level top' in out


# Spare list
def test_spare_list_of_the_good_case(tmp_path):
    target = str(tmp_path / 'spares.csv')
    code, out = python('spare_list.py', '--def', CASE, '--lef', *KIT_LEF, '--csv', target)
    assert code == 0, out
    assert 'spare list: 26 cells in 2 groups, 0 used' in out
    with open(target) as handle:
        rows = list(csv.DictReader(handle))
    assert len(rows) == 26
    assert rows[0] == {'instance': 'spare_0_and', 'group': '0', 'kind': 'and', 'master': 'sg13g2_and2_1',
                       'x_um': '60.96', 'y_um': '3.78', 'orient': 'N', 'state': 'idle'}


def test_spare_list_marks_a_used_spare(tmp_path):
    target = str(tmp_path / 'spares.csv')
    code, out = python('spare_list.py', '--def', variant(tmp_path, *TAKE_XOR), '--lef', *KIT_LEF, '--csv', target)
    assert code == 0, out
    with open(target) as handle:
        states = {row['instance']: row['state'] for row in csv.DictReader(handle)}
    assert states['spare_1_xor'] == 'used' and states['spare_0_xor'] == 'idle'


def test_spare_list_fails_on_a_fault(tmp_path):
    code, out = python('spare_list.py', '--def', variant(tmp_path, ('( spare_0_mux S ) ', '')), '--lef', *KIT_LEF,
                       '--csv', str(tmp_path / 'spares.csv'))
    assert code == 1, out
    assert 'FAIL spare list: spare_0_mux has S open' in out


# Hold share
def hold(path):
    return python('hold_share.py', f'--def=case={path}', '--lef', *KIT_LEF)


def test_hold_share_counts_idle_spare_delay_cells_apart():
    code, out = hold(CASE)
    assert code == 0, out
    assert 'PASS hold_share/case  6.87% of 238 um2' in out
    row = out.splitlines()[1].split()
    assert row[:4] == ['case', '6', '237.7', '1'] and row[-2:] == ['2', '362.9']


def test_hold_share_counts_a_used_spare_delay_cell(tmp_path):
    path = variant(tmp_path, ('( spare_0_delay A ) ', ''),
                   ('- next ( _0101_ Y ) ( hold1 A )', '- next ( _0101_ Y ) ( hold1 A ) ( spare_0_delay A )'))
    code, out = hold(path)
    assert code == 1, out
    row = out.splitlines()[1].split()
    assert row[:4] == ['case', '7', '254.0', '2'] and row[-2:] == ['1', '346.6']
    assert 'FAIL hold_share/case  12.86% of 254 um2' in out
