"""Finish times F, outstanding bytes W and the earliest-finish carrier choice."""

CARRIERS = 4
FINISH_MAX = (1 << 28) - 1
OUTSTANDING_MAX = 0xFFFF
COST_RESET = 0x0080
SKEW_RESET = 0xFFFF
OVERHEAD_LATENCY = 3
REBUILD_CYCLES = 2

# Room for a long packet (Holbaek-SCH interface, Room for a long packet)
RESET_DATA = 1454
FRAME_HEADER_BYTES = 10
BANK_BYTES = 1024
LONG_PACKET_BYTES = 1585

# Early close wait limit (interface, Early close): L[c] is the active data field in 4-byte words plus
# this margin, in counted cycles, and the RTL counts it in 11 bits
WAIT_EXTRA = 20
WAIT_BITS = 11


# Selector rules of the releases (Selector(rules=...), Holbaek(selector_rules=...))
REQUEST_RULES = "request"      # 1.x: a close_request holds its carrier at once
GRANT_RULES_2_1 = "grant_2_1"  # release 2.1 and the derivative as signed off (eae215b)
GRANT_RULES = "grant"          # the RTL after 2.1 (57ab820, b471f98, a84dbc3's wait conditions, 6ea96f8's count)
SELECTOR_RULES = (REQUEST_RULES, GRANT_RULES_2_1, GRANT_RULES)


class ModelError(RuntimeError):
    pass


def clamp_finish(value):
    return min(max(value, 0), FINISH_MAX)


def fill_sent(base, cost):
    """Bytes that a carrier sends at least while its bank fills, from its cost's two leading bits."""
    if cost == 0:
        return 64 * base
    k = cost.bit_length() - 1
    if k >= 1 and not (cost >> (k - 1)) & 1:
        return (21 * base) >> (k - 1)
    return (64 * base) >> (k + 1)


def room_for(outstanding, closed, newest, active_data, pending_data, cost):
    """Bytes that a carrier can still take before its bank would fill."""
    unsent = max(outstanding - closed, 0)
    data = min(active_data, pending_data)
    if closed > newest:
        base, left = BANK_BYTES - unsent, closed - newest
    else:
        base, left = BANK_BYTES + data - unsent, closed
    if base <= 0:
        return 0
    if closed == 0 or left <= fill_sent(base, cost):
        return base + data
    return base


