"""The plain hand-off SDC, the timing session's source guard and the sign-off comparison on small cases."""

import importlib.util
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases', 'handoff_sdc')
SCRIPTS = os.path.join(ROOT, 'scripts')
CORNER = 'slow_1p08V_125C'
SOURCE = os.path.join(CASES, 'block_func.sdc')
APPLIED = os.path.join(CASES, f'block_func_{CORNER}.applied.sdc')
EXPECTED = os.path.join(CASES, f'block_func_{CORNER}.sdc')
KIT = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')

spec = importlib.util.spec_from_file_location('handoff_sdc', os.path.join(SCRIPTS, 'handoff_sdc.py'))
handoff_sdc = importlib.util.module_from_spec(spec)
spec.loader.exec_module(handoff_sdc)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=ROOT,
                            env=None if env is None else {**os.environ, **env})
    return result.returncode, result.stdout + result.stderr


# Rewriter

def test_rewrite_gives_the_committed_sdc():
    text = handoff_sdc.rewrite(read(SOURCE), read(APPLIED), CORNER,
                               source_name='tests/cases/handoff_sdc/block_func.sdc')
    assert text == read(EXPECTED)


def test_rewrite_spells_out_the_reference_pin():
    text = read(EXPECTED)
    assert 'set_input_delay -clock clk -reference_pin [get_pins {first/CLK}] -max 1.0 [get_ports {rst_n d}]' in text
    assert 'set_propagated_clock [all_clocks]' in text
    assert 'source' not in text.replace('# Written by', '')


def test_flow_sdc_is_not_plain():
    problems = handoff_sdc.check_plain(read(SOURCE))
    text = '\n'.join(problems)
    assert 'line 12: source is a Tcl command' in text
    assert 'line 13: [at_mean_arrival ...] runs Tcl of the flow' in text
    assert 'line 16: {*} expands a list' in text
    assert 'line 16: $data_inputs reads a Tcl variable' in text


def test_committed_sdc_is_plain():
    assert handoff_sdc.check_plain(read(EXPECTED)) == []


def test_sdc_version_is_plain():
    assert handoff_sdc.check_plain('set sdc_version 2.1\ncreate_clock -name clk -period 5.0 [get_ports clk]\n') == []


def test_braced_dollar_is_no_variable():
    assert handoff_sdc.check_plain('set_input_delay -clock clk -reference_pin [get_pins {u_a.b[8]$_DFF_P_/CLK}] '
                                   '-max 1.0 [get_ports d]\n') == []


def test_check_command_fails_on_flow_sdc():
    status, output = run([sys.executable, os.path.join(SCRIPTS, 'handoff_sdc.py'), 'check', SOURCE, EXPECTED])
    assert status == 1, output
    assert 'block_func.sdc: not plain' in output
    assert f'block_func_{CORNER}.sdc: plain' in output


def rewrite_fails(source=None, applied=None):
    try:
        handoff_sdc.rewrite(source or read(SOURCE), applied or read(APPLIED), CORNER)
    except handoff_sdc.SdcError as error:
        return str(error)
    return None


def test_rewrite_refuses_another_sourced_file():
    error = rewrite_fails(source=read(SOURCE).replace('/opt/signoff/sdc.tcl', 'constraints/more.tcl'))
    assert error is not None and 'only the helper' in error


def test_rewrite_refuses_two_reference_pins():
    applied = read(APPLIED).replace('[get_pins {first/CLK}] [get_ports {q}]', '[get_pins {second/CLK}] [get_ports {q}]')
    error = rewrite_fails(applied=applied)
    assert error is not None and 'from 2 registers' in error


def test_rewrite_refuses_a_clock_without_reference():
    error = rewrite_fails(applied=read(APPLIED).replace(' -reference_pin [get_pins {first/CLK}]', ''))
    assert error is not None and 'no clock tree' in error


def test_rewrite_refuses_an_unset_variable():
    error = rewrite_fails(source=read(SOURCE).replace('$data_inputs\nset_input_delay', '$other_inputs\nset_input_delay'))
    assert error is not None and '$other_inputs is read before it is set' in error


def test_rewrite_refuses_a_loop():
    source = read(SOURCE) + 'foreach port {d} { set_input_delay -clock clk 1.0 [get_ports $port] }\n'
    error = rewrite_fails(source=source)
    assert error is not None and 'foreach' in error


# Timing session
# The session reads the kit's cell library here. Only its outcome is
# checked, not the slack.

def session(tmp_path, sdc):
    folder = tmp_path / 'handoff'
    os.makedirs(folder / 'block')
    for name in ('block.v', f'block_{CORNER}.spef'):
        shutil.copy(os.path.join(CASES, name), folder / 'block' / name)
    shutil.copy(sdc, folder / 'block' / f'block_func_{CORNER}.sdc')
    out = tmp_path / 'timing'
    status, output = run(['sta', '-no_init', '-no_splash', '-exit', os.path.join(SCRIPTS, 'handoff_timing.tcl')], env={
        'THREADS': '4', 'HANDOFF_FOLDER': str(folder), 'HANDOFF_LIBRARY_FOLDERS': KIT,
        'HANDOFF_TIMING_LIBERTY': os.path.join(KIT, 'sg13g2_stdcell', 'lib', f'sg13g2_stdcell_{CORNER}.lib'),
        'HANDOFF_TIMING_TOP': 'block', 'HANDOFF_TIMING_MODE': 'func', 'HANDOFF_TIMING_CORNER': CORNER,
        'HANDOFF_TIMING_NETLIST': str(folder / 'block' / 'block.v'),
        'HANDOFF_TIMING_SPEF': str(folder / 'block' / f'block_{CORNER}.spef'),
        'HANDOFF_TIMING_SDC': str(folder / 'block' / f'block_func_{CORNER}.sdc'),
        'HANDOFF_TIMING_OUT': str(out)})
    return status, output, out


