import random
from pathlib import Path

import pytest

from model import config
from model.carrier import Carrier, paced
from model.frames import (
    HEADER_BYTES,
    NO_SYNC,
    VALID_MODCODS,
    Packer,
    baseband_header,
    crc8,
    data_capacity,
    frame_beats,
    frame_length,
    make_tag,
    packet_header,
    split_packet_header,
)
from model.gen_cases import case_files
from model.holbaek_model import Beat, Holbaek, config_beats, data_beats
from model.receiver import CarrierReceiver, FrameError, Packet, StreamOrder, frames_from_beats, wait_limit
from model.selector import Selector
from model.taglog import SLOTS

CASES = Path(__file__).resolve().parent / "cases"


def receive(frames, num_streams=16):
    receiver = CarrierReceiver(num_streams)
    packets = []
    for frame in frames:
        packets += receiver.take(frame.data, frame.modcod)
    return packets + receiver.finish()


def fix_crc(data):
    data[9] = crc8(data[:9])
    return data


def set_dfl(data, dfl):
    data[4] = dfl >> 8
    data[5] = dfl & 0xFF


def set_syncd(data, syncd):
    data[7] = syncd >> 8
    data[8] = syncd & 0xFF


# worked example
def test_worked_example():
    payload = random.Random(7).randbytes(1600)
    packer = Packer(7)
    packer.pack(make_tag(3, 9), payload)
    packer.pack(make_tag(3, 10), b"\x55" * 8)
    packer.close_early()
    first, second = packer.closed

    assert packet_header(make_tag(3, 9), 1, 1449) == bytes.fromhex("03000985a9")
    assert split_packet_header(bytes.fromhex("03000985a9")) == (make_tag(3, 9), 1, 1449)
    assert len(first.data) == 1464
    assert first.data[HEADER_BYTES:HEADER_BYTES + 5] == bytes.fromhex("03000985a9")
    assert first.data[HEADER_BYTES + 5:] == payload[:1449]
    assert (first.dfl, first.syncd) == (1454 * 8, 0)
    assert second.syncd == 1208
    assert second.data_field[:151] == payload[1449:]
    assert second.data_field[151:156] == bytes.fromhex("03000a0008")
    assert [(p.stream, p.sequence, p.payload) for p in receive(packer.closed)] == [
        (3, 9, payload),
        (3, 10, b"\x55" * 8),
    ]


# packer and receiver
def edge_lengths(capacity):
    return [
        capacity - 5,
        capacity - 6,
        1,
        capacity - 11,
        capacity - 5 + capacity,
        1,
        capacity - 5 + 2 * capacity + 10,
        capacity - 5 + capacity - 3,
    ]


@pytest.mark.parametrize("modcod", VALID_MODCODS)
def test_round_trip(modcod):
    rng = random.Random(modcod)
    capacity = data_capacity(modcod)
    packer = Packer(modcod)
    sent = []

    # edge cases, each from the start of a frame
    for length in edge_lengths(capacity):
        packer.close_early()
        sent.append((len(sent) % 16, len(sent), rng.randbytes(length)))
        packer.pack(make_tag(*sent[-1][:2]), sent[-1][2])

    # random lengths and early closes
    for _ in range(60):
        length = rng.choice([1, 2, 5, 6, rng.randint(1, 64), rng.randint(1, 3 * capacity)])
        sent.append((rng.randrange(16), len(sent), rng.randbytes(length)))
        packer.pack(make_tag(*sent[-1][:2]), sent[-1][2])
        if rng.random() < 0.2:
            packer.close_early()
    packer.close_early()

    assert all(len(frame.data) == frame_length(modcod) for frame in packer.closed)
    assert [(p.stream, p.sequence, p.payload) for p in receive(packer.closed)] == sent

    # the continuation that exactly fills a data field is followed by SYNCD 0
    exact = [
        index
        for index, frame in enumerate(packer.closed[:-1])
        if frame.syncd == NO_SYNC and frame.dfl == capacity * 8 and packer.closed[index + 1].syncd == 0
    ]
    assert exact


