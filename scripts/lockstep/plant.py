#!/usr/bin/env python3
"""Copy of an RTL version with one planted difference, for showing that the lockstep check fails.

Each change is a small edit at a line that both the released and the candidate RTL are
expected to hold. An anchor that does not match exactly once stops the copy, since a
planted change that was never made would let the check pass for the wrong reason.
"""

import argparse
import shutil
import sys
from pathlib import Path

# Bit 0 of the frame stream inverted on the last beat of each frame. The top's frame
# outputs and the partition's differ from that beat until the next beat loads.
FRAME_BIT = [
    ('carrier/car_drain.sv',
     'm_frame_tdata <= beat_head[15:0];',
     'm_frame_tdata <= beat_head[15:0] ^ {15\'d0, beat_head[16]};'),
]

# The partition's credit port reports one byte instead of two for the beat ahead of each
# frame's last one. The drain's own byte count still sees the true credit, so the partition
# goes on as before, and only the top's finish times drift, which its outputs can show later.
PARTITION_CREDIT = [
    ('carrier/holbaek_carrier.sv',
     '    .credit(credit),\n',
     '    .credit(drain_credit),\n'),
    ('carrier/holbaek_carrier.sv',
     '  car_drain u_drain (\n',
     '  logic [1:0] drain_credit;\n\n'
     '  assign credit = (drain_credit == 2\'d2 && m_frame_tvalid && m_frame_tlast) ? 2\'d1 : drain_credit;\n\n'
     '  car_drain u_drain (\n'),
]

CHANGES = {'frame_bit': FRAME_BIT, 'partition_credit': PARTITION_CREDIT}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--change', required=True, choices=sorted(CHANGES))
    parser.add_argument('source', type=Path)
    parser.add_argument('out', type=Path)
    args = parser.parse_args()

    if not args.source.is_dir():
        print(f'plant: {args.source} is not a folder', file=sys.stderr)
        return 1
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    for name, before, after in CHANGES[args.change]:
        path = args.out / name
        if not path.is_file():
            print(f'plant: {args.source} has no {name}', file=sys.stderr)
            return 1
        text = path.read_text()
        if text.count(before) != 1:
            print(f'plant: {name} holds {text.count(before)} copies of {before.strip()!r}, not one',
                  file=sys.stderr)
            return 1
        path.write_text(text.replace(before, after))
        print(f'{args.change}: {name} at {before.strip()!r}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
