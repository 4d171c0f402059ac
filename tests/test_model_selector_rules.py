import random

import pytest

from model import config
from model.carrier import paced
from model.frames import NORMAL, SHORT, data_capacity, setting_code
from model.holbaek_model import Holbaek, config_beats, data_beats
from model.selector import (GRANT_RULES, GRANT_RULES_2_1, LONG_PACKET_BYTES, OVERHEAD_LATENCY, REQUEST_RULES,
                            WAIT_BITS, Selector, fill_sent, room_for)

FULL_FRAME = 1454 + 10 - 9


def loaded_selector(mask=0b1111, charges=None, rules=GRANT_RULES):
    """Carriers of the mask with 9 bytes each (charges, where given), taken from data words of a
    stream with that mask, which the select stage then keeps as the last data word's mask."""
    selector = Selector(rules=rules)
    selector.set_masks([mask])
    selector.step(charges=charges or {c: 9 for c in range(4) if (mask >> c) & 1}, word_valid=True, word_mask=mask)
    return selector


def request(selector, carriers, word_valid, ingress_busy=False, **events):
    selector.closing = [c in carriers for c in range(4)]
    selector.step(word_valid=word_valid, ingress_busy=ingress_busy, **events)


def settled(selector, cycles=8):
    for _ in range(cycles):
        selector.step()


def roomy_selector(short=(), mask=0b1111):
    """Carriers with 9 bytes each and their rooms worked out; those in short have a pending data
    field of 100 bytes and so no room for a long packet."""
    selector = loaded_selector(mask)
    selector.pending_data = [100 if c in short else 1454 for c in range(4)]
    settled(selector)
    assert [selector.long_room(c) for c in range(4)] == [c not in short for c in range(4)]
    return selector


# early close grants after release 2.1: the four rules of the interface's Early close
def test_rule_2_the_highest_asking_carrier_with_room_for_a_long_packet_waits():
    selector = roomy_selector(short={3})
    request(selector, {0, 1, 2, 3}, False, ingress_busy=True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, True, False, True]
    assert selector.eligible[2] and not selector.eligible[3]
    assert selector.choose(0b1111) == 2

    # with ingress empty it waits while the others are held
    for _ in range(4):
        request(selector, {2}, False)
        assert not selector.close_granted[2]


def test_rule_1_a_free_carrier_with_room_lets_every_request_through():
    selector = roomy_selector()
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 1
    assert selector.close_granted == [True, True, True, False]


def test_a_pending_setting_keeps_a_free_carrier_from_rule_1():
    selector = roomy_selector()
    selector.setting_pending = [False, False, False, True]
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, True, False, False]


def test_a_full_bank_keeps_a_free_carrier_from_rule_1():
    selector = roomy_selector()
    selector.room_first = [True, True, True, False]
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, True, False, False]


def test_rule_3_a_free_carrier_without_room_for_a_long_packet():
    selector = roomy_selector(short={0, 1, 2, 3})
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 3
    assert selector.close_granted == [True, True, True, False]


def test_rule_2_goes_ahead_of_rule_3():
    selector = roomy_selector(short={0, 2, 3})
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, False, True, False]


def test_rule_4_the_highest_that_can_take_a_first_word_waits():
    selector = roomy_selector(short={0, 1, 2, 3})
    selector.room_first = [True, True, True, False]
    request(selector, {0, 1, 2, 3}, True)
    assert selector.grant_rule == 4
    assert selector.close_granted == [True, True, False, True]


def test_rule_4_with_no_carrier_that_can_take_a_first_word_grants_all():
    selector = roomy_selector(short={0, 1, 2, 3})
    selector.room_first = [False] * 4
    request(selector, {0, 1, 2, 3}, True)
    assert selector.grant_rule == 4
    assert selector.close_granted == [True] * 4


def test_ingress_empty_waits_only_while_another_carrier_is_held_or_asks():
    # four in step with ingress empty: the others ask, so carrier 3 waits
    selector = roomy_selector()
    request(selector, {0, 1, 2, 3}, False)
    assert selector.close_granted == [True, True, True, False]

    # a lone request that a word would hold is granted with ingress empty
    selector = roomy_selector()
    selector.room_first = [False, False, False, True]
    request(selector, {3}, False, ingress_busy=True)
    assert selector.grant_rule == 2
    assert not selector.close_granted[3]
    request(selector, {3}, False)
    assert selector.close_granted[3]


