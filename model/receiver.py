from dataclasses import dataclass, field

TRAINING_WORD = 0xB962040F2D45761B
TRAINING = [(TRAINING_WORD >> (63 - m)) & 1 for m in range(64)]

LOG_TABLE = [
    0, 1, 3, 4, 5, 7, 8, 9,
    10, 11, 13, 14, 15, 16, 17, 18,
    19, 20, 21, 22, 22, 23, 24, 25,
    26, 27, 27, 28, 29, 30, 31, 31,
]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

CRC_POLYNOMIAL = 0b10101110101
CRC_RESIDUE = 0x3FF

DEFAULT_CONFIG_WORD = 0x00000A44FFFFFFFF

SEARCH, DISARMED, RESERVED, CAPTURE = 0, 1, 2, 3

WINDOW_BEATS = 98
WINDOW_SAMPLES = 4 * WINDOW_BEATS
FIRST_OFFSET = 84
OFFSETS = 96
LAST_WINDOW = 171
BURST_SYMBOLS = 148
CODED_POSITIONS = list(range(3, 42)) + list(range(106, 145))
METRIC_MASK = 4095
METRIC_HALF = 2048
BRANCH_LIMIT = 1023
INPUT_BOUND = 1023
FRAME_MODULUS = 1 << 14
EXPIRY_FRAMES = 12


