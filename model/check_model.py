#!/usr/bin/env python3
# ============================================================================
# check_model.py  Hand-computed checks of the lane slice model
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import sae_model as model

ONE = model.ONE_SAMPLE
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, detail):
    if not condition:
        raise AssertionError(detail)


# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

@check
def subset_fractions():
    values = [model.subset_fraction(position) for position in (0, 1, 2, 3, 20, 21, 22)]
    expect(values == [0, 373_475_417, 746_950_834, 46_684_427, 1_027_057_396, 326_790_989,
                      700_266_406], "G(0, 1, 2, 3, 20, 21, 22) = %s" % values)


@check
def phase_grows_every_edge():
    accumulator = 0x0F_0000_0000
    phases = []
    for edge in range(1, 48):
        accumulator = model.accumulator_next(accumulator, model.is_issue(edge % 23), 0)
        phases.append(model.phase_at_edge(accumulator, edge % 23))
    steps = {model.wrap(later - earlier) for earlier, later in zip(phases, phases[1:])}
    eighth = 8 * ONE // 23
    expect(steps <= {eighth, eighth + 1}, "steps %s" % sorted(steps))


@check
def issue_pattern():
    issues = [edge for edge in range(46) if model.is_issue(model.pattern_position(edge))]
    gaps = [later - earlier for earlier, later in zip(issues, issues[1:])]
    expect(len(issues) == 16, "%d issue edges in two patterns" % len(issues))
    expect(sorted(gaps[:8]) == [2] + [3] * 7, "gaps %s" % gaps[:8])
    expect(model.is_issue(model.pattern_position(0)), "edge 0 is not an issue edge")


@check
def edges_since_issue():
    counts = [model.edges_since_issue(position) for position in range(23)]
    expected = [position % 3 for position in range(22)] + [1]
    expect(counts == expected, "c = %s" % counts)


@check
def eight_samples_per_pattern():
    accumulator = 0x0F_0000_0000
    for edge in range(1, 24):
        accumulator = model.accumulator_next(accumulator, model.is_issue(edge % 23), 0)
    expect(accumulator == 0x0F_0000_0000 + 8 * ONE, "advance %#x" % (accumulator - 0x0F_0000_0000))


@check
def steer_latency_bound():
    latencies = [model.steer_latency(position) for position in range(23)]
    expect(max(latencies) == 5 and min(latencies) == 3, "latencies %s" % latencies)


# ----------------------------------------------------------------------------
# Phase arithmetic and ring
# ----------------------------------------------------------------------------

@check
def signed_views():
    expect(model.signed(1 << 39) == -(1 << 39), "signed(2^39)")
    expect(model.signed((1 << 39) - 1) == (1 << 39) - 1, "signed(2^39 - 1)")
    expect(model.wrap(-1) == (1 << 40) - 1, "wrap(-1)")
    expect(model.signed(model.wrap(-5 * ONE)) == -5 * ONE, "signed(-5 samples)")
    expect(model.register_field(0xAB_CDEF_1234) == 0xABCDEF12, "bits 39 to 8")


@check
def ring_mapping():
    expect((model.ring_bank(0), model.ring_row(0)) == (0, 0), "address 0")
    expect((model.ring_bank(1), model.ring_row(1)) == (1, 0), "address 1")
    expect((model.ring_bank(1022), model.ring_row(1022)) == (0, 511), "address 1022")
    expect((model.ring_bank(1023), model.ring_row(1023)) == (1, 511), "address 1023")
    word = model.ring_word(-2, 0x1234)
    expect(word == 0x1234FFFE, "word %#x" % word)
    expect((model.word_beam(word, 0), model.word_beam(word, 1)) == (-2, 0x1234), "beams")


@check
def gray_pointer_steps():
    for address in range(1024):
        change = model.gray(address) ^ model.gray((address + 1) % 1024)
        expect(bin(change).count("1") == 1, "Gray step from %d changes %#x" % (address, change))


# ----------------------------------------------------------------------------
# Farrow interpolation
# ----------------------------------------------------------------------------

def random_taps(generator, order):
    return [generator.randint(model.SAMPLE_MIN, model.SAMPLE_MAX) for _ in range(order + 1)]