def test_beats_round_trip():
    packer = Packer(3)
    packer.pack(make_tag(1, 2), bytes(range(200)) * 5)
    packer.close_early()
    beats = [beat for frame in packer.closed for beat in frame_beats(frame)]
    assert frame_length(3) % 2 == 1
    assert beats[len(beats) // len(packer.closed) - 1][1] == 0b01
    frames = frames_from_beats(beats)
    assert [data for _, data in frames] == [frame.data for frame in packer.closed]


def test_start_rule_pads_short_tail():
    capacity = data_capacity(1)
    packer = Packer(1)
    packer.pack(make_tag(0, 0), bytes(capacity - 5 - 5))
    assert len(packer.closed) == 1
    assert packer.closed[0].padding == 5
    assert packer.closed[0].overhead == 15


# length field
def data_field_without_length(packets):
    field = bytearray()
    for stream, sequence, payload in packets:
        tag = make_tag(stream, sequence)
        field += bytes([tag >> 16, (tag >> 8) & 0xFF, tag & 0xFF]) + payload
    return bytes(field)


def test_segment_length_is_needed():
    second_tag = make_tag(2, 7)
    one = [(1, 0, b"\xaa\xbb" + bytes([second_tag >> 16, 0x00, 0x07]) + b"\xcc")]
    two = [(1, 0, b"\xaa\xbb"), (2, 7, b"\xcc")]
    assert data_field_without_length(one) == data_field_without_length(two)

    frames = []
    for packets in (one, two):
        packer = Packer(7)
        for stream, sequence, payload in packets:
            packer.pack(make_tag(stream, sequence), payload)
        packer.close_early()
        frames.append(packer.closed)
    assert frames[0][0].data_field != frames[1][0].data_field
    assert [(p.stream, p.sequence, p.payload) for p in receive(frames[0])] == one
    assert [(p.stream, p.sequence, p.payload) for p in receive(frames[1])] == two


# CRC-8
def crc_by_division(message):
    remainder = int.from_bytes(message, "big") << 8
    for bit in range(remainder.bit_length() - 1, 7, -1):
        if remainder >> bit & 1:
            remainder ^= 0x1D5 << (bit - 8)
    return remainder


def test_crc8_by_hand():
    # x^8 = x^7 + x^6 + x^4 + x^2 + 1 modulo the polynomial
    assert crc8(b"\x01") == 0b11010101
    # x^9 = x^8 + x^7 + x^5 + x^3 + x = x^6 + x^5 + x^4 + x^3 + x^2 + x + 1
    assert crc8(b"\x02") == 0b01111111
    # x^16: 0xD5 doubled eight times, reduced at each carry (7F FE 29 52 A4 9D EF 0B)
    assert crc8(b"\x01\x00") == 0x0B
    assert crc8(bytes(9)) == 0
    assert crc8(b"123456789") == 0xBC


def test_crc8_against_division():
    rng = random.Random(8)
    for _ in range(200):
        message = rng.randbytes(9)
        assert crc8(message) == crc_by_division(message)


def test_crc8_vectors():
    lines = (CASES / "crc8.hex").read_text().split()
    assert len(lines) >= 32
    syncds = set()
    for line in lines:
        assert len(line) == 20
        header = bytes.fromhex(line)
        assert header[:4] == bytes([0x60, 0, 0, 0]) and header[6] == 0
        assert crc_by_division(header[:9]) == header[9]
        syncds.add((header[7] << 8) | header[8])
    assert NO_SYNC in syncds and 0 in syncds
    full = {(int(line[8:12], 16)) for line in lines}
    assert {data_capacity(modcod) * 8 for modcod in VALID_MODCODS} <= full


# receiver checks
def valid_frames():
    packer = Packer(7)
    packer.pack(make_tag(4, 1), bytes(range(1, 101)))
    packer.pack(make_tag(5, 2), bytes(range(1, 201)) * 8)
    packer.pack(make_tag(6, 3), b"\x01" * 10)
    packer.close_early()
    return packer.closed


def corrupt(index, change, crc=True):
    frames = valid_frames()
    data = bytearray(frames[index].data)
    change(data)
    if crc:
        fix_crc(data)
    frames[index].data = bytes(data)
    return frames


CORRUPTIONS = {
    "MATYPE-1": (0, lambda d: d.__setitem__(0, 0x70), True),
    "MATYPE-2": (0, lambda d: d.__setitem__(1, 0x01), True),
    "UPL": (0, lambda d: d.__setitem__(3, 0x01), True),
    "SYNC is": (0, lambda d: d.__setitem__(6, 0x47), True),
    "CRC-8": (0, lambda d: d.__setitem__(9, d[9] ^ 0x01), False),
    "DFL 11640": (0, lambda d: set_dfl(d, 11640), True),
    "DFL 11631": (0, lambda d: set_dfl(d, 11631), True),
    "SYNCD 8 but no packet": (0, lambda d: set_syncd(d, 8), True),
    "SYNCD 65528": (1, lambda d: set_syncd(d, 65528), True),
    "padding": (1, lambda d: d.__setitem__(len(d) - 1, 0x01), True),
    "flags": (0, lambda d: d.__setitem__(10, d[10] | 0x20), True),
    "stream 20": (0, lambda d: d.__setitem__(10, 20), True),
    "segment length 0": (0, lambda d: (d.__setitem__(13, 0), d.__setitem__(14, 0)), True),
    "runs past DFL": (0, lambda d: d.__setitem__(13, 0x7F), True),
    "does not fill": (0, lambda d: d.__setitem__(13, 0x80), True),
    "too few for a packet": (1, lambda d: set_dfl(d, (d[4] << 8 | d[5]) + 24), True),
    "while a packet continues": (1, lambda d: set_syncd(d, 0), True),
}


def test_receiver_accepts_valid_frames():
    assert len(receive(valid_frames())) == 3


@pytest.mark.parametrize("message", CORRUPTIONS)
def test_receiver_rejects(message):
    index, change, crc = CORRUPTIONS[message]
    with pytest.raises(FrameError, match=message):
        receive(corrupt(index, change, crc))


def test_receiver_rejects_frame_length():
    frame = valid_frames()[0]
    with pytest.raises(FrameError, match="expected 1464"):
        CarrierReceiver().take(frame.data[:-1], 7)
    with pytest.raises(FrameError, match="no short frame"):
        CarrierReceiver().take(frame.data, 11)


def test_receiver_rejects_beats():
    beats = frame_beats(valid_frames()[0])
    bad_keep = list(beats)
    bad_keep[3] = (bad_keep[3][0], 0b01, 7, False)
    with pytest.raises(FrameError, match="tkeep 01 on a middle beat"):
        frames_from_beats(bad_keep)
    bad_user = list(beats)
    bad_user[5] = (bad_user[5][0], 0b11, 8, False)
    with pytest.raises(FrameError, match="tuser changed"):
        frames_from_beats(bad_user)
    early_last = list(beats[:100])
    early_last[-1] = (early_last[-1][0], 0b11, 7, True)
    with pytest.raises(FrameError, match="frame of 200 bytes"):
        frames_from_beats(early_last)
    with pytest.raises(FrameError, match="inside a frame"):
        frames_from_beats(beats[:-1])


def test_receiver_rejects_unfinished_packet():
    packer = Packer(7)
    packer.pack(make_tag(0, 0), bytes(2000))
    with pytest.raises(FrameError, match="inside a packet"):
        receive(packer.closed)


def test_stream_order_window():
    order = StreamOrder(window=64)
    assert order.add(Packet(1, 63, b"")) == []
    with pytest.raises(FrameError, match="outside the window"):
        order.add(Packet(1, 64, b""))
    with pytest.raises(FrameError, match="received twice"):
        order.add(Packet(1, 63, b""))
    released = [order.add(Packet(1, sequence, b"")) for sequence in range(63)]
    assert [p.sequence for p in released[-1]] == list(range(62, 64))
    with pytest.raises(FrameError, match="outside the window"):
        order.add(Packet(1, 5, b""))


def test_stream_order_wait():
    order = StreamOrder()
    order.add(Packet(2, 2, b""), cycle=100)
    order.add(Packet(2, 1, b""), cycle=120)
    late = Packet(2, 0, b"")
    assert [p.sequence for p in order.add(late, cycle=250, limit=150)] == [0, 1, 2]
    assert late.wait == 150
    assert order.released[2][1].wait == 20
    order.add(Packet(2, 4, b""), cycle=300)
    with pytest.raises(FrameError, match="waited 51 cycles, limit 50"):
        order.add(Packet(2, 3, b""), cycle=351, limit=50)


def test_wait_limit_example():
    # Reorder window example: 1,500 bytes at ModCod 1 and 16 cycles a word, skew 64
    assert wait_limit(64, 0x0400, 1505, frames=5) == 6335
    assert wait_limit(64, 0x0400, 1505, frames=5, unlanded=383) == 6335 + 1532


# selector
def test_charge_is_cost_quarter_per_byte():
    selector = Selector()
    selector.set_masks([0b0001])
    selector.step(charges={0: 9})
    assert selector.finish[0] == 9 * 0x80
    assert selector.finish[0] / 256 == 9 * 2.0 / 4
    assert selector.outstanding[0] == 9
    selector.step(credits={0: (2, 0)})
    assert selector.finish[0] == 7 * 0x80
    selector.step(credits={0: (7, 0)})
    assert (selector.finish[0], selector.outstanding[0]) == (0, 0)


def test_finish_cleared_when_empty():
    selector = Selector()
    selector.set_masks([0b0001])
    selector.step(charges={0: 4})
    selector.cost[0][0] = 100
    selector.step(credits={0: (2, 0)})
    assert selector.finish[0] == 4 * 0x80 - 2 * 100
    selector.step(credits={0: (2, 0)})
    assert (selector.finish[0], selector.outstanding[0]) == (0, 0)


def test_finish_saturates_at_zero_and_overhead_holds():
    selector = Selector(overhead_latency=3)
    selector.set_masks([0b0001])
    selector.step(charges={0: 1})
    selector.step(overheads={0: (10, 0)})
    assert not selector.eligible[0]
    selector.step(credits={0: (2, 0)})
    assert selector.finish[0] == 0 and selector.outstanding[0] == 9
    assert not selector.eligible[0]
    selector.step()
    assert not selector.eligible[0]
    selector.step()
    assert selector.finish[0] == 10 * 0x80
    assert selector.eligible[0]


def test_choice_lowest_finish_and_ties():
    selector = Selector()
    selector.set_masks([0b1111])
    selector.step(charges={0: 30, 1: 10, 2: 10, 3: 20})
    assert selector.choose(0b1111) == 1
    assert selector.choose(0b1101) == 2
    assert selector.choose(0b1001) == 3
    assert selector.choose(0b0000) is None


def test_skew_eligibility_over_active_carriers():
    selector = Selector()
    selector.set_masks([0b0011])
    selector.skew = [10, 0, 0, 0]
    selector.step(charges={0: 25, 1: 5})
    assert selector.finish[0] - selector.finish[1] == 10 * 256
    assert selector.eligible[:2] == [True, True]
    selector.skew[0] = 9
    selector.evaluate()
    assert selector.eligible[:2] == [False, True]
    assert selector.choose(0b0001) is None

    # idle carriers 2 and 3 hold no mask, so their F of 0 does not count
    selector.skew = [0, 0, 0, 0]
    selector.step(charges={1: 20})
    assert selector.finish[0] == selector.finish[1]
    assert selector.eligible[:2] == [True, True]
    assert selector.eligible[2:] == [False, False]


def test_rebuild_on_setting_switch():
    selector = Selector(rebuild_cycles=2)
    selector.set_masks([0b0001])
    selector.step(charges={0: 100})
    selector.step(switches={0: (60, 0x100)})
    assert selector.finish[0] == 60 * 0x80 + 40 * 0x100
    assert not selector.eligible[0]
    selector.step(credits={0: (2, 0)})
    assert selector.finish[0] == 58 * 0x80 + 40 * 0x100
    selector.step(credits={0: (2, 1)}, charges={0: 1})
    assert selector.finish[0] == 58 * 0x80 + 39 * 0x100
    assert selector.eligible[0]


# tag log
def test_tag_log_overwrites_within_a_frame():
    carrier = Carrier(0, 16)
    carrier.packer.pending_modcod = 10
    for sequence in range(300):
        carrier.packer.pack(make_tag(sequence % 16, sequence), b"\x00")
    carrier.packer.close_early()
    per_frame = data_capacity(10) // 6
    assert per_frame == 294
    assert carrier.read(config.FRAMES) == 2
    assert carrier.read(config.LOGLOST) == per_frame - SLOTS
    newest_a = carrier.read(config.FRAMEA)
    newest_b = carrier.read(config.FRAMEB)
    older_a = carrier.read(config.FRAMEA + 2)
    older_b = carrier.read(config.FRAMEB + 2)
    assert newest_a == (1 << 30) | (per_frame % SLOTS)
    assert newest_b == (10 << 16) | 6
    assert older_a == (1 << 31) | (1 << 30) | 0
    assert older_b == (10 << 16) | per_frame
    assert carrier.read(config.FRAMEA + 4) == 0
    last = make_tag(299 % 16, 299)
    slot = 299 % SLOTS
    assert carrier.read(config.LOG + 2 * slot) == last >> 8
    assert carrier.read(config.LOG + 2 * slot + 1) == ((last & 0xFF) << 8) | 1
    assert carrier.read(config.SPKTS + 11) == 19
    assert carrier.read(config.SBYTES + 11) == 19


def test_tag_log_marks_frames_overwritten_later():
    carrier = Carrier(0, 16)
    packer = carrier.packer
    for sequence in range(100):
        packer.pack(make_tag(1, sequence), b"\x00")
    packer.close_early()
    packer.pack(make_tag(2, 0), bytes(data_capacity(7) - 5))
    packer.pack(make_tag(2, 1), bytes(data_capacity(7) - 5))
    for sequence in range(100, 126):
        packer.pack(make_tag(1, sequence), b"\x00")
    assert carrier.read(config.FRAMEA + 4) == (1 << 30) | 0
    assert carrier.read(config.FRAMEB + 4) == (7 << 16) | 100
    packer.pack(make_tag(1, 126), b"\x00")
    assert carrier.read(config.FRAMEA + 4) == (1 << 31) | (1 << 30) | 0
    assert carrier.read(config.FRAMEA + 2) == (1 << 30) | 100
    assert carrier.read(config.FRAMEB + 2) == (7 << 16) | 1
    assert carrier.read(config.LOGLOST) == 0
    assert carrier.read(config.FRAMEA + 6) == 0
    assert carrier.read(0x3FF) == 0

    # slot numbers wrap at 128
    packer.close_early()
    packer.pack(make_tag(3, 0), b"\x00")
    packer.close_early()
    assert carrier.read(config.FRAMEA) == (1 << 30) | (129 % SLOTS)


def test_tag_log_unwritten_slot_is_unknown():
    model = Holbaek()
    model.send(config_beats([config.read(config.carrier_address(0, config.LOG + 7))]))
    model.run()
    with pytest.raises(ValueError, match="not written since reset"):
        model.replies[0].data


# configuration
HAND_REPLIES = [
    (config.read(0x0000), "800048420001"),
    (config.read(0x0001), "800100000020"),
    (config.read(0x0011), "801100800080"),
    (config.write(0x0011, 0x1234), None),
    (config.read(0x0011), "801100801234"),
    (config.read(0x0010), "801000000707"),
    (config.write(0x0014, 0x0009), None),
    (config.read(0x0014), "801400008907"),
    (config.read(0x0016), "80160000ffff"),
    (config.write(0x0103, 0x0006), None),
    (config.read(0x0103), "810300000006"),
    (config.read(0x0033), "803300000000"),
    (config.read(0x0020), "c02000000000"),
    (config.read(0x3fff), "ffff00000000"),
    (config.command(config.OP_RESERVED, 0x0000), None),
    (config.write(0x0001, 0x0020), None),
    (config.write(0x0018, 0x0017), None),
    (config.write(0x1000, 0x0001), None),
    (config.read(0x0004), "800400000004"),
]


def test_config_replies_by_hand():
    model = Holbaek()
    model.send(config_beats([word for word, _ in HAND_REPLIES]))
    model.run()
    assert [reply.data.hex() for reply in model.replies] == [reply for _, reply in HAND_REPLIES if reply]
    assert model.config_errors == 4


def test_config_partial_keep_beats():
    model = Holbaek()
    beats = [
        Beat(config.read(0x0000), 0b0111, 1 << 5),
        Beat(config.read(0x0001), 0b1111, 1 << 5),
        Beat(config.read(0x0000), 0b0001, 1 << 5, True),
        Beat(config.read(0x0004), 0b1111, 1 << 5, True),
    ]
    model.send(beats)
    model.run()
    assert [reply.data.hex() for reply in model.replies] == ["800100000020", "800400000002"]
    assert model.keep_errors == 1


def test_cases_are_current():
    for name, text in case_files().items():
        assert (CASES / name).read_text() == text, f"{name} is out of date, run model/gen_cases.py"


def test_config_cases_structure():
    commands = [int(line, 16) for line in (CASES / "config_commands.hex").read_text().split()]
    replies = bytes(int(line, 16) for line in (CASES / "config_replies.hex").read_text().split())
    reads = [word for word in commands if word >> 30 == config.OP_READ]
    assert len(replies) == 6 * len(reads)
    for index, word in enumerate(reads):
        reply = replies[6 * index:6 * index + 6]
        address = (word >> 16) & 0x3FFF
        assert reply[0] & 0x3F == address >> 8 and reply[1] == address & 0xFF
        assert reply[0] >> 6 in (0b10, 0b11)
    assert replies[:6].hex() == "800048420001"
    assert replies[-6:].hex() == "800400000007"
    assert (commands[-1] >> 16) & 0x3FFF == config.CONFIG_ERRORS


# ingress
def test_drops_and_keep_errors():
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + 0, 0b0001)]))
    model.send(data_beats(1, b"masked out"))
    model.send(data_beats(16, b"no such stream"))
    model.send(data_beats(31, b"no such stream"))
    model.send([Beat(0x04030201, 0b0111, 0), Beat(0x08070605, 0b0101, 0, True)])
    model.send([Beat(0x0C0B0A09, 0b0000, 0, True)])
    model.send([Beat(0x100F0E0D, 0b1000, 0, True)])
    model.send([Beat(0x14131211, 0b0011, 0, True)])
    model.send([Beat(0x18171615, 0b1111, 0), Beat(0x1C1B1A19, 0b0001, 0, True)])
    model.send([Beat(0x24232221, 0b1010, 1), Beat(0x28272625, 0b0000, 1, True)])
    model.send(config_beats([config.write(config.MASK + 1, 0b0001)]))
    model.send(data_beats(1, b"now accepted"))
    model.run()

    assert model.dropped == 4
    assert model.keep_errors == 6
    assert model.sequence[:2] == [5, 1]
    assert model.packets[:2] == [5, 1]
    packets = receive(model.frames(0))
    assert [(p.stream, p.sequence, p.payload) for p in packets] == [
        (0, 0, bytes(range(1, 8))),
        (0, 1, bytes([9])),
        (0, 2, bytes([13, 14, 15, 16])),
        (0, 3, bytes([17, 18])),
        (0, 4, bytes([21, 22, 23, 24, 25])),
        (1, 0, b"now accepted"),
    ]


