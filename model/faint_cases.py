import math

import numpy as np

from model.cases import (
    Config, Schedule, config_word, expect, faded_carrier, finish_case, linear_window, pipeline,
    sb_entries, with_seeds,
)
from model import receiver
from model.receiver import (
    BRANCH_LIMIT, CODED_POSITIONS, FIRST_OFFSET, METRIC_HALF, METRIC_MASK, OFFSETS, best_state, correlate,
    correlation, decode, decoder_branch_metrics, equalize, equalizer_trace, estimate, exchange_step, initial_rows,
    sb_entry, soft_bit, tail_reliability, traceback, training_product,
)


# best-state faults of the add-compare-select array, as the state that reaches
# the exchange's read row; the clamp keeps the true best metric

def states_held_high(state):
    """Bit 3 high unless group 3 wins, as with the group-3 term of the encoder inverted."""
    return (state & 7) | (0 if state >> 2 == 3 else 8)


def group_three_low(state):
    """Bit 1 of a group-3 winner cleared."""
    return state & 13 if state >> 2 == 3 else state


def group_three_swapped(state):
    """Bit 0 of a group-3 winner from its second one-hot term inverted."""
    if state >> 2 != 3:
        return state
    within = state & 3
    return 12 | (within & 2) | (0 if within == 1 else 1)


ROW_FAULTS = (states_held_high, group_three_low, group_three_swapped)


def row_select(fault):
    def select(metrics):
        state, metric = best_state(metrics)
        return fault(state), metric
    return select


# odd-lane correlations with bit 0 of the lane's Q sum read inverted

def odd_lane(offset):
    return (offset - FIRST_OFFSET) % 4 in (2, 3)


def odd_lane_sum(buffer, offset):
    total_i = 0
    total_q = 0
    for m in range(64):
        i, q = training_product(buffer[offset + 2 * m], m)
        total_i += i
        total_q = q if m == 0 else (total_q ^ 1) + q
    return (total_i, total_q ^ 1)


def odd_lane_correlate(buffer):
    return [odd_lane_sum(buffer, FIRST_OFFSET + k) if odd_lane(FIRST_OFFSET + k)
            else correlation(buffer, FIRST_OFFSET + k) for k in range(OFFSETS)]


# branch 29 with bit 0 of its Q quarter held high, below the magnitude of 128 that saturates

def odd_square_metrics(sample, table, known=None):
    metrics = exact_metrics(sample, table, known)
    if known is None or known == 1:
        far_i = abs(sample[0] - table[29][0])
        far_q = abs(sample[1] - table[29][1])
        if far_i < 128 and far_q < 128:
            metrics[29] = min(BRANCH_LIMIT, (far_i >> 2) ** 2 + ((far_q >> 2) | 1) ** 2)
    return metrics


exact_metrics = receiver.equalizer_branch_metrics


def odd_square_entry(buffer, headroom):
    receiver.equalizer_branch_metrics = odd_square_metrics
    try:
        return entry_of(buffer, headroom)
    finally:
        receiver.equalizer_branch_metrics = exact_metrics


# Table entry 0 with the Q part of entry 12 at position 0 only. A register of
# entry 0 that also takes the writes of groups 1 to 3 holds that value when
# the first sample arrives, and its own value again from the next one.

def early_table_metrics():
    calls = []

    def metrics(sample, table, known=None):
        if not calls:
            table = [(table[0][0], table[12][1])] + list(table[1:])
        calls.append(known)
        return exact_metrics(sample, table, known)
    return metrics


def early_table_entry(buffer, headroom):
    receiver.equalizer_branch_metrics = early_table_metrics()
    try:
        return entry_of(buffer, headroom)
    finally:
        receiver.equalizer_branch_metrics = exact_metrics


# the decoder's state 9 deciding on its metric difference with bit 1 inverted

def state_nine_survivors(soft):
    metrics = [0] + [BRANCH_LIMIT] * 15
    words = []
    for k in range(39):
        branch = decoder_branch_metrics(soft[2 * k], soft[2 * k + 1])
        chosen = []
        decisions = []
        for state in range(16):
            base = 2 * (state & 7)
            first = (metrics[base] + branch[2 * state]) & METRIC_MASK
            second = (metrics[base + 1] + branch[2 * state + 1]) & METRIC_MASK
            difference = (second - first) & METRIC_MASK
            if state == 9:
                metric_difference = ((metrics[base + 1] - metrics[base]) & METRIC_MASK) ^ 2
                difference = (metric_difference + branch[2 * state + 1] - branch[2 * state]) & METRIC_MASK
            decision = int(difference >= METRIC_HALF)
            chosen.append(second if decision else first)
            decisions.append(decision)
        metrics = chosen
        words.append(sum(bit << state for state, bit in enumerate(decisions)))
    return words


def state_nine_entry(buffer, headroom):
    start, taps, shift = estimate(buffer, headroom)
    soft = equalize(buffer, start, taps, shift)
    return sb_entry(0, traceback(state_nine_survivors(soft)), start - FIRST_OFFSET, 0)


