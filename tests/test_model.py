import itertools
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, make_cases, receiver, tail_cases
from model.block import (
    BEAT, DRAIN, EARLY, LATE, NOMINAL, RING_RESET, RING_WRITE, Block, CorrectionQueue, Event, ModelError,
)
from model.receiver import (
    CAPTURE, CODED_POSITIONS, DEFAULT_CONFIG_WORD, EXPIRY_FRAMES, FRAME_MODULUS, RESERVED, TRAINING,
    CaptureControl, Config, Context, ReportQueue, burst_shift, correlate, correlator_passes, cordic, crc_ok,
    decode, equalize, equalizer_branch_metrics, equalizer_inputs, equalizer_trace, estimate, exchange_step,
    expected_values, frame_number, frontend_beat, known_bit, pack_beat, pack_context, reservation, rotate,
    rssi_code, scale_input, scale_taps, select_window, tap_sums, unpack_context, window_countdown, back_end,
)
from model.transmitter import FRAME_SAMPLES, sch_burst, sch_encode

BUILT = {}


def built(name):
    if name not in BUILT:
        BUILT[name] = make_cases.BUILDERS[name]()
    return BUILT[name]


# estimator against equation (1)

def direct_taps(buffer, start, headroom):
    sums = []
    for k in range(5):
        total = 0j
        for m in range(64 - k):
            sample = complex(*buffer[start + 2 * k + 2 * m])
            total += sample * (-1j) ** m * (1 - 2 * TRAINING[m])
        sums += [int(total.real), int(total.imag)]
    largest = max(abs(value) for value in sums)
    shift = 0
    while largest >> shift >= 128 >> headroom:
        shift += 1
    parts = []
    for value in sums:
        magnitude = (abs(value) + (1 << shift >> 1)) >> shift
        rounded = magnitude if value >= 0 else -magnitude
        parts.append(max(-128, min(127, rounded)))
    return [tuple(parts[2 * k:2 * k + 2]) for k in range(5)], shift


def window_energies(buffer):
    energy = {}
    for offset, value in zip(range(84, 180), correlate(buffer)):
        energy[offset] = (value[0] >> 6) ** 2 + (value[1] >> 6) ** 2
    return {start: sum(energy[start + 2 * k] for k in range(5)) for start in range(84, 172)}


def estimator_buffer(index):
    if index < 4:
        config = Config()
        carrier = cases.planned_carrier(index, 11, config, 60, cases.random_radio)
        return cases.standalone(carrier, config)[0][3]
    rng = random.Random(index)
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(392)]


