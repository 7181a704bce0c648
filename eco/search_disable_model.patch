--- a/model/receiver.py
+++ b/model/receiver.py
@@ -100,6 +100,12 @@
     block: int = 32
     coherent: int = 5
     tap_headroom: int = 2
+    search_disable: bool = False
+
+    @property
+    def coherent_blocks(self):
+        """K as the core holds it, zero with the search disabled."""
+        return 0 if self.search_disable else self.coherent
 
     @classmethod
     def from_word(cls, word):
@@ -111,6 +117,7 @@
             block=4 * block,
             coherent=1 + ((word >> 39) & 7),
             tap_headroom=min((word >> 42) & 7, 3),
+            search_disable=bool(word >> 45 & 1),
         )
 
     def to_word(self):
@@ -120,6 +127,7 @@
             | (self.block // 4) << 35
             | (self.coherent - 1) << 39
             | self.tap_headroom << 42
+            | int(self.search_disable) << 45
         )
 
 
@@ -274,10 +282,10 @@
                     context.coh_cnt = 0
             elif not coherent:
                 context.coh_cnt = 0
-            elif context.coh_cnt + 1 == config.coherent:
+            elif (context.coh_cnt + 1) & 15 == config.coherent_blocks:
                 declare = True
             else:
-                context.coh_cnt += 1
+                context.coh_cnt = (context.coh_cnt + 1) & 7
 
             if declare:
                 result.declaration = (tag, context.lag_re, context.lag_im)
--- a/model/cases.py
+++ b/model/cases.py
@@ -10,9 +10,10 @@
 )
 from model.receiver import (
     DEFAULT_CONFIG_WORD, EXPIRY_FRAMES, FRAME_MODULUS, METRIC_HALF, METRIC_MASK, QUEUE_DEPTH, QUEUE_DROP_LEVEL,
-    RESERVED, STATUS_RSSI_DROP_MASK, STATUS_TIMING_MASK, Config, Context, FIRST_OFFSET, LAST_WINDOW,
-    WINDOW_SAMPLES, back_end, burst_shift, correlate, decode, equalize, estimate, frame_number,
-    frontend_beat, offset_energy, pack_beat, round_away, select_window, tap_sums, unpack_context, wrap,
+    CAPTURE, RESERVED, STATUS_RSSI_DROP_MASK, STATUS_TIMING_MASK, Config, Context, FIRST_OFFSET, LAST_WINDOW,
+    WINDOW_SAMPLES, back_end, block_coherent, burst_shift, correlate, decode, equalize, estimate,
+    frame_number, frontend_beat, offset_energy, pack_beat, round_away, sample_terms, select_window, tap_sums,
+    unpack_context, wrap,
 )
 from model.transmitter import (
     FRAME_SAMPLES, channel, fcch_burst, frame_bits, modulate, normal_burst, quantize, sch_burst,
@@ -514,9 +515,9 @@
     raise ScenarioError(f"no seed gives the intended outcomes: {last}")
 
 
-def config_word(rssi_log2=8, block=32, coherent=5, enable=0xFFFFFFFF, headroom=2, unused=0):
-    word = Config(enable, rssi_log2, block, coherent, headroom).to_word()
-    return word | unused << 45
+def config_word(rssi_log2=8, block=32, coherent=5, enable=0xFFFFFFFF, headroom=2, search=False, unused=0):
+    word = Config(enable, rssi_log2, block, coherent, headroom, search).to_word()
+    return word | unused << 46
 
 
 # scenarios
@@ -538,10 +539,10 @@
     return case
 
 
-def raw_config(enable=0xFFFFFFFF, window=4, block=8, coherent=4, headroom=2, unused=0):
+def raw_config(enable=0xFFFFFFFF, window=4, block=8, coherent=4, headroom=2, search=0, unused=0):
     """A configuration word from its field values, out-of-range ones included."""
     return (enable & 0xFFFFFFFF | window << 32 | block << 35 | coherent << 39 | headroom << 42
-            | unused << 45)
+            | search << 45 | unused << 46)
 
 
 def decoded_carriers(case, carriers):