# Positions 133 to 144 as the flush reads them, one shift of every row a
# step, from the row of (flush_state >> 1) xor flip; the entry that enters
# the stored part (entry 4) takes the reliability of position 144

def flush_entry(buffer, headroom, flip=0):
    start, taps, shift = estimate(buffer, headroom)
    trace = equalizer_trace(buffer, start, taps, shift)
    rows = initial_rows()
    for step in trace["steps"]:
        rows = exchange_step(rows, step["decisions"], step["deltas"])
    decided = list(trace["decided"])
    state = trace["steps"][-1]["current_best_state"]
    enter = tail_reliability(trace["steps"][-1]["metrics"])
    for position in range(133, 145):
        rows = [[((row >> 3) & 1, 15)] + rows[2 * (row % 8) + (state & 1)][:15] for row in range(16)]
        rows = [row[:4] + [(row[4][0], enter)] + row[5:] for row in rows]
        decided[position] = rows[(state >> 1) ^ flip][15]
        state >>= 1
    soft = [soft_bit(decided[position]) for position in CODED_POSITIONS]
    return sb_entry(0, decode(soft), start - FIRST_OFFSET, 0)


def entry_of(buffer, headroom, correlations=None, select=None):
    start, taps, shift = estimate(buffer, headroom, correlations)
    return sb_entry(0, decode(equalize(buffer, start, taps, shift, select=select)), start - FIRST_OFFSET, 0)


def faint_window(draw):
    rng = np.random.default_rng(draw)
    amplitude = rng.uniform(6, 40)
    rng.integers(0, 4)
    second = amplitude * rng.uniform(0.2, 1.0) * np.exp(2j * math.pi * rng.uniform())
    noise = amplitude * rng.uniform(0.3, 0.8)
    return linear_window(rng, (amplitude, second), noise)[0]


def faint():
    """Five faint SCH windows at headroom 0, with amplitudes of 10 to 26 and noise of 53 to 77% of that.

    The windows come from fixed draws. The first three decode with CRC
    errors whose information bits change when the exchange's read row comes
    from a wrong best state (bit 3 held high outside group 3, or bit 1 of a
    group-3 winner cleared, or its bit 0 swapped), when the flush reads the
    row of state 8 away, when branch 29 squares its Q quarter with bit 0
    held high, and when the decoder's state 9 decides on a metric difference
    with bit 1 inverted. The fourth decodes cleanly, and its CRC fails when
    bit 0 of the odd lane's Q sum is read inverted, which moves its taps by
    one step. The fifth fails its CRC, and its information bits change when
    table entry 0 carries the Q part of entry 12 at position 0.
    """
    config = Config.from_word(config_word(headroom=0))
    rows_windows = [faint_window([4343, 58]), faint_window([4343, 35]), faint_window([4343, 4016])]
    lanes_window = faint_window([4242, 172])
    table_window = faint_window([4343, 3414])

    references = [entry_of(window, 0) for window in rows_windows]
    for fault in ROW_FAULTS:
        expect(any(entry_of(window, 0, select=row_select(fault)) != reference
                   for window, reference in zip(rows_windows, references)),
               f"faint: no window turns on the read row under {fault.__name__}")
    expect(any(odd_square_entry(window, 0) != reference for window, reference in zip(rows_windows, references)),
           "faint: no window turns on the Q square of branch 29")
    expect(any(state_nine_entry(window, 0) != reference for window, reference in zip(rows_windows, references)),
           "faint: no window turns on the decoder's decision of state 9")
    expect(all(flush_entry(window, 0) == reference for window, reference in zip(rows_windows, references))
           and any(flush_entry(window, 0, 4) != reference for window, reference in zip(rows_windows, references)),
           "faint: no window turns on the flush's read row")
    reference = entry_of(lanes_window, 0)
    expect(reference >> 56 & 1 and entry_of(lanes_window, 0, odd_lane_correlate(lanes_window)) != reference
           and correlate(lanes_window) != odd_lane_correlate(lanes_window),
           "faint: the third window does not turn on the odd lane's Q sum")
    expect(early_table_entry(table_window, 0) != entry_of(table_window, 0),
           "faint: the fifth window does not turn on table entry 0 at position 0")

    def build(seed):
        rows = [faded_carrier(11 + k, seed, config, 80 - 7 * k, 3.0, window=window)
                for k, window in enumerate(rows_windows)]
        lanes = faded_carrier(14, seed, config, 70, 3.0, window=lanes_window)
        table = faded_carrier(15, seed, config, 63, 3.0, window=table_window)
        schedule = Schedule(seed)
        schedule.ring_write(config.to_word())
        pipeline(schedule, rows + [lanes, table])
        schedule.drain()
        schedule.status()
        case = finish_case("faint", schedule)
        entries = {entry >> 57 & 31: entry for entry in sb_entries(case)}
        expect(sorted(entries) == [11, 12, 13, 14, 15] and entries[14] >> 56 & 1,
               f"faint: SB entries {[hex(entry) for entry in sb_entries(case)]}")
        return case

    return with_seeds(build, range(1600, 1640))
