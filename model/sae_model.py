# ============================================================================
# sae_model.py  Bit-exact reference model of the lane slice
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Phase format
# ----------------------------------------------------------------------------

PHASE_BITS    = 40
FRACTION_BITS = 30
PHASE_MASK    = (1 << PHASE_BITS) - 1
ONE_SAMPLE    = 1 << FRACTION_BITS
RING_WORDS    = 1024
SAMPLE_MIN    = -32768
SAMPLE_MAX    = 32767


def wrap(value):
    return value & PHASE_MASK


def signed(value):
    value = wrap(value)
    if value >= 1 << (PHASE_BITS - 1):
        return value - (1 << PHASE_BITS)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def integer_part(phase):
    return wrap(phase) >> FRACTION_BITS


def register_field(phase):
    return wrap(phase) >> 8


def phase_10_16(value):
    return wrap(value << 14)


# ----------------------------------------------------------------------------
# Ring addressing
# ----------------------------------------------------------------------------

def ring_bank(address):
    return address & 1


def ring_row(address):
    return (address % RING_WORDS) >> 1


def ring_word(beam0, beam1):
    return ((beam1 & 0xFFFF) << 16) | (beam0 & 0xFFFF)


def word_beam(word, beam):
    value = (word >> (16 * beam)) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def gray(value):
    return value ^ (value >> 1)


# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

PATTERN_LENGTH  = 23
SETS_PER_PATTERN = 8
ISSUE_POSITIONS = (0, 3, 6, 9, 12, 15, 18, 21)


# Edge 0 is the first edge after core reset, and it loads position 0.
def pattern_position(edge):
    return edge % PATTERN_LENGTH


def is_issue(position):
    return position in ISSUE_POSITIONS


def edges_since_issue(position):
    if position == PATTERN_LENGTH - 1:
        return 1
    return position % 3


# Time since position 0 at 8/23 sample an edge, less one sample per issue edge
def subset_fraction(position):
    return ((position * SETS_PER_PATTERN) % PATTERN_LENGTH * ONE_SAMPLE) // PATTERN_LENGTH


def phase_at_edge(accumulator, position):
    return wrap(accumulator + subset_fraction(position))


def steer_latency(edge0_position):
    latency = 3
    while not is_issue((edge0_position + latency) % PATTERN_LENGTH):
        latency += 1
    return latency


# ----------------------------------------------------------------------------
# Farrow interpolation
# ----------------------------------------------------------------------------

MU_BITS       = 14
FARROW_SHIFT  = 17
FARROW_ROUND  = 1 << 16

FARROW_MATRIX = {
    2: ((-1, 0, 1),
        (1, -2, 1)),
    3: ((-2, -3, 6, -1),
        (3, -6, 3, 0),
        (-1, 3, -3, 1)),
    4: ((-6, -20, 36, -12, 2),
        (11, -20, 6, 4, -1),
        (-6, 20, -24, 12, -2),
        (1, -4, 6, -4, 1)),
}

FARROW_DENOMINATOR = {2: 2, 3: 6, 4: 24}
FARROW_SCALE       = {2: 65536, 3: 21845, 4: 5461}


def farrow_coefficients(taps, order):
    return [sum(weight * tap for weight, tap in zip(row, taps)) for row in FARROW_MATRIX[order]]


# Taps run x[-1] to x[N-1], so taps[1] is x[0].
def farrow(taps, mu, order):
    if len(taps) != order + 1:
        raise ValueError("order %d needs %d taps" % (order, order + 1))
    coefficients = farrow_coefficients(taps, order)

    horner = coefficients[-1]
    for coefficient in reversed(coefficients[:-1]):
        horner = coefficient + ((horner * mu) >> MU_BITS)
    product = (horner * mu) >> MU_BITS

    result = taps[1] + ((product * FARROW_SCALE[order] + FARROW_ROUND) >> FARROW_SHIFT)
    return clamp(result, SAMPLE_MIN, SAMPLE_MAX)


