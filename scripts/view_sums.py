#!/usr/bin/env python3
"""Content checksums of hand-off views, without the dates that the writers stamp into them."""

import argparse
import hashlib
import os
import struct
import sys

# GDSII record types whose payload is a date: BGNLIB and BGNSTR
GDS_DATED_RECORDS = {0x01, 0x05}


class ViewError(Exception):
    pass


def gds_content(path):
    with open(path, 'rb') as handle:
        data = handle.read()
    out = bytearray()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ViewError(f'{path}: record header cut short at byte {offset}')
        length, record = struct.unpack('>HB', data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ViewError(f'{path}: record of length {length} at byte {offset} does not fit')
        chunk = data[offset:offset + length]
        if record in GDS_DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        out += chunk
        offset += length
        # ENDLIB; what follows is padding
        if record == 0x04:
            break
    else:
        raise ViewError(f'{path}: no ENDLIB record')
    if any(data[offset:]):
        raise ViewError(f'{path}: data after ENDLIB')
    return bytes(out)


def spef_content(path):
    with open(path, 'rb') as handle:
        lines = handle.read().splitlines(keepends=True)
    if not lines or not lines[0].startswith(b'*SPEF'):
        raise ViewError(f'{path}: no *SPEF header')
    return b''.join(line for line in lines if not line.startswith(b'*DATE'))


def content_sum(path):
    if path.endswith('.gds'):
        data = gds_content(path)
    elif path.endswith('.spef'):
        data = spef_content(path)
    else:
        with open(path, 'rb') as handle:
            data = handle.read()
    return hashlib.sha256(data).hexdigest()


def folder_sums(folder):
    if not os.path.isdir(folder):
        raise ViewError(f'{folder}: no such folder')
    sums = {}
    for root, _, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative in ('SHA256SUMS', 'CONTENT_SUMS'):
                continue
            sums[relative] = content_sum(path)
    if not sums:
        raise ViewError(f'{folder}: no views')
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='hand-off folder, or one level of it')
    parser.add_argument('--compare', metavar='FOLDER', help='another hand-off of the same views; exit 1 on any difference')
    args = parser.parse_args()

    try:
        sums = folder_sums(args.folder)
        for name in sorted(sums):
            print(f'{sums[name]}  {name}')
        if args.compare is None:
            return 0
        other = folder_sums(args.compare)
    except ViewError as error:
        print(f'view_sums: {error}', file=sys.stderr)
        return 2

    differ = 0
    for name in sorted(set(sums) | set(other)):
        if name not in other:
            print(f'only in {args.folder}: {name}')
            differ += 1
        elif name not in sums:
            print(f'only in {args.compare}: {name}')
            differ += 1
        elif sums[name] != other[name]:
            print(f'differs: {name}')
            differ += 1
    if differ:
        print(f'{differ} of {len(set(sums) | set(other))} views differ')
        return 1
    print(f'all {len(sums)} views equal to {args.compare}, dates aside')
    return 0


if __name__ == '__main__':
    sys.exit(main())
