import itertools
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import cases, make_cases
from model.block import BEAT, NOMINAL, RING_WRITE, Block, Event
from model.receiver import (
    CAPTURE, CODED_POSITIONS, RESERVED, TRAINING, CaptureControl, Config, Context, ReportQueue,
    correlate, correlator_passes, cordic, crc_ok, decode, equalize, equalizer_branch_metrics, equalizer_inputs,
    equalizer_trace, estimate, expected_values, frontend_beat, known_bit, pack_context,
    reservation, rotate, rssi_code, unpack_context, window_countdown,
)
from model.transmitter import sch_burst, sch_encode


# estimator against equation (1)

def direct_taps(buffer, start, tap_shift):
    taps = []
    for k in range(5):
        total = 0j
        for m in range(64 - k):
            sample = complex(*buffer[start + 2 * k + 2 * m])
            total += sample * (-1j) ** m * (1 - 2 * TRAINING[m])
        parts = []
        for value in (int(total.real), int(total.imag)):
            magnitude = (abs(value) + (1 << tap_shift >> 1)) >> tap_shift
            rounded = magnitude if value >= 0 else -magnitude
            parts.append(max(-128, min(127, rounded)))
        taps.append(tuple(parts))
    return taps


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
    energies = window_energies(buffer)
    order = list(range(84, 172, 2)) + list(range(85, 172, 2))
    for tap_shift in (6, 8, 13):
        start, taps = estimate(buffer, tap_shift)
        assert energies[start] == max(energies.values())
        assert start == next(d for d in order if energies[d] == energies[start])
        assert taps == direct_taps(buffer, start, tap_shift)


# equalizer against a wide-metric viterbi

def clean_buffer(bits, taps, tap_shift, start=130):
    """A burst whose samples equal the expected value of the true branch."""
    table = expected_values(taps)
    buffer = [(0, 0)] * 392
    padded = [0, 0, 0, 0] + bits
    for n in range(148):
        beta = sum(padded[4 + n - k] << (4 - k) for k in range(5))
        scaled = (table[beta][0] << (tap_shift - 6), table[beta][1] << (tap_shift - 6))
        buffer[start - 84 + 2 * n] = rotate(scaled, -(n + 2))
    return buffer


def wide_viterbi(buffer, start, taps, tap_shift):
    inputs = equalizer_inputs(buffer, start, tap_shift)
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
        granted = [control.request(carrier) for carrier in order]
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


def test_faded_carrier_keeps_the_fcch_and_delays_the_rest():
    config = Config()
    plain = cases.faded_carrier(2, 31, config, 120, 0.0)
    delayed = cases.faded_carrier(2, 31, config, 120, 0.0, delay=6)
    cut = 4 * (plain.declare_index + 1)
    assert delayed.declare_index == plain.declare_index
    assert delayed.samples[:cut] == plain.samples[:cut]
    assert delayed.samples[cut:cut + 6] == [(0, 0)] * 6
    assert delayed.samples[cut + 6:4 * delayed.length] == plain.samples[cut:4 * delayed.length - 6]
    assert estimate(delayed.buffer, 8)[0] == estimate(plain.buffer, 8)[0] + 6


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
        start, taps = estimate(window, 8)
        u = decode(equalize(window, start, taps, 8))
        assert u[:25] == information and crc_ok(u)
        assert cases.hinge_positions(window, 8) == []


@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
def test_case_files_rebuild(name):
    root = make_cases.ROOT / name
    case = make_cases.BUILDERS[name]()
    make_cases.check_case(case)
    for name, text in make_cases.case_files(case).items():
        assert (root / name).read_text() == text
    meta = (root / "meta.hex").read_text().split()
    assert [int(value, 16) for value in meta[:3]] == [len(case.events), len(case.fc),
                                                      len(case.reports)]
