"""The power breakdown on a small partition and a small top with two copies of it."""

import importlib.util
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases', 'power')
SCRIPT = os.path.join(ROOT, 'scripts', 'power_breakdown.py')
BLOCK = os.path.join(CASES, 'block')
CHIP = os.path.join(CASES, 'chip')
BLOCK_SESSION = os.path.join(CASES, 'block_session.tsv')
CHIP_SESSION = os.path.join(CASES, 'chip_session.tsv')

spec = importlib.util.spec_from_file_location('power_breakdown', SCRIPT)
power_breakdown = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_breakdown)


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True,
                            timeout=60, cwd=ROOT)
    return result.returncode, result.stdout, result.stderr


def copy_case(tmp_path, source=BLOCK, name='block'):
    target = tmp_path / name
    shutil.copytree(source, target)
    return target


def rows_by_first_column(table):
    return {row[0]: row for row in table['rows']}


def block():
    return power_breakdown.Level(BLOCK, BLOCK_SESSION)


def chip():
    return power_breakdown.Level(CHIP, CHIP_SESSION, block())


# Partition

def test_parts_add_up_to_power_mw():
    level = block()
    assert level.parts == pytest.approx(0.146432054, abs=1e-9)
    assert abs(level.difference) < 1e-9
    assert abs(level.macro_difference) < 1e-9


def test_kinds():
    rows = block().rows
    assert rows['clock_trunk']['total'] == pytest.approx(0.003441)
    assert rows['clock_tree_full']['total'] == pytest.approx(0.017202)
    assert rows['clock_tree_gated']['total'] == pytest.approx(0.001721)
    assert rows['clock_gate']['total'] == pytest.approx(0.003361)
    assert rows['logic']['count'] == 1
    assert rows['repair']['count'] == 1
    assert rows['hold']['count'] == 1
    assert rows['other']['count'] == 3
    assert rows[('sram', 'RM_IHPSG13_2P_256x16_c2_bm_bist')]['total'] == pytest.approx(0.101001)


def test_register_clock_and_data_parts():
    rows = block().rows
    assert rows['register_clock']['internal'] == pytest.approx(0.0102)
    assert rows['register_clock']['switching'] == 0.0
    assert rows['register_data']['internal'] == pytest.approx(0.0028)
    assert rows['register_data']['switching'] == pytest.approx(0.0035)
    assert rows['register_clock']['total'] + rows['register_data']['total'] == pytest.approx(0.016503)


def test_registers_by_clock_rate():
    section = power_breakdown.section_registers(block())
    rows = rows_by_first_column(section['tables'][0])
    assert rows['full rate'][1] == '2'
    assert rows['10 to 50 %'][1] == '1'
    assert rows['below 1 %'][1] == '0'
    text = ' '.join(section['notes'])
    assert 'traced through the netlist: 1 of 3 registers (33.3 %)' in text
    assert 'from activity: 1 of 3 registers (33.3 %)' in text


def test_ungated_registers_are_grouped_by_name():
    section = power_breakdown.section_ungated(block())
    rows = rows_by_first_column(section['tables'][0])
    assert list(rows) == ['u_core.count']
    assert rows['u_core.count'][1] == '2'
    assert rows['u_core.count'][4] == '0.1500'


def test_register_group_names():
    group = power_breakdown.register_group
    assert group('u_counters.g_stream[22].row_packets[10]$_DFF_PN0_') == 'u_counters.g_stream[*].row_packets'
    assert group('u_drain.beat_entry[3][7]$_DFFE_PP_') == 'u_drain.beat_entry'
    assert group('u_finish.close_hold[2]$_DFF_PPN_') == 'u_finish.close_hold'
    assert group('u_reset_sync.stage2') == 'u_reset_sync.stage2'


def test_clock_gate_run_fraction_and_registers_behind():
    section = power_breakdown.section_gates(block())
    gates = rows_by_first_column(section['tables'][1])
    assert gates['gate0'][1:5] == ['0.2500', '0.2500', '1', '0']
    summary = rows_by_first_column(section['tables'][0])
    assert summary['median run fraction'][1] == '0.2500'
    assert summary['gates running above half the cycles'][1] == '0'


def test_memory_enable_cycles():
    section = power_breakdown.section_memories(block())
    ports = {row[1]: row for row in section['tables'][1]['rows']}
    assert ports['A'][2:8] == ['0.2000', '20', '0.2000', '20', '0.0000', '0']
    assert ports['B'][2:8] == ['0.1000', '10', '0.0000', '0', '0.1000', '10']


def test_clock_wire_split():
    section = power_breakdown.section_wires(block())
    rows = rows_by_first_column(section['tables'][0])
    assert rows['tree buffers, full rate'][4:8] == ['0.007', '0.004', '0.003', '60.0']
    assert rows['clock gate outputs'][7] == '20.0'
    assert 'supply of 1.2000 V' in ' '.join(section['notes'])


def test_activity_names_lose_their_escapes():
    activity = power_breakdown.read_activity(os.path.join(BLOCK, 'activity', 'activity.tcl'))
    assert activity['u_core.count[0]$_DFF_P_.Q'] == (2e7, 0.5)
    assert activity['clk'] == (2e8, 0.5)