@check
def farrow_mu_zero():
    generator = random.Random(1)
    for order in (2, 3, 4):
        for _ in range(200):
            taps = random_taps(generator, order)
            result = model.farrow(taps, 0, order)
            expect(result == taps[1], "order %d taps %s gives %d" % (order, taps, result))


def polynomial_error(order, degree, generator):
    worst = 0.0
    for _ in range(300):
        mu = generator.randint(0, (1 << model.MU_BITS) - 1)
        scale = 9000.0 / (2 ** degree)
        coefficients = [generator.uniform(-scale, scale) for _ in range(degree + 1)]
        coefficients[0] = generator.randint(-8000, 8000)
        values = [round(sum(c * k ** power for power, c in enumerate(coefficients)))
                  for k in range(-1, order)]
        if degree > 1:
            exact_taps = values
        else:
            exact_taps = [values[1] + (values[2] - values[1]) * k for k in range(-1, order)]
        t = mu / 2.0 ** model.MU_BITS
        exact = sum(tap * lagrange for tap, lagrange in zip(exact_taps, lagrange_weights(order, t)))
        worst = max(worst, abs(model.farrow(exact_taps, mu, order) - exact))
    return worst


def lagrange_weights(order, t):
    nodes = list(range(-1, order))
    weights = []
    for node in nodes:
        weight = 1.0
        for other in nodes:
            if other != node:
                weight *= (t - other) / (node - other)
        weights.append(weight)
    return weights


@check
def farrow_linear_data():
    generator = random.Random(2)
    for order in (2, 3, 4):
        worst = polynomial_error(order, 1, generator)
        expect(worst <= 1.0, "order %d misses linear data by %.3f" % (order, worst))


@check
def farrow_polynomial_data():
    generator = random.Random(3)
    for order in (2, 3, 4):
        for degree in range(2, order + 1):
            worst = polynomial_error(order, degree, generator)
            expect(worst <= 2.0, "order %d degree %d misses by %.3f" % (order, degree, worst))


@check
def farrow_coefficient_rows():
    for order in (2, 3, 4):
        for power in range(order + 1):
            values = [k ** power for k in range(-1, order)]
            coefficients = farrow_exact(values, order)
            for j, coefficient in enumerate(coefficients, start=1):
                expected = 1.0 if j == power else 0.0
                expect(abs(coefficient - expected) < 1e-12,
                       "order %d a_%d of t^%d is %r" % (order, j, power, coefficient))


def farrow_exact(values, order):
    return [coefficient / model.FARROW_DENOMINATOR[order]
            for coefficient in model.farrow_coefficients(values, order)]


@check
def farrow_half_rounds_up():
    result = model.farrow([-1, 0, 1], 1 << 13, 2)
    expect(result == 1, "order 2 taps (-1, 0, 1) at mu 0.5 gives %d" % result)


@check
def farrow_midpoint_hand_case():
    result = model.farrow([-10000, 0, 10000, 20000], 1 << 13, 3)
    expect(result == 5000, "order 3 ramp at mu 0.5 gives %d" % result)


@check
def farrow_saturates():
    high = model.farrow([model.SAMPLE_MIN, model.SAMPLE_MAX, model.SAMPLE_MAX, model.SAMPLE_MIN],
                        1 << 13, 3)
    low = model.farrow([model.SAMPLE_MAX, model.SAMPLE_MIN, model.SAMPLE_MIN, model.SAMPLE_MAX],
                       1 << 13, 3)
    expect((high, low) == (model.SAMPLE_MAX, model.SAMPLE_MIN), "limits give %d, %d" % (high, low))


@check
def farrow_set_reads_ring():
    ring = [model.ring_word(12 * address - 5000, 5000 - 12 * address) for address in range(1024)]
    phase = model.wrap((300 << model.FRACTION_BITS) + (1 << 28))
    beams = model.farrow_set(ring, phase, 3)
    expect(beams == (-1397, 1397), "ring ramps at 300.25 give %s" % (beams,))
    ring[1023] = model.ring_word(7, 7)
    ring[0] = model.ring_word(9, 9)
    beams = model.farrow_set(ring, 0, 4)
    expect(beams == (9, 9), "wrap at address 0 gives %s" % (beams,))


# ----------------------------------------------------------------------------
# Phase error
# ----------------------------------------------------------------------------

