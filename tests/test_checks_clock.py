"""The flat timing, clock arrival, hold share and channel checks on their small cases."""

import os
import shlex
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases', 'clock')
SCRIPTS = os.path.join(ROOT, 'scripts')
KIT = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef')
KIT_LEF = [os.path.join(KIT, 'sg13g2_tech.lef'), os.path.join(KIT, 'sg13g2_stdcell.lef')]

# The flat check runs under OpenSTA here; make's test target passes the
# layout tool instead.
TIMER = shlex.split(os.environ.get('FLAT_TIMER', 'sta -no_splash'))

sys.path.insert(0, CASES)
import flat_case  # noqa: E402


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=300,
                            env=None if env is None else {**os.environ, **env}, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def python(script, *args):
    return run([sys.executable, os.path.join(SCRIPTS, script), *args])


def copy_case(name, folder):
    target = os.path.join(folder, name)
    shutil.copytree(os.path.join(CASES, name), target)
    return target


def replace_line(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert old in text, f'{path} no longer holds {old!r}'
    with open(path, 'w') as handle:
        handle.write(text.replace(old, new, 1))


# Flat timing
def flat(settings):
    return run(TIMER + ['-exit', os.path.join(SCRIPTS, 'flat_timing.tcl')], settings)


def test_flat_timing_good_case_passes(tmp_path):
    code, out = flat(flat_case.write_case(str(tmp_path)))
    assert code == 0, out
    assert 'flat timing: all 6 checks met' in out
    for row in ('func   slow_1p08V_125C    setup', 'func   fast_1p32V_m40C    hold',
                'shift  slow_1p08V_125C    hold', 'shift  fast_1p32V_m40C    hold'):
        assert row in out


def test_flat_timing_bad_case_fails_on_the_partition_wire(tmp_path):
    code, out = flat(flat_case.write_case(str(tmp_path), bad=True))
    assert code == 1, out
    assert 'FAIL func/slow_1p08V_125C: setup worst slack -' in out
    assert out.count('FAIL ') == 1
    assert 'u_launch/Q -> u_carrier0/u_first/D' in out


def test_flat_timing_fails_on_a_top_net_without_parasitics(tmp_path):
    settings = flat_case.write_case(str(tmp_path), drop_top_net='launch')
    code, out = flat(settings)
    assert code == 1, out
    assert out.count('nets or drivers without parasitics') == 4
    with open(os.path.join(settings['FLAT_OUT'], 'func', 'slow', 'unannotated.txt')) as handle:
        assert 'launch' in handle.read().split()


def test_flat_timing_fails_on_a_partition_net_without_parasitics(tmp_path):
    settings = flat_case.write_case(str(tmp_path), drop_partition_net='clk')
    code, out = flat(settings)
    assert code == 1, out
    assert out.count('nets or drivers without parasitics') == 4
    with open(os.path.join(settings['FLAT_OUT'], 'func', 'slow', 'unannotated.txt')) as handle:
        assert 'u_carrier0/clk' in handle.read().split()


def test_flat_timing_fails_on_a_missing_file(tmp_path):
    settings = flat_case.write_case(str(tmp_path))
    os.remove(settings['FLAT_PARTITION_SPEF_FAST'])
    code, out = flat(settings)
    assert code == 1, out
    assert 'fast_1p32V_m40C: session did not finish' in out and 'cannot read' in out


def test_flat_timing_fails_on_a_time_out(tmp_path):
    settings = flat_case.write_case(str(tmp_path))
    settings['FLAT_TIMEOUT'] = '0.01'
    code, out = flat(settings)
    assert code == 1, out
    assert out.count('session timed out after 0.01 s') == 4


def test_flat_timing_fails_without_derates(tmp_path):
    settings = flat_case.write_case(str(tmp_path))
    constraints = str(tmp_path / 'plain.sdc')
    with open(settings['FLAT_SDC_SHIFT']) as source, open(constraints, 'w') as target:
        target.writelines(line for line in source if not line.startswith('set_timing_derate'))
    settings['FLAT_SDC_SHIFT'] = constraints
    code, out = flat(settings)
    assert code == 1, out
    assert 'FAIL shift/slow_1p08V_125C: early_cell derate none, not 0.95' in out
    assert 'FAIL func/' not in out


def test_flat_timing_fails_on_a_path_out_of_the_synchronizer(tmp_path):
    # The launch register drives every copy, so as the synchronizer's last
    # stage it breaks the shift constraints' removal exception.
    settings = flat_case.write_case(str(tmp_path))
    settings['FLAT_SYNCHRONIZER'] = 'u_launch/CLK'
    code, out = flat(settings)
    assert code == 1, out
    assert out.count('paths leave the reset synchronizer while shifting') == 2
    assert 'FAIL func/' not in out


def test_flat_timing_fails_on_a_missing_partition_copy(tmp_path):
    settings = flat_case.write_case(str(tmp_path))
    settings['FLAT_PARTITION_INSTANCES'] += ' u_carrier4'
    code, out = flat(settings)
    assert code == 1, out
    assert 'expected {u_carrier0 u_carrier1 u_carrier2 u_carrier3 u_carrier4}' in out


def test_flat_session_feeds_the_arrival_table(tmp_path):
    settings = flat_case.write_case(str(tmp_path))
    code, out = flat(settings)
    assert code == 0, out
    table = str(tmp_path / 'arrival.csv')
    code, out = python('clock_arrival.py', '--flat', settings['FLAT_OUT'], '--partitions', '4',
                       '--sram-pins', '0', '--csv', table)
    assert code == 0, out
    assert 'u_carrier3/clk' in open(table).read()


# Clock arrival
def arrival(folder, table):
    return python('clock_arrival.py', '--flat', folder, '--partitions', '4', '--sram-pins', '6', '--csv', table)


def test_clock_arrival_good_case_passes(tmp_path):
    table = str(tmp_path / 'arrival.csv')
    code, out = arrival(os.path.join(CASES, 'arrival_good'), table)
    assert code == 0, out
    assert '6 passed, 0 failed' in out
    with open(table) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith('# Generated by scripts/clock_arrival.py')
    assert len(lines) == 2 + 4 + 6


def test_clock_arrival_bad_case_fails_each_target(tmp_path):
    code, out = arrival(os.path.join(CASES, 'arrival_bad'), str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    for item in ('FAIL insertion/slow_1p08V_125C', 'FAIL skew/slow_1p08V_125C', 'FAIL port_spread/slow_1p08V_125C',
                 'PASS insertion/fast_1p32V_m40C', 'PASS skew/fast_1p32V_m40C', 'PASS port_spread/fast_1p32V_m40C'):
        assert item in out


def test_clock_arrival_late_sram_pin_fails_skew_alone(tmp_path):
    folder = copy_case('arrival_good', str(tmp_path))
    replace_line(os.path.join(folder, 'func', 'fast', 'arrivals.tsv'),
                 'u_carrier3/u_store.u_sram/A_CLK\trise\t2.0650\t2.2050',
                 'u_carrier3/u_store.u_sram/A_CLK\trise\t2.8000\t2.9500')
    code, out = arrival(folder, str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert 'FAIL skew/fast_1p32V_m40C' in out and out.count('FAIL') == 1


def test_clock_arrival_early_port_fails_spread_alone(tmp_path):
    folder = copy_case('arrival_good', str(tmp_path))
    replace_line(os.path.join(folder, 'func', 'fast', 'arrivals.tsv'),
                 'u_carrier2/clk\trise\t1.2180\t1.2880', 'u_carrier2/clk\trise\t0.9000\t0.9700')
    code, out = arrival(folder, str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert 'FAIL port_spread/fast_1p32V_m40C' in out and out.count('FAIL') == 1


def test_clock_arrival_fails_on_a_pin_without_arrival(tmp_path):
    folder = copy_case('arrival_good', str(tmp_path))
    replace_line(os.path.join(folder, 'func', 'slow', 'arrivals.tsv'),
                 'u_queue.u_bank/B_CLK\trise\t2.8000\t3.0000', 'u_queue.u_bank/B_CLK\trise\tnone\tnone')
    code, out = arrival(folder, str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert 'the clock has no arrival at u_queue.u_bank/B_CLK' in out


def test_clock_arrival_fails_on_a_missing_sram_pin(tmp_path):
    code, out = python('clock_arrival.py', '--flat', os.path.join(CASES, 'arrival_good'), '--partitions', '4',
                       '--sram-pins', '24', '--csv', str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert '6 SRAM clock pins, expected 4 and 24' in out


def test_clock_arrival_fails_on_an_unfinished_session(tmp_path):
    folder = copy_case('arrival_good', str(tmp_path))
    replace_line(os.path.join(folder, 'func', 'fast', 'summary.txt'), 'complete 1\n', '')
    code, out = arrival(folder, str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert 'the session did not finish' in out


def test_clock_arrival_fails_without_the_sessions(tmp_path):
    code, out = arrival(str(tmp_path), str(tmp_path / 'arrival.csv'))
    assert code == 1, out
    assert 'run the flat timing check first' in out


# Hold share
def hold(*defs):
    return python('hold_share.py', *[f'--def={item}' for item in defs], '--lef', *KIT_LEF)


def test_hold_share_good_case_passes():
    code, out = hold(f'case={os.path.join(CASES, "hold_good.def")}')
    assert code == 0, out
    assert 'PASS hold_share/case  8.21%' in out


def test_hold_share_bad_case_fails():
    code, out = hold(f'good={os.path.join(CASES, "hold_good.def")}', f'bad={os.path.join(CASES, "hold_bad.def")}')
    assert code == 1, out
    assert 'FAIL hold_share/bad  17.03%' in out and 'PASS hold_share/good' in out


def test_hold_share_fails_on_an_unknown_master(tmp_path):
    path = str(tmp_path / 'unknown.def')
    shutil.copy(os.path.join(CASES, 'hold_good.def'), path)
    replace_line(path, 'hold1 sg13g2_dlygate4sd3_1', 'hold1 sg13g2_dlygate9_1')
    code, out = hold(f'case={path}')
    assert code == 1, out
    assert 'sg13g2_dlygate9_1, which no LEF holds' in out


def test_hold_share_fails_on_an_unparsed_line(tmp_path):
    path = str(tmp_path / 'stray.def')
    shutil.copy(os.path.join(CASES, 'hold_good.def'), path)
    replace_line(path, '    - input12 sg13g2_buf_2', '    input12 sg13g2_buf_2')
    code, out = hold(f'case={path}')
    assert code == 1, out
    assert 'unparsed line in COMPONENTS' in out


def test_hold_share_fails_on_a_missing_file(tmp_path):
    code, out = hold(f'case={tmp_path / "absent.def"}')
    assert code == 1, out
    assert 'No such file' in out


# Utilization and channels
def channels(carrier, top):
    return python('check_channels.py', '--carrier-def', os.path.join(CASES, carrier), '--top-def',
                  os.path.join(CASES, top), '--partition', 'case_carrier', '--partitions', '4',
                  '--lef', *KIT_LEF, os.path.join(CASES, 'case_carrier.lef'))


def test_channels_good_case_passes():
    code, out = channels('carrier_good.def', 'top_good.def')
    assert code == 0, out
    assert 'PASS utilization  51.80%' in out and '4 passed, 0 failed' in out


def test_channels_bad_case_fails():
    code, out = channels('carrier_bad.def', 'top_bad.def')
    assert code == 1, out
    assert 'FAIL utilization  54.60%' in out
    assert 'FAIL channel/u_carrier0-u_carrier1  45.00 um' in out
    assert out.count('FAIL') == 2


def test_channels_fail_on_a_missing_partition(tmp_path):
    path = str(tmp_path / 'three.def')
    shutil.copy(os.path.join(CASES, 'top_good.def'), path)
    replace_line(path, 'COMPONENTS 5 ;', 'COMPONENTS 4 ;')
    replace_line(path, '    - u_carrier3 case_carrier + FIXED ( 150000 0 ) N ;\n', '')
    code, out = python('check_channels.py', '--carrier-def', os.path.join(CASES, 'carrier_good.def'),
                       '--top-def', path, '--partition', 'case_carrier', '--partitions', '4',
                       '--lef', *KIT_LEF, os.path.join(CASES, 'case_carrier.lef'))
    assert code == 1, out
    assert '3 instances of case_carrier, expected 4' in out


def test_channels_fail_on_a_missing_section(tmp_path):
    path = str(tmp_path / 'empty.def')
    with open(os.path.join(CASES, 'carrier_good.def')) as handle:
        text = handle.read()
    start, end = text.index('COMPONENTS'), text.index('END COMPONENTS') + len('END COMPONENTS')
    with open(path, 'w') as handle:
        handle.write(text[:start] + text[end:])
    code, out = python('check_channels.py', '--carrier-def', path, '--top-def', os.path.join(CASES, 'top_good.def'),
                       '--partition', 'case_carrier', '--partitions', '4',
                       '--lef', *KIT_LEF, os.path.join(CASES, 'case_carrier.lef'))
    assert code == 1, out
    assert 'no COMPONENTS section' in out


@pytest.mark.parametrize('script', ['hold_share.py', 'check_channels.py', 'clock_arrival.py'])
def test_scripts_refuse_missing_arguments(script):
    code, _ = python(script)
    assert code == 2
