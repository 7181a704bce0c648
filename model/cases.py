import math
from collections import deque
from dataclasses import dataclass, replace

import numpy as np

from model.block import (
    BEAT, CORE_RESET, DRAIN, EARLY, END, LATE, NOMINAL, RING_RESET, RING_WRITE, STATUS,
    Block, Event, ModelError,
)
from model.receiver import (
    DEFAULT_CONFIG_WORD, RESERVED, STATUS_RSSI_DROP_MASK, STATUS_TIMING_MASK, Config, Context,
    FIRST_OFFSET, LAST_WINDOW, WINDOW_SAMPLES, back_end, correlate, decode, equalize, estimate, frontend_beat,
    offset_energy, pack_beat, unpack_context,
)
from model.transmitter import (
    FRAME_SAMPLES, fcch_burst, frame_bits, modulate, normal_burst, propagate, sch_burst,
    sch_encode,
)

FLAG_RSSI_DROPS = 1
BEAT_GAP = 4


class ScenarioError(Exception):
    pass


class SignalMiss(ScenarioError):
    """A signal that a further seed may cure: a missed SCH or a false FCCH."""


# carrier signals

@dataclass
class Radio:
    amplitude: float = 170.0
    noise: float = 3.0
    offset_hz: float = 0.0
    taps: tuple = (1.0, 0, 0, 0, 0)
    phase: float = 0.0


def random_radio(rng, amplitude=(130, 190), noise=(2.0, 5.0), offset_hz=150.0):
    spread = [0.4, 0.2, 0.06, 0.03]
    taps = [1.0] + [size * rng.uniform(0.2, 1.0) * np.exp(2j * math.pi * rng.uniform())
                    for size in spread]
    if rng.uniform() < 0.3:
        taps[3] = taps[4] = 0
    norm = math.sqrt(sum(abs(tap) ** 2 for tap in taps))
    return Radio(
        amplitude=rng.uniform(*amplitude),
        noise=rng.uniform(*noise),
        offset_hz=rng.uniform(-offset_hz, offset_hz),
        taps=tuple(tap / norm for tap in taps),
        phase=rng.uniform(0, 2 * math.pi),
    )