def test_lone_active_carrier_never_waits():
    selector = roomy_selector(mask=0b0100)
    request(selector, {2}, True)
    assert selector.close_granted[2]


def test_a_full_frame_holds_nothing():
    selector = roomy_selector()
    request(selector, {0}, True, overheads={1: (FULL_FRAME, 0)})
    assert selector.close_granted[0]
    assert selector.eligible[1]
    assert selector.choose(0b0010) == 1


def test_a_granted_close_holds_until_its_charge_lands():
    selector = roomy_selector()
    request(selector, {0}, True)
    assert selector.close_granted[0] and not selector.eligible[0]
    request(selector, set(), False)
    request(selector, set(), False, overheads={0: (FULL_FRAME, 0)})
    assert not selector.granted[0]
    for _ in range(OVERHEAD_LATENCY):
        assert not selector.eligible[0]
        request(selector, set(), False)
    assert selector.eligible[0]


def test_a_later_charge_behind_a_held_one_holds_until_it_lands():
    selector = roomy_selector()
    request(selector, {0}, True)

    # the granted frame closes with 9 bytes and leaves 9 for a full frame two cycles later
    request(selector, set(), False, overheads={0: (FULL_FRAME, 0)}, charges={0: 9})
    request(selector, set(), False)
    request(selector, set(), False, overheads={0: (FULL_FRAME, 0)})
    for _ in range(OVERHEAD_LATENCY):
        assert not selector.eligible[0]
        request(selector, set(), False)
    assert selector.eligible[0]

    # a full frame's charge reported once the held one has landed holds nothing
    request(selector, set(), False, overheads={0: (FULL_FRAME, 0)}, charges={0: 9})
    assert selector.eligible[0]


# a carrier with two closed frames by Q cannot take the next first word
def two_closed_selector(short=(), left=10):
    """Carrier 3 with two closed frames, left bytes of the older one not yet credited; the others
    as in roomy_selector. Q is the older frame's left bytes and the newest frame's 1,464."""
    selector = roomy_selector(short)
    selector.step(overheads={3: (FULL_FRAME, 0)})
    selector.step(credits={3: (1464 - left, 0)}, charges={3: 5})
    selector.step(overheads={3: (1459, 0)})
    settled(selector)
    assert selector.closed[3] == left + 1464 and selector.newest[3] == 1464
    return selector


def test_two_closed_frames_keep_a_free_carrier_from_rule_1():
    selector = two_closed_selector()
    assert selector.long_room(3)
    request(selector, {0, 1, 2}, False, ingress_busy=True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, True, False, False]

    # the credit that takes Q down to the newest frame counts from the next cycle
    request(selector, {2}, False, ingress_busy=True, credits={3: (10, 0)})
    assert selector.two_closed[3] and not selector.close_granted[2]
    request(selector, {2}, False, ingress_busy=True)
    assert not selector.two_closed[3]
    assert selector.grant_rule == 1
    assert selector.close_granted[2]


def test_two_closed_frames_keep_a_free_carrier_from_rule_3():
    selector = two_closed_selector(short={0, 1, 2, 3})
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 4
    assert selector.close_granted == [True, True, False, False]


def test_an_asking_carrier_with_two_closed_frames_does_not_wait():
    selector = two_closed_selector()
    request(selector, {0, 1, 2, 3}, True)
    assert selector.grant_rule == 2
    assert selector.close_granted == [True, True, False, True]


def test_q_at_the_newest_frame_is_one_closed_frame():
    selector = two_closed_selector(left=0)
    assert not selector.two_closed[3]
    request(selector, {0, 1, 2}, True)
    assert selector.grant_rule == 1
    assert selector.close_granted == [True, True, True, False]