@check
def phase_error_late_marker():
    sync_phase = 516 * ONE
    result = model.phase_error(5, 512 << 16, 0, sync_phase, sync_phase + 3 * ONE)
    expect(result.arrival == 3 * ONE // 2, "x = %d" % result.arrival)
    expect(result.delta == ONE - 1, "delta = %d" % result.delta)
    expect(result.error == 1, "e = %d" % result.error)


@check
def phase_error_marker_before_sync():
    result = model.phase_error(100, 0, 0, 50 * ONE, 48 * ONE)
    expect(result.arrival == -7 * ONE // 2 and result.delta == 0, "x %d delta %d" %
           (result.arrival, result.delta))
    expect(result.error == 50 * ONE, "e = %d" % result.error)


@check
def phase_error_sub_sample_delta():
    sync_phase = 700 * ONE + 12345
    result = model.phase_error(700, 0, 2 << 16, sync_phase, sync_phase + 3 * ONE + 3 * ONE // 4)
    expect(result.late == ONE // 4 and result.delta == ONE // 4, "y %d delta %d" %
           (result.late, result.delta))
    expect(result.error == -12345 - ONE // 4, "e = %d" % result.error)


@check
def phase_error_wraps():
    result = model.phase_error(0, 0, 0, 1, 1)
    expect(result.error == -1, "e = %d" % result.error)
    result = model.phase_error(511, 0, 0, model.wrap(-ONE), model.wrap(-ONE))
    expect(result.error == -512 * ONE, "e = %d" % result.error)


# ----------------------------------------------------------------------------
# Loop filter
# ----------------------------------------------------------------------------

def paired_state(**values):
    state = model.LoopState(paired=True)
    for name, value in values.items():
        setattr(state, name, value)
    return state


@check
def first_pair_seeks():
    state = model.LoopState(integrator=1234)
    result = model.loop_step(state, ONE // 8, model.LoopSettings())
    expect(result.seek and result.correction == ONE // 8, "seek %s correction %d" %
           (result.seek, result.correction))
    expect(result.integrator == 0 and state.paired, "integrator %d" % result.integrator)


@check
def seek_threshold():
    settings = model.LoopSettings(seek_threshold=4)
    at_limit = model.loop_step(paired_state(), -4 * ONE, settings)
    above = model.loop_step(paired_state(integrator=99), -4 * ONE - 1, settings)
    expect(not at_limit.seek, "abs(e) equal to the threshold seeks")
    expect(above.seek and above.correction == model.wrap(-4 * ONE - 1) and above.integrator == 0,
           "abs(e) above the threshold does not seek")


@check
def seek_command():
    state = paired_state(seek_pending=True, locked=True, lock_count=4)
    result = model.loop_step(state, 0, model.LoopSettings())
    expect(result.seek and not state.seek_pending, "SEEK not taken")
    expect(result.lock_lost and not result.locked, "LOCK_LOST not reported")


@check
def proportional_limits():
    settings = model.LoopSettings(kp=0, ki=31)
    high = model.loop_step(paired_state(), 3 * ONE, settings)
    low = model.loop_step(paired_state(), -3 * ONE, settings)
    expect(model.signed(high.correction) == (1 << 29) - 1, "p high %d" % model.signed(high.correction))
    expect(model.signed(low.correction) == -(1 << 29), "p low %d" % model.signed(low.correction))


@check
def integrator_limits():
    settings = model.LoopSettings(kp=31, ki=0, seek_threshold=8)
    state = paired_state()
    model.loop_step(state, 3 * ONE, settings)
    expect(state.integrator == (1 << 24) - 1, "i high %d" % state.integrator)
    model.loop_step(state, -7 * ONE, settings)
    expect(state.integrator == -(1 << 24), "i low %d" % state.integrator)


@check
def gains_off():
    settings = model.LoopSettings(kp=31, ki=31)
    state = paired_state(integrator=777)
    result = model.loop_step(state, ONE, settings)
    expect(result.correction == 0 and result.integrator == 777, "correction %d i %d" %
           (result.correction, result.integrator))


@check
def negative_errors_floor():
    settings = model.LoopSettings(kp=4, ki=12)
    state = paired_state()
    result = model.loop_step(state, -17, settings)
    expect(model.signed(result.correction) == -2 and result.integrator == -1,
           "p %d i %d" % (model.signed(result.correction), result.integrator))


@check
def lock_threshold_reset():
    expect(model.LoopSettings().lock_threshold == 128, "LOCK_THRESHOLD resets to %d" %
           model.LoopSettings().lock_threshold)


@check
def lock_after_four_steps():
    settings = model.LoopSettings()
    state = paired_state()
    flags = [model.loop_step(state, ONE // 2, settings).locked for _ in range(4)]
    expect(flags == [False, False, False, True], "LOCKED %s" % flags)
    result = model.loop_step(state, ONE // 2 + 1, settings)
    expect(not result.locked and result.lock_lost, "larger error keeps LOCKED")
    result = model.loop_step(state, 0, settings)
    expect(not result.locked and not result.lock_lost, "LOCK_LOST repeated")


# ----------------------------------------------------------------------------
# Accumulator and read guard
# ----------------------------------------------------------------------------

@check
def accumulator_start():
    expect(model.accumulator_start(3) == 515 * ONE, "W = 3")
    expect(model.accumulator_start(512) == 0, "W = 512")


@check
def accumulator_update():
    value = model.accumulator_next(model.wrap(-ONE), True, -5, 7)
    expect(value == 2, "wrap with step and correction gives %d" % value)
    value = model.accumulator_next(10, False, 123, 0)
    expect(value == 10, "step taken off an issue edge")


@check
def read_guard_edges():
    for order in (2, 3, 4):
        for guard in (0, 8, 255):
            low = order + 1 + guard
            cases = {low - 1: model.GUARD_UNDERRUN, low: model.GUARD_GOOD}
            if guard:
                cases[1024 - guard] = model.GUARD_GOOD
                cases[1025 - guard] = model.GUARD_OVERRUN
            else:
                cases[1023] = model.GUARD_GOOD
            for distance, expected in cases.items():
                base = (40 - distance + 1) % 1024
                status, measured = model.read_guard(40, base * ONE + 5, order, guard)
                expect((status, measured) == (expected, distance % 1024),
                       "N %d GUARD %d d %d gives %d" % (order, guard, distance, status))


@check
def read_guard_unwritten():
    # W 300 before the first pass of 1023: taps from 299 down are written
    cases = {1: model.GUARD_GOOD, 200: model.GUARD_GOOD, 0: model.GUARD_UNWRITTEN,
             900: model.GUARD_UNWRITTEN, 290: model.GUARD_UNDERRUN}
    for base, expected in cases.items():
        status, _ = model.read_guard(300, base * ONE, 3, 8, filled=False)
        expect(status == expected, "b %d before the pass gives %d" % (base, status))
        status, _ = model.read_guard(300, base * ONE, 3, 8)
        expect(status != model.GUARD_UNWRITTEN, "b %d after the pass gives %d" % (base, status))


# ----------------------------------------------------------------------------
# Marker acceptance
# ----------------------------------------------------------------------------

@check
def marker_high_through_reset():
    marks = model.marked_words([(1, 1), (1, 1), (1, 0), (0, 0), (0, 1)])
    expect(marks == [False, False, False, False, True], "marks %s" % marks)


@check
def marker_first_edge_only():
    marks = model.marked_words([(0, 0), (0, 1), (1, 1), (1, 0), (0, 0), (1, 0), (0, 0)])
    expect(marks == [False, True, False, False, False, True, False], "marks %s" % marks)


@check
def marker_dropped_count():
    samples = [(0, 0), (1, 0), (1, 0), (1, 0), (1, 0), (0, 0), (0, 0), (1, 0), (1, 0)]
    busy = [False, False, True, True, True, True, True, False, True]
    outcomes = model.accept_markers(samples, busy)
    accepted = [word for word, outcome in enumerate(outcomes) if outcome.accepted]
    expect(accepted == [1, 7], "accepted %s" % accepted)
    expect(outcomes[7].sent == 3 and outcomes[8].pending == 1, "sent %d pending %d" %
           (outcomes[7].sent, outcomes[8].pending))


@check
def marker_drop_saturates():
    outcomes, _ = model.accept_markers_round_trip([(1, 0)] * 14 + [(0, 0)], 11)
    expect(max(outcome.pending for outcome in outcomes) == 7, "3-bit count exceeded 7")
    outcomes, _ = model.accept_markers_round_trip([(1, 0)] * 16 + [(0, 0), (1, 0)], 11)
    expect(outcomes[13].accepted and outcomes[13].sent == 7, "saturated count not sent")
    expect(model.add_drop_count(0xFFFE, 7) == 0xFFFF, "DROP_COUNT not saturating")


# ----------------------------------------------------------------------------
# Pairing with the sync event
# ----------------------------------------------------------------------------

def run_window(events, end, pair_before=64, pair_after=960):
    window = model.PairingWindow(pair_before, pair_after)
    pairs = []
    unmatched = []
    missed = []
    for edge in range(end + 1):
        kind = events.get(edge)
        outcome = window.edge(edge, model.is_issue(model.pattern_position(edge)),
                              kind in ("sync", "both"), 1000 + edge,
                              (edge % 1024, 5000 + edge) if kind in ("marker", "both") else None)
        if outcome.pair:
            pairs.append(outcome.pair)
        unmatched += [edge] * outcome.unmatched
        missed += [edge] * outcome.missed
    return pairs, unmatched, missed


def issue_edges_between(first, last):
    return sum(model.is_issue(model.pattern_position(edge)) for edge in range(first + 1, last + 1))


@check
def pairing_marker_after_sync():
    pairs, unmatched, missed = run_window({100: "sync", 900: "marker"}, 4000)
    expect(len(pairs) == 1 and pairs[0].edge == 900, "pairs %s" % pairs)
    expect(pairs[0].sync_phase == 1100 and pairs[0].capture_phase == 5900, "phases")
    expect(not unmatched and not missed, "flags %s %s" % (unmatched, missed))


@check
def pairing_marker_before_sync():
    pairs, unmatched, missed = run_window({100: "marker", 250: "sync"}, 4000)
    expect(len(pairs) == 1 and pairs[0].edge == 250, "pairs %s" % pairs)
    expect(pairs[0].capture_phase == 5100 and pairs[0].sync_phase == 1250, "phases")
    expect(not unmatched and not missed, "flags %s %s" % (unmatched, missed))


@check
def pairing_marker_too_early():
    pairs, unmatched, missed = run_window({100: "marker", 400: "sync"}, 4000)
    expect(not pairs and len(unmatched) == 1 and unmatched[0] < 400, "unmatched %s" % unmatched)
    expect(len(missed) == 1, "missed %s" % missed)


@check
def pairing_held_marker_replaced():
    pairs, unmatched, missed = run_window({100: "marker", 130: "marker", 200: "sync"}, 4000)
    expect(unmatched == [130], "unmatched %s" % unmatched)
    expect(len(pairs) == 1 and pairs[0].marker == 130 and pairs[0].marker_index == 1,
           "pairs %s" % pairs)
    expect(not missed, "missed %s" % missed)


@check
def pairing_sync_missed():
    pairs, unmatched, missed = run_window({100: "sync"}, 4000, pair_after=960)
    expect(len(missed) == 1 and issue_edges_between(100, missed[0]) == 961,
           "missed at %s" % missed)


@check
def pairing_after_window_edge():
    pairs, _, missed = run_window({23: "sync", 41: "marker"}, 300, pair_after=6)
    expect(issue_edges_between(23, 41) == 6 and len(pairs) == 1 and not missed,
           "six sets after gives %s %s" % (pairs, missed))
    pairs, _, missed = run_window({23: "sync", 44: "marker"}, 300, pair_after=6)
    expect(issue_edges_between(23, 43) == 6 and len(pairs) == 1 and not missed,
           "marker on the lapse edge gives %s %s" % (pairs, missed))
    pairs, _, missed = run_window({23: "sync", 45: "marker"}, 300, pair_after=6)
    expect(not pairs and missed == [44], "marker after the lapse edge gives %s %s" % (pairs, missed))


@check
def pairing_before_window_edge():
    pairs, unmatched, _ = run_window({46: "marker", 61: "sync"}, 300, pair_before=4)
    expect(issue_edges_between(46, 60) == 4 and len(pairs) == 1 and not unmatched,
           "sync on the lapse edge gives %s %s" % (pairs, unmatched))
    pairs, unmatched, _ = run_window({46: "marker", 62: "sync"}, 300, pair_before=4)
    expect(not pairs and unmatched == [61], "sync after the lapse edge gives %s %s" %
           (pairs, unmatched))
    pairs, unmatched, _ = run_window({47: "marker", 49: "sync"}, 300, pair_before=0)
    expect(len(pairs) == 1 and not unmatched, "PAIR_BEFORE 0 gives %s %s" % (pairs, unmatched))


@check
def pairing_same_edge():
    pairs, unmatched, missed = run_window({100: "marker", 130: "both"}, 600)
    expect(len(pairs) == 1 and pairs[0].marker == 130 and pairs[0].sync_phase == 1130,
           "pairs %s" % pairs)
    expect(unmatched == [130] and not missed, "flags %s %s" % (unmatched, missed))
    pairs, unmatched, missed = run_window({100: "sync", 160: "both"}, 600)
    expect(len(pairs) == 1 and pairs[0].sync_index == 1 and pairs[0].marker_index == 0,
           "pairs %s" % pairs)
    expect(missed == [160] and not unmatched, "flags %s %s" % (unmatched, missed))


@check
def pairing_one_marker_per_sync():
    pairs, unmatched, missed = run_window({100: "sync", 200: "marker", 300: "marker"}, 600)
    expect(len(pairs) == 1 and pairs[0].edge == 200, "pairs %s" % pairs)
    expect(len(unmatched) == 1, "second marker not discarded: %s" % unmatched)


@check
def pairing_pulses_5000_samples_apart():
    spacing = 5000 * 23 // 8
    pulses = [3000 + n * spacing for n in range(3)]
    lane_events = [{pulses[1] - 2: "marker"}, {pulses[1] + math.ceil(100 * 23 / 8): "marker"}]
    matched = []
    for events in lane_events:
        for pulse in pulses:
            events[pulse] = "sync"
        pairs, unmatched, _ = run_window(events, pulses[2] + 100)
        expect(len(pairs) == 1 and not unmatched, "pairs %s unmatched %s" % (pairs, unmatched))
        matched.append(pairs[0].sync_index)
    expect(matched == [1, 1], "lanes pair with pulses %s" % matched)


# ----------------------------------------------------------------------------
# Lane slice
# ----------------------------------------------------------------------------

@check
def lane_start_and_zero_sets():
    lane = model.LaneSlice()
    issued = []
    for edge in range(60):
        result = lane.edge(edge, edge >= 5, 8 + edge // 3)
        if result:
            issued.append(result)
    expect(issued[0].phase == model.accumulator_start(8 + 5 // 3) + ONE or
           issued[0].phase == model.accumulator_start(8 + 5 // 3) + 2 * ONE,
           "first set phase %#x" % issued[0].phase)
    expect(all(issue.zero for issue in issued),
           "set before the first pair not zero: %s" % [issue.zero for issue in issued])
    expect(lane.sticky["SEEKED"], "SEEKED not set at live")


@check
def lane_steering_every_position():
    latencies = []
    for position in range(23):
        lane = model.LaneSlice()
        capture_edge = 46 + position
        for edge in range(capture_edge + 40):
            lane.edge(edge, True, 600, sync_event=edge == 40,
                      capture=(77, 0) if edge == capture_edge else None)
        record = lane.pairs[0]
        latencies.append(record.steer)
        expect(record.edge0 == capture_edge + 2, "edge 0 at %d" % record.edge0)
        before = [issue for issue in lane.sets if issue.edge < record.edge0 + 3][-1]
        corrected = [issue for issue in lane.sets if issue.edge >= record.edge0 + 3][0]
        expect(corrected.edge - record.edge0 == record.steer, "steer %d" % record.steer)
        expect(record.result.seek and record.result.correction != 0, "no seek correction")
        expect(corrected.phase == model.wrap(before.phase + ONE + record.result.correction),
               "set at edge %d misses the correction" % corrected.edge)
    expect(max(latencies) <= 5 and min(latencies) == 3, "latencies %s" % latencies)


@check
def lane_events_at_becoming_live():
    lane = model.LaneSlice()
    for edge in range(400):
        lane.edge(edge, edge >= 10, 600, sync_event=edge == 10,
                  capture=(77, 0) if edge in (10, 30) else None)
    expect(len(lane.pairs) == 0, "pairs %s" % lane.pairs)
    expect(not lane.sticky["MARKER_MISSED"], "sync event at becoming live was seen")


@check
def lane_seek_command():
    lane = model.LaneSlice()
    sync_period = 5000 * 23 // 8
    marker = 0
    for edge in range(4 * sync_period):
        write_pointer = (600 + edge * 8 // 23) % 1024
        if edge == 2 * sync_period + 500:
            lane.request_seek()
        sync_event = edge % sync_period == 100
        if sync_event:
            marker = write_pointer
        capture = (marker, 0) if edge % sync_period == 110 else None
        lane.edge(edge, True, write_pointer, sync_event, capture)
    seeks = [record.result.seek for record in lane.pairs]
    expect(seeks == [True, False, False, True], "seeks %s" % seeks)


def closed_loop(ppm, pairs, settings=None, glitches=()):
    core_period = 1 / 115e6
    lane_period = 25e-9 / (1 + ppm * 1e-6)
    first_word = 37e-9
    sync_period = 5000 * 23 // 8
    lane = model.LaneSlice(settings)
    captures = {}
    for edge in range(sync_period * pairs):
        time = edge * core_period
        written = max(0, math.floor((time - 2 * core_period - first_word) / lane_period) + 1)
        sync_event = edge % sync_period == 100
        if sync_event:
            word = math.floor((time - first_word) / lane_period) + 2
            capture_edge = math.ceil((first_word + (word + 1) * lane_period) / core_period) + 3
            captures[capture_edge] = word % 1024
        capture = (captures.pop(edge), 0) if edge in captures else None
        if edge in glitches:
            written -= 505
        lane.edge(edge, edge >= 40, written % 1024, sync_event, capture)
    return lane


@check
def lane_zero_until_first_seek():
    lane = closed_loop(0, 2)
    edge3 = lane.pairs[0].edge0 + 3
    before = [issue for issue in lane.sets if issue.edge < edge3]
    after = [issue for issue in lane.sets if issue.edge >= edge3]
    expect(len(before) > 20 and all(issue.zero for issue in before),
           "set before edge 3 of the first pair not zero")
    expect(any(issue.guard == model.GUARD_UNWRITTEN for issue in before),
           "no set before the first seek reaches unwritten words")
    expect([issue.zero for issue in after[:2]] == [True, True],
           "zero flags from edge 3 %s" % [issue.zero for issue in after[:2]])
    expect(not any(issue.guard == model.GUARD_UNWRITTEN and not issue.zero for issue in after),
           "a set that reaches unwritten words is not zero")
    first_output = next(n for n, issue in enumerate(after) if not issue.zero)
    expect(all(issue.guard == model.GUARD_GOOD for issue in after[first_output - 2:first_output + 1]),
           "first output set %d follows a failing check" % first_output)


def issue_edge_after(edge):
    while not model.is_issue(model.pattern_position(edge)):
        edge += 1
    return edge


@check
def lane_guard_failure_refills():
    sync_period = 5000 * 23 // 8
    first = issue_edge_after(3 * sync_period + 700)
    second = issue_edge_after(first + 1)
    clean = closed_loop(0, 5)
    for glitches in ((first,), (first, second)):
        lane = closed_loop(0, 5, glitches=glitches)
        failing = [n for n, issue in enumerate(lane.sets)
                   if issue.guard in (model.GUARD_UNDERRUN, model.GUARD_OVERRUN)]
        expect([lane.sets[n].edge for n in failing] == list(glitches),
               "failing sets at %s" % [lane.sets[n].edge for n in failing])
        zero = [n for n, issue in enumerate(lane.sets) if issue.zero and issue.edge > first - 100]
        expect(zero == list(range(failing[0], failing[-1] + 3)), "zero sets %s" % zero)
        expect([issue.phase for issue in lane.sets] == [issue.phase for issue in clean.sets],
               "accumulator changed by the guard failure")
        expect([(record.result.seek, record.result.locked, record.result.integrator)
                for record in lane.pairs]
               == [(record.result.seek, record.result.locked, record.result.integrator)
                   for record in clean.pairs], "loop changed by the guard failure")
        expect(lane.sticky["UNDERRUN"] and not clean.sticky["UNDERRUN"], "UNDERRUN not set")


@check
def closed_loop_locks_without_drift():
    lane = closed_loop(0, 8)
    seeks = [record.result.seek for record in lane.pairs]
    locked = [record.result.locked for record in lane.pairs]
    errors = [record.error.error for record in lane.pairs[1:]]
    expect(seeks[0] and not any(seeks[1:]), "seeks %s" % seeks)
    expect(errors == [0] * len(errors), "errors after the seek %s" % errors)
    expect(locked[:5] == [False] * 4 + [True] and all(locked[4:]), "LOCKED %s" % locked)
    expect(not lane.sticky["UNDERRUN"] and not lane.sticky["OVERRUN"], "read guard failed")


@check
def closed_loop_tracks_100_ppm():
    settings = model.LaneSettings(delay=3 << 16)
    lane = closed_loop(100, 40, settings)
    seeks = [record.result.seek for record in lane.pairs]
    frequency = [record.result.integrator / ONE * 1e6 for record in lane.pairs[20:]]
    mean = sum(frequency) / len(frequency)
    expect(seeks[0] and not any(seeks[1:]), "seeks %s" % seeks)
    expect(60 <= mean <= 140, "mean integrator %.1f ppm" % mean)
    expect(not lane.sticky["UNDERRUN"] and not lane.sticky["OVERRUN"], "read guard failed")
    expect(lane.steer_max <= 5, "steer %d" % lane.steer_max)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

@check
def vectors_current():
    for name, text in gen_vectors.build_all().items():
        path = os.path.join(gen_vectors.CASES_DIR, name)
        expect(os.path.exists(path), "tests/cases/%s is missing" % name)
        with open(path) as handle:
            written = handle.read()
        expect(written.startswith(gen_vectors.GENERATED), "%s lacks the generated line" % name)
        expect(written == text, "tests/cases/%s differs from the model" % name)


def read_records(name):
    fields = None
    records = []
    with open(os.path.join(gen_vectors.CASES_DIR, name)) as handle:
        for line in handle:
            if line.startswith("// Fields: "):
                fields = {}
                for part in line[len("// Fields: "):].strip().split(", "):
                    label, bits = part.rsplit(" ", 1)
                    high, low = bits.strip("[]").split(":")
                    fields[label] = (int(high), int(low))
            elif not line.startswith("//"):
                value = int(line, 16)
                records.append({label: (value >> low) & ((1 << (high - low + 1)) - 1)
                                for label, (high, low) in fields.items()})
    return records


def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


@check
def vectors_decode():
    for order in (2, 3, 4):
        for entry in read_records("farrow_n%d.hex" % order):
            taps = [to_signed(entry["x[%d]" % k], 16) for k in range(-1, order)]
            expect(model.farrow(taps, entry["mu"], order) == to_signed(entry["y"], 16),
                   "farrow_n%d record %s" % (order, entry))
    for entry in read_records("phase_error.hex"):
        result = model.phase_error(entry["m"], entry["OFFSET"], entry["DELAY"], entry["S"], entry["A"])
        expect(model.wrap(result.error) == entry["e"] and result.delta == entry["delta"]
               and model.wrap(result.arrival) == entry["x"], "phase_error record %s" % entry)
    state = None
    for entry in read_records("loop_filter.hex"):
        if entry["in_flags"] & 8:
            state = model.LoopState()
        state.seek_pending = bool(entry["in_flags"] & 4)
        expect(to_signed(entry["i_before"], 32) == state.integrator, "loop_filter state %s" % entry)
        settings = model.LoopSettings(entry["KP"], entry["KI"], entry["SEEK_THRESHOLD"],
                                      entry["LOCK_THRESHOLD"])
        result = model.loop_step(state, to_signed(entry["e"], 40), settings)
        flags = (result.seek << 3) | (result.locked << 2) | (result.lock_lost << 1)
        expect(flags == entry["out_flags"] and result.correction == entry["correction"]
               and result.integrator == to_signed(entry["i_after"], 32), "loop_filter %s" % entry)
    for entry in read_records("read_guard.hex"):
        status, distance = model.read_guard(entry["W"], entry["b"] * ONE, entry["N"], entry["GUARD"])
        expect((status, distance) == (entry["status"], entry["d"]), "read_guard %s" % entry)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    # The bad run truncates the Farrow output instead of rounding it, and must fail.
    if "--self-test-bad" in sys.argv[1:]:
        model.FARROW_ROUND = 0
        print("self-test: Farrow rounding constant set to 0")

    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