def test_sequence_numbers_back_to_back_and_wrap():
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + 2, 0b0100)]))
    for index in range(5):
        model.send(data_beats(2, bytes([index])))
    model.run()
    model.sequence[2] = 0xFFFE
    for index in range(3):
        model.send(data_beats(2, bytes([index])))
    model.send(config_beats([config.read(config.SEQ + 2), config.read(config.PKTS + 2)]))
    model.run()
    assert [p.sequence for p in receive(model.frames(2))] == [0, 1, 2, 3, 4, 0xFFFE, 0xFFFF, 0]
    assert [reply.value for reply in model.replies] == [1, 8]


def test_mask_write_applies_to_next_packet():
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + 3, 0b0001)]))
    model.send(data_beats(3, bytes(40)))
    model.send(config_beats([config.write(config.MASK + 3, 0b1000)]))
    model.send(data_beats(3, bytes(40)))
    model.run()
    assert [packet.carrier for packet in model.accepted] == [0, 3]


# block
def run_traffic(model, rng, packets, streams=16):
    for _ in range(packets):
        stream = rng.randrange(streams)
        length = rng.choice([1, 3, 4, 5, 17, 64, rng.randint(1, 2000)])
        for beat in data_beats(stream, rng.randbytes(length)):
            model.send([beat] + [None] * (rng.randint(1, 3) if rng.random() < 0.05 else 0))