def test_the_block_counts_q_from_the_partitions_closed_frames():
    model = Holbaek(normal_frames=True, ready=[paced(1, 4), None, None, None])
    model.send(config_beats([config.write(config.MASK, 0b0011),
                             config.write(config.modcod_address(0), setting_code(1, SHORT)),
                             config.write(config.modcod_address(1), setting_code(1, SHORT))]))
    generator = random.Random(3)
    for _ in range(60):
        model.send(data_beats(0, bytes(generator.randrange(256) for _ in range(generator.randrange(40, 300)))))

    # Q is what the closed frames hold and the credit on its way, the grants read it in the next
    # cycle, and two closed frames in one cycle count as such in the next
    selector = model.selector
    two_frames = 0
    before = [(0, 0, False)] * 4
    for _ in range(20000):
        model.step()
        for c, carrier in enumerate(model.carriers):
            closed, newest, held_two = before[c]
            assert selector.two_closed[c] == (closed > newest)
            if held_two:
                assert selector.two_closed[c]
                two_frames += 1
            unsent = sum(len(frame.data) - sent for frame, sent, _ in carrier.outgoing)
            on_its_way = carrier.credit[0] if carrier.credit else 0
            assert selector.closed[c] == unsent + on_its_way
            if carrier.outgoing:
                assert selector.newest[c] == len(carrier.outgoing[-1][0].data)
            before[c] = (selector.closed[c], selector.newest[c], len(carrier.outgoing) == 2)
        if model.idle():
            break
    assert model.idle()
    assert two_frames > 100


def test_the_block_passes_room_and_pending_settings_to_the_grants():
    model = Holbaek(normal_frames=True)
    model.send(config_beats([config.write(config.MASK, 0b0011), config.write(config.modcod_address(1), 4)]))
    for _ in range(4):
        model.step()
    assert model.selector.setting_pending == [False, True, False, False]
    assert model.selector.room_first == [True] * 4

    # a full bank or descriptor FIFO of carrier 2
    model._bank_room = lambda carrier: carrier != 2
    model.step()
    assert model.selector.room_first == [True, True, False, True]


# In rules 2 and 4 a carrier waits only while the select stage can choose it (interface, Early
# close; a84dbc3), and until L[c] cycles whose word it could take have counted (6ea96f8). Each check
# takes a fault planted into the model (PLANTS) and must fail with it, which
# test_planted_faults_are_caught shows.

def plant_no_mask(selector):
    """The wait ignores the mask of the word at the select stage."""
    selector.selectable = lambda c, word_valid: selector.eligible[c]


def plant_no_eligible(selector):
    """The wait ignores eligibility."""
    selector.selectable = lambda c, word_valid: bool(
        ((selector.word_mask if word_valid else selector.wait_mask) >> c) & 1)


def plant_no_limit(selector):
    """No wait ends by the limit: L[c] is the largest count."""
    selector.wait_limit = lambda c: (1 << WAIT_BITS) - 1


def plant_count_every_cycle(selector):
    """Every cycle of a wait counts, as in a84dbc3."""
    selector.within_reach = lambda c: True


def plant_count_any_word(selector):
    """Every data word counts, the later words of another carrier's packet included."""
    selector.within_reach = lambda c: selector.word_valid


PLANTS = {"no_mask": plant_no_mask, "no_eligible": plant_no_eligible, "no_limit": plant_no_limit,
          "count_every_cycle": plant_count_every_cycle, "count_any_word": plant_count_any_word}


def two_stream_selector(plant=None):
    """Carriers 0 and 1 active, stream A on carrier 0 and stream B on carrier 1, carrier 1 without
    room for a long packet, so that an early close of carrier 0 falls to rule 2."""
    selector = Selector(rules=GRANT_RULES)
    if plant:
        plant(selector)
    selector.set_masks([0b0001, 0b0010])
    selector.step(charges={0: 9}, word_valid=True, word_mask=0b0001)
    selector.step(charges={1: 9}, word_valid=True, word_mask=0b0010)
    selector.pending_data = [1454, 100, 1454, 1454]
    settled(selector)
    assert selector.long_room(0) and not selector.long_room(1)
    return selector


def check_mask(plant=None):
    selector = two_stream_selector(plant)

    # a word of A at the select stage: carrier 0 waits (rule 2)
    request(selector, {0}, True, word_mask=0b0001)
    assert selector.grant_rule == 2 and not selector.close_granted[0]

    # a configuration word, or none, with ingress busy: A's mask still counts
    request(selector, {0}, False, ingress_busy=True)
    assert not selector.close_granted[0]

    # a word of B: the select stage cannot choose carrier 0, which is granted
    request(selector, {0}, True, word_mask=0b0010)
    assert selector.close_granted[0]

    # B's words back to back: carrier 0 is granted at once, and so after a configuration word
    selector = two_stream_selector(plant)
    request(selector, {0}, True, word_mask=0b0010)
    assert selector.close_granted[0]
    selector = two_stream_selector(plant)
    request(selector, set(), True, word_mask=0b0010)
    request(selector, {0}, False, ingress_busy=True)
    assert selector.close_granted[0]