def interpolation_point(phase):
    phase = wrap(phase)
    return phase >> FRACTION_BITS, (phase >> 16) & ((1 << MU_BITS) - 1)


def farrow_set(ring, phase, order):
    base, mu = interpolation_point(phase)
    words = [ring[(base + k) % RING_WORDS] for k in range(-1, order)]
    return tuple(farrow([word_beam(word, beam) for word in words], mu, order) for beam in (0, 1))


# ----------------------------------------------------------------------------
# Phase error
# ----------------------------------------------------------------------------

@dataclass
class PhaseError:
    arrival: int
    late:    int
    delta:   int
    error:   int


# The lane's marker request follows the marked word's rising edge at the pins
# by 1.5 lane cycles.
MARKER_PATH = 3 * ONE_SAMPLE // 2


def phase_error(marker, offset, delay, sync_phase, capture_phase):
    arrival = signed(capture_phase - sync_phase - MARKER_PATH)
    late = signed(arrival - phase_10_16(delay))

    if late < 0:
        delta = 0
    elif late >= ONE_SAMPLE:
        delta = ONE_SAMPLE - 1
    else:
        delta = late

    error = signed((marker << FRACTION_BITS) + phase_10_16(offset) - sync_phase - delta)
    return PhaseError(arrival, late, delta, error)


# ----------------------------------------------------------------------------
# Loop filter
# ----------------------------------------------------------------------------

GAIN_OFF         = 31
PROPORTIONAL_MIN = -(1 << 29)
PROPORTIONAL_MAX = (1 << 29) - 1
INTEGRATOR_MIN   = -(1 << 24)
INTEGRATOR_MAX   = (1 << 24) - 1
LOCK_STEPS       = 4


@dataclass
class LoopSettings:
    kp:             int = 4
    ki:             int = 12
    seek_threshold: int = 4
    lock_threshold: int = 128


# lock_count counts consecutive small filter steps and saturates at LOCK_STEPS.
@dataclass
class LoopState:
    integrator:   int  = 0
    lock_count:   int  = 0
    locked:       bool = False
    paired:       bool = False
    seek_pending: bool = False


@dataclass
class LoopResult:
    seek:       bool
    correction: int
    integrator: int
    locked:     bool
    lock_lost:  bool
    lock_count: int


def loop_step(state, error, settings):
    was_locked = state.locked
    seek = (not state.paired
            or state.seek_pending
            or abs(error) > settings.seek_threshold * ONE_SAMPLE)

    # Seek
    if seek:
        correction = wrap(error)
        state.integrator = 0
        state.lock_count = 0
        state.locked = False
        state.seek_pending = False

    # Filter step
    else:
        if settings.kp == GAIN_OFF:
            proportional = 0
        else:
            proportional = clamp(error >> settings.kp, PROPORTIONAL_MIN, PROPORTIONAL_MAX)
        correction = wrap(proportional)

        if settings.ki != GAIN_OFF:
            state.integrator = clamp(state.integrator + (error >> settings.ki),
                                     INTEGRATOR_MIN, INTEGRATOR_MAX)

        if abs(error) <= settings.lock_threshold << 22:
            state.lock_count = min(state.lock_count + 1, LOCK_STEPS)
        else:
            state.lock_count = 0
        state.locked = state.lock_count >= LOCK_STEPS

    state.paired = True
    return LoopResult(seek, correction, state.integrator, state.locked,
                      was_locked and not state.locked, state.lock_count)


# ----------------------------------------------------------------------------
# Accumulator
# ----------------------------------------------------------------------------

def accumulator_start(write_pointer):
    return wrap((write_pointer - 512) << FRACTION_BITS)


def accumulator_next(accumulator, issue, integrator, correction=0):
    step = ONE_SAMPLE + integrator if issue else 0
    return wrap(accumulator + step + correction)


# ----------------------------------------------------------------------------
# Read guard
# ----------------------------------------------------------------------------

