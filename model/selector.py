"""Finish times F, outstanding bytes W and the earliest-finish carrier choice."""

CARRIERS = 4
FINISH_MAX = (1 << 28) - 1
OUTSTANDING_MAX = 0xFFFF
COST_RESET = 0x0080
SKEW_RESET = 0xFFFF
OVERHEAD_LATENCY = 3
REBUILD_CYCLES = 2


class ModelError(RuntimeError):
    pass


def clamp_finish(value):
    return min(max(value, 0), FINISH_MAX)


class Selector:
    """F is kept in units of 1/256 cycle, so a byte at cost k (u8.6 per word) adds k."""

    def __init__(self, overhead_latency=OVERHEAD_LATENCY, rebuild_cycles=REBUILD_CYCLES):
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

    def set_masks(self, masks):
        self.active = [any((mask >> c) & 1 for mask in masks) for c in range(CARRIERS)]

    def lowest_active(self):
        finishes = [self.finish[c] for c in range(CARRIERS) if self.active[c]]
        return min(finishes) if finishes else None

    def held(self, carrier):
        return bool(self.overhead_pipe[carrier]) or self.rebuild_left[carrier] > 0 or self.closing[carrier]

    def evaluate(self):
        lowest = self.lowest_active()
        self.eligible = [
            self.active[c] and not self.held(c) and self.finish[c] <= lowest + (self.skew[c] << 8)
            for c in range(CARRIERS)
        ]

    def choose(self, mask):
        candidates = [c for c in range(CARRIERS) if (mask >> c) & 1 and self.eligible[c]]
        if not candidates:
            return None
        return min(candidates, key=lambda c: (self.finish[c], c))

    def step(self, charges=None, credits=None, overheads=None, switches=None):
        """One cycle: charges[c] bytes, credits[c] = (bytes, setting bit),
        overheads[c] = (bytes, setting bit), switches[c] = (old bytes, new cost)."""
        charges = charges or {}
        credits = credits or {}
        overheads = overheads or {}
        switches = switches or {}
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
            if overhead:
                self.overhead_pipe[c].append([self.overhead_latency, overhead * self.cost[c][overhead_bit]])

            # setting switch and rebuild
            if c in switches:
                old_bytes, new_cost = switches[c]
                old_bit = self.setting[c]
                new_bit = old_bit ^ 1
                self.cost[c][new_bit] = new_cost
                self.setting[c] = new_bit
                rebuilt = old_bytes * self.cost[c][old_bit] + (outstanding - old_bytes) * new_cost
                self.finish[c] = clamp_finish(rebuilt)
                self.rebuild_left[c] = self.rebuild_cycles

            if self.outstanding[c] == 0:
                self.finish[c] = 0
        self.evaluate()
