from collections import deque
from dataclasses import dataclass

from model.receiver import (
    DEFAULT_CONFIG_WORD, Config, CaptureControl, WINDOW_SAMPLES, back_end, cordic,
    fc_word, frame_number, frontend_words, status_word, unpack_beat,
)

BEAT, RING_WRITE, CORE_RESET, RING_RESET, DRAIN, STATUS, READY, END = (
    0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0xFF)

CLOCK_NS = 8.695
RING_NS = 50.0
SETTLE_CYCLES = round(3000 / CLOCK_NS)
IDLE_CYCLES = 200
RING_WRITE_CYCLES = (700, 800)
STATUS_CYCLES = (380, 460)

# a correction is taken to leave within 40 cycles of its turn
FC_SERVICE_CYCLES = 40

CORDIC_CYCLES = 15
FC_QUEUE = 4

HELD_REPORTS = 3


@dataclass(frozen=True)
class Timing:
    backend_cycles: int
    beat_cycles: int
    full_delay: int
    declaration_delay: int
    report_delay: int
    slow_events: bool
    ready_stall: bool


# The cycle count of the back end is not modelled. LATE releases buffers as late as
# possible against the events and EARLY as early as possible, and a case is kept
# only when both give the same outputs. A beat may take one cycle more when the
# testbench counts its gap from the cycle after the beat. While rpt_ready is low,
# LATE stops the back end behind the third SB report of the hold, as if the RSSI
# reports had already filled the queue, and hands over the next burst only when
# rpt_ready rises. EARLY never stops it.
LATE = Timing(backend_cycles=3600, beat_cycles=0, full_delay=12, declaration_delay=0,
              report_delay=600, slow_events=False, ready_stall=True)
EARLY = Timing(backend_cycles=950, beat_cycles=1, full_delay=0, declaration_delay=12,
               report_delay=0, slow_events=True, ready_stall=False)
NOMINAL = Timing(backend_cycles=1900, beat_cycles=0, full_delay=6, declaration_delay=6,
                 report_delay=200, slow_events=False, ready_stall=False)


@dataclass
class Event:
    kind: int
    gap: int = 0
    tag: int = 0
    frame: int = 0
    data: int = 0
    word: int = 0
    length: int = 0
    mask: int = 0
    expected: int = 0
    level: int = 0
    jump: bool = False

    def encode(self):
        if self.kind == BEAT:
            # bit 125 declares a timer jump before the beat
            arguments = (int(self.jump) << 125 | (self.tag & 31) << 120 | (self.frame & 0xFFFFFF) << 96
                         | self.data)
        elif self.kind == RING_WRITE:
            arguments = self.word
        elif self.kind == CORE_RESET:
            # the beat offered during the reset shares bits 31:0 with the length
            beat = (self.data & ((1 << 96) - 1)) >> 32 << 32
            arguments = ((self.tag & 31) << 120 | (self.frame & 0xFFFFFF) << 96 | beat
                         | self.length & 0xFFFFFFFF)
        elif self.kind == RING_RESET:
            arguments = self.length
        elif self.kind == STATUS:
            arguments = self.mask << 64 | self.expected
        elif self.kind == READY:
            arguments = self.level & 1
        else:
            arguments = 0
        return self.kind << 152 | (self.gap & 0xFFFFFF) << 128 | arguments


@dataclass
class Burst:
    buffer: int
    tag: int
    stamp: int
    full_time: int
    window: list = None
    release_time: int = None


class ModelError(Exception):
    pass


class CorrectionQueue:
    """The arctangent unit's queue and CORDIC, cycle by cycle.

    A declaration comes a fixed time after its beat's read slot, and the
    slots come every four cycles at a phase that a case does not fix, so the
    queue is followed for all four phases and the outcome must not depend on
    it. The testbench keeps the exact spacing of beats and ready events
    only. Every other event lasts far longer than the 75 cycles in which a
    full queue empties, so it restarts the queue.
    """

    def __init__(self):
        self.restart()

    def restart(self):
        # per phase: last cycle followed, declarations waiting, CORDIC busy, its step
        self.phases = [(None, 0, False, 0) for _ in range(4)]

    @staticmethod
    def follow(state, cycle):
        last, waiting, busy, step = state
        if last is None or (waiting == 0 and not busy):
            last = cycle - 1
        pushed = False
        for edge in range(last + 1, cycle + 1):
            take = waiting > 0 and (not busy or step == CORDIC_CYCLES - 1)
            pushed = edge == cycle and (waiting < FC_QUEUE or take)
            waiting += pushed - take
            if take:
                busy, step = True, 0
            elif busy:
                busy, step = step != CORDIC_CYCLES - 1, step + 1
        return (cycle, waiting, busy, step), pushed

    def offer(self, time, tag):
        """Queue the declaration of a beat given at time; False when it is dropped."""
        outcomes = set()
        for phase, state in enumerate(self.phases):
            self.phases[phase], pushed = self.follow(state, time + (phase - time) % 4)
            outcomes.add(pushed)
        if len(outcomes) > 1:
            raise ModelError(f"whether the correction of carrier {tag} is dropped depends on the read slots' phase")
        return outcomes.pop()