def arrivals(model):
    events = []
    for c in range(4):
        receiver = CarrierReceiver(carrier=c)
        sent = model.carriers[c].sent
        for entry in sent:
            for packet in receiver.take(entry.frame.data, entry.frame.modcod):
                events.append((sent[packet.frame].byte_cycle(packet.end - 1), packet))
        events += [(model.cycle, packet) for packet in receiver.finish()]
    return sorted(events, key=lambda event: event[0])


def reorder_limit(model, packet):
    """T of the Reorder window for a received packet, with the overhead of frames
    ahead of it that closed in or after the cycle of its choice."""
    accepted = next(a for a in model.accepted if (a.stream, a.sequence) == (packet.stream, packet.sequence))
    carrier = packet.carrier
    sent = model.carriers[carrier].sent
    unlanded = sum(entry.frame.overhead for entry in sent[:packet.first_frame] if entry.closed >= accepted.cycle)
    cost = model.selector.cost[carrier][sent[packet.first_frame].frame.setting]
    frames = packet.frame - packet.first_frame + 1
    return wait_limit(model.selector.skew[carrier], cost, len(packet.payload) + 5, frames, unlanded)


def check_reorder_waits(model):
    order = StreamOrder()
    waits = []
    for cycle, packet in arrivals(model):
        order.add(packet, cycle, reorder_limit(model, packet))
        waits.append(packet.wait)
    assert order.waiting() == 0
    return waits


