import math

import numpy as np

from model.receiver import CRC_RESIDUE, TRAINING, crc_remainder

SYMBOL_RATE = 1625000 / 6
SAMPLE_RATE = 2 * SYMBOL_RATE
FRAME_SYMBOLS = 1250
FRAME_SAMPLES = 2 * FRAME_SYMBOLS
TIMESLOT_SYMBOLS = [157, 156, 156, 156, 157, 156, 156, 156]
BANDWIDTH_TIME = 0.3
PULSE_SPAN = 8


# sch coding, 3GPP TS 45.003 (Channel coding), section 4.7

def sch_parity(information):
    remainder = crc_remainder(list(information) + [0] * 10)
    parity = remainder ^ CRC_RESIDUE
    return [(parity >> (9 - i)) & 1 for i in range(10)]


def sch_encode(information):
    """Return (u, c): the 39 bits into the code and the 78 coded bits."""
    u = list(information) + sch_parity(information) + [0, 0, 0, 0]
    padded = [0, 0, 0, 0] + u
    coded = []
    for k in range(4, 43):
        coded.append(padded[k] ^ padded[k - 3] ^ padded[k - 4])
        coded.append(padded[k] ^ padded[k - 1] ^ padded[k - 3] ^ padded[k - 4])
    return u, coded


# bursts and frames, 3GPP TS 45.002 (Multiplexing and multiple access on the radio path), section 5.2

def fcch_burst():
    return [0] * 148


def sch_burst(coded):
    return [0, 0, 0] + coded[:39] + TRAINING + coded[39:] + [0, 0, 0]


def normal_burst(rng):
    return [0, 0, 0] + [int(bit) for bit in rng.integers(0, 2, 142)] + [0, 0, 0]


def frame_bits(first_burst, rng):
    bits = []
    for slot, length in enumerate(TIMESLOT_SYMBOLS):
        burst = first_burst if slot == 0 else normal_burst(rng)
        bits += burst + [int(bit) for bit in rng.integers(0, 2, length - 148)]
    return bits


# gmsk, 3GPP TS 45.004 (Modulation), section 2

def phase_pulse():
    """The phase pulse q(t), every half symbol from -PULSE_SPAN / 2 to PULSE_SPAN / 2 symbols."""
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * BANDWIDTH_TIME)

    def integral(x):
        return x * 0.5 * (1 + math.erf(x / (sigma * math.sqrt(2)))) \
            + sigma * math.exp(-x * x / (2 * sigma * sigma)) / math.sqrt(2 * math.pi)

    times = np.arange(-PULSE_SPAN, PULSE_SPAN + 1) / 2
    return np.array([integral(t + 0.5) - integral(t - 0.5) for t in times])


def modulate(bits, previous=1):
    """Return the complex envelope at two samples a symbol.

    Sample 2n lies half a symbol after the center of the phase transition of
    symbol n, so the phase of symbol n is complete there.
    """
    encoded = [bit ^ last for bit, last in zip(bits, [previous] + list(bits[:-1]))]
    alpha = 1.0 - 2.0 * np.array(encoded)
    upsampled = np.zeros(2 * len(bits))
    upsampled[::2] = alpha
    pulse = phase_pulse()
    frequency = np.diff(np.concatenate(([0.0], pulse)))
    frequency[-1] += 1.0 - pulse[-1]
    # sample k lies k + 1 half symbols after the transition of symbol 0
    steps = np.convolve(upsampled, frequency)[PULSE_SPAN + 1:PULSE_SPAN + 1 + len(upsampled)]
    phase = 0.5 * math.pi * np.cumsum(steps)
    return np.exp(1j * phase)


# channel

def channel(signal, taps, offset_hz, noise, amplitude, rng, phase=0.0):
    """The received envelope before the converter."""
    taps = np.asarray(taps, dtype=complex)
    received = np.zeros(len(signal), dtype=complex)
    for k, tap in enumerate(taps):
        if tap:
            received[2 * k:] += tap * signal[:len(signal) - 2 * k]
    samples = np.arange(len(signal))
    received *= amplitude * np.exp(1j * (phase + 2 * math.pi * offset_hz * samples / SAMPLE_RATE))
    received += noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    return received


def quantize(received):
    parts_i = np.clip(np.round(np.real(received)), -2048, 2047).astype(int)
    parts_q = np.clip(np.round(np.imag(received)), -2048, 2047).astype(int)
    return [(int(i), int(q)) for i, q in zip(parts_i, parts_q)]