GUARD_GOOD      = 0
GUARD_UNDERRUN  = 1
GUARD_OVERRUN   = 2
GUARD_UNWRITTEN = 3


# filled: the write pointer has passed 1023 since the lane became live. Until
# then a window whose oldest tap lies at or above it reaches a word not
# written since the lane's reset, which fails without a flag.
def read_guard(write_pointer, phase, order, guard, filled=True):
    oldest = (integer_part(phase) - 1) % RING_WORDS
    distance = (write_pointer - oldest) % RING_WORDS
    if distance < order + 1 + guard:
        return GUARD_UNDERRUN, distance
    if distance > RING_WORDS - guard:
        return GUARD_OVERRUN, distance
    if not filled and oldest >= write_pointer:
        return GUARD_UNWRITTEN, distance
    return GUARD_GOOD, distance


# ----------------------------------------------------------------------------
# Marker acceptance
# ----------------------------------------------------------------------------

DROP_LIMIT       = 7
DROP_COUNT_LIMIT = 0xFFFF


# samples holds (rising, falling) per word from word 0. first is the lane's
# first sample, taken at the falling edge before word 0, which marks no word.
def marked_words(samples, first=1):
    marks = []
    previous = first
    for rising, falling in samples:
        marks.append(bool((rising and not previous) or (falling and not rising)))
        previous = falling
    return marks


@dataclass
class MarkerOutcome:
    marked:   bool
    accepted: bool
    dropped:  bool
    sent:     int
    pending:  int


class MarkerHandshake:

    def __init__(self):
        self.pending = 0

    def offer(self, marked, busy):
        if not marked:
            return MarkerOutcome(False, False, False, 0, self.pending)
        if busy:
            self.pending = min(self.pending + 1, DROP_LIMIT)
            return MarkerOutcome(True, False, True, 0, self.pending)
        sent = self.pending
        self.pending = 0
        return MarkerOutcome(True, True, False, sent, 0)


def accept_markers(samples, busy, first=1):
    handshake = MarkerHandshake()
    marks = marked_words(samples, first)
    return [handshake.offer(mark, flag) for mark, flag in zip(marks, busy)]


# A handshake that stays busy for round_trip words after each accepted word.
def accept_markers_round_trip(samples, round_trip, first=1):
    handshake = MarkerHandshake()
    outcomes = []
    busy_words = []
    busy_until = -1
    for word, mark in enumerate(marked_words(samples, first)):
        busy = word <= busy_until
        outcome = handshake.offer(mark, busy)
        if outcome.accepted:
            busy_until = word + round_trip
        outcomes.append(outcome)
        busy_words.append(busy)
    return outcomes, busy_words


def add_drop_count(total, sent):
    return min(total + sent, DROP_COUNT_LIMIT)


# ----------------------------------------------------------------------------
# Pairing with the sync event
# ----------------------------------------------------------------------------

# A window of K sets counts the issue edges after the edge that opened it and
# before the edge being judged. It lapses at the first issue edge at which
# that count has reached K, after the events of that edge have been taken.
# A sync event and a marker capture at the same edge pair with each other.

@dataclass
class Pair:
    edge:          int
    marker:        int
    capture_phase: int
    sync_phase:    int
    sync_index:    int
    marker_index:  int


@dataclass
class PairingEvents:
    pair:      Pair = None
    unmatched: int  = 0
    missed:    int  = 0


