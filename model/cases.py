import math
from collections import deque
from dataclasses import dataclass, replace

import numpy as np

from model.block import (
    BEAT, CORE_RESET, DRAIN, EARLY, END, LATE, NOMINAL, READY, RING_RESET, RING_WRITE, STATUS,
    Block, Event, ModelError,
)
from model.receiver import (
    DEFAULT_CONFIG_WORD, EXPIRY_FRAMES, FRAME_MODULUS, METRIC_HALF, METRIC_MASK, QUEUE_DEPTH, QUEUE_DROP_LEVEL,
    RESERVED, STATUS_RSSI_DROP_MASK, STATUS_TIMING_MASK, Config, Context, FIRST_OFFSET, LAST_WINDOW,
    WINDOW_SAMPLES, back_end, burst_shift, correlate, decode, equalize, estimate, frame_number,
    frontend_beat, offset_energy, pack_beat, round_away, select_window, tap_sums, unpack_context, wrap,
)
from model.transmitter import (
    FRAME_SAMPLES, channel, fcch_burst, frame_bits, modulate, normal_burst, quantize, sch_burst,
    sch_encode,
)

FLAG_RSSI_DROPS = 1
BEAT_GAP = 4
FRAME_BEATS = FRAME_SAMPLES // 4
TIMER_BEATS = FRAME_MODULUS * FRAME_BEATS


class ScenarioError(Exception):
    pass


class SignalMiss(ScenarioError):
    """A signal that a further seed may cure: a missed SCH or a false FCCH."""


# scanner timer

