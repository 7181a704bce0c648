--- a/model/README.rst
+++ b/model/README.rst
@@ -412,3 +412,40 @@
 sample of an SCH of ``aligned`` between eight samples before its true
 position and one sample after it. The two bursts of one occasion carry
 timer values at most a detector block (eight beats) apart.
+
+Beats during a ring write
+-------------------------
+
+The testbench holds its events back for the whole of a ring write, so no
+event can place a beat next to the load. A case can therefore add
+``edge.hex`` to its folder. Its first line gives the ring write of the case
+that the beats belong to, the number of cycles from the last beat to the
+load and the number of corrections that the model expects the arctangent
+unit to hold at the load, and the following lines are beat events. The
+patched testbench gives these beats four cycles apart while that ring write
+shifts, timed to a load 157.5 ns after ``cfg_update`` rises, and the model
+takes them as the last beats before the load. The gaps that the model gives them are wide enough for
+its correction bound of 40 cycles, and ``arctangent_unit`` in
+``model/search_bounds.py`` follows the queue and the CORDIC cycle by cycle
+to find how many corrections the load meets.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 64 18
+
+   * - case
+     - content
+     - core cycles
+   * - ``search_queued``
+     - B = 8 and K = 2 with S clear, six carriers whose declaring beats are
+       the beats of ``edge.hex``, then a load that sets S 12 cycles after
+       the last of them, while the CORDIC holds the second correction and
+       the queue the other four; six corrections in all, five of them after
+       the load
+     - 5,616
+   * - ``search_held``
+     - ``rpt_ready`` low while the queue fills, two SB reports queued, the
+       third waiting in ``sb_result`` and two more bursts in the buffers at
+       a load that sets S; all five SB entries leave after the rise, and an
+       FCCH after the load declares nothing; RSSI drops allowed
+     - 57,869
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,7 +2,7 @@
 import sys
 from pathlib import Path
 
-from model import cases, faint_cases, tail_cases
+from model import cases, faint_cases, search_bounds, tail_cases
 from model.block import BEAT, CORE_RESET, ModelError
 
 ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -36,6 +36,8 @@
     "search_clear": cases.search_clear,
     "search_ring_reset": cases.search_ring_reset,
     "search_core_reset": cases.search_core_reset,
+    "search_held": search_bounds.search_held,
+    "search_queued": search_bounds.search_queued,
 }
 
 CYCLE_LIMITS = {"workload": 200_000, "aligned": 80_000, "fcch_offsets": 80_000, "marginal": 90_000,
@@ -65,6 +67,7 @@
         "meta.hex": [f"{value:08x}" for value in
                      (len(case.events), len(case.fc), len(case.reports), case.flags)],
     }
+    lines.update(getattr(case, "extra", {}))
     return {name: "\n".join(text) + "\n" for name, text in lines.items()}
 
 
