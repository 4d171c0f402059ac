"""Holbaek-SCH block model: ingress, tags, carrier choice, configuration and carriers."""

from collections import deque
from dataclasses import dataclass, field

from . import config
from .carrier import COUNTER_MASK, Carrier
from .frames import PACKET_HEADER_BYTES, SHORT, data_capacity, make_tag, valid_setting
from .selector import CARRIERS, COST_RESET, GRANT_RULES, REQUEST_RULES, Selector

NUM_STREAMS = 32
BANK_WORDS = 256
DESCRIPTOR_DEPTH = 16
VALID_LAST_KEEPS = (0b0001, 0b0011, 0b0111, 0b1111)


@dataclass
class Beat:
    data: int
    keep: int = 0b1111
    user: int = 0
    last: bool = False


@dataclass
class Word:
    data: bytes
    sop: bool
    eop: bool
    tag: int
    cycle: int


@dataclass
class Reply:
    address: int
    value: int | None
    mapped: bool = True

    @property
    def data(self):
        if self.value is None:
            raise ValueError(f"reply to {self.address:#06x} reads a log slot not written since reset")
        return config.reply(self.address, self.value, self.mapped)


@dataclass
class Accepted:
    stream: int
    sequence: int
    carrier: int
    payload: bytearray = field(default_factory=bytearray)
    cycle: int = 0


def data_beats(stream, payload, config_flag=False):
    beats = []
    user = (int(config_flag) << 5) | stream
    for offset in range(0, len(payload), 4):
        chunk = payload[offset:offset + 4]
        last = offset + 4 >= len(payload)
        beats.append(Beat(int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, user, last))
    return beats


def config_beats(commands):
    return [Beat(word, 0b1111, 1 << 5, index == len(commands) - 1) for index, word in enumerate(commands)]


def keep_error(beat):
    if beat.last:
        return beat.keep not in VALID_LAST_KEEPS
    return beat.keep != 0b1111


def beat_bytes(beat):
    count = beat.keep.bit_length() if beat.last else 4
    return beat.data.to_bytes(4, "little")[:max(count, 1)]