class PairingWindow:

    def __init__(self, pair_before=64, pair_after=960):
        self.pair_before = pair_before
        self.pair_after = pair_after
        self.sync_open = False
        self.sync_age = 0
        self.sync_phase = 0
        self.sync_index = -1
        self.held = None
        self.held_age = 0
        self.marker_index = -1

    def edge(self, edge, issue, sync_event=False, sync_phase=0, capture=None):
        events = PairingEvents()
        sync_opened = False
        held_opened = False

        # Sync event
        if sync_event:
            self.sync_index += 1
            if self.sync_open:
                events.missed += 1
            self.sync_open = False
            self.sync_phase = sync_phase

        # Marker capture
        if capture is not None:
            marker, capture_phase = capture
            self.marker_index += 1
            if self.held is not None:
                events.unmatched += 1
                self.held = None
            if sync_event or self.sync_open:
                events.pair = Pair(edge, marker, capture_phase, self.sync_phase,
                                   self.sync_index, self.marker_index)
                self.sync_open = False
            else:
                self.held = (marker, capture_phase, self.marker_index)
                self.held_age = 0
                held_opened = True

        # Sync event against a held marker
        elif sync_event:
            if self.held is not None and self.held_age <= self.pair_before:
                marker, capture_phase, index = self.held
                events.pair = Pair(edge, marker, capture_phase, sync_phase, self.sync_index, index)
            elif self.held is not None:
                events.unmatched += 1
            self.held = None
            if events.pair is None:
                self.sync_open = True
                self.sync_age = 0
                sync_opened = True

        # Ageing and lapse
        if issue and self.sync_open and not sync_opened:
            if self.sync_age >= self.pair_after:
                self.sync_open = False
                events.missed += 1
            else:
                self.sync_age += 1
        if issue and self.held is not None and not held_opened:
            if self.held_age >= self.pair_before:
                self.held = None
                events.unmatched += 1
            else:
                self.held_age += 1

        return events


# ----------------------------------------------------------------------------
# Lane slice, cycle by cycle
# ----------------------------------------------------------------------------

# Pipeline of a pair: the pair is formed at the later event edge, A and S are
# registered one edge later, and edge 0, the second edge after the event edge,
# registers x, y and the base of e. Edge 1 registers the phase error, edge 2
# the filter decision with the integrator and lock, and edge 3 loads the
# accumulator with the correction. The step at an edge uses the integrator
# as it stood before that edge. A seek zeroes the first two sets issued at or
# after the edge that loads its correction (or the edge of becoming live).
# Every set from the edge of becoming live until edge 3 of the first pair is
# zero as well. A failed read guard zeroes its own set and the next two.
# At the edge of becoming live the start value replaces the step, and W is the
# synchronized write pointer that the caller gives for that edge. The lane is
# not yet live for pairing at that edge, so a sync event or capture given
# there is ignored.

ZERO_SETS_AFTER_SEEK = 2
EDGE0_AFTER_EVENT    = 2


@dataclass
class LaneSettings:
    order:       int = 3
    offset:      int = 512 << 16
    delay:       int = 0
    guard:       int = 8
    pair_before: int = 64
    pair_after:  int = 960
    loop:        LoopSettings = field(default_factory=LoopSettings)


@dataclass
class SetIssue:
    edge:     int
    phase:    int
    zero:     bool
    guard:    int
    distance: int
    samples:  tuple


@dataclass
class PairRecord:
    pair:    Pair
    error:   PhaseError = None
    result:  LoopResult = None
    steer:   int        = None

    @property
    def edge0(self):
        return self.pair.edge + EDGE0_AFTER_EVENT