def test_block_random_traffic():
    rng = random.Random(11)
    model = Holbaek(ready=[paced(1, 1), paced(1, 2), paced(2, 3), paced(1, 3)])
    masks = [rng.randint(1, 15) for _ in range(16)]
    commands = [config.write(config.MASK + s, masks[s]) for s in range(16)]
    commands += [config.write(config.modcod_address(c), modcod) for c, modcod in enumerate((7, 3, 10, 4))]
    model.send(config_beats(commands))
    run_traffic(model, rng, 300)

    # F is the cost-weighted sum of the bytes outstanding once no overhead charge is in flight
    while not model.idle():
        model.step()
        for c in range(4):
            if not model.selector.overhead_pipe[c]:
                assert model.selector.finish[c] == model.selector.outstanding[c] * 0x80

    order = StreamOrder()
    for _, packet in arrivals(model):
        order.add(packet)
    expected = {(a.stream, a.sequence): bytes(a.payload) for a in model.accepted}
    received = {(p.stream, p.sequence): p.payload for stream in order.released for p in stream}
    assert received == expected and order.waiting() == 0
    assert all(masks[a.stream] >> a.carrier & 1 for a in model.accepted)
    assert model.selector.finish == [0] * 4 and model.selector.outstanding == [0] * 4
    assert [{frame.modcod for frame in model.frames(c)} for c in range(4)] == [{7}, {3}, {10}, {4}]
    for c, carrier in enumerate(model.carriers):
        mine = [a for a in model.accepted if a.carrier == c]
        assert sum(carrier.stream_packets) == len(mine)
        assert sum(carrier.stream_bytes) == sum(len(a.payload) for a in mine)
        assert carrier.read(config.FRAMES) == len(carrier.sent)


