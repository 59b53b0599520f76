diff --git a/tb/jst_ref_pkg.sv b/tb/jst_ref_pkg.sv
index 14206d5..7cef22f 100644
--- a/tb/jst_ref_pkg.sv
+++ b/tb/jst_ref_pkg.sv
@@ -19,6 +19,7 @@ package jst_ref_pkg;
   localparam int ADDR_RMS_CONFIG = 'h06;
   localparam int ADDR_PJ_CONFIG = 'h07;
   localparam int ADDR_FCW = 'h08;
+  localparam int ADDR_HOLDOFF = 'h0D;
   localparam int ADDR_STATUS = 'h10;
   localparam int ADDR_ERRORS = 'h11;
   localparam int ADDR_DECAL = 'h12;
@@ -34,6 +35,12 @@ package jst_ref_pkg;
 
   localparam int MAX_TRACKERS = 5;
   localparam int LMS_DELAY = 6;
+  localparam int TRIGGER_LATENCY = 10;
+
+  // STROBE OUTCOMES
+  localparam int STROBE_GIVEN = 0;
+  localparam int STROBE_SUPPRESSED = 1;
+  localparam int STROBE_EITHER = 2;
 
   typedef struct {
     bit trig_enable;
@@ -47,6 +54,7 @@ package jst_ref_pkg;
     int k_rms;
     int mu_shift;
     int fcw[MAX_TRACKERS];
+    int holdoff;
   } config_t;
 
   // Everything one record changes, so that a record can be judged before
@@ -72,9 +80,11 @@ package jst_ref_pkg;
     longint update_i[MAX_TRACKERS];
     longint update_q[MAX_TRACKERS];
     int r_pj;
+    int k_eff;
     longint ms_next;
     bit peak;
     bit rms;
+    bit rms_open;               // another possible mean square gives the other rms outcome
     bit trigger;
   } result_t;
 
@@ -154,6 +164,7 @@ package jst_ref_pkg;
     settings.k_rms = 8;
     settings.mu_shift = 16;
     for (int t = 0; t < MAX_TRACKERS; t++) settings.fcw[t] = 0;
+    settings.holdoff = 0;
     return settings;
   endfunction
 
@@ -168,6 +179,7 @@ package jst_ref_pkg;
       ADDR_MS_LIMIT: return 32'(settings.ms_limit);
       ADDR_RMS_CONFIG: return 32'(settings.k_rms);
       ADDR_PJ_CONFIG: return 32'(settings.mu_shift);
+      ADDR_HOLDOFF: return 32'(settings.holdoff);
       ADDR_BUILD: return 32'(trackers);
       default: begin
         if (address >= ADDR_FCW && address < ADDR_FCW + trackers)
@@ -196,6 +208,7 @@ package jst_ref_pkg;
       ADDR_MS_LIMIT: next.ms_limit = longint'(data[25:0]);
       ADDR_RMS_CONFIG: next.k_rms = int'(data[3:0]);
       ADDR_PJ_CONFIG: next.mu_shift = int'(data[4:0]);
+      ADDR_HOLDOFF: next.holdoff = int'(data[15:0]);
       default: begin
         if (address >= ADDR_FCW && address < ADDR_FCW + trackers)
           next.fcw[address - ADDR_FCW] = int'(data[19:0]);
@@ -240,7 +253,14 @@ package jst_ref_pkg;
 
     // LIMITS
     longint ms;
+    longint ms_choices[$];      // other values that an undefined change point may have left in ms
+
+    // HOLDOFF
     longint events;
+    bit [31:0] trig_event;
+    longint strobe_cycle;       // last strobe, -1 before the first
+    longint hold_short;         // last cycle of its holdoff, for the shorter of the lengths it may take
+    longint hold_long;
 
     function new(int trackers_built);
       real angle;
@@ -272,7 +292,12 @@ package jst_ref_pkg;
         wq[t] = 0;
       end
       ms = 0;
+      ms_choices.delete();
       events = 0;
+      trig_event = 0;
+      strobe_cycle = -1;
+      hold_short = -1;
+      hold_long = -1;
       align();
     endfunction
 
@@ -439,12 +464,14 @@ package jst_ref_pkg;
           r.update_q[t] = saturate(product >>> applied.mu_shift, 20);
         end
       end