class LaneSlice:

    def __init__(self, settings=None):
        self.settings = settings or LaneSettings()
        self.live = False
        self.accumulator = 0
        self.loop = LoopState()
        self.pairing = PairingWindow(self.settings.pair_before, self.settings.pair_after)
        self.zero_sets = 0
        self.unseeded = True
        self.filled = False
        self.pointer_top = 0
        self.flight = []
        self.awaiting_steer = []
        self.pairs = []
        self.sets = []
        self.steer_last = 0
        self.steer_max = 0
        self.drop_count = 0
        self.sticky = dict.fromkeys(("LOCK_LOST", "UNDERRUN", "OVERRUN", "MARKER_DROPPED",
                                     "MARKER_UNMATCHED", "MARKER_MISSED", "SEEKED"), False)

    def request_seek(self):
        self.loop.seek_pending = True

    # capture is (m, dropped count) at the edge that captures a held address.
    def edge(self, edge, live, write_pointer, sync_event=False, capture=None, ring=None):
        position = pattern_position(edge)
        issue = is_issue(position)
        became_live = live and not self.live
        self.live = live

        if not live:
            self.flight = []
            self.awaiting_steer = []
            self.loop.locked = False
            self.loop.lock_count = 0
            self.filled = False
            self.pointer_top = 0
            return None

        # Ring words written since the lane's reset
        pointer_top = write_pointer >> 9
        if became_live:
            self.filled = False
        elif self.pointer_top and not pointer_top:
            self.filled = True
        self.pointer_top = pointer_top

        # Accumulator
        if became_live:
            self.accumulator = accumulator_start(write_pointer)
            self.loop = LoopState(seek_pending=self.loop.seek_pending)
            self.pairing = PairingWindow(self.settings.pair_before, self.settings.pair_after)
            self.flight = []
            self.awaiting_steer = []
            self.zero_sets = ZERO_SETS_AFTER_SEEK
            self.unseeded = True
            self.sticky["SEEKED"] = True
        else:
            correction = 0
            for record in self.flight:
                if record.edge0 + 3 == edge:
                    correction += record.result.correction
                    if record.result.seek:
                        self.zero_sets = ZERO_SETS_AFTER_SEEK
                        self.unseeded = False
                        self.sticky["SEEKED"] = True
                    self.awaiting_steer.append(record)
            self.accumulator = accumulator_next(self.accumulator, issue, self.loop.integrator,
                                                correction)
            self.flight = [record for record in self.flight if record.edge0 + 3 > edge]

        # Phase error at edge 1
        for record in self.flight:
            if record.edge0 + 1 == edge:
                record.error = phase_error(record.pair.marker, self.settings.offset,
                                           self.settings.delay, record.pair.sync_phase,
                                           record.pair.capture_phase)

        # Filter decision at edge 2
        for record in self.flight:
            if record.edge0 + 2 == edge:
                record.result = loop_step(self.loop, record.error.error, self.settings.loop)
                if record.result.lock_lost:
                    self.sticky["LOCK_LOST"] = True

        # Pairing at the event edge
        if became_live:
            sync_event = False
            capture = None
        phase = phase_at_edge(self.accumulator, position)
        captured = None
        if capture is not None:
            marker, dropped = capture
            captured = (marker, phase)
            if dropped:
                self.drop_count = add_drop_count(self.drop_count, dropped)
                self.sticky["MARKER_DROPPED"] = True
        events = self.pairing.edge(edge, issue, sync_event, phase, captured)
        if events.unmatched:
            self.sticky["MARKER_UNMATCHED"] = True
        if events.missed:
            self.sticky["MARKER_MISSED"] = True
        if events.pair is not None:
            record = PairRecord(events.pair)
            self.flight.append(record)
            self.pairs.append(record)

        if not issue:
            return None

        # Set issue
        for record in self.awaiting_steer:
            record.steer = edge - record.edge0
            self.steer_last = record.steer
            self.steer_max = max(self.steer_max, record.steer)
        self.awaiting_steer = []

        status, distance = read_guard(write_pointer, self.accumulator, self.settings.order,
                                      self.settings.guard, self.filled)
        if status == GUARD_UNDERRUN:
            self.sticky["UNDERRUN"] = True
        if status == GUARD_OVERRUN:
            self.sticky["OVERRUN"] = True

        zero = self.unseeded or self.zero_sets > 0 or status != GUARD_GOOD
        if self.zero_sets > 0:
            self.zero_sets -= 1
        if status != GUARD_GOOD:
            self.zero_sets = ZERO_SETS_AFTER_SEEK

        samples = (0, 0)
        if ring is not None and not zero:
            samples = farrow_set(ring, self.accumulator, self.settings.order)

        issued = SetIssue(edge, self.accumulator, zero, status, distance, samples)
        self.sets.append(issued)
        return issued