--- a/model/search_bounds.py
+++ b/model/search_bounds.py
@@ -0,0 +1,188 @@
+import numpy as np
+
+from model.cases import (
+    BEAT_GAP, FLAG_RSSI_DROPS, QUEUE_DEPTH, Schedule, decoded_carriers, declares_from, expect, finish_case,
+    gsm_carrier, outcomes, planned_carrier, random_radio, raw_config, round_robin, search_carrier, with_seeds,
+)
+from model.receiver import Config, Context, frontend_beat
+
+EDGE_HEADER = 0xE0
+
+# cycles from a beat to its declaration, and the iterations of the CORDIC after its take
+DECLARATION_LATENCY = 5
+CORDIC_CYCLES = 15
+ARCTANGENT_QUEUE = 4
+
+
+def search_held():
+    """A load that sets S while rpt_ready is low and every stage behind the front end is taken.
+
+    Carriers 1 and 2 report into a queue that the RSSI entries have filled,
+    the report of carrier 3 waits in sb_result, and the bursts of carriers 4
+    and 6 hold both buffers, one of them possibly in correlation. The load
+    sets S with K field 0, carrier 27's FCCH follows it, and all five
+    reports leave once rpt_ready rises: three besides the two queued.
+    """
+    config = Config()
+    setting = raw_config(coherent=0, search=1)
+    cleared = Config.from_word(setting & ~(1 << 45))
+    quiet_tags = (8, 9, 10, 11)
+    settle = 6000
+
+    def build(seed):
+        early = [planned_carrier(tag, seed, config, lead, random_radio) for tag, lead in ((1, 60), (2, 92))]
+        later = [planned_carrier(tag, seed, config, lead, random_radio) for tag, lead in ((3, 60), (4, 76))]
+        last = planned_carrier(6, seed, config, 60, random_radio)
+        quiet = []
+        for tag in quiet_tags:
+            rng = np.random.default_rng([seed, tag])
+            quiet.append(gsm_carrier(tag, rng, ("normal",) * 4, 0, random_radio(rng)))
+
+        schedule = Schedule(seed, flags=FLAG_RSSI_DROPS)
+        schedule.ready(0)
+
+        # the queue fills while carriers 1 and 2 are captured
+        round_robin(schedule, early + quiet, early[0].full_index + 1)
+        round_robin(schedule, early[1:], early[1].full_index + 1 - early[1].position)
+
+        # carrier 3 declares into the buffer of carrier 1, carrier 4 into that of carrier 2
+        for carrier in later:
+            while carrier.position < carrier.declare_index:
+                schedule.beat(carrier)
+            while schedule.block.free_at(schedule.next_time()) < 1:
+                schedule.wait(BEAT_GAP)
+            schedule.beat(carrier)
+        opening = later[1].full_index - 97
+        while later[0].position < later[0].length:
+            schedule.beat(later[0])
+            if later[1].position < opening:
+                schedule.beat(later[1])
+        round_robin(schedule, later[1:], later[1].full_index + 1 - later[1].position)
+
+        # carrier 6 declares once the late model has released the buffer of carrier 3
+        while last.position < last.declare_index:
+            schedule.beat(last)
+        while schedule.block.free_at(schedule.next_time()) < 1:
+            schedule.wait(BEAT_GAP)
+        round_robin(schedule, [last], last.full_index + 1 - last.position)
+        schedule.wait(settle)
+        load = schedule.next_time()
+        full_at_load = len(schedule.block.bursts)
+        schedule.ring_write(setting)
+
+        fresh = search_carrier(seed, 27, 60, 400)
+        expect(declares_from(fresh, cleared, 0), "search_held: carrier 27 declares nothing with S clear")
+        round_robin(schedule, [fresh], fresh.length)
+        schedule.wait(settle)
+        schedule.ready(1)
+
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_held", schedule, early + later + [last])
+
+        tags = [carrier.tag for carrier in early + later + [last]]
+        expect(outcomes(case) == [(tag, True) for tag in tags], f"search_held: declarations {outcomes(case)}")
+        expect(decoded_carriers(case, early + later + [last]) == set(tags), "search_held: SCH decoding")
+        expect(full_at_load == 5, f"search_held: {full_at_load} bursts full at the load")
+        (fall, rise), = case.runs["late"].holds
+        rssi = [time for time, _, entry in case.runs["late"].reports if entry >> 62 == 1 and fall <= time < load]
+        expect(QUEUE_DEPTH + 2 < len(rssi), f"search_held: {len(rssi)} RSSI entries before the load")
+        return case
+
+    return with_seeds(build, range(2000, 2040))
+
+
+def arctangent_unit(declarations, load):
+    """Cycle by cycle as the RTL: declaration cycles in, (dropped, held at the load) out.
+
+    A declaration in the cycle that the CORDIC takes the head finds room even
+    when four wait. The load does not touch the queue.
+    """
+    queue = busy = step = dropped = held = 0
+    for cycle in range(min(declarations), load + 1):
+        if cycle == load:
+            held = queue + busy
+        take = queue > 0 and (not busy or step == CORDIC_CYCLES - 1)
+        last = busy and step == CORDIC_CYCLES - 1
+        push = cycle in declarations
+        if push and queue == ARCTANGENT_QUEUE and not take:
+            dropped += 1
+            push = False
+        queue += push - take
+        if take:
+            busy, step = 1, 0
+        elif busy:
+            busy, step = int(not last), step + 1
+    return dropped, held
+
+
+def declaring_beat(carrier, config):
+    """The first beat that declares, alone from an invalid context, or None."""
+    context = Context()
+    for index in range(carrier.length):
+        result = frontend_beat(context, carrier.samples[4 * index:4 * index + 4], carrier.tag, 0, config, lambda tag: 0)
+        if result.declaration is not None:
+            return index
+    return None
+
+
+def search_queued():
+    """A load that sets S while the arctangent unit holds five corrections.
+
+    Six carriers (B = 8, K = 2) reach their declaring beats in six
+    consecutive beat slots during the ring write, and the load follows the
+    last declaration while the CORDIC holds the second correction and the
+    queue the other four. The declaring beats are given in edge.hex, with
+    the number of cycles from the last of them to the load that the
+    testbench expects after the update. Beats after the load declare
+    nothing, and exactly the six corrections leave.
+    """
+    clearing = raw_config(window=4, block=2, coherent=1)
+    setting = raw_config(window=4, block=2, coherent=0, search=1)
+    config = Config.from_word(clearing)
+    tags = (2, 7, 12, 17, 22, 27)
+    lead = 12
+    after = 120
+
+    def build(seed):
+        carriers = [search_carrier(seed, tag, 40 + 8 * slot, 400) for slot, tag in enumerate(tags)]
+        declaring = [declaring_beat(carrier, config) for carrier in carriers]
+        expect(all(index is not None and index > 8 for index in declaring), f"search_queued: declaring beats {declaring}")
+        schedule = Schedule(seed)
+        schedule.ring_write(clearing)
+        while any(carrier.position < index for carrier, index in zip(carriers, declaring)):
+            for carrier, index in zip(carriers, declaring):
+                if carrier.position < index:
+                    schedule.beat(carrier)
+
+        # notional gaps: the testbench gives these beats four cycles apart, timed to the load
+        first_edge = len(schedule.events)
+        for carrier in carriers:
+            schedule.beat(carrier, gap=48)
+        edge = schedule.events[first_edge:]
+        expect(len(schedule.block.fc) == len(tags), "search_queued: not every declaring beat declares")
+        schedule.ring_write(setting)
+        load_index = len(schedule.events) - 1
+
+        for _ in range(after):
+            for carrier in carriers:
+                if carrier.position < carrier.length:
+                    schedule.beat(carrier)
+        schedule.drain()
+        schedule.status()
+        case = finish_case("search_queued", schedule)
+
+        expect(len(case.fc) == len(tags) and len(case.block.declarations) == len(tags),
+               f"search_queued: {len(case.fc)} corrections")
+        spacing = [4 * slot for slot in range(len(tags))]
+        load = spacing[-1] + lead
+        dropped, held = arctangent_unit({cycle + DECLARATION_LATENCY for cycle in spacing}, load)
+        expect(dropped == 0 and held == 5, f"search_queued: {dropped} dropped, {held} held at the load")
+
+        case.events = schedule.events[:first_edge] + schedule.events[load_index:]
+        case.events[first_edge].gap = BEAT_GAP
+        header = EDGE_HEADER << 152 | 2 << 48 | lead << 32 | held << 16 | len(edge)
+        case.extra = {"edge.hex": [f"{header:040x}"] + [f"{event.encode():040x}" for event in edge]}
+        return case
+
+    return with_seeds(build, range(2100, 2140))
--- a/tb/corvallis_bsic_tb.sv
+++ b/tb/corvallis_bsic_tb.sv
@@ -1280,4 +1280,7 @@
     end
   end
 
