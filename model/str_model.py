"""Kottayam-STR reference model: timing loop arithmetic and scheduler."""

TAPS = 6
CARRIERS = 64
BURST = 32
FIFO_DEPTH = 64

CORR_LIMIT = 16383
INTEG_LIMIT = CORR_LIMIT * 256 + 255
STEP_MIN = 0x103FFF
STEP_MAX = 0xFFBFFF
ONE = 1 << 20
PHASE_MASK = (1 << 24) - 1
CORR_LATENCY = 12
LAST_DUE_POSITION = 19
HELD_POSITION = 11


def sat(value, limit):
    return max(-limit, min(limit, value))


def clip12(value):
    return max(-2048, min(2047, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Settings:
    def __init__(self, step, kp_shift, ki_shift):
        self.step = step
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift

    def __repr__(self):
        return f"Settings(step=0x{self.step:06x}, kp={self.kp_shift}, ki={self.ki_shift})"


class CarrierLoop:
    """One carrier's timing loop, sample by sample."""

    def __init__(self, settings, coefficients):
        self.settings = settings
        self.coefficients = coefficients
        self.phase = 0
        self.corr = 0
        self.held = 0
        self.held_valid = False
        self.integ = 0
        self.parity = 0
        self.prev = (0, 0)
        self.mid = (0, 0)
        self.window = [(0, 0)] * (TAPS - 1)
        self.due = {}
        self.count = 0

    def interpolate(self, row, sample):
        taps = self.coefficients[row]
        history = [sample] + self.window
        result = []
        for part in range(2):
            acc = sum(taps[t] * history[t][part] for t in range(TAPS))
            result.append(clip12((acc + 8192) >> 14))
        return tuple(result)

    def push(self, sample):
        """Process one sample; return (midpoint, i, q) or None."""
        n = self.count
        position = n % BURST

        # apply held and due corrections
        if position == HELD_POSITION and self.held_valid:
            self.corr = self.held
            self.held_valid = False
        if n in self.due:
            self.corr = self.due.pop(n)

        # advance the NCO
        strobe = self.phase < ONE
        row = (self.phase >> 14) & 63
        step_used = (self.settings.step - self.corr) & PHASE_MASK
        if strobe:
            self.phase = (self.phase + step_used - ONE) & PHASE_MASK
        else:
            self.phase = (self.phase - ONE) & PHASE_MASK

        result = None
        if strobe:
            y = self.interpolate(row, sample)
            result = (self.parity, y[0], y[1])
            if self.parity:
                self.mid = y
            else:
                error = (y[0] - self.prev[0]) * self.mid[0] + (y[1] - self.prev[1]) * self.mid[1]
                self.integ = sat(self.integ + (error >> self.settings.ki_shift), INTEG_LIMIT)
                update = sat((error >> self.settings.kp_shift) + (self.integ >> 8), CORR_LIMIT)
                self.prev = y
                if position <= LAST_DUE_POSITION:
                    self.due[n + CORR_LATENCY] = update
                else:
                    self.held = update
                    self.held_valid = True
            self.parity ^= 1

        self.window = [sample] + self.window[:-1]
        self.count += 1
        return result


def run_carrier(settings, coefficients, samples):
    loop = CarrierLoop(settings, coefficients)
    results = []
    for sample in samples:
        out = loop.push(sample)
        if out is not None:
            results.append(out)
    return results, loop


# configuration beats

def settings_beats(carrier, settings):
    word0 = (1 << 23) | (0 << 20) | (settings.step & 0xFFFFF)
    word1 = ((1 << 23) | (1 << 20) | (settings.ki_shift << 9)
             | (settings.kp_shift << 4) | (settings.step >> 20))
    return [(carrier, word0), (carrier, word1)]


def coefficient_beats(row, taps):
    return [(row, (t << 20) | (taps[t] & 0xFFFF)) for t in range(TAPS)]


class ConfigDecoder:
    """Configuration beat decoding with the rejection rules."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config_error = False
        self.step_stage = None
        self.tap_stage = [0] * TAPS

    def beat(self, index, payload):
        """Return ('coef', row, taps), ('settings', carrier, Settings), ('reject',) or None."""
        target = (payload >> 23) & 1
        word = (payload >> 20) & 7
        data = payload & 0xFFFFF
        if target == 0:
            if word >= TAPS:
                self.config_error = True
                return ('reject',)
            self.tap_stage[word] = signed(data, 16)
            if word == TAPS - 1:
                taps = self.tap_stage
                self.tap_stage = [0] * TAPS
                return ('coef', index, taps)
            return None
        if word >= 2:
            self.config_error = True
            return ('reject',)
        if word == 0:
            self.step_stage = (index, data)
            return None
        if self.step_stage is None or self.step_stage[0] != index:
            self.config_error = True
            return ('reject',)
        step = ((data & 0xF) << 20) | self.step_stage[1]
        if step < STEP_MIN or step > STEP_MAX:
            self.config_error = True
            return ('reject',)
        self.step_stage = None
        return ('settings', index, Settings(step, (data >> 4) & 31, (data >> 9) & 31))


# scheduler at register level

TICK_SHIFT = 5
TICK_MASK = 511
SPAN_LIMIT = 127
EPOCH_MASK = 4095
AGE_LIMIT = 2
# The sample that brings a carrier to 48 unclaimed dates it again
REDATE = 48
CLAIM_POSITION = 26
SETTLE_CYCLES = 2
BURST_RELEASE_AT_READ = True


def earlier(a, b):
    """Deadline a is earlier than b by the sign of the 9-bit difference."""
    return (a - b) & TICK_MASK >= 256


def better(a, b):
    """Pick order of two keys (dated, deadline, above the last pick)."""
    if a[0] != b[0]:
        return a[0]
    if a[0] and a[1] != b[1]:
        return earlier(a[1], b[1])
    return a[2] and not b[2]


def better_urgent(a, b):
    """Pick order of releases 1.2 to 1.4: (urgent, measured, deadline, above the last pick)."""
    if a[0] != b[0]:
        return a[0]
    if a[1] != b[1]:
        return a[1]
    if a[1] and a[2] != b[2]:
        return earlier(a[2], b[2])
    return a[3] and not b[3]


class Scheduler:
    """Register-level model of the FIFO counts, picks, reads and frees.

    step() takes the port beat of one cycle and whether the processing branch
    advances in it, and moves every register that decides a pick or a drop
    by one clock edge, as the RTL does. advance_from_ready() gives the
    latest advance that an out_ready pattern allows.
    """

    def __init__(self, claim_position=CLAIM_POSITION, span_limit=SPAN_LIMIT, release=BURST_RELEASE_AT_READ,
                 rule="deadline"):
        self.claim_position = claim_position
        self.span_limit = span_limit
        self.release_at_read = release
        self.rule = rule
        self.cycle = 0
        self.time = 0
        # input stage
        self.sample = None
        # FIFO control
        self.head = [0] * CARRIERS
        self.claimed = [0] * CARRIERS
        self.unclaimed = [0] * CARRIERS
        self.enabled = [True] * CARRIERS
        self.start = [0] * CARRIERS
        self.age = [0] * CARRIERS
        self.deadline = [0] * CARRIERS
        self.dated = [False] * CARRIERS
        # values one edge old, as the group registers see them
        self.seen_unclaimed = [0] * CARRIERS
        self.seen_deadline = [0] * CARRIERS
        self.seen_dated = [False] * CARRIERS
        self.seen_last_pick = CARRIERS - 1
        self.changes = []
        # scheduler
        self.settle = 0
        self.last_pick = CARRIERS - 1
        self.next_valid = False
        self.next_carrier = 0
        self.current_valid = False
        self.current_carrier = 0
        self.current_position = 0
        self.issue_valid = False
        self.issue_carrier = 0
        self.issue_position = 0
        self.claim_valid = False
        self.claim_carrier = 0
        self.complete_valid = False
        self.complete_carrier = 0
        self.free_carrier = 0
        self.free_count = 0
        # results
        self.drops = [0] * CARRIERS
        self.max_stored = [0] * CARRIERS
        self.picks = []
        self.reads = []
        self.burst_starts = []

    def stored(self, c):
        read = self.free_count if self.free_carrier == c and self.release_at_read else 0
        return 32 * self.claimed[c] + self.unclaimed[c] - read

    def winner(self):
        best = None
        best_key = None
        for offset in range(CARRIERS):
            c = (self.seen_last_pick + 1 + offset) % CARRIERS
            if self.seen_unclaimed[c] < BURST:
                continue
            if self.rule == "unclaimed":
                if best is None or self.seen_unclaimed[c] > self.seen_unclaimed[best]:
                    best = c
                continue
            if self.rule == "urgent":
                key = (self.seen_unclaimed[c] >= REDATE, self.seen_dated[c], self.seen_deadline[c],
                       c > self.seen_last_pick)
                if best is None or better_urgent(key, best_key):
                    best = c
                    best_key = key
                continue
            key = (self.seen_dated[c], self.seen_deadline[c], c > self.seen_last_pick)
            if best is None or better(key, best_key):
                best = c
                best_key = key
        return best

    def step(self, beat_carrier=None, advance=True):
        changes = []
        tick = (self.time >> TICK_SHIFT) & TICK_MASK
        epoch = self.time & EPOCH_MASK == 0
        started = None

        # FIFO control, with this cycle's claim, completion and read count
        claim = self.claim_carrier if self.claim_valid else None
        complete = self.complete_carrier if self.complete_valid else None
        accepted = None
        if self.sample is not None:
            c = self.sample
            head = self.head[c] ^ (complete == c)
            claimed = self.claimed[c] + (claim == c) - (complete == c)
            unclaimed = self.unclaimed[c] - (BURST if claim == c else 0)
            read = self.free_count if self.free_carrier == c and self.release_at_read else 0
            stored = 32 * claimed + unclaimed - read
            if self.enabled[c] and stored < FIFO_DEPTH:
                accepted = c
                self.max_stored[c] = max(self.max_stored[c], stored + 1)
                if unclaimed % BURST == 0:
                    self.start[c] = tick
                    started = c
                redate = unclaimed == REDATE - 1 and self.rule != "urgent"
                if unclaimed & 63 == 31 or redate:
                    span = (tick - self.start[c]) & TICK_MASK
                    measured = self.age[c] < AGE_LIMIT and span <= self.span_limit
                    self.deadline[c] = (tick + (span if measured else self.span_limit)) & TICK_MASK
                    self.dated[c] = measured or redate
                    changes.append(('deadline', c, (self.deadline[c], self.dated[c])))
            else:
                self.drops[c] += 1
        if epoch:
            self.age = [min(a + 1, 3) for a in self.age]
        if started is not None:
            self.age[started] = 0
        if claim is not None:
            self.claimed[claim] += 1
            self.unclaimed[claim] -= BURST
            changes.append(('unclaimed', claim, self.unclaimed[claim]))
        if complete is not None:
            self.head[complete] ^= 1
            self.claimed[complete] -= 1
        if accepted is not None:
            self.unclaimed[accepted] += 1
            changes.append(('unclaimed', accepted, self.unclaimed[accepted]))

        # pick from the group registers
        claim_now = None
        if (self.settle == 0 and not self.next_valid
                and (not self.current_valid or self.current_position >= self.claim_position)):
            claim_now = self.winner()

        # bursts, issue and reads
        transfer = advance and self.next_valid and (not self.current_valid or self.current_position == 31)
        read = advance and self.issue_valid
        issue = (self.current_valid, self.current_carrier, self.current_position)
        self.claim_valid = claim_now is not None
        if claim_now is not None:
            self.claim_carrier = claim_now
            self.picks.append((self.cycle, claim_now))
            self.settle = SETTLE_CYCLES
        elif self.settle:
            self.settle -= 1
        self.complete_valid = read and self.issue_position == 31
        self.complete_carrier = self.issue_carrier
        if read:
            self.reads.append((self.cycle, self.issue_carrier))
            self.free_carrier = self.issue_carrier
            self.free_count = (self.issue_position + 1) % BURST
        if advance:
            self.issue_valid = issue[0]
            if issue[0]:
                self.issue_carrier, self.issue_position = issue[1], issue[2]
        if transfer:
            self.current_valid = True
            self.current_carrier = self.next_carrier
            self.current_position = 0
            self.burst_starts.append((self.cycle + 1, self.next_carrier))
        elif advance and self.current_valid:
            if self.current_position == 31:
                self.current_valid = False
            self.current_position = (self.current_position + 1) % BURST
        if claim_now is not None:
            self.next_valid = True
            self.next_carrier = claim_now
        elif transfer:
            self.next_valid = False

        # group registers take this cycle's counts at the edge
        for kind, c, value in self.changes:
            if kind == 'unclaimed':
                self.seen_unclaimed[c] = value
            else:
                self.seen_deadline[c], self.seen_dated[c] = value
        self.seen_last_pick = self.last_pick
        if claim_now is not None:
            self.last_pick = claim_now
        self.changes = changes

        # input stage
        self.sample = beat_carrier
        self.time = (self.time + 1) & 0x3FFF
        self.cycle += 1


def advance_from_ready(ready):
    """The branch stops at the earliest in the cycle after out_ready falls and
    resumes in the cycle after it rises."""
    return [True] + list(ready[:-1])


# scheduler at cycle level

class Scheduler11:
    """Release 1.1's cycle model: most unclaimed first, slots freed per burst.

    pick_position is the read position of the running burst at which the next
    carrier is picked, switch_cycles the gap before a different carrier's first
    read, free_delay the cycles from a burst's last read to the freeing of its
    slots, and stall_extra the cycles that the branch stays stopped after
    out_ready rises again.
    """

    def __init__(self, pick_position=0, switch_cycles=2, free_delay=2, stall_extra=2):
        self.pick_position = pick_position
        self.switch_cycles = switch_cycles
        self.free_delay = free_delay
        self.stall_extra = stall_extra
        self.stored = [0] * CARRIERS
        self.unclaimed = [0] * CARRIERS
        self.enabled = [True] * CARRIERS
        self.active = None
        self.last_burst = None
        self.reads = 0
        self.staged = None
        self.gap = 0
        self.last_pick = CARRIERS - 1
        self.frees = []
        self.freeze = 0
        self.drops = [0] * CARRIERS
        self.max_stored = [0] * CARRIERS
        self.burst_starts = []
        self.picks = []
        self.cycle = 0

    def pick(self):
        best = None
        for offset in range(CARRIERS):
            c = (self.last_pick + 1 + offset) % CARRIERS
            if self.unclaimed[c] >= BURST and (best is None or self.unclaimed[c] > self.unclaimed[best]):
                best = c
        if best is not None:
            self.unclaimed[best] -= BURST
            self.last_pick = best
            self.picks.append((self.cycle, best))
        return best

    def step(self, beat_carrier=None, out_ready=True):
        """Advance one cycle with an optional sample beat."""

        # free the slots of completed bursts
        remaining = []
        for when, carrier in self.frees:
            if when <= self.cycle:
                self.stored[carrier] -= BURST
            else:
                remaining.append((when, carrier))
        self.frees = remaining

        # write the arriving sample
        if beat_carrier is not None:
            c = beat_carrier
            if not self.enabled[c] or self.stored[c] >= FIFO_DEPTH:
                self.drops[c] += 1
            else:
                self.stored[c] += 1
                self.unclaimed[c] += 1
                self.max_stored[c] = max(self.max_stored[c], self.stored[c])

        # hold the branch during a stall
        if not out_ready:
            self.freeze = self.stall_extra + 1
        if self.freeze > 0:
            self.freeze -= 1
            self.cycle += 1
            return

        # start or continue bursts
        if self.active is None:
            if self.staged is None:
                self.staged = self.pick()
                self.gap = 0 if self.staged == self.last_burst else self.switch_cycles
            if self.staged is not None:
                if self.gap > 0:
                    self.gap -= 1
                else:
                    self.active = self.staged
                    self.staged = None
                    self.reads = 0
                    self.burst_starts.append((self.cycle, self.active))

        if self.active is not None:
            if self.staged is None and self.reads >= self.pick_position:
                self.staged = self.pick()
            self.reads += 1
            if self.reads == BURST:
                self.frees.append((self.cycle + self.free_delay, self.active))
                if self.staged == self.active:
                    self.reads = 0
                    self.staged = None
                    self.burst_starts.append((self.cycle + 1, self.active))
                else:
                    self.last_burst = self.active
                    self.active = None
                    self.gap = self.switch_cycles
        self.cycle += 1


def beat_slots(cycles):
    """Cycles of an 8-in-9 input: eight beats, then one idle cycle."""
    return [t for t in range(cycles) if t % 9 != 8]