def uncredited(entries, cycle):
    """Bytes of these sent frames whose credit has not arrived by a cycle."""
    waiting = 0
    for entry in entries:
        length = len(entry.frame.data)
        moved = sum(min(2, length - 2 * index) for index, beat in enumerate(entry.beats) if beat < cycle)
        waiting += length - moved
    return waiting


def test_modcod_switch_under_load():
    rng = random.Random(12)
    model = Holbaek(ready=[paced(1, 2)] * 4)
    model.send(config_beats([config.write(config.MASK + s, 0b1111) for s in range(16)]))
    run_traffic(model, rng, 80)
    for _ in range(3000):
        model.step()
    model.send(config_beats([config.write(config.cost_address(1), 0x0100), config.write(config.modcod_address(1), 2)]))
    run_traffic(model, rng, 80)
    overheads = []
    rebuilt = []
    second_sent = False
    while not model.idle():
        model.step()
        if model.carriers[1].overhead is not None:
            overheads.append(model.cycle - 1)
        if model.switches and model.switches[-1][0] == model.cycle - 1:
            old = model.switches[-1][4]
            outstanding = model.selector.outstanding[1]
            old_cost, new_cost = [(0x80, 0x100), (0x100, 0xC0)][len(rebuilt)]
            rebuilt.append(model.selector.finish[1] == old * old_cost + (outstanding - old) * new_cost)
            if not second_sent:
                model.send(config_beats([config.write(config.cost_address(1), 0xC0), config.write(config.modcod_address(1), 4)]))
                run_traffic(model, rng, 40)
                second_sent = True

    # each switch comes more than 8 cycles after an overhead report and after the oldest frames are credited
    assert [switch[1:4] for switch in model.switches] == [(1, 2, 0x0100), (1, 4, 0x00C0)]
    assert rebuilt == [True, True]
    for cycle, _, _, _, old in model.switches:
        assert cycle - max(overhead for overhead in overheads if overhead <= cycle) > 8
    first, second = model.switches[0][0], model.switches[1][0]
    sent = model.carriers[1].sent
    assert uncredited([entry for entry in sent if entry.frame.modcod == 7], first) == model.switches[0][4] > 0
    assert uncredited([entry for entry in sent if entry.frame.modcod == 2], second) == model.switches[1][4]
    assert uncredited([entry for entry in sent if entry.frame.modcod == 7], second) == 0

    modcods = [frame.modcod for frame in model.frames(1)]
    assert modcods == [7] * modcods.count(7) + [2] * modcods.count(2) + [4] * modcods.count(4)
    order = StreamOrder()
    for _, packet in arrivals(model):
        order.add(packet)
    assert sum(len(stream) for stream in order.released) == len(model.accepted)
    model.send(config_beats([config.read(config.modcod_address(1)), config.read(config.cost_address(1))]))
    model.run()
    assert [reply.value for reply in model.replies] == [0x0404, 0x00C000C0]
    assert model.selector.finish == [0] * 4 and model.selector.outstanding == [0] * 4


