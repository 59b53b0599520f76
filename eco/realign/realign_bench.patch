diff --git a/tb/jst_tb.sv b/tb/jst_tb.sv
index e19d209..00b80a2 100644
--- a/tb/jst_tb.sv
+++ b/tb/jst_tb.sv
@@ -508,6 +508,7 @@ module jst_tb;
   longint slowest_word = -1;
   longint marker_edge[256];     // absolute core edge at which the last lane sent a frame's marker
   fault_t faults[$];
+  longint lane_sent_edge[4][64];  // absolute core edge at which each lane sent its latest words
 
   function automatic void generate_word(longint word_index);
     int frame;
@@ -583,6 +584,7 @@ module jst_tb;
       while (lane_skip[lane] > 0) begin
         if (lane_word[lane] >= 0) begin
           void'(stream_word(lane, lane_word[lane]));
+          lane_sent_edge[lane][lane_word[lane] % 64] = absolute_edge;
           note_sent(lane_word[lane]);
         end
         lane_word[lane]++;
@@ -593,6 +595,7 @@ module jst_tb;
         foreach (faults[i])
           if (faults[i].lane == lane && faults[i].word_index == lane_word[lane]) word = faults[i].word;
         word = with_unused_bits(word, lane, lane_word[lane]);
+        lane_sent_edge[lane][lane_word[lane] % 64] = absolute_edge;
         note_sent(lane_word[lane]);
       end
     end
@@ -708,6 +711,13 @@ module jst_tb;
   longint throughput_first_edge = -1;
   longint throughput_last_edge = -1;
 
+  // Late errors
+  int counted_frame = -1;
+  int counted_strobes = 0;
+  bit watch_fill = 0;
+  int fill_most[4] = '{0, 0, 0, 0};             // most words a lane had sent behind a record when it merged
+  int frame_strobes[16];                         // strobes of each of the last 16 frames
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
@@ -755,6 +765,18 @@ module jst_tb;
     end
   endfunction
 
+  // Words that a record's lane had sent after it by the edge that merged it,
+  // which is the fill of that lane's buffer as the writer sees it
+  function automatic void note_fill(item_t item, longint merge_absolute);
+    int lane;
+    int fill;
+    lane = item.index % 4;
+    fill = 0;
+    for (longint w = item.word_index + 1; w <= lane_word[lane] && w < item.word_index + 64; w++)
+      if (lane_sent_edge[lane][w % 64] < merge_absolute) fill++;
+    if (fill > fill_most[lane]) fill_most[lane] = fill;
+  endfunction
+
   function automatic int residual_bin(int r_pj);
     int magnitude;
     magnitude = r_pj < 0 ? -r_pj : r_pj;
@@ -1062,6 +1084,9 @@ module jst_tb;
       fail("calibration ends too close to a marker for the bench to place the restart");
     if (have_event && chosen.trigger && (match_stay || match_moved)) begin
       give_strobe(chosen, merge);
