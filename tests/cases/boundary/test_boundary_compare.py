#!/usr/bin/env python3
"""Runs the boundary comparison on pairs of tables from the release layouts and on broken copies of them."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
# The tables were written by scripts/boundary_timing.tcl on the ECO top's
# layout and cut to the copy u_carrier1, one pair for each mode and corner.
# The pair marked 1_1 is the shift mode at the slow corner under release
# 1.1's shift constraints, which ignored the clock latency on rst_n.
COMPARE = os.path.join(HERE, '..', '..', '..', 'scripts', 'boundary_compare.py')
CORNERS = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
MODEL = os.path.join(HERE, 'model_func_slow.tsv')
FLAT = os.path.join(HERE, 'flat_func_slow.tsv')
SHIFT_MODEL = os.path.join(HERE, 'model_shift_slow_1_1.tsv')
SHIFT_FLAT = os.path.join(HERE, 'flat_shift_slow_1_1.tsv')
CORNER = CORNERS['slow']
RESET_HOLD = ['--untimed', 'shift', 'reset', 'in', 'hold']


def run(model=MODEL, flat=FLAT, corner=CORNER, mode='func', options=()):
    result = subprocess.run([sys.executable, COMPARE, '--pair', mode, corner, model, flat, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def rewrite(source, folder, name, keep=lambda line: True, old=None, new=None):
    text = open(source).read()
    if old is not None:
        if old not in text:
            raise SystemExit(f'{name}: the case no longer holds {old!r}')
        text = text.replace(old, new, 1)
    path = os.path.join(folder, name)
    open(path, 'w').write(''.join(line for line in text.splitlines(True) if keep(line)))
    return path


def cases():
    found = []

    for mode in ('func', 'shift'):
        for name, corner in CORNERS.items():
            code, out = run(os.path.join(HERE, f'model_{mode}_{name}.tsv'), os.path.join(HERE, f'flat_{mode}_{name}.tsv'),
                            corner, mode)
            found.append((f'the {mode} pair at the {name} corner passes',
                          code == 0 and 'no row reads more than 30 ps more slack' in out))

    code, out = run()
    found.append(('the shift of the mean arrival is reported', '-0.0510 ns that the shared reference' in out))

    with tempfile.TemporaryDirectory() as folder:
        no_stall = rewrite(MODEL, folder, 'no_stall.tsv', keep=lambda line: '\tstall\t' not in line)
        code, out = run(model=no_stall)
        found.append(('a missing group fails', code == 2 and 'no setup row for u_carrier1 stall out' in out))

        spaced = rewrite(FLAT, folder, 'spaced.tsv', old='u_carrier1\tloop\tout\tsetup\t',
                         new='u_carrier1 loop out setup ')
        code, out = run(flat=spaced)
        found.append(('an unparsed line fails', code == 2 and 'unparsed line' in out))

        stray = rewrite(MODEL, folder, 'stray.tsv', old='# complete 1', new='slack met\n# complete 1')
        code, out = run(model=stray)
        found.append(('a stray line fails', code == 2 and "unparsed line 'slack met'" in out))

        word = rewrite(FLAT, folder, 'word.tsv', old='\t1.8660\t', new='\tmet\t')
        code, out = run(flat=word)
        found.append(('a slack that is no number fails', code == 2 and "slack 'met' is no number" in out))

        unfinished = rewrite(FLAT, folder, 'unfinished.tsv', keep=lambda line: line != '# complete 1\n')
        code, out = run(flat=unfinished)
        found.append(('an unfinished session fails', code == 2 and 'no single "complete" line' in out))

        bare = rewrite(MODEL, folder, 'bare.tsv', old='# unannotated_drivers 0', new='# unannotated_drivers 3')
        code, out = run(model=bare)
        found.append(('drivers without parasitics fail', code == 2 and '3 loaded drivers' in out))

        code, out = run(corner='fast_1p32V_m40C')
        found.append(('a table of another corner fails', code == 2 and 'expected fast_1p32V_m40C' in out))

        code, out = run(mode='shift')
        found.append(('a table of another mode fails', code == 2 and 'mode func, expected shift' in out))

        code, out = run(flat=MODEL)
        found.append(('a table of the wrong view fails', code == 2 and 'view model, expected flat' in out))

        code, out = run(flat=os.path.join(folder, 'absent.tsv'))
        found.append(('a missing file fails', code == 2 and 'No such file' in out))

        # The flat view counts from a register of a partition, as it did when
        # it took the mean arrival over its own registers.
        own = rewrite(FLAT, folder, 'own.tsv', old='# reference_pin u_ingress.pin_beat[22]',
                      new='# reference_pin u_carrier2/u_counters.g_stream[14].row_packets[23]')
        code, out = run(flat=own)
        found.append(('a flat table on its own reference fails', code == 2 and 'the flat view from u_carrier2/' in out))

        unreferenced = rewrite(MODEL, folder, 'unreferenced.tsv', old='# reference_pin u_ingress.pin_beat[22]$_DFF_P_/CLK',
                               new='# reference_pin none')
        code, out = run(model=unreferenced)
        found.append(('budgets from no register fail', code == 2 and 'count from no register' in out))

        no_mean = rewrite(FLAT, folder, 'no_mean.tsv', keep=lambda line: not line.startswith('# mean_clock'))
        code, out = run(flat=no_mean)
        found.append(('a table without the mean arrival fails', code == 2 and 'mean_clock_arrival_ns' in out))

        # The flat stall path is made 50 ps worse, which leaves the model optimistic.
        slower = rewrite(FLAT, folder, 'slower.tsv', old='\t1.8660\t', new='\t1.8160\t')
        code, out = run(flat=slower)
        found.append(('an optimistic difference over 30 ps fails', code == 1 and 'optimistic' in out
                      and '1 of 20 rows read more than 30 ps more slack' in out))

        # The same path 50 ps better flat leaves the model pessimistic, which
        # passes with a count. The pair already has one such row, the control
        # inputs' loop, which flat timing gives common clock credit inside the copy.
        faster = rewrite(FLAT, folder, 'faster.tsv', old='\t1.8660\t', new='\t1.9160\t')
        code, out = run(flat=faster)
        found.append(('a pessimistic difference passes and is counted', code == 0 and 'pessimistic' in out
                      and '2 of 20 rows read more than 30 ps less slack' in out))

        untimed = rewrite(MODEL, folder, 'untimed.tsv', old='\t1.8649\t', new='\tnone\t')
        code, out = run(model=untimed)
        found.append(('an untimed group is flagged', code == 1 and 'untimed' in out))

        # Under 1.1's shift constraints the model read the reset group's
        # recovery with the partition's clock insertion inside its arc, which
        # the constraint's ignored clock latency could not take out.
        code, out = run(SHIFT_MODEL, SHIFT_FLAT, mode='shift', options=RESET_HOLD)
        found.append(('the shift reset setup fails as optimistic', code == 1 and 'optimistic' in out
                      and '1 of 20 rows read more than 30 ps more slack' in out
                      and '1 of 20 rows are untimed in both views, as listed' in out))

        code, out = run(SHIFT_MODEL, SHIFT_FLAT, mode='shift')
        found.append(('an unlisted row untimed in both views fails', code == 1
                      and '2 of 20 rows read more than 30 ps more slack' in out))

        met_model = rewrite(SHIFT_MODEL, folder, 'met_model.tsv', old='\t5.8406\t', new='\t4.0231\t')
        code, out = run(met_model, SHIFT_FLAT, mode='shift', options=RESET_HOLD)
        found.append(('a listed row untimed in both views passes', code == 0 and 'as listed' in out))

        timed = rewrite(met_model, folder, 'timed.tsv', old='\tnone\t', new='\t1.0000\t')
        code, out = run(timed, SHIFT_FLAT, mode='shift', options=RESET_HOLD)
        found.append(('a listed row that one view times fails', code == 1 and 'untimed' in out))

        code, out = run(options=['--untimed', 'func', 'reset', 'in', 'hold'])
        found.append(('a listed row that both views time fails', code == 1 and '  timed\n' in out))

        code, out = run(options=['--untimed', 'shift', 'reset', 'in', 'hold'])
        found.append(('a listed row in no table fails', code == 2 and 'is in no table' in out))

    return found


def test_boundary_compare():
    failed = [name for name, passed in cases() if not passed]
    assert not failed, failed


def main():
    found = cases()
    failed = 0
    for name, passed in found:
        print(f'{"PASS" if passed else "FAIL"} {name}')
        failed += not passed
    print(f'{len(found) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