-      k_eff = applied.k_rms < 12 ? applied.k_rms : 12;
+      r.k_eff = applied.k_rms < 12 ? applied.k_rms : 12;
       r.ms_next = ms;
-      if (r.settled)
-        r.ms_next = ms - (ms >> k_eff) + ((longint'(r.r_pj) * longint'(r.r_pj)) << (12 - k_eff));
+      if (r.settled) r.ms_next = ms_step(ms, r.r_pj, r.k_eff);
       r.peak = r.settled && ((r.r_pj < 0 ? -r.r_pj : r.r_pj) >= applied.peak_limit);
       r.rms = r.settled && (r.ms_next >= (applied.ms_limit << 12));
+      if (r.settled)
+        foreach (ms_choices[i])
+          if ((ms_step(ms_choices[i], r.r_pj, r.k_eff) >= (applied.ms_limit << 12)) != r.rms) r.rms_open = 1;
       r.trigger = applied.trig_enable && (r.peak || r.rms);
       return r;
     endfunction
@@ -478,16 +505,86 @@ package jst_ref_pkg;
       end
       pending_head = (pending_head + 1) % LMS_DELAY;
       ms = r.ms_next;
-      if (r.trigger) events++;
+      if (r.settled) begin
+        foreach (ms_choices[i]) ms_choices[i] = ms_step(ms_choices[i], r.r_pj, r.k_eff);
+        ms_choices = ms_choices.unique();
+        foreach (ms_choices[i])
+          if (ms_choices[i] == ms) begin
+            ms_choices.delete(i);
+            break;
+          end
+      end
     endfunction
 