+      if (item.frame == counted_frame) counted_strobes++;
+      frame_strobes[item.frame % 16]++;
+      if (watch_fill) note_fill(item, merge + edge_zero);
       if (last_valid && item.frame == last_frame + 1) begin
         gap = merge - last_merge - (longint'(FRAME_RECORDS) - last_index + item.index);
         if (gap == 4) drops_seen++;
@@ -1633,6 +1658,155 @@ module jst_tb;
     drain();
   endtask
 
+  // LATE ERRORS
+  // Enough errors in a row for a fill that grows by three words at each
+  // realignment to reach the fill limit at either skew
+  localparam int LATE_ERRORS_SKEWED = 5;
+  localparam int LATE_ERRORS_LEVEL = 8;
+
+  // An idle or reserved word in place of one of the last three records of a
+  // lane's frame leaves the next markers already waiting in the buffers. Each
+  // realignment must take them while the leading lane's fill is still below
+  // the limit, however many such errors follow at +200 ppm, so that the next
+  // frame merges in full and the timeout bit stays 0. The errors come in
+  // every other frame, and the frame between is counted.
+  task automatic late_errors(prng random, int count);
+    int frame;
+    int lane;
+    int position;
+    int realigns;
+    bit [31:0] value;
+    fault_t fault;
+    fill_most = '{0, 0, 0, 0};
+    watch_fill = 1;
+    for (int i = 0; i < count; i++) begin
+      next_position(2000);
+      frame = frame_now();
+      lane = random.below(4);
+      position = FRAME_WORDS - 3 + random.below(3);
+      fault.lane = lane;
+      fault.word_index = longint'(frame) * FRAME_WORDS + position;
+      fault.word = random.below(2) == 0 ? idle_word() : {2'(TYPE_RESERVED), 38'd0};
+      faults.push_back(fault);
+      realigns = realigns_seen;
+      counted_frame = frame + 1;
+      counted_strobes = 0;
+      allow_loss(fault.word_index, frame + 1);
+      wait_word(frame + 1, 800);
+      if (realigns_seen != realigns + 1)
+        fail($sformatf("no realignment after the error at word %0d of lane %0d", position, lane));
+      expect_errors(32'h1 << (4 + lane), 32'h3FFF & ~(32'h1 << (4 + lane)), value);
+      clear_errors();
+      wait_word(frame + 2, 300);
+      if (counted_strobes != FRAME_RECORDS)
+        fail($sformatf("frame %0d after the error at word %0d of lane %0d gave %0d strobes, expected %0d",
+                       frame + 1, position, lane, counted_strobes, FRAME_RECORDS));
+    end
+    watch_fill = 0;
+    $display("%0d late errors at lane skew %0d %0d %0d %0d: most words behind a record in lanes 0 to 3 %0d %0d %0d %0d",
+             count, skew[0], skew[1], skew[2], skew[3], fill_most[0], fill_most[1], fill_most[2], fill_most[3]);
+  endtask
+
+  // Lanes 1 to 3 are reset together and come out level with lane 0, which
+  // leads, so that the lanes carry no skew from then on
+  task automatic level_lanes();
+    int frame;
+    int realigns;
+    bit [31:0] own_bits;
+    bit [31:0] value;
+    next_position(1500);
+    frame = frame_now();
+    realigns = realigns_seen;
+    allow_loss(slowest_word - 64, frame + 1);
+    between_core_edges();
+    for (int lane = 1; lane < 4; lane++) begin
+      lane_rst_n[lane] = 0;
+      lane_skip[lane] = skew[lane] - skew[0];
+      skew[lane] = skew[0];
+    end
+    #(20.0 * period_ns);
+    for (int lane = 1; lane < 4; lane++) lane_rst_n[lane] = 1;
+    wait_word(frame + 1, 800);
+    if (realigns_seen != realigns + 1) fail("no realignment after the resets that level the lanes");
+    own_bits = (32'hE << 9) | (32'hE << 4) | 32'hE;
+    expect_errors(32'hE << 9, 32'h1FFF & ~own_bits, value);
+    clear_errors();
+  endtask
+
+  // LAST RECORD OF LANE 3
+  // Word 4095 of lane 3, the last record of a frame and the last word that
+  // the merge takes before the next markers, is replaced by an idle or a
+  // reserved word in every frame and then in every fourth frame, at +200
+  // ppm. Every next marker already waits in its buffer when the search
+  // begins, so the realignment must leave every fill where the merge would
+  // have left it, however many such errors come. Each frame must give all
+  // its records but the damaged one, and each read of the errors register
+  // between two errors must show lane 3's out-of-place bit alone, with the
+  // timeout bit clear.
+  localparam int LAST_RECORD_FRAMES = 150;
+
+  // Old faults are taken off the list, which the lanes search at every word
+  function automatic void forget_faults();
+    for (int i = faults.size() - 1; i >= 0; i--)
+      if (faults[i].word_index + 64 < slowest_word) faults.delete(i);
+  endfunction
+
+  task automatic last_record_errors(prng random, int every);
+    int first;
+    int frame;
+    int expected;
+    int lost_frames;
+    bit damaged;
+    bit [31:0] value;
+    fault_t fault;
+    next_position(2000);
+    first = frame_now() + 1;
+    for (int i = 0; i < 16; i++) frame_strobes[i] = 0;
+    lost_frames = 0;
+    for (frame = first; frame <= first + LAST_RECORD_FRAMES; frame++) begin
+      wait_word(frame, 1000);
+      forget_faults();
+      if (frame > first) begin
+        damaged = (frame - 1 - first) % every == 0;
+        expected = damaged ? FRAME_RECORDS - 1 : FRAME_RECORDS;
+        if (frame_strobes[(frame - 1) % 16] != expected) begin
+          lost_frames++;
+          fail($sformatf("frame %0d, %0d frames into the errors in word %0d of lane 3 every %0d frames, gave %0d strobes, expected %0d",
+                         frame - 1, frame - 1 - first, FRAME_WORDS - 1, every, frame_strobes[(frame - 1) % 16], expected));
+        end
+        if (damaged) begin
+          expect_errors(32'h1 << 7, 32'h3FFF & ~(32'h1 << 7), value);
+          clear_errors();
+        end else begin
+          expect_errors(0, 32'h3FFF, value);
+        end
+      end
+      frame_strobes[(frame + 1) % 16] = 0;
+      if (frame < first + LAST_RECORD_FRAMES && (frame - first) % every == 0) begin
+        fault.lane = 3;
+        fault.word_index = longint'(frame) * FRAME_WORDS + FRAME_WORDS - 1;
+        fault.word = random.below(2) == 0 ? idle_word() : {2'(TYPE_RESERVED), 38'd0};
+        faults.push_back(fault);
+        allow_loss(fault.word_index, frame + 1);
+      end
+    end
+    $display("%0d frames with word %0d of lane 3 damaged every %0d frames at lane skew %0d %0d %0d %0d: %0d frames short",
+             LAST_RECORD_FRAMES, FRAME_WORDS - 1, every, skew[0], skew[1], skew[2], skew[3], lost_frames);
+  endtask
+
+  task automatic test_late_errors();
+    prng random;
+    random = new(longint'(seed) + 31);
+    late_errors(random, LATE_ERRORS_SKEWED);
+    last_record_errors(random, 1);
+    last_record_errors(random, 4);
+    level_lanes();
+    late_errors(random, LATE_ERRORS_LEVEL);
+    last_record_errors(random, 1);
+    last_record_errors(random, 4);
+    drain();
+  endtask
+
   // LONG LANE RESET ENDING BEFORE A MARKER
   // The lane is held in reset for 100 words and released 5 words before it
   // sends its marker. Words that arrive during the reset are not written, so
@@ -1713,9 +1887,58 @@ module jst_tb;
     wait_word(frame + 2, 1000);
     read_reg(ADDR_STATUS, value);
     if (value[2:0] != 3'b100) fail($sformatf("status 0x%08h, expected aligned without tables", value));
+
+    // Core resets alone, each released a few words before a frame's markers
+    core_resets_before_markers();
     drain();
   endtask
 
+  // CORE RESET BEFORE THE MARKERS
+  // A core reset alone empties every lane buffer on both sides, and the
+  // ingress reads a buffer word only once the synchronized write pointer
+  // shows it written. While the lanes run, it then aligns at the next
+  // markers without an error when every lane's synchronized reset has
+  // released before its marker arrives. Each reset lasts 16 lane words (58 ns
+  // or more at either lane period of the bench) and core_rst_n rises 4, 8,
+  // ... 24 words before the leading lane's marker, more than the three lane
+  // cycles that the release takes. At word 300 of that frame the status must
+  // show the ingress aligned with no error, and the errors register must
+  // read 0.
+  function automatic longint leading_word();
+    longint word;
+    word = lane_word[0];
+    for (int lane = 1; lane < 4; lane++)
+      if (lane_word[lane] > word) word = lane_word[lane];
+    return word;
+  endfunction
+
+  task automatic core_resets_before_markers();
+    int frame;
+    longint marker;
+    bit [31:0] value;
+    for (int ahead = 4; ahead <= 24; ahead += 4) begin
+      frame = frame_now() + 1;
+      if (leading_word() > longint'(frame) * FRAME_WORDS - ahead - 20) frame++;
+      marker = longint'(frame) * FRAME_WORDS;
+      while (leading_word() < marker - ahead - 16) @(posedge core_clk);
+      between_core_edges();
+      core_rst_n = 0;
+      scoreboard_reset(frame);
+      while (leading_word() < marker - ahead) @(posedge core_clk);
+      between_core_edges();
+      core_rst_n = 1;
+      wait_word(frame, 300);
+      read_reg(ADDR_STATUS, value);
+      if (value[3:0] != 4'b0100)
+        fail($sformatf("status 0x%08h in frame %0d after a core reset released %0d words before its markers, expected aligned without an error",
+                       value, frame, ahead));
+      read_reg(ADDR_ERRORS, value);
+      if (value != 0)
+        fail($sformatf("errors register 0x%08h in frame %0d after a core reset released %0d words before its markers",
+                       value, frame, ahead));
+    end
+  endtask
+
   // CALIBRATION WHILE TRACKING
   // Processing stops at the record that meets the calibration start and
   // resumes after the next aligned marker round. The weight updates still
@@ -2950,7 +3173,10 @@ module jst_tb;
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
-      "skew_fast": test_skew(200.0);
+      "skew_fast": begin
+        test_skew(200.0);
+        test_late_errors();
+      end
       "skew_slow": test_skew(-200.0);
       "resets_alone": test_resets_alone();
       "resets_together": test_resets_together();
@@ -2973,6 +3199,7 @@ module jst_tb;
 
   initial begin
     #1;
+    if (test_name == "skew_fast") watchdog_ns = 14000000.0;   // over 600 frames of late errors
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     #(watchdog_ns * period_ns);
     $display("ERROR: watchdog expired in test %s", test_name);