def check_eligible(plant=None):
    selector = two_stream_selector(plant)
    selector.set_masks([0b0011])

    # carrier 0 above its skew bound (skew 0, F above carrier 1's): not eligible, granted at once
    selector.skew = [0, 0xFFFF, 0xFFFF, 0xFFFF]
    selector.step(charges={0: 1}, word_valid=True, word_mask=0b0011)
    settled(selector, 2)
    assert not selector.eligible[0] and selector.eligible[1]
    request(selector, {0}, True, word_mask=0b0011)
    assert selector.close_granted[0]

    # within its skew bound it waits, and once it leaves the bound it is granted in the cycle
    # after, as eligibility is registered
    selector = two_stream_selector(plant)
    selector.set_masks([0b0011])
    request(selector, {0}, True, word_mask=0b0011)
    assert selector.eligible[0] and not selector.close_granted[0]
    selector.skew = [0, 0xFFFF, 0xFFFF, 0xFFFF]
    request(selector, {0}, True, word_mask=0b0011, charges={0: 1})
    assert not selector.close_granted[0] and not selector.eligible[0]
    request(selector, {0}, True, word_mask=0b0011)
    assert selector.close_granted[0]


def limit_selector(plant=None, data=None):
    """Carriers 0 and 1 active, carrier 1's bank full, so that carrier 0 waits by rule 2 while
    ingress is busy; data gives carrier 0 a setting of that data field first."""
    selector = loaded_selector(mask=0b0011)
    if plant:
        plant(selector)
    if data is not None:
        selector.step(switches={0: (0, 0x80, data)})
    settled(selector)
    selector.room_first = [True, False, True, True]
    return selector


# Words at the select stage, as keyword arguments of Selector.step
FIRST_OF_BOTH = {"word_valid": True, "word_mask": 0b0011}
NO_WORD = {"word_valid": False}


def later_word(carrier, mask=0b0011):
    return {"word_valid": True, "word_first": False, "word_carrier": carrier, "word_mask": mask}


def counts_for(selector, carrier):
    """The word of the last step is one that the carrier could take, worked out apart from the
    model's own within_reach so that a fault planted there shows."""
    if not selector.word_valid:
        return False
    if selector.word_first:
        return bool((selector.word_mask >> carrier) & 1)
    return selector.word_carrier == carrier


def wait_length(selector, carrier=0, words=None, most=4096):
    """Cycles that an asking carrier waits with ingress busy before it is granted. words gives the
    word of each cycle; by default a first word of a stream of carriers 0 and 1, which counts."""
    words = iter(words) if words is not None else None
    for cycles in range(most):
        word = next(words) if words is not None else FIRST_OF_BOTH
        request(selector, {carrier}, ingress_busy=True, **word)
        if selector.close_granted[carrier]:
            return cycles
    return most


def alternating(*words):
    while True:
        yield from words


def check_limit(plant=None):
    for data in (None, 374, 869, 1769, 7264):
        selector = limit_selector(plant, data)
        limit = (data if data is not None else 1454) // 4 + 20
        assert selector.wait_limit(0) == limit
        assert wait_length(selector) == limit

    # a cycle without a data word between each two that count: the wait lasts 2 L - 1 cycles
    selector = limit_selector(plant, 374)
    assert wait_length(selector, words=alternating(FIRST_OF_BOTH, NO_WORD)) == 2 * 113 - 1

    # later words of the waiting carrier's own packet count as its first word does
    selector = limit_selector(plant, 374)
    assert wait_length(selector, words=[FIRST_OF_BOTH] + [later_word(0)] * 200) == 113

    # one count serves every wait and restarts with it: a second wait is as long as the first
    selector = limit_selector(plant, 374)
    assert wait_length(selector) == 113
    request(selector, set(), False, overheads={0: (1459, 0)})
    settled(selector, 8)
    selector.room_first = [True, False, True, True]
    assert wait_length(selector) == 113