@@ -680,9 +681,9 @@
     differ at H = 0 and H = 2.
     """
     first = raw_config(enable=0xFFFFFFFF & ~(1 << 5 | 1 << 9), window=6, block=1, coherent=2,
-                       headroom=1, unused=0x5A5A5)
-    second = raw_config(window=0, block=13, coherent=0, headroom=4, unused=0x7FFFF)
-    third = raw_config(headroom=0, unused=0x2AAAA)
+                       headroom=1, unused=0x2D2D2)
+    second = raw_config(window=0, block=13, coherent=0, headroom=4, unused=0x3FFFF)
+    third = raw_config(headroom=0, unused=0x15555)
 
     def detuned(offset_hz):
         return lambda rng: replace(random_radio(rng), offset_hz=offset_hz)
@@ -1566,3 +1567,279 @@
         return case
 
     return with_seeds(build, range(1400, 1440))
+
+
+# search disable
+
+SEARCH_BURSTS = ("normal", "fcch", "sch", "normal")
+
+
+def longest_coherent_run(carrier, config, beats=None):
+    """The longest run of coherent blocks from the carrier's first beat, in a search that never declares."""
+    previous = (0, 0)
+    sums = [0, 0, 0]
+    count = run = longest = 0
+    for index in range(carrier.length if beats is None else beats):
+        samples = carrier.samples[4 * index:4 * index + 4]
+        powers, lags_re, lags_im = sample_terms(previous, samples)
+        previous = samples[3]
+        sums = [sums[0] + sum(lags_re), sums[1] + sum(lags_im), sums[2] + sum(powers)]
+        count += 1
+        if count == config.block // 4:
+            run = run + 1 if block_coherent(*sums) else 0
+            longest = max(longest, run)
+            sums, count = [0, 0, 0], 0
+    return longest
+
+
+def search_carrier(seed, tag, lead, tail, part=0):
+    """A carrier streamed from lead samples before its FCCH to tail samples after it."""
+    rng = np.random.default_rng([seed, part, tag])
+    carrier = gsm_carrier(tag, rng, SEARCH_BURSTS, FRAME_SAMPLES - lead, random_radio(rng))
+    carrier.length = (lead + tail) // 4
+    return carrier
+
+
+def quiet_carrier(seed, tag, beats):
+    rng = np.random.default_rng([seed, tag])
+    carrier = gsm_carrier(tag, rng, ("normal",) * (beats // FRAME_BEATS + 1), 0, random_radio(rng))
+    carrier.length = beats
+    return carrier
+
+
+def contexts_of(schedule):
+    return {tag: unpack_context(*words) for tag, words in schedule.block.contexts.items()}
+
+
+def search_sweep():
+    """S set from the start, all 32 carriers through an FCCH and its SCH, at B = 32 and at B = 8.
+
+    The K fields are 3 and 7, so that K is 4 and 8 with S clear. At B = 8
+    the FCCH holds far more than eight coherent blocks, and coh_cnt wraps.
+    """
+    parts = ((8, 3, 4), (2, 7, 2))
+
+    def build(seed):
+        schedule = Schedule(seed)
+        for part, (block, field, window) in enumerate(parts):
+            word = raw_config(window=window, block=block, coherent=field, search=1)
+            config = Config.from_word(word)
+            schedule.ring_write(word)
+            carriers = [search_carrier(seed, tag, 16 + 5 * tag, 2452 + 392 + 48, part) for tag in range(32)]
+            cleared = replace(config, search_disable=False)
+            for carrier in carriers:
+                expect(standalone(carrier, cleared), f"search_sweep: carrier {carrier.tag} declares nothing with S clear")
+            if config.block == 8:
+                wraps = sum(longest_coherent_run(carrier, config) > 8 for carrier in carriers)
+                expect(wraps == 32, f"search_sweep: coh_cnt wraps on {wraps} carriers at B = 8")
+            round_robin(schedule, carriers, max(carrier.length for carrier in carriers))
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_sweep", schedule)
+        expect(not case.block.declarations and not case.fc and not sb_entries(case),
+               "search_sweep: a declaration with S set")
+        rssi = {entry >> 57 & 31 for entry in case.reports if entry >> 62 == 1}
+        expect(rssi == set(range(32)), "search_sweep: a carrier made no RSSI entry")
+        return case
+
+    return with_seeds(build, range(1500, 1540))
+
+
+def declares_from(carrier, config, first):
+    """Whether the carrier, alone from beat first on an invalid context, declares."""
+    context = Context()
+    for index in range(first, carrier.length):
+        result = frontend_beat(context, carrier.samples[4 * index:4 * index + 4], carrier.tag, 0, config,
+                               lambda tag: 0)
+        if result.declaration is not None:
+            return True
+    return False
+
+
+def search_set():
+    """Two loads that set S, each with the buffers in other stages, and one that clears it between them.
+
+    At the first load carrier 9 is capturing into buffer A, carrier 3 waits
+    for its SCH with buffer B and carrier 17 is the waiting carrier. At the
+    last load the burst of carrier 5 is in the back end, the buffer of
+    carrier 12 is full and carrier 20 waits. Both loads give K field 0, so
+    that K would be 1 if S were lost. No beat accepted after a load that
+    sets S declares, and only the two bursts of the last load report.
+    """
+    default = Config()
+    setting = raw_config(coherent=0, search=1)
+    cleared = Config.from_word(setting & ~(1 << 45))
+
+    def build(seed):
+        def planned(tag, lead):
+            return planned_carrier(tag, seed, default, lead, random_radio)
+
+        schedule = Schedule(seed)
+        capturing, reserved, waiting = planned(9, 60), planned(3, 860), planned(17, 1460)
+        waiting.length = waiting.declare_index + 300
+        group = [capturing, reserved, waiting]
+        while capturing.position < capturing.full_index - 48:
+            round_robin(schedule, group, 1)
+        contexts = contexts_of(schedule)
+        expect(contexts[9].state == CAPTURE and contexts[3].state == RESERVED
+               and schedule.block.capture.waiting == 17, "search_set: stages at the first load")
+        schedule.ring_write(setting)
+
+        fresh = search_carrier(seed, 25, 60, 400)
+        expect(declares_from(fresh, cleared, 0), "search_set: carrier 25 declares nothing with S clear")
+        round_robin(schedule, group + [fresh], reserved.length - reserved.position)
+        schedule.ring_write(DEFAULT_CONFIG_WORD)
+
+        first, second, refused = planned(5, 60), planned(12, 160), planned(20, 660)
+        refused.length = refused.declare_index + 200
+        group = [first, second, refused]
+        while second.position < second.length:
+            round_robin(schedule, group, 1)
+        capture = schedule.block.capture
+        full = {burst.tag: burst.full_time for burst in schedule.block.bursts}
+        load = schedule.next_time()
+        expect(capture.states == ["busy", "full"] and capture.waiting == 20 and load - full[5] < 600,
+               f"search_set: buffers {capture.states} and waiting carrier {capture.waiting} at the last load")
+        schedule.ring_write(setting)
+
+        late = search_carrier(seed, 28, 60, 400)
+        expect(declares_from(late, cleared, 0), "search_set: carrier 28 declares nothing with S clear")
+        round_robin(schedule, [refused, late], late.length)
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_set", schedule)
+
+        expect(outcomes(case) == [(9, True), (3, True), (17, False), (5, True), (12, True), (20, False)],
+               f"search_set: declarations {outcomes(case)}")
+        expect(decoded_carriers(case, [first, second]) == {5, 12}, "search_set: SCH decoding")
+        sb = sorted(time for time, _, entry in schedule.block.reports if entry >> 62 == 2)
+        expect(len(sb) == 2 and sb[0] > load, f"search_set: SB entries at {sb}, last load at {load}")
+        return case
+
+    return with_seeds(build, range(1600, 1640))
+
+
+def search_clear():
+    """A load that clears S after three coherent blocks of carrier 6's FCCH.
+
+    B = 8 and K = 2, so the blocks before the load would have declared. The
+    declaration comes from the K-th block after the load, which places the
+    window late by the part of the FCCH before the load, and the SCH still
+    decodes. Carrier 14's FCCH comes after the load.
+    """
+    clearing = raw_config(block=2, coherent=1)
+    setting = clearing | 1 << 45
+    config = Config.from_word(clearing)
+
+    def build(seed):
+        across = search_carrier(seed, 6, 60, 3000)
+        later = search_carrier(seed, 14, 400, 2452 + 392 + 48)
+        quiet = quiet_carrier(seed, 22, 800)
+        group = [across, later, quiet]
+        schedule = Schedule(seed)
+        schedule.ring_write(setting)
+        while contexts_of(schedule).get(6, Context()).coh_cnt < 3 and across.position < 40:
+            round_robin(schedule, group, 1)
+        expect(contexts_of(schedule)[6].coh_cnt == 3 and across.position * 4 < 60 + 5 * 8,
+               "search_clear: three coherent blocks of carrier 6's FCCH before the load")
+        schedule.ring_write(clearing)
+
+        first = across.position
+        declared = None
+        while any(carrier.position < carrier.length for carrier in group):
+            for carrier in group:
+                if carrier.position < carrier.length:
+                    known = len(schedule.block.declarations)
+                    schedule.beat(carrier)
+                    if carrier is across and declared is None and len(schedule.block.declarations) > known:
+                        declared = carrier.position - 1
+                        across.length = declared + 613 - 4 + 98 + 1
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_clear", schedule)
+
+        blocks = config.coherent * config.block // 4
+        expect(declared == first + blocks - 1, f"search_clear: carrier 6 declares at beat {declared}, load before {first}")
+        expect(outcomes(case) == [(6, True), (14, True)], f"search_clear: declarations {outcomes(case)}")
+        expect(decoded_carriers(case, [across, later]) == {6, 14}, "search_clear: SCH decoding")
+        return case
+
+    return with_seeds(build, range(1700, 1740))
+
+
+def search_ring_reset():
+    """A ring reset while S is set, after which the default word searches again.
+
+    Carrier 4's FCCH passes with S set, carrier 19's comes after the reset
+    and declares with K = 5 and B = 32, and carrier 11 is mid-window and
+    mid-block at the reset.
+    """
+    setting = raw_config(window=2, block=6, coherent=2, search=1)
+    before_beats = 110
+
+    def build(seed):
+        early = search_carrier(seed, 4, 60, 400)
+        expect(declares_from(early, Config.from_word(setting & ~(1 << 45)), 0),
+               "search_ring_reset: carrier 4 declares nothing with S clear")
+        late = planned_carrier(19, seed, Config(), 4 * before_beats + 200, random_radio)
+        late.length += 16
+        quiet = quiet_carrier(seed, 11, late.length)
+        group = [early, late, quiet]
+        schedule = Schedule(seed)
+        schedule.ring_write(setting)
+        round_robin(schedule, group, before_beats)
+        contexts = contexts_of(schedule)
+        expect(not schedule.block.declarations and contexts[11].rssi_cnt and contexts[11].blk_cnt,
+               "search_ring_reset: carrier 11 is not mid-window and mid-block at the reset")
+        schedule.emit(Event(RING_RESET, BEAT_GAP, length=3))
+        round_robin(schedule, group, late.length - before_beats)
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_ring_reset", schedule)
+
+        expect(case.block.config == Config(), "search_ring_reset: configuration after the reset")
+        expect(outcomes(case) == [(19, True)], f"search_ring_reset: declarations {outcomes(case)}")
+        expect(decoded_carriers(case, [late]) == {19}, "search_ring_reset: SCH decoding")
+        return case
+
+    return with_seeds(build, range(1800, 1840))
+
+
+def search_core_reset():
+    """A core reset while S is set; the word that the ring sends again keeps it.
+
+    Carrier 29's FCCH comes after the reset and would declare with S clear
+    (B = 40, K = 6). A beat of carrier 7 is offered during the reset and in
+    the first cycle after its rise.
+    """
+    setting = raw_config(window=3, block=10, coherent=5, search=1)
+    cleared = Config.from_word(setting & ~(1 << 45))
+    before_beats = 103
+
+    def build(seed):
+        early = search_carrier(seed, 7, 60, 4 * before_beats + 400)
+        late = search_carrier(seed, 29, 4 * before_beats + 200, 2452 + 392 + 48)
+        quiet = quiet_carrier(seed, 16, late.length)
+        expect(declares_from(early, cleared, 0) and declares_from(late, cleared, before_beats),
+               "search_core_reset: a carrier declares nothing with S clear")
+        group = [early, late, quiet]
+        schedule = Schedule(seed)
+        schedule.ring_write(setting)
+        round_robin(schedule, group, before_beats)
+        contexts = contexts_of(schedule)
+        expect(contexts[16].rssi_cnt and contexts[29].blk_cnt, "search_core_reset: carriers not mid-window at the reset")
+        schedule.drain()
+        frame = timer_value(schedule.now(early, early.position))
+        schedule.emit(Event(CORE_RESET, BEAT_GAP, tag=7, frame=frame, data=early.data(early.position), length=24))
+        known = len(schedule.block.reports)
+        round_robin(schedule, group, late.length - before_beats)
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_core_reset", schedule)
+
+        expect(case.block.config == Config.from_word(setting), "search_core_reset: configuration after the reset")
+        expect(not case.block.declarations and not case.fc, "search_core_reset: a declaration with S set")
+        expect(len(schedule.block.reports) > known, "search_core_reset: no RSSI entry after the reset")
+        return case
+
+    return with_seeds(build, range(1900, 1940))
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -29,10 +29,15 @@
     "queue_full": cases.queue_full,
     "timer_jumps": cases.timer_jumps,
     "timer_wrap": cases.timer_wrap,
+    "search_sweep": cases.search_sweep,
+    "search_set": cases.search_set,
+    "search_clear": cases.search_clear,
+    "search_ring_reset": cases.search_ring_reset,
+    "search_core_reset": cases.search_core_reset,
 }
 
 CYCLE_LIMITS = {"workload": 200_000, "aligned": 80_000, "fcch_offsets": 80_000, "marginal": 90_000,
-                "turns": 160_000}
+                "turns": 160_000, "search_sweep": 200_000}
 DEFAULT_LIMIT = 60_000
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,7 +12,7 @@
 
 from model import cases, make_cases, receiver
 from model.block import (
-    BEAT, DRAIN, EARLY, LATE, NOMINAL, RING_RESET, RING_WRITE, Block, CorrectionQueue, Event, ModelError,
+    BEAT, CORE_RESET, DRAIN, EARLY, LATE, NOMINAL, RING_RESET, RING_WRITE, Block, CorrectionQueue, Event, ModelError,
 )
 from model.receiver import (
     CAPTURE, CODED_POSITIONS, DEFAULT_CONFIG_WORD, EXPIRY_FRAMES, FRAME_MODULUS, RESERVED, TRAINING,
@@ -721,8 +721,9 @@
     assert DEFAULT_CONFIG_WORD == 0x0000_0A44_FFFF_FFFF
     assert Config.from_word(DEFAULT_CONFIG_WORD) == Config()
     assert Config().tap_headroom == 2
-    assert Config.from_word(DEFAULT_CONFIG_WORD | 0x7FFFF << 45) == Config()
+    assert Config.from_word(DEFAULT_CONFIG_WORD | 0x3FFFF << 46) == Config()
     assert Config().to_word() == DEFAULT_CONFIG_WORD
+    assert not Config().search_disable and Config().coherent_blocks == 5
 
 
 @pytest.mark.parametrize("value", range(8))
@@ -734,6 +735,83 @@
     assert config.to_word() == (word if value <= 3 else DEFAULT_CONFIG_WORD | 3 << 42)
 
 
+# search disable
+
+@pytest.mark.parametrize("search", (0, 1))
+@pytest.mark.parametrize("field", range(8))
+def test_search_disable_field(field, search):
+    word = DEFAULT_CONFIG_WORD & ~(7 << 39) | field << 39 | search << 45
+    config = Config.from_word(word)
+    assert config.search_disable == bool(search) and config.coherent == 1 + field
+    assert config.coherent_blocks == (0 if search else 1 + field)
+    assert config.to_word() == word
+    assert Config.from_word(word | 0x3FFFF << 46) == config
+    assert replace(config, search_disable=not search) != config
+
+
+def tone_run(config, beats):
+    context = Context()
+    results, counts = [], []
+    for index in range(beats):
+        results.append(frontend_beat(context, TONE[4 * (index % 2):4 * (index % 2) + 4], 0, index, config,
+                                     lambda tag: 0))
+        counts.append(context.coh_cnt)
+    return results, counts
+
+
+@pytest.mark.parametrize("coherent", (1, 8))
+def test_search_disable_declares_nothing_and_keeps_rssi(coherent):
+    config = Config(rssi_log2=4, block=8, coherent=coherent)
+    disabled, counts = tone_run(replace(config, search_disable=True), 40)
+    searching, _ = tone_run(config, 40)
+    assert not any(result.declaration or result.capture for result in disabled)
+    assert any(result.declaration for result in searching)
+    assert [result.rssi for result in disabled] == [result.rssi for result in searching]
+    assert counts[1::2] == [(block + 1) % 8 for block in range(20)]
+
+
+def test_load_that_clears_search_restarts_the_count():
+    setting = Config(block=8, coherent=2, search_disable=True)
+    block = Block(NOMINAL)
+    block.run(Event(RING_WRITE, 4, word=setting.to_word()))
+    tones = Tones(block)
+    for _ in range(11):
+        tones.beat(3, 0)
+    assert not block.declarations and unpack_context(*block.contexts[3]).coh_cnt == 5
+    block.run(Event(RING_WRITE, 4, word=replace(setting, search_disable=False).to_word()))
+    made = []
+    for _ in range(6):
+        tones.beat(3, 0)
+        made.append(len(block.declarations))
+    assert made == [0, 0, 0, 1, 1, 1]
+
+
+def test_ring_reset_clears_search_and_core_reset_keeps_it():
+    block = Block(NOMINAL)
+    block.run(Event(RING_WRITE, 4, word=Config(search_disable=True).to_word()))
+    block.run(Event(CORE_RESET, 4, length=24))
+    assert block.config.search_disable and block.config.coherent_blocks == 0
+    block.run(Event(RING_RESET, 4, length=3))
+    assert block.config == Config() and block.config.coherent_blocks == 5
+
+
+def ring_words(name):
+    words = []
+    for line in (make_cases.ROOT / name / "events.hex").read_text().split():
+        event = int(line, 16)
+        if event >> 152 == RING_WRITE:
+            words.append(event & (1 << 64) - 1)
+    return words
+
+
+@pytest.mark.parametrize("name", list(make_cases.BUILDERS))
+def test_only_search_cases_set_bit_45(name):
+    words = ring_words(name)
+    assert any(word >> 45 & 1 for word in words) == name.startswith("search_")
+    if name == "ring_status":
+        assert all(word >> 46 for word in words)
+
+
 # cases of the design review
 
 def decodes_with_fixed_shift(carrier, shift):
@@ -819,8 +897,8 @@
         steps = {(later - earlier) % (FRAME_MODULUS * 625) for (first, earlier), (second, later) in zip(beats, beats[1:])
                  if not any(first < jump <= second for jump in jumps)}
         assert max(steps, default=0) < FRAME_MODULUS * 625 // 2
-        # ring_status gives carriers 5 and 9 again in later groups
-        assert steps <= {1} or name in LAGGING or name == "ring_status" and min(steps) == 1
+        # ring_status gives carriers 5 and 9 again in later groups, and search_sweep every carrier
+        assert steps <= {1} or name in LAGGING or name in ("ring_status", "search_sweep") and min(steps) == 1
 
 
 @pytest.mark.parametrize("name", list(make_cases.BUILDERS))