def test_reset_in_mid_traffic():
    rng = random.Random(13)
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + s, 0b0011) for s in range(16)]))
    model.send(data_beats(0, b"before reset"))
    run_traffic(model, rng, 40)
    for _ in range(500):
        model.step()
    assert not model.idle()
    model.reset()
    model.send(config_beats([config.read(config.MASK + 0), config.write(config.MASK + 0, 0b0100)]))
    model.send(data_beats(0, b"first after reset"))
    model.send(config_beats([config.read(config.SEQ + 0), config.read(config.FRAMES + config.CARRIER_WINDOW)]))
    model.run()
    assert [reply.value for reply in model.replies] == [0, 1, 0]
    assert [(p.stream, p.sequence, p.payload) for p in receive(model.frames(2))] == [(0, 0, b"first after reset")]
    assert model.carriers[2].read(config.FRAMES) == 1
    assert [split_packet_header(model.frames(2)[0].data_field[:5])] == [(make_tag(0, 0), 0, 17)]
    assert baseband_header(22 * 8, 0) == model.frames(2)[0].data[:HEADER_BYTES]


def test_early_close_waits_for_the_whole_packet():
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + 0, 0b0001)]))
    payload = random.Random(14).randbytes(1000)
    for beat in data_beats(0, payload):
        model.send([beat, None, None, None])
    model.run()
    frames = model.frames(0)
    assert len(frames) == 1
    assert (frames[0].dfl, frames[0].syncd, frames[0].overhead) == (1005 * 8, 0, 10 + 1454 - 1005)
    assert receive(frames)[0].payload == payload


