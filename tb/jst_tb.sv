module jst_tb;
  import jst_ref_pkg::*;

  // RANDOM NUMBERS
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gaussian();
      real sum;
      sum = uniform() + uniform() + uniform() + uniform() - 2.0;
      return sum * 1.7320508075688772;
    endfunction
  endclass

  // INTERPOLATOR
  // Bins of unequal width over one coarse period, with a few missing codes
  // and the codes above the active range never produced.
  class interpolator;
    real boundary[513];
    int active;

    function new(prng random, int active_codes, real ripple, int missing_period);
      real width[512];
      real total;
      real offset;
      active = active_codes;
      offset = random.uniform() * 6.283185307179586;
      total = 0.0;
      for (int b = 0; b < 512; b++) begin
        width[b] = 0.0;
        if (b < active) begin
          width[b] = 1.0 + ripple * $sin(6.283185307179586 * real'(b) / 37.0 + offset) + 0.4 * (random.uniform() - 0.5);
          if (b % 8 == 5) width[b] = width[b] * 1.6;
          if (missing_period > 0 && b % missing_period == missing_period / 2) width[b] = 0.0;
        end
        total += width[b];
      end
      boundary[0] = 0.0;
      for (int b = 0; b < 512; b++) boundary[b + 1] = boundary[b] + width[b] / total;
      for (int b = active; b <= 512; b++) boundary[b] = 1.0;
    endfunction

    // Code of a time x in (0, 1] before the next coarse clock edge
    function int code(real x);
      int low;
      int high;
      int middle;
      low = 0;
      high = active - 1;
      while (low < high) begin
        middle = (low + high) / 2;
        if (boundary[middle + 1] >= x) high = middle;
        else low = middle + 1;
      end
      return low;
    endfunction
  endclass

  // SERIAL DATA
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_PRBS = 1;
  localparam int SOURCE_LIST = 2;
  localparam int SOURCE_LONG = 3;

  class serial_source;
    prng random;
    interpolator data_interpolator;
    interpolator ref_interpolator;

    // Bits
    int mode;
    int run_list[$];
    int list_position;
    int forced_runs[$];
    bit level;
    longint bit_index;
    int history;
    bit [6:0] prbs;
    bit prbs_bit;

    // Jitter, in coarse periods
    real unit_interval;
    real ref_time;
    real ddj_amplitude;
    real duty_cycle;
    real pattern_offset[1024];
    int tones;
    real tone_amplitude[4];
    int tone_fcw[4];
    real tone_phase[4];
    real rj_sigma;

    // Code overrides
    int force_data;
    int force_ref;
    bit snap;
    bit allowed_data[512];
    bit allowed_ref[512];
    int inject_code;
    int inject_spacing;
    int inject_left;
    int inject_countdown;

    // Edges given by run and polarity, taken ahead of the bit source. Their
    // polarity need not alternate, and each gets a wide random jitter so that
    // an update from a stale entry shows in the residual.
    int script_runs[$];
    bit script_polarities[$];
    real script_jitter;

    function new(longint unsigned seed);
      random = new(seed);
      data_interpolator = new(random, 480, 0.45, 97);
      ref_interpolator = new(random, 472, 0.35, 113);
      mode = SOURCE_RANDOM;
      list_position = 0;
      level = 0;
      bit_index = 0;
      history = 0;
      prbs = 7'h5A;
      prbs_bit = 1;
      unit_interval = 0.7236067977499790;
      ref_time = random.uniform();
      ddj_amplitude = 0.0;
      duty_cycle = 0.0;
      for (int p = 0; p < 1024; p++) pattern_offset[p] = 0.0;
      tones = 0;
      for (int t = 0; t < 4; t++) begin
        tone_amplitude[t] = 0.0;
        tone_fcw[t] = 0;
        tone_phase[t] = 0.0;
      end
      rj_sigma = 0.0;
      force_data = -1;
      force_ref = -1;
      snap = 0;
      for (int b = 0; b < 512; b++) begin
        allowed_data[b] = 1;
        allowed_ref[b] = 1;
      end
      inject_code = -1;
      inject_spacing = 0;
      inject_left = 0;
      inject_countdown = 0;
      script_jitter = 0.0;
    endfunction

    function void script_edge(int run, bit polarity);
      script_runs.push_back(run);
      script_polarities.push_back(polarity);
    endfunction

    function void add_tone(real amplitude, int fcw, real phase);
      tone_amplitude[tones] = amplitude;
      tone_fcw[tones] = fcw;
      tone_phase[tones] = phase;
      tones++;
    endfunction

    function void use_list(int runs[$]);
      mode = SOURCE_LIST;
      run_list = runs;
      list_position = 0;
    endfunction

    // Make the next run sit at the given level
    function void level_for_next(bit want);
      if (level != want) forced_runs.push_back(1);
    endfunction

    function int next_run();
      int run;
      bit next_bit;
      if (forced_runs.size() > 0) return forced_runs.pop_front();
      case (mode)
        SOURCE_PRBS: begin
          run = 1;
          forever begin
            next_bit = prbs[6] ^ prbs[5];
            prbs = {prbs[5:0], next_bit};
            if (next_bit != prbs_bit) begin
              prbs_bit = next_bit;
              break;
            end
            run++;
          end
        end
        SOURCE_LIST: begin
          run = run_list[list_position];
          list_position = (list_position + 1) % run_list.size();
        end
        SOURCE_LONG: begin
          if (random.below(2) == 0) run = 1 + random.below(3);
          else run = 32 + random.below(2016);
        end
        default: begin
          run = 1;
          while (random.below(2) == 1 && run < 40) run++;
        end
      endcase
      return run;
    endfunction

    function real tone_sum();
      real sum;
      longint turns;
      sum = 0.0;
      for (int t = 0; t < tones; t++) begin
        turns = (bit_index * longint'(tone_fcw[t])) % 1048576;
        sum += tone_amplitude[t] * $sin(6.283185307179586 * real'(turns) / 1048576.0 + tone_phase[t]);
      end
      return sum;
    endfunction

    function real ddj(int pattern, bit polarity);
      real value;
      value = duty_cycle * (polarity ? 1.0 : -1.0);
      value += ddj_amplitude * (0.55 * (pattern[1] ? 1.0 : -1.0) + 0.3 * (pattern[2] ? 1.0 : -1.0)
                                + 0.15 * (pattern[3] ? 1.0 : -1.0) + 0.08 * (pattern[5] ? 1.0 : -1.0)
                                + 0.04 * (pattern[9] ? 1.0 : -1.0));
      value += pattern_offset[pattern];
      return value;
    endfunction

    function int nearest_allowed(int code, bit is_data);
      for (int distance = 0; distance < 512; distance++) begin
        if (code - distance >= 0 && (is_data ? allowed_data[code - distance] : allowed_ref[code - distance]))
          return code - distance;
        if (code + distance < 512 && (is_data ? allowed_data[code + distance] : allowed_ref[code + distance]))
          return code + distance;
      end
      return code;
    endfunction

    function bit [39:0] next_record();
      int run;
      int shift;
      bit polarity;
      bit scripted;
      real jitter;
      real data_time;
      real whole;
      int coarse;
      int fine_data;
      int fine_ref;

      // Bits since the last edge
      scripted = script_runs.size() > 0;
      if (scripted) begin
        run = script_runs.pop_front();
        polarity = script_polarities.pop_front();
      end else begin
        run = next_run();
        polarity = !level;
      end
      shift = run < 10 ? run : 10;
      history = ((history << shift) | (!polarity ? ((1 << shift) - 1) : 0)) & 1023;
      bit_index += run;
      level = polarity;

      // Reference edge in (0, 1] before the next coarse edge
      ref_time += real'(run) * unit_interval;
      whole = $floor(ref_time);
      ref_time -= whole;
      jitter = ddj(history, polarity) + tone_sum() + rj_sigma * random.gaussian();
      if (scripted) jitter += script_jitter * (2.0 * random.uniform() - 1.0);
      data_time = ref_time + jitter;
      coarse = $rtoi($floor(data_time));
      fine_ref = ref_interpolator.code(1.0 - ref_time);
      fine_data = data_interpolator.code(real'(coarse) + 1.0 - data_time);
      if (coarse > 127) coarse = 127;
      if (coarse < -128) coarse = -128;

      // Code overrides
      if (snap) begin
        fine_data = nearest_allowed(fine_data, 1);
        fine_ref = nearest_allowed(fine_ref, 0);
      end
      if (force_data >= 0) fine_data = force_data;
      if (force_ref >= 0) fine_ref = force_ref;
      if (inject_left > 0) begin
        if (inject_countdown == 0) begin
          fine_data = inject_code;
          inject_left--;
          inject_countdown = inject_spacing;
        end else begin
          inject_countdown--;
        end
      end

      return edge_word(run > 2047 ? 2047 : run, polarity, coarse, fine_ref, fine_data);
    endfunction
  endclass

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic lane_clk[4];
  logic lane_rst_n[4];
  logic [39:0] lane_data[4];
  logic ring_clk;
  logic ring_rst_n;
  logic ring_data_in;
  logic ring_frame_in;
  wire ring_data_out;
  wire ring_frame_out;
  wire trig_valid;
  wire [31:0] trig_event;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  jst dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .trig_valid(trig_valid),
    .trig_event(trig_event),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  realtime core_edge_time = 0.0;
  real lane_period[4];
  real lane_offset[4];
  int lane_pause[4] = '{0, 0, 0, 0};     // words for which a lane clock stops
  int lane_skip[4] = '{0, 0, 0, 0};
  int skew[4];
  int errors = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    core_clk = 0;
    ring_clk = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_clk[lane] = 0;
      lane_period[lane] = 4.0 * period_ns * (1.0 - 200.0e-6);
      lane_offset[lane] = 0.0;
      skew[lane] = 0;
    end
    // The core clock keeps absolute edge times as the lanes do, because a
    // period that is not a whole number of picoseconds would otherwise drift
    // from the lanes by more than their 200 ppm.
    fork
      forever begin
        core_edge_time += period_ns / 2.0;
        #(core_edge_time - $realtime);
        core_clk = ~core_clk;
      end
      begin
        #(3.3 * period_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period_ns / 2.0);
        end
      end
    join_none
  end

  // Each lane keeps its own absolute edge times, so that a rate of a few
  // ppm holds exactly over a long run despite the 1 ps resolution.
  task automatic lane_clock(int lane);
    realtime edge_time;
    edge_time = 20.0 * period_ns + lane_offset[lane];
    #(edge_time - $realtime);
    forever begin
      lane_clk[lane] = ~lane_clk[lane];
      edge_time += lane_period[lane] / 2.0;
      if (!lane_clk[lane] && lane_pause[lane] > 0) begin
        edge_time += lane_pause[lane] * lane_period[lane];
        lane_skip[lane] += lane_pause[lane];
        lane_pause[lane] = 0;
      end
      #(edge_time - $realtime);
    end
  endtask

  task automatic start_lane_clocks();
    fork
      lane_clock(0);
      lane_clock(1);
      lane_clock(2);
      lane_clock(3);
    join_none
  endtask

  // CORE EDGE NUMBERS
  longint absolute_edge = 0;    // every core_clk rising edge since time 0
  longint core_edge = 0;        // edge numbers of the interface, from the last reset release
  longint edge_zero = 0;        // absolute number of core edge 0
  bit core_counting = 0;
  bit reset_seen_low = 0;

  always @(posedge core_clk) begin
    absolute_edge++;
    if (core_rst_n !== 1'b1) begin
      reset_seen_low = 1;
      core_counting = 0;
    end else if (reset_seen_low) begin
      reset_seen_low = 0;
      core_edge = 0;
      edge_zero = absolute_edge;
      core_counting = 1;
    end else begin
      core_edge++;
    end
  end

  // STREAM ITEMS
  localparam int ITEM_MARKER = 0;
  localparam int ITEM_RECORD = 1;
  localparam int ITEM_WINDOW_BEGIN = 2;
  localparam int ITEM_WINDOW_END = 3;
  localparam int HORIZON = 400;

  typedef struct {
    int kind;
    int frame;
    int index;
    longint word_index;
    bit [39:0] word;
  } item_t;

  item_t items[$];

  function automatic item_t make_item(int kind);
    item_t item;
    item.kind = kind;
    item.frame = 0;
    item.index = 0;
    item.word_index = 0;
    item.word = '0;
    return item;
  endfunction

  // LANE STREAM
  typedef struct {
    int lane;
    longint word_index;
    bit [39:0] word;
  } fault_t;

  // Fine codes forced on chosen records of the stream
  typedef struct {
    int frame;
    int index;
    int fine_data;
    int fine_ref;
  } code_override_t;

  serial_source source;
  code_override_t code_overrides[$];
  bit stream_on = 0;
  bit lane_started[4];
  longint lane_word[4];
  bit [39:0] word_ring[128][4];
  longint generated_words = 0;
  int lanes_done[256];
  longint word_edge[8192];      // absolute core edge at which the last lane sent a word
  longint slowest_word = -1;
  longint marker_edge[256];     // absolute core edge at which the last lane sent a frame's marker
  fault_t faults[$];

  function automatic void generate_word(longint word_index);
    int frame;
    int position;
    item_t item;
    frame = int'(word_index / FRAME_WORDS);
    position = int'(word_index % FRAME_WORDS);
    if (position == 0) begin
      for (int lane = 0; lane < 4; lane++) word_ring[word_index % 128][lane] = marker_word();
      item = make_item(ITEM_MARKER);
      item.frame = frame;
      item.word_index = word_index;
      items.push_back(item);
    end else if (position == 1) begin
      for (int lane = 0; lane < 4; lane++) word_ring[word_index % 128][lane] = idle_word();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        item = make_item(ITEM_RECORD);
        item.frame = frame;
        item.index = 4 * (position - 2) + lane;
        item.word_index = word_index;
        item.word = source.next_record();
        foreach (code_overrides[i])
          if (code_overrides[i].frame == frame && code_overrides[i].index == item.index) begin
            item.word[17:9] = 9'(code_overrides[i].fine_ref);
            item.word[8:0] = 9'(code_overrides[i].fine_data);
          end
        word_ring[word_index % 128][lane] = item.word;
        items.push_back(item);
      end
    end
  endfunction

  function automatic bit [39:0] stream_word(int lane, longint word_index);
    while (generated_words <= word_index) begin
      generate_word(generated_words);
      generated_words++;
    end
    return word_ring[word_index % 128][lane];
  endfunction

  function automatic void note_sent(longint word_index);
    lanes_done[word_index % 256]++;
    if (lanes_done[word_index % 256] == 4) begin
      lanes_done[word_index % 256] = 0;
      word_edge[word_index % 8192] = absolute_edge;
      if (word_index % FRAME_WORDS == 0) marker_edge[(word_index / FRAME_WORDS) % 256] = absolute_edge;
      slowest_word = word_index;
    end
  endfunction

  // Idle and marker words carry no meaning below bit 38. The bench fills
  // those bits, so that a unit that takes a field from them shows in the
  // events.
  function automatic bit [39:0] with_unused_bits(bit [39:0] word, int lane, longint word_index);
    longint unsigned mixed;
    if (word[39:38] == 2'(TYPE_EDGE)) return word;
    mixed = longint'(4 * word_index + lane + 1) * 64'h9E37_79B9_7F4A_7C15;
    word[37:0] = mixed[63:26];
    return word;
  endfunction

  function automatic void drive_lane(int lane);
    bit [39:0] word;
    word = idle_word();
    if (stream_on) begin
      if (!lane_started[lane]) begin
        lane_started[lane] = 1;
        lane_word[lane] = -longint'(skew[lane]);
      end else begin
        lane_word[lane]++;
      end
      while (lane_skip[lane] > 0) begin
        if (lane_word[lane] >= 0) begin
          void'(stream_word(lane, lane_word[lane]));
          note_sent(lane_word[lane]);
        end
        lane_word[lane]++;
        lane_skip[lane]--;
      end
      if (lane_word[lane] >= 0) begin
        word = stream_word(lane, lane_word[lane]);
        foreach (faults[i])
          if (faults[i].lane == lane && faults[i].word_index == lane_word[lane]) word = faults[i].word;
        word = with_unused_bits(word, lane, lane_word[lane]);
        note_sent(lane_word[lane]);
      end
    end
    lane_data[lane] = word;
  endfunction

  always @(negedge lane_clk[0]) drive_lane(0);
  always @(negedge lane_clk[1]) drive_lane(1);
  always @(negedge lane_clk[2]) drive_lane(2);
  always @(negedge lane_clk[3]) drive_lane(3);

  function automatic int frame_now();
    return slowest_word < 0 ? -1 : int'(slowest_word / FRAME_WORDS);
  endfunction

  task automatic wait_word(int frame, int position);
    longint target;
    target = longint'(frame) * FRAME_WORDS + position;
    while (slowest_word < target) @(posedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Changes of asynchronous inputs fall a quarter period after a core
  // falling edge, so that the bench and the design agree on each sample.
  task automatic between_core_edges();
    @(negedge core_clk);
    #(period_ns / 4.0);
  endtask

  // SCOREBOARD
  jst_model model;
  int trackers = 0;
  config_t registers;           // configuration as written over the ring
  config_t active;              // configuration that the model applies
  config_t proposed;            // configuration of an open window
  bit window_open = 0;
  bit window_cal = 0;
  config_t window_settings[$];
  bit window_cal_queue[$];
  bit resync_pending = 1;
  int resync_frame = 0;
  bit loss_allowed = 0;
  longint loss_from_word = 0;
  int loss_realign_frame = -1;
  int dropped_frame = -1;

  bit last_valid = 0;
  int last_frame = 0;
  int last_index = 0;
  longint last_merge = 0;

  longint events_seen = 0;
  longint records_judged = 0;
  longint records_processed = 0;
  longint records_unsettled = 0;
  longint drops_seen = 0;
  longint repeats_seen = 0;
  longint records_lost = 0;
  int realigns_seen = 0;
  int realign_frames[$];
  int latency_max = 0;
  int recent_patterns[4] = '{-1, -1, -1, -1};
  longint same_pattern_at[5] = '{0, 0, 0, 0, 0};
  longint neighbour_at[5] = '{0, 0, 0, 0, 0};
  longint pair_seen = 0;
  longint forward_from[4] = '{0, 0, 0, 0};      // records whose nearest pending update is 1, 2 or 3 records ahead
  longint forward_choices = 0;                   // records with more than one pending update of their pattern
  longint half_pairs = 0;
  longint mapping_pairs = 0;
  longint long_runs_seen = 0;

  // Throughput window
  int throughput_frame = -1;
  int throughput_first = 0;
  int throughput_last = 0;
  longint throughput_events = 0;
  longint throughput_first_edge = -1;
  longint throughput_last_edge = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors == 20) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  endfunction

  function automatic bit fields_match(result_t r, bit [31:0] event_word);
    return r.trigger && event_word[15] == r.peak && event_word[14] == r.rms && event_word[13:0] == 14'(r.r_pj);
  endfunction

  function automatic bit same_event(result_t a, result_t b);
    return a.peak == b.peak && a.rms == b.rms && a.r_pj == b.r_pj;
  endfunction

  function automatic bit timing_matches(item_t item, longint merge);
    longint gap;
    int frames;
    if (!last_valid) return 1;
    frames = item.frame - last_frame;
    if (frames < 0) return 0;
    if (frames == 0) return merge - last_merge == longint'(item.index - last_index);
    gap = merge - last_merge - (longint'(FRAME_RECORDS) * frames - last_index + item.index);
    return gap >= 4 * frames && gap <= 12 * frames && gap % 4 == 0;
  endfunction

  function automatic bit state_differs(result_t a, result_t b);
    if (a.processed != b.processed || a.pattern != b.pattern) return 1;
    for (int t = 0; t < trackers; t++) if (a.phase_next[t] != b.phase_next[t]) return 1;
    if (!a.processed) return 0;
    if (a.avg_next != b.avg_next || a.cnt_next != b.cnt_next || a.ms_next != b.ms_next) return 1;
    if (a.settled != b.settled || a.r_pj != b.r_pj) return 1;
    for (int t = 0; t < trackers; t++)
      if (a.update_i[t] != b.update_i[t] || a.update_q[t] != b.update_q[t]) return 1;
    return 0;
  endfunction

  function automatic void switch_window();
    active = proposed;
    model.settings = active;
    if (window_cal) model.cal_start();
    window_open = 0;
    window_cal = 0;
  endfunction

  // A frame that the bench knows is lost whole, such as one whose marker
  // it removed, is skipped, and the next frame realigns.
  function automatic bit skip_dropped();
    if (items[0].frame != dropped_frame || !(items[0].kind == ITEM_RECORD || items[0].kind == ITEM_MARKER)) return 0;
    if (items[0].kind == ITEM_RECORD) records_lost++;
    void'(items.pop_front());
    return 1;
  endfunction

  function automatic void apply_control(item_t item);
    case (item.kind)
      ITEM_MARKER: begin
        if (dropped_frame >= 0 && item.frame == dropped_frame + 1) begin
          dropped_frame = -1;
          model.align();
          recent_patterns = '{-1, -1, -1, -1};
          last_valid = 0;
          realigns_seen++;
          realign_frames.push_back(item.frame);
        end
        if (resync_pending) begin
          if (item.frame == resync_frame) begin
            resync_pending = 0;
            model.align();
            model.marker_round();
          end
        end else if (!loss_allowed) begin
          model.marker_round();
        end
      end
      ITEM_WINDOW_BEGIN: begin
        proposed = window_settings.pop_front();
        window_cal = window_cal_queue.pop_front();
        window_open = 1;
      end
      ITEM_WINDOW_END: begin
        if (window_open) switch_window();
      end
      default: ;
    endcase
  endfunction

  // Realign after a loss at the frame whose markers were sent last before
  // the event's record was merged.
  function automatic void realign(longint merge_absolute);
    int frame;
    frame = -1;
    for (int f = 0; f <= frame_now(); f++)
      if (marker_edge[f % 256] <= merge_absolute) frame = f;
    if (loss_realign_frame >= 0 && frame != loss_realign_frame)
      fail($sformatf("realigned at frame %0d, expected frame %0d", frame, loss_realign_frame));
    while (items.size() > 0 && !(items[0].kind == ITEM_MARKER && items[0].frame >= frame)) begin
      if (items[0].kind == ITEM_RECORD) records_lost++;
      else if (items[0].kind != ITEM_MARKER) apply_control(items[0]);
      void'(items.pop_front());
    end
    if (items.size() == 0) begin
      fail("realignment beyond the generated stream");
      return;
    end
    void'(items.pop_front());
    model.align();
    model.marker_round();
    recent_patterns = '{-1, -1, -1, -1};
    loss_allowed = 0;
    last_valid = 0;
    realigns_seen++;
    realign_frames.push_back(frame);
  endfunction

  // Judge the record at the head of the queue. With an event, returns 1
  // once the event has been matched; without one, the record is old enough
  // that any event of it would have been seen.
  function automatic bit judge_record(bit have_event, bit [31:0] event_word, longint merge);
    item_t item;
    result_t stay;
    result_t moved;
    result_t chosen;
    bit match_stay;
    bit match_moved;
    bit take_moved;
    longint gap;
    int pending;
    int pending_count;

    item = items[0];
    stay = model.evaluate(item.word, 1, active);
    moved = stay;
    if (window_open) moved = model.evaluate(item.word, !window_cal, proposed);
    match_stay = have_event && fields_match(stay, event_word) && timing_matches(item, merge);
    match_moved = window_open && have_event && fields_match(moved, event_word) && timing_matches(item, merge);

    // The port must show which side of a change a record fell on whenever
    // the two sides leave different states behind.
    if (window_open && state_differs(stay, moved) && stay.trigger == moved.trigger
        && (!stay.trigger || same_event(stay, moved)))
      fail($sformatf("record %0d of frame %0d: a configuration change in flight makes the outcome ambiguous",
                     item.index, item.frame));

    if (match_stay) begin
      chosen = stay;
      take_moved = 0;
    end else if (match_moved) begin
      chosen = moved;
      take_moved = 1;
    end else if (!stay.trigger) begin
      chosen = stay;
      take_moved = 0;
    end else if (window_open && !moved.trigger) begin
      chosen = moved;
      take_moved = 1;
    end else if (loss_allowed && item.word_index >= loss_from_word) begin
      if (have_event) begin
        realign(merge + edge_zero);
        return 0;
      end
      records_lost++;
      void'(items.pop_front());
      return 0;
    end else begin
      if (have_event)
        fail($sformatf("event %h does not match record %0d of frame %0d (expected peak %0d rms %0d residual %0d)",
                       event_word, item.index, item.frame, stay.peak, stay.rms, stay.r_pj));
      else
        fail($sformatf("no event for record %0d of frame %0d (expected peak %0d rms %0d residual %0d)",
                       item.index, item.frame, stay.peak, stay.rms, stay.r_pj));
      model.commit(item.word, stay);
      void'(items.pop_front());
      return have_event;
    end

    if (take_moved) switch_window();
    model.commit(item.word, chosen);
    void'(items.pop_front());
    records_judged++;
    if (chosen.processed) begin
      records_processed++;
      if (!chosen.settled) records_unsettled++;
      if (field_run(item.word) > 31) long_runs_seen++;
      for (int d = 1; d <= 4; d++) begin
        if (recent_patterns[d - 1] == chosen.pattern) same_pattern_at[d]++;
        if ((recent_patterns[d - 1] ^ chosen.pattern) == 1) neighbour_at[d]++;
      end
      if (recent_patterns[2] == 'h1EF && chosen.pattern == 'h1EE) pair_seen++;
      if (recent_patterns[2] == 'h003 && chosen.pattern == 'h001) half_pairs++;
      if (recent_patterns[2] == 'h301 && chosen.pattern == 'h300) mapping_pairs++;

      // Records of one frame merge in consecutive cycles, so the index
      // tells whether an earlier record is still in the pipeline
      pending = 0;
      pending_count = 0;
      for (int d = 3; d >= 1; d--) begin
        if (item.index >= d && recent_patterns[d - 1] == chosen.pattern) begin
          pending = d;
          pending_count++;
        end
      end
      if (pending > 0) forward_from[pending]++;
      if (pending_count > 1) forward_choices++;
      for (int d = 3; d > 0; d--) recent_patterns[d] = recent_patterns[d - 1];
      recent_patterns[0] = chosen.pattern;
    end
    if (model.cal_state == 3 && chosen.counted && FRAME_RECORDS - item.index < 1500)
      fail("calibration ends too close to a marker for the bench to place the restart");
    if (have_event && chosen.trigger && (match_stay || match_moved)) begin
      if (last_valid && item.frame == last_frame + 1) begin
        gap = merge - last_merge - (longint'(FRAME_RECORDS) - last_index + item.index);
        if (gap == 4) drops_seen++;
        if (gap == 12) repeats_seen++;
      end
      last_valid = 1;
      last_frame = item.frame;
      last_index = item.index;
      last_merge = merge;
      if (throughput_frame == item.frame && item.index >= throughput_first && item.index <= throughput_last) begin
        throughput_events++;
        if (throughput_first_edge < 0) throughput_first_edge = merge;
        throughput_last_edge = merge;
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void on_event(bit [31:0] event_word);
    longint merge;
    int guard;
    int latency;
    events_seen++;
    merge = core_edge - 10;
    latency = int'((core_edge - longint'(event_word[31:16])) & 65535);
    if (latency > latency_max) latency_max = latency;
    if (16'(merge) != event_word[31:16])
      fail($sformatf("event at edge %0d carries timestamp %0d, expected %0d", core_edge, event_word[31:16], 16'(merge)));
    if (resync_pending) begin
      fail($sformatf("event %h while no record can be processed", event_word));
      return;
    end
    guard = 0;
    while (items.size() > 0) begin
      if (skip_dropped()) continue;
      if (items[0].kind != ITEM_RECORD) begin
        apply_control(items[0]);
        void'(items.pop_front());
        continue;
      end
      if (judge_record(1, event_word, merge)) return;
      guard++;
      if (guard > 3 * FRAME_RECORDS) break;
    end
    fail($sformatf("event %h matches no record", event_word));
  endfunction

  function automatic bit item_is_old(item_t item);
    if (item.word_index > slowest_word) return 0;
    if (slowest_word - item.word_index > 4096) return 1;
    return word_edge[item.word_index % 8192] + HORIZON < absolute_edge;
  endfunction

  function automatic void sweep_horizon();
    if (model == null) return;
    while (items.size() > 0 && item_is_old(items[0])) begin
      if (skip_dropped()) continue;
      if (items[0].kind != ITEM_RECORD) begin
        apply_control(items[0]);
        void'(items.pop_front());
      end else if (resync_pending) begin
        void'(items.pop_front());
      end else begin
        void'(judge_record(0, '0, 0));
      end
    end
  endfunction

  always @(posedge core_clk) if (absolute_edge % 64 == 0) sweep_horizon();

  function automatic void scoreboard_reset(int frame);
    model.core_reset();
    active = default_config();
    registers = default_config();
    window_open = 0;
    window_cal = 0;
    window_settings.delete();
    window_cal_queue.delete();
    loss_allowed = 0;
    last_valid = 0;
    resync_pending = 1;
    resync_frame = frame;
    while (items.size() > 0 && !(items[0].kind == ITEM_MARKER && items[0].frame >= frame)) void'(items.pop_front());
    for (int i = 0; i < items.size(); i++)
      if (items[i].kind == ITEM_WINDOW_BEGIN || items[i].kind == ITEM_WINDOW_END) items[i].kind = -1;
  endfunction

  function automatic void allow_loss(longint from_word, int realign_frame);
    loss_allowed = 1;
    loss_from_word = from_word;
    loss_realign_frame = realign_frame;
  endfunction

  // MONITOR AND PORT RULES
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -100;

  always @(negedge core_rst_n) reset_fall_edge = absolute_edge;
  always @(posedge core_rst_n) reset_rise_edge = absolute_edge;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && absolute_edge >= reset_fall_edge + 4)
      assert (trig_valid === 1'b0) else $error("trig_valid is %b during core reset", trig_valid);
    if (core_rst_n === 1'b1 && absolute_edge <= reset_rise_edge + 4 && reset_rise_edge >= 0)
      assert (trig_valid === 1'b0) else $error("trig_valid is %b right after core reset", trig_valid);
    if (core_counting)
      assert (!$isunknown(trig_valid)) else $error("trig_valid is unknown after reset");
    if (core_counting && trig_valid === 1'b1) begin
      assert (!$isunknown(trig_event)) else $error("trig_event is unknown with trig_valid");
      on_event(trig_event);
    end
  end

  // RING
  localparam int RING_GAP = 16;

  // One frame of the given length. Returns what the stop passed on, which
  // is its old chain.
  task automatic ring_frame(input bit [39:0] command, input int length, input int gap,
                            input bit check_frame, output bit [39:0] passed);
    passed = '0;
    @(negedge ring_clk);
    for (int i = 0; i < length; i++) begin
      ring_frame_in = 1;
      ring_data_in = command[i];
      @(negedge ring_clk);
      passed[i] = ring_data_out;
      if (check_frame && ring_frame_out !== 1'b1) fail("ring_frame_out does not follow ring_frame_in");
    end
    ring_frame_in = 0;
    ring_data_in = 0;
    repeat (gap) @(negedge ring_clk);
  endtask

  task automatic ring_command(input bit write, input int address, input bit [31:0] data, output bit [39:0] passed);
    ring_frame({write, 7'(address), data}, 40, RING_GAP, 1, passed);
  endtask

  // Writes open a window in the scoreboard, because the record at which a
  // datapath field changes is not defined.
  task automatic write_reg(int address, bit [31:0] data);
    bit [39:0] passed;
    config_t next;
    item_t item;
    next = config_write(registers, address, data, trackers);
    item = make_item(ITEM_WINDOW_BEGIN);
    item.word_index = generated_words;
    window_settings.push_back(next);
    window_cal_queue.push_back(address == ADDR_CONTROL && data[8]);
    items.push_back(item);
    ring_command(1, address, data, passed);
    registers = next;
    item = make_item(ITEM_WINDOW_END);
    item.word_index = generated_words;
    items.push_back(item);
  endtask

  task automatic read_raw(input int address, output bit [39:0] response);
    bit [39:0] passed;
    ring_command(0, address, '0, passed);
    ring_command(0, 'h7F, '0, response);
    if (response[38:32] != 7'(address))
      fail($sformatf("read of 0x%02h answered for address 0x%02h", address, response[38:32]));
  endtask

  task automatic read_reg(input int address, output bit [31:0] value);
    bit [39:0] passed;
    ring_command(0, address, '0, passed);
    ring_command(0, 'h7F, '0, passed);
    value = passed[31:0];
    if (passed[38:32] != 7'(address))
      fail($sformatf("read of 0x%02h answered for address 0x%02h", address, passed[38:32]));
    if (passed[39] !== 1'b0) fail($sformatf("read of 0x%02h reports an overrun", address));
  endtask

  task automatic expect_reg(int address, bit [31:0] expected);
    bit [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic expect_config();
    for (int address = 0; address < ADDR_FCW + trackers; address++)
      expect_reg(address, config_register(registers, address, trackers));
  endtask

  // BRING-UP
  task automatic power_on();
    bit [31:0] build;
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 0;
      lane_data[lane] = '0;
      lane_started[lane] = 0;
      lane_word[lane] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      lanes_done[i] = 0;
      marker_edge[i] = longint'(1) << 60;
    end
    for (int i = 0; i < 8192; i++) word_edge[i] = 0;
    ring_frame_in = 0;
    ring_data_in = 0;
    scan_en = 0;
    scan_in = '0;
    start_lane_clocks();
    #(10.0 * ring_period_ns);
    between_core_edges();
    ring_rst_n = 1;
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    core_rst_n = 1;
    repeat (4) @(negedge ring_clk);

    read_reg(ADDR_BUILD, build);
    trackers = int'(build[7:0]);
    if (trackers < 3 || trackers > 5) fail($sformatf("build register reports %0d trackers", trackers));
    if (trackers > MAX_TRACKERS) trackers = MAX_TRACKERS;
    model = new(trackers);
    registers = default_config();
    active = default_config();
    resync_pending = 1;
    resync_frame = 0;
  endtask

  // Frequencies are set before the first alignment, because a change while
  // records merge would shift the tracker phases by an unknown amount.
  task automatic set_frequencies(int fcw[MAX_TRACKERS]);
    for (int t = 0; t < trackers; t++)
      if (fcw[t] != 0) write_reg(ADDR_FCW + t, fcw[t]);
  endtask

  task automatic start_stream();
    stream_on = 1;
    wait_word(0, 64);
  endtask

  task automatic write_plan(config_t plan);
    if (plan.tie_shift != registers.tie_shift) write_reg(ADDR_TIE_CONFIG, plan.tie_shift);
    if (plan.s_max != registers.s_max || plan.min_count != registers.min_count)
      write_reg(ADDR_DDJ_CONFIG, (plan.min_count << 8) | plan.s_max);
    if (plan.peak_limit != registers.peak_limit) write_reg(ADDR_PEAK_LIMIT, plan.peak_limit);
    if (plan.ms_limit != registers.ms_limit) write_reg(ADDR_MS_LIMIT, 32'(plan.ms_limit));
    if (plan.k_rms != registers.k_rms) write_reg(ADDR_RMS_CONFIG, plan.k_rms);
    if (plan.mu_shift != registers.mu_shift) write_reg(ADDR_PJ_CONFIG, plan.mu_shift);
    if (plan.cal_k != registers.cal_k) write_reg(ADDR_CAL_CONFIG, plan.cal_k);
  endtask

  function automatic bit [31:0] control_bits(bit cal_start, bit error_clear);
    return {22'd0, error_clear, cal_start, 6'd0, registers.pj_enable, registers.trig_enable};
  endfunction

  // Starts a calibration early in a frame, so that the clear ends well
  // before the next marker, and returns the frame at which records are
  // processed again.
  task automatic calibrate(output int resume_frame);
    int start_frame;
    int samples;
    bit [31:0] status;
    if (slowest_word % FRAME_WORDS > FRAME_WORDS - 600) wait_word(frame_now() + 1, 16);
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    if (slowest_word % FRAME_WORDS > FRAME_WORDS - 200)
      fail("calibration start came too late in its frame");
    start_frame = frame_now() + 1;
    samples = 1 << (8 + registers.cal_k);
    resume_frame = start_frame + (2 * samples - 2) / FRAME_RECORDS + 1;
    wait_word(resume_frame - 1, 3200);
    read_reg(ADDR_STATUS, status);
    if (status[1:0] != 2'b01) fail($sformatf("status 0x%08h after calibration, expected tables_valid and not busy", status));
    wait_word(resume_frame, 64);
  endtask

  task automatic bring_up(config_t plan, output int resume_frame);
    power_on();
    set_frequencies(plan.fcw);
    start_stream();
    write_plan(plan);
    registers.trig_enable = plan.trig_enable;
    registers.pj_enable = plan.pj_enable;
    calibrate(resume_frame);
  endtask

  function automatic config_t all_trigger_plan();
    config_t plan;
    plan = default_config();
    plan.trig_enable = 1;
    plan.min_count = 0;
    plan.peak_limit = 0;
    return plan;
  endfunction

  // Waits until every record sent so far has been judged
  task automatic drain();
    wait_core(2 * HORIZON);
    sweep_horizon();
  endtask

  task automatic expect_errors(bit [31:0] must_set, bit [31:0] must_clear, output bit [31:0] value);
    read_reg(ADDR_ERRORS, value);
    if ((value & must_set) != must_set)
      fail($sformatf("errors register 0x%08h lacks bits 0x%08h", value, must_set & ~value));
    if ((value & must_clear) != 0)
      fail($sformatf("errors register 0x%08h has unexpected bits 0x%08h", value, value & must_clear));
  endtask

  task automatic clear_errors();
    write_reg(ADDR_CONTROL, control_bits(0, 1));
    expect_reg(ADDR_ERRORS, 0);
  endtask

  // TESTS
  // RESET PULSES
  // Ring and core pulses start 1 ns after a ring rising edge, so that a
  // frame begun at the next falling edge is in the first cycle after the
  // release.
  // Their lengths scale with the ring clock, so that the release keeps that
  // place at any core period. A core reset's length is given in ns for the
  // 10 ns ring clock. Its edges fall 0.3 core periods after a core falling
  // edge, as at 1 GHz, so that the monitor sees no strobe between the reset
  // and the next core edge.
  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(period_ns);
    ring_rst_n = 0;
    #(4.0 * ring_period_ns);
    ring_rst_n = 1;
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(posedge ring_clk);
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 0;
    scoreboard_reset(frame_now() + 1);
    #(length_ns * ring_period_ns / 10.0);
    core_rst_n = 1;
  endtask

  task automatic lane_reset_pulse(int lane, real length_ns);
    between_core_edges();
    lane_rst_n[lane] = 0;
    #(length_ns * period_ns);
    lane_rst_n[lane] = 1;
  endtask

  // A reset of the given lane that the reader sees in the marker round of
  // the given frame, no later than lane 1's turn. Records of one frame
  // merge one a cycle, so the round follows from the merge edge of any
  // record of the frame before, and the reset synchronizer takes two to
  // three cycles.
  task automatic lane_reset_at_marker_round(int lane, int frame, real length_ns);
    longint turn_edge;
    while (!(last_valid && last_frame == frame - 1 && last_index >= FRAME_RECORDS - 400)) @(negedge core_clk);
    turn_edge = last_merge + FRAME_RECORDS - last_index;
    while (core_edge < turn_edge - 3) @(negedge core_clk);
    #(period_ns / 4.0);
    lane_rst_n[lane] = 0;
    #(length_ns * period_ns);
    lane_rst_n[lane] = 1;
  endtask

  // A reset of the given lane that the reader sees at the marker round of
  // the next frame, and an extra marker the given number of words into the
  // lane's frame, after the release. The other lanes hold their markers from
  // their fills in the aligned state, and the earliest lane must reach the
  // fill limit, ending the wait, before the extra marker comes. A pairing
  // with it would overflow that lane's buffer in the settling rounds.
  task automatic lane_reset_and_extra_marker(int lane, int position);
    int frame;
    int realigns;
    fault_t fault;
    bit [31:0] own_bits;
    bit [31:0] value;
    next_position(2000);
    frame = frame_now() + 1;
    realigns = realigns_seen;
    fault.lane = lane;
    fault.word_index = longint'(frame) * FRAME_WORDS + position;
    fault.word = marker_word();
    faults.push_back(fault);
    allow_loss(longint'(frame) * FRAME_WORDS - 4, frame + 1);
    lane_reset_at_marker_round(lane, frame, 20.0);
    wait_word(frame + 1, 800);
    if (realigns_seen != realigns + 1) fail("no realignment after a lane reset at a marker round");
    own_bits = (32'h1 << lane) | (32'h1 << (4 + lane));
    expect_errors((32'h1 << (9 + lane)) | (32'h1 << 8), 32'hFF & ~own_bits, value);
    clear_errors();
  endtask

  // Moves to the given word of this frame, or of the next one when this
  // frame is already past it
  task automatic next_position(int position);
    if (slowest_word % FRAME_WORDS > position) wait_word(frame_now() + 1, position);
    else wait_word(frame_now(), position);
  endtask

  // WORKLOAD
  task automatic test_workload();
    config_t plan;
    int resume;
    real edges_per_cycle;
    plan = default_config();
    plan.trig_enable = 1;
    plan.pj_enable = 1;
    plan.min_count = 0;
    plan.peak_limit = 120;
    plan.mu_shift = 11;
    plan.fcw[0] = 21011;
    plan.fcw[1] = 55813;
    plan.fcw[2] = 131071;
    source.ddj_amplitude = 0.03;
    source.duty_cycle = 0.004;
    source.add_tone(0.02, plan.fcw[0], 0.3);
    source.add_tone(0.014, plan.fcw[1], 1.1);
    source.add_tone(0.009, plan.fcw[2], 2.0);
    source.rj_sigma = 0.003;
    skew = '{2, 9, 0, 5};
    lane_offset = '{0.4, 1.7, 2.9, 3.3};
    bring_up(plan, resume);

    // Tracking with triggers on the peak limit
    wait_word(resume + 1, 100);
    if (events_seen == 0) fail("no trigger while tracking");

    // Every record triggers in a window without a marker
    throughput_frame = resume + 1;
    throughput_first = 2000;
    throughput_last = 16000;
    write_reg(ADDR_PEAK_LIMIT, 0);
    wait_word(resume + 2, 200);
    drain();

    if (throughput_events != throughput_last - throughput_first + 1)
      fail($sformatf("%0d events in the throughput window, expected %0d", throughput_events,
                     throughput_last - throughput_first + 1));
    edges_per_cycle = 0.0;
    if (throughput_events > 0)
      edges_per_cycle = real'(throughput_events) / real'(throughput_last_edge - throughput_first_edge + 1);
    $display("FIGURE edges_per_cycle %0.6f", edges_per_cycle);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // LANE SKEW AND RATE
  task automatic test_skew(real ppm);
    config_t plan;
    int resume;
    bit [31:0] adjust_start;
    bit [31:0] adjust_end;
    bit [31:0] value;
    longint drops_before;
    longint repeats_before;
    fault_t fault;
    plan = all_trigger_plan();
    for (int lane = 0; lane < 4; lane++) lane_period[lane] = 4.0 * period_ns * (1.0 - ppm * 1.0e-6);
    skew = '{0, 12, 5, 9};
    lane_offset = '{3.1, 0.2, 1.3, 2.6};
    source.ddj_amplitude = 0.02;
    source.rj_sigma = 0.003;
    bring_up(plan, resume);

    // Idle decisions fall at frame starts, so mid-frame reads bracket them
    wait_word(resume, 3000);
    read_reg(ADDR_ADJUST, adjust_start);
    drops_before = drops_seen;
    repeats_before = repeats_seen;
    wait_word(resume + 3, 3000);
    read_reg(ADDR_ADJUST, adjust_end);
    if (16'(adjust_end[15:0] - adjust_start[15:0]) != 16'(drops_seen - drops_before))
      fail($sformatf("adjust register counts %0d drops, the stream shows %0d", adjust_end[15:0] - adjust_start[15:0],
                     drops_seen - drops_before));
    if (16'(adjust_end[31:16] - adjust_start[31:16]) != 16'(repeats_seen - repeats_before))
      fail($sformatf("adjust register counts %0d repeats, the stream shows %0d", adjust_end[31:16] - adjust_start[31:16],
                     repeats_seen - repeats_before));
    if (adjust_end[15:0] == 0 && adjust_end[31:16] == 0) fail("no idle was dropped or repeated");
    expect_errors(0, 32'h3FFF, value);
    drain();
    if (realigns_seen != 0 || records_lost != 0)
      fail($sformatf("%0d realignments and %0d records lost with skew alone", realigns_seen, records_lost));
    $display("adjust 0x%08h, drops seen %0d, repeats seen %0d", adjust_end, drops_seen, repeats_seen);

    // Reset of lane 1, the latest lane, that the reader sees at a marker
    // round, and an extra marker 18 words into lane 1's frame, which arrives
    // after the release. Lane 0 holds its marker from a fill of about 20
    // words, at the top of the window when the lanes are fast, so it reaches
    // the fill limit before the extra marker comes. A pairing at that fill
    // would overflow its buffer in the settling rounds.
    fault.lane = 1;
    fault.word_index = longint'(resume + 4) * FRAME_WORDS + 18;
    fault.word = marker_word();
    faults.push_back(fault);
    allow_loss(longint'(resume + 4) * FRAME_WORDS - 4, resume + 5);
    lane_reset_at_marker_round(1, resume + 4, 20.0);
    wait_word(resume + 5, 800);
    if (realigns_seen != 1) fail("no realignment after a lane reset at a marker round");
    expect_errors((32'h1 << 10) | (32'h1 << 8), 32'hDD, value);
    clear_errors();

    // The same reset without the extra marker
    allow_loss(longint'(resume + 6) * FRAME_WORDS - 4, resume + 7);
    lane_reset_at_marker_round(1, resume + 6, 20.0);
    wait_word(resume + 7, 800);
    if (realigns_seen != 2) fail("no realignment after a lane reset at a marker round");
    expect_errors((32'h1 << 10) | (32'h1 << 8), 32'hDD, value);
    clear_errors();
    lane_reset_before_marker(1);
    drain();
  endtask

  // LONG LANE RESET ENDING BEFORE A MARKER
  // The lane is held in reset for 100 words and released 5 words before it
  // sends its marker. Words that arrive during the reset are not written, so
  // the lane's buffer is empty at the release and its marker reaches the
  // reader in time. With the latest lane, a buffer that kept words from the
  // reset would hold the marker back past the wait.
  task automatic lane_reset_before_marker(int lane);
    int frame;
    int realigns;
    bit [31:0] own_bits;
    bit [31:0] value;
    next_position(2000);
    frame = frame_now() + 1;
    realigns = realigns_seen;
    allow_loss(slowest_word - 64, frame);
    while (lane_word[lane] < longint'(frame) * FRAME_WORDS - 105) @(posedge core_clk);
    between_core_edges();
    lane_rst_n[lane] = 0;
    while (lane_word[lane] < longint'(frame) * FRAME_WORDS - 5) @(posedge core_clk);
    between_core_edges();
    lane_rst_n[lane] = 1;
    wait_word(frame, 800);
    if (realigns_seen != realigns + 1) fail($sformatf("no realignment after the long reset of lane %0d", lane));
    own_bits = (32'h1 << lane) | (32'h1 << (4 + lane)) | (32'h1 << (9 + lane));
    expect_errors(32'h1 << (9 + lane), 32'h1FFF & ~own_bits, value);
    clear_errors();
  endtask

  // EACH RESET ALONE
  task automatic test_resets_alone();
    config_t plan;
    int resume;
    int frame;
    bit [39:0] passed;
    bit [31:0] value;
    bit [31:0] others;
    plan = all_trigger_plan();
    plan.pj_enable = 1;
    plan.mu_shift = 11;
    plan.fcw[0] = 30001;
    source.ddj_amplitude = 0.02;
    source.add_tone(0.015, 30001, 0.7);
    source.rj_sigma = 0.003;
    skew = '{4, 0, 7, 2};
    lane_offset = '{1.1, 2.2, 0.3, 3.7};
    bring_up(plan, resume);

    // Ring reset, then a frame in its first cycle, which the stop must
    // ignore because it has not seen the frame low since the release
    wait_word(resume, 300);
    ring_reset_pulse();
    ring_frame({1'b1, 7'(ADDR_MS_LIMIT), 32'd5}, 40, RING_GAP, 0, passed);
    expect_config();

    // Lane resets
    for (int lane = 0; lane < 4; lane++) begin
      next_position(1500);
      frame = frame_now();
      allow_loss(slowest_word - 64, frame + 1);
      lane_reset_pulse(lane, 20.0);
      wait_word(frame + 1, 800);
      if (realigns_seen != lane + 1) fail($sformatf("no realignment after the reset of lane %0d", lane));
      others = 32'hFF & ~((32'h11) << lane);
      expect_errors(32'h1 << (9 + lane), others, value);
      clear_errors();
    end

    // Core reset, then a write in the first ring cycle after it
    next_position(600);
    frame = frame_now();
    core_reset_pulse(50.0);
    write_reg(ADDR_PEAK_LIMIT, 'h77);
    expect_config();
    read_reg(ADDR_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("status 0x%08h after core reset", value));
    write_reg(ADDR_DDJ_CONFIG, 8);
    write_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE);
    wait_word(frame + 2, 1000);
    read_reg(ADDR_STATUS, value);
    if (value[2:0] != 3'b100) fail($sformatf("status 0x%08h, expected aligned without tables", value));
    drain();
  endtask

  // CALIBRATION WHILE TRACKING
  // Processing stops at the record that meets the calibration start and
  // resumes after the next aligned marker round. The weight updates still
  // queued at the start are applied by the first records after it, so every
  // record sees exactly the updates of the records six before it, whatever
  // the length of the pause. Other pauses come in whole rounds of four
  // cycles. The parity of this one is that of the distance from the start to
  // the round boundary, which holds while the ingress stays aligned, so a
  // lane reset realigns the rounds between tries until an odd pause is seen.
  longint strobe_edge = -1;
  longint strobe_pause = -1;    // empty cycles before the last strobe that followed a pause

  always @(negedge core_clk)
    if (core_rst_n === 1'b1 && trig_valid === 1'b1) begin
      if (strobe_edge >= 0 && absolute_edge - strobe_edge > 64) strobe_pause = absolute_edge - strobe_edge - 1;
      strobe_edge = absolute_edge;
    end

  task automatic calibrate_while_tracking(int lane);
    int resume;
    int frame;
    int realigns;
    bit odd_pause;
    bit [31:0] own_bits;
    bit [31:0] value;
    if (registers.cal_k != 0) write_reg(ADDR_CAL_CONFIG, 0);
    own_bits = (32'h1 << lane) | (32'h1 << (4 + lane)) | (32'h1 << (9 + lane));
    odd_pause = 0;
    for (int attempt = 0; attempt < 4 && !odd_pause; attempt++) begin
      if (attempt > 0) begin
        next_position(1500);
        frame = frame_now();
        realigns = realigns_seen;
        allow_loss(slowest_word - 64, frame + 1);
        lane_reset_pulse(lane, 20.0);
        wait_word(frame + 1, 800);
        if (realigns_seen != realigns + 1) fail($sformatf("no realignment after the reset of lane %0d", lane));
        expect_errors(32'h1 << (9 + lane), 32'h1FFF & ~own_bits, value);
        clear_errors();
      end
      strobe_pause = -1;
      calibrate(resume);
      wait_word(resume, 2000);
      $display("calibration while tracking: pause of %0d cycles", strobe_pause);
      odd_pause = strobe_pause % 2 == 1;
    end
    if (!odd_pause) fail("bench: no calibration start left a pause of odd length");
  endtask

  // RESETS TOGETHER
  task automatic all_resets_pulse();
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 0;
    scoreboard_reset(frame_now() + 1);
    #(20.0 * period_ns);
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    #(4.0 * ring_period_ns - 20.0 * period_ns);
    ring_rst_n = 1;
    #(ring_period_ns);
    core_rst_n = 1;
  endtask

  task automatic test_resets_together();
    bit [39:0] passed;
    bit [39:0] response;
    int mark;
    power_on();
    source.ddj_amplitude = 0.02;
    skew = '{0, 3, 1, 2};
    start_stream();
    mark = 1;

    // Sweep the assertion across a load and across a snapshot
    for (int offset = 0; offset <= 13; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'(256 + offset)}, 40, 0, 1, passed);
        else ring_frame({1'b0, 7'(ADDR_TIE_CONFIG), 32'd0}, 40, 0, 1, passed);
        @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        #(period_ns);
        all_resets_pulse();
        registers = default_config();
        repeat (4) @(negedge ring_clk);
        read_raw(ADDR_PEAK_LIMIT, response);
        if (response[31:0] != 32'h3FFF)
          fail($sformatf("peak_limit 0x%08h after resets at handshake cycle %0d", response[31:0], offset));
        write_reg(ADDR_MS_LIMIT, mark);
        expect_reg(ADDR_MS_LIMIT, mark);
        mark++;
      end
    end

    // Core reset 1 ns after a frame ends
    ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'h1234}, 40, 0, 1, passed);
    @(posedge ring_clk);
    #(period_ns);
    core_rst_n = 0;
    scoreboard_reset(frame_now() + 1);
    #(5.0 * ring_period_ns);
    core_rst_n = 1;
    registers = default_config();
    repeat (2) @(negedge ring_clk);
    read_raw(ADDR_PEAK_LIMIT, response);
    if (response[31:0] != 32'h3FFF) fail($sformatf("peak_limit 0x%08h after core reset", response[31:0]));
    #(200.0 * ring_period_ns);
    expect_reg(ADDR_PEAK_LIMIT, 32'h3FFF);
    write_reg(ADDR_MS_LIMIT, 'h77);
    expect_reg(ADDR_MS_LIMIT, 'h77);
    drain();
  endtask

  // CALIBRATION
  task automatic test_calibration();
    config_t plan;
    int start;
    int resume;
    bit [31:0] value;
    plan = all_trigger_plan();
    source.ddj_amplitude = 0.02;
    source.rj_sigma = 0.003;
    skew = '{1, 3, 0, 6};
    lane_offset = '{0.9, 2.1, 3.5, 1.4};
    power_on();
    start_stream();
    write_plan(plan);
    registers.trig_enable = 1;

    // k = 8, with the codes above the active range never hit, except for
    // eight counted samples of data code 490 and reference code 500.
    // Tracking codes are then kept to bins that were hit, so that only the
    // code 510 records count as decalibration.
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    start = frame_now() + 1;
    for (int i = 0; i < 16; i += 2) code_overrides.push_back('{start, i, 490, 500});
    for (int i = 0; i < 6; i++) code_overrides.push_back('{start + 1, 6000 + 2 * i, 490, 500});
    while (!model.tables_valid) @(posedge core_clk);
    for (int b = 0; b < 512; b++) begin
      source.allowed_data[b] = !model.table_data[b][15];
      source.allowed_ref[b] = !model.table_ref[b][15];
    end
    source.snap = 1;
    if (model.table_data[510] != 16'hFFFF || model.table_data[490][15] || model.table_ref[500][15])
      fail("bench: the k = 8 histogram did not hold the planned codes");
    wait_word(start + 1, 100);
    source.inject_code = 510;
    source.inject_spacing = 1500;
    source.inject_left = 4;
    wait_word(start + 1, 2600);
    expect_reg(ADDR_DECAL, 32'd4);

    // k = 15 with every sample in one bin of each table
    source.snap = 0;
    source.force_data = 200;
    source.force_ref = 300;
    write_reg(ADDR_CAL_CONFIG, 7);
    next_position(100);
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    start = frame_now() + 1;
    resume = start + (2 * 32768 - 2) / FRAME_RECORDS + 1;

    // Nothing is processed during the histogram, so the counters hold still
    wait_word(start + 1, 1000);
    read_reg(ADDR_STATUS, value);
    if (value[1:0] != 2'b10) fail($sformatf("status 0x%08h during the histogram", value));
    expect_reg(ADDR_DECAL, 0);
    expect_reg(ADDR_EVENTS, 32'(model.events));
    expect_reg(ADDR_MEAN_SQUARE, model.mean_square_register());

    // A second start during the calibration is ignored
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    while (model.cal_state != 3) @(posedge core_clk);
    source.force_data = -1;
    source.force_ref = -1;
    if (model.table_data[199] != 16'h8000 || model.table_data[200] != 16'h4000 || model.table_data[201] != 16'hFFFF
        || model.table_ref[300] != 16'h4000 || model.table_ref[301] != 16'hFFFF)
      fail("bench: the single-bin calibration did not build the expected tables");
    wait_word(resume - 1, 3200);
    read_reg(ADDR_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("status 0x%08h after the k = 15 calibration", value));
    wait_word(resume, 2000);
    read_reg(ADDR_DECAL, value);
    if (value[15:0] < 1000 || value[31:16] < 1000)
      fail($sformatf("decal 0x%08h after the single-bin calibration", value));

    // Nearly every record hits an empty bin, so both counters saturate
    while (model.decal_data < 65535 || model.decal_ref < 65535) @(posedge core_clk);
    wait_core(4000);
    expect_reg(ADDR_DECAL, 32'hFFFF_FFFF);
    drain();
  endtask

  // PATTERN BANK COLLISIONS
  task automatic test_banks();
    config_t plan;
    int resume;
    int runs[$];
    plan = all_trigger_plan();
    source.ddj_amplitude = 0.03;
    source.duty_cycle = 0.003;
    source.rj_sigma = 0.002;
    skew = '{3, 1, 0, 2};
    bring_up(plan, resume);

    // Period-two, -four and -six bit patterns repeat a pattern two and four
    // records apart. A run of ten or more ones and a single zero gives two
    // patterns that share word and half one record apart, and the runs
    // 4, 1, 4, 1, 3, 1 give 0111101111 then 0111101110 three records apart.
    wait_word(resume, 300);
    runs = '{1};
    source.use_list(runs);
    wait_word(resume, 700);
    runs = '{2, 2};
    source.use_list(runs);
    wait_word(resume, 1100);
    runs = '{3, 3};
    source.use_list(runs);
    wait_word(resume, 1500);
    source.level_for_next(1);
    runs = '{4, 1, 4, 1, 3, 1};
    source.use_list(runs);
    wait_word(resume, 1900);
    source.level_for_next(1);
    runs = '{10, 1};
    source.use_list(runs);
    wait_word(resume, 2300);
    runs = '{1, 1, 2, 2};
    source.use_list(runs);
    wait_word(resume, 2700);
    source.mode = SOURCE_RANDOM;
    wait_word(resume, 3100);
    source.level_for_next(1);
    runs = '{12, 1, 4, 1, 4, 1, 3, 1};
    source.use_list(runs);
    wait_word(resume, 3500);
    source.mode = SOURCE_PRBS;
    wait_word(resume + 1, 200);

    // Records that break the polarity alternation. A run of ten or more
    // gives pattern 0 or 1023 whatever came before, so repeats one and three
    // records apart need no long history, and a record can have up to three
    // pending updates of its pattern, of which it must take the nearest.
    source.mode = SOURCE_RANDOM;
    source.script_jitter = 0.3;
    for (int repeat_count = 0; repeat_count < 48; repeat_count++) begin
      wait_word(resume + 1, 300 + 16 * repeat_count);

      // Same pattern one record apart
      source.script_edge(12, 1);
      source.script_edge(12, 1);

      // Same pattern three records apart only
      source.script_edge(12, 1);
      source.script_edge(1, 0);
      source.script_edge(1, 1);
      source.script_edge(12, 1);

      // Three pending updates
      source.script_edge(12, 0);
      source.script_edge(12, 0);
      source.script_edge(12, 0);
      source.script_edge(12, 0);

      // One ahead against three ahead, then two ahead against three ahead
      source.script_edge(12, 1);
      source.script_edge(1, 0);
      source.script_edge(12, 1);
      source.script_edge(12, 1);
      source.script_edge(1, 0);
      source.script_edge(12, 1);

      // 0000000011, 0, 0, 0000000001: one word of one bank, other half,
      // read at the edge that writes it
      source.script_edge(12, 1);
      source.script_edge(2, 0);
      source.script_edge(12, 1);
      source.script_edge(12, 1);
      source.script_edge(1, 0);

      // 1100000001 and 1100000000 three records apart, with alternating
      // polarity
      source.script_edge(12, 1);
      source.script_edge(2, 0);
      source.script_edge(7, 1);
      source.script_edge(1, 0);
      source.script_edge(12, 1);
      source.script_edge(2, 0);
      source.script_edge(8, 1);
    end
    wait_word(resume + 1, 1200);
    drain();
    if (same_pattern_at[2] == 0 || same_pattern_at[4] == 0 || neighbour_at[1] == 0 || neighbour_at[3] == 0
        || pair_seen == 0)
      fail($sformatf("bench: collisions not produced (same at 2: %0d, at 4: %0d, neighbour at 1: %0d, at 3: %0d, pair: %0d)",
                     same_pattern_at[2], same_pattern_at[4], neighbour_at[1], neighbour_at[3], pair_seen));
    if (forward_from[1] == 0 || forward_from[3] == 0 || forward_choices == 0 || half_pairs == 0 || mapping_pairs == 0)
      fail($sformatf("bench: forwarding cases not produced (from 1: %0d, from 3: %0d, choices: %0d, halves: %0d, mapping: %0d)",
                     forward_from[1], forward_from[3], forward_choices, half_pairs, mapping_pairs));
    $display("same pattern at 2: %0d, at 4: %0d; neighbour at 1: %0d, at 3: %0d; pair: %0d",
             same_pattern_at[2], same_pattern_at[4], neighbour_at[1], neighbour_at[3], pair_seen);
    $display("forwarded from 1: %0d, from 2: %0d, from 3: %0d; choices: %0d; halves: %0d; mapping pairs: %0d",
             forward_from[1], forward_from[2], forward_from[3], forward_choices, half_pairs, mapping_pairs);
  endtask

  // RING
  task automatic test_ring();
    prng random;
    bit [39:0] passed;
    bit [39:0] response;
    bit [31:0] value;
    int loads;
    random = new(longint'(seed) + 99);
    power_on();
    expect_config();
    expect_reg(ADDR_BUILD, trackers);

    // Loads and reads of every configuration register
    for (int address = 0; address < ADDR_FCW + trackers; address++) begin
      value = 32'(random.next());
      if (address == ADDR_CONTROL) value = value & ~32'h300;
      write_reg(address, value);
    end
    expect_config();

    // Status and unmapped addresses ignore writes and read 0
    write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
    write_reg('h20, 32'hFFFF_FFFF);
    write_reg('h7E, 32'hFFFF_FFFF);
    write_reg('h0E, 32'hFFFF_FFFF);
    expect_reg(ADDR_EVENTS, 0);
    expect_reg('h20, 0);
    expect_reg(ADDR_FCW + trackers, 0);
    expect_reg('h0E, 0);
    expect_config();

    // Ring reset alone keeps the configuration, after one load and after two
    write_reg(ADDR_PEAK_LIMIT, 'h1111);
    ring_reset_pulse();
    repeat (4) @(negedge ring_clk);
    expect_config();
    write_reg(ADDR_MS_LIMIT, 'h2222);
    write_reg(ADDR_RMS_CONFIG, 5);
    ring_reset_pulse();
    repeat (4) @(negedge ring_clk);
    expect_config();

    // Core reset alone restores the defaults, after one load and after two
    write_reg(ADDR_PEAK_LIMIT, 'h0AAA);
    core_reset_pulse(50.0);
    registers = default_config();
    repeat (2) @(negedge ring_clk);
    expect_config();
    write_reg(ADDR_TIE_CONFIG, 9);
    write_reg(ADDR_PJ_CONFIG, 3);
    core_reset_pulse(50.0);
    registers = default_config();
    repeat (2) @(negedge ring_clk);
    expect_config();

    // A frame that ends during a load handshake is dropped with an overrun
    ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'h155}, 40, 1, 1, passed);
    ring_frame({1'b1, 7'(ADDR_TIE_CONFIG), 32'd1}, 2, RING_GAP, 1, passed);
    registers = config_write(registers, ADDR_PEAK_LIMIT, 32'h155, trackers);
    read_raw(ADDR_PEAK_LIMIT, response);
    if (response[39] !== 1'b1) fail("no overrun after a frame ended during a handshake");
    if (response[31:0] != 32'h155) fail($sformatf("peak_limit 0x%08h after the overrun", response[31:0]));
    expect_config();

    // A read response that arrives while a frame runs is dropped with an overrun
    ring_frame({1'b0, 7'(ADDR_PEAK_LIMIT), 32'd0}, 40, 1, 1, passed);
    ring_frame({1'b0, 7'(ADDR_TIE_CONFIG), 32'd0}, 40, RING_GAP, 1, passed);
    ring_command(0, 'h7F, '0, response);
    if (response[39] !== 1'b1) fail("no overrun after a read response met a frame");
    if (response[38:32] != 7'(ADDR_TIE_CONFIG) || response[31:0] != 32'(registers.tie_shift))
      fail($sformatf("response 0x%010h after the dropped read", response));
    expect_config();

    // Frames during core reset are dropped with an overrun
    @(posedge ring_clk);
    #(period_ns);
    core_rst_n = 0;
    scoreboard_reset(frame_now() + 1);
    repeat (5) @(negedge ring_clk);
    ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'h42}, 40, RING_GAP, 1, passed);
    core_rst_n = 1;
    registers = default_config();
    repeat (4) @(negedge ring_clk);
    read_raw(ADDR_PEAK_LIMIT, response);
    if (response[39] !== 1'b1) fail("no overrun after a frame during core reset");
    if (response[31:0] != 32'h3FFF) fail($sformatf("peak_limit 0x%08h after a frame during core reset", response[31:0]));

    // A ring reset alone during a load lets it complete with the frame's
    // data or not at all
    loads = 0;
    for (int offset = 0; offset <= 13; offset++) begin
      ring_frame({1'b1, 7'(ADDR_MS_LIMIT), 32'(1000 + offset)}, 40, 0, 1, passed);
      @(posedge ring_clk);
      repeat (offset) @(posedge ring_clk);
      #(period_ns);
      ring_rst_n = 0;
      #(4.0 * ring_period_ns);
      ring_rst_n = 1;
      repeat (4) @(negedge ring_clk);
      read_raw(ADDR_MS_LIMIT, response);
      if (response[31:0] == 32'(1000 + offset)) begin
        registers.ms_limit = 1000 + offset;
        loads++;
      end else if (response[31:0] != 32'(registers.ms_limit)) begin
        fail($sformatf("ms_limit 0x%08h after a ring reset at handshake cycle %0d", response[31:0], offset));
      end
    end
    $display("%0d of 14 loads completed across a ring reset", loads);
    expect_config();

    // A frame in the first cycle after a ring reset is ignored
    write_reg(ADDR_PEAK_LIMIT, 'h99);
    ring_reset_pulse();
    ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'h55}, 40, RING_GAP, 0, passed);
    expect_config();
    core_reset_in_handshake();
  endtask

  // CORE RESET DURING A HANDSHAKE
  // A core reset alone, 1 ns after the frame of a load or of a read ends,
  // meets the request still high. The ring side withdraws it and sets the
  // overrun bit, nothing is loaded, and the next commands pass as usual.
  task automatic core_reset_in_handshake();
    bit [39:0] passed;
    bit [39:0] response;
    for (int kind = 0; kind < 2; kind++) begin
      write_reg(ADDR_PEAK_LIMIT, 'h0C00 + kind);
      if (kind == 0) ring_frame({1'b1, 7'(ADDR_PEAK_LIMIT), 32'h0123}, 40, 0, 1, passed);
      else ring_frame({1'b0, 7'(ADDR_TIE_CONFIG), 32'd0}, 40, 0, 1, passed);
      core_reset_pulse(50.0);
      registers = default_config();
      repeat (2) @(negedge ring_clk);
      read_raw(ADDR_PEAK_LIMIT, response);
      if (response[39] !== 1'b1) fail($sformatf("no overrun after a core reset during a %s", kind == 0 ? "load" : "read"));
      if (response[31:0] != 32'h3FFF)
        fail($sformatf("peak_limit 0x%08h after a core reset during a %s", response[31:0], kind == 0 ? "load" : "read"));
      write_reg(ADDR_MS_LIMIT, 'h77 + kind);
      expect_config();
    end
  endtask

  // MARKERS
  task automatic test_markers();
    config_t plan;
    int resume;
    int frame;
    bit [31:0] value;
    fault_t fault;
    plan = all_trigger_plan();
    plan.pj_enable = 1;
    plan.mu_shift = 11;
    plan.fcw[0] = 40000;
    source.ddj_amplitude = 0.02;
    source.add_tone(0.02, 40000, 0.2);
    source.rj_sigma = 0.003;
    skew = '{12, 2, 0, 0};
    lane_offset = '{2.5, 0.5, 1.5, 3.5};
    bring_up(plan, resume);

    // Lost marker on lane 0, which loses the whole next frame, and an extra
    // marker on lane 2 in mid-frame one frame later. Lane 0 is the latest
    // lane and the first in a round, so lanes 1 to 3 hold their markers from
    // fills of about 20 words, which the drift has by now raised to the top
    // of the window. Their wait must end before a buffer overflows.
    wait_word(resume, 2000);
    fault.lane = 0;
    fault.word_index = longint'(resume + 1) * FRAME_WORDS;
    fault.word = edge_word(3, 1, 0, 100, 120);
    faults.push_back(fault);
    fault.lane = 2;
    fault.word_index = longint'(resume + 2) * FRAME_WORDS + 3000;
    fault.word = marker_word();
    faults.push_back(fault);
    allow_loss(faults[0].word_index, resume + 2);
    wait_word(resume + 2, 800);
    if (realigns_seen != 1) fail("no realignment after a lost marker");
    allow_loss(faults[1].word_index, resume + 3);
    expect_errors((32'h1 << 4) | (32'h1 << 8), 32'h20EF, value);
    read_reg(ADDR_STATUS, value);
    if (value[3:2] != 2'b11) fail($sformatf("status 0x%08h after a lost marker, expected aligned with an error", value));
    clear_errors();
    read_reg(ADDR_STATUS, value);
    if (value[3] != 1'b0) fail($sformatf("status 0x%08h still shows an error after error_clear", value));
    if (slowest_word >= faults[1].word_index) fail("bench: the checks ran past the extra marker");

    wait_word(resume + 3, 800);
    if (realigns_seen != 2) fail("no realignment after an extra marker");
    expect_errors(32'h1 << 6, 32'h200F, value);
    clear_errors();

    // Lane 3 held in reset across a marker
    wait_word(resume + 3, 1000);
    allow_loss(slowest_word - 64, resume + 5);
    lane_reset_pulse(3, 20000.0);
    wait_word(resume + 5, 800);
    if (realigns_seen != 3) fail("no realignment after lane 3 left reset");
    expect_errors((32'h1 << 12) | (32'h1 << 8), 32'h7, value);
    clear_errors();
    wait_word(resume + 5, 3000);
    expect_reg(ADDR_ERRORS, 0);

    // Lane 0 loses its clock for 20 words, and its words in the gap with it,
    // so its buffer runs empty
    allow_loss(slowest_word - 64, resume + 6);
    lane_pause[0] = 20;
    wait_word(resume + 6, 800);
    if (realigns_seen != 4) fail("no realignment after lane 0 ran empty");
    expect_errors(32'h1 << 13, 32'hF, value);
    clear_errors();

    // Lost marker on lane 1. Lane 0 has taken its marker, and lanes 2 and 3
    // hold theirs.
    wait_word(resume + 6, 2000);
    fault.lane = 1;
    fault.word_index = longint'(resume + 7) * FRAME_WORDS;
    fault.word = edge_word(5, 0, 1, 300, 310);
    faults.push_back(fault);
    allow_loss(fault.word_index, resume + 8);
    wait_word(resume + 8, 800);
    if (realigns_seen != 5) fail("no realignment after a lost marker on lane 1");
    expect_errors(32'h1 << 5, 32'h20DF, value);
    clear_errors();

    // Lane 0 held in reset over three markers. The other lanes wait at each
    // of them and drain in between.
    next_position(1500);
    frame = frame_now();
    allow_loss(slowest_word - 64, frame + 4);
    lane_reset_pulse(0, (3.0 * FRAME_WORDS + 500.0) * 4.0);
    wait_word(frame + 4, 800);
    if (realigns_seen != 6) fail("no realignment after a lane reset over three markers");
    expect_errors((32'h1 << 9) | (32'h1 << 8), 32'hEE, value);
    clear_errors();

    // Core reset released just after lanes 1 to 3 have sent their markers,
    // so that only lane 0 sees the first one and its wait expires. In the
    // next frame an extra marker on lane 1 comes 17 words ahead of lane 0's
    // marker, more than a wait, and must not pair. In the frame after, one
    // that comes 12 words ahead pairs with the real markers of the others.
    // The idle round then fails on lane 1, whose real marker waits alone
    // until the wait ends, and the ingress aligns one frame later still.
    frame = frame_now() + 2;
    fault.lane = 1;
    fault.word_index = longint'(frame + 1) * FRAME_WORDS - 7;
    fault.word = marker_word();
    faults.push_back(fault);
    fault.word_index = longint'(frame + 2) * FRAME_WORDS - 2;
    faults.push_back(fault);
    while (lane_word[1] < longint'(frame) * FRAME_WORDS - 40) @(posedge core_clk);
    between_core_edges();
    core_rst_n = 0;
    scoreboard_reset(frame + 3);
    while (lane_word[1] < longint'(frame) * FRAME_WORDS + 4) @(posedge core_clk);
    between_core_edges();
    core_rst_n = 1;
    set_frequencies(plan.fcw);
    write_plan(plan);
    registers.trig_enable = plan.trig_enable;
    registers.pj_enable = plan.pj_enable;

    wait_word(frame, 1000);
    expect_errors(32'h1 << 8, 32'h3EFF, value);
    read_reg(ADDR_STATUS, value);
    if (value[2] != 1'b0) fail($sformatf("status 0x%08h, aligned on a single marker", value));
    clear_errors();

    wait_word(frame + 1, 1000);
    expect_errors(32'h1 << 8, 32'h3EFF, value);
    read_reg(ADDR_STATUS, value);
    if (value[2] != 1'b0) fail($sformatf("status 0x%08h, aligned on an early extra marker", value));
    clear_errors();

    wait_word(frame + 2, 1000);
    expect_errors((32'h1 << 5) | (32'h1 << 8), 32'h3EDF, value);
    read_reg(ADDR_STATUS, value);
    if (value[2] != 1'b0) fail($sformatf("status 0x%08h, aligned on an extra marker", value));
    clear_errors();

    wait_word(frame + 3, 1000);
    read_reg(ADDR_STATUS, value);
    if (value[3:2] != 2'b01) fail($sformatf("status 0x%08h, expected aligned without an error", value));
    calibrate(resume);
    wait_word(resume + 1, 200);
    lane_reset_and_extra_marker(0, 19);
    drain();
  endtask

  // LONG RUNS
  task automatic test_long_runs();
    config_t plan;
    int resume;
    plan = all_trigger_plan();
    plan.pj_enable = 1;
    plan.mu_shift = 11;
    plan.fcw[0] = 12345;
    plan.fcw[1] = 777;
    plan.s_max = 3;
    // Trackers 3 and 4 follow no tone, but their weights adapt to the
    // residual, so their sine and cosine reach every event
    plan.fcw[3] = 99991;
    plan.fcw[4] = 262139;
    source.mode = SOURCE_LONG;
    source.ddj_amplitude = 0.02;
    source.add_tone(0.02, 12345, 0.9);
    source.add_tone(0.012, 777, 2.4);
    source.rj_sigma = 0.002;
    skew = '{2, 0, 1, 3};
    bring_up(plan, resume);

    // One run beyond the field saturates at 2047
    wait_word(resume, 500);
    source.forced_runs.push_back(3000);
    wait_word(resume, 3500);
    calibrate_while_tracking(0);
    drain();
    if (long_runs_seen < 1000) fail($sformatf("bench: only %0d runs above 31 bits", long_runs_seen));
  endtask

  // SATURATED COUNT AND MEAN SQUARE
  task automatic test_saturation();
    config_t plan;
    int resume;
    int runs[$];
    int pattern;
    int average_start;
    int moved;
    longint rms_events;
    plan = all_trigger_plan();
    plan.k_rms = 10;
    plan.s_max = 12;            // stepped as 8
    source.ddj_amplitude = 0.03;
    source.rj_sigma = 0.002;
    runs = '{1};
    source.use_list(runs);
    skew = '{1, 0, 3, 2};
    bring_up(plan, resume);

    // Both patterns of the alternating stream reach a count of 4095 after
    // 8190 records. The mean of one of them then moves by about 41 LSB.
    pattern = source.history;
    wait_word(resume, 2600);
    if (model.cnt[pattern] != 4095) fail($sformatf("bench: count of pattern %0d is %0d", pattern, model.cnt[pattern]));
    average_start = model.avg[pattern];
    source.pattern_offset[pattern] = 0.02;
    wait_word(resume + 1, 100);
    drain();
    moved = (model.avg[pattern] - average_start) >>> 8;
    if (moved < 30 || moved > 50) fail($sformatf("the average of pattern %0d moved by %0d LSB", pattern, moved));

    // A quarter-rate tone then leaves a steady residual of about 30 LSB that
    // the pattern averages cannot remove. The limits are set first, so that
    // the mean square crosses 400 outside any configuration change.
    write_reg(ADDR_PEAK_LIMIT, 'h3FFF);
    write_reg(ADDR_MS_LIMIT, 400);
    rms_events = events_seen;
    source.rj_sigma = 0.0;
    source.add_tone(0.0207, 262144, 0.7853981633974483);
    wait_word(resume + 1, 3500);
    drain();
    if (events_seen - rms_events < 1000) fail("the mean-square test did not trip");
  endtask

  // SETTLING AND TABLES AFTER RESET
  task automatic test_settling();
    config_t plan;
    int start;
    int resume;
    bit [31:0] value;
    fault_t fault;
    plan = default_config();
    plan.trig_enable = 1;
    plan.min_count = 5;
    plan.peak_limit = 0;
    plan.cal_k = 3;
    plan.pj_enable = 1;
    plan.mu_shift = 11;
    plan.fcw[0] = 50021;
    source.ddj_amplitude = 0.03;
    source.add_tone(0.015, 50021, 1.3);
    source.rj_sigma = 0.003;
    skew = '{0, 1, 2, 3};
    power_on();
    set_frequencies(plan.fcw);
    start_stream();
    write_plan(plan);
    registers.trig_enable = 1;
    registers.pj_enable = 1;

    // Core reset in the middle of the histogram
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    wait_word(1, 500);
    if (model.cal_state != 2) fail("bench: the histogram had not started");
    core_reset_pulse(50.0);
    registers = default_config();
    set_frequencies(plan.fcw);
    read_reg(ADDR_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("status 0x%08h after a core reset during calibration", value));

    // Nothing triggers until a calibration completes. This one counts
    // 16,384 records over three frames, and the marker of the middle frame
    // is lost, so counting resumes after the realignment.
    plan.cal_k = 6;
    write_plan(plan);
    write_reg(ADDR_CONTROL, CONTROL_TRIG_ENABLE | CONTROL_PJ_ENABLE);
    wait_word(2, 100);
    write_reg(ADDR_CONTROL, control_bits(1, 0));
    start = frame_now() + 1;
    fault.lane = 2;
    fault.word_index = longint'(start + 1) * FRAME_WORDS;
    fault.word = edge_word(2, 0, 0, 200, 210);
    faults.push_back(fault);
    dropped_frame = start + 1;
    resume = start + (2 * 16384 - 2) / FRAME_RECORDS + 2;
    wait_word(start + 2, 800);
    expect_errors(32'h1 << 6, 32'h200F, value);
    clear_errors();
    wait_word(resume - 1, 3200);
    read_reg(ADDR_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("status 0x%08h after the calibration", value));
    wait_word(resume, 3000);
    drain();
    if (records_unsettled < 500) fail($sformatf("bench: only %0d unsettled records", records_unsettled));
    if (realigns_seen != 1) fail("bench: the lost marker was not passed");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "skew_fast": test_skew(200.0);
      "skew_slow": test_skew(-200.0);
      "resets_alone": test_resets_alone();
      "resets_together": test_resets_together();
      "calibration": test_calibration();
      "banks": test_banks();
      "ring": test_ring();
      "markers": test_markers();
      "long_runs": test_long_runs();
      "saturation": test_saturation();
      "settling": test_settling();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d events, %0d records judged, %0d processed, %0d lost, %0d realignments at %p",
             test_name, events_seen, records_judged, records_processed, records_lost, realigns_seen, realign_frames);
  endtask

  // WATCHDOG AND RESULT
  real watchdog_ns = 1000000.0;

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns * period_ns);
    $display("ERROR: watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.1;
    source = new(longint'(seed) * 7919 + 17);
    run_test();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
