"""Writes the vectors in tests/cases from the model (--check compares instead)."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import config
from model.config import OP_NONE, OP_RESERVED, command, read, write
from model.frames import NO_SYNC, VALID_MODCODS, baseband_header, data_capacity
from model.holbaek_model import NUM_STREAMS, Holbaek, config_beats

CASES = ROOT / "tests" / "cases"


def crc_headers():
    headers = []

    # one full data field per ModCod, SYNCD at the start, none, inside and at the last start
    for index, modcod in enumerate(VALID_MODCODS):
        capacity = data_capacity(modcod)
        choice = index % 4
        if choice == 0:
            syncd = 0
        elif choice == 1:
            syncd = NO_SYNC
        elif choice == 2:
            syncd = 8 * (1 + index * 53 % (capacity - 6))
        else:
            syncd = 8 * (capacity - 6)
        headers.append((capacity * 8, syncd))

    # worked example, early closes and the shortest fields
    headers += [
        (11632, 0),
        (1408, 1208),
        (8, NO_SYNC),
        (48, 0),
        (120, 0),
        (56, 8),
        (2992, 2944),
        (14152, NO_SYNC),
    ]
    return headers


def crc_lines():
    return [baseband_header(dfl, syncd).hex() for dfl, syncd in crc_headers()]


def config_commands(num_streams=NUM_STREAMS):
    last = num_streams - 1
    return [
        # identity and reset values
        read(config.ID),
        read(config.STREAMS),
        read(config.DROPPED),
        read(config.KEEP_ERRORS),
        read(config.cost_address(0)),
        read(config.modcod_address(0)),
        read(config.skew_address(0)),
        read(config.MASK),

        # cost staged, then committed with a ModCod that stays pending without traffic
        write(config.cost_address(0), 0x00C0),
        read(config.cost_address(0)),
        write(config.modcod_address(0), 4),
        read(config.modcod_address(0)),
        read(config.cost_address(0)),

        # field widths and invalid ModCods
        write(config.cost_address(1), 0xFFFF),
        read(config.cost_address(1)),
        write(config.modcod_address(1), 11),
        write(config.modcod_address(1), 0),
        read(config.modcod_address(1)),

        # two MODCOD writes before the switch
        write(config.cost_address(3), 0x0100),
        write(config.modcod_address(3), 10),
        write(config.modcod_address(3), 2),
        read(config.modcod_address(3)),
        read(config.cost_address(3)),

        # skew bounds, read before and after a write, later write wins
        read(config.skew_address(1)),
        write(config.skew_address(1), 0x0400),
        read(config.skew_address(1)),
        write(config.skew_address(2), 0x1111),
        write(config.skew_address(2), 0x2222),
        read(config.skew_address(2)),

        # stream masks
        write(config.MASK + 0, 0x0003),
        write(config.MASK + 5, 0xFFF5),
        write(config.MASK + last, 0x0008),
        read(config.MASK + 0),
        read(config.MASK + 5),
        read(config.MASK + last),
        read(config.MASK + 1),

        # live state
        read(config.finish_address(0)),
        read(config.OUTSTD + 2),
        read(config.SEQ + 5),
        read(config.PKTS + 5),

        # no operation and a reserved one
        command(OP_NONE, config.skew_address(0), 0x1234),
        command(OP_RESERVED, config.skew_address(0), 0x0003),
        read(config.skew_address(0)),

        # writes to read-only and unmapped addresses
        write(config.ID, 0x0001),
        write(config.finish_address(1), 0x0010),
        write(config.SEQ + 0, 0x0007),
        write(0x0005, 0x0001),

        # unmapped reads
        read(0x0005),
        read(0x2345),
        read(config.MASK + num_streams),

        # carrier registers
        read(config.carrier_address(2, config.FRAMES)),
        read(config.carrier_address(1, config.SPKTS)),
        read(config.carrier_address(3, config.FRAMEA)),

        read(config.CONFIG_ERRORS),
    ]


def config_replies(commands, num_streams=NUM_STREAMS):
    model = Holbaek(num_streams)
    model.send(config_beats(commands))
    model.run()
    return b"".join(reply.data for reply in model.replies)


def case_files(num_streams=NUM_STREAMS):
    commands = config_commands(num_streams)
    replies = config_replies(commands, num_streams)
    return {
        "crc8.hex": "".join(line + "\n" for line in crc_lines()),
        "config_commands.hex": "".join(f"{word:08x}\n" for word in commands),
        "config_replies.hex": "".join(f"{byte:02x}\n" for byte in replies),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--num-streams", type=int, default=NUM_STREAMS)
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for name, text in case_files(arguments.num_streams).items():
        path = arguments.out / name
        if arguments.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"wrote {path}")
    if stale:
        print(f"out of date or missing: {', '.join(stale)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