-    function bit [31:0] mean_square_register();
-      longint value;
-      value = ms >> 12;
+    function longint ms_step(longint value, int r_pj, int k_eff);
+      return value - (value >> k_eff) + ((longint'(r_pj) * longint'(r_pj)) << (12 - k_eff));
+    endfunction
+
+    function bit [31:0] mean_square_of(longint value);
+      value = value >> 12;
       if (value > 64'hFFFF_FFFF) value = 64'hFFFF_FFFF;
       return 32'(value);
     endfunction
 
+    function bit [31:0] mean_square_register();
+      return mean_square_of(ms);
+    endfunction
+
+    function void add_ms_choice(longint value);
+      if (value == ms) return;
+      foreach (ms_choices[i]) if (ms_choices[i] == value) return;
+      ms_choices.push_back(value);
+    endfunction
+
+    // A read of mean_square keeps the values that give it. Returns 0 when
+    // none does.
+    function bit mean_square_seen(bit [31:0] value);
+      longint kept[$];
+      if (mean_square_of(ms) == value) kept.push_back(ms);
+      foreach (ms_choices[i]) if (mean_square_of(ms_choices[i]) == value) kept.push_back(ms_choices[i]);
+      if (kept.size() == 0) return 0;
+      ms = kept.pop_front();
+      ms_choices = kept;
+      return 1;
+    endfunction
+
+    // HOLDOFF
+    // Outcome of a trigger whose record merges at an edge from first to last
+    function int strobe_outcome(longint merge_first, longint merge_last);
+      if (merge_first + TRIGGER_LATENCY > hold_long) return STROBE_GIVEN;
+      if (merge_last + TRIGGER_LATENCY <= hold_short) return STROBE_SUPPRESSED;
+      return STROBE_EITHER;
+    endfunction
+
+    // A strobe for the record merged at the given edge. Its holdoff takes one
+    // of two lengths while a write to holdoff is in flight.
+    function void give(result_t r, longint merge, int length, int other_length);
+      strobe_cycle = merge + TRIGGER_LATENCY;
+      hold_short = strobe_cycle + (length < other_length ? length : other_length);
+      hold_long = strobe_cycle + (length < other_length ? other_length : length);
+      trig_event = {16'(merge), r.peak, r.rms, 14'(r.r_pj)};
+      events++;
+    endfunction
+
+    // A strobe seen between the two possible ends of the holdoff shows that it
+    // took the shorter length, and a suppression there the longer. Both return
+    // that length, or -1 when the cycle tells nothing.
+    function int given_at(longint merge);
+      longint cycle;
+      cycle = merge + TRIGGER_LATENCY;
+      if (cycle <= hold_short || cycle > hold_long) return -1;
+      hold_long = hold_short;
+      return int'(hold_short - strobe_cycle);
+    endfunction
+
+    function int suppressed_at(longint merge);
+      longint cycle;
+      cycle = merge + TRIGGER_LATENCY;
+      if (cycle <= hold_short || cycle > hold_long) return -1;
+      hold_short = hold_long;
+      return int'(hold_long - strobe_cycle);
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/jst_tb.sv b/tb/jst_tb.sv
index 17a0f87..29ed775 100644
--- a/tb/jst_tb.sv
+++ b/tb/jst_tb.sv
@@ -667,6 +667,26 @@ module jst_tb;
   longint mapping_pairs = 0;
   longint long_runs_seen = 0;
 
+  // Holdoff
+  bit check_event_hold = 0;
+  bit event_hold_reported = 0;
+  bit learn_frame_gap = 0;
+  int frame_gap = -1;                           // empty cycles between frames, once locked lanes have shown it
+  int window_serial = 0;
+  int strobe_window = -1;                       // window in which the last strobe's holdoff length was open
+  int strobe_new_length = 0;
+  bit holdoff_new_taken = 0;
+  longint window_ms[$];                         // mean squares that a calibration start at each record would leave
+  longint strobes_suppressed = 0;
+  longint suppressions_unplaced = 0;
+  longint hold_first_hits = 0;
+  longint hold_last_hits = 0;
+  longint hold_after_hits = 0;
+  longint lengths_old = 0;
+  longint lengths_new = 0;
+  int writes_inside = 0;
+  longint residual_counts[256];                 // settled records by residual magnitude, the last bin open
+
   // Throughput window
   int throughput_frame = -1;
   int throughput_first = 0;
@@ -700,9 +720,83 @@ module jst_tb;
     if (frames < 0) return 0;
     if (frames == 0) return merge - last_merge == longint'(item.index - last_index);
     gap = merge - last_merge - (longint'(FRAME_RECORDS) * frames - last_index + item.index);
+    if (frame_gap >= 0) return gap == longint'(frame_gap) * frames;
     return gap >= 4 * frames && gap <= 12 * frames && gap % 4 == 0;
   endfunction
 
+  // Merge edges that a queued record can have, counted from the last strobe
+  function automatic void merge_bounds(item_t item, output longint low, output longint high);
+    int frames;
+    longint records;
+    low = model.strobe_cycle - TRIGGER_LATENCY + 1;
+    high = longint'(1) << 60;
+    if (!last_valid) return;
+    frames = item.frame - last_frame;
+    records = longint'(FRAME_RECORDS) * frames - last_index + item.index;
+    if (frame_gap >= 0) begin
+      low = last_merge + records + longint'(frame_gap) * frames;
+      high = low;
+    end else begin
+      low = last_merge + records + 4 * frames;
+      high = last_merge + records + 12 * frames;
+    end
+  endfunction
+
+  function automatic int residual_bin(int r_pj);
+    int magnitude;
+    magnitude = r_pj < 0 ? -r_pj : r_pj;
+    return magnitude > 255 ? 255 : magnitude;
+  endfunction
+
+  // A holdoff length that a later strobe or suppression has told apart
+  function automatic void note_length(int length);
+    if (length < 0) return;
+    if (length == strobe_new_length) begin
+      lengths_new++;
+      if (window_open && strobe_window == window_serial) holdoff_new_taken = 1;
+    end else begin
+      lengths_old++;
+    end
+  endfunction
+
+  function automatic void note_suppressed(longint merge_low, longint merge_high);
+    longint cycle;
+    strobes_suppressed++;
+    if (merge_low != merge_high) begin
+      suppressions_unplaced++;
+      return;
+    end
+    note_length(model.suppressed_at(merge_low));
+    cycle = merge_low + TRIGGER_LATENCY;
+    if (cycle == model.strobe_cycle + 1) hold_first_hits++;
+    if (model.hold_short == model.hold_long && cycle == model.hold_long) hold_last_hits++;
+  endfunction
+
+  // Checks a strobe against the holdoff in progress and starts its own. While
+  // a write to holdoff is in flight the new holdoff takes the old or the new
+  // length, until a strobe is seen to take the new one.
+  function automatic void give_strobe(result_t r, longint merge);
+    longint cycle;
+    int length;
+    int other_length;
+    cycle = merge + TRIGGER_LATENCY;
+    if (model.strobe_outcome(merge, merge) == STROBE_SUPPRESSED)
+      fail($sformatf("strobe in cycle %0d falls in the holdoff of the strobe in cycle %0d, which ends in cycle %0d",
+                     cycle, model.strobe_cycle, model.hold_short));
+    note_length(model.given_at(merge));
+    if (model.hold_short == model.hold_long && model.hold_long > model.strobe_cycle && cycle == model.hold_long + 1)
+      hold_after_hits++;
+    length = active.holdoff;
+    other_length = active.holdoff;
+    if (window_open && proposed.holdoff != active.holdoff) begin
+      other_length = proposed.holdoff;
+      if (holdoff_new_taken) length = proposed.holdoff;
+    end
+    strobe_window = length != other_length ? window_serial : -1;
+    strobe_new_length = other_length;
+    model.give(r, merge, length, other_length);
+  endfunction
+
   function automatic bit state_differs(result_t a, result_t b);
     if (a.processed != b.processed || a.pattern != b.pattern) return 1;
     for (int t = 0; t < trackers; t++) if (a.phase_next[t] != b.phase_next[t]) return 1;
@@ -717,7 +811,11 @@ module jst_tb;
   function automatic void switch_window();
     active = proposed;
     model.settings = active;
-    if (window_cal) model.cal_start();
+    if (window_cal) begin
+      foreach (window_ms[i]) model.add_ms_choice(window_ms[i]);
+      model.cal_start();
+    end
+    window_ms.delete();
     window_open = 0;
     window_cal = 0;
   endfunction
@@ -756,6 +854,9 @@ module jst_tb;
         proposed = window_settings.pop_front();
         window_cal = window_cal_queue.pop_front();
         window_open = 1;
+        window_serial++;
+        holdoff_new_taken = 0;
+        window_ms.delete();
       end
       ITEM_WINDOW_END: begin
         if (window_open) switch_window();
@@ -788,6 +889,7 @@ module jst_tb;
     recent_patterns = '{-1, -1, -1, -1};
     loss_allowed = 0;
     last_valid = 0;
+    frame_gap = -1;
     realigns_seen++;
     realign_frames.push_back(frame);
   endfunction
@@ -803,6 +905,12 @@ module jst_tb;
     bit match_stay;
     bit match_moved;
     bit take_moved;
+    bit suppressed;
+    bit shows_stay;
+    bit shows_moved;
+    int outcome;
+    longint merge_low;
+    longint merge_high;
     longint gap;
     int pending;
     int pending_count;
@@ -814,22 +922,44 @@ module jst_tb;
     match_stay = have_event && fields_match(stay, event_word) && timing_matches(item, merge);
     match_moved = window_open && have_event && fields_match(moved, event_word) && timing_matches(item, merge);
 
+    // A trigger shows at the port only where no holdoff can suppress it
+    merge_bounds(item, merge_low, merge_high);
+    outcome = model.strobe_outcome(merge_low, merge_high);
+    shows_stay = stay.trigger && outcome == STROBE_GIVEN;
+    shows_moved = moved.trigger && outcome == STROBE_GIVEN;
+
     // The port must show which side of a change a record fell on whenever
-    // the two sides leave different states behind.
-    if (window_open && state_differs(stay, moved) && stay.trigger == moved.trigger
-        && (!stay.trigger || same_event(stay, moved)))
-      fail($sformatf("record %0d of frame %0d: a configuration change in flight makes the outcome ambiguous",
+    // the two sides leave different states behind. A calibration start
+    // inside a holdoff is let through with pj_enable off, because the
+    // calibration clears all that differs except the mean square, and the
+    // model keeps every value that it may have been left with.
+    if (window_open && state_differs(stay, moved) && shows_stay == shows_moved
+        && (!shows_stay || same_event(stay, moved))) begin
+      if (window_cal && stay.processed && !moved.processed && !active.pj_enable && !proposed.pj_enable)
+        window_ms.push_back(model.ms);
+      else
+        fail($sformatf("record %0d of frame %0d: a configuration change in flight makes the outcome ambiguous",
+                       item.index, item.frame));
+    end
+    if (stay.rms_open || moved.rms_open)
+      fail($sformatf("record %0d of frame %0d: the rms test depends on where a calibration start took effect",
                      item.index, item.frame));
 
+    suppressed = 0;
     if (match_stay) begin
       chosen = stay;
       take_moved = 0;
+      if (window_cal) window_ms.delete();
     end else if (match_moved) begin
       chosen = moved;
       take_moved = 1;
     end else if (!stay.trigger) begin
       chosen = stay;
       take_moved = 0;
+    end else if (outcome != STROBE_GIVEN) begin
+      chosen = stay;
+      take_moved = 0;
+      suppressed = 1;
     end else if (window_open && !moved.trigger) begin
       chosen = moved;
       take_moved = 1;
@@ -849,16 +979,19 @@ module jst_tb;
         fail($sformatf("no event for record %0d of frame %0d (expected peak %0d rms %0d residual %0d)",
                        item.index, item.frame, stay.peak, stay.rms, stay.r_pj));
       model.commit(item.word, stay);
+      if (have_event) model.give(stay, merge, active.holdoff, active.holdoff);
       void'(items.pop_front());
       return have_event;
     end
 
     if (take_moved) switch_window();
     model.commit(item.word, chosen);
+    if (suppressed) note_suppressed(merge_low, merge_high);
     void'(items.pop_front());
     records_judged++;
     if (chosen.processed) begin
       records_processed++;
+      if (chosen.settled) residual_counts[residual_bin(chosen.r_pj)]++;
       if (!chosen.settled) records_unsettled++;
       if (field_run(item.word) > 31) long_runs_seen++;
       for (int d = 1; d <= 4; d++) begin
@@ -887,10 +1020,12 @@ module jst_tb;
     if (model.cal_state == 3 && chosen.counted && FRAME_RECORDS - item.index < 1500)
       fail("calibration ends too close to a marker for the bench to place the restart");
     if (have_event && chosen.trigger && (match_stay || match_moved)) begin
+      give_strobe(chosen, merge);
       if (last_valid && item.frame == last_frame + 1) begin
         gap = merge - last_merge - (longint'(FRAME_RECORDS) - last_index + item.index);
         if (gap == 4) drops_seen++;
         if (gap == 12) repeats_seen++;
+        if (learn_frame_gap && frame_gap < 0) frame_gap = int'(gap);
       end
       last_valid = 1;
       last_frame = item.frame;
@@ -911,6 +1046,7 @@ module jst_tb;
     int guard;
     int latency;
     events_seen++;
+    event_hold_reported = 0;
     merge = core_edge - 10;
     latency = int'((core_edge - longint'(event_word[31:16])) & 65535);
     if (latency > latency_max) latency_max = latency;
@@ -968,6 +1104,10 @@ module jst_tb;
     window_cal_queue.delete();
     loss_allowed = 0;
     last_valid = 0;
+    frame_gap = -1;
+    strobe_window = -1;
+    holdoff_new_taken = 0;
+    window_ms.delete();
     resync_pending = 1;
     resync_frame = frame;
     while (items.size() > 0 && !(items[0].kind == ITEM_MARKER && items[0].frame >= frame)) void'(items.pop_front());
@@ -999,11 +1139,23 @@ module jst_tb;
       assert (!$isunknown(trig_event)) else $error("trig_event is unknown with trig_valid");
       on_event(trig_event);
     end
+
+    // trig_event holds the last strobe's record between strobes
+    if (check_event_hold && model != null && core_counting && core_rst_n === 1'b1 && trig_valid === 1'b0
+        && trig_event !== model.trig_event && !event_hold_reported) begin
+      event_hold_reported = 1;
+      fail($sformatf("trig_event is %h between strobes, expected %h", trig_event, model.trig_event));
+    end
   end
 
   // RING
   localparam int RING_GAP = 16;
 
+  // Core edges in the given number of ring_clk periods, rounded up
+  function automatic int ring_edges(real ring_cycles);
+    return int'($ceil(ring_cycles * ring_period_ns / period_ns));
+  endfunction
+
   // One frame of the given length. Returns what the stop passed on, which
   // is its old chain.
   task automatic ring_frame(input bit [39:0] command, input int length, input int gap,
@@ -2209,6 +2361,192 @@ module jst_tb;
     if (realigns_seen != 1) fail("bench: the lost marker was not passed");
   endtask
 
+  // TRIGGER HOLDOFF
+  task automatic wait_strobes(int count);
+    longint target;
+    target = events_seen + count;
+    while (events_seen < target) @(posedge core_clk);
+  endtask
+
+  task automatic wait_words(int count);
+    longint target;
+    target = slowest_word + count;
+    while (slowest_word < target) @(posedge core_clk);
+  endtask
+
+  // Waits for a new strobe whose holdoff has exactly the given length
+  task automatic wait_holdoff(int length);
+    longint last;
+    last = model.strobe_cycle;
+    forever begin
+      @(posedge core_clk);
+      if (model.strobe_cycle != last) begin
+        if (model.hold_short == model.hold_long && model.hold_long - model.strobe_cycle == length) break;
+        last = model.strobe_cycle;
+      end
+    end
+  endtask
+
+  task automatic write_holdoff(int length);
+    longint strobe;
+    bit in_holdoff;
+    strobe = model.strobe_cycle;
+    in_holdoff = model.hold_short >= core_edge;
+    write_reg(ADDR_HOLDOFF, length);
+    if (in_holdoff && model.strobe_cycle == strobe) writes_inside++;
+    expect_reg(ADDR_HOLDOFF, length);
+  endtask
+
+  // Smallest peak limit that about one settled record in 25 reaches
+  function automatic int sparse_limit();
+    longint total;
+    longint above;
+    total = 0;
+    foreach (residual_counts[i]) total += residual_counts[i];
+    above = 0;
+    for (int limit = 255; limit > 0; limit--) begin
+      above += residual_counts[limit];
+      if (above * 25 > total) return limit + 1;
+    end
+    return 1;
+  endfunction
+
+  task automatic test_holdoff();
+    prng random;
+    config_t plan;
+    int resume;
+    int start;
+    int length;
+    int lengths[$];
+    int counts[$];
+    int limit;
+    longint given_before;
+    longint long_strobe;
+    longint suppressed_before;
+    longint hold_end;
+    int choices;
+    bit [31:0] value;
+    random = new(longint'(seed) + 57);
+    plan = all_trigger_plan();
+    source.ddj_amplitude = 0.03;
+    source.duty_cycle = 0.003;
+    source.rj_sigma = 0.01;
+    skew = '{1, 4, 0, 2};
+    lane_offset = '{0.3, 1.45, 2.6, 3.15};
+
+    // Lanes locked to a quarter of the core clock keep every idle decision
+    // the same, so that a record which gives no strobe can still be placed
+    // exactly from the strobes around it.
+    for (int lane = 0; lane < 4; lane++) lane_period[lane] = 4.0 * period_ns;
+    learn_frame_gap = 1;
+    check_event_hold = 1;
+    bring_up(plan, resume);
+
+    // Holdoff 0 as release 1.0
+    expect_reg(ADDR_HOLDOFF, 0);
+    wait_word(resume + 1, 300);
+    if (frame_gap < 0) fail("bench: no frame gap seen at holdoff 0");
+
+    // Dense triggering at 1 and at random lengths
+    write_holdoff(1);
+    wait_strobes(300);
+    lengths = '{2 + random.below(8), 10 + random.below(90), 100 + random.below(900), 1000 + random.below(4000)};
+    counts = '{60, 20, 8, 4};
+    foreach (lengths[i]) begin
+      write_holdoff(lengths[i]);
+      wait_strobes(counts[i]);
+    end
+
+    // A write inside a long holdoff leaves it its length. The holdoff is
+    // counted in ring_clk periods, so that the write lands inside it.
+    length = ring_edges(600.0) + random.below(4000);
+    write_holdoff(length);
+    wait_holdoff(length);
+    write_holdoff(20 + random.below(80));
+    wait_strobes(30);
+
+    // Sparse triggering
+    limit = sparse_limit();
+    write_reg(ADDR_PEAK_LIMIT, limit);
+    length = 20 + random.below(200);
+    write_holdoff(length);
+    given_before = events_seen;
+    suppressed_before = strobes_suppressed;
+    wait_words(3000);
+    $display("peak limit %0d and holdoff %0d: %0d strobes given, %0d suppressed", limit, length,
+             events_seen - given_before, strobes_suppressed - suppressed_before);
+    write_reg(ADDR_PEAK_LIMIT, 0);
+
+    // Long holdoff with a ring reset and a calibration inside it. The
+    // calibration stops processing at a record that no strobe shows, so the
+    // mean square read during it may match any record of the write's window.
+    // The residual is tripled inside the holdoff, so that a mean square which
+    // missed the suppressed records reads well below the model.
+    write_holdoff(65535);
+    wait_holdoff(65535);
+    long_strobe = model.strobe_cycle;
+    source.rj_sigma = 0.03;
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    ring_reset_pulse();
+    repeat (4) @(negedge ring_clk);
+    expect_reg(ADDR_HOLDOFF, 65535);
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    if (slowest_word % FRAME_WORDS > FRAME_WORDS - 600) wait_word(frame_now() + 1, 16);
+    write_reg(ADDR_CONTROL, control_bits(1, 0));
+    start = frame_now() + 1;
+    wait_word(start, 1500);
+    read_reg(ADDR_STATUS, value);
+    if (value[2:0] != 3'b101) fail($sformatf("status 0x%08h after the calibration, expected aligned with tables", value));
+    choices = model.ms_choices.size() + 1;
+    read_reg(ADDR_MEAN_SQUARE, value);
+    if (!model.mean_square_seen(value))
+      fail($sformatf("mean_square reads 0x%08h, which no record of the calibration start's window leaves", value));
+    expect_reg(ADDR_EVENTS, 32'(model.events));
+    expect_reg(ADDR_DECAL, 0);
+    suppressed_before = strobes_suppressed;
+    while (model.strobe_cycle == long_strobe) @(posedge core_clk);
+    if (strobes_suppressed - suppressed_before < 1000)
+      fail($sformatf("bench: only %0d suppressions between the calibration and the end of the holdoff",
+                     strobes_suppressed - suppressed_before));
+    $display("holdoff of 65535 from cycle %0d: next strobe in cycle %0d; mean square 0x%08h matched %0d of %0d values",
+             long_strobe, model.strobe_cycle, value, model.ms_choices.size() + 1, choices);
+
+    // Core reset inside the next one
+    hold_end = edge_zero + model.hold_long;
+    core_reset_pulse(50.0);
+    registers = default_config();
+    repeat (2) @(negedge ring_clk);
+    expect_reg(ADDR_HOLDOFF, 0);
+    expect_reg(ADDR_EVENTS, 0);
+    write_plan(plan);
+    registers.trig_enable = 1;
+    calibrate(resume);
+    while (model.strobe_cycle < 0) @(posedge core_clk);
+    if (edge_zero + model.strobe_cycle > hold_end) fail("bench: the core reset came too late in its holdoff");
+
+    // Holdoff again after the reset
+    wait_word(resume + 1, 300);
+    write_holdoff(2 + random.below(30));
+    wait_strobes(100);
+    drain();
+
+    if (hold_first_hits == 0 || hold_last_hits == 0 || hold_after_hits == 0)
+      fail($sformatf("bench: triggers in the first cycle %0d, last cycle %0d and next cycle %0d of a holdoff",
+                     hold_first_hits, hold_last_hits, hold_after_hits));
+    if (lengths_old == 0 || lengths_new == 0)
+      fail($sformatf("bench: strobes in a write's window took the old length %0d times and the new %0d times",
+                     lengths_old, lengths_new));
+    if (writes_inside == 0) fail("bench: no write fell inside a holdoff");
+    if (suppressions_unplaced != 0) fail($sformatf("bench: %0d suppressions could not be placed", suppressions_unplaced));
+    $display("random lengths %p", lengths);
+    $display("triggers in the first cycle of a holdoff %0d, in its last cycle %0d, in the next cycle %0d",
+             hold_first_hits, hold_last_hits, hold_after_hits);
+    $display("strobes in a write's window with the old length %0d, with the new %0d; writes inside a holdoff %0d",
+             lengths_old, lengths_new, writes_inside);
+    $display("FIGURE trigger_latency_cycles %0d", latency_max);
+    $display("strobes given %0d, suppressed %0d", events_seen, strobes_suppressed);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2223,6 +2561,7 @@ module jst_tb;
       "long_runs": test_long_runs();
       "saturation": test_saturation();
       "settling": test_settling();
+      "holdoff": test_holdoff();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d events, %0d records judged, %0d processed, %0d lost, %0d realignments at %p",