class Selector:
    """F is kept in units of 1/256 cycle, so a byte at cost k (u8.6 per word) adds k.

    rules picks the selector rules of a release (SELECTOR_RULES); grant_rules=True stands for the
    newest, GRANT_RULES. On the 1.x rules (REQUEST_RULES) a close request holds its carrier at
    once, and every overhead charge holds its carrier until it lands. In every release after 1.x an
    early close holds its carrier only once it is granted (close_granted), and a first word prefers
    carriers with room for a long packet, worked out from W, the bytes of closed frames (Q) and the
    data fields. Frames must then be exactly their data field and header long. Release 2.1
    (GRANT_RULES_2_1) still holds a carrier for every overhead charge and defers a grant only where
    every other active carrier would be held. After it (GRANT_RULES) a frame that closes as usual
    holds nothing, a granted early close holds until its frame's charge lands, and the grants keep a
    carrier that can take the next first word by the four rules of the interface's Early close. A
    carrier with two closed frames by Q cannot take that word. In rules 2 and 4 a carrier waits only
    while the select stage can choose it (registered eligibility, and the mask of the data word at
    the select stage, or of the last one there), and until L[c] cycles (wait_limit) have counted, a
    cycle counting only when its word at the select stage is one the carrier could take
    (within_reach).
    """

    def __init__(self, overhead_latency=OVERHEAD_LATENCY, rebuild_cycles=REBUILD_CYCLES, grant_rules=False,
                 rules=None):
        if rules is None:
            rules = GRANT_RULES if grant_rules else REQUEST_RULES
        if rules not in SELECTOR_RULES:
            raise ValueError(f"selector rules {rules!r}, not one of {SELECTOR_RULES}")
        self.rules = rules
        self.grant_rules = rules != REQUEST_RULES
        self.keep_rules = rules == GRANT_RULES
        self.overhead_latency = overhead_latency
        self.rebuild_cycles = rebuild_cycles
        self.finish = [0] * CARRIERS
        self.outstanding = [0] * CARRIERS
        self.cost = [[COST_RESET, COST_RESET] for _ in range(CARRIERS)]
        self.setting = [0] * CARRIERS
        self.skew = [SKEW_RESET] * CARRIERS
        self.active = [False] * CARRIERS
        self.closing = [False] * CARRIERS
        self.overhead_pipe = [[] for _ in range(CARRIERS)]
        self.rebuild_left = [0] * CARRIERS
        self.eligible = [False] * CARRIERS
        self.granted = [False] * CARRIERS
        self.close_granted = [False] * CARRIERS
        self.cycle = 0
        self.data_field = [[RESET_DATA, RESET_DATA] for _ in range(CARRIERS)]
        self.pending_data = [RESET_DATA] * CARRIERS
        self.closed = [0] * CARRIERS
        self.newest = [0] * CARRIERS
        self.two_closed = [False] * CARRIERS
        self.rooms = [[] for _ in range(CARRIERS)]

        # Inputs of the grant rules after 2.1, which the block sets before each step: the bank and
        # descriptor FIFO room of each carrier, and its pending setting
        self.room_first = [True] * CARRIERS
        self.setting_pending = [False] * CARRIERS
        self.grant_rule = None

        # Wait conditions: the mask of the last data word at the select stage, which counts while a
        # configuration word or no word is there (reset to no carrier, as the RTL's wait_mask), the
        # carrier that waited in the previous cycle, the counted cycles of its unbroken wait, and
        # wait_over, registered once that count has reached L[c]
        self.word_valid = False
        self.word_first = False
        self.word_carrier = None
        self.word_mask = 0
        self.wait_mask = 0
        self.wait_last = None
        self.wait_cycles = 0
        self.wait_over = [False] * CARRIERS

    def set_masks(self, masks):
        self.active = [any((mask >> c) & 1 for mask in masks) for c in range(CARRIERS)]

    def lowest_active(self):
        finishes = [self.finish[c] for c in range(CARRIERS) if self.active[c]]
        return min(finishes) if finishes else None

    def held(self, carrier):
        """Held by a setting switch or its rebuild, an early close (granted, on the releases after
        1.x) and an overhead charge on its way: any charge up to release 2.1, after it only the
        charge of a granted early close and one reported while that one was on its way."""
        close = self.granted[carrier] if self.grant_rules else self.closing[carrier]
        if self.keep_rules:
            charge = any(entry[2] for entry in self.overhead_pipe[carrier])
        else:
            charge = bool(self.overhead_pipe[carrier])
        return charge or self.rebuild_left[carrier] > 0 or close

    def evaluate(self):
        lowest = self.lowest_active()
        self.eligible = [
            self.active[c] and not self.held(c) and self.finish[c] <= lowest + (self.skew[c] << 8)
            for c in range(CARRIERS)
        ]

    # room for a long packet
    def work_out_room(self):
        """One carrier a cycle, in turn from the first cycle, from the figures the cycle starts with."""
        c = self.cycle % CARRIERS
        bit = self.setting[c]
        room = room_for(self.outstanding[c], self.closed[c], self.newest[c], self.data_field[c][bit],
                        self.pending_data[c], self.cost[c][bit])
        self.rooms[c] = [(self.cycle, room)] + self.rooms[c][:1]

    def room(self, carrier, by):
        """The newest room of the carrier worked out by cycle by; none yet counts as no room."""
        for cycle, room in self.rooms[carrier]:
            if cycle <= by:
                return room
        return 0

    def long_room(self, carrier):
        return self.room(carrier, self.cycle - 2) >= LONG_PACKET_BYTES

    def choose(self, mask, room=None):
        """The eligible carrier of the mask whose bank has room (room, where given). On the 1.x rules
        the lowest F, ties to the lower number. On the new rules those with room for a long packet
        first, by F; without one, the most room, ties to the lower number."""
        candidates = [
            c for c in range(CARRIERS) if (mask >> c) & 1 and self.eligible[c] and (room is None or room[c])
        ]
        if not candidates:
            return None
        if self.grant_rules:
            long = [c for c in candidates if self.long_room(c)]
            if long:
                return min(long, key=lambda c: (self.finish[c], c))
            return min(candidates, key=lambda c: (-self.room(c, self.cycle - 3), c))
        return min(candidates, key=lambda c: (self.finish[c], c))

    def wait_limit(self, carrier):
        """L[c]: the carrier's active data field in 4-byte words, rounded down, plus 20 cycles."""
        return (self.data_field[carrier][self.setting[carrier]] // 4 + WAIT_EXTRA) % (1 << WAIT_BITS)

    def selectable(self, carrier, word_valid):
        """The select stage can choose the carrier for the words that wait: it is eligible (as
        registered in the previous cycle) and the mask of the data word at the select stage holds
        it, or, with a configuration word or no word there, the mask of the last data word."""
        mask = self.word_mask if word_valid else self.wait_mask
        return self.eligible[carrier] and bool((mask >> carrier) & 1)

    def waitable(self, carrier, word_valid):
        return self.selectable(carrier, word_valid) and not self.wait_over[carrier]

    def within_reach(self, carrier):
        """The data word at the select stage is one that the carrier could take: a first word of a
        stream whose mask holds it, or a later word of a packet on it. Configuration words, dropped
        words and cycles without a word are none."""
        if not self.word_valid:
            return False
        if self.word_first:
            return bool((self.word_mask >> carrier) & 1)
        return self.word_carrier == carrier

    def grant(self, word_valid, ingress_busy=False):
        """Early close grants of this cycle, after its reports, switches and landings.

        A carrier asks while its request is up and not yet granted. Release 2.1: while a word is at
        the select stage or in ingress, two or more carriers are active and none of them is free
        (neither held nor asking), the highest active carrier that asks waits, so that the word
        keeps a carrier to go to. After 2.1 the waiting carrier comes from the four rules
        (waiting_carrier). Every other request is granted, and a grant stands until the frame's
        overhead report.
        """
        busy = [self.held(c) for c in range(CARRIERS)]
        asking = [self.closing[c] and not self.granted[c] for c in range(CARRIERS)]
        active = [c for c in range(CARRIERS) if self.active[c]]
        waiting = None
        if self.keep_rules:
            waitable = [self.waitable(c, word_valid) for c in range(CARRIERS)]
            waiting = self.waiting_carrier(busy, asking, word_valid or ingress_busy, waitable)
            self.count_wait(waiting, word_valid)
        elif (word_valid or ingress_busy) and len(active) >= 2 and all(busy[c] or asking[c] for c in active):
            waiting = max((c for c in active if asking[c]), default=None)
        for c in range(CARRIERS):
            if asking[c] and c != waiting:
                self.granted[c] = True
        self.close_granted = [self.closing[c] and self.granted[c] for c in range(CARRIERS)]

    def count_wait(self, waiting, word_valid):
        """The registers of the wait limit and of the last data word's mask, at the end of the
        cycle. One count serves every carrier and takes the cycles whose word the waiting carrier
        could take. It restarts when the waiting carrier changes, and the carrier is granted in the
        cycle after its count reaches L[c]."""
        counted = waiting is not None and self.within_reach(waiting)
        if waiting is not None and waiting == self.wait_last:
            cycles = (self.wait_cycles + counted) % (1 << WAIT_BITS)
        else:
            cycles = int(counted)
        self.wait_over = [c == waiting and c == self.wait_last and cycles >= self.wait_limit(c)
                          for c in range(CARRIERS)]
        self.wait_cycles = cycles
        self.wait_last = waiting
        if word_valid:
            self.wait_mask = self.word_mask

    def waiting_carrier(self, busy, asking, inflow, waitable=None):
        """The carrier whose early close waits after release 2.1, or None (interface, Early close).

        A carrier can take a first word when it is active, not held by a setting switch, rebuild or
        early close granted before, its bank and descriptor FIFO have room, and Q is at most the
        length of its newest closed frame as the cycle starts (two_closed), since a partition whose
        frame buffers both hold closed frames takes no word. In order: (1) if a carrier that does
        not ask can take a first word, has room for a long packet and no pending setting, nothing
        waits; (2) else if an asking carrier can take a first word and has room for a long packet,
        the highest of those waits; (3) else if a carrier that does not ask can take a first word
        and has no pending setting, nothing waits; (4) else the highest asking carrier that can
        take a first word waits, if any. In rules 2 and 4 only carriers that are waitable count:
        the select stage can choose them (selectable) and their wait has not counted L[c] cycles. The
        wait applies while a word is at the select stage or in ingress, with ingress empty only
        while another active carrier is held or asking, and never with fewer than two active
        carriers. grant_rule keeps the rule that decided, for the tests.
        """
        if waitable is None:
            waitable = [True] * CARRIERS
        can_first = [self.active[c] and not busy[c] and self.room_first[c] and not self.two_closed[c]
                     for c in range(CARRIERS)]
        good = [can_first[c] and self.long_room(c) for c in range(CARRIERS)]
        steady = [not pending for pending in self.setting_pending]
        carriers = range(CARRIERS)
        if any(good[c] and steady[c] and not asking[c] for c in carriers):
            self.grant_rule, candidates = 1, []
        elif any(good[c] and asking[c] and waitable[c] for c in carriers):
            self.grant_rule, candidates = 2, [c for c in carriers if good[c] and asking[c] and waitable[c]]
        elif any(can_first[c] and steady[c] and not asking[c] for c in carriers):
            self.grant_rule, candidates = 3, []
        else:
            self.grant_rule, candidates = 4, [c for c in carriers if can_first[c] and asking[c] and waitable[c]]
        waiting = max(candidates, default=None)
        if sum(self.active) < 2 or waiting is None:
            return None
        others = any(self.active[c] and (busy[c] or asking[c]) for c in carriers if c != waiting)
        if not inflow and not others:
            return None
        return waiting

    def step(self, charges=None, credits=None, overheads=None, switches=None, word_valid=False, ingress_busy=False,
             word_mask=None, word_first=True, word_carrier=None):
        """One cycle: charges[c] bytes, credits[c] = (bytes, setting bit),
        overheads[c] = (bytes, setting bit), switches[c] = (old bytes, new cost[, new data field]).
        closing holds the partitions' close requests, pending_data the data fields of the pending
        settings, word_valid says that a data word was at the select stage and ingress_busy that a
        beat was behind it. word_mask is the mask of that word's stream, every carrier where it is
        not given. word_first says that it is a packet's first word, and word_carrier gives the
        carrier of a later word's packet."""
        if not word_first and word_carrier is None and word_valid:
            raise ValueError("a later word needs the carrier of its packet")
        self.word_mask = ((1 << CARRIERS) - 1 if word_mask is None else word_mask) if word_valid else 0
        self.word_valid = word_valid
        self.word_first = word_valid and word_first
        self.word_carrier = word_carrier if word_valid and not word_first else None
        charges = charges or {}
        credits = credits or {}
        overheads = overheads or {}
        switches = switches or {}
        if self.grant_rules:
            self.work_out_room()

        # Q against the newest frame as the cycle starts, as the top registers both
        self.two_closed = [self.closed[c] > self.newest[c] for c in range(CARRIERS)]
        for c in range(CARRIERS):
            if self.rebuild_left[c]:
                self.rebuild_left[c] -= 1

            # After 2.1 a charge holds when its frame's early close was granted, or when it is
            # reported while a charge that holds is on its way, up to the cycle in which it lands
            holding = any(entry[2] for entry in self.overhead_pipe[c])

            # overhead charges landing
            landed = 0
            for entry in self.overhead_pipe[c]:
                entry[0] -= 1
                if entry[0] == 0:
                    landed += entry[1]
            self.overhead_pipe[c] = [entry for entry in self.overhead_pipe[c] if entry[0] > 0]

            # charges and credits
            charged = charges.get(c, 0)
            credited, credit_bit = credits.get(c, (0, 0))
            overhead, overhead_bit = overheads.get(c, (0, 0))
            units = charged * self.cost[c][self.setting[c]] - credited * self.cost[c][credit_bit] + landed
            outstanding = self.outstanding[c] + charged + overhead - credited
            if not 0 <= outstanding <= OUTSTANDING_MAX:
                raise ModelError(f"W[{c}] = {outstanding} out of range")
            self.outstanding[c] = outstanding
            self.finish[c] = clamp_finish(self.finish[c] + units)
            self.closed[c] -= credited
            if overhead:
                holds = not self.keep_rules or self.granted[c] or holding
                self.overhead_pipe[c].append([self.overhead_latency, overhead * self.cost[c][overhead_bit], holds])
                self.granted[c] = False
                self.newest[c] = self.data_field[c][overhead_bit] + FRAME_HEADER_BYTES
                self.closed[c] += self.newest[c]

            # setting switch and rebuild
            if c in switches:
                old_bytes, new_cost = switches[c][:2]
                old_bit = self.setting[c]
                new_bit = old_bit ^ 1
                self.cost[c][new_bit] = new_cost
                self.data_field[c][new_bit] = switches[c][2] if len(switches[c]) > 2 else self.pending_data[c]
                self.setting[c] = new_bit
                rebuilt = old_bytes * self.cost[c][old_bit] + (outstanding - old_bytes) * new_cost
                self.finish[c] = clamp_finish(rebuilt)
                self.rebuild_left[c] = self.rebuild_cycles

            if self.outstanding[c] == 0:
                self.finish[c] = 0
        if self.grant_rules:
            self.grant(word_valid, ingress_busy)
            if any(self.closed[c] > self.outstanding[c] for c in range(CARRIERS)):
                raise ModelError(f"Q above W: {self.closed} {self.outstanding}")
        self.evaluate()
        self.cycle += 1