def two_frame_skew_run():
    rng = random.Random(3)
    rates = [(1, 1), (1, 2), (1, 3), (1, 4)]
    modcods = [1, 4, 7, 10]
    model = Holbaek(ready=[paced(*rate) for rate in rates])
    commands = [config.write(config.MASK + 0, 0b1111)]
    for c, (numerator, denominator) in enumerate(rates):
        frame_time = (frame_length(modcods[c]) + 1) // 2 * denominator // numerator
        commands += [
            config.write(config.cost_address(c), 0x80 * denominator // numerator),
            config.write(config.modcod_address(c), modcods[c]),
            config.write(config.skew_address(c), 2 * frame_time),
        ]
    model.send(config_beats(commands))
    for _ in range(1500):
        model.send(data_beats(0, rng.randbytes(1)))
    model.run()
    return model


def test_reorder_wait_with_two_frame_skew():
    waits = check_reorder_waits(two_frame_skew_run())
    assert max(waits) > 0


def test_reorder_wait_behind_a_long_packet():
    model = Holbaek(ready=[paced(1, 1), paced(1, 8), None, None])
    model.send(config_beats([
        config.write(config.MASK + 0, 0b0011),
        config.write(config.MASK + 1, 0b0001),
        config.write(config.modcod_address(0), 10),
        config.write(config.cost_address(1), 0x0400),
        config.write(config.modcod_address(1), 1),
        config.write(config.skew_address(0), 64),
        config.write(config.skew_address(1), 64),
    ]))
    model.send([None] * 20)

    # a packet of stream 1 opens a frame on carrier 0 just before the long packet,
    # which goes to the idle carrier 1 and is overtaken by the one-byte packets after it
    model.send(data_beats(1, bytes(1)))
    model.send(data_beats(0, random.Random(15).randbytes(1500)))
    for index in range(3000):
        model.send(data_beats(0, bytes([index & 0xFF])))
    model.run()
    long_packet = model.accepted[1]
    assert (long_packet.stream, long_packet.sequence, long_packet.carrier) == (0, 0, 1)
    waits = check_reorder_waits(model)
    overtaken_by = sum(1 for a in model.accepted[2:] if a.carrier == 0)
    assert max(waits) > 5000 and overtaken_by > 64


@pytest.mark.xfail(
    strict=True,
    reason="two frame times of skew let one stream's one-byte packets overtake by more than 64",
)
def test_reorder_window_with_two_frame_skew():
    model = two_frame_skew_run()
    order = StreamOrder(window=64)
    for _, packet in arrivals(model):
        order.add(packet)


def test_setting_waits_after_an_overhead_report():
    model = Holbaek()
    model.send(config_beats([config.write(config.MASK + 0, 0b0001)]))
    model.send(data_beats(0, bytes(100)))
    model.send(config_beats([config.write(config.modcod_address(0), 4)]))
    for beat in data_beats(0, bytes(4000)):
        model.send([beat, None, None, None])
    model.send([None] * 20)
    model.send(data_beats(0, bytes(100)))
    model.run()
    modcods = [frame.modcod for frame in model.frames(0)]
    assert modcods == [7, 7, 7, 7, 4]
    assert model.frames(0)[1].syncd == 0 and model.frames(0)[2].syncd == NO_SYNC


def test_setting_waits_for_older_frames_credited():
    model = Holbaek(ready=[paced(1, 8), None, None, None])
    model.send(config_beats([config.write(config.MASK + 0, 0b0001)]))
    model.send(data_beats(0, bytes(200)))
    model.send([None] * 20)
    model.send(config_beats([config.write(config.modcod_address(0), 4)]))
    model.send([None] * 20)
    model.send(data_beats(0, bytes(199)))
    model.send(config_beats([config.write(config.modcod_address(0), 2)]))
    model.send(data_beats(0, bytes(1500)))
    model.send([None] * 15000)
    model.send(data_beats(0, bytes(10)))
    model.run()

    # the second frame fills on a word boundary, and the third opens as the first
    # one sends its last beat, one cycle before that beat's credit
    frames = model.frames(0)
    assert [frame.modcod for frame in frames] == [7, 4, 4, 2]
    assert [frame.setting for frame in frames] == [0, 1, 1, 0]
    assert frames[2].syncd != 0
    assert model.switches[1][0] > model.carriers[0].sent[0].end