def check_tail(plant=None):
    """The tail of a 1,500-byte packet on carrier 1, 375 later words, passes the select stage while
    carrier 0 waits at ModCod 1 (L = 113). None of those cycles count, so carrier 0 still waits when
    the next first word comes and can take it, and is granted 113 counted cycles after that."""
    selector = limit_selector(plant, 374)
    for _ in range(375):
        request(selector, {0}, ingress_busy=True, **later_word(1))
        assert selector.grant_rule == 2 and not selector.close_granted[0]
    assert selector.choose(0b0011, room=[True, False, True, True]) == 0
    words = [FIRST_OF_BOTH] + [later_word(0)] * 200
    assert wait_length(selector, words=words) == 113


def check_config(plant=None):
    """Configuration words with ingress busy (word_valid low) for three times L do not end the
    wait, and the last data word's stream still holds the carrier; words that count then do."""
    selector = limit_selector(plant, 374)
    request(selector, {0}, ingress_busy=True, **FIRST_OF_BOTH)
    for _ in range(3 * 113):
        request(selector, {0}, False, ingress_busy=True, word_mask=0b0010)
        assert not selector.close_granted[0]
    assert wait_length(selector) == 112


def test_the_wait_limit_of_the_interface():
    assert [data_capacity(1, SHORT), data_capacity(4, SHORT), data_capacity(10, SHORT),
            data_capacity(11, NORMAL)] == [374, 869, 1769, 7264]
    selector = Selector(rules=GRANT_RULES)
    assert selector.wait_limit(0) == 1454 // 4 + 20
    for data, limit in ((374, 113), (869, 237), (1769, 462), (7264, 1836)):
        selector.data_field[0][selector.setting[0]] = data
        assert selector.wait_limit(0) == limit


def test_a_carrier_waits_only_while_the_words_mask_holds_it():
    check_mask()


def test_a_carrier_waits_only_while_it_is_eligible():
    check_eligible()


def test_a_wait_ends_after_its_limit():
    check_limit()


def test_a_wait_at_the_limit_gives_way_to_another_asking_carrier():
    check_limit_hand_over()


def test_the_tail_of_another_carriers_packet_does_not_use_up_the_wait():
    check_tail()


def test_configuration_words_do_not_count():
    check_config()