class Carrier:
    """The sample stream of one carrier, cut into beats."""

    def __init__(self, tag, samples, start=0, frame_number=0, information=None):
        self.tag = tag
        self.samples = samples
        self.start = start
        self.frame_number = frame_number
        self.information = information or {}
        self.length = len(samples) // 4
        self.position = 0
        self.declare_index = None
        self.full_index = None

    def stamp(self, index):
        sample = self.start + 4 * index
        frame = self.frame_number + sample // FRAME_SAMPLES
        return (frame * 1024 + (sample % FRAME_SAMPLES) // 4) & 0xFFFFFF

    def data(self, index):
        return pack_beat(self.samples[4 * index:4 * index + 4])

    def event(self, gap=BEAT_GAP):
        if self.position >= self.length:
            raise ScenarioError(f"carrier {self.tag} has no beats left")
        index = self.position
        self.position += 1
        return Event(BEAT, gap, tag=self.tag, frame=self.stamp(index), data=self.data(index))


def gsm_carrier(tag, rng, bursts, start, radio, align_fcch=False):
    """A carrier whose frames carry the given bursts in timeslot 0.

    The stream begins at sample start of the first frame. With align_fcch the
    carrier phase is turned so that the FCCH samples fall on multiples of
    pi/4.
    """
    information = {}
    bits = []
    for index, kind in enumerate(bursts):
        if kind == "fcch":
            first = fcch_burst()
        elif kind == "sch":
            information[index] = [int(bit) for bit in rng.integers(0, 2, 25)]
            first = sch_burst(sch_encode(information[index])[1])
        else:
            first = normal_burst(rng)
        bits += frame_bits(first, rng)
    signal = modulate(bits)
    if align_fcch:
        middle = bursts.index("fcch") * FRAME_SAMPLES + 150
        radio = replace(radio, phase=-float(np.angle(signal[middle])))
    samples = propagate(signal, radio.taps, radio.offset_hz, radio.noise,
                        radio.amplitude, rng, radio.phase)
    frame_number = int(rng.integers(0, 1 << 13))
    carrier = Carrier(tag, samples[start:], start, frame_number, information)
    carrier.radio = radio
    return carrier


def linear_window(rng, taps, noise, start=132):
    """A capture window of SCH symbols through a linear channel, as the equalizer models it.

    Position n of the burst lies at window sample start - 84 + 2n and holds
    j^(n+2) times the sum of taps[k] (1 - 2 d_(n-k)), plus white noise of
    the given deviation per part. The odd samples are zero.
    """
    information = [int(bit) for bit in rng.integers(0, 2, 25)]
    first = (84 - start) // 2
    symbols = {n: 1 - 2 * int(bit) for n, bit in zip(range(first - 5, 0), rng.integers(0, 2, 5 - first))}
    symbols.update({n: 1 - 2 * bit for n, bit in enumerate(sch_burst(sch_encode(information)[1]))})
    last = (WINDOW_SAMPLES + 84 - start) // 2
    symbols.update({n: 1 - 2 * int(bit) for n, bit in zip(range(148, last), rng.integers(0, 2, last - 148))})
    window = [(0, 0)] * WINDOW_SAMPLES
    for n in range(first, last):
        value = sum(tap * symbols[n - k] for k, tap in enumerate(taps))
        value += noise * complex(*rng.standard_normal(2))
        value *= 1j ** ((n + 2) % 4)
        window[start - 84 + 2 * n] = (int(np.clip(round(value.real), -2048, 2047)),
                                      int(np.clip(round(value.imag), -2048, 2047)))
    return window, information


def standalone(carrier, config, beats=None):
    """Run a carrier alone from an invalid context with every request granted.

    Returns (declaring beat, filling beat, SB entry, buffer) for each window.
    """
    context = Context()
    buffer = [None] * 392
    stamp = 0
    windows = []
    declared = None
    for index in range(carrier.length if beats is None else beats):
        samples = carrier.samples[4 * index:4 * index + 4]
        result = frontend_beat(context, samples, carrier.tag, carrier.stamp(index),
                               config, lambda tag: 0)
        if result.declaration is not None:
            declared = index
        if result.capture is not None:
            _, beat, captured, frame = result.capture
            buffer[4 * beat:4 * beat + 4] = captured
            if beat == 0:
                stamp = frame
        if result.full is not None:
            entry = back_end(buffer, carrier.tag, stamp, config.tap_shift)
            windows.append((declared, index, entry, list(buffer)))
    return windows


def hinge_positions(buffer, tap_shift):
    """Coded bits whose soft value, moved two steps toward zero, changes u(0..34)."""
    start, taps = estimate(buffer, tap_shift)
    soft = equalize(buffer, start, taps, tap_shift)
    decoded = decode(soft)[:35]
    positions = []
    for index, value in enumerate(soft):
        if abs(value) >= 2:
            moved = soft[:index] + [value - 2 if value > 0 else value + 2] + soft[index + 1:]
            if decode(moved)[:35] != decoded:
                positions.append(index)
    return positions


def information_bits(entry):
    return [(entry >> (55 - k)) & 1 for k in range(25)]


def decodes(entry, information):
    return entry >> 56 & 1 and information_bits(entry) == information


def planned_carrier(tag, seed, config, lead, radio_draw, bursts=("normal", "fcch", "sch", "normal"),
                    attempts=40, accept=None):
    """A carrier with one FCCH whose SCH decodes alone; redraws the radio otherwise."""
    fcch_frame = bursts.index("fcch")
    for attempt in range(attempts):
        rng = np.random.default_rng([seed, tag, attempt])
        radio = radio_draw(rng)
        carrier = gsm_carrier(tag, rng, bursts, fcch_frame * FRAME_SAMPLES - lead, radio)
        windows = standalone(carrier, config)
        if not windows:
            continue
        declared, filled, entry, buffer = windows[0]
        if declared * 4 < lead - 4:
            continue
        if not decodes(entry, carrier.information[fcch_frame + 1]):
            continue
        if accept is not None and not accept(entry, buffer):
            continue
        carrier.declare_index = declared
        carrier.full_index = filled
        carrier.length = filled + 1
        return carrier
    raise SignalMiss(f"no clean SCH for carrier {tag} in {attempts} attempts")


def faded_carrier(tag, seed, config, lead, noise, gain=1.0, delay=0, window=None, attempts=40):
    """A carrier whose FCCH is clean and whose samples after the declaring beat are degraded.

    From the beat after the declaration on, the samples are scaled by gain,
    delayed by delay samples and given white noise of the given deviation per
    part, so that the SCH lands wherever the case needs it, at any SNR. A
    given window replaces the samples of the capture window.
    """
    bursts = ("normal", "fcch", "sch", "normal")
    for attempt in range(attempts):
        rng = np.random.default_rng([seed, tag, attempt])
        carrier = gsm_carrier(tag, rng, bursts, FRAME_SAMPLES - lead, random_radio(rng))
        windows = standalone(carrier, config)
        if not windows or windows[0][0] * 4 < lead - 4:
            continue
        cut = 4 * (windows[0][0] + 1)
        tail = np.concatenate((np.zeros((delay, 2)), gain * np.array(carrier.samples[cut:], dtype=float)))
        tail += noise * rng.standard_normal(tail.shape)
        tail = np.clip(np.round(tail), -2048, 2047).astype(int)
        carrier.samples = carrier.samples[:cut] + [(int(i), int(q)) for i, q in tail]
        carrier.length = len(carrier.samples) // 4
        if window is not None:
            end = 4 * (standalone(carrier, config)[0][1] + 1)
            carrier.samples[end - len(window):end] = window
        carrier.declare_index, carrier.full_index, carrier.entry, carrier.buffer = standalone(carrier, config)[0]
        carrier.length = carrier.full_index + 1
        return carrier
    raise SignalMiss(f"no FCCH found for carrier {tag} in {attempts} attempts")


# scheduling

class Schedule:
    """Builds the event list while a late-release model follows it."""

    def __init__(self, flags=0):
        self.block = Block(LATE)
        self.events = []
        self.idle = 0
        self.flags = flags

    def emit(self, event):
        if event.gap is not None:
            event.gap += self.idle
        self.idle = 0
        self.block.run(event)
        if event.kind == STATUS:
            event.mask = status_mask(self.flags)
            event.expected = self.block.statuses[-1] & event.mask
        self.events.append(event)

    def beat(self, carrier, gap=BEAT_GAP):
        self.emit(carrier.event(gap))

    def wait(self, cycles):
        self.idle += cycles

    def next_time(self):
        return self.block.end + BEAT_GAP + self.idle

    def ring_write(self, word):
        self.emit(Event(RING_WRITE, BEAT_GAP, word=word))

    def drain(self):
        self.emit(Event(DRAIN, None))

    def status(self):
        self.emit(Event(STATUS, BEAT_GAP))

    def finish(self):
        self.emit(Event(END, None))


def status_mask(flags):
    mask = ((1 << 64) - 1) & ~STATUS_TIMING_MASK
    if flags & FLAG_RSSI_DROPS:
        mask &= ~STATUS_RSSI_DROP_MASK
    return mask


def round_robin(schedule, carriers, beats):
    for _ in range(beats):
        for carrier in carriers:
            if carrier.position < carrier.length:
                schedule.beat(carrier)


def pipeline(schedule, carriers, share=3):
    """Back-to-back bursts: the carrier nearest its full window goes first.

    One further carrier is brought up to its declaring beat in every third
    slot, and that beat is given only once a buffer is free in the late
    model.
    """
    queue = deque(carriers)
    started = []
    turn = 0
    while True:
        active = [carrier for carrier in started if carrier.position <= carrier.full_index]
        if not active and not queue:
            return
        primed = [carrier for carrier in active if carrier.position == carrier.declare_index]
        priming = [carrier for carrier in active if carrier.position < carrier.declare_index]
        holders = [carrier for carrier in active if carrier.position > carrier.declare_index]

        if primed:
            free = schedule.block.free_at(schedule.next_time())
            if free >= 1 and schedule.block.capture.waiting is None:
                schedule.beat(primed[0])
                turn += 1
                continue
        elif not priming and queue:
            started.append(queue.popleft())
            continue

        if priming and (not holders or turn % share == 0):
            choice = priming[0]
        elif holders:
            choice = min(holders, key=lambda carrier: carrier.full_index - carrier.position)
        else:
            schedule.wait(BEAT_GAP)
            continue
        schedule.beat(choice)
        turn += 1


# checking

def sorted_reports(block):
    groups = {}
    for entry in block.report_entries():
        groups.setdefault((entry >> 62, entry >> 57 & 31), []).append(entry)
    return groups


def verify(events):
    """Run the events with early and late releases; the outputs must agree."""
    runs = {}
    for name, timing in (("late", LATE), ("early", EARLY), ("nominal", NOMINAL)):
        block = Block(timing)
        for event in events:
            block.run(replace(event))
        runs[name] = block
    reference = runs["late"]
    for name, block in runs.items():
        outcomes = [declaration[:3] for declaration in block.declarations]
        if outcomes != [declaration[:3] for declaration in reference.declarations]:
            raise ScenarioError(f"reservation outcomes depend on back-end time ({name})")
        if block.fc != reference.fc or block.statuses != reference.statuses:
            raise ScenarioError(f"outputs depend on back-end time ({name})")
        if sorted_reports(block) != sorted_reports(reference):
            raise ScenarioError(f"reports depend on back-end time ({name})")
    return runs["nominal"]


@dataclass
class Case:
    name: str
    events: list
    fc: list
    reports: list
    flags: int
    cycles: int
    block: Block


def finish_case(name, schedule):
    schedule.finish()
    nominal = verify(schedule.events)
    return Case(name, schedule.events, nominal.fc, nominal.report_entries(), schedule.flags,
                schedule.block.end, nominal)


def sb_entries(case):
    return [entry for entry in case.reports if entry >> 62 == 2]


def expect(condition, message):
    if not condition:
        raise SignalMiss(message)


def with_seeds(build, seeds):
    for seed in seeds:
        try:
            return build(seed)
        except SignalMiss as miss:
            last = miss
    raise ScenarioError(f"no seed gives the intended outcomes: {last}")


def config_word(rssi_log2=8, block=32, coherent=5, tap_shift=8, enable=0xFFFFFFFF, unused=0):
    word = Config(enable, rssi_log2, block, coherent, tap_shift).to_word()
    return word | unused << 45


# scenarios

def workload():
    config = Config()
    seed = 101
    carriers = []
    for tag in range(32):
        lead = 40 + 7 * tag % 97
        carriers.append(planned_carrier(tag, seed, config, lead, random_radio))
    schedule = Schedule()
    pipeline(schedule, carriers)
    schedule.drain()
    schedule.status()
    case = finish_case("workload", schedule)
    good = [entry for entry in sb_entries(case) if entry >> 56 & 1]
    expect(len(good) == 32, "workload: not every SCH decoded")
    return case


def raw_config(enable=0xFFFFFFFF, window=4, block=8, coherent=4, tap_shift=2, unused=0):
    """A configuration word from its field values, out-of-range ones included."""
    return (enable & 0xFFFFFFFF | window << 32 | block << 35 | coherent << 39
            | tap_shift << 42 | unused << 45)


def decoded_carriers(case, carriers):
    """Tags whose SB entries all carry one of their own SCH with a correct CRC."""
    tags = set()
    for carrier in carriers:
        entries = [entry for entry in sb_entries(case) if entry >> 57 & 31 == carrier.tag]
        wanted = list(carrier.information.values())
        if entries and all(entry >> 56 & 1 and information_bits(entry) in wanted
                           for entry in entries):
            tags.add(carrier.tag)
    return tags


def outcomes(case):
    return [(tag, granted) for tag, granted, *_ in case.block.declarations]


def aligned():
    def build(seed):
        config = Config()
        # a frame without bursts between occasions lets the back end release
        # both buffers, at any lane count, before the next declarations
        bursts = ("normal", "fcch", "sch", "normal", "fcch", "sch", "normal", "fcch", "sch", "normal")
        carriers = []
        for tag in (3, 11, 20):
            rng = np.random.default_rng([seed, tag])
            carrier = gsm_carrier(tag, rng, bursts, FRAME_SAMPLES - 100, random_radio(rng))
            carrier.length = (9 * FRAME_SAMPLES + 500 - carrier.start) // 4
            carriers.append(carrier)
        schedule = Schedule()
        round_robin(schedule, carriers, carriers[0].length)
        schedule.drain()
        schedule.status()
        case = finish_case("aligned", schedule)
        expect(len(case.block.declarations) == 9, "aligned: declarations are not three per occasion")
        expect(decoded_carriers(case, carriers) == {3, 11, 20}, "aligned: an SCH was missed")
        granted = [tag for tag, granted in outcomes(case) if granted]
        expect(len(granted) == 6, "aligned: expected six grants")
        for occasion in range(2):
            served = {tag for tag, granted in outcomes(case)[3 * occasion:3 * occasion + 6] if granted}
            expect(served == {3, 11, 20}, "aligned: a carrier missed two occasions")
        return case

    return with_seeds(build, range(300, 340))


def reset_case(name, reset, writes):
    """One reset while carriers are mid-block and mid-window.

    Carrier 4 is decoded before the reset and carrier 9 is counting down to
    its window when the reset comes. Carriers 17 and 26 see their FCCH after
    the reset, under the configuration then in effect.
    """
    if reset == CORE_RESET:
        final = config_word(rssi_log2=6, block=24, coherent=4, tap_shift=9)
    else:
        final = config_word(rssi_log2=6, block=24, coherent=4, tap_shift=8)
    earlier = [config_word(rssi_log2=5, block=16, coherent=3, tap_shift=10),
               config_word(rssi_log2=7, block=36, coherent=2, tap_shift=7)]
    words = earlier[:writes - 1] + [final]
    after = final if reset == CORE_RESET else DEFAULT_CONFIG_WORD
    gain = 2.0 if Config.from_word(final).tap_shift == 9 else 1.0
    before_beats = 782

    def radio(rng):
        draw = random_radio(rng)
        return replace(draw, amplitude=gain * draw.amplitude)

    def build(seed):
        plan = {4: 40, 9: 4 * before_beats - 260, 17: 4 * before_beats + 200,
                26: 4 * before_beats + 760, 30: None}
        carriers = {}
        for tag, fcch in plan.items():
            rng = np.random.default_rng([seed, tag])
            if fcch is None:
                carriers[tag] = gsm_carrier(tag, rng, ("normal",) * 4, 0, radio(rng))
            else:
                bursts = ("normal", "normal", "fcch", "sch", "normal")
                carriers[tag] = gsm_carrier(tag, rng, bursts, 2 * FRAME_SAMPLES - fcch, radio(rng))
        order = list(carriers.values())
        schedule = Schedule()
        for word in words:
            schedule.ring_write(word)
        round_robin(schedule, order, before_beats)
        contexts = {tag: unpack_context(*words) for tag, words in schedule.block.contexts.items()}
        expect(contexts[9].state == RESERVED, f"{name}: carrier 9 is not counting down at the reset")
        for tag in (17, 26, 30):
            expect(contexts[tag].rssi_cnt and contexts[tag].blk_cnt,
                   f"{name}: carrier {tag} is not mid-window and mid-block at the reset")
        if reset == CORE_RESET:
            schedule.drain()
            schedule.emit(Event(CORE_RESET, BEAT_GAP, tag=4, data=carriers[4].data(before_beats),
                                length=24))
        else:
            schedule.emit(Event(RING_RESET, BEAT_GAP, length=3))
        last = 4 * before_beats + 760 + 2452 + 40 + 392 + 160
        round_robin(schedule, order, last // 4 - before_beats)
        schedule.drain()
        schedule.status()
        case = finish_case(name, schedule)

        expect(Config.from_word(after) == case.block.config, f"{name}: configuration after the reset")
        expect(decoded_carriers(case, order) == {4, 17, 26}, f"{name}: SCH decoding")
        tags = [tag for tag, _ in outcomes(case)]
        expect(sorted(tags) == [4, 9, 17, 26] and all(granted for _, granted in outcomes(case)),
               f"{name}: unexpected declarations {outcomes(case)}")
        return case

    return with_seeds(build, range(400, 440))


def ring_status():
    """Ring writes with clamped and ignored fields, and status checks."""
    first = raw_config(enable=0xFFFFFFFF & ~(1 << 5 | 1 << 9), window=6, block=1, coherent=2,
                       tap_shift=2, unused=0x5A5A5)
    second = raw_config(window=0, block=13, coherent=0, tap_shift=7, unused=0x7FFFF)
    third = DEFAULT_CONFIG_WORD | 0x2AAAA << 45

    def detuned(offset_hz):
        return lambda rng: replace(random_radio(rng), offset_hz=offset_hz)

    def build(seed):
        def carrier(tag, bursts, fcch, draw=random_radio):
            rng = np.random.default_rng([seed, tag])
            frame = bursts.index("fcch") if "fcch" in bursts else 1
            return gsm_carrier(tag, rng, bursts, frame * FRAME_SAMPLES - fcch, draw(rng))

        schedule = Schedule()
        schedule.status()

        # three aligned carriers and two disabled ones
        schedule.ring_write(first)
        aligned_bursts = ("normal", "fcch", "sch", "normal")
        group = [carrier(5, ("normal",) * 4, 0)]
        group += [carrier(tag, aligned_bursts, 60) for tag in (6, 7, 8)]
        group += [carrier(9, ("normal",) * 4, 0)]
        round_robin(schedule, group, (60 + 24 + 2452 + 40 + 392) // 4 + 8)
        schedule.drain()
        schedule.status()

        # the load clears the waiting carrier, so carrier 10 is granted with one buffer free
        schedule.ring_write(second)
        bursts = ("normal", "fcch", "sch", "normal")
        group = [carrier(12, bursts, 40, detuned(9000.0)), carrier(10, bursts, 240, detuned(-6000.0)),
                 carrier(5, ("normal",) * 4, 0), carrier(9, ("normal",) * 4, 0)]
        round_robin(schedule, group, (240 + 40 + 2452 + 40 + 392) // 4 + 8)
        schedule.drain()
        schedule.status()

        schedule.ring_write(third)
        group = [carrier(tag, ("normal",) * 4, 0) for tag in (1, 9, 30)]
        round_robin(schedule, group, 200)
        schedule.drain()
        schedule.status()
        case = finish_case("ring_status", schedule)

        expect([granted for _, granted in outcomes(case)] == [True, True, False, True, True],
               f"ring_status: reservation outcomes {outcomes(case)}")
        expect([tag for tag, _ in outcomes(case)][3:] == [12, 10], "ring_status: declaration order")
        statuses = case.block.statuses
        crc_errors = statuses[2] >> 41 & 255
        expect(crc_errors >= 1, "ring_status: the tap shift of 13 left no CRC error")
        return case

    return with_seeds(build, range(500, 540))


def backpressure():
    """Short RSSI windows on eight carriers, two bursts in each half."""
    config = Config.from_word(config_word(rssi_log2=4))

    def build(seed):
        schedule = Schedule(flags=FLAG_RSSI_DROPS)
        schedule.ring_write(config.to_word())
        for first in (0, 4):
            bursty = [planned_carrier(first + k, seed, config, 60 + 300 * k, random_radio)
                      for k in range(2)]
            quiet = []
            for k in (2, 3):
                rng = np.random.default_rng([seed, first + k])
                quiet.append(gsm_carrier(first + k, rng, ("normal",) * 4, 0, random_radio(rng)))
            beats = max(carrier.full_index for carrier in bursty) + 1
            round_robin(schedule, bursty + quiet, beats)
            schedule.drain()
        schedule.status()
        case = finish_case("backpressure", schedule)
        expect(outcomes(case) == [(0, True), (1, True), (4, True), (5, True)],
               f"backpressure: declarations {outcomes(case)}")
        expect(len(sb_entries(case)) == 4 and all(entry >> 56 & 1 for entry in sb_entries(case)),
               "backpressure: SCH decoding")
        return case

    return with_seeds(build, range(600, 640))


def saturation():
    """Full-scale samples at B = 40 and N = 8, and bursts with saturated taps.

    Carrier 0 holds (-2048, -2048), the largest power and lag terms, and
    carrier 1 is driven far past full scale. Carriers 2 and 3 are clean, with
    taps that saturate, and their FCCH lie at the first and last sample of a
    detector block.
    """
    config = Config.from_word(config_word(block=40))

    def saturated(entry, buffer):
        _, taps = estimate(buffer, config.tap_shift)
        return any(part in (127, -128) for tap in taps for part in tap)

    def clean(rng):
        return Radio(amplitude=rng.uniform(950, 1150), noise=1.0, phase=rng.uniform(0, 2 * math.pi))

    def build(seed):
        full_scale = Carrier(0, [(-2048, -2048)] * 4 * 1600, frame_number=77)
        rng = np.random.default_rng([seed, 1])
        overdriven = gsm_carrier(1, rng, ("normal", "fcch", "sch", "normal"), FRAME_SAMPLES - 100,
                                 Radio(amplitude=6000.0, noise=2.0), align_fcch=True)
        windows = standalone(overdriven, config)
        expect(windows and windows[0][0] * 4 >= 100, "saturation: overdriven FCCH not found")
        overdriven.full_index = windows[0][1]
        bursty = [planned_carrier(tag, seed, config, lead, clean, accept=saturated)
                  for tag, lead in ((2, 80), (3, 119))]

        schedule = Schedule()
        schedule.ring_write(config.to_word())
        first = [full_scale, overdriven, bursty[0]]
        round_robin(schedule, first, max(overdriven.full_index, bursty[0].full_index) + 1)
        schedule.drain()
        round_robin(schedule, [full_scale, bursty[1]], bursty[1].full_index + 1)
        schedule.drain()
        schedule.status()
        case = finish_case("saturation", schedule)

        expect([tag for tag, _ in outcomes(case)] == [1, 2, 3], "saturation: declarations")
        expect(decoded_carriers(case, bursty) == {2, 3}, "saturation: SCH decoding")
        return case

    return with_seeds(build, range(700, 740))


def fcch_offsets():
    """An FCCH at every sample offset of a 16-sample detector block."""
    config = Config.from_word(config_word(block=16, coherent=6))

    def build(seed):
        carriers = [planned_carrier(16 + offset, seed, config, 64 + 16 * (offset % 3) + offset,
                                    random_radio)
                    for offset in range(config.block)]
        schedule = Schedule()
        schedule.ring_write(config.to_word())
        pipeline(schedule, carriers)
        schedule.drain()
        schedule.status()
        case = finish_case("fcch_offsets", schedule)
        expect(decoded_carriers(case, carriers) == {carrier.tag for carrier in carriers},
               "fcch_offsets: SCH decoding")
        return case

    return with_seeds(build, range(800, 840))


def marginal():
    """SCH bursts around the decoding threshold, then a loud late burst and a faint one.

    The noisy bursts decode with and without bit errors, so their SB entries
    depend on the soft values of the equalizer and the decoder, and one burst
    through a two-tap channel decodes only by a single soft value of 2. The
    loud burst correlates best at offset 175 and leaves more energy in the
    odd offsets 173 to 179 than the faint burst behind it has in any window,
    so a window sum carried over from one burst to the next would be
    selected.
    """
    config = Config()

    def energies(carrier):
        return [offset_energy(value) for value in correlate(carrier.buffer)]

    # two nearly equal taps at low SNR, drawn so that the burst decodes only
    # through the soft value of 2 of c(38), the last coded bit before the training
    rng = np.random.default_rng(17407)
    second = 400 * rng.uniform(0.7, 1.0) * 1j ** int(rng.integers(4))
    window, information = linear_window(rng, (400, second), 160.0)

    def build(seed):
        noisy = [faded_carrier(tag, seed, config, 40 + 29 * tag % 101, 60.0 + 10 * tag) for tag in range(16)]
        hinged = faded_carrier(16, seed, config, 90, 3.0, window=window)
        expect(decodes(hinged.entry, information) and hinge_positions(hinged.buffer, config.tap_shift) == [38],
               "marginal: the two-tap burst does not hinge on c(38)")

        probe = energies(faded_carrier(20, seed, config, 60, 2.0, gain=5.0))
        peak = FIRST_OFFSET + probe.index(max(probe))
        loud = faded_carrier(20, seed, config, 60, 2.0, gain=5.0, delay=175 - peak)
        faint = faded_carrier(21, seed, config, 400, 3.0, gain=0.05)
        loud_tail = sum(energies(loud)[offset - FIRST_OFFSET] for offset in (173, 175, 177, 179))
        faint_energies = energies(faint)
        faint_windows = [sum(faint_energies[start - FIRST_OFFSET + 2 * k] for k in range(5))
                         for start in range(FIRST_OFFSET, LAST_WINDOW + 1)]
        expect(loud_tail > max(faint_windows), "marginal: the faint burst outweighs the loud burst's tail")

        schedule = Schedule()
        pipeline(schedule, noisy + [hinged])
        schedule.drain()
        round_robin(schedule, [loud, faint], faint.full_index + 1)
        schedule.drain()
        schedule.status()
        case = finish_case("marginal", schedule)

        expect([tag for tag, _ in outcomes(case)][-2:] == [20, 21], "marginal: loud and faint bursts out of order")
        clean = decoded_carriers(case, noisy)
        failed = [entry for entry in sb_entries(case) if not entry >> 56 & 1]
        expect(len(clean) >= 4 and len(failed) >= 4, f"marginal: {len(clean)} clean and {len(failed)} failed bursts")
        return case

    return with_seeds(build, range(945, 985))