def test_command_prints_the_sum_and_passes():
    code, out, err = run(BLOCK, '--session', BLOCK_SESSION)
    assert code == 0, err
    assert 'Sum of parts 0.146432 mW, power_mw 0.146432 mW, difference +0.000000 mW.' in out


def test_rst_tables():
    code, out, err = run(BLOCK, '--session', BLOCK_SESSION, '--rst')
    assert code == 0, err
    assert '``u_core.count``' in out
    assert 'Power by kind\n~~~~~~~~~~~~~\n' in out
    assert '\n=====' in out


# Top with partitions

def test_top_counts_partitions_with_their_own_power():
    level = chip()
    assert level.rows['partition']['count'] == 2
    assert level.rows['partition']['total'] == pytest.approx(2 * 0.146432054)
    assert abs(level.difference) < 1e-9


def test_top_expanded_by_kind_adds_up():
    section = power_breakdown.section_expanded(chip())
    assert abs(section['difference']) < 1e-9
    rows = rows_by_first_column(section['tables'][0])
    assert rows['registers, clock pin'][1] == '7'
    assert rows['clock root and trunk repeaters'][1] == '3'


def test_top_command_with_partition_session():
    code, out, err = run(CHIP, '--session', CHIP_SESSION, '--partition', BLOCK,
                         '--partition-session', BLOCK_SESSION)
    assert code == 0, err
    assert 'Power by kind with the partitions expanded' in out


def test_top_without_partition_fails():
    code, _, err = run(CHIP, '--session', CHIP_SESSION)
    assert code == 1
    assert '--partition' in err


def test_top_with_a_partition_of_other_power_fails(tmp_path):
    partition = copy_case(tmp_path)
    shutil.copy(os.path.join(CASES, 'report_bad_sum.json'), partition / 'report.json')
    code, out, err = run(CHIP, '--session', CHIP_SESSION, '--partition', str(partition))
    assert code == 1
    assert 'difference +0.008000 mW' in out
    assert 'differ from power_mw by +0.008000 mW' in err


# Inputs that must fail

def test_parts_not_adding_up_fail(tmp_path):
    case = copy_case(tmp_path)
    shutil.copy(os.path.join(CASES, 'report_bad_sum.json'), case / 'report.json')
    code, out, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert 'difference -0.004000 mW' in out
    assert 'differ from power_mw by -0.004000 mW' in err


def test_unparsed_activity_line_fails(tmp_path):
    case = copy_case(tmp_path)
    shutil.copy(os.path.join(CASES, 'activity_bad_line.tcl'), case / 'activity' / 'activity.tcl')
    code, out, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert out == ''
    assert 'activity.tcl:3: cannot parse' in err


def test_unparsed_instance_line_fails(tmp_path):
    case = copy_case(tmp_path)
    with open(case / 'power' / 'instances.tsv', 'a') as handle:
        handle.write('_11_\tsg13g2_inv_1\t1e-07\t1e-07\n')
    code, _, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert 'instances.tsv:16: cannot parse' in err


def test_missing_figure_fails(tmp_path):
    case = copy_case(tmp_path)
    with open(case / 'report.json') as handle:
        report = json.load(handle)
    del report['figures']['workload_ns']
    with open(case / 'report.json', 'w') as handle:
        json.dump(report, handle)
    code, _, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert 'figure workload_ns is missing' in err


def test_missing_file_fails(tmp_path):
    case = copy_case(tmp_path)
    os.remove(case / 'power' / 'mode.sdc')
    code, _, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert 'mode.sdc' in err


def test_cut_session_fails(tmp_path):
    session = tmp_path / 'session.tsv'
    with open(BLOCK_SESSION) as handle:
        lines = handle.read().splitlines()
    session.write_text('\n'.join(line for line in lines if line != 'end') + '\n')
    code, _, err = run(BLOCK, '--session', str(session))
    assert code == 1
    assert 'the end section is missing' in err


def test_session_of_another_run_fails(tmp_path):
    session = tmp_path / 'session.tsv'
    with open(BLOCK_SESSION) as handle:
        text = handle.read()
    session.write_text(text.replace('total\t0.000146432054\t0.000146432054', 'total\t0.0002\t0.0002'))
    code, _, err = run(BLOCK, '--session', str(session))
    assert code == 1
    assert 'from another run' in err


def test_capacitance_that_misses_the_switching_power_fails(tmp_path):
    session = tmp_path / 'session.tsv'
    with open(BLOCK_SESSION) as handle:
        text = handle.read()
    session.write_text(text.replace('sg13g2_buf_16\t3e-14\t2e-14', 'sg13g2_buf_16\t4e-14\t2e-14'))
    code, _, err = run(BLOCK, '--session', str(session))
    assert code == 1
    assert 'does not follow their capacitance' in err


def test_unknown_cell_fails(tmp_path):
    case = copy_case(tmp_path)
    with open(case / 'power' / 'instances.tsv') as handle:
        text = handle.read()
    with open(case / 'power' / 'instances.tsv', 'w') as handle:
        handle.write(text.replace('_10_\tsg13g2_nand2_1', '_10_\tother_nand2'))
    code, _, err = run(str(case), '--session', BLOCK_SESSION)
    assert code == 1
    assert '_10_ is a other_nand2, which fits no kind' in err