@pytest.mark.parametrize("index", range(8))
def test_estimator_matches_equation_one(index):
    buffer = estimator_buffer(index)
    order = list(range(84, 172, 2)) + list(range(85, 172, 2))
    for gain in (1, 4, 100):
        scaled = [(i // gain, q // gain) for i, q in buffer]
        energies = window_energies(scaled)
        for headroom in range(4):
            start, taps, shift = estimate(scaled, headroom)
            assert energies[start] == max(energies.values())
            assert start == next(d for d in order if energies[d] == energies[start])
            assert (taps, shift) == direct_taps(scaled, start, headroom)


# burst shift

SHIFTS = {
    0: [(0, 0), (1, 0), (127, 0), (128, 1), (255, 1), (256, 2), (511, 2), (512, 3), (8191, 6),
        (8192, 7), (65535, 9), (65536, 10), ((1 << 17) - 1, 10), (1 << 17, 11)],
    1: [(0, 0), (1, 0), (63, 0), (64, 1), (127, 1), (128, 2), (255, 2), (8192, 8),
        ((1 << 17) - 1, 11), (1 << 17, 12)],
    2: [(0, 0), (1, 0), (31, 0), (32, 1), (63, 1), (64, 2), (127, 2), (128, 3), (8192, 9),
        ((1 << 17) - 1, 12), (1 << 17, 13)],
    3: [(0, 0), (1, 0), (15, 0), (16, 1), (31, 1), (32, 2), (128, 4), (8192, 10),
        ((1 << 17) - 1, 13), (1 << 17, 14)],
}


def round_half_away(magnitude, shift):
    return magnitude if shift == 0 else (magnitude + (1 << shift - 1)) >> shift


@pytest.mark.parametrize("headroom, largest, shift",
                         [(headroom, *pair) for headroom, pairs in SHIFTS.items() for pair in pairs])
@pytest.mark.parametrize("sign", (1, -1))
def test_burst_shift_leaves_the_headroom(headroom, largest, shift, sign):
    sums = [(0, 3), (largest // 3, -(largest // 2)), (0, sign * largest), (-7, 1), (2, 0)]
    assert burst_shift(sums, headroom) == shift
    if shift > 0:
        assert 64 >> headroom <= largest >> shift < 128 >> headroom
    parts = [part for tap in scale_taps(sums, shift) for part in tap]
    assert parts[5] == max(-128, min(127, sign * round_half_away(largest, shift)))
    assert abs(parts[5]) <= 128 >> headroom
    if largest > 7:
        assert all(abs(part) <= abs(parts[5]) for part in parts)


@pytest.mark.parametrize("largest, tap", [
    (255, 127), (-255, -128), (254, 127), (-254, -127), (65279, 127), (-65279, -127),
    (65280, 127), (-65280, -128), (65535, 127), (-65535, -128), (1 << 17, 64), (-(1 << 17), -64),
])
def test_largest_part_at_the_rounding_edge(largest, tap):
    sums = [(largest, largest // 2), (0, -(abs(largest) // 3)), (1, 1), (0, 0), (-1, 0)]
    start_taps = scale_taps(sums, burst_shift(sums, 0))
    assert start_taps[0][0] == tap
    assert abs(start_taps[1][1]) < 64


@pytest.mark.parametrize("headroom", (1, 2, 3))
@pytest.mark.parametrize("sign", (1, -1))
def test_no_tap_saturates_with_headroom(headroom, sign):
    # magnitudes at the rounding edges of their shift
    for largest in (255, 256, 65279, 65280, 65535, (1 << 17) - 1, 1 << 17):
        sums = [(sign * largest, 0), (0, -sign * largest), (largest // 2, 1), (0, 0), (-1, 0)]
        shift = burst_shift(sums, headroom)
        taps = scale_taps(sums, shift)
        assert abs(taps[0][0]) == abs(taps[1][1]) == round_half_away(largest, shift)
        assert abs(taps[0][0]) <= 128 >> headroom


def test_samples_follow_the_shift_both_ways():
    assert [scale_input(-5, shift) for shift in (0, 3, 5, 6, 7, 11)] == [-320, -40, -10, -5, -3, -1]
    assert [scale_input(37, shift) for shift in (0, 4, 6, 8)] == [1023, 148, 37, 9]
    assert scale_input(-2048, 0) == -1023 and scale_input(2048, 6) == 1023
    assert scale_input(2048, 6, bound=768) == 768 and scale_input(-2048, 7, bound=768) == -768


def test_input_bound_leaves_branch_metrics_unchanged():
    rng = np.random.default_rng(41)
    window, _ = cases.linear_window(rng, (20, 9j, -4), 1.0)
    start, taps, shift = estimate(window, 0)
    assert shift < 6
    # loud interference over coded symbols drives y far past every bound
    for n in list(range(3, 42, 3)) + list(range(106, 145, 4)):
        window[start - 84 + 2 * n] = (2047 if n % 2 else -2048, -2048 if n % 3 else 2047)
    table = expected_values(taps)
    clamped = 0
    for bound in (768, 1023, 1 << 20):
        steps = equalizer_trace(window, start, taps, shift, bound=bound)["steps"]
        for n, step in enumerate(steps):
            i, q = rotate(window[start - 84 + 2 * n], n + 2)
            wide = (i << (6 - shift), q << (6 - shift))
            assert step["branch"] == equalizer_branch_metrics(wide, table, known_bit(n))
            clamped += step["input"] != wide
    assert clamped > 20



def clean_buffer(bits, taps, shift, start=130):
    """A burst whose samples equal the expected value of the true branch."""
    table = expected_values(taps)
    buffer = [(0, 0)] * 392
    padded = [0, 0, 0, 0] + bits
    for n in range(148):
        beta = sum(padded[4 + n - k] << (4 - k) for k in range(5))
        scaled = (table[beta][0] << (shift - 6), table[beta][1] << (shift - 6))
        buffer[start - 84 + 2 * n] = rotate(scaled, -(n + 2))
    return buffer


def wide_viterbi(buffer, start, taps, shift):
    inputs = equalizer_inputs(buffer, start, shift)
    table = expected_values(taps)
    metrics = [0] * 16
    decisions = []
    for n in range(148):
        branch = equalizer_branch_metrics(inputs[n], table, known_bit(n))
        new, chosen = [], []
        for state in range(16):
            base = 2 * (state & 7)
            first = metrics[base] + branch[2 * state]
            second = metrics[base + 1] + branch[2 * state + 1]
            chosen.append(0 if first <= second else 1)
            new.append(min(first, second))
        metrics = new
        decisions.append(chosen)
    state = min(range(16), key=lambda s: (metrics[s], s))
    bits = [0] * 148
    for n in range(147, -1, -1):
        bits[n] = state >> 3 & 1
        state = 2 * (state & 7) + decisions[n][state]
    return bits


def random_bursts(count, seed):
    rng = random.Random(seed)
    return [sch_burst([rng.randint(0, 1) for _ in range(78)]) for _ in range(count)]


LARGE_TAPS = [
    [(40, 0), (40, 0), (40, 0), (0, 0), (0, 0)],
    [(127, -128), (-90, 60), (40, 100), (0, -20), (5, 0)],
    [(0, 33), (-27, 13), (20, -20), (10, 0), (0, -5)],
]


@pytest.mark.parametrize("taps", LARGE_TAPS)
def test_clamped_equalizer_matches_wide_viterbi(taps):
    for bits in random_bursts(40, 5):
        buffer = clean_buffer(bits, taps, 8)
        reference = wide_viterbi(buffer, 130, taps, 8)
        hard = [bit for bit, _ in equalizer_trace(buffer, 130, taps, 8)["decided"]]
        assert reference == bits
        assert hard == reference
        soft = equalize(buffer, 130, taps, 8)
        for value, n in zip(soft, CODED_POSITIONS):
            assert value == 0 or int(value < 0) == bits[n]


@pytest.mark.parametrize("taps", LARGE_TAPS)
def test_equalizer_without_clamp_fails(taps):
    for bits in random_bursts(10, 6):
        buffer = clean_buffer(bits, taps, 8)
        unclamped = [bit for bit, _ in equalizer_trace(buffer, 130, taps, 8, clamp=False)["decided"]]
        assert unclamped != bits


# decoder and crc

def test_decoder_round_trip():
    rng = random.Random(7)
    for _ in range(50):
        information = [rng.randint(0, 1) for _ in range(25)]
        u, coded = sch_encode(information)
        assert crc_ok(u)
        soft = [rng.randint(1, 15) * (1 - 2 * bit) for bit in coded]
        assert decode(soft) == u

        # three hard errors at equal reliability are within the free distance of 7
        soft = [8 * (1 - 2 * bit) for bit in coded]
        for position in rng.sample(range(78), 3):
            soft[position] = -soft[position]
        assert decode(soft) == u


def test_crc_detects_errors():
    rng = random.Random(8)
    for _ in range(50):
        u, _ = sch_encode([rng.randint(0, 1) for _ in range(25)])
        position = rng.randrange(35)
        u[position] ^= 1
        assert not crc_ok(u)


# rssi and cordic

@pytest.mark.parametrize("acc, rssi_log2, code", [
    (0, 8, 0), (256, 8, 0), (1000, 4, 72), (40000, 8, 88), (3_000_000, 8, 162),
    (1 << 23, 8, 180), ((1 << 24) - 1, 4, 240),
])
def test_rssi_spot_values(acc, rssi_log2, code):
    assert rssi_code(acc, rssi_log2) == code


def test_rssi_follows_logarithm():
    # the five-bit mantissa is truncated, which costs up to 0.54 of a step below
    for rssi_log2 in (4, 6, 8):
        for acc in range(2 << rssi_log2, 1 << 24, 4099):
            error = rssi_code(acc, rssi_log2) - 40 * math.log10(acc / 2 ** rssi_log2)
            assert -1.35 <= error <= 0.6


@pytest.mark.parametrize("lag_re, lag_im, offset", [
    (1000, 1000, -4), (1000, 0, -8180), (0, 1000, 8200), (1000, 1500, 2064),
    (1310680, 1310680, -2),
])
def test_cordic_spot_values(lag_re, lag_im, offset):
    assert cordic(lag_re, lag_im) == offset


def test_cordic_follows_arctangent():
    rng = random.Random(9)
    for _ in range(500):
        magnitude = rng.uniform(100, 1_400_000)
        angle = rng.uniform(0.3, 1.3)
        lag_re, lag_im = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        ideal = (math.atan2(lag_im, lag_re) - math.pi / 4) * 32768 / math.pi
        assert abs(cordic(lag_re, lag_im) - ideal) <= 12


def test_correlator_passes_cover_every_offset():
    rng = random.Random(12)
    buffer = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(392)]
    full = correlate(buffer)
    for lanes in (1, 3, 4, 8):
        found = {}
        for base, results in correlator_passes(buffer, lanes):
            for lane, value in enumerate(results):
                if value is not None:
                    assert base + 2 * lane not in found
                    found[base + 2 * lane] = value
        assert [found[offset] for offset in range(84, 180)] == full


def test_report_queue_drops_rssi_at_62():
    queue = ReportQueue()
    for index in range(62):
        assert queue.offer_rssi(index)
    assert not queue.offer_rssi(62)
    assert queue.offer_sb(63) and queue.offer_sb(64)
    assert not queue.offer_sb(65)
    assert queue.dropped == 1
    assert queue.pop() == 0


# arctangent queue

def test_correction_queue_drops_behind_four():
    # takes at cycles 1, 16, 31, 46, 61 and 76; the declarations at 16 and 76 meet one
    queue = CorrectionQueue()
    queued = [queue.offer(4 * index, index) for index in range(20)]
    assert [index for index, taken in enumerate(queued) if not taken] == [6, 7, 9, 10, 11, 13, 14, 15, 17, 18]


def test_correction_queue_outcome_must_not_depend_on_the_slot_phase():
    queue = CorrectionQueue()
    with pytest.raises(ModelError):
        for index in range(7):
            queue.offer(5 * index, index)


def test_correction_drops_saturate_the_status_count():
    case = built("correction_drops")
    assert len(case.block.declarations) == 20 and len(case.fc) == 10 and case.block.fc_drops == 10
    assert case.block.statuses[-1] >> 61 == 7
    assert all(run.fc == case.fc and run.fc_drops == 10 for run in case.runs.values())


# reservation rule

def test_reservation_rule_cases():
    assert reservation(4, 1, 4) == (True, None)
    assert reservation(4, 0, 4) == (False, 4)
    assert reservation(4, 2, 7) == (True, 7)
    assert reservation(4, 1, 7) == (False, 7)
    assert reservation(4, 1, None) == (True, None)
    assert reservation(4, 0, None) == (False, 4)


@pytest.mark.parametrize("order", list(itertools.permutations((3, 11, 20))))
def test_three_aligned_carriers_served_every_second_occasion(order):
    control = CaptureControl()
    last_served = {carrier: -1 for carrier in order}
    for occasion in range(30):
        granted = [control.request(carrier, 2 * occasion) for carrier in order]
        for carrier, buffer in zip(order, granted):
            if buffer is not None:
                assert occasion - last_served[carrier] <= 2
                last_served[carrier] = occasion
        for buffer in granted:
            if buffer is not None:
                control.fill(buffer)
                control.hand_over(buffer)
                control.release(buffer)
    assert all(29 - occasion <= 1 for occasion in last_served.values())
    assert control.refusals == 30


def waiting_control(carrier=5, mark=100):
    control = CaptureControl(states=["busy", "busy"])
    assert control.request(carrier, mark) is None and control.waiting == carrier
    return control


def test_waiting_carrier_expires_12_frames_after_its_mark():
    assert EXPIRY_FRAMES == 12
    control = waiting_control()
    for frame in range(100, 112):
        assert not control.expire(frame)
    assert control.waiting == 5
    control.states = ["free", "busy"]
    assert control.request(6, 111) is None and control.waiting == 5
    assert control.expire(112)
    assert control.waiting is None
    assert control.request(6, 112) == 0


def test_refusal_of_the_waiting_carrier_moves_the_mark():
    control = waiting_control()
    assert not control.expire(108)
    assert control.request(5, 108) is None and control.waiting == 5 and control.mark == 108
    assert not control.expire(119)
    assert control.expire(120) and control.waiting is None


def test_refusal_of_another_carrier_keeps_the_mark():
    control = waiting_control()
    assert control.request(6, 108) is None and control.waiting == 5 and control.mark == 100
    assert control.expire(112)


def test_mark_wraps_with_the_frame_number():
    control = waiting_control(mark=FRAME_MODULUS - 3)
    for frame in list(range(FRAME_MODULUS - 3, FRAME_MODULUS)) + list(range(9)):
        assert not control.expire(frame)
    assert control.expire(9)


@pytest.mark.parametrize("jump, cleared", ((12, True), (5, False), (-1, True), (-(FRAME_MODULUS - 12), True),
                                           (-(FRAME_MODULUS - 11), False)))
def test_jump_from_the_mark(jump, cleared):
    control = waiting_control()
    assert control.expire((100 + jump) % FRAME_MODULUS) == cleared


def test_gap_of_a_whole_timer_turn_hides_the_expiry():
    control = waiting_control(mark=40)
    assert not control.expire((40 + FRAME_MODULUS + 11) % FRAME_MODULUS)
    assert control.expire((40 + FRAME_MODULUS + 12) % FRAME_MODULUS)


def test_configuration_load_clears_the_waiting_carrier():
    control = waiting_control()
    control.restart()
    assert control.waiting is None and not control.expire(200)
    control.states = ["busy", "busy"]
    assert control.request(9, 300) is None and control.waiting == 9 and control.mark == 300
    assert not control.expire(311)
    assert control.expire(312)


@pytest.mark.parametrize("count", range(3, 9))
def test_aligned_carriers_served_within_n_minus_one_occasions(count):
    order = [(7 * index + 3) % 32 for index in range(count)]
    occasions = 4 * (count - 1) + 1
    control = CaptureControl()
    outcomes = []
    for occasion in range(occasions):
        granted = []
        outcomes.append([])
        for carrier in order:
            assert not control.expire(2 * occasion)
            buffer = control.request(carrier, 2 * occasion)
            outcomes[-1].append((carrier, buffer is not None))
            if buffer is not None:
                granted.append(buffer)
        for buffer in granted:
            control.fill(buffer)
            control.hand_over(buffer)
            control.release(buffer)
    served = [{carrier for carrier, granted in occasion if granted} for occasion in outcomes]
    for first in range(occasions - count + 2):
        assert set().union(*served[first:first + count - 1]) == set(order)
    assert outcomes == cases.rotation_outcomes(order, occasions)


# context and front end

def test_context_round_trip():
    rng = random.Random(10)
    for state in range(4):
        context = Context(previous=(rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
                          rssi_acc=rng.randrange(1 << 24), rssi_cnt=rng.randrange(64),
                          state=state)
        if state in (RESERVED, CAPTURE):
            context.countdown = rng.randrange(1024)
            context.cap_beat = rng.randrange(98)
            context.buffer = rng.randrange(2)
        else:
            context.lag_re = rng.randint(-(1 << 21), (1 << 21) - 1)
            context.lag_im = rng.randint(-(1 << 21), (1 << 21) - 1)
            context.pow_acc = rng.randrange(1 << 21)
            context.blk_cnt = rng.randrange(16)
            context.coh_cnt = rng.randrange(8)
        words = pack_context(context)
        assert unpack_context(*words) == context
        assert words[0] >> 58 == context.rssi_cnt
        assert words[1] >> 62 == state
        if state in (RESERVED, CAPTURE):
            assert words[1] >> 30 & ((1 << 32) - 1) == 0


def test_window_opens_2452_samples_after_first_coherent_block():
    for config in (Config(), Config(block=40, coherent=5), Config(block=8, coherent=1)):
        beats = 613 + 98
        tone = [(round(900 * math.cos(math.pi * n / 4)), round(900 * math.sin(math.pi * n / 4)))
                for n in range(4 * beats)]
        context = Context()
        first_window_beat = None
        for index in range(beats):
            result = frontend_beat(context, tone[4 * index:4 * index + 4], 0, index, config,
                                   lambda tag: 1)
            if result.declaration is not None:
                assert index == config.coherent * config.block // 4 - 1
            if result.capture is not None and result.capture[1] == 0:
                first_window_beat = index
                assert result.capture[0] == 1
        assert first_window_beat * 4 == 2452
        assert window_countdown(config) == 613 - config.coherent * config.block // 4


# block model and cases

def test_timing_sensitive_reservation_is_refused():
    config = Config()
    carriers = [cases.planned_carrier(tag, 21, config, 60, cases.random_radio) for tag in range(3)]
    schedule = cases.Schedule()
    cases.round_robin(schedule, carriers[:2], max(carrier.full_index for carrier in carriers[:2]) + 1)
    schedule.wait(1300)
    third = carriers[2]
    for _ in range(third.declare_index + 50):
        schedule.beat(third)
    with pytest.raises(cases.ScenarioError):
        cases.finish_case("late_third", schedule)


def test_disabled_carrier_is_ignored():
    block = Block(NOMINAL)
    block.run(Event(RING_WRITE, 4, word=Config(enable=0xFFFFFFFE, rssi_log2=4).to_word()))
    for index in range(100):
        block.run(Event(BEAT, 4, tag=index % 2, data=0x7FF7FF << 24))
    assert [entry >> 57 & 31 for entry in block.report_entries()] == [1] * 12


# expiry and ring reset in the block model

TONE = [(round(900 * math.cos(math.pi * n / 4)), round(900 * math.sin(math.pi * n / 4))) for n in range(8)]

# one coherent block of two beats declares, and carrier 7 is disabled
QUICK = Config(enable=0xFFFFFFFF & ~(1 << 7), block=8, coherent=1)


class Tones:
    """Beats of a tone at pi/4 a sample, each carrier keeping its own phase."""

    def __init__(self, block):
        self.block = block
        self.beats = {}

    def beat(self, tag, frame):
        index = self.beats.get(tag, 0)
        self.beats[tag] = index + 1
        data = pack_beat(TONE[4 * (index % 2):4 * (index % 2) + 4])
        self.block.run(Event(BEAT, 4, tag=tag, frame=frame % FRAME_MODULUS << 10 | index % 625, data=data))


def held_block(mark):
    """Carrier 2 waits, marked at frame mark, and gives no further beat, while one buffer is free.

    Carriers 0 and 1 take both buffers before carrier 2 declares. Carrier 0
    then fills its buffer, and the back end releases it.
    """
    block = Block(NOMINAL)
    block.run(Event(RING_WRITE, 4, word=QUICK.to_word()))
    tones = Tones(block)
    for _ in range(2):
        for tag in (0, 1, 2):
            tones.beat(tag, mark)
    assert [declaration[:3] for declaration in block.declarations] == [(0, True, None), (1, True, None),
                                                                       (2, False, 2)]
    while not block.busy():
        tones.beat(0, mark + 1)
    block.run(Event(DRAIN, None))
    assert block.capture.free_count() == 1 and block.capture.waiting == 2
    return block, tones


@pytest.mark.parametrize("mark", (100, FRAME_MODULUS - 5))
@pytest.mark.parametrize("frames", (11, 12))
def test_declaring_beat_12_frames_after_the_mark_clears_the_waiting_carrier_first(mark, frames):
    block, tones = held_block(mark)
    tones.beat(3, mark + frames - 1)
    tones.beat(3, mark + frames)
    tag, granted, waiting = block.declarations[-1][:3]
    assert tag == 3 and granted == (frames == 12) and waiting == (None if frames == 12 else 2)
    assert block.expiries == ([(2, 3, block.declarations[-1][5] - NOMINAL.declaration_delay)]
                              if frames == 12 else [])


def test_beats_of_disabled_carriers_do_not_count():
    block, tones = held_block(100)
    tones.beat(7, 112)
    tones.beat(7, 140)
    assert block.capture.waiting == 2 and not block.expiries
    tones.beat(3, 105)
    tones.beat(3, 105)
    assert block.declarations[-1][:3] == (3, False, 2)


@pytest.mark.parametrize("timing", (EARLY, LATE))
@pytest.mark.parametrize("gap", (0, 1))
def test_ring_reset_right_after_a_ring_write_gives_the_default(timing, gap):
    written = Config(enable=0x0000FFFF, rssi_log2=5, block=16, coherent=3, tap_headroom=1)
    block = Block(timing)
    block.run(Event(RING_WRITE, 4, word=written.to_word()))
    assert block.config == written
    block.run(Event(RING_RESET, gap, length=3))
    assert block.config == Config() and block.ring_word == DEFAULT_CONFIG_WORD
    tones = Tones(block)
    for _ in range(64):
        tones.beat(20, 0)
    assert [entry >> 57 & 31 for entry in block.report_entries()] == [20]


def test_faded_carrier_keeps_the_fcch_and_delays_the_rest():
    config = Config()
    plain = cases.faded_carrier(2, 31, config, 120, 0.0)
    delayed = cases.faded_carrier(2, 31, config, 120, 0.0, delay=6)
    cut = 4 * (plain.declare_index + 1)
    assert delayed.declare_index == plain.declare_index
    assert delayed.samples[:cut] == plain.samples[:cut]
    assert delayed.samples[cut:cut + 6] == [(0, 0)] * 6
    assert delayed.samples[cut + 6:4 * delayed.length] == plain.samples[cut:4 * delayed.length - 6]
    assert estimate(delayed.buffer, 2)[0] == estimate(plain.buffer, 2)[0] + 6


def test_faded_carrier_takes_a_given_window():
    config = Config()
    window = [(index % 2048, -(index % 2048)) for index in range(392)]
    carrier = cases.faded_carrier(3, 31, config, 120, 5.0, window=window)
    assert carrier.buffer == window
    assert carrier.samples[4 * carrier.full_index + 4 - 392:4 * carrier.full_index + 4] == window


def test_clean_linear_window_decodes_firmly():
    rng = random.Random(13)
    for _ in range(5):
        generator = np.random.default_rng(rng.randrange(1 << 30))
        window, information = cases.linear_window(generator, (400, 300j), 4.0)
        assert all(sample == (0, 0) for sample in window[1::2])
        for headroom in range(3):
            start, taps, shift = estimate(window, headroom)
            u = decode(equalize(window, start, taps, shift))
            assert u[:25] == information and crc_ok(u)
            assert cases.hinge_positions(window, headroom) == []


@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
def test_case_files_rebuild(name):
    root = make_cases.ROOT / name
    case = built(name)
    make_cases.check_case(case)
    for name, text in make_cases.case_files(case).items():
        assert (root / name).read_text() == text
    meta = (root / "meta.hex").read_text().split()
    assert [int(value, 16) for value in meta[:3]] == [len(case.events), len(case.fc),
                                                      len(case.reports)]


def full_block(headroom):
    """A block with the headroom loaded and one burst that has just filled its buffer."""
    config = Config(tap_headroom=headroom)
    carrier = cases.planned_carrier(0, 21, config, 60, cases.random_radio)
    block = Block(NOMINAL)
    block.run(Event(RING_WRITE, 4, word=config.to_word()))
    while carrier.position <= carrier.full_index:
        block.run(carrier.event())
    assert block.busy()
    return block, carrier


@pytest.mark.parametrize("headroom", (0, 3))
def test_headroom_change_refused_while_a_burst_is_in_the_back_end(headroom):
    block, carrier = full_block(headroom)
    block.run(Event(RING_WRITE, 4, word=Config(rssi_log2=6, tap_headroom=headroom).to_word()))
    with pytest.raises(ModelError):
        block.run(Event(RING_WRITE, 4, word=Config(tap_headroom=2).to_word()))
    block, _ = full_block(headroom)
    with pytest.raises(ModelError):
        block.run(Event(RING_RESET, 4, length=3))
    block, _ = full_block(headroom)
    block.run(Event(0x04, None))
    block.run(Event(RING_RESET, 4, length=3))
    entry = block.report_entries()[-1]
    assert entry >> 62 == 2 and entry == back_end(carrier.buffer, 0, entry & 0xFFFFFF, headroom)


def test_ready_event_and_drain_while_held():
    assert Event(0x06, 4, level=1).encode() == 0x06 << 152 | 4 << 128 | 1
    assert Event(0x06, 9, level=0).encode() == 0x06 << 152 | 9 << 128
    block = Block(NOMINAL)
    block.run(Event(0x06, 4, level=0))
    with pytest.raises(ModelError):
        block.run(Event(0x04, None))


HEADROOM_BURSTS = 30


def test_headroom_keeps_noisy_bursts_decodable():
    config = Config()
    decoded = {}
    for noise in (10, 60, 80):
        for index in range(HEADROOM_BURSTS):
            carrier = cases.faded_carrier(index, 2100, config, 60 + 11 * index % 80, float(noise))
            for headroom in range(4):
                entry = back_end(carrier.buffer, carrier.tag, 0, headroom)
                decoded[noise, headroom] = (decoded.get((noise, headroom), 0)
                                            + bool(cases.decodes(entry, carrier.information[2])))
    figures = f"bursts decoded of {HEADROOM_BURSTS} by (noise, H): {decoded}"
    assert all(decoded[10, headroom] >= HEADROOM_BURSTS - 1 for headroom in range(3)), figures
    assert decoded[60, 2] >= HEADROOM_BURSTS - 2 and decoded[80, 2] >= HEADROOM_BURSTS - 2, figures
    assert decoded[60, 0] <= HEADROOM_BURSTS // 2 and decoded[80, 0] <= HEADROOM_BURSTS // 3, figures
    assert decoded[80, 1] < decoded[80, 2], figures
    assert all(decoded[noise, 3] < decoded[noise, 2] - 3 for noise in (10, 60, 80)), figures


def test_default_configuration_word():
    assert DEFAULT_CONFIG_WORD == 0x0000_0A44_FFFF_FFFF
    assert Config.from_word(DEFAULT_CONFIG_WORD) == Config()
    assert Config().tap_headroom == 2
    assert Config.from_word(DEFAULT_CONFIG_WORD | 0x7FFFF << 45) == Config()
    assert Config().to_word() == DEFAULT_CONFIG_WORD


@pytest.mark.parametrize("value", range(8))
def test_tap_headroom_field(value):
    word = DEFAULT_CONFIG_WORD & ~(7 << 42) | value << 42
    config = Config.from_word(word)
    assert config.tap_headroom == min(value, 3)
    assert config == Config(tap_headroom=min(value, 3))
    assert config.to_word() == (word if value <= 3 else DEFAULT_CONFIG_WORD | 3 << 42)


# cases of the design review

def decodes_with_fixed_shift(carrier, shift):
    buffer = carrier.buffer
    start = select_window(correlate(buffer))
    taps = scale_taps(tap_sums(buffer, start), shift)
    u = decode(equalize(buffer, start, taps, shift))
    return crc_ok(u) and u[:25] == carrier.information[2]


def buffer_level(buffer):
    return math.sqrt(sum(i * i + q * q for i, q in buffer) / len(buffer))


def test_levels_need_the_shift_of_each_burst():
    case = built("levels")
    levels = [buffer_level(carrier.buffer) for carrier in case.carriers]
    assert 20 * math.log10(max(levels) / min(levels)) > 46
    for shift in range(6, 14):
        assert not all(decodes_with_fixed_shift(carrier, shift) for carrier in case.carriers)
    for carrier in case.carriers:
        entry = back_end(carrier.buffer, carrier.tag, 0, 2)
        assert cases.decodes(entry, carrier.information[2])


def test_corrections_loaded_instead_of_added_lose_the_next_sch():
    case = built("closed_loop")
    for carrier in case.carriers:
        offsets = cases.carrier_offsets(case, carrier.tag)
        assert abs(offsets[0]) > 40 and all(abs(offset) <= 3 for offset in offsets[1:])
    loaded, _ = cases.closed_loop_run(case.seed, accumulate=False)
    for carrier in loaded.carriers:
        offsets = cases.carrier_offsets(loaded, carrier.tag)
        entries = cases.carrier_entries(loaded, carrier.tag)
        assert abs(offsets[1]) <= 3
        assert not cases.decodes(entries[1], carrier.information[5]) or abs(offsets[2]) > 40


def test_burst_time_of_frame_aligned_carriers():
    case = built("aligned")
    carriers = {carrier.tag: carrier for carrier in case.carriers}
    assert len({(carrier.origin, carrier.start) for carrier in carriers.values()}) == 1
    occasions = {}
    for time, _, entry in case.block.reports:
        if entry >> 62 != 2:
            continue
        carrier = carriers[entry >> 57 & 31]
        stamp, timing = entry & 0xFFFFFF, entry >> 24 & 127
        beats = cases.timer_beats(stamp, carrier.origin)
        located = carrier.start + 4 * beats + timing
        frame = round(located / FRAME_SAMPLES)
        assert frame in carrier.information
        # the timing marks the first of the five taps, so the main path may lie up to four symbols later
        assert -1 <= frame * FRAME_SAMPLES - located <= 8
        occasions.setdefault(frame, []).append((time, beats))
    assert len(occasions) == 3
    for reports in occasions.values():
        assert len(reports) == 2
        assert max(beats for _, beats in reports) - min(beats for _, beats in reports) <= 8
        assert max(time for time, _ in reports) - min(time for time, _ in reports) >= 1000


def timer_positions(case):
    """Each carrier's beats in event order, as (event index, timer position)."""
    positions = {}
    for index, event in enumerate(case.events):
        if event.kind == BEAT:
            frame = event.frame
            assert frame & 1023 < 625
            positions.setdefault(event.tag, []).append((index, (frame >> 10) * 625 + (frame & 1023)))
    return positions


# cases in which a carrier streams behind the timer while others run ahead
LAGGING = ("workload", "fcch_offsets", "marginal", "levels", "queue_full", "faint")


@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
def test_beats_carry_the_scanner_timer(name):
    case = built(name)
    jumps = [index for index, event in enumerate(case.events) if event.jump]
    for beats in timer_positions(case).values():
        steps = {(later - earlier) % (FRAME_MODULUS * 625) for (first, earlier), (second, later) in zip(beats, beats[1:])
                 if not any(first < jump <= second for jump in jumps)}
        assert max(steps, default=0) < FRAME_MODULUS * 625 // 2
        # ring_status gives carriers 5 and 9 again in later groups
        assert steps <= {1} or name in LAGGING or name == "ring_status" and min(steps) == 1


@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
def test_timer_never_steps_back_unless_it_jumps(name):
    case = built(name)
    driven = [event for event in case.events if event.kind in (BEAT, cases.CORE_RESET)]
    backward = [later for earlier, later in zip(driven, driven[1:]) if cases.steps_back(earlier.frame, later.frame)]
    assert all(event.jump for event in backward)


@pytest.mark.parametrize("frames", (1, 5000, FRAME_MODULUS - 1))
def test_whole_frame_shift_changes_only_the_frame_fields(frames):
    case = built("timer_jumps")
    shifted = [replace(event, frame=(event.frame + (frames << 10)) % (1 << 24)) if event.kind == BEAT else event
               for event in case.events]
    block = cases.run_events(shifted)
    assert block.declarations == case.block.declarations and block.fc == case.fc
    moved = [entry & ~0xFFFC00 | (entry + (frames << 10)) & 0xFFFC00 for entry in case.reports]
    assert block.report_entries() == moved


def test_jumps_clear_the_waiting_carrier_at_the_next_beat():
    case = built("timer_jumps")
    jumps = [index for index, event in enumerate(case.events) if event.jump]
    assert [cases.steps_back(case.events[index - 1].frame, case.events[index].frame) for index in jumps] == [False, True]
    assert [clearing for _, clearing, _ in case.block.expiries] == [case.events[index].tag for index in jumps]
    assert Event(BEAT, 4, jump=True).encode() >> 125 & 1


def test_wrap_keeps_the_waiting_carrier():
    case = built("timer_wrap")
    frames = [frame_number(event.frame) for event in case.events if event.kind == BEAT]
    assert FRAME_MODULUS - 1 in frames and 0 in frames and not case.block.expiries
    assert case.events[[event.kind for event in case.events].index(BEAT)].jump


def test_check_refuses_a_beat_that_steps_back():
    case = built("levels")
    beats = [index for index, event in enumerate(case.events) if event.kind == BEAT]
    index = beats[len(beats) // 2]
    event = case.events[index]
    moved = replace(event, frame=((event.frame >> 10) - 1) % FRAME_MODULUS << 10 | event.frame & 1023)
    broken = replace(case, events=case.events[:index] + [moved] + case.events[index + 1:])
    with pytest.raises(cases.ScenarioError, match="steps back"):
        make_cases.check_case(broken)
    make_cases.check_case(replace(broken, events=broken.events[:index] + [replace(moved, jump=True)]
                                  + broken.events[index + 1:]))


def shift_frames(events, tags, frames):
    """The events with the frame numbers of the given carriers' beats moved by a number of frames."""
    shifted = []
    for event in events:
        if event.kind == BEAT and event.tag in tags:
            number = (frame_number(event.frame) + frames) % FRAME_MODULUS
            event = replace(event, frame=number << 10 | event.frame & 1023)
        shifted.append(event)
    return shifted


def test_expiry_case_clears_a_silent_carrier_at_the_twelfth_frame():
    case = built("expiry")
    leading, following = case.carriers[:3], case.carriers[3:]
    waiting = leading[2]
    mark = waiting.stamp(waiting.length - 1) >> 10
    assert mark == FRAME_MODULUS - 1
    assert [declaration[:3] for declaration in case.block.declarations][-3:] == [
        (following[0].tag, True, waiting.tag), (following[2].tag, False, waiting.tag),
        (following[1].tag, True, None)]
    refused, granted = following[2], following[1]
    assert refused.stamp(refused.length - 1) == (mark + 11) % FRAME_MODULUS << 10 | 624
    assert granted.stamp(granted.declare_index) == (mark + 12) % FRAME_MODULUS << 10
    (cleared, clearing, _), = case.block.expiries
    assert cleared == waiting.tag and clearing == granted.tag
    # the waiting carrier's last beat is its declaring beat, eleven frames and more before the clearing beat
    assert len(timer_positions(case)[waiting.tag]) == waiting.length
    assert cases.timer_beats(granted.stamp(granted.declare_index), waiting.origin + waiting.length - 1) > 11 * 625


@pytest.mark.parametrize("frames", (-1, 1))
def test_expiry_one_frame_off_changes_the_outcomes(frames):
    case = built("expiry")
    outcomes = [declaration[:3] for declaration in case.block.declarations]
    tags = {carrier.tag for carrier in case.carriers[3:]}
    shifted = cases.run_events(shift_frames(case.events, tags, frames))
    assert [declaration[:3] for declaration in shifted.declarations] != outcomes
    assert [declaration[:3] for declaration in cases.run_events(case.events).declarations] == outcomes


def test_late_model_stops_behind_the_third_report_of_the_hold():
    case = built("queue_full")
    late = case.runs["late"]
    (fall, rise), = late.holds
    released = {burst.tag: burst.release_time for burst in late.bursts}
    assert all(fall < released[tag] < rise for tag in (1, 2, 3))
    assert released[5] == rise + LATE.backend_cycles
    made = sorted(time for time, _, entry in case.block.reports if entry >> 62 == 2)
    assert fall < made[2] < rise


# a stuck bound bit in the exchange

def exchange_with_stuck_bound(entries, compared):
    """exchange_step with bit 1 of the reliability bound of state 1 held at 0 in the given entries.

    Unless compared is set, the comparison still sees the true bound and only
    the value taken loses the bit.
    """
    def step(rows, decisions, deltas):
        new_rows = exchange_step(rows, decisions, deltas)
        chosen = rows[2 + decisions[1]]
        other = rows[3 - decisions[1]]
        bound = min(15, deltas[1] >> 5)
        stuck = bound & ~2
        for i in entries:
            hard, kept = chosen[i - 1]
            if hard != other[i - 1][0] and (stuck if compared else bound) < kept:
                new_rows[1][i] = (hard, stuck)
        return new_rows
    return step


# entry 14 alone is a stuck input of the one multiplexer that writes it, and
# it shows only where a decoded bit turns on that reliability
@pytest.mark.parametrize("entries, compared", [((14,), False), (range(1, 16), True)],
                         ids=["entry 14", "every entry"])
def test_marginal_catches_a_stuck_bound_bit(monkeypatch, entries, compared):
    case = built("marginal")
    expected = cases.sb_entries(case)
    monkeypatch.setattr(receiver, "exchange_step", exchange_with_stuck_bound(entries, compared))
    mutated = [entry for entry in cases.run_events(case.events).report_entries() if entry >> 62 == 2]
    assert len(mutated) == len(expected) and mutated != expected


# a stuck reliability bit taken into the exchange

def exchange_with_stuck_reliability(rows, decisions, deltas):
    """exchange_step with bit 0 of entry 13 of state 6 held at 1 where state 11 takes that row."""
    new_rows = exchange_step(rows, decisions, deltas)
    if decisions[11] == 0:
        hard, kept = rows[6][13]
        kept |= 1
        if hard != rows[7][13][0]:
            kept = min(kept, min(15, deltas[11] >> 5))
        new_rows[11][14] = (hard, kept)
    return new_rows


def test_marginal_catches_a_stuck_reliability_bit(monkeypatch):
    case = built("marginal")
    expected = cases.sb_entries(case)
    monkeypatch.setattr(receiver, "exchange_step", exchange_with_stuck_reliability)
    mutated = [entry for entry in cases.run_events(case.events).report_entries() if entry >> 62 == 2]
    assert len(mutated) == len(expected)
    changed = [(before, after) for before, after in zip(expected, mutated) if before != after]
    assert len(changed) == 1
    (before, after), = changed
    assert before >> 56 & 1 and not after >> 56 & 1


# bit 3 of the best metric of states 12 to 15 held at 1, which raises the clamp two steps later

def test_interference_catches_a_stuck_group_metric_bit(monkeypatch):
    case = built("interference")
    expected = cases.sb_entries(case)
    monkeypatch.setattr(receiver, "best_state", cases.late_group_biased)
    mutated = [entry for entry in cases.run_events(case.events).report_entries() if entry >> 62 == 2]
    assert len(expected) == len(mutated) == 1
    (before,), (after,) = expected, mutated
    assert before >> 56 & 1 and not after >> 56 & 1


# reliability of position 144 from the two states that end in the tail

@pytest.mark.parametrize("first, second, reliability", [
    (14, 14, 0), (0, 31, 0), (0, 32, 1), (4080, 16, 1), (16, 4080, 1), (0, 480, 15), (2048, 0, 15),
])
def test_tail_reliability_spot_values(first, second, reliability):
    assert receiver.tail_reliability([first, second] + [1037] * 14) == reliability


def test_tail_tie_leaves_position_144_unreliable():
    window = tail_cases.tail_window()
    start, taps, shift = estimate(window, 2)
    assert (start, shift, taps) == (92, 12, [(1, 0), (0, 0), (1, 0), (0, 0), (-16, 7)])
    trace = equalizer_trace(window, start, taps, shift)
    metrics = trace["steps"][-1]["metrics"]
    assert metrics[0] == metrics[1] and receiver.tail_reliability(metrics) == 0
    assert trace["decided"][144] == (0, 0)
    assert equalize(window, start, taps, shift)[76:] == [-2, 0]
    assert back_end(window, 0, 0, 2) == tail_cases.TIE_ENTRY == 0x81F63ED988000000


def test_tail_tie_catches_a_fixed_tail_reliability(monkeypatch):
    case = built("tail_tie")
    (expected,) = cases.sb_entries(case)
    monkeypatch.setattr(receiver, "tail_reliability", lambda metrics: 15)
    (mutated,) = [entry for entry in cases.run_events(case.events).report_entries() if entry >> 62 == 2]
    assert expected >> 56 & 1 and mutated == expected & ~(1 << 56)