def check_limit_hand_over(plant=None):
    # carrier 2 asks while carriers 1 and 3 have full banks and carrier 0 no room yet, and waits
    # (rule 2) for L[2] counted cycles; in the cycle in which its limit grants it, carrier 0 asks
    # with room and waits in its place. That cycle's word, a later word of carrier 2's packet,
    # does not count for carrier 0, whose count starts again at 0 and runs a full L of its own.
    selector = loaded_selector(mask=0b0101)
    if plant:
        plant(selector)
    settled(selector)
    selector.room_first = [False, False, True, False]
    for _ in range(1454 // 4 + 20):
        request(selector, {2}, True, ingress_busy=True, word_mask=0b0101)
        assert selector.grant_rule == 2 and not selector.close_granted[2]
    selector.room_first = [True, False, True, False]
    request(selector, {0, 2}, ingress_busy=True, **later_word(2, 0b0101))
    assert selector.close_granted == [False, False, True, False]
    assert selector.wait_last == 0 and selector.wait_cycles == 0
    words = [later_word(2, 0b0101)] * 20 + [{"word_valid": True, "word_mask": 0b0101}] * 400
    assert wait_length(selector, words=words) == 20 + 1454 // 4 + 20


def test_the_block_passes_the_words_that_the_wait_counts():
    """The select stage shows the selector a packet's first word with its stream's mask and its
    later words with the packet's carrier. Configuration words and the words of a dropped packet
    (stream 1, mask 0) are no data word, and a wait counts none of them."""
    model = Holbaek(normal_frames=True)
    model.send(config_beats([config.write(config.MASK, 0b0011), config.write(config.MASK + 2, 0b0100)]))
    model.send(data_beats(0, bytes(range(20))))
    model.send(config_beats([config.write(config.MASK + 3, 0b1000)]))
    model.send(data_beats(1, bytes(8)))
    model.send(data_beats(2, bytes(6)))
    words = []
    for _ in range(40):
        model.step()
        selector = model.selector
        if selector.word_valid:
            words.append((selector.word_first, selector.word_carrier, selector.word_mask))
    first, second = model.accepted[-2:]
    assert model.dropped == 1 and (first.stream, second.stream) == (0, 2)
    assert words == ([(True, None, 0b0011)] + [(False, first.carrier, 0b0011)] * 4
                     + [(True, None, 0b0100), (False, 2, 0b0100)])


# The two faults at the top's ports that a84dbc3 mends
def block_wait(model, carrier, cycles):
    """Steps the block; returns the number of the carrier's close requests and its longest wait,
    and checks that no wait of any carrier counts more cycles than its limit."""
    requests = 0
    longest = 0
    run = [0] * 4
    counted = [0] * 4
    for _ in range(cycles):
        model.step()
        selector = model.selector
        for c in range(4):
            waits = selector.closing[c] and not selector.close_granted[c]
            run[c] = run[c] + 1 if waits else 0
            counted[c] = counted[c] + counts_for(selector, c) if waits else 0
            assert counted[c] <= selector.wait_limit(c), f"carrier {c} waited {counted[c]} counted cycles"
        requests += selector.closing[carrier] and run[carrier] <= 1
        longest = max(longest, run[carrier])
        if model.idle():
            break
    return requests, longest


def check_block_mask(plant=None):
    """Streams A (mask 0x1) and B (mask 0x2), ModCod 1 at cost 0x0080, B back to back and carrier
    1 too slow to keep room for a long packet. One packet of A goes to the idle carrier 0, which
    asks to close while only B's words come."""
    model = Holbaek(normal_frames=True, ready=[None, paced(1, 2), None, None])
    if plant:
        plant(model.selector)
    commands = [config.write(config.MASK, 0b0001), config.write(config.MASK + 1, 0b0010)]
    for c in range(2):
        commands += [config.write(config.cost_address(c), 0x80),
                     config.write(config.modcod_address(c), setting_code(1, SHORT))]
    model.send(config_beats(commands))
    model.send(data_beats(0, bytes(20)))
    model.send(data_beats(1, bytes(20)))
    for _ in range(400):
        model.step()
    for index in range(300):
        model.send(data_beats(1, bytes(range(100))))
        if index == 5:
            model.send(data_beats(0, bytes(range(40))))
    requests, longest = block_wait(model, 0, 4000)
    # carrier 0 waits only while A's own words are at the select stage
    assert requests > 0 and longest <= 12, f"{requests} requests, longest wait {longest} cycles"


def check_block_eligible(plant=None):
    """Every stream on carriers 0 and 1; carrier 0 at cost 0x0400, ModCod 4 and skew 245, carrier
    1 at cost 0x0080 and ModCod 1, each drained at its cost. Carrier 0 leaves its skew bound with
    an open frame and asks to close."""
    model = Holbaek(normal_frames=True, ready=[paced(1, 16), paced(1, 2), None, None])
    if plant:
        plant(model.selector)
    commands = [config.write(config.MASK, 0b0011), config.write(config.MASK + 1, 0b0011),
                config.write(config.cost_address(0), 0x400), config.write(config.modcod_address(0), setting_code(4, SHORT)),
                config.write(config.skew_address(0), 245),
                config.write(config.cost_address(1), 0x80), config.write(config.modcod_address(1), setting_code(1, SHORT))]
    model.send(config_beats(commands))
    for index in range(400):
        model.send(data_beats(index % 2, bytes(range(100))))
    requests, longest = block_wait(model, 0, 60000)
    assert model.idle()
    assert requests > 0 and longest <= 2, f"{requests} requests, longest wait {longest} cycles"


def test_block_a_lone_packet_of_one_stream_group_is_not_held_by_another():
    check_block_mask()


def test_block_a_carrier_above_its_skew_bound_does_not_wait():
    check_block_eligible()


@pytest.mark.parametrize("plant, checks", [
    ("no_mask", [check_mask, check_block_mask]),
    ("no_eligible", [check_eligible, check_block_eligible]),
    ("no_limit", [check_limit, check_limit_hand_over]),
    ("count_every_cycle", [check_limit, check_tail, check_config, check_limit_hand_over]),
    ("count_any_word", [check_tail, check_limit_hand_over]),
])
def test_planted_faults_are_caught(plant, checks):
    for check in checks:
        with pytest.raises(AssertionError):
            check(PLANTS[plant])


# early close grants of release 2.1
def test_2_1_all_but_one_granted_in_step_while_a_word_waits():
    selector = loaded_selector(rules=GRANT_RULES_2_1)
    request(selector, {0, 1, 2, 3}, True)
    assert selector.close_granted == [True, True, True, False]
    assert selector.eligible[3]
    assert selector.choose(0b1000) == 3

    request(selector, {0, 1, 2, 3}, True)
    assert selector.close_granted == [True, True, True, False]

    # the word has gone and ingress is empty
    request(selector, {0, 1, 2, 3}, False)
    assert selector.close_granted == [True, True, True, True]
    assert not any(selector.eligible)


def test_2_1_ingress_busy_holds_the_wait_without_a_word():
    selector = loaded_selector(rules=GRANT_RULES_2_1)
    request(selector, {0, 1, 2, 3}, False, ingress_busy=True)
    assert selector.close_granted == [True, True, True, False]
    request(selector, {3}, False)
    assert selector.close_granted[3]


def test_2_1_held_carriers_count_as_busy():
    selector = loaded_selector(rules=GRANT_RULES_2_1)

    # carrier 1 reports, carrier 2 switches, carrier 0 asks as well
    request(selector, {0, 3}, True, overheads={1: (1454 + 10 - 9, 0)}, switches={2: (0, 0x80)})
    assert selector.close_granted == [True, False, False, False]
    request(selector, {0, 3}, True)
    assert selector.close_granted == [True, False, False, False]
    request(selector, {0, 3}, False)
    assert selector.close_granted == [True, False, False, True]


def test_2_1_free_carrier_lets_every_request_through():
    selector = loaded_selector(rules=GRANT_RULES_2_1)
    request(selector, {1, 2, 3}, True)
    assert selector.close_granted == [False, True, True, True]
    assert selector.eligible[0]


def test_2_1_lone_carrier_granted_with_a_word_waiting():
    selector = loaded_selector(mask=0b0001, rules=GRANT_RULES_2_1)
    request(selector, {0}, True)
    assert selector.close_granted[0]
    assert not selector.eligible[0]


def test_2_1_no_word_and_ingress_empty_grants_all():
    selector = loaded_selector(rules=GRANT_RULES_2_1)
    request(selector, {0, 1, 2, 3}, False)
    assert selector.close_granted == [True] * 4


def test_2_1_grant_stands_until_the_overhead_report():
    selector = loaded_selector(rules=GRANT_RULES_2_1)
    request(selector, {0}, True)
    assert selector.close_granted[0]

    # the partition drops its request as it starts to close
    request(selector, set(), False)
    assert selector.close_granted[0] is False
    assert not selector.eligible[0]

    request(selector, set(), False, overheads={0: (FULL_FRAME, 0)})
    assert not selector.granted[0]
    for _ in range(selector.overhead_latency):
        assert not selector.eligible[0]
        request(selector, set(), False)
    assert selector.eligible[0]


# room for a long packet
def test_fill_sent_takes_two_leading_bits():
    assert fill_sent(1398, 0x80) == 458
    assert fill_sent(1398, 0xC0) == 349
    assert fill_sent(1024, 0x80) == 336
    assert fill_sent(10, 0) == 640
    assert fill_sent(10, 1) == 320


def test_room_branches():
    # no closed frame: base 1,024 + D - U, and the data field on top
    assert room_for(9, 0, 0, 1454, 1454, 0x80) == 1024 + 1454 - 9 + 1454
    assert room_for(9, 0, 0, 1454, 100, 0x80) == 1024 + 100 - 9 + 100

    # one closed frame: the data field only while the bytes left are within the bound
    assert room_for(458, 458, 1464, 1454, 374, 0x80) == 1398 + 374
    assert room_for(464, 458, 1464, 1454, 374, 0x80) == 1392
    assert room_for(349, 349, 1464, 1454, 374, 0xC0) == 1398 + 374
    assert room_for(350, 350, 1464, 1454, 374, 0xC0) == 1398

    # two closed frames: base 1,024 - U, bytes left less the newest frame
    assert room_for(1800, 1800, 1464, 1454, 1454, 0x80) == 1024 + 1454
    assert room_for(1806, 1800, 1464, 1454, 1454, 0x80) == 1018

    # a full bank
    assert room_for(4000, 1464, 1464, 1454, 1454, 0x80) == 0


def test_q_follows_frames_and_switches():
    selector = loaded_selector(mask=0b0001)
    selector.step(overheads={0: (1454 + 10 - 9, 0)})
    assert selector.closed[0] == 1464
    selector.step(credits={0: (2, 0)})
    assert selector.closed[0] == 1462
    selector.pending_data = [374, 1454, 1454, 1454]
    selector.step(charges={0: 6}, switches={0: (1462, 0x80)})
    assert selector.data_field[0] == [1454, 374]


def test_room_for_a_long_packet_goes_first():
    selector = loaded_selector(charges={0: 9, 1: 9, 2: 6})
    selector.pending_data = [100, 1454, 100, 1454]
    settled(selector)
    assert [selector.long_room(c) for c in range(4)] == [False, True, False, True]
    assert selector.choose(0b0111) == 1

    # without room for a long packet in the mask, the most room, not the lowest F
    selector.pending_data = [120, 1454, 100, 1454]
    settled(selector)
    assert selector.choose(0b0101) == 0

    # a carrier with room for a long packet but a full bank is passed over
    assert selector.choose(0b0111, room=[True, False, True, True]) == 0


def test_room_ties_and_full_precision():
    selector = loaded_selector(charges={0: 15, 1: 15, 2: 7})
    selector.pending_data = [100, 1454, 97, 1454]
    settled(selector)
    assert selector.room(0, selector.cycle) == 1209
    assert selector.room(2, selector.cycle) == 1211
    assert selector.choose(0b0101) == 2
    selector.pending_data = [100, 1454, 96, 1454]
    settled(selector)
    assert selector.choose(0b0101) == 0
    selector.pending_data = [1454, 1454, 103, 1454]
    settled(selector)
    assert selector.choose(0b0011) == 0


def test_room_applies_two_cycles_after_its_turn():
    selector = loaded_selector(charges={0: 9, 1: 9})
    selector.pending_data = [100, 100, 1454, 1454]
    settled(selector)
    assert selector.choose(0b0011) == 0
    selector.pending_data = [100, 1454, 1454, 1454]
    while selector.cycle % 4 != 1:
        selector.step()
    selector.step()
    assert selector.choose(0b0011) == 0
    selector.step()
    assert selector.room(1, selector.cycle - 2) >= LONG_PACKET_BYTES
    assert selector.choose(0b0011) == 1


# the model's rule sets
def test_rule_sets_of_the_releases():
    assert Holbaek(normal_frames=True).selector.rules == GRANT_RULES
    assert Holbaek().selector.rules == REQUEST_RULES
    assert Holbaek(revision=config.REVISION_1_4).selector.rules == REQUEST_RULES
    assert Holbaek(revision=config.REVISION_1_4, grant_rules=True).selector.rules == GRANT_RULES
    release_2_1 = Holbaek(revision=config.REVISION_1_4, selector_rules=GRANT_RULES_2_1)
    assert release_2_1.grant_rules and release_2_1.selector.rules == GRANT_RULES_2_1
    assert Holbaek(normal_frames=True, selector_rules=GRANT_RULES_2_1).selector.rules == GRANT_RULES_2_1
    assert Selector(grant_rules=True).keep_rules and not Selector(rules=GRANT_RULES_2_1).keep_rules
    with pytest.raises(ValueError):
        Selector(rules="2.2")


# a full frame's charge holds its carrier on the older rules
@pytest.mark.parametrize("rules", [REQUEST_RULES, GRANT_RULES_2_1])
def test_older_rules_hold_for_every_charge(rules):
    selector = loaded_selector(rules=rules)
    selector.step(overheads={1: (FULL_FRAME, 0)})
    for _ in range(OVERHEAD_LATENCY):
        assert not selector.eligible[1]
        selector.step()
    assert selector.eligible[1]


@pytest.mark.parametrize("rules", [GRANT_RULES, GRANT_RULES_2_1])
def test_derivative_closes_on_the_grant(rules):
    model = Holbaek(normal_frames=True, selector_rules=rules)
    model.send(config_beats([config.write(config.MASK, 0b0100)]))
    model.send(data_beats(0, bytes(range(40))))
    grants = 0
    for _ in range(2000):
        model.step()
        grants += model.selector.close_granted[2]
        if model.idle():
            break
    assert model.idle()
    assert grants > 0
    assert len(model.frames(2)) == 1
