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

    With grant_rules, as in every release after 1.x, an early close holds its carrier only once it
    is granted (close_granted), and a first word prefers carriers with room for a long packet,
    worked out from W, the bytes of closed frames (Q) and the data fields. Without it a close
    request holds its carrier at once. Frames must be exactly their data field and header long.
    """

    def __init__(self, overhead_latency=OVERHEAD_LATENCY, rebuild_cycles=REBUILD_CYCLES, grant_rules=False):
        self.grant_rules = grant_rules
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
        self.rooms = [[] for _ in range(CARRIERS)]

    def set_masks(self, masks):
        self.active = [any((mask >> c) & 1 for mask in masks) for c in range(CARRIERS)]

    def lowest_active(self):
        finishes = [self.finish[c] for c in range(CARRIERS) if self.active[c]]
        return min(finishes) if finishes else None

    def held(self, carrier):
        close = self.granted[carrier] if self.grant_rules else self.closing[carrier]
        return bool(self.overhead_pipe[carrier]) or self.rebuild_left[carrier] > 0 or close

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

    def grant(self, word_valid, ingress_busy=False):
        """Early close grants of this cycle, after its reports, switches and landings.

        A carrier asks while its request is up and not yet granted. While a word is at the select
        stage or in ingress, two or more carriers are active and none of them is free (neither held
        nor asking), the highest active carrier that asks waits, so that the word keeps a carrier to
        go to. Every other request is granted, and a grant stands until the frame's overhead report.
        """
        busy = [self.held(c) for c in range(CARRIERS)]
        asking = [self.closing[c] and not self.granted[c] for c in range(CARRIERS)]
        active = [c for c in range(CARRIERS) if self.active[c]]
        waiting = None
        if (word_valid or ingress_busy) and len(active) >= 2 and all(busy[c] or asking[c] for c in active):
            waiting = max((c for c in active if asking[c]), default=None)
        for c in range(CARRIERS):
            if asking[c] and c != waiting:
                self.granted[c] = True
        self.close_granted = [self.closing[c] and self.granted[c] for c in range(CARRIERS)]

    def step(self, charges=None, credits=None, overheads=None, switches=None, word_valid=False, ingress_busy=False):
        """One cycle: charges[c] bytes, credits[c] = (bytes, setting bit),
        overheads[c] = (bytes, setting bit), switches[c] = (old bytes, new cost[, new data field]).
        closing holds the partitions' close requests, pending_data the data fields of the pending
        settings, word_valid says that a data word was at the select stage and ingress_busy that a
        beat was behind it."""
        charges = charges or {}
        credits = credits or {}
        overheads = overheads or {}
        switches = switches or {}
        if self.grant_rules:
            self.work_out_room()
        for c in range(CARRIERS):
            if self.rebuild_left[c]:
                self.rebuild_left[c] -= 1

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
                self.overhead_pipe[c].append([self.overhead_latency, overhead * self.cost[c][overhead_bit]])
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