+  // beats that a case of release 1.2 gives during a ring write
+  search_edge u_search_edge ();
+
 endmodule
--- a/tests/bench/search_edge.sv
+++ b/tests/bench/search_edge.sv
@@ -0,0 +1,116 @@
+`timescale 1ns / 1ps
+
+// beats given during a ring write of the main bench, timed to the load that follows it
+module search_edge;
+
+  localparam int EDGE_SLOTS = 64;
+  localparam logic [7:0] KIND_HEADER = 8'he0;
+  localparam real SHIFT_NS = 64 * 50.0;
+
+  // The load comes about 157.5 ns after cfg_update rises: the ring takes the update on the next
+  // ring_clk edge and the request then crosses to clk. Up to one clk cycle either way only moves
+  // the load within the case's margin, which the watcher of the extra bench checks.
+  localparam real LOAD_DELAY_NS = 157.5;
+
+  logic [159:0] lines [EDGE_SLOTS];
+  string loaded_case = "";
+  bit active = 1'b0;
+  int write_index = 0;
+  int lead = 0;
+  int count = 0;
+
+  int write_shifts = 0;
+  bit capture_seen = 1'b0;
+  bit armed = 1'b0;
+  int posted = 0;
+  realtime predicted = 0.0;
+  realtime period_ns = 8.695;
+  realtime last_clock = 0.0;
+
+  task automatic check_given();
+    if (active && posted < count)
+      tb.fail($sformatf("search_edge: %0d of %0d edge beats given, ring write %0d never came", posted, count, write_index));
+  endtask
+
+  task automatic read_case();
+    int file;
+    string path = {tb.case_dir, "/edge.hex"};
+    check_given();
+    loaded_case = tb.case_dir;
+    active = 1'b0;
+    write_shifts = 0;
+    armed = 1'b0;
+    posted = 0;
+    file = $fopen(path, "r");
+    if (file == 0)
+      return;
+    $fclose(file);
+    for (int i = 0; i < EDGE_SLOTS; i++)
+      lines[i] = '1;
+    $readmemh(path, lines);
+    if (lines[0][159:152] != KIND_HEADER || lines[0][15:0] == 0 || lines[0][15:0] >= EDGE_SLOTS) begin
+      tb.fail($sformatf("%s has no header line", path));
+      return;
+    end
+    write_index = lines[0][63:48];
+    lead = lines[0][47:32];
+    count = lines[0][15:0];
+    for (int i = 1; i <= count; i++)
+      if ($isunknown(lines[i]) || lines[i] === '1 || lines[i][159:152] != 8'h00)
+        tb.fail($sformatf("%s line %0d is not a beat", path, i + 1));
+    active = 1'b1;
+    $display("search_edge: %0d beats in ring write %0d, the last %0d cycles before the load", count, write_index, lead);
+  endtask
+
+  always @(posedge tb.cfg_capture)
+    capture_seen = 1'b1;
+
+  // a shift without a capture before it is a ring write
+  always @(posedge tb.cfg_shift) begin
+    if (active && !capture_seen) begin
+      write_shifts++;
+      if (write_shifts == write_index) begin
+        predicted = $realtime + SHIFT_NS + LOAD_DELAY_NS;
+        armed = 1'b1;
+      end
+    end
+    capture_seen = 1'b0;
+  end
+
+  always @(posedge tb.clk) begin
+    if (last_clock > 0.0)
+      period_ns = $realtime - last_clock;
+    last_clock = $realtime;
+
+    if (tb.case_dir != loaded_case)
+      read_case();
+
+    if (active && tb.rst_n === 1'b1) begin
+      // beat i goes out 4 (count - 1 - i) cycles before the last, which leads the load
+      if (armed && posted < count) begin
+        automatic int remaining = $rtoi((predicted - $realtime) / period_ns + 0.5);
+        if (remaining == lead + 4 * (count - 1 - posted) + 1) begin
+          automatic logic [127:0] args = lines[posted + 1][127:0];
+          tb.posted_tag = args[124:120];
+          // the frame moves with the rest of the case when the bench shifts its timer
+          tb.posted_frame = {args[119:106] + tb.timer_shift, args[105:96]};
+          tb.posted_jump = 1'b0;
+          tb.posted_data = args[95:0];
+          tb.beat_posted = 1'b1;
+          tb.beats_sent++;
+          posted++;
+          if (posted == count)
+            armed = 1'b0;
+        end
+        else if (remaining < lead + 4 * (count - 1 - posted) + 1)
+          tb.fail($sformatf("search_edge: edge beat %0d missed its cycle, %0d cycles before the load", posted + 1, remaining));
+      end
+    end
+  end
+
+  final
+    if (active && posted < count)
+      $display("BENCH FAIL: search_edge: %0d of %0d edge beats given, ring write %0d never came", posted, count, write_index);
+
+endmodule
+
--- a/tests/bench/search_watch.sv
+++ b/tests/bench/search_watch.sv
@@ -0,0 +1,160 @@
+`timescale 1ns / 1ps
+
+// what a load that sets S leaves behind the front end, and no declaration after it
+
+// Taps bound to the units put their signals here. The mutant check simulates a
+// flattened design with no unit to bind to, and the watcher then judges nothing.
+package search_watch_pkg;
+  logic       search;
+  logic       cfg_load;
+  logic       decl_valid;
+  logic [2:0] queue_count;
+  logic       cordic_busy;
+  logic       sb_waiting;
+  logic       front_busy;
+  logic [1:0] full_waiting;
+  int         taps = 0;
+endpackage
+
+module search_ring_tap (
+  input logic search,
+  input logic cfg_load
+);
+  initial search_watch_pkg::taps++;
+  always_comb begin
+    search_watch_pkg::search = search;
+    search_watch_pkg::cfg_load = cfg_load;
+  end
+endmodule
+
+module search_cordic_tap (
+  input logic       decl_valid,
+  input logic [2:0] queue_count,
+  input logic       busy
+);
+  initial search_watch_pkg::taps++;
+  always_comb begin
+    search_watch_pkg::decl_valid = decl_valid;
+    search_watch_pkg::queue_count = queue_count;
+    search_watch_pkg::cordic_busy = busy;
+  end
+endmodule
+
+module search_result_tap (
+  input logic sb_valid
+);
+  initial search_watch_pkg::taps++;
+  always_comb search_watch_pkg::sb_waiting = sb_valid;
+endmodule
+
+module search_sequencer_tap (
+  input logic       front_busy,
+  input logic [1:0] waiting
+);
+  initial search_watch_pkg::taps++;
+  always_comb begin
+    search_watch_pkg::front_busy = front_busy;
+    search_watch_pkg::full_waiting = waiting;
+  end
+endmodule
+
+module search_watch (
+  input logic clk,
+  input logic rst_n
+);
+
+  localparam int TAPS = 4;
+
+  logic       cfg_load;
+  logic       search;
+  logic       decl_valid;
+  logic [2:0] queue_count;
+  logic       cordic_busy;
+  logic       sb_waiting;
+  logic       front_busy;
+  logic [1:0] full_waiting;
+
+  always_comb begin
+    cfg_load = search_watch_pkg::cfg_load;
+    search = search_watch_pkg::search;
+    decl_valid = search_watch_pkg::decl_valid;
+    queue_count = search_watch_pkg::queue_count;
+    cordic_busy = search_watch_pkg::cordic_busy;
+    sb_waiting = search_watch_pkg::sb_waiting;
+    front_busy = search_watch_pkg::front_busy;
+    full_waiting = search_watch_pkg::full_waiting;
+  end
+
+  bit searching = 1'b0;
+  int loads = 0;
+  int most_corrections = 0;
+  int most_stages = 0;
+
+  always @(posedge clk)
+    if (rst_n !== 1'b1)
+      searching = 1'b0;
+    else begin
+      if (searching && decl_valid === 1'b1)
+        tb.fail("search_watch: a declaration at or after a load that sets S");
+      if (cfg_load === 1'b1) begin
+        searching = search === 1'b1;
+        if (searching) begin
+          automatic int corrections = int'(queue_count) + int'(cordic_busy);
+          automatic int stages = int'(sb_waiting) + int'(front_busy) + int'(full_waiting[0]) + int'(full_waiting[1]);
+          loads++;
+          $display("search_watch: load that sets S (test %s): %0d corrections in the arctangent unit (%0d queued), %0d SB stages taken (waiting report %b, correlation %b, full buffers %b)",
+                   tb.test_name, corrections, queue_count, stages, sb_waiting, front_busy, full_waiting);
+          if (corrections > 5 || stages > 3)
+            tb.fail($sformatf("search_watch: %0d corrections and %0d SB stages at a load that sets S", corrections, stages));
+          if (corrections > most_corrections)
+            most_corrections = corrections;
+          if (stages > most_stages)
+            most_stages = stages;
+        end
+      end
+    end
+
+  // the run names the figures that its cases must reach
+  final begin
+    int corrections;
+    int stages;
+    if (search_watch_pkg::taps == 0)
+      $display("search_watch: the design is flattened, so no load was watched");
+    else begin
+      if (search_watch_pkg::taps != TAPS)
+        $display("BENCH FAIL: search_watch: %0d of %0d unit taps are bound", search_watch_pkg::taps, TAPS);
+      if ($value$plusargs("corrections=%d", corrections) && most_corrections != corrections)
+        $display("BENCH FAIL: search_watch: at most %0d corrections at a load that sets S, the run expects %0d",
+                 most_corrections, corrections);
+      if ($value$plusargs("sb_stages=%d", stages) && most_stages != stages)
+        $display("BENCH FAIL: search_watch: at most %0d SB stages at a load that sets S, the run expects %0d", most_stages,
+                 stages);
+    end
+  end
+
+endmodule
+
+bind corvallis_bsic search_watch u_search_watch (
+  .clk   (clk),
+  .rst_n (rst_n)
+);
+
+bind config_ring search_ring_tap u_search_ring_tap (
+  .search   (transfer_word[45]),
+  .cfg_load (cfg_load)
+);
+
+bind arctan_cordic search_cordic_tap u_search_cordic_tap (
+  .decl_valid  (decl_valid),
+  .queue_count (queue_count),
+  .busy        (busy)
+);
+
+bind sb_result search_result_tap u_search_result_tap (
+  .sb_valid (sb_valid)
+);
+
+bind burst_sequencer search_sequencer_tap u_search_sequencer_tap (
+  .front_busy (front_busy),
+  .waiting    (waiting)
+);
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -897,8 +897,11 @@
         steps = {(later - earlier) % (FRAME_MODULUS * 625) for (first, earlier), (second, later) in zip(beats, beats[1:])
                  if not any(first < jump <= second for jump in jumps)}
         assert max(steps, default=0) < FRAME_MODULUS * 625 // 2
-        # ring_status gives carriers 5 and 9 again in later groups, and search_sweep every carrier
-        assert steps <= {1} or name in LAGGING or name in ("ring_status", "search_sweep") and min(steps) == 1
+        # ring_status gives carriers 5 and 9 again in later groups, and search_sweep every carrier;
+        # search_held and search_queued stream carriers behind one another, and search_queued
+        # gives its declaring beats in edge.hex, outside the events
+        assert steps <= {1} or name in LAGGING + ("search_held", "search_queued") or \
+            name in ("ring_status", "search_sweep") and min(steps) == 1
 
 
 @pytest.mark.parametrize("name", list(make_cases.BUILDERS))