class Holbaek:
    """Cycle-stepped transaction model of the block, with a shorter pipeline than the RTL.

    normal_frames=True gives the normal-frame derivative (release 3.0): the frame
    type in MODCOD [5] and [13], FRAMEB [21] and tuser [5], and its ID.
    grant_rules gives the selector of the releases after 1.x (early close grants,
    room for a long packet) as the RTL now has it, after release 2.1; it follows
    normal_frames unless given, since the grades share 1.4's revision field.
    selector_rules names a release's rules instead (model.selector.SELECTOR_RULES):
    GRANT_RULES_2_1 gives release 2.1's and the derivative's as signed off.
    """

    def __init__(self, num_streams=NUM_STREAMS, ready=None, revision=None, normal_frames=False, grant_rules=None,
                 selector_rules=None):
        self.num_streams = num_streams
        if selector_rules is None:
            with_grants = normal_frames if grant_rules is None else grant_rules
            selector_rules = GRANT_RULES if with_grants else REQUEST_RULES
        self.selector_rules = selector_rules
        self.grant_rules = selector_rules != REQUEST_RULES
        self.ready = list(ready) if ready else [None] * CARRIERS
        self.normal_frames = normal_frames
        if revision is None:
            revision = config.REVISION_NORMAL if normal_frames else config.REVISION_1_3
        self.revision = revision
        self.keep_errors_by_packet = normal_frames or revision >= config.REVISION_1_4
        self.reset()

    def reset(self):
        self.cycle = 0
        self.selector = Selector(rules=self.selector_rules)
        self.word_valid = False
        self.word_first = False
        self.word_carrier = None
        self.word_mask = 0
        self.carriers = [Carrier(c, self.num_streams, self.ready[c]) for c in range(CARRIERS)]
        self.banks = [deque() for _ in range(CARRIERS)]
        self.descriptors = [0] * CARRIERS
        self.ingress = deque()
        self.packet = None
        self.masks = [0] * self.num_streams
        self.sequence = [0] * self.num_streams
        self.packets = [0] * self.num_streams
        self.dropped = 0
        self.keep_errors = 0
        self.config_errors = 0
        self.staged_cost = [COST_RESET] * CARRIERS
        self.active_modcod = [config.MODCOD_RESET] * CARRIERS
        self.active_type = [SHORT] * CARRIERS
        self.pending = [None] * CARRIERS
        self.pending_modcod = [config.MODCOD_RESET] * CARRIERS
        self.pending_type = [SHORT] * CARRIERS
        self.replies = []
        self.accepted = []
        self.switches = []

    def send(self, beats):
        self.ingress.extend(beats)

    # configuration
    def _read(self, address):
        register = config.decode(address, self.num_streams)
        if register is None:
            return Reply(address, 0, mapped=False)
        name, index = register
        selector = self.selector
        if name == "ID":
            value = (config.ID_NORMAL_PREFIX if self.normal_frames else config.ID_PREFIX) | self.revision
        elif name == "STREAMS":
            value = self.num_streams
        elif name == "DROPPED":
            value = self.dropped
        elif name == "KEEP_ERRORS":
            value = self.keep_errors
        elif name == "CONFIG_ERRORS":
            value = self.config_errors
        elif name == "MODCOD":
            pending = self.pending[index] is not None
            value = (int(pending) << 15) | (self.pending_type[index] << 13) | (self.pending_modcod[index] << 8)
            value |= (self.active_type[index] << 5) | self.active_modcod[index]
        elif name == "COST":
            active = selector.cost[index][selector.setting[index]]
            value = (active << 16) | self.staged_cost[index]
        elif name == "SKEW":
            value = selector.skew[index]
        elif name == "FINISH":
            value = selector.finish[index]
        elif name == "OUTSTD":
            value = selector.outstanding[index]
        elif name == "MASK":
            value = self.masks[index]
        elif name == "SEQ":
            value = self.sequence[index]
        elif name == "PKTS":
            value = self.packets[index]
        else:
            carrier, offset = index
            value = self.carriers[carrier].read(offset)
        return Reply(address, None if value is None else value & COUNTER_MASK)

    def _write(self, address, data):
        register = config.decode(address, self.num_streams)
        if register is None or register[0] not in config.WRITABLE:
            self.config_errors += 1
            return
        name, index = register
        if name == "MODCOD":
            modcod = data & 0x1F
            frame_type = (data >> 5) & 1 if self.normal_frames else SHORT
            if not valid_setting(modcod, frame_type):
                self.config_errors += 1
                return
            self.pending[index] = (modcod, self.staged_cost[index], frame_type)
            self.pending_modcod[index] = modcod
            self.pending_type[index] = frame_type
            packer = self.carriers[index].packer
            packer.pending_modcod = modcod
            packer.pending_type = frame_type
        elif name == "COST":
            self.staged_cost[index] = data & 0x3FFF
        elif name == "SKEW":
            self.selector.skew[index] = data
        elif name == "MASK":
            self.masks[index] = data & 0xF
            self.selector.set_masks(self.masks)

    def _command(self, word):
        op, address, data = config.split_command(word)
        if op == config.OP_READ:
            self.replies.append(self._read(address))
        elif op == config.OP_WRITE:
            self._write(address, data)
        elif op == config.OP_RESERVED:
            self.config_errors += 1

    # ingress and select stage
    def _bank_room(self, carrier):
        return len(self.banks[carrier]) < BANK_WORDS and self.descriptors[carrier] < DESCRIPTOR_DEPTH

    def _ingress(self, charges):
        self.word_valid = False
        self.word_first = False
        self.word_carrier = None
        if not self.ingress:
            return

        # None in the ingress queue is a cycle with s_axis_tvalid low
        beat = self.ingress[0]
        if beat is None:
            self.ingress.popleft()
            return
        first = self.packet is None
        if first:
            stream = beat.user & 0x1F
            if beat.user >> 5 & 1:
                packet = {"kind": "config"}
            elif stream >= self.num_streams or self.masks[stream] == 0:
                packet = {"kind": "drop"}
            else:
                self.word_valid = True
                self.word_first = True
                self.word_mask = self.masks[stream]
                if self.grant_rules:
                    room = [self._bank_room(c) for c in range(CARRIERS)]
                    carrier = self.selector.choose(self.masks[stream], room)
                else:
                    carrier = self.selector.choose(self.masks[stream])
                if carrier is None:
                    return
                if not self._bank_room(carrier):
                    return
                packet = {"kind": "data", "stream": stream, "carrier": carrier}
        else:
            packet = self.packet
            self.word_valid = packet["kind"] == "data"
            if self.word_valid:
                self.word_mask = self.masks[packet["stream"]]
                self.word_carrier = packet["carrier"]
            if packet["kind"] == "data" and len(self.banks[packet["carrier"]]) >= BANK_WORDS:
                return

        # beat accepted
        self.ingress.popleft()
        if keep_error(beat):
            if not self.keep_errors_by_packet:
                self.keep_errors += 1
            elif not packet.get("keep_error"):
                packet["keep_error"] = True
                self.keep_errors += 1
        taken = beat_bytes(beat)
        if packet["kind"] == "config":
            if beat.keep != 0b1111:
                self.config_errors += 1
            else:
                self._command(beat.data)
        elif packet["kind"] == "drop":
            if first:
                self.dropped += 1
        else:
            carrier = packet["carrier"]
            if first:
                stream = packet["stream"]
                packet["tag"] = make_tag(stream, self.sequence[stream])
                self.accepted.append(Accepted(stream, self.sequence[stream], carrier, cycle=self.cycle))
                self.sequence[stream] = (self.sequence[stream] + 1) & 0xFFFF
                self.packets[stream] += 1
                self.descriptors[carrier] += 1
                charges[carrier] = PACKET_HEADER_BYTES
            charges[carrier] = charges.get(carrier, 0) + len(taken)
            self.accepted[-1].payload += taken
            self.banks[carrier].append(Word(taken, first, beat.last, packet["tag"], self.cycle))
        self.packet = None if beat.last else packet

    def _pending_data(self, carrier):
        if self.pending[carrier] is not None:
            modcod, _, frame_type = self.pending[carrier]
        else:
            modcod, frame_type = self.active_modcod[carrier], self.active_type[carrier]
        return data_capacity(modcod, frame_type)

    def _in_progress(self, carrier):
        return self.packet is not None and self.packet["kind"] == "data" and self.packet["carrier"] == carrier

    def step(self):
        charges = {}
        credits = {}
        overheads = {}
        switches = {}
        for c, carrier in enumerate(self.carriers):
            credit = carrier.start_cycle(self.cycle)
            if credit is not None:
                credits[c] = credit

        self._ingress(charges)

        for c, carrier in enumerate(self.carriers):
            carrier.drain()
            word = carrier.pack(self.banks[c])
            if word is not None and word.eop:
                self.descriptors[c] -= 1
            close_held = self.selector.close_granted[c] if self.grant_rules else self.selector.closing[c]
            close_ready = close_held and not self.banks[c] and not self._in_progress(c)
            carrier.early_close(close_ready)
            if carrier.overhead is not None:
                overheads[c] = carrier.overhead
            if carrier.switch is not None:
                modcod, cost, frame_type = self.pending[c]
                self.active_modcod[c] = modcod
                self.active_type[c] = frame_type
                self.pending[c] = None
                switches[c] = (carrier.switch, cost, data_capacity(modcod, frame_type))
                self.switches.append((self.cycle, c, modcod, cost, carrier.switch))

        # The model has no ingress register, so a valid beat queued behind the one at the select
        # stage stands for a beat in ingress
        ingress_busy = len(self.ingress) > 1 and self.ingress[1] is not None
        self.selector.closing = [carrier.close_request for carrier in self.carriers]
        self.selector.pending_data = [self._pending_data(c) for c in range(CARRIERS)]
        self.selector.room_first = [self._bank_room(c) for c in range(CARRIERS)]
        self.selector.setting_pending = [self.pending[c] is not None for c in range(CARRIERS)]
        self.selector.step(charges, credits, overheads, switches, word_valid=self.word_valid, ingress_busy=ingress_busy,
                           word_mask=self.word_mask, word_first=self.word_first, word_carrier=self.word_carrier)
        self.cycle += 1

    def idle(self):
        return (
            not self.ingress
            and self.packet is None
            and not any(self.banks)
            and all(carrier.idle() for carrier in self.carriers)
            and not any(self.selector.overhead_pipe)
        )

    def run(self, limit=1_000_000):
        start = self.cycle
        while not self.idle():
            if self.cycle - start >= limit:
                raise RuntimeError(f"not idle after {limit} cycles")
            self.step()
        return self.cycle - start

    def frames(self, carrier):
        return [sent.frame for sent in self.carriers[carrier].sent]
