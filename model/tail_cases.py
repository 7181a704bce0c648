import cmath

from model.cases import Config, Schedule, ScenarioError, faded_carrier, finish_case, pipeline, sb_entries
from model.receiver import (
    CODED_POSITIONS, FIRST_OFFSET, WINDOW_SAMPLES, back_end, decode, equalizer_trace, estimate, sb_entry, soft_bit,
)
from model.transmitter import sch_burst, sch_encode

TIE_INFORMATION = [int(bit) for bit in "1111011000111110110110011"]
TIE_LEAD = (1, 0, 1, 1)
TIE_AMPLITUDE = 1186
TIE_PHASE = 5.8916
TIE_FIRST_SAMPLE = 16
TIE_ENTRY = 0x81F63ED988000000


def tail_window():
    """An SCH whose strongest path lies on the last tap of the selected window.

    Burst bit k lies at window sample 16 + 2k as j^k (1 - 2 e_k), and the
    sample after it lies on the unit circle halfway to the next symbol,
    both turned by the carrier phase, scaled and rounded. The four bits
    before the burst are 1, 0, 1, 1.
    """
    bits = dict(zip(range(-len(TIE_LEAD), 0), TIE_LEAD))
    bits.update(enumerate(sch_burst(sch_encode(TIE_INFORMATION)[1])))
    # bit 148 shapes only sample 311, which no unit reads
    bits[148] = 0
    turn = TIE_AMPLITUDE * cmath.exp(1j * TIE_PHASE)

    def symbol(k):
        return 1j ** (k % 4) * (1 - 2 * bits[k])

    window = [(0, 0)] * WINDOW_SAMPLES
    for k in range(-len(TIE_LEAD), 148):
        between = symbol(k) + symbol(k + 1)
        for index, value in ((TIE_FIRST_SAMPLE + 2 * k, symbol(k)),
                             (TIE_FIRST_SAMPLE + 2 * k + 1, between / abs(between))):
            value *= turn
            window[index] = (round(value.real), round(value.imag))
    return window


def fixed_tail_entry(buffer, headroom):
    """The SB entry with position 144 held at reliability 15, as entry 3 of the rows carries it."""
    start, taps, shift = estimate(buffer, headroom)
    decided = equalizer_trace(buffer, start, taps, shift)["decided"]
    decided[144] = (decided[144][0], 15)
    return sb_entry(0, decode([soft_bit(decided[position]) for position in CODED_POSITIONS]), start - FIRST_OFFSET, 0)


def tail_tie():
    """One SCH whose coded bit c(77) the equalizer cannot see, at the default configuration.

    The estimate puts the main path on tap 4 (d = 92, shift 12), so position
    144 reaches only the weak taps 0 and 2 before the burst ends. States 0
    and 1 tie after position 147, position 144 takes reliability 0, and
    the burst decodes with a correct CRC. Held at 15 with its hard bit of 0,
    c(77) makes the decoder take u(34) wrong and the CRC fails.
    """
    config = Config()
    window = tail_window()
    entry = back_end(window, 0, 0, config.tap_headroom)
    fixed = fixed_tail_entry(window, config.tap_headroom)
    if entry != TIE_ENTRY or fixed == entry:
        raise ScenarioError(f"tail_tie: SB entry {entry:016x}, {fixed:016x} with position 144 at 15")

    seed = 1700
    carrier = faded_carrier(6, seed, config, 80, 3.0, window=window)
    schedule = Schedule(seed)
    pipeline(schedule, [carrier])
    schedule.drain()
    schedule.status()
    case = finish_case("tail_tie", schedule, [carrier])
    entries = sb_entries(case)
    if [value & ~(31 << 57 | 0xFFFFFF) for value in entries] != [TIE_ENTRY] or entries[0] >> 57 & 31 != 6:
        raise ScenarioError(f"tail_tie: SB entries {[f'{value:016x}' for value in entries]}")
    case.seed = seed
    return case
