"""The hand-off comparison on small GDS and SPEF files written here."""

import os
import struct
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, 'scripts', 'view_sums.py')


def record(kind, payload=b'', datatype=0):
    return struct.pack('>HBB', 4 + len(payload), kind, datatype) + payload


def gds(date, width=100):
    stamp = struct.pack('>12H', *date)
    boundary = record(0x08) + record(0x0D, struct.pack('>h', 1), 2) + record(0x0E, struct.pack('>h', 0), 2) \
        + record(0x10, struct.pack('>10i', 0, 0, width, 0, width, 50, 0, 50, 0, 0), 3) + record(0x11)
    return (record(0x00, struct.pack('>h', 600), 2) + record(0x01, stamp, 2) + record(0x02, b'LIB\0', 6)
            + record(0x05, stamp, 2) + record(0x06, b'TOP\0', 6) + boundary + record(0x07) + record(0x04)
            + bytes(6))


def spef(date, cap='0.5'):
    return f'*SPEF "IEEE 1481-1998"\n*DESIGN "top"\n*DATE "{date}"\n*D_NET n1 {cap}\n*END\n'


def write_views(folder, date, width=100, cap='0.5'):
    os.makedirs(folder)
    with open(os.path.join(folder, 'block.gds'), 'wb') as handle:
        handle.write(gds(date, width))
    with open(os.path.join(folder, 'block.spef'), 'w') as handle:
        handle.write(spef('-'.join(str(value) for value in date), cap))
    with open(os.path.join(folder, 'block.lef'), 'w') as handle:
        handle.write('MACRO block\nEND block\n')


def compare(first, second):
    result = subprocess.run([sys.executable, SCRIPT, first, '--compare', second],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_dates_aside_equal(tmp_path):
    write_views(tmp_path / 'a', (2026, 12, 22, 1, 2, 3) * 2)
    write_views(tmp_path / 'b', (2026, 12, 23, 4, 5, 6) * 2)
    status, output = compare(str(tmp_path / 'a'), str(tmp_path / 'b'))
    assert status == 0, output
    assert 'all 3 views equal' in output


def test_changed_shape_differs(tmp_path):
    write_views(tmp_path / 'a', (2026, 12, 22, 1, 2, 3) * 2)
    write_views(tmp_path / 'b', (2026, 12, 22, 1, 2, 3) * 2, width=101)
    status, output = compare(str(tmp_path / 'a'), str(tmp_path / 'b'))
    assert status == 1, output
    assert 'differs: block.gds' in output


def test_changed_parasitic_differs(tmp_path):
    write_views(tmp_path / 'a', (2026, 12, 22, 1, 2, 3) * 2)
    write_views(tmp_path / 'b', (2026, 12, 22, 1, 2, 3) * 2, cap='0.6')
    status, output = compare(str(tmp_path / 'a'), str(tmp_path / 'b'))
    assert status == 1, output
    assert 'differs: block.spef' in output


def test_cut_gds_fails(tmp_path):
    write_views(tmp_path / 'a', (2026, 12, 22, 1, 2, 3) * 2)
    write_views(tmp_path / 'b', (2026, 12, 22, 1, 2, 3) * 2)
    path = tmp_path / 'b' / 'block.gds'
    path.write_bytes(path.read_bytes()[:40])
    status, output = compare(str(tmp_path / 'a'), str(tmp_path / 'b'))
    assert status == 2, output
    assert 'view_sums:' in output


def test_missing_view_differs(tmp_path):
    write_views(tmp_path / 'a', (2026, 12, 22, 1, 2, 3) * 2)
    write_views(tmp_path / 'b', (2026, 12, 22, 1, 2, 3) * 2)
    os.remove(tmp_path / 'b' / 'block.lef')
    status, output = compare(str(tmp_path / 'a'), str(tmp_path / 'b'))
    assert status == 1, output
    assert 'only in' in output