def timer_value(position):
    """The tdma_frame of the beat at a position of the timer, counted in beats."""
    return (position // FRAME_BEATS % FRAME_MODULUS) << 10 | position % FRAME_BEATS


def steps_back(earlier, later):
    """True when the tdma_frame value later lies before earlier, within half a turn of the 24 bits."""
    return (later - earlier) % (1 << 24) >= 1 << 23


def timer_beats(stamp, origin):
    """Beats from a position of the timer to the beat that carried stamp, within one turn of the timer."""
    return ((stamp >> 10) * FRAME_BEATS + (stamp & 1023) - origin) % TIMER_BEATS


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
    """The sample stream of one carrier, cut into beats.

    Beat 0 lies at sample start of the carrier's own frames and at position
    origin of the scanner timer, which the schedule sets when it places the
    carrier.
    """

    def __init__(self, tag, samples, start=0, information=None):
        self.tag = tag
        self.samples = samples
        self.start = start
        self.information = information or {}
        self.length = len(samples) // 4
        self.position = 0
        self.origin = None
        self.declare_index = None
        self.full_index = None

    def stamp(self, index):
        return timer_value((self.origin or 0) + index)

    def data(self, index):
        return pack_beat(self.samples[4 * index:4 * index + 4])

    def event(self, gap=BEAT_GAP, frame=None):
        if self.position >= self.length:
            raise ScenarioError(f"carrier {self.tag} has no beats left")
        index = self.position
        self.position += 1
        frame = self.stamp(index) if frame is None else frame
        return Event(BEAT, gap, tag=self.tag, frame=frame, data=self.data(index))


def gsm_carrier(tag, rng, bursts, start, radio, align_fcch=False):
    """A carrier whose frames carry the given bursts in timeslot 0.

    The stream begins at sample start of the first frame. With align_fcch
    the carrier phase is turned so that the FCCH samples fall on multiples
    of pi/4.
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
    received = channel(signal, radio.taps, radio.offset_hz, radio.noise, radio.amplitude, rng,
                       radio.phase)
    samples = quantize(received)
    carrier = Carrier(tag, samples[start:], start, information)
    carrier.radio = radio
    carrier.received = received[start:]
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


def interfered_window(rng, taps, noise, first, length, interference, start=132):
    """A linear window whose positions first to first + length - 1 carry further white noise.

    The interference, of the given deviation per part, is drawn after the
    window and is clipped to 12 bits like the samples.
    """
    window, information = linear_window(rng, taps, noise, start)
    extra = interference * rng.standard_normal((length, 2))
    for n, (i, q) in zip(range(first, first + length), extra):
        index = start - 84 + 2 * n
        part_i, part_q = window[index]
        window[index] = (int(np.clip(round(part_i + i), -2048, 2047)), int(np.clip(round(part_q + q), -2048, 2047)))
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
            entry = back_end(buffer, carrier.tag, stamp, config.tap_headroom)
            windows.append((declared, index, entry, list(buffer)))
    return windows


def hinge_positions(buffer, headroom):
    """Coded bits whose soft value, moved two steps toward zero, changes u(0..34)."""
    start, taps, shift = estimate(buffer, headroom)
    soft = equalize(buffer, start, taps, shift)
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
        carrier.entry, carrier.buffer = entry, buffer
        return carrier
    raise SignalMiss(f"no clean SCH for carrier {tag} in {attempts} attempts")


def faded_carrier(tag, seed, config, lead, noise, gain=1.0, delay=0, window=None, attempts=40,
                  radio_draw=random_radio):
    """A carrier whose FCCH is clean and whose samples after the declaring beat are degraded.

    From the beat after the declaration on, the samples are scaled by gain,
    delayed by delay samples and given white noise of the given deviation per
    part, so that the SCH lands wherever the case needs it, at any SNR. A
    given window replaces the samples of the capture window.
    """
    bursts = ("normal", "fcch", "sch", "normal")
    for attempt in range(attempts):
        rng = np.random.default_rng([seed, tag, attempt])
        carrier = gsm_carrier(tag, rng, bursts, FRAME_SAMPLES - lead, radio_draw(rng))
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
    """Builds the event list while a late-release model follows it.

    The scanner timer starts at a position drawn from the seed. Every beat
    carries the timer, which moves up to the beat's own position in its
    carrier's stream and never goes back, so a carrier that streams behind
    the others gives the timer's later value, as the chip's one timer does.
    Only a jump moves it back. Clock is the position after the latest beat.
    """

    def __init__(self, seed=0, flags=0):
        self.block = Block(LATE)
        self.events = []
        self.idle = 0
        self.flags = flags
        self.clock = int(np.random.default_rng(seed).integers(0, TIMER_BEATS))
        self.timer = None
        self.placed = []
        self.jumped = False

    def emit(self, event):
        if event.gap is not None:
            event.gap += self.idle
        self.idle = 0
        if event.kind == BEAT and not event.jump:
            self.check_timer(event)
        self.block.run(event)
        if event.kind == STATUS:
            event.mask = status_mask(self.flags)
            event.expected = self.block.statuses[-1] & event.mask
        self.events.append(event)

    def check_timer(self, event):
        # a beat whose frame lies before the mark would clear the waiting carrier at once
        capture, config = self.block.capture, self.block.config
        if capture.waiting is None or config is None or not config.enable >> event.tag & 1:
            return
        if (frame_number(event.frame) - capture.mark) % FRAME_MODULUS >= FRAME_MODULUS // 2:
            raise ScenarioError(f"beat of carrier {event.tag} at frame {frame_number(event.frame)} "
                                f"precedes the mark {capture.mark} of carrier {capture.waiting}")

    def place(self, carriers, position=None):
        """Put the carriers that have no origin yet at the given position, or at the clock."""
        for carrier in carriers:
            if carrier.origin is None:
                carrier.origin = (self.clock if position is None else position) - carrier.position
                self.placed.append(carrier)

    def now(self, carrier, index):
        """The timer position at which the carrier's beat of the given index would be given."""
        own = carrier.origin + index
        return own if self.timer is None else max(self.timer, own)

    def beat(self, carrier, gap=BEAT_GAP):
        self.place([carrier])
        self.timer = self.now(carrier, carrier.position)
        event = carrier.event(gap, timer_value(self.timer))
        event.jump, self.jumped = self.jumped, False
        self.clock = self.timer + 1
        self.emit(event)

    def jump(self, beats=0):
        """Resynchronise the timer by a number of beats, forward or back, under every placed carrier.

        The next beat declares the jump. A jump before the first beat keeps
        the case at its own timer values when the testbench chains it after
        another.
        """
        if self.timer is not None:
            self.timer += beats
        self.clock += beats
        for carrier in self.placed:
            carrier.origin += beats
        self.jumped = True

    def wait(self, cycles):
        self.idle += cycles

    def next_time(self):
        return self.block.end + BEAT_GAP + self.idle

    def ring_write(self, word):
        self.emit(Event(RING_WRITE, BEAT_GAP, word=word))

    def drain(self):
        self.emit(Event(DRAIN, None))

    def ready(self, level):
        self.emit(Event(READY, BEAT_GAP, level=level))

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
    schedule.place(carriers)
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


def run_events(events, timing=NOMINAL):
    block = Block(timing)
    for event in events:
        block.run(replace(event))
    return block


def verify(events):
    """Run the events with early and late releases; the outputs must agree."""
    runs = {name: run_events(events, timing)
            for name, timing in (("late", LATE), ("early", EARLY), ("nominal", NOMINAL))}
    reference = runs["late"]
    for name, block in runs.items():
        outcomes = [declaration[:3] for declaration in block.declarations]
        if outcomes != [declaration[:3] for declaration in reference.declarations]:
            raise ScenarioError(f"reservation outcomes depend on back-end time ({name})")
        if block.fc != reference.fc or block.statuses != reference.statuses:
            raise ScenarioError(f"outputs depend on back-end time ({name})")
        if sorted_reports(block) != sorted_reports(reference):
            raise ScenarioError(f"reports depend on back-end time ({name})")
    return runs


@dataclass
class Case:
    name: str
    events: list
    fc: list
    reports: list
    flags: int
    cycles: int
    block: Block
    carriers: list = None
    seed: int = None
    runs: dict = None


def finish_case(name, schedule, carriers=None):
    schedule.finish()
    runs = verify(schedule.events)
    nominal = runs["nominal"]
    return Case(name, schedule.events, nominal.fc, nominal.report_entries(), schedule.flags,
                schedule.block.end, nominal, carriers, runs=runs)


def sb_entries(case):
    return [entry for entry in case.reports if entry >> 62 == 2]


def expect(condition, message):
    if not condition:
        raise SignalMiss(message)


def with_seeds(build, seeds):
    for seed in seeds:
        try:
            case = build(seed)
        except SignalMiss as miss:
            last = miss
            continue
        case.seed = seed
        return case
    raise ScenarioError(f"no seed gives the intended outcomes: {last}")


def config_word(rssi_log2=8, block=32, coherent=5, enable=0xFFFFFFFF, headroom=2, unused=0):
    word = Config(enable, rssi_log2, block, coherent, headroom).to_word()
    return word | unused << 45


# scenarios

def workload():
    config = Config()
    seed = 101
    carriers = []
    for tag in range(32):
        lead = 40 + 7 * tag % 97
        carriers.append(planned_carrier(tag, seed, config, lead, random_radio))
    schedule = Schedule(seed)
    pipeline(schedule, carriers)
    schedule.drain()
    schedule.status()
    case = finish_case("workload", schedule)
    good = [entry for entry in sb_entries(case) if entry >> 56 & 1]
    expect(len(good) == 32, "workload: not every SCH decoded")
    return case


def raw_config(enable=0xFFFFFFFF, window=4, block=8, coherent=4, headroom=2, unused=0):
    """A configuration word from its field values, out-of-range ones included."""
    return (enable & 0xFFFFFFFF | window << 32 | block << 35 | coherent << 39 | headroom << 42
            | unused << 45)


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
        schedule = Schedule(seed)
        round_robin(schedule, carriers, carriers[0].length)
        schedule.drain()
        schedule.status()
        case = finish_case("aligned", schedule, carriers)
        expect(len(case.block.declarations) == 9, "aligned: declarations are not three per occasion")
        expect(decoded_carriers(case, carriers) == {3, 11, 20}, "aligned: an SCH was missed")
        granted = [tag for tag, granted in outcomes(case) if granted]
        expect(len(granted) == 6, "aligned: expected six grants")
        for occasion in range(2):
            served = {tag for tag, granted in outcomes(case)[3 * occasion:3 * occasion + 6] if granted}
            expect(served == {3, 11, 20}, "aligned: a carrier missed two occasions")
        return case

    return with_seeds(build, range(300, 340))


def add_noise(carrier, first, noise, rng):
    """White noise of the given deviation per part on the samples from the given one on."""
    tail = np.array(carrier.samples[first:], dtype=float)
    tail += noise * rng.standard_normal(tail.shape)
    tail = np.clip(np.round(tail), -2048, 2047).astype(int)
    carrier.samples = carrier.samples[:first] + [(int(i), int(q)) for i, q in tail]


def entries_at(case, tags, headroom):
    """The SB entries of the given carriers' bursts at the given headroom, by carrier."""
    return {burst.tag: back_end(burst.window, burst.tag, burst.stamp, headroom)
            for burst in case.block.bursts if burst.tag in tags}


def entries_of(case, tags):
    return {entry >> 57 & 31: entry for entry in sb_entries(case) if entry >> 57 & 31 in tags}


def reset_case(name, reset, writes):
    """One reset while carriers are mid-block and mid-window.

    Carrier 4 is decoded before the reset and carrier 9 is counting down to
    its window when the reset comes. Carriers 17 and 26 see their FCCH after
    the reset, under the configuration then in effect, and their SCH are
    noisy enough that at least one of them fails at H = 0. The ring reset
    can come while carrier 4 is in the back end, so the last word written
    before it keeps the default headroom.
    """
    final = config_word(rssi_log2=6, block=24, coherent=4, headroom=1 if reset == CORE_RESET else 2)
    earlier = [config_word(rssi_log2=5, block=16, coherent=3, headroom=3),
               config_word(rssi_log2=7, block=36, coherent=2, headroom=0)]
    words = earlier[:writes - 1] + [final]
    after = final if reset == CORE_RESET else DEFAULT_CONFIG_WORD
    before_beats = 782

    def build(seed):
        plan = {4: 40, 9: 4 * before_beats - 260, 17: 4 * before_beats + 200,
                26: 4 * before_beats + 760, 30: None}
        carriers = {}
        for tag, fcch in plan.items():
            rng = np.random.default_rng([seed, tag])
            if fcch is None:
                carriers[tag] = gsm_carrier(tag, rng, ("normal",) * 4, 0, random_radio(rng))
            else:
                bursts = ("normal", "normal", "fcch", "sch", "normal")
                carriers[tag] = gsm_carrier(tag, rng, bursts, 2 * FRAME_SAMPLES - fcch, random_radio(rng))
        for tag in (17, 26):
            add_noise(carriers[tag], plan[tag] + 320, 60.0, np.random.default_rng([seed, tag, 1]))
        order = list(carriers.values())
        schedule = Schedule(seed)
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
            frame = timer_value(schedule.now(carriers[4], before_beats))
            schedule.emit(Event(CORE_RESET, BEAT_GAP, tag=4, frame=frame, data=carriers[4].data(before_beats),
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
        expect(entries_at(case, (17, 26), 0) != entries_of(case, (17, 26)),
               f"{name}: carriers 17 and 26 decode alike at H = 0")
        tags = [tag for tag, _ in outcomes(case)]
        expect(sorted(tags) == [4, 9, 17, 26] and all(granted for _, granted in outcomes(case)),
               f"{name}: unexpected declarations {outcomes(case)}")
        return case

    return with_seeds(build, range(400, 440))


def status_reset():
    """Core resets at clk offsets spread over a round of the status handshake.

    Before each reset three carriers declare their FCCH, the last while the
    first two hold both buffers, so the refusal count makes the snapshot
    nonzero. The status check before each reset ends on a ring_clk edge,
    and each reset follows its check by 3 clk cycles more than the one
    before. The offsets span 42 clk cycles, which is a round of six ring_clk
    cycles at the fastest grade's clock and more at the nominal one.
    """
    tags = (3, 14, 25)
    leads = (40, 60, 80)
    offsets = range(4, 47, 3)

    def build(seed):
        schedule = Schedule(seed)
        for number, gap in enumerate(offsets):
            group = []
            for tag, lead in zip(tags, leads):
                rng = np.random.default_rng([seed, number, tag])
                group.append(gsm_carrier(tag, rng, ("normal", "fcch", "normal"), FRAME_SAMPLES - lead,
                                         random_radio(rng)))
            schedule.place(group)
            while schedule.block.capture.refusals == 0:
                carrier = min(group, key=lambda carrier: carrier.position)
                expect(carrier.position < carrier.length, f"status_reset: no refusal before reset {number}")
                schedule.beat(carrier)
            schedule.drain()
            schedule.status()
            expect(schedule.block.statuses[-1] >> 49 & 63 == 1, f"status_reset: refusals before reset {number}")

            # the beat offered in reset is the next one of the first carrier
            first = group[0]
            frame = timer_value(schedule.now(first, first.position))
            schedule.emit(Event(CORE_RESET, gap, tag=first.tag, frame=frame, data=first.data(first.position),
                                length=24))
        return finish_case("status_reset", schedule)

    return with_seeds(build, range(1600, 1640))


def ring_status():
    """Ring writes with clamped and ignored fields, and status checks.

    The second write sets the headroom field to 4, which reads as 3, and the
    detuned carriers that it serves fail their CRC with SB entries that
    differ at H = 0 and H = 2.
    """
    first = raw_config(enable=0xFFFFFFFF & ~(1 << 5 | 1 << 9), window=6, block=1, coherent=2,
                       headroom=1, unused=0x5A5A5)
    second = raw_config(window=0, block=13, coherent=0, headroom=4, unused=0x7FFFF)
    third = raw_config(headroom=0, unused=0x2AAAA)

    def detuned(offset_hz):
        return lambda rng: replace(random_radio(rng), offset_hz=offset_hz)

    def build(seed):
        def carrier(tag, bursts, fcch, draw=random_radio):
            rng = np.random.default_rng([seed, tag])
            frame = bursts.index("fcch") if "fcch" in bursts else 1
            return gsm_carrier(tag, rng, bursts, frame * FRAME_SAMPLES - fcch, draw(rng))

        schedule = Schedule(seed)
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
        expect(crc_errors >= 1, "ring_status: the detuned carriers left no CRC error")
        detuned_entries = entries_of(case, (10, 12))
        expect(all(entries_at(case, (10, 12), headroom) != detuned_entries for headroom in (0, 2)),
               "ring_status: the detuned carriers decode alike at H = 3 and at another headroom")
        return case

    return with_seeds(build, range(500, 540))


def backpressure():
    """Short RSSI windows on eight carriers, two bursts in each half."""
    config = Config.from_word(config_word(rssi_log2=4))

    def build(seed):
        schedule = Schedule(seed, flags=FLAG_RSSI_DROPS)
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


def largest_part(buffer, headroom):
    """The part of T_0 to T_4 with the largest magnitude, and the burst's shift."""
    sums = tap_sums(buffer, select_window(correlate(buffer)))
    return max((part for total in sums for part in total), key=abs), burst_shift(sums, headroom)


def edge_carrier(tag, seed, config, lead, sign, attempts=40):
    """A clean carrier whose largest tap part rounds to 128 times sign.

    The carrier is turned by pi when its largest part has the other sign,
    and its amplitude is then scaled until that part lies within the last
    half step below 128 x 2^s.
    """
    bursts = ("normal", "fcch", "sch", "normal")
    for attempt in range(attempts):
        draw = np.random.default_rng([seed, tag, attempt])
        radio = Radio(amplitude=draw.uniform(950, 1150), noise=1.0, phase=draw.uniform(0, 2 * math.pi))
        for _ in range(4):
            rng = np.random.default_rng([seed, tag, attempt, 1])
            carrier = gsm_carrier(tag, rng, bursts, FRAME_SAMPLES - lead, radio)
            windows = standalone(carrier, config)
            if not windows or windows[0][0] * 4 < lead - 4:
                break
            declared, filled, entry, buffer = windows[0]
            part, shift = largest_part(buffer, config.tap_headroom)
            if part * sign < 0:
                radio = replace(radio, phase=radio.phase + math.pi)
                continue
            if round_away(part, shift) == 128 * sign:
                if not decodes(entry, carrier.information[2]):
                    break
                carrier.declare_index = declared
                carrier.full_index = filled
                carrier.length = filled + 1
                return carrier
            radio = replace(radio, amplitude=radio.amplitude * 127.75 * 2 ** shift / abs(part))
    raise SignalMiss(f"no burst at the rounding edge for carrier {tag} in {attempts} attempts")


def saturation():
    """Full-scale samples at B = 40 and N = 8, and bursts at the rounding edge of the taps.

    Carrier 0 holds (-2048, -2048), the largest power and lag terms, and
    carrier 1 is driven far past full scale. Carriers 2 and 3 are clean, and
    their largest tap part rounds to 128 in magnitude: a positive part on
    carrier 2, which saturates to 127, and a negative one on carrier 3, which
    gives -128. Their FCCH lie at the first and last sample of a detector
    block.
    """
    config = Config.from_word(config_word(block=40, headroom=0))

    def build(seed):
        full_scale = Carrier(0, [(-2048, -2048)] * 4 * 1600)
        rng = np.random.default_rng([seed, 1])
        overdriven = gsm_carrier(1, rng, ("normal", "fcch", "sch", "normal"), FRAME_SAMPLES - 100,
                                 Radio(amplitude=6000.0, noise=2.0), align_fcch=True)
        windows = standalone(overdriven, config)
        expect(windows and windows[0][0] * 4 >= 100, "saturation: overdriven FCCH not found")
        overdriven.full_index = windows[0][1]
        bursty = [edge_carrier(tag, seed, config, lead, sign)
                  for tag, lead, sign in ((2, 80, 1), (3, 119, -1))]

        schedule = Schedule(seed)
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
        schedule = Schedule(seed)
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
    through a two-tap channel decodes only by a single soft value of 2. One
    more noisy burst, from a fixed seed, keeps its information bits (with a
    parity error) only through the soft value of -2 of c(55), and another
    decodes cleanly only while c(48) stays at -2 and not -3. The loud burst
    correlates best at offset 175 and leaves more energy in the odd offsets
    173 to 179 than the faint burst behind it has in any window, so a window
    sum carried over from one burst to the next would be selected.
    """
    config = Config()

    def energies(carrier):
        return [offset_energy(value) for value in correlate(carrier.buffer)]

    # two nearly equal taps at low SNR, drawn so that the burst decodes only
    # through the soft value of 2 of c(38), the last coded bit before the training
    rng = np.random.default_rng(109543)
    second = 400 * rng.uniform(0.7, 1.0) * 1j ** int(rng.integers(4))
    window, information = linear_window(rng, (400, second), 280.0)

    def build(seed):
        noisy = [faded_carrier(tag, seed, config, 40 + 29 * tag % 101, 60.0 + 10 * tag) for tag in range(16)]
        hinged = faded_carrier(16, seed, config, 90, 3.0, window=window)
        start, taps, shift = estimate(hinged.buffer, config.tap_headroom)
        expect(decodes(hinged.entry, information) and abs(equalize(hinged.buffer, start, taps, shift)[38]) == 2
               and hinge_positions(hinged.buffer, config.tap_headroom) == [38],
               "marginal: the two-tap burst does not hinge on c(38)")

        # a burst whose information bits turn on one soft value is rare, so its seed is fixed
        borderline = faded_carrier(17, 11238, config, 70, 130.0)
        start, taps, shift = estimate(borderline.buffer, config.tap_headroom)
        expect(information_bits(borderline.entry) == borderline.information[2] and not borderline.entry >> 56 & 1
               and equalize(borderline.buffer, start, taps, shift)[55] == -2
               and 55 in hinge_positions(borderline.buffer, config.tap_headroom),
               "marginal: the borderline burst does not hinge on c(55)")

        # a clean burst that c(48) at -3 breaks, from a fixed seed as well
        fragile = faded_carrier(18, 2107, config, 70, 120.0)
        start, taps, shift = estimate(fragile.buffer, config.tap_headroom)
        soft = equalize(fragile.buffer, start, taps, shift)
        expect(decodes(fragile.entry, fragile.information[2]) and soft[48] == -2
               and decode(soft[:48] + [-3] + soft[49:])[:25] != fragile.information[2],
               "marginal: the clean burst does not hinge on c(48) at -3")

        probe = energies(faded_carrier(20, seed, config, 60, 2.0, gain=5.0))
        peak = FIRST_OFFSET + probe.index(max(probe))
        loud = faded_carrier(20, seed, config, 60, 2.0, gain=5.0, delay=175 - peak)
        faint = faded_carrier(21, seed, config, 400, 3.0, gain=0.05)
        loud_tail = sum(energies(loud)[offset - FIRST_OFFSET] for offset in (173, 175, 177, 179))
        faint_energies = energies(faint)
        faint_windows = [sum(faint_energies[start - FIRST_OFFSET + 2 * k] for k in range(5))
                         for start in range(FIRST_OFFSET, LAST_WINDOW + 1)]
        expect(loud_tail > max(faint_windows), "marginal: the faint burst outweighs the loud burst's tail")

        schedule = Schedule(seed)
        pipeline(schedule, noisy + [hinged, borderline, fragile])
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


def first_minimum(values):
    chosen = 0
    for candidate in range(1, len(values)):
        if (values[candidate] - values[chosen]) & METRIC_MASK >= METRIC_HALF:
            chosen = candidate
    return chosen


def late_group_biased(metrics):
    """best_state as it comes out with bit 3 of the best metric of states 12 to 15 held at 1."""
    states = [4 * group + first_minimum(metrics[4 * group:4 * group + 4]) for group in range(4)]
    group_metrics = [metrics[state] for state in states]
    group_metrics[3] |= 8
    group = first_minimum(group_metrics)
    return states[group], group_metrics[group]


def interference():
    """An SCH with strong noise over part of its first half that decodes only under the right clamp.

    The window comes from a fixed seed. Positions 20 to 44 carry
    interference at a deviation of 1,000 per part, where many branch
    metrics reach their limit and the state metrics are clamped at
    best(n-2) + 1024. The burst decodes with a correct CRC. With bit 3 of
    the best metric of states 12 to 15 held at 1, the best metric of step
    25 is read 8 higher, the clamp of step 27 follows it, c(21) moves from
    -5 to -6 and the CRC fails.
    """
    config = Config()
    rng = np.random.default_rng(331033)
    second = 400 * rng.uniform(0.2, 1.0) * np.exp(2j * math.pi * rng.uniform())
    window, information = interfered_window(rng, (400, second), 40.0, 20, 25, 1000.0)

    def build(seed):
        burst = faded_carrier(9, seed, config, 80, 3.0, window=window)
        start, taps, shift = estimate(burst.buffer, config.tap_headroom)
        biased = decode(equalize(burst.buffer, start, taps, shift, select=late_group_biased))
        expect(decodes(burst.entry, information) and biased[:25] != information,
               "interference: the burst does not turn on the best metric of states 12 to 15")

        schedule = Schedule(seed)
        pipeline(schedule, [burst])
        schedule.drain()
        schedule.status()
        case = finish_case("interference", schedule)
        entries = sb_entries(case)
        expect(len(entries) == 1 and decodes(entries[0], information), "interference: SCH decoding")
        return case

    return with_seeds(build, range(1500, 1540))


def levels():
    """Carriers 47 dB apart in one scan, each SCH decoded with the shift of its own burst.

    The weakest SCH lies at amplitude 7 with noise little above the
    quantization of its own samples. Its FCCH comes at amplitude 16, because
    the tone detector's rounded terms vanish below about 14.
    """
    config = Config()

    def level(amplitude, noise):
        return lambda rng: replace(random_radio(rng), amplitude=amplitude, noise=noise)

    def build(seed):
        carriers = [
            planned_carrier(0, seed, config, 60, level(1600.0, 4.0)),
            planned_carrier(7, seed, config, 90, level(250.0, 1.5)),
            planned_carrier(14, seed, config, 75, level(40.0, 0.5)),
            faded_carrier(21, seed, config, 105, 0.3, gain=7 / 16, radio_draw=level(16.0, 0.3)),
        ]
        schedule = Schedule(seed)
        pipeline(schedule, carriers)
        schedule.drain()
        schedule.status()
        case = finish_case("levels", schedule, carriers)
        expect(all(granted for _, granted in outcomes(case)) and len(outcomes(case)) == 4,
               f"levels: declarations {outcomes(case)}")
        expect(decoded_carriers(case, carriers) == {0, 7, 14, 21}, "levels: SCH decoding")
        return case

    return with_seeds(build, range(1000, 1040))


# closed frequency loop

CORRECTION_DELAY = 100


class CorrectedCarrier(Carrier):
    """A carrier from which the channelizer removes the correction that it holds.

    Each fc word of the carrier takes effect CORRECTION_DELAY beats after
    the declaring beat. It is added to the held correction, or with
    accumulate False it replaces it. The correction turns an oscillator of
    pi/32768 radians a sample per unit, and the result is rounded to 12 bits.
    """

    def __init__(self, carrier, accumulate=True):
        super().__init__(carrier.tag, list(carrier.samples), carrier.start, carrier.information)
        self.received = carrier.received
        self.accumulate = accumulate
        self.words = {}
        self.correction = 0
        self.phase = 0

    def take(self, offset, declaring_beat):
        self.words[declaring_beat + CORRECTION_DELAY] = offset

    def data(self, index):
        if index in self.words:
            offset = self.words[index]
            self.correction = self.correction + offset if self.accumulate else offset
        phases = []
        for _ in range(4):
            self.phase = (self.phase + self.correction) & 0xFFFF
            phases.append(self.phase)
        rotation = np.exp(-1j * math.pi * np.array(phases) / 32768)
        samples = quantize(self.received[4 * index:4 * index + 4] * rotation)
        self.samples[4 * index:4 * index + 4] = samples
        return pack_beat(samples)


def corrected_round_robin(schedule, carriers, beats):
    schedule.place(carriers)
    by_tag = {carrier.tag: carrier for carrier in carriers}
    for _ in range(beats):
        for carrier in carriers:
            if carrier.position < carrier.length:
                known = len(schedule.block.fc)
                schedule.beat(carrier)
                for word in schedule.block.fc[known:]:
                    by_tag[word >> 16].take(wrap(word, 16), carrier.position - 1)


CLOSED_LOOP_OFFSETS = {6: (1200.0, 70), 13: (-1200.0, 110)}


def closed_loop_run(seed, accumulate=True):
    """The closed-loop scenario of one seed; returns the case and the uncorrected carriers."""
    bursts = ("normal",) + ("fcch", "sch", "normal") * 3
    plain, corrected = [], []
    for tag, (offset_hz, lead) in CLOSED_LOOP_OFFSETS.items():
        rng = np.random.default_rng([seed, tag])
        radio = replace(random_radio(rng, amplitude=(900, 1100), noise=(1.5, 2.5)), offset_hz=offset_hz)
        carrier = gsm_carrier(tag, rng, bursts, FRAME_SAMPLES - lead, radio)
        carrier.length = (8 * FRAME_SAMPLES + 600 - carrier.start) // 4
        plain.append(carrier)
        corrected.append(CorrectedCarrier(carrier, accumulate))
        corrected[-1].length = carrier.length
    schedule = Schedule(seed)
    corrected_round_robin(schedule, corrected, corrected[0].length)
    schedule.drain()
    schedule.status()
    return finish_case("closed_loop", schedule, corrected), plain


def carrier_offsets(case, tag):
    return [wrap(word, 16) for word in case.fc if word >> 16 == tag]


def carrier_entries(case, tag):
    return [entry for entry in sb_entries(case) if entry >> 57 & 31 == tag]


def closed_loop():
    """The frequency-correction loop over three occasions of two carriers at +-1,200 Hz.

    Uncorrected, no SCH of either carrier decodes. The case acts as the
    channelizer and removes the sum of the returned corrections, so every
    SCH decodes and the later corrections are small. The carriers are strong
    because one detector block measures the offset of a carrier at amplitude
    160 only to about 12 units.
    """
    config = Config()

    def build(seed):
        case, plain = closed_loop_run(seed)
        for carrier in plain:
            windows = standalone(carrier, config)
            expect(len(windows) == 3, f"closed_loop: carrier {carrier.tag} uncorrected windows")
            expect(not any(decodes(entry, carrier.information[2 + 3 * occasion])
                           for occasion, (_, _, entry, _) in enumerate(windows)),
                   f"closed_loop: carrier {carrier.tag} decodes without correction")
        expect(len(outcomes(case)) == 6 and all(granted for _, granted in outcomes(case)),
               f"closed_loop: declarations {outcomes(case)}")
        for carrier in case.carriers:
            offsets = carrier_offsets(case, carrier.tag)
            expect(len(offsets) == 3 and abs(offsets[0]) > 40 and all(abs(z) <= 3 for z in offsets[1:]),
                   f"closed_loop: carrier {carrier.tag} corrections {offsets}")
            entries = carrier_entries(case, carrier.tag)
            expect(len(entries) == 3 and all(decodes(entry, carrier.information[2 + 3 * occasion])
                                             for occasion, entry in enumerate(entries)),
                   f"closed_loop: carrier {carrier.tag} SCH decoding")
        return case

    return with_seeds(build, range(1100, 1140))


# frame-aligned carriers

def aligned_carriers(seed, tags, bursts, lead=128, stagger=0, faded=()):
    """Carriers whose frames start together, each stagger samples later than the one before.

    Placed together, they carry the same tdma_frame values in every round.
    A stagger of two detector blocks or more makes the carriers declare in
    the order of tags whatever the phase of their blocks. A carrier in faded
    carries normal bursts after its first SCH.
    """
    carriers = []
    for position, tag in enumerate(tags):
        rng = np.random.default_rng([seed, tag])
        own = bursts
        if tag in faded:
            first = bursts.index("sch") + 1
            own = bursts[:first] + ("normal",) * (len(bursts) - first)
        carrier = gsm_carrier(tag, rng, own, FRAME_SAMPLES - lead - stagger * position,
                              random_radio(rng))
        carrier.start = FRAME_SAMPLES - lead
        carriers.append(carrier)
    return carriers


def occasions_of(case, size):
    declarations = outcomes(case)
    return [declarations[index:index + size] for index in range(0, len(declarations), size)]


def rotation_outcomes(order, occasions):
    """Outcomes of the reservation rule for frame-aligned carriers that declare in a fixed order.

    Both buffers are free at every occasion. The first carrier takes a buffer
    at each one, and the second buffer goes to the others in turn: the
    carrier refused first with no carrier waiting becomes the waiting carrier
    and is served at the next occasion, where the carriers between it and the
    first are refused.
    """
    others = order[1:]
    return [[(tag, tag == order[0] or tag == others[occasion % len(others)]) for tag in order]
            for occasion in range(occasions)]


def turns():
    """Six frame-aligned carriers over five occasions two frames apart, each served once.

    The carriers lie 64 samples apart, so that they declare in the same
    order at every occasion.
    """
    config = Config()
    order = [2, 9, 15, 22, 27, 31]
    occasions = 5

    def build(seed):
        bursts = ("normal",) + ("fcch", "sch") * occasions + ("normal",)
        carriers = aligned_carriers(seed, order, bursts, stagger=64)
        for carrier in carriers:
            carrier.length = (2 * occasions * FRAME_SAMPLES + 500 + 64 * len(order) - carrier.start) // 4
        schedule = Schedule(seed)
        round_robin(schedule, carriers, carriers[0].length)
        schedule.drain()
        schedule.status()
        case = finish_case("turns", schedule, carriers)
        expect(occasions_of(case, len(order)) == rotation_outcomes(order, occasions),
               f"turns: outcomes {outcomes(case)}")
        expect(decoded_carriers(case, carriers) == set(order), "turns: an SCH was missed")
        return case

    return with_seeds(build, range(1200, 1240))


def correction_drops():
    """Twenty frame-aligned carriers whose FCCH declarations fall in one round, four cycles apart.

    The CORDIC takes a correction every 15 cycles behind a queue of four, so
    about half of the corrections are dropped, more than the 7 at which the
    status word's count holds. Only the carriers granted a buffer stream on
    after the round, until their windows are full.
    """
    config = Config()
    tags = list(range(6, 26))

    def build(seed):
        carriers = aligned_carriers(seed, tags, ("normal", "fcch", "sch", "normal"))
        for carrier in carriers:
            carrier.declare_index, carrier.full_index, _, _ = standalone(carrier, config)[0]
        declaring = {carrier.declare_index for carrier in carriers}
        expect(len(declaring) == 1, f"correction_drops: declaring beats {sorted(declaring)}")

        schedule = Schedule(seed)
        for carrier in carriers:
            carrier.length = carrier.declare_index + 1
        round_robin(schedule, carriers, carriers[0].length)
        granted = [tag for tag, taken, *_ in schedule.block.declarations if taken]
        expect(len(granted) == 2, f"correction_drops: carriers {granted} granted")
        streaming = [carrier for carrier in carriers if carrier.tag in granted]
        for carrier in streaming:
            carrier.length = carrier.full_index + 1
        round_robin(schedule, streaming, streaming[0].length)
        schedule.drain()
        schedule.status()
        case = finish_case("correction_drops", schedule, carriers)

        drops = case.block.fc_drops
        expect(len(case.block.declarations) == len(tags) and 7 < drops and drops % 8 != 7,
               f"correction_drops: {len(case.block.declarations)} declarations, {drops} dropped")
        expect(decoded_carriers(case, streaming) == set(granted), "correction_drops: an SCH was missed")
        return case

    return with_seeds(build, range(2200, 2240))


def declaring_beats(carrier, config, grants):
    """The beats at which a carrier alone declares, when its declarations get the given answers."""
    context = Context()
    answers = iter(grants)
    beats = []
    for index in range(carrier.length):
        samples = carrier.samples[4 * index:4 * index + 4]
        result = frontend_beat(context, samples, carrier.tag, 0, config,
                               lambda tag: 0 if next(answers, True) else None)
        if result.declaration is not None:
            beats.append(index)
    return beats


def timer_rounds(schedule, carriers):
    """Beats in the order of the timer, each placed carrier giving the beat of every position it streams.

    The beats of one position come in the order of the list.
    """
    first = min(carrier.origin + carrier.position for carrier in carriers)
    last = max(carrier.origin + carrier.length for carrier in carriers)
    for position in range(first, last):
        for carrier in carriers:
            if carrier.position < carrier.length and carrier.origin + carrier.position == position:
                schedule.beat(carrier)


def expiry():
    """A waiting carrier stops streaming and is cleared twelve frames after its mark by another carrier.

    A, B and W are frame-aligned, 64 samples apart, and declare in that
    order. A and B take both buffers, and W waits, marked with the last
    frame before the timer wraps, and then gives no further beat. After ten
    frames without beats C and D, a second frame-aligned pair, and R, a
    carrier of its own frame phase, start. C declares in the eleventh frame
    after the mark and takes a buffer, and R declares at the last beat of
    that frame and is refused, since one buffer stays for W. The first beat
    of the twelfth frame is D's declaring beat, which clears W before D's
    declaration is decided, so D takes the second buffer. A block that
    clears W a frame early grants R, and one that clears it a frame late,
    or after D's declaration, refuses D.
    """
    config = Config()
    first, second, fading, late_tag, pair = 4, 12, 19, 26, (7, 30)
    bursts = ("normal", "fcch", "sch", "normal")
    mark = FRAME_MODULUS - 1
    expiry_position = (mark + EXPIRY_FRAMES) * FRAME_BEATS

    def build(seed):
        leading = aligned_carriers(seed, (first, second, fading), bursts, stagger=64)
        following = aligned_carriers(seed, pair, bursts, stagger=64)
        rng = np.random.default_rng([seed, late_tag])
        late = gsm_carrier(late_tag, rng, bursts, FRAME_SAMPLES - 100, random_radio(rng))
        waiting = leading[2]

        for carrier in leading[:2] + following:
            windows = standalone(carrier, config)
            expect(len(windows) == 1, f"expiry: carrier {carrier.tag} declares {len(windows)} times alone")
            carrier.declare_index, carrier.full_index = windows[0][:2]
            carrier.length = carrier.full_index + 1
        waiting_beats = declaring_beats(waiting, config, [False])
        late_beats = declaring_beats(late, config, [False])
        expect(len(waiting_beats) == 1 and len(late_beats) == 1,
               f"expiry: declaring beats {waiting_beats} and {late_beats}")
        waiting.length = waiting_beats[0] + 1
        late.length = late_beats[0] + 1

        # W declares late in the last frame before the wrap, so A and B stream across it
        phase = int(np.random.default_rng(seed).integers(300, 600))
        schedule = Schedule(seed)
        schedule.place(leading, mark * FRAME_BEATS + phase - waiting_beats[0])
        schedule.place(following, expiry_position - following[1].declare_index)
        schedule.place([late], expiry_position - 1 - late_beats[0])
        schedule.jump()
        timer_rounds(schedule, leading)
        schedule.drain()
        timer_rounds(schedule, [following[1], following[0], late])
        schedule.drain()
        schedule.status()
        case = finish_case("expiry", schedule, leading + following + [late])

        expected = [(first, True), (second, True), (fading, False), (pair[0], True), (late_tag, False),
                    (pair[1], True)]
        expect(outcomes(case) == expected, f"expiry: outcomes {outcomes(case)}")
        times = [declaration[5] for declaration in schedule.block.declarations]
        cleared = schedule.block.expiries
        expect(cleared == [(fading, pair[1], times[-1])] and times[-2] + BEAT_GAP == times[-1],
               f"expiry: waiting carrier cleared at {cleared}, declarations at {times[-2:]}")
        expect(decoded_carriers(case, leading[:2] + following) == {first, second, *pair},
               "expiry: an SCH was missed")
        return case

    return with_seeds(build, range(1300, 1340))


# timer jumps and wraps

def waiting_group(seed, config, tags, bursts, granted=2):
    """Frame-aligned carriers, 64 samples apart, of which the first few are granted and the last is refused.

    A granted carrier streams to its full window and a refused one stops at
    its declaring beat.
    """
    carriers = aligned_carriers(seed, tags, bursts, stagger=64)
    for carrier in carriers[:granted]:
        windows = standalone(carrier, config)
        expect(len(windows) == 1, f"carrier {carrier.tag} declares {len(windows)} times alone")
        carrier.declare_index, carrier.full_index = windows[0][:2]
        carrier.length = carrier.full_index + 1
    for carrier in carriers[granted:]:
        beats = declaring_beats(carrier, config, [False])
        expect(len(beats) == 1, f"carrier {carrier.tag} declares at beats {beats} alone")
        carrier.declare_index = beats[0]
        carrier.length = beats[0] + 1
    return carriers


def stream_with_jump(schedule, carriers, holder, beats):
    """Round robin to the end, with the timer moved by the given beats in mid-window of the holder."""
    schedule.place(carriers)
    jump_at = holder.full_index - 48
    while any(carrier.position < carrier.length for carrier in carriers):
        if holder.position == jump_at and beats is not None:
            schedule.jump(beats)
            beats = None
        for carrier in carriers:
            if carrier.position < carrier.length:
                schedule.beat(carrier)


def window_stamps(case, carriers):
    """The tdma_frame value of the first beat of each carrier's capture window, by tag."""
    stamps = {}
    for event in case.events:
        for carrier in carriers:
            if event.kind == BEAT and event.tag == carrier.tag:
                carrier.seen = getattr(carrier, "seen", -1) + 1
                if carrier.seen == carrier.full_index - 97:
                    stamps[carrier.tag] = event.frame
    return stamps


def timer_jumps():
    """The timer jumps forward and back while a carrier waits and two capture windows are open.

    Three frame-aligned carriers declare in order, the first two take both
    buffers and the third waits. In mid-window of the first, the timer jumps
    20 frames forward, and the first beat after the jump clears the waiting
    carrier. After the drain a frame-aligned pair declares, and its second
    carrier is granted the last free buffer, which a waiting carrier would
    have held back. A second group and pair do the same with a jump of three
    frames back, to before the mark, which also clears the waiting carrier at
    the first beat. The windows open before the jumps, so their SB entries
    carry the timer values of before the jumps.
    """
    config = Config()
    bursts = ("normal", "fcch", "sch", "normal")
    plan = (((4, 12, 19), (7, 30), 20 * FRAME_BEATS), ((2, 15, 27), (9, 22), -3 * FRAME_BEATS))

    def build(seed):
        schedule = Schedule(seed)
        groups = []
        for tags, pair_tags, beats in plan:
            group = waiting_group(seed, config, tags, bursts)
            pair = waiting_group(seed, config, pair_tags, bursts, granted=2)
            stream_with_jump(schedule, group, group[0], beats)
            schedule.drain()
            round_robin(schedule, pair, max(carrier.length for carrier in pair))
            schedule.drain()
            groups.append((group, pair))
        schedule.status()
        carriers = [carrier for group, pair in groups for carrier in group + pair]
        case = finish_case("timer_jumps", schedule, carriers)

        expected = []
        for group, pair in groups:
            expected += [(group[0].tag, True), (group[1].tag, True), (group[2].tag, False)]
            expected += [(carrier.tag, True) for carrier in pair]
        expect(outcomes(case) == expected, f"timer_jumps: outcomes {outcomes(case)}")
        jumps = [index for index, event in enumerate(case.events) if event.jump]
        cleared = [(waiting, clearing) for waiting, clearing, _ in case.block.expiries]
        expect(len(jumps) == 2 and cleared == [(group[2].tag, case.events[index].tag)
                                               for (group, _), index in zip(groups, jumps)],
               f"timer_jumps: waiting carriers cleared {cleared}")
        stamps = window_stamps(case, [group[0] for group, _ in groups])
        for (group, _), index in zip(groups, jumps):
            before = case.events[index - 1].frame
            expect(stamps[group[0].tag] >> 10 in ((before >> 10), (before >> 10) - 1),
                   f"timer_jumps: the window of carrier {group[0].tag} does not open before the jump")
        expect(decoded_carriers(case, [carrier for group, pair in groups for carrier in group[:2] + pair])
               == {carrier.tag for group, pair in groups for carrier in group[:2] + pair},
               "timer_jumps: an SCH was missed")
        return case

    return with_seeds(build, range(1600, 1640))


def timer_wrap():
    """The timer wraps from frame 16,383 to 0 while a carrier waits and two capture windows are open.

    As in timer_jumps, two carriers take both buffers and a third waits,
    marked in frame 16,382 or 16,383, and the wrap comes in mid-window of the
    first carrier. The wrap does not clear the waiting carrier, so the second
    carrier of the pair that follows within 12 frames of the mark is refused.
    Both SB entries carry the timer values of before the wrap.
    """
    config = Config()
    bursts = ("normal", "fcch", "sch", "normal")

    def build(seed):
        group = waiting_group(seed, config, (3, 11, 20), bursts)
        pair = waiting_group(seed, config, (6, 25), bursts, granted=1)
        schedule = Schedule(seed)
        schedule.clock = TIMER_BEATS - (group[0].full_index - 48)
        schedule.jump()
        stream_with_jump(schedule, group, group[0], None)
        schedule.drain()
        round_robin(schedule, pair, max(carrier.length for carrier in pair))
        schedule.drain()
        schedule.status()
        case = finish_case("timer_wrap", schedule, group + pair)

        expected = [(group[0].tag, True), (group[1].tag, True), (group[2].tag, False), (pair[0].tag, True),
                    (pair[1].tag, False)]
        expect(outcomes(case) == expected, f"timer_wrap: outcomes {outcomes(case)}")
        expect(not case.block.expiries, f"timer_wrap: waiting carrier cleared {case.block.expiries}")
        stamps = window_stamps(case, group[:2])
        expect(all(stamp >> 10 == FRAME_MODULUS - 1 for stamp in stamps.values()),
               f"timer_wrap: windows open at {stamps}")
        marks = [frame_number(event.frame) for event in case.events
                 if event.kind == BEAT and event.tag == group[2].tag][-1:]
        expect(marks and marks[0] >= FRAME_MODULUS - 2, f"timer_wrap: mark {marks}")
        expect(decoded_carriers(case, group[:2] + pair[:1]) == {group[0].tag, group[1].tag, pair[0].tag},
               "timer_wrap: an SCH was missed")
        return case

    return with_seeds(build, range(1700, 1740))


# report queue

def queue_full():
    """rpt_ready held low while RSSI entries fill the queue and four SCH bursts are captured.

    At N = 8 six carriers make the RSSI entries that fill the queue before
    the first SB report. The reports of carriers 1 and 2 then take its last
    two places, the report of carrier 3 waits in sb_result, and carrier 5,
    captured behind it, is handed over only once rpt_ready rises. Carriers 3
    and 5 declare only when the late model, which stops the back end behind
    the third SB report of the hold, has a buffer for them.
    """
    config = Config()
    quiet_tags = (8, 9, 10, 11)

    def build(seed):
        early = [planned_carrier(tag, seed, config, lead, random_radio) for tag, lead in ((1, 60), (2, 92))]
        later = [planned_carrier(tag, seed, config, lead, random_radio) for tag, lead in ((3, 60), (5, 76))]
        quiet = []
        for tag in quiet_tags:
            rng = np.random.default_rng([seed, tag])
            quiet.append(gsm_carrier(tag, rng, ("normal",) * 4, 0, random_radio(rng)))

        schedule = Schedule(seed, flags=FLAG_RSSI_DROPS)
        schedule.ready(0)

        # the queue fills while carriers 1 and 2 are captured
        round_robin(schedule, early + quiet, early[0].full_index + 1)
        round_robin(schedule, early[1:], early[1].full_index + 1 - early[1].position)

        # carrier 3 declares into the buffer of carrier 1, carrier 5 into that of carrier 2
        for carrier in later:
            while carrier.position < carrier.declare_index:
                schedule.beat(carrier)
            while schedule.block.free_at(schedule.next_time()) < 1:
                schedule.wait(BEAT_GAP)
            schedule.beat(carrier)
        opening = later[1].full_index - 97
        while later[0].position < later[0].length:
            schedule.beat(later[0])
            if later[1].position < opening:
                schedule.beat(later[1])
        while later[1].position < opening:
            schedule.beat(later[1])

        # carrier 5 opens its window once the third report is made in the late model
        reports = schedule.block.reports
        while sum(made <= schedule.next_time() for made, _, entry in reports if entry >> 62 == 2) < 3:
            schedule.wait(BEAT_GAP)
            schedule.block.advance(schedule.next_time())
        round_robin(schedule, later[1:], later[1].full_index + 1 - later[1].position)
        schedule.wait(1000)
        schedule.ready(1)

        schedule.drain()
        schedule.status()
        case = finish_case("queue_full", schedule, early + later)

        tags = [carrier.tag for carrier in early + later]
        expect(outcomes(case) == [(tag, True) for tag in tags], f"queue_full: declarations {outcomes(case)}")
        expect(decoded_carriers(case, early + later) == set(tags), "queue_full: SCH decoding")
        for name, run in case.runs.items():
            (fall, rise), = run.holds
            rssi = sorted(time for time, _, entry in run.reports if entry >> 62 == 1 and fall <= time < rise)
            sb = sorted(time for time, _, entry in run.reports if entry >> 62 == 2)
            full = {burst.tag: burst.full_time - run.timing.full_delay for burst in run.bursts}
            # the status word counts at most 63 drops, and the testbench allows no more gaps than that
            expect(QUEUE_DEPTH + 2 < len(rssi) <= QUEUE_DROP_LEVEL + 63,
                   f"queue_full: {len(rssi)} RSSI entries while rpt_ready is low ({name})")
            # two spare entries for the output and prefetch registers
            expect(rssi[QUEUE_DEPTH + 1] < full[1],
                   f"queue_full: the queue is not full before the first report ({name})")
            expect(fall < sb[0] and sb[2] < full[5] < rise,
                   f"queue_full: reports at {sb}, carrier 5 full at {full[5]}, hold {fall} to {rise} ({name})")
        return case

    return with_seeds(build, range(1400, 1440))
