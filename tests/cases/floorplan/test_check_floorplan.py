#!/usr/bin/env python3
"""Runs the floorplan check on its small cases: one good top, one bad, and broken inputs."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, '..', '..', '..', 'scripts', 'check_floorplan.py')
LEF = os.path.join(HERE, 'cells.lef')
SETTINGS = os.path.join(HERE, 'settings_top.tcl')


def run(def_file, settings=SETTINGS):
    result = subprocess.run([sys.executable, CHECK, '--level', 'top', '--def', def_file,
                             '--settings', settings, '--lef', LEF], capture_output=True, text=True)
    return result.returncode, result.stdout


def rewrite(source, folder, name, old, new):
    text = open(source).read()
    if old not in text:
        raise SystemExit(f'{name}: the case no longer holds {old!r}')
    path = os.path.join(folder, name)
    open(path, 'w').write(text.replace(old, new, 1))
    return path


def main():
    good = os.path.join(HERE, 'good_top.def')
    bad = os.path.join(HERE, 'bad_top.def')
    cases = []

    code, out = run(good)
    cases.append(('good top passes', code == 0 and '0 failed' in out))

    code, out = run(bad)
    # The bank moved into the spine channel also leaves its halo blockage behind.
    expected = ['FAIL top:macros:orientation/u_bank1', 'FAIL top:pins:sides', 'FAIL top:keepout:halo/u_bank2',
                'FAIL top:keepout:spine_channel', 'FAIL top:scan:chain/1', 'FAIL top:scan:stitched']
    cases.append(('bad top fails on each planted fault', code == 1 and all(item in out for item in expected)))
    cases.append(('bad top fails nothing else', out.count('FAIL') == len(expected)))

    with tempfile.TemporaryDirectory() as folder:
        no_grid = rewrite(good, folder, 'no_grid.def', 'SPECIALNETS 1 ;', 'SPECIALNETZ 1 ;')
        code, out = run(no_grid)
        cases.append(('an unknown section fails', code == 1 and 'unparsed statement SPECIALNETZ' in out))

        text = open(good).read()
        start, end = text.index('SPECIALNETS'), text.index('END SPECIALNETS') + len('END SPECIALNETS')
        missing = os.path.join(folder, 'missing.def')
        open(missing, 'w').write(text[:start] + text[end:])
        code, out = run(missing)
        cases.append(('a missing section fails', code == 1 and 'no SPECIALNETS section' in out))

        stray = rewrite(good, folder, 'stray.def', '    - rst_n ( PIN rst_n )', '    rst_n ( PIN rst_n )')
        code, out = run(stray)
        cases.append(('an unparsed line fails', code == 1 and 'unparsed line in NETS' in out))

        # The case's die is 1.727 : 1, so a plan of 1.5 : 1 must fail it.
        flat = rewrite(SETTINGS, folder, 'flat.tcl', 'set die_aspect 1.73\n', 'set die_aspect 1.5\n')
        code, out = run(good, flat)
        cases.append(('a die off its aspect fails', code == 1 and 'FAIL top:floorplan:aspect' in out
                      and out.count('FAIL') == 1))

        short = rewrite(SETTINGS, folder, 'short.tcl', 'set spine_width_um 10\n', '')
        code, out = run(good, short)
        cases.append(('a missing setting fails', code == 1 and 'missing spine_width_um' in out))

        code, out = run(os.path.join(folder, 'absent.def'))
        cases.append(('a missing file fails', code == 1 and 'No such file' in out))

    failed = 0
    for name, passed in cases:
        print(f'{"PASS" if passed else "FAIL"} {name}')
        failed += not passed
    print(f'{len(cases) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
