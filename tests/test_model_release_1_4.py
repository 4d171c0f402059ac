import pytest

from model import config
from model.holbaek_model import Beat, Holbaek, config_beats, data_beats

RELEASES = [(config.REVISION_1_3, 3), (config.REVISION_1_4, 1)]


def three_bad_beats(stream, user_flag=0):
    user = (user_flag << 5) | stream
    return [
        Beat(0x04030201, 0b0111, user),
        Beat(0x08070605, 0b1111, user),
        Beat(0x0C0B0A09, 0b1101, user),
        Beat(0x100F0E0D, 0b0101, user, True),
    ]


def keep_errors_read(model):
    model.send(config_beats([config.read(config.KEEP_ERRORS)]))
    model.run()
    return model.replies[-1].value


@pytest.mark.parametrize("revision, count", RELEASES)
def test_packet_with_three_bad_beats(revision, count):
    model = Holbaek(revision=revision)
    model.send(config_beats([config.write(config.MASK + 0, 0b0001)]))
    model.send(three_bad_beats(0))
    assert keep_errors_read(model) == count
    assert model.keep_errors == count
    assert model.sequence[0] == 1


@pytest.mark.parametrize("revision, count", RELEASES)
def test_dropped_and_configuration_packets(revision, count):
    model = Holbaek(revision=revision)
    model.send(three_bad_beats(9))
    model.send(three_bad_beats(0, user_flag=1))
    assert keep_errors_read(model) == 2 * count
    assert model.dropped == 1
    assert model.config_errors == 3


def test_one_count_for_each_packet():
    model = Holbaek(revision=config.REVISION_1_4)
    model.send(config_beats([config.write(config.MASK + 2, 0b0010)]))
    model.send(data_beats(2, b"clean packet"))
    model.send([Beat(0x44332211, 0b0000, 2, True)])
    model.send([Beat(0x44332211, 0b0111, 2), Beat(0x88776655, 0b1010, 2, True)])
    model.send(data_beats(2, b"another clean one"))
    assert keep_errors_read(model) == 2
    assert model.packets[2] == 4


def test_count_rises_at_the_first_bad_beat():
    model = Holbaek(revision=config.REVISION_1_4)
    model.send([
        Beat(config.read(config.ID), 0b0011, 1 << 5),
        Beat(config.read(config.KEEP_ERRORS), 0b1111, 1 << 5),
        Beat(config.read(config.ID), 0b0001, 1 << 5),
        Beat(config.read(config.KEEP_ERRORS), 0b1111, 1 << 5, True),
    ])
    model.run()
    assert [reply.value for reply in model.replies] == [1, 1]
    assert model.keep_errors == 1


def test_count_clears_at_reset():
    model = Holbaek(revision=config.REVISION_1_4)
    model.send(three_bad_beats(9))
    model.run()
    assert model.keep_errors == 1
    model.reset()
    assert keep_errors_read(model) == 0
    model.send(three_bad_beats(9))
    assert keep_errors_read(model) == 1


@pytest.mark.parametrize("revision, reply", [
    (config.REVISION_1_3, "800048420001"),
    (config.REVISION_1_4, "800048420002"),
])
def test_id_revision_field(revision, reply):
    model = Holbaek(revision=revision)
    model.send(config_beats([config.read(config.ID)]))
    model.run()
    assert model.replies[0].data.hex() == reply


def test_default_is_release_1_3():
    model = Holbaek()
    assert model.revision == config.REVISION_1_3
    model.send(config_beats([config.read(config.ID)]))
    model.send(three_bad_beats(9))
    assert keep_errors_read(model) == 3
    assert model.replies[0].value == 0x48420001