def test_session_times_the_plain_sdc(tmp_path):
    status, output, out = session(tmp_path, EXPECTED)
    assert status == 0, output
    table = read(out / 'slack.tsv')
    assert '# complete 1' in table
    checks = {line.split('\t')[0] for line in table.splitlines() if line and not line.startswith('#')}
    assert {'worst_setup', 'worst_hold', 'setup', 'hold', 'output_setup', 'output_hold', 'recovery', 'removal'} <= checks
    assert '-reference_pin [get_pins {first/CLK}]' in read(out / 'constraints.sdc')


def test_session_refuses_the_flow_sdc(tmp_path):
    status, output, out = session(tmp_path, SOURCE)
    assert status == 1, output
    assert 'source of /opt/signoff/sdc.tcl, which is outside the hand-off folder' in output
    assert not (out / 'slack.tsv').exists()


# Comparison with sign-off

FIGURES = {'worst_setup': 1.326717, 'worst_hold': 0.285731, 'setup': 1.326717, 'hold': 0.285731}


def signoff_folder(tmp_path, constraints='create_clock -name clk -period 5.0 [get_ports {clk}]\n', items=None):
    folder = tmp_path / 'signoff'
    items = items if items is not None else [
        {'name': f'setup/func/{CORNER}', 'status': 'pass', 'text': '1.3267 ns (at least 0), a to b'},
        {'name': f'hold/func/{CORNER}', 'status': 'pass', 'text': '0.28573 ns (at least 0), c to d'},
        {'name': f'pulse_width/func/{CORNER}', 'status': 'pass', 'text': '3.318 ns (at least 0), e'}]
    report = {'figures': {f'setup_slack_func_{CORNER}_ns': 1.326717, f'hold_slack_func_{CORNER}_ns': 0.285731},
              'checks': {'slack': {'items': items}}}
    write(str(folder / 'report.json'), json.dumps(report))
    write(str(folder / 'timing' / 'func' / CORNER / 'effective.sdc'), '# written back\n' + constraints)
    return folder


def session_folder(tmp_path, figures=FIGURES, constraints='create_clock -name clk -period 5.0 [get_ports {clk}]\n'):
    folder = tmp_path / 'session'
    lines = ['# level block', 'check\tslack_ns\tendpoint']
    lines += [f'{check}\t{value:.6f}\t-' for check, value in figures.items()]
    write(str(folder / 'slack.tsv'), '\n'.join(lines + ['# complete 1']) + '\n')
    write(str(folder / 'constraints.sdc'), '# written back\n' + constraints)
    return folder


def compare(tmp_path, session, signoff):
    summary = tmp_path / 'summary.txt'
    status, output = run([sys.executable, os.path.join(SCRIPTS, 'handoff_compare.py'), '--summary', str(summary),
                          '--session', 'block', 'func', CORNER, str(session), str(signoff)])
    return status, output


def test_compare_passes_within_the_limit(tmp_path):
    status, output = compare(tmp_path, session_folder(tmp_path), signoff_folder(tmp_path))
    assert status == 0, output
    assert 'Result: 5 rows pass and 0 fail.' in output
    assert 'same as sign-off' in output


def test_compare_fails_over_the_limit(tmp_path):
    status, output = compare(tmp_path, session_folder(tmp_path, {**FIGURES, 'hold': 0.279731}),
                             signoff_folder(tmp_path))
    assert status == 1, output
    assert '-6.0  FAIL' in output


def test_compare_fails_on_a_missing_figure(tmp_path):
    figures = {check: value for check, value in FIGURES.items() if check != 'hold'}
    status, output = compare(tmp_path, session_folder(tmp_path, figures), signoff_folder(tmp_path))
    assert status == 1, output
    assert 'the session has no figure' in output


def test_compare_fails_on_an_unparsed_item(tmp_path):
    items = [{'name': f'setup/func/{CORNER}', 'status': 'pass', 'text': 'no path'}]
    status, output = compare(tmp_path, session_folder(tmp_path), signoff_folder(tmp_path, items=items))
    assert status == 1, output
    assert 'unparsed text' in output


def test_compare_fails_on_other_constraints(tmp_path):
    status, output = compare(tmp_path, session_folder(tmp_path), signoff_folder(
        tmp_path, constraints='create_clock -name clk -period 5.5 [get_ports {clk}]\n'))
    assert status == 1, output
    assert 'command 1 differs' in output


def test_compare_fails_on_a_failed_session(tmp_path):
    folder = tmp_path / 'session'
    write(str(tmp_path / 'session.log'), 'Error: hand-off timing session: source of /opt/signoff/sdc.tcl, '
          'which is outside the hand-off folder\n')
    status, output = compare(tmp_path, folder, signoff_folder(tmp_path))
    assert status == 1, output
    assert 'the session failed: source of /opt/signoff/sdc.tcl' in output
