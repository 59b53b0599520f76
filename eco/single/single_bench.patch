diff --git a/tb/jst_ref_pkg.sv b/tb/jst_ref_pkg.sv
index 7cef22f..8ff4ab0 100644
--- a/tb/jst_ref_pkg.sv
+++ b/tb/jst_ref_pkg.sv
@@ -32,6 +32,9 @@ package jst_ref_pkg;
   localparam int CONTROL_PJ_ENABLE = 1 << 1;
   localparam int CONTROL_CAL_START = 1 << 8;
   localparam int CONTROL_ERROR_CLEAR = 1 << 9;
+  localparam int CONTROL_SINGLE = 1 << 7;
+  localparam int CONTROL_ARM = 1 << 10;
+  localparam int STATUS_ARMED = 1 << 7;
 
   localparam int MAX_TRACKERS = 5;
   localparam int LMS_DELAY = 6;
@@ -55,8 +58,22 @@ package jst_ref_pkg;
     int mu_shift;
     int fcw[MAX_TRACKERS];
     int holdoff;
+    bit single;
   } config_t;
 
+  // One possible single-shot state. The edge at which a control write takes
+  // effect is open within its window, so the model keeps a state for each
+  // edge that it may be and drops those that the port rules out.
+  typedef struct {
+    bit single;
+    bit armed;
+    longint effect;             // edge of the control write in flight, -1 when none
+    bit next_single;
+    bit next_arm;
+    longint changed;            // last edge at which the armed bit of status changed
+    bit met;                    // a re-arm took effect in the edge of a disarming strobe
+  } shot_t;
+
   // Everything one record changes, so that a record can be judged before
   // it is committed to the model's state.
   typedef struct {
@@ -165,13 +182,14 @@ package jst_ref_pkg;
     settings.mu_shift = 16;
     for (int t = 0; t < MAX_TRACKERS; t++) settings.fcw[t] = 0;
     settings.holdoff = 0;
+    settings.single = 0;
     return settings;
   endfunction
 
   // Value read back from a configuration register
   function automatic bit [31:0] config_register(config_t settings, int address, int trackers);
     case (address)
-      ADDR_CONTROL: return {30'd0, settings.pj_enable, settings.trig_enable};
+      ADDR_CONTROL: return {24'd0, settings.single, 5'd0, settings.pj_enable, settings.trig_enable};
       ADDR_CAL_CONFIG: return 32'(settings.cal_k);
       ADDR_TIE_CONFIG: return 32'(settings.tie_shift);
       ADDR_DDJ_CONFIG: return 32'((settings.min_count << 8) | settings.s_max);
@@ -197,6 +215,7 @@ package jst_ref_pkg;
       ADDR_CONTROL: begin
         next.trig_enable = data[0];
         next.pj_enable = data[1];
+        next.single = data[7];
       end
       ADDR_CAL_CONFIG: next.cal_k = int'(data[2:0]);
       ADDR_TIE_CONFIG: next.tie_shift = int'(data[3:0]);
@@ -262,6 +281,11 @@ package jst_ref_pkg;
     longint hold_short;         // last cycle of its holdoff, for the shorter of the lengths it may take
     longint hold_long;
 
+    // SINGLE SHOT
+    shot_t shots[$];
+    longint shot_floor;         // latest edge up to which a write has been applied without a record
+    bit shot_late;              // a record was judged at or before that edge
+
     function new(int trackers_built);
       real angle;
       trackers = trackers_built;
@@ -298,6 +322,9 @@ package jst_ref_pkg;
       strobe_cycle = -1;
       hold_short = -1;
       hold_long = -1;
+      shots.delete();
+      shots.push_back('{single: 0, armed: 0, effect: -1, next_single: 0, next_arm: 0, changed: -1, met: 0});
+      shot_floor = -1;
       align();
     endfunction
 
@@ -585,6 +612,162 @@ package jst_ref_pkg;
       return int'(hold_long - strobe_cycle);
     endfunction
 
+    // SINGLE SHOT
+    // A state as seen by a strobe in the given edge. A write applies to the
+    // edges after its own, so a strobe in that edge still sees the old state.
+    function shot_t shot_at(shot_t state, longint cycle);
+      bit visible;
+      if (state.effect < 0 || state.effect >= cycle) return state;
+      visible = state.single && state.armed;
+      state.single = state.next_single;
+      if (state.next_arm) state.armed = 1;
+      if ((state.single && state.armed) != visible) state.changed = state.effect;
+      state.effect = -1;
+      return state;
+    endfunction
+
+    function bit shot_allows(shot_t state, longint cycle);
+      state = shot_at(state, cycle);
+      return !state.single || state.armed;
+    endfunction
+
+    // Outcome of a trigger whose strobe would fall in an edge from first to last
+    function int shot_outcome(longint first, longint last);
+      bit given;
+      bit suppressed;
+      given = 0;
+      suppressed = 0;
+      foreach (shots[i]) begin
+        if (shot_allows(shots[i], first)) given = 1;
+        else suppressed = 1;
+        if (shot_allows(shots[i], last)) given = 1;
+        else suppressed = 1;
+      end
+      if (given && suppressed) return STROBE_EITHER;
+      return given ? STROBE_GIVEN : STROBE_SUPPRESSED;
+    endfunction
+
+    // Applies the writes that took effect before the given edge and merges
+    // the states that no longer differ
+    function void shot_settle(longint cycle);
+      shot_t merged[$];
+      bit found;
+      if (cycle <= shot_floor) shot_late = 1;
+      foreach (shots[i]) begin
+        shots[i] = shot_at(shots[i], cycle);
+        found = 0;
+        foreach (merged[j]) begin
+          if (!found && merged[j].effect < 0 && shots[i].effect < 0 && merged[j].single == shots[i].single
+              && merged[j].armed == shots[i].armed && merged[j].met == shots[i].met) begin
+            if (shots[i].changed > merged[j].changed) merged[j].changed = shots[i].changed;
+            found = 1;
+          end
+        end
+        if (!found) merged.push_back(shots[i]);
+      end
+      shots = merged;
+    endfunction
+
+    // A control write whose frame ended at the ring_clk edge after the given
+    // core edge, taking effect within the given number of edges after it.
+    // Only a write that arms or changes single spreads the states.
+    function void shot_write(longint frame_end, bit single, bit arm, int window);
+      shot_t spread[$];
+      shot_t state;
+      foreach (shots[i]) begin
+        if (shots[i].effect >= 0 && shots[i].effect > shot_floor) shot_floor = shots[i].effect;
+      end
+      shot_settle(frame_end + 1);
+      foreach (shots[i]) begin
+        state = shots[i];
+        if (!arm && state.single == single) begin
+          spread.push_back(state);
+          continue;
+        end
+        state.next_single = single;
+        state.next_arm = arm;
+        for (int delay = 1; delay <= window; delay++) begin
+          state.effect = frame_end + delay;
+          spread.push_back(state);
+        end
+      end
+      shots = spread;
+    endfunction
+
+    // A strobe in the given edge keeps the states that allow it and disarms
+    // those with single at 1. A re-arm that takes effect in the same edge
+    // wins, so the block stays armed. Returns 0 when no state allows the
+    // strobe, and then disarms them all.
+    function bit shot_given(longint cycle);
+      shot_t kept[$];
+      shot_t state;
+      bit allowed;
+      shot_settle(cycle);
+      foreach (shots[i]) begin
+        state = shots[i];
+        if (state.single && !state.armed) continue;
+        kept.push_back(state);
+      end
+      allowed = kept.size() > 0;
+      if (!allowed) kept = shots;
+      foreach (kept[i]) begin
+        if (kept[i].single) begin
+          if (kept[i].armed) kept[i].changed = cycle;
+          kept[i].armed = 0;
+          if (kept[i].effect == cycle && kept[i].next_arm) kept[i].met = 1;
+        end
+      end
+      shots = kept;
+      return allowed;
+    endfunction
+
+    // A trigger in the given edge that no holdoff can explain was suppressed
+    function bit shot_suppressed(longint cycle);
+      shot_t kept[$];
+      shot_settle(cycle);
+      foreach (shots[i]) if (shots[i].single && !shots[i].armed) kept.push_back(shots[i]);
+      if (kept.size() == 0) return 0;
+      shots = kept;
+      return 1;
+    endfunction
+
+    // A read of the armed bit captured in an edge from first to last. States
+    // that hold one value over those edges and differ from the read are
+    // dropped; the others stay. Nothing is dropped when no state agrees.
+    function void shot_read(bit value, longint first, longint last, output int matched, output int open);
+      shot_t kept[$];
+      shot_t early;
+      shot_t late;
+      matched = 0;
+      open = 0;
+      foreach (shots[i]) begin
+        early = shot_at(shots[i], first);
+        late = shot_at(shots[i], last + 1);
+        if (early.changed >= first || (early.single && early.armed) != (late.single && late.armed)) begin
+          open++;
+          kept.push_back(shots[i]);
+        end else if ((early.single && early.armed) == value) begin
+          matched++;
+          kept.push_back(shots[i]);
+        end
+      end
+      if (kept.size() > 0) shots = kept;
+    endfunction
+
+    // 1 when every state has seen a re-arm meet a disarming strobe, 0 when
+    // none has, 2 when the port has not told
+    function int shot_met();
+      int count;
+      count = 0;
+      foreach (shots[i]) if (shots[i].met) count++;
+      if (count == 0) return 0;
+      return count == shots.size() ? 1 : 2;
+    endfunction
+
+    function void shot_clear_met();
+      foreach (shots[i]) shots[i].met = 0;
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/jst_tb.sv b/tb/jst_tb.sv
index 29ed775..e19d209 100644
--- a/tb/jst_tb.sv
+++ b/tb/jst_tb.sv
@@ -687,6 +687,19 @@ module jst_tb;
   int writes_inside = 0;
   longint residual_counts[256];                 // settled records by residual magnitude, the last bin open
 
+  // Single shot
+  longint single_suppressed = 0;                // triggers that only the single-shot mode suppressed
+  longint shot_unplaced = 0;
+  int armed_reads = 0;
+  int armed_reads_open = 0;
+  int rearm_before = 0;
+  int rearm_same = 0;
+  int rearm_after = 0;
+  int rearm_open = 0;
+  int rearm_read_armed = 0;
+  int rearm_read_disarmed = 0;
+  longint recent_strobes[$];                    // cycles of the last strobes, oldest first
+
   // Throughput window
   int throughput_frame = -1;
   int throughput_first = 0;
@@ -759,15 +772,31 @@ module jst_tb;
     end
   endfunction
 
-  function automatic void note_suppressed(longint merge_low, longint merge_high);
+  function automatic int combined_outcome(int hold_outcome, int shot_outcome);
+    if (hold_outcome == STROBE_SUPPRESSED || shot_outcome == STROBE_SUPPRESSED) return STROBE_SUPPRESSED;
+    if (hold_outcome == STROBE_GIVEN && shot_outcome == STROBE_GIVEN) return STROBE_GIVEN;
+    return STROBE_EITHER;
+  endfunction
+
+  // A suppression tells the holdoff's length only where the single-shot
+  // mode cannot explain it, and the armed state only where no holdoff can.
+  function automatic void note_suppressed(longint merge_low, longint merge_high, int hold_outcome, int shot_outcome);
     longint cycle;
     strobes_suppressed++;
     if (merge_low != merge_high) begin
       suppressions_unplaced++;
+      if (shot_outcome == STROBE_EITHER) shot_unplaced++;
       return;
     end
-    note_length(model.suppressed_at(merge_low));
     cycle = merge_low + TRIGGER_LATENCY;
+    if (hold_outcome == STROBE_GIVEN) begin
+      single_suppressed++;
+      void'(model.shot_suppressed(cycle));
+      return;
+    end
+    model.shot_settle(cycle);
+    if (shot_outcome != STROBE_GIVEN) return;
+    note_length(model.suppressed_at(merge_low));
     if (cycle == model.strobe_cycle + 1) hold_first_hits++;
     if (model.hold_short == model.hold_long && cycle == model.hold_long) hold_last_hits++;
   endfunction
@@ -783,6 +812,10 @@ module jst_tb;
     if (model.strobe_outcome(merge, merge) == STROBE_SUPPRESSED)
       fail($sformatf("strobe in cycle %0d falls in the holdoff of the strobe in cycle %0d, which ends in cycle %0d",
                      cycle, model.strobe_cycle, model.hold_short));
+    if (!model.shot_given(cycle))
+      fail($sformatf("strobe in cycle %0d while single is 1 and the block is disarmed", cycle));
+    recent_strobes.push_back(cycle);
+    if (recent_strobes.size() > 64) void'(recent_strobes.pop_front());
     note_length(model.given_at(merge));
     if (model.hold_short == model.hold_long && model.hold_long > model.strobe_cycle && cycle == model.hold_long + 1)
       hold_after_hits++;
@@ -909,6 +942,8 @@ module jst_tb;
     bit shows_stay;
     bit shows_moved;
     int outcome;
+    int hold_outcome;
+    int shot_outcome;
     longint merge_low;
     longint merge_high;
     longint gap;
@@ -922,9 +957,12 @@ module jst_tb;
     match_stay = have_event && fields_match(stay, event_word) && timing_matches(item, merge);
     match_moved = window_open && have_event && fields_match(moved, event_word) && timing_matches(item, merge);
 
-    // A trigger shows at the port only where no holdoff can suppress it
+    // A trigger shows at the port only where neither a holdoff nor the
+    // single-shot mode can suppress it
     merge_bounds(item, merge_low, merge_high);
-    outcome = model.strobe_outcome(merge_low, merge_high);
+    hold_outcome = model.strobe_outcome(merge_low, merge_high);
+    shot_outcome = model.shot_outcome(merge_low + TRIGGER_LATENCY, merge_high + TRIGGER_LATENCY);
+    outcome = combined_outcome(hold_outcome, shot_outcome);
     shows_stay = stay.trigger && outcome == STROBE_GIVEN;
     shows_moved = moved.trigger && outcome == STROBE_GIVEN;
 
@@ -979,14 +1017,17 @@ module jst_tb;
         fail($sformatf("no event for record %0d of frame %0d (expected peak %0d rms %0d residual %0d)",
                        item.index, item.frame, stay.peak, stay.rms, stay.r_pj));
       model.commit(item.word, stay);
-      if (have_event) model.give(stay, merge, active.holdoff, active.holdoff);
+      if (have_event) begin
+        model.give(stay, merge, active.holdoff, active.holdoff);
+        void'(model.shot_given(merge + TRIGGER_LATENCY));
+      end
       void'(items.pop_front());
       return have_event;
     end
 
     if (take_moved) switch_window();
     model.commit(item.word, chosen);
-    if (suppressed) note_suppressed(merge_low, merge_high);
+    if (suppressed) note_suppressed(merge_low, merge_high, hold_outcome, shot_outcome);
     void'(items.pop_front());
     records_judged++;
     if (chosen.processed) begin
@@ -1108,6 +1149,7 @@ module jst_tb;
     strobe_window = -1;
     holdoff_new_taken = 0;
     window_ms.delete();
+    recent_strobes.delete();
     resync_pending = 1;
     resync_frame = frame;
     while (items.size() > 0 && !(items[0].kind == ITEM_MARKER && items[0].frame >= frame)) void'(items.pop_front());
@@ -1156,6 +1198,25 @@ module jst_tb;
     return int'($ceil(ring_cycles * ring_period_ns / period_ns));
   endfunction
 
+  // Core edge before the ring_clk edge that ended the last frame. A control
+  // write goes to the model there, ahead of any strobe that it can reach,
+  // and takes effect within one ring_clk period.
+  longint ring_frame_end = -1;
+  longint read_frame_end = -1;
+  bit ring_frame_seen = 0;
+  bit control_pending = 0;
+  bit [31:0] control_pending_data;
+
+  always @(posedge ring_clk) begin
+    if (ring_frame_seen && ring_frame_in === 1'b0) begin
+      ring_frame_end = core_edge;
+      if (control_pending && model != null)
+        model.shot_write(core_edge, control_pending_data[7], control_pending_data[10], ring_edges(1.0));
+      control_pending = 0;
+    end
+    ring_frame_seen = ring_frame_in === 1'b1;
+  end
+
   // One frame of the given length. Returns what the stop passed on, which
   // is its old chain.
   task automatic ring_frame(input bit [39:0] command, input int length, input int gap,
@@ -1190,6 +1251,8 @@ module jst_tb;
     window_settings.push_back(next);
     window_cal_queue.push_back(address == ADDR_CONTROL && data[8]);
     items.push_back(item);
+    control_pending = address == ADDR_CONTROL;
+    control_pending_data = data;
     ring_command(1, address, data, passed);
     registers = next;
     item = make_item(ITEM_WINDOW_END);
@@ -1208,6 +1271,7 @@ module jst_tb;
   task automatic read_reg(input int address, output bit [31:0] value);
     bit [39:0] passed;
     ring_command(0, address, '0, passed);
+    read_frame_end = ring_frame_end;
     ring_command(0, 'h7F, '0, passed);
     value = passed[31:0];
     if (passed[38:32] != 7'(address))
@@ -1227,6 +1291,26 @@ module jst_tb;
       expect_reg(address, config_register(registers, address, trackers));
   endtask
 
+  // Reads status and holds its armed bit against the single-shot states
+  // that the model still keeps, which drops those that it rules out. The
+  // read captures within one handshake of at most 12 ring_clk periods.
+  task automatic read_armed(output bit [31:0] status);
+    int matched;
+    int open;
+    read_reg(ADDR_STATUS, status);
+    model.shot_read(status[7], read_frame_end + 1, read_frame_end + ring_edges(12.0), matched, open);
+    armed_reads++;
+    if (open > 0) armed_reads_open++;
+    if (matched == 0 && open == 0)
+      fail($sformatf("status 0x%08h reads armed %0d, which no single-shot state allows", status, status[7]));
+  endtask
+
+  task automatic expect_armed(bit expected);
+    bit [31:0] status;
+    read_armed(status);
+    if (status[7] != expected) fail($sformatf("status 0x%08h reads armed %0d, expected %0d", status, status[7], expected));
+  endtask
+
   // BRING-UP
   task automatic power_on();
     bit [31:0] build;
@@ -1290,7 +1374,7 @@ module jst_tb;
   endtask
 
   function automatic bit [31:0] control_bits(bit cal_start, bit error_clear);
-    return {22'd0, error_clear, cal_start, 6'd0, registers.pj_enable, registers.trig_enable};
+    return {22'd0, error_clear, cal_start, registers.single, 5'd0, registers.pj_enable, registers.trig_enable};
   endfunction
 
   // Starts a calibration early in a frame, so that the clear ends well
@@ -1942,6 +2026,7 @@ module jst_tb;
     bit [39:0] passed;
     bit [39:0] response;
     bit [31:0] value;
+    bit [31:0] status;
     int loads;
     random = new(longint'(seed) + 99);
     power_on();
@@ -1955,6 +2040,20 @@ module jst_tb;
       write_reg(address, value);
     end
     expect_config();
+    read_armed(status);
+
+    // More control words. Without traffic nothing strobes, so an arm holds
+    // until core reset and armed reads as single. The last word arms with
+    // single at 1.
+    for (int i = 0; i < 6; i++) begin
+      value = 32'(random.next()) & ~32'h300;
+      if (i == 5) value = value | CONTROL_SINGLE | CONTROL_ARM;
+      write_reg(ADDR_CONTROL, value);
+      expect_reg(ADDR_CONTROL, config_register(registers, ADDR_CONTROL, trackers));
+      read_armed(status);
+      $display("control word 0x%08h: status 0x%08h", value, status);
+    end
+    expect_armed(1);
 
     // Status and unmapped addresses ignore writes and read 0
     write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
@@ -1977,6 +2076,7 @@ module jst_tb;
     ring_reset_pulse();
     repeat (4) @(negedge ring_clk);
     expect_config();
+    expect_armed(1);
 
     // Core reset alone restores the defaults, after one load and after two
     write_reg(ADDR_PEAK_LIMIT, 'h0AAA);
@@ -1984,6 +2084,8 @@ module jst_tb;
     registers = default_config();
     repeat (2) @(negedge ring_clk);
     expect_config();
+    write_reg(ADDR_CONTROL, CONTROL_SINGLE);
+    expect_armed(0);
     write_reg(ADDR_TIE_CONFIG, 9);
     write_reg(ADDR_PJ_CONFIG, 3);
     core_reset_pulse(50.0);
@@ -2545,6 +2647,304 @@ module jst_tb;
              lengths_old, lengths_new, writes_inside);
     $display("FIGURE trigger_latency_cycles %0d", latency_max);
     $display("strobes given %0d, suppressed %0d", events_seen, strobes_suppressed);
+
+    test_single_shot(plan);
+  endtask
+
+  // SINGLE SHOT
+  task automatic write_control(bit single, bit arm);
+    bit [31:0] data;
+    data = control_bits(0, 0);
+    data[7] = single;
+    data[10] = arm;
+    write_reg(ADDR_CONTROL, data);
+  endtask
+
+  // Moves to the next frame when this one is past the given word, so that
+  // the strobes to come are placed clear of the empty cycles between frames
+  task automatic place_in_frame(int last);
+    if (slowest_word % FRAME_WORDS > last) wait_word(frame_now() + 1, 100);
+  endtask
+
+  task automatic wait_strobe_since(longint count, int cycles, string what);
+    int waited;
+    waited = 0;
+    while (events_seen <= count && waited < cycles) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (events_seen <= count) fail($sformatf("no strobe %s", what));
+  endtask
+
+  function automatic bit strobed_in(longint cycle);
+    foreach (recent_strobes[i]) if (recent_strobes[i] == cycle) return 1;
+    return 0;
+  endfunction
+
+  // The first strobe that a write lets through comes in the edge after the
+  // write, so at most one edge after its window
+  function automatic void expect_prompt_strobe(string what);
+    longint first;
+    first = -1;
+    foreach (recent_strobes[i])
+      if (first < 0 && recent_strobes[i] > ring_frame_end) first = recent_strobes[i];
+    if (first < 0)
+      fail($sformatf("no strobe after the frame of the write that %s ended in cycle %0d", what, ring_frame_end));
+    else if (first > ring_frame_end + ring_edges(1.0) + 1)
+      fail($sformatf("first strobe in cycle %0d, %0d edges after the frame of the write that %s ended", first,
+                     first - ring_frame_end, what));
+  endfunction
+
+  // Every record triggers, so the words waited hold many suppressed triggers
+  task automatic expect_no_strobe(int words, string what);
+    longint given;
+    longint suppressed;
+    given = events_seen;
+    suppressed = strobes_suppressed;
+    wait_words(words);
+    drain();
+    if (events_seen != given) fail($sformatf("%0d strobes %s", events_seen - given, what));
+    if (strobes_suppressed - suppressed < 2 * words)
+      fail($sformatf("bench: only %0d triggers suppressed %s", strobes_suppressed - suppressed, what));
+  endtask
+
+  task automatic test_single_shot(config_t plan);
+    longint given;
+    longint first_strobe;
+    longint aimed;
+    bit [31:0] status;
+    int length;
+    int start;
+    int resume;
+    int outcome;
+    bit by_read;
+    int acquisition_holdoff;
+    int aim_holdoff;
+    int read_holdoff;
+    int aim_lead;
+    int reset_holdoff;
+
+    // Holdoffs that ring traffic must fit in are counted in ring_clk periods:
+    // a re-arm and five reads after an acquisition, the two writes that
+    // precede an aimed re-arm, a read of armed after the aimed strobe, and
+    // the writes and reads before a core reset. An aimed re-arm's frame ends
+    // 41.5 periods after the falling edge before it, and the aim moves one
+    // period at a time.
+    acquisition_holdoff = ring_edges(800.0);
+    aim_holdoff = ring_edges(200.0);
+    read_holdoff = ring_edges(150.0);
+    aim_lead = ring_edges(42.5);
+    reset_holdoff = ring_edges(3000.0);
+
+    if (frame_gap < 0 || !last_valid) fail("bench: records cannot be placed at the start of the single-shot phase");
+
+    // Single at 0 reads as release 1.2, and an arm written then is kept
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE);
+    expect_reg(ADDR_STATUS, 32'h5);
+    write_control(0, 1);
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE);
+    expect_reg(ADDR_STATUS, 32'h5);
+    wait_strobes(50);
+
+    // Setting single then lets one strobe through
+    place_in_frame(3000);
+    write_control(1, 0);
+    expect_no_strobe(2000, "after the kept arm was used");
+    if (model.strobe_cycle <= ring_frame_end) fail("no strobe after single was set with an arm kept");
+    expect_armed(0);
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_SINGLE);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+
+    // Single-shot acquisition, with the re-arm inside the strobe's holdoff.
+    // Long suppression before the arm must not hold the strobe back.
+    write_reg(ADDR_HOLDOFF, acquisition_holdoff);
+    place_in_frame(1500);
+    given = events_seen;
+    write_control(1, 1);
+    wait_strobe_since(given, 400, "after the arming write");
+    expect_prompt_strobe("armed");
+    first_strobe = model.strobe_cycle;
+    expect_armed(0);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_SINGLE);
+    write_control(1, 1);
+    expect_armed(1);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    if (core_edge >= first_strobe + acquisition_holdoff) fail("bench: the re-arm and its reads ran past the holdoff");
+    wait_strobe_since(given + 1, 10000, "after the re-armed holdoff");
+    if (model.strobe_cycle != first_strobe + acquisition_holdoff + 1)
+      fail($sformatf("strobe after the re-armed holdoff of the strobe in cycle %0d came in cycle %0d, expected %0d",
+                     first_strobe, model.strobe_cycle, first_strobe + acquisition_holdoff + 1));
+    expect_armed(0);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    expect_no_strobe(3000, "after the single-shot acquisition");
+
+    // An arm holds through a calibration started while the tables are valid.
+    // The highest peak limit keeps every record from triggering until the
+    // calibration has ended, and then the first processed record strobes.
+    write_reg(ADDR_PEAK_LIMIT, 'h3FFF);
+    write_control(1, 1);
+    expect_armed(1);
+    given = events_seen;
+    calibrate(resume);
+    expect_armed(1);
+    write_reg(ADDR_PEAK_LIMIT, 0);
+    wait_strobe_since(given, 400, "after an arm held through a calibration");
+    expect_no_strobe(1000, "after the strobe of an arm held through a calibration");
+    if (events_seen != given + 1)
+      fail($sformatf("%0d strobes from an arm held through a calibration, expected 1", events_seen - given));
+    expect_armed(0);
+
+    // Writes without arm leave the block disarmed. pj_enable is written
+    // while the calibration clears the tables, because a change of the
+    // datapath is not placed at a record.
+    given = events_seen;
+    write_reg(ADDR_HOLDOFF, 0);
+    expect_armed(0);
+    write_reg(ADDR_CONTROL, control_bits(0, 1));
+    expect_armed(0);
+    write_control(1, 0);
+    expect_armed(0);
+    if (slowest_word % FRAME_WORDS > FRAME_WORDS - 600) wait_word(frame_now() + 1, 16);
+    write_reg(ADDR_CONTROL, control_bits(1, 0));
+    start = frame_now() + 1;
+    registers.pj_enable = 1;
+    write_reg(ADDR_CONTROL, control_bits(0, 0));
+    resume = start + (2 * (1 << (8 + registers.cal_k)) - 2) / FRAME_RECORDS + 1;
+    wait_word(resume, 64);
+    expect_no_strobe(2000, "after control writes without arm");
+    if (events_seen != given) fail($sformatf("%0d strobes from writes without arm", events_seen - given));
+    read_armed(status);
+    if (status != 32'h5) fail($sformatf("status 0x%08h after control writes without arm, expected 0x00000005", status));
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_PJ_ENABLE | CONTROL_SINGLE);
+
+    // Only the arm ends the wait
+    place_in_frame(3000);
+    given = events_seen;
+    write_control(1, 1);
+    wait_strobe_since(given, 400, "after the arm that followed the ordinary writes");
+    expect_prompt_strobe("armed");
+
+    // Re-arms aimed at the strobe that ends a holdoff. The holdoff length
+    // steps by one edge, which walks the strobe across the edges of the
+    // ring_clk period after the re-arm's frame end. With holdoff 0 after
+    // that strobe, a second strobe in the next edge shows that the re-arm
+    // took effect in the strobe's own edge. In every fourth attempt a
+    // holdoff follows instead, and a read of armed inside it tells whether
+    // the re-arm came first.
+    for (int attempt = 0; attempt < 24; attempt++) begin
+      by_read = attempt % 4 == 3;
+      length = aim_holdoff + attempt % ring_edges(1.0);
+      write_reg(ADDR_HOLDOFF, length);
+      place_in_frame(2500);
+      given = events_seen;
+      write_control(1, 1);
+      wait_strobe_since(given, 400, "after an arming write");
+      expect_prompt_strobe("armed");
+      first_strobe = model.strobe_cycle;
+      write_reg(ADDR_HOLDOFF, by_read ? read_holdoff : 0);
+      write_control(1, 1);
+      aimed = first_strobe + length + 1;
+      if (core_edge + aim_lead > aimed) fail("bench: too late to aim a re-arm at the end of the holdoff");
+      do @(negedge ring_clk);
+      while (core_edge + aim_lead < aimed);
+      given = events_seen;
+      write_control(1, 1);
+      if (aimed - ring_frame_end < 1 || aimed - ring_frame_end > ring_edges(1.0))
+        fail($sformatf("bench: re-arm frame ended %0d edges before the strobe it aims at", aimed - ring_frame_end));
+      if (!strobed_in(aimed)) fail($sformatf("no strobe in cycle %0d at the end of the holdoff", aimed));
+      if (by_read) begin
+        read_armed(status);
+        outcome = model.shot_outcome(aimed + read_holdoff + 1, aimed + read_holdoff + 1);
+        if (outcome == STROBE_EITHER) begin
+          rearm_open++;
+        end else if (status[7]) begin
+          rearm_read_armed++;
+          wait_strobe_since(given + 1, 2000, "after a holdoff that a re-arm met");
+          wait_core(read_holdoff + 100);
+        end else begin
+          rearm_read_disarmed++;
+        end
+        drain();
+      end else begin
+        drain();
+        case (model.shot_met())
+          0: if (events_seen - given == 1) rearm_before++;
+             else rearm_after++;
+          1: rearm_same++;
+          default: rearm_open++;
+        endcase
+      end
+      model.shot_clear_met();
+    end
+    $display("re-arms aimed at a disarming strobe: before it %0d, in its cycle %0d, after it %0d, not told %0d",
+             rearm_before, rearm_same, rearm_after, rearm_open);
+    $display("re-arms told by a read of armed: armed %0d, disarmed %0d", rearm_read_armed, rearm_read_disarmed);
+    if (rearm_same == 0) fail("a re-arm never met a disarming strobe in the same core cycle");
+    if (rearm_read_armed == 0 && rearm_read_disarmed == 0) fail("bench: no read of armed told a re-arm's outcome");
+
+    // Clearing single while disarmed lets the next trigger strobe
+    write_reg(ADDR_HOLDOFF, 50);
+    place_in_frame(3000);
+    given = events_seen;
+    write_control(0, 0);
+    wait_strobe_since(given, 400, "after single was cleared while disarmed");
+    expect_prompt_strobe("cleared single");
+    wait_strobes(20);
+    expect_reg(ADDR_STATUS, 32'h5);
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_PJ_ENABLE);
+
+    // Core reset while armed disarms and clears single
+    write_reg(ADDR_HOLDOFF, reset_holdoff);
+    wait_holdoff(reset_holdoff);
+    first_strobe = model.strobe_cycle;
+    write_control(1, 1);
+    expect_armed(1);
+    expect_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_PJ_ENABLE | CONTROL_SINGLE);
+    if (core_edge > first_strobe + reset_holdoff - ring_edges(500.0))
+      fail("bench: the core reset came too late in its holdoff");
+    core_reset_pulse(50.0);
+    registers = default_config();
+    repeat (2) @(negedge ring_clk);
+    expect_reg(ADDR_CONTROL, 0);
+    write_control(1, 0);
+    expect_armed(0);
+
+    // An arm before the tables are valid holds through register writes and
+    // a calibration, and the first processed record strobes
+    write_control(1, 1);
+    expect_armed(1);
+    write_plan(plan);
+    registers.trig_enable = 1;
+    given = events_seen;
+    calibrate(resume);
+    expect_no_strobe(1000, "after the strobe of an arm held through a calibration");
+    if (events_seen != given + 1)
+      fail($sformatf("%0d strobes from an arm held through a calibration, expected 1", events_seen - given));
+    expect_armed(0);
+
+    // Records are placed again from strobes with single at 0, then setting
+    // single finds the block disarmed
+    write_control(0, 0);
+    wait_word(resume + 1, 300);
+    if (frame_gap < 0 || !last_valid) fail("bench: records cannot be placed after the core reset");
+    place_in_frame(3000);
+    write_control(1, 0);
+    expect_no_strobe(2000, "after single was set following a core reset");
+    expect_armed(0);
+    given = events_seen;
+    write_control(1, 1);
+    wait_strobe_since(given, 400, "after the first arm following a core reset");
+    expect_prompt_strobe("armed");
+    expect_no_strobe(1000, "after the strobe following a core reset");
+    expect_armed(0);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+
+    if (shot_unplaced != 0) fail($sformatf("bench: %0d triggers with an open single-shot state could not be placed", shot_unplaced));
+    if (model.shot_late) fail("bench: a record was judged after a control write had been applied past it");
+    $display("single shot: %0d triggers suppressed while disarmed; %0d reads of armed, %0d of them with an open state",
+             single_suppressed, armed_reads, armed_reads_open);
   endtask
 
   task automatic run_test();