class Block:
    def __init__(self, timing=NOMINAL):
        self.timing = timing
        self.end = 0
        self.ring_word = DEFAULT_CONFIG_WORD
        self.reports = []
        self.fc = []
        self.declarations = []
        self.statuses = []
        self.fc_done = []
        self.exact_time = 0
        self.expiries = []
        self.bursts = []
        self.holds = []
        self.held_since = None
        self.held_reports = 0
        self.reset_core()
        self.load(self.ring_word)

    # core state

    def reset_core(self):
        self.config = None
        self.contexts = {}
        self.capture = CaptureControl()
        self.buffers = [[(0, 0)] * WINDOW_SAMPLES for _ in range(2)]
        self.stamps = [0, 0]
        self.full = deque()
        self.active = None
        self.backend_free = 0
        self.sb_reports = 0
        self.crc_errors = 0
        self.fc_drops = 0
        self.corrections = CorrectionQueue()

    def load(self, word):
        self.config = Config.from_word(word)
        self.contexts.clear()
        self.capture.restart()

    # back end

    def stalled(self):
        return (self.timing.ready_stall and self.held_since is not None
                and self.held_reports >= HELD_REPORTS)

    def advance(self, time):
        while True:
            if self.active is None and self.full:
                burst = self.full[0]
                start = max(burst.full_time, self.backend_free)
                if start > time or self.stalled():
                    return
                self.full.popleft()
                self.capture.hand_over(burst.buffer)
                burst.release_time = start + self.timing.backend_cycles
                self.active = burst
                if self.held_since is not None:
                    self.held_reports += 1
                entry = back_end(self.buffers[burst.buffer], burst.tag, burst.stamp,
                                 self.config.tap_headroom)
                self.sb_reports += 1
                self.crc_errors += 0 if entry >> 56 & 1 else 1
                self.reports.append((burst.release_time + self.timing.report_delay,
                                     len(self.reports), entry))
            elif self.active is not None and self.active.release_time <= time:
                self.capture.release(self.active.buffer)
                self.backend_free = self.active.release_time
                self.active = None
            else:
                return

    def pending_until(self):
        """Time by which every burst now full has been reported."""
        times = [time for time, _, _ in self.reports] + self.fc_done + [0]
        free = self.backend_free
        if self.active is not None:
            free = self.active.release_time
        for burst in self.full:
            free = max(burst.full_time, free) + self.timing.backend_cycles
            times.append(free + self.timing.report_delay)
        return max(times)

    def busy(self):
        return self.active is not None or bool(self.full)

    def free_at(self, time):
        self.advance(time + self.timing.declaration_delay)
        return self.capture.free_count()

    # front end

    def reserve(self, tag, frame, time):
        free, waiting = self.capture.free_count(), self.capture.waiting
        buffer = self.capture.request(tag, frame)
        self.declarations.append((tag, buffer is not None, self.capture.waiting, free, waiting, time))
        return buffer

    def arctangent(self, tag, lag_re, lag_im, time):
        if not self.corrections.offer(self.exact_time, tag):
            self.fc_drops += 1
            return
        start = max([time] + [done for done in self.fc_done if done > time])
        self.fc_done.append(start + FC_SERVICE_CYCLES)
        self.fc.append(fc_word(tag, cordic(lag_re, lag_im)))

    def beat(self, time, tag, frame, data):
        declaration_time = time + self.timing.declaration_delay
        self.advance(declaration_time)
        if self.config is None or not (self.config.enable >> tag) & 1:
            return
        waiting = self.capture.waiting
        if self.capture.expire(frame_number(frame)):
            self.expiries.append((waiting, tag, time))
        self.contexts[tag], result = frontend_words(
            self.contexts.get(tag), unpack_beat(data), tag, frame, self.config,
            lambda carrier: self.reserve(carrier, frame_number(frame), declaration_time))
        if result.rssi is not None:
            self.reports.append((time, len(self.reports), result.rssi))
        if result.declaration is not None:
            self.arctangent(*result.declaration, declaration_time)
        if result.capture is not None:
            buffer, index, captured, stamp = result.capture
            self.buffers[buffer][4 * index:4 * index + 4] = captured
            if index == 0:
                self.stamps[buffer] = stamp
        if result.full is not None:
            self.capture.fill(result.full)
            self.full.append(Burst(result.full, tag, self.stamps[result.full],
                                   time + self.timing.full_delay, list(self.buffers[result.full])))
            self.bursts.append(self.full[-1])

    # events

    def duration(self, fast, slow):
        return slow if self.timing.slow_events else fast

    def set_ready(self, level, time):
        if level:
            if self.stalled():
                self.backend_free = max(self.backend_free, time)
            if self.held_since is not None:
                self.holds.append((self.held_since, time))
            self.held_since = None
        elif self.held_since is None:
            self.held_since = time
            self.held_reports = sum(1 for made, _, entry in self.reports
                                    if entry >> 62 == 2 and made >= time)

    def status_word(self):
        return status_word(sb_reports=self.sb_reports, crc_errors=self.crc_errors,
                           refusals=self.capture.refusals, fc_drops=self.fc_drops)

    def run(self, event):
        """Apply one event; a drain or end with gap None gets the gap it needs."""
        if event.gap is None:
            self.advance(self.end)
            event.gap = max(IDLE_CYCLES, self.pending_until() - self.end + 1)
        start = self.end + event.gap
        self.advance(start)
        self.exact_time += event.gap
        if event.kind not in (BEAT, READY):
            self.corrections.restart()
        if self.held_since is not None and event.kind in (CORE_RESET, DRAIN, STATUS, END):
            raise ModelError(f"event {event.kind:02x} at cycle {start} while rpt_ready is low")

        if event.kind == BEAT:
            self.beat(start, event.tag, event.frame, event.data)
            self.end = start + self.timing.beat_cycles

        elif event.kind == RING_WRITE:
            self.check_headroom(event.word, start)
            self.ring_word = event.word
            self.load(event.word)
            self.end = start + self.duration(*RING_WRITE_CYCLES)

        elif event.kind == CORE_RESET:
            if self.busy() or self.pending_until() > start:
                raise ModelError(f"core reset at cycle {start} would lose outputs")
            self.reset_core()
            self.load(self.ring_word)
            self.end = start + event.length + self.duration(SETTLE_CYCLES, SETTLE_CYCLES + 60)

        elif event.kind == RING_RESET:
            self.ring_reset(event.length, start)

        elif event.kind in (DRAIN, END):
            self.advance(10 ** 9)
            self.end = max(start, self.pending_until()) + IDLE_CYCLES

        elif event.kind == STATUS:
            if self.busy() or self.pending_until() > start:
                raise ModelError(f"status check at cycle {start} precedes back-end outputs")
            self.statuses.append(self.status_word())
            self.end = start + self.duration(*STATUS_CYCLES)

        elif event.kind == READY:
            self.set_ready(event.level & 1, start)
            self.end = start

    def ring_reset(self, length, start):
        """Restore the default word, which the core loads after the release.

        A load that the reset cuts is taken whole, with the word that was
        sent, or not at all, and the default transfer after the release
        replaces either. Both ways end with the default word and restarted
        carriers before the next event, so the reset is taken at any gap
        after a ring write.
        """
        self.check_headroom(DEFAULT_CONFIG_WORD, start)
        self.ring_word = DEFAULT_CONFIG_WORD
        self.load(self.ring_word)
        ring_cycles = length * RING_NS / CLOCK_NS
        self.end = start + round(ring_cycles) + self.duration(SETTLE_CYCLES, SETTLE_CYCLES + 60)

    def check_headroom(self, word, time):
        # the model takes the headroom at the handover, the block when the estimate is registered
        if self.busy() and Config.from_word(word).tap_headroom != self.config.tap_headroom:
            raise ModelError(f"tap headroom changes at cycle {time} while a burst is full or in the back end")

    def report_entries(self):
        return [entry for _, _, entry in sorted(self.reports)]
