#!/usr/bin/env python3
"""Runs the boundary comparison on one good pair of tables and on broken copies of it."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, '..', '..', '..', 'scripts', 'boundary_compare.py')
MODEL = os.path.join(HERE, 'model_slow.tsv')
FLAT = os.path.join(HERE, 'flat_slow.tsv')
CORNER = 'slow_1p08V_125C'


def run(model=MODEL, flat=FLAT, corner=CORNER):
    result = subprocess.run([sys.executable, COMPARE, '--pair', corner, model, flat],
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

    code, out = run()
    found.append(('the good pair passes', code == 0 and 'no row reads more than 30 ps more slack' in out))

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

        word = rewrite(FLAT, folder, 'word.tsv', old='\t1.4157\t', new='\tmet\t')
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

        code, out = run(flat=MODEL)
        found.append(('a table of the wrong view fails', code == 2 and 'view model, expected flat' in out))

        code, out = run(flat=os.path.join(folder, 'absent.tsv'))
        found.append(('a missing file fails', code == 2 and 'No such file' in out))

        # The flat stall path is made 50 ps worse, which leaves the model optimistic.
        slower = rewrite(FLAT, folder, 'slower.tsv', old='\t1.4157\t', new='\t1.3657\t')
        code, out = run(flat=slower)
        found.append(('an optimistic difference over 30 ps fails', code == 1 and 'optimistic' in out
                      and '1 of 20 rows read more than 30 ps more slack' in out))

        # The same path 50 ps better flat leaves the model pessimistic, which passes with a count.
        faster = rewrite(FLAT, folder, 'faster.tsv', old='\t1.4157\t', new='\t1.4657\t')
        code, out = run(flat=faster)
        found.append(('a pessimistic difference passes and is counted', code == 0 and 'pessimistic' in out
                      and '1 of 20 rows read more than 30 ps less slack' in out))

        untimed = rewrite(MODEL, folder, 'untimed.tsv', old='\t1.4151\t', new='\tnone\t')
        code, out = run(model=untimed)
        found.append(('an untimed group is flagged', code == 1 and 'untimed' in out))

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