# number formats

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_away(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def rotate(sample, quarter):
    """Multiply by j^-quarter."""
    i, q = sample
    quarter %= 4
    if quarter == 0:
        return (i, q)
    if quarter == 1:
        return (q, -i)
    if quarter == 2:
        return (-i, -q)
    return (-q, i)


def unpack_sample(word):
    return (wrap(word >> 12, 12), wrap(word, 12))


def pack_sample(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def unpack_beat(data):
    return [unpack_sample(data >> (24 * m)) for m in range(4)]


def pack_beat(samples):
    data = 0
    for m, sample in enumerate(samples):
        data |= pack_sample(sample) << (24 * m)
    return data


def buffer_from_words(words):
    return [unpack_sample(word) for word in words]


# configuration

@dataclass(frozen=True)
class Config:
    enable: int = 0xFFFFFFFF
    rssi_log2: int = 8
    block: int = 32
    coherent: int = 5
    tap_headroom: int = 2

    @classmethod
    def from_word(cls, word):
        window = min((word >> 32) & 7, 4)
        block = min(max((word >> 35) & 15, 2), 10)
        return cls(
            enable=word & 0xFFFFFFFF,
            rssi_log2=4 + window,
            block=4 * block,
            coherent=1 + ((word >> 39) & 7),
            tap_headroom=min((word >> 42) & 7, 3),
        )

    def to_word(self):
        return (
            (self.enable & 0xFFFFFFFF)
            | (self.rssi_log2 - 4) << 32
            | (self.block // 4) << 35
            | (self.coherent - 1) << 39
            | self.tap_headroom << 42
        )


# carrier context

@dataclass
class Context:
    previous: tuple = (0, 0)
    lag_re: int = 0
    lag_im: int = 0
    rssi_acc: int = 0
    rssi_cnt: int = 0
    pow_acc: int = 0
    blk_cnt: int = 0
    coh_cnt: int = 0
    state: int = SEARCH
    countdown: int = 0
    cap_beat: int = 0
    buffer: int = 0


def pack_context(context):
    word_even = (
        (context.previous[0] & 0xFFF)
        | (context.lag_re & 0x3FFFFF) << 12
        | (context.rssi_acc & 0xFFFFFF) << 34
        | (context.rssi_cnt & 0x3F) << 58
    )
    word_odd = (context.previous[1] & 0xFFF) | (context.state & 3) << 62
    if context.state in (RESERVED, CAPTURE):
        word_odd |= (
            (context.countdown & 0x3FF) << 12
            | (context.cap_beat & 0x7F) << 22
            | (context.buffer & 1) << 29
        )
    else:
        word_odd |= (
            (context.lag_im & 0x3FFFFF) << 12
            | (context.pow_acc & 0x1FFFFF) << 34
            | (context.blk_cnt & 0xF) << 55
            | (context.coh_cnt & 7) << 59
        )
    return word_even, word_odd


def unpack_context(word_even, word_odd):
    context = Context(
        previous=(wrap(word_even, 12), wrap(word_odd, 12)),
        lag_re=wrap(word_even >> 12, 22),
        rssi_acc=(word_even >> 34) & 0xFFFFFF,
        rssi_cnt=(word_even >> 58) & 0x3F,
        state=(word_odd >> 62) & 3,
    )
    if context.state in (RESERVED, CAPTURE):
        context.countdown = (word_odd >> 12) & 0x3FF
        context.cap_beat = (word_odd >> 22) & 0x7F
        context.buffer = (word_odd >> 29) & 1
    else:
        context.lag_im = wrap(word_odd >> 12, 22)
        context.pow_acc = (word_odd >> 34) & 0x1FFFFF
        context.blk_cnt = (word_odd >> 55) & 0xF
        context.coh_cnt = (word_odd >> 59) & 7
    return context


# sample terms

def sample_terms(previous, samples):
    powers, lags_re, lags_im = [], [], []
    last_i, last_q = previous
    for i, q in samples:
        powers.append((i * i + q * q + 128) >> 8)
        lags_re.append(saturate((i * last_i + q * last_q + 128) >> 8, 16))
        lags_im.append(saturate((q * last_i - i * last_q + 128) >> 8, 16))
        last_i, last_q = i, q
    return powers, lags_re, lags_im


# power integrator

def rssi_code(acc, rssi_log2):
    if acc == 0:
        return 0
    exponent = acc.bit_length() - 1
    if exponent < 5:
        fraction = (acc << (5 - exponent)) & 31
    else:
        fraction = (acc >> (exponent - 5)) & 31
    logarithm = 32 * exponent + LOG_TABLE[fraction]
    mean = logarithm - 32 * rssi_log2
    if mean <= 0:
        return 0
    return min(255, (385 * mean + 512) >> 10)


def rssi_entry(tag, code, frame):
    return 1 << 62 | (tag & 31) << 57 | (code & 255) << 49 | (frame & 0xFFFFFF)


# tone detector

def block_coherent(lag_re, lag_im, pow_acc):
    return pow_acc != 0 and 2 * lag_re >= pow_acc and 2 * lag_im >= pow_acc


def window_countdown(config):
    return 613 - config.coherent * config.block // 4


# sample front end

@dataclass
class BeatResult:
    rssi: int = None
    declaration: tuple = None
    granted: bool = None
    capture: tuple = None
    full: int = None


def frontend_beat(context, samples, tag, frame, config, reserve):
    """Process one accepted beat and update context in place.

    reserve(tag) returns the granted buffer or None. A captured beat is
    reported as (buffer, cap_beat, samples, frame).
    """
    result = BeatResult()
    powers, lags_re, lags_im = sample_terms(context.previous, samples)
    context.previous = samples[3]

    # power integrator
    context.rssi_acc += sum(powers)
    context.rssi_cnt += 1
    if context.rssi_cnt == 1 << (config.rssi_log2 - 2):
        code = rssi_code(context.rssi_acc, config.rssi_log2)
        result.rssi = rssi_entry(tag, code, frame)
        context.rssi_acc = 0
        context.rssi_cnt = 0

    # tone detector
    if context.state in (SEARCH, DISARMED):
        context.lag_re += sum(lags_re)
        context.lag_im += sum(lags_im)
        context.pow_acc += sum(powers)
        context.blk_cnt += 1
        if context.blk_cnt == config.block // 4:
            coherent = block_coherent(context.lag_re, context.lag_im, context.pow_acc)
            declare = False
            if context.state == DISARMED:
                if not coherent:
                    context.state = SEARCH
                    context.coh_cnt = 0
            elif not coherent:
                context.coh_cnt = 0
            elif context.coh_cnt + 1 == config.coherent:
                declare = True
            else:
                context.coh_cnt += 1

            if declare:
                result.declaration = (tag, context.lag_re, context.lag_im)
                buffer = reserve(tag)
                result.granted = buffer is not None
                context.coh_cnt = 0
                if buffer is None:
                    context.state = DISARMED
                else:
                    context.state = RESERVED
                    context.countdown = window_countdown(config)
                    context.cap_beat = 0
                    context.buffer = buffer
            context.lag_re = 0
            context.lag_im = 0
            context.pow_acc = 0
            context.blk_cnt = 0
        return result

    # countdown
    if context.state == RESERVED:
        if context.countdown != 0:
            context.countdown -= 1
            return result
        context.state = CAPTURE
        context.cap_beat = 0

    # capture
    result.capture = (context.buffer, context.cap_beat, list(samples), frame)
    context.cap_beat += 1
    if context.cap_beat == WINDOW_BEATS:
        result.full = context.buffer
        context.state = SEARCH
        context.countdown = 0
        context.cap_beat = 0
        context.buffer = 0
        context.coh_cnt = 0
    return result


def frontend_words(words, samples, tag, frame, config, reserve):
    """As frontend_beat, on the two context words (None for an invalid context)."""
    context = unpack_context(*words) if words is not None else Context()
    result = frontend_beat(context, samples, tag, frame, config, reserve)
    return pack_context(context), result


# arctangent

def cordic(lag_re, lag_im):
    """Return the phase of lag_re + j lag_im less pi/4, in pi/32768 units."""
    x, y, z = wrap(lag_re, 24), wrap(lag_im, 24), -8192
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x, y = wrap(x, 24), wrap(y, 24)
    return wrap(z, 16)


def fc_word(tag, offset):
    return (tag & 31) << 16 | (offset & 0xFFFF)


# capture control

def reservation(carrier, free, waiting):
    """Apply the reservation rule; return (granted, new waiting carrier)."""
    if waiting == carrier:
        if free >= 1:
            return True, None
        return False, waiting
    if waiting is not None:
        return free >= 2, waiting
    if free >= 1:
        return True, None
    return False, carrier


def frame_number(tdma_frame):
    return tdma_frame >> 10 & (FRAME_MODULUS - 1)


@dataclass
class CaptureControl:
    """Buffer states are 'free', 'reserved', 'full' and 'busy' (in the back end).

    Every accepted beat goes to expire() with its frame number, and then to
    request() when it declares, in beat order.
    """
    states: list = field(default_factory=lambda: ["free", "free"])
    waiting: int = None
    mark: int = 0
    refusals: int = 0

    def free_count(self):
        return self.states.count("free")

    def request(self, carrier, frame):
        granted, self.waiting = reservation(carrier, self.free_count(), self.waiting)
        if not granted:
            self.refusals += 1
            if self.waiting == carrier:
                self.mark = frame
            return None
        buffer = 0 if self.states[0] == "free" else 1
        self.states[buffer] = "reserved"
        return buffer

    def expire(self, frame):
        """Check an accepted beat against the mark; True when it clears the waiting carrier."""
        if self.waiting is None or (frame - self.mark) % FRAME_MODULUS < EXPIRY_FRAMES:
            return False
        self.waiting = None
        return True

    def fill(self, buffer):
        self.states[buffer] = "full"

    def hand_over(self, buffer):
        self.states[buffer] = "busy"

    def release(self, buffer):
        self.states[buffer] = "free"

    def restart(self):
        for buffer, state in enumerate(self.states):
            if state == "reserved":
                self.release(buffer)
        self.waiting = None


# correlator

def training_product(sample, m):
    i, q = rotate(sample, m)
    if TRAINING[m]:
        return (-i, -q)
    return (i, q)


def correlation(buffer, offset):
    total_i = total_q = 0
    for m in range(64):
        i, q = training_product(buffer[offset + 2 * m], m)
        total_i += i
        total_q += q
    return (total_i, total_q)


def correlate(buffer):
    """Return C(c) for c = 84..179, as a list indexed by c - 84."""
    return [correlation(buffer, FIRST_OFFSET + k) for k in range(OFFSETS)]


def correlator_passes(buffer, lanes):
    """Yield (base, lane results) per pass; a discarded lane gives None."""
    passes = -(-48 // lanes)
    for parity in (0, 1):
        for number in range(passes):
            base = FIRST_OFFSET + parity + 2 * lanes * number
            results = []
            for lane in range(lanes):
                offset = base + 2 * lane
                results.append(correlation(buffer, offset) if offset <= 178 + parity else None)
            yield base, results


# channel estimator

def offset_energy(value):
    return (value[0] >> 6) ** 2 + (value[1] >> 6) ** 2


def select_window(correlations):
    """Return the window start d with the largest five-tap energy."""
    energies = [offset_energy(value) for value in correlations]
    best_start, best_energy = None, -1
    for parity in (0, 1):
        for start in range(FIRST_OFFSET + parity, LAST_WINDOW + 1, 2):
            index = start - FIRST_OFFSET
            energy = sum(energies[index + 2 * k] for k in range(5))
            if energy > best_energy:
                best_start, best_energy = start, energy
    return best_start


def surplus(buffer, start, k):
    total_i = total_q = 0
    for m in range(64 - k, 64):
        i, q = training_product(buffer[start + 2 * k + 2 * m], m)
        total_i += i
        total_q += q
    return (total_i, total_q)


def tap_sums(buffer, start, correlations=None):
    """T_0 to T_4: the correlations of the window less their surplus products."""
    if correlations is None:
        correlations = correlate(buffer)
    sums = []
    for k in range(5):
        full_i, full_q = correlations[start + 2 * k - FIRST_OFFSET]
        extra_i, extra_q = surplus(buffer, start, k)
        sums.append((full_i - extra_i, full_q - extra_q))
    return sums


def burst_shift(sums, headroom):
    """The burst's shift s = max(0, p - 6 + H), p the leading one of the largest part."""
    magnitudes = 0
    for part in (part for total in sums for part in total):
        magnitudes |= -part if part < 0 else part
    leading = max(0, magnitudes.bit_length() - 1)
    return max(0, leading - 6 + headroom)


def scale_taps(sums, shift):
    return [(saturate(round_away(i, shift), 8), saturate(round_away(q, shift), 8)) for i, q in sums]


def estimate(buffer, headroom, correlations=None):
    """Return (d, taps, s) with five (I, Q) taps of 8-bit parts and the burst's shift."""
    if correlations is None:
        correlations = correlate(buffer)
    start = select_window(correlations)
    sums = tap_sums(buffer, start, correlations)
    shift = burst_shift(sums, headroom)
    return start, scale_taps(sums, shift), shift


# equalizer

def known_bit(position):
    if position < 3 or position > 144:
        return 0
    if 42 <= position <= 105:
        return TRAINING[position - 42]
    return None


def scale_input(part, shift, bound=INPUT_BOUND):
    value = part << (6 - shift) if shift < 6 else part >> (shift - 6)
    return max(-bound, min(bound, value))


def equalizer_inputs(buffer, start, shift, bound=INPUT_BOUND):
    """The derotated samples of the 148 positions, scaled to the taps.

    Any bound of 768 or more gives the same branch metrics, because every
    expected value lies within 640 and a distance of 128 saturates.
    """
    inputs = []
    for n in range(BURST_SYMBOLS):
        i, q = rotate(buffer[start - FIRST_OFFSET + 2 * n], n + 2)
        inputs.append((scale_input(i, shift, bound), scale_input(q, shift, bound)))
    return inputs


def expected_values(taps):
    rotated = [rotate(taps[k], k) for k in range(5)]
    table = []
    for beta in range(32):
        total_i = total_q = 0
        for k in range(5):
            sign = 1 - 2 * ((beta >> (4 - k)) & 1)
            total_i += sign * rotated[k][0]
            total_q += sign * rotated[k][1]
        table.append((total_i, total_q))
    return table


def equalizer_branch_metrics(sample, table, known=None):
    metrics = []
    for beta in range(32):
        if known is not None and (beta >> 4) != known:
            metrics.append(BRANCH_LIMIT)
            continue
        quarter_i = abs(sample[0] - table[beta][0]) >> 2
        quarter_q = abs(sample[1] - table[beta][1]) >> 2
        metrics.append(min(BRANCH_LIMIT, quarter_i ** 2 + quarter_q ** 2))
    return metrics


def best_state(metrics):
    state = 0
    for candidate in range(1, 16):
        if (metrics[candidate] - metrics[state]) & METRIC_MASK >= METRIC_HALF:
            state = candidate
    return state, metrics[state]


def acs_step(metrics, branch_metrics, limit=None):
    """One add-compare-select step of the 16-state trellis.

    limit is the clamp value (best(n-2) + 1024) mod 4096, or None for no
    clamp. Returns the new metrics, the decision bits and the deltas.
    """
    new_metrics, decisions, deltas = [], [], []
    for state in range(16):
        base = 2 * (state & 7)
        first = (metrics[base] + branch_metrics[2 * state]) & METRIC_MASK
        second = (metrics[base + 1] + branch_metrics[2 * state + 1]) & METRIC_MASK
        difference = (second - first) & METRIC_MASK
        if difference < METRIC_HALF:
            decision, delta, selected = 0, difference, first
        else:
            decision, delta, selected = 1, 4096 - difference, second
        if limit is not None and 1 <= (selected - limit) & METRIC_MASK <= 2047:
            selected = limit
        new_metrics.append(selected)
        decisions.append(decision)
        deltas.append(delta)
    return new_metrics, decisions, deltas


def exchange_step(rows, decisions, deltas):
    new_rows = []
    for state in range(16):
        base = 2 * (state & 7)
        chosen = rows[base + decisions[state]]
        other = rows[base + 1 - decisions[state]]
        bound = min(15, deltas[state] >> 5)
        row = [((state >> 3) & 1, 15)]
        for i in range(1, 16):
            hard, reliability = chosen[i - 1]
            if hard != other[i - 1][0]:
                reliability = min(reliability, bound)
            row.append((hard, reliability))
        new_rows.append(row)
    return new_rows


def initial_rows():
    return [
        [((state >> (3 - i)) & 1 if i < 4 else 0, 15) for i in range(16)]
        for state in range(16)
    ]


def tail_reliability(metrics):
    """Reliability of position 144: the metric difference after position 147
    of states 0 and 1, the two states that end in the tail."""
    difference = (metrics[0] - metrics[1]) & METRIC_MASK
    if difference >= METRIC_HALF:
        difference = 4096 - difference
    return min(15, difference >> 5)


def soft_bit(entry):
    hard, reliability = entry
    return -reliability if hard else reliability


def equalizer_trace(buffer, start, taps, shift, clamp=True, bound=INPUT_BOUND, select=None):
    """Run the equalizer and keep the results of every step.

    select, best_state by default, gives the state whose row is read and
    the metric that sets the clamp two steps later.
    """
    select = select or best_state
    inputs = equalizer_inputs(buffer, start, shift, bound)
    table = expected_values(taps)
    metrics = [0] * 16
    rows = initial_rows()
    best = [0, 0]
    arguments = [None, None]
    steps = []
    decided = {}
    for n in range(BURST_SYMBOLS):
        branch = equalizer_branch_metrics(inputs[n], table, known_bit(n))
        limit = (best[-2] + 1024) & METRIC_MASK if clamp else None
        metrics, decisions, deltas = acs_step(metrics, branch, limit)
        rows = exchange_step(rows, decisions, deltas)
        state, metric = select(metrics)
        best.append(metric)
        arguments.append(state)
        steps.append({
            "input": inputs[n], "branch": branch, "metrics": metrics,
            "decisions": decisions, "deltas": deltas,
            "best_state": arguments[-3], "current_best_state": state,
        })
        if n >= 15:
            decided[n - 15] = rows[state][15]
    for i in range(15):
        decided[BURST_SYMBOLS - 1 - i] = rows[state][i]
    decided[BURST_SYMBOLS - 4] = (decided[BURST_SYMBOLS - 4][0], tail_reliability(metrics))
    return {
        "table": table,
        "steps": steps,
        "decided": [decided[n] for n in range(BURST_SYMBOLS)],
    }


def equalize(buffer, start, taps, shift, clamp=True, select=None):
    """Return the 78 soft bits c(0..77)."""
    decided = equalizer_trace(buffer, start, taps, shift, clamp, select=select)["decided"]
    return [soft_bit(decided[n]) for n in CODED_POSITIONS]


# decoder

def code_bits(beta):
    g0 = ((beta >> 4) ^ (beta >> 1) ^ beta) & 1
    g1 = ((beta >> 4) ^ (beta >> 3) ^ (beta >> 1) ^ beta) & 1
    return g0, g1


def cost(value, bit):
    return abs(value) if (value < 0) != bool(bit) else 0


def decoder_branch_metrics(first, second):
    metrics = []
    for beta in range(32):
        g0, g1 = code_bits(beta)
        metrics.append(cost(first, g0) + cost(second, g1))
    return metrics


def decoder_survivors(soft):
    """Return the 39 survivor words (bit s' is the decision of state s')."""
    metrics = [0] + [BRANCH_LIMIT] * 15
    words = []
    for k in range(39):
        branch = decoder_branch_metrics(soft[2 * k], soft[2 * k + 1])
        metrics, decisions, _ = acs_step(metrics, branch)
        words.append(sum(bit << state for state, bit in enumerate(decisions)))
    return words


def traceback(words):
    bits = [0] * len(words)
    state = 0
    for k in range(len(words) - 1, -1, -1):
        bits[k] = (state >> 3) & 1
        state = 2 * (state & 7) + ((words[k] >> state) & 1)
    return bits


def decode(soft):
    """Return u(0..38) from the 78 soft bits."""
    return traceback(decoder_survivors(soft))


# crc and sb entry

def crc_remainder(bits):
    remainder = 0
    for bit in bits:
        remainder = (remainder << 1) | bit
        if remainder >> 10:
            remainder ^= CRC_POLYNOMIAL
    return remainder


def crc_ok(u):
    return crc_remainder(u[:35]) == CRC_RESIDUE


def info_word(u):
    return sum(bit << k for k, bit in enumerate(u[:35]))


def sb_entry(tag, u, timing, stamp):
    information = 0
    for k in range(25):
        information |= u[k] << (24 - k)
    return (
        2 << 62 | (tag & 31) << 57 | int(crc_ok(u)) << 56
        | information << 31 | (timing & 127) << 24 | (stamp & 0xFFFFFF)
    )


def back_end(buffer, tag, stamp, headroom):
    correlations = correlate(buffer)
    start, taps, shift = estimate(buffer, headroom, correlations)
    soft = equalize(buffer, start, taps, shift)
    u = decode(soft)
    return sb_entry(tag, u, start - FIRST_OFFSET, stamp)


# report queue

QUEUE_DEPTH = 64
QUEUE_DROP_LEVEL = 62


class ReportQueue:
    def __init__(self):
        self.entries = []
        self.dropped = 0

    def offer_rssi(self, entry):
        if len(self.entries) >= QUEUE_DROP_LEVEL:
            self.dropped += 1
            return False
        self.entries.append(entry)
        return True

    def offer_sb(self, entry):
        if len(self.entries) >= QUEUE_DEPTH:
            return False
        self.entries.append(entry)
        return True

    def pop(self):
        return self.entries.pop(0)


# status word

def status_word(burst=0, latency=0, wait=0, sb_reports=0, crc_errors=0,
                refusals=0, rssi_drops=0, fc_drops=0):
    return (
        min(burst, 4095)
        | min(latency, 511) << 12
        | min(wait, 4095) << 21
        | (sb_reports & 255) << 33
        | (crc_errors & 255) << 41
        | min(refusals, 63) << 49
        | min(rssi_drops, 63) << 55
        | min(fc_drops, 7) << 61
    )


STATUS_TIMING_MASK = (1 << 33) - 1
STATUS_RSSI_DROP_MASK = 63 << 55
