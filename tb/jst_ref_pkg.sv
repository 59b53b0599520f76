package jst_ref_pkg;

  // FRAMING
  localparam int FRAME_WORDS = 4096;
  localparam int FRAME_RECORDS = 16376;

  localparam int TYPE_IDLE = 0;
  localparam int TYPE_EDGE = 1;
  localparam int TYPE_MARKER = 2;
  localparam int TYPE_RESERVED = 3;

  // REGISTER MAP
  localparam int ADDR_CONTROL = 'h00;
  localparam int ADDR_CAL_CONFIG = 'h01;
  localparam int ADDR_TIE_CONFIG = 'h02;
  localparam int ADDR_DDJ_CONFIG = 'h03;
  localparam int ADDR_PEAK_LIMIT = 'h04;
  localparam int ADDR_MS_LIMIT = 'h05;
  localparam int ADDR_RMS_CONFIG = 'h06;
  localparam int ADDR_PJ_CONFIG = 'h07;
  localparam int ADDR_FCW = 'h08;
  localparam int ADDR_STATUS = 'h10;
  localparam int ADDR_ERRORS = 'h11;
  localparam int ADDR_DECAL = 'h12;
  localparam int ADDR_EVENTS = 'h13;
  localparam int ADDR_MEAN_SQUARE = 'h14;
  localparam int ADDR_ADJUST = 'h15;
  localparam int ADDR_BUILD = 'h16;

  localparam int CONTROL_TRIG_ENABLE = 1 << 0;
  localparam int CONTROL_PJ_ENABLE = 1 << 1;
  localparam int CONTROL_CAL_START = 1 << 8;
  localparam int CONTROL_ERROR_CLEAR = 1 << 9;

  localparam int MAX_TRACKERS = 5;
  localparam int LMS_DELAY = 6;

  typedef struct {
    bit trig_enable;
    bit pj_enable;
    int cal_k;
    int tie_shift;
    int s_max;
    int min_count;
    int peak_limit;
    longint ms_limit;
    int k_rms;
    int mu_shift;
    int fcw[MAX_TRACKERS];
  } config_t;

  // Everything one record changes, so that a record can be judged before
  // it is committed to the model's state.
  typedef struct {
    bit is_edge;
    bit processed;
    bit counted;
    int pattern;
    int tie;
    bit decal_data;
    bit decal_ref;
    int avg_next;
    int cnt_next;
    int r_ddj;
    bit settled;
    int phase_next[MAX_TRACKERS];
    int sn[MAX_TRACKERS];
    int cs[MAX_TRACKERS];
    longint wi_used[MAX_TRACKERS];
    longint wq_used[MAX_TRACKERS];
    int pred[MAX_TRACKERS];
    longint update_i[MAX_TRACKERS];
    longint update_q[MAX_TRACKERS];
    int r_pj;
    longint ms_next;
    bit peak;
    bit rms;
    bit trigger;
  } result_t;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int bit_length(int value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int field_type(bit [39:0] word);
    return int'(word[39:38]);
  endfunction

  function automatic int field_run(bit [39:0] word);
    return int'(word[37:27]);
  endfunction

  function automatic bit field_polarity(bit [39:0] word);
    return word[26];
  endfunction

  function automatic int field_coarse(bit [39:0] word);
    return int'($signed(word[25:18]));
  endfunction

  function automatic int field_fine_ref(bit [39:0] word);
    return int'(word[17:9]);
  endfunction

  function automatic int field_fine_data(bit [39:0] word);
    return int'(word[8:0]);
  endfunction

  function automatic bit [39:0] edge_word(int run, bit polarity, int coarse, int fine_ref, int fine_data);
    bit [39:0] word;
    word[39:38] = 2'(TYPE_EDGE);
    word[37:27] = 11'(run);
    word[26] = polarity;
    word[25:18] = 8'(coarse);
    word[17:9] = 9'(fine_ref);
    word[8:0] = 9'(fine_data);
    return word;
  endfunction

  function automatic bit [39:0] marker_word();
    return {2'(TYPE_MARKER), 38'd0};
  endfunction

  function automatic bit [39:0] idle_word();
    return {2'(TYPE_IDLE), 38'd0};
  endfunction

  function automatic config_t default_config();
    config_t settings;
    settings.trig_enable = 0;
    settings.pj_enable = 0;
    settings.cal_k = 0;
    settings.tie_shift = 4;
    settings.s_max = 8;
    settings.min_count = 'h10;
    settings.peak_limit = 'h3FFF;
    settings.ms_limit = 'h3FFFFFF;
    settings.k_rms = 8;
    settings.mu_shift = 16;
    for (int t = 0; t < MAX_TRACKERS; t++) settings.fcw[t] = 0;
    return settings;
  endfunction

  // Value read back from a configuration register
  function automatic bit [31:0] config_register(config_t settings, int address, int trackers);
    case (address)
      ADDR_CONTROL: return {30'd0, settings.pj_enable, settings.trig_enable};
      ADDR_CAL_CONFIG: return 32'(settings.cal_k);
      ADDR_TIE_CONFIG: return 32'(settings.tie_shift);
      ADDR_DDJ_CONFIG: return 32'((settings.min_count << 8) | settings.s_max);
      ADDR_PEAK_LIMIT: return 32'(settings.peak_limit);
      ADDR_MS_LIMIT: return 32'(settings.ms_limit);
      ADDR_RMS_CONFIG: return 32'(settings.k_rms);
      ADDR_PJ_CONFIG: return 32'(settings.mu_shift);
      ADDR_BUILD: return 32'(trackers);
      default: begin
        if (address >= ADDR_FCW && address < ADDR_FCW + trackers)
          return 32'(settings.fcw[address - ADDR_FCW]);
        return 32'd0;
      end
    endcase
  endfunction

  // Effect of a ring write on the configuration, pulses aside
  function automatic config_t config_write(config_t settings, int address, bit [31:0] data, int trackers);
    config_t next;
    next = settings;
    case (address)
      ADDR_CONTROL: begin
        next.trig_enable = data[0];
        next.pj_enable = data[1];
      end
      ADDR_CAL_CONFIG: next.cal_k = int'(data[2:0]);
      ADDR_TIE_CONFIG: next.tie_shift = int'(data[3:0]);
      ADDR_DDJ_CONFIG: begin
        next.s_max = int'(data[3:0]);
        next.min_count = int'(data[15:8]);
      end
      ADDR_PEAK_LIMIT: next.peak_limit = int'(data[13:0]);
      ADDR_MS_LIMIT: next.ms_limit = longint'(data[25:0]);
      ADDR_RMS_CONFIG: next.k_rms = int'(data[3:0]);
      ADDR_PJ_CONFIG: next.mu_shift = int'(data[4:0]);
      default: begin
        if (address >= ADDR_FCW && address < ADDR_FCW + trackers)
          next.fcw[address - ADDR_FCW] = int'(data[19:0]);
      end
    endcase
    return next;
  endfunction

  class jst_model;

    // CONFIGURATION
    config_t settings;
    int trackers;

    // LINEARIZATION
    bit [15:0] table_data[512];
    bit [15:0] table_ref[512];
    int count_data[512];
    int count_ref[512];
    bit tables_valid;
    bit tracking;
    bit cal_busy;
    int cal_state;              // 0 none, 1 waiting for a marker round, 2 histogram, 3 waiting to resume
    int cal_seen;
    int cal_counted;
    int decal_data;
    int decal_ref;

    // PATTERN AVERAGES
    int history;
    int avg[1024];
    int cnt[1024];

    // TRACKERS
    int sine_quarter[256];
    int phase[MAX_TRACKERS];
    longint wi[MAX_TRACKERS];
    longint wq[MAX_TRACKERS];
    longint pending_i[MAX_TRACKERS][LMS_DELAY];   // weight updates not yet applied, oldest at pending_head
    longint pending_q[MAX_TRACKERS][LMS_DELAY];
    int pending_head;

    // LIMITS
    longint ms;
    longint events;

    function new(int trackers_built);
      real angle;
      trackers = trackers_built;
      for (int j = 0; j < 256; j++) begin
        angle = 2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 1024.0;
        sine_quarter[j] = $rtoi(2047.0 * $sin(angle) + 0.5);
      end
      core_reset();
    endfunction

    function void core_reset();
      settings = default_config();
      tables_valid = 0;
      tracking = 0;
      cal_busy = 0;
      cal_state = 0;
      cal_seen = 0;
      cal_counted = 0;
      decal_data = 0;
      decal_ref = 0;
      history = 0;
      for (int p = 0; p < 1024; p++) begin
        avg[p] = 0;
        cnt[p] = 0;
      end
      for (int t = 0; t < MAX_TRACKERS; t++) begin
        wi[t] = 0;
        wq[t] = 0;
      end
      ms = 0;
      events = 0;
      align();
    endfunction

    // Alignment pulse: history, phases and the pending weight updates
    function void align();
      history = 0;
      for (int t = 0; t < MAX_TRACKERS; t++) begin
        phase[t] = 0;
        for (int d = 0; d < LMS_DELAY; d++) begin
          pending_i[t][d] = 0;
          pending_q[t][d] = 0;
        end
      end
      pending_head = 0;
    endfunction

    function int sine(int index);
      int quadrant;
      int j;
      quadrant = (index >> 8) & 3;
      j = index & 255;
      case (quadrant)
        0: return sine_quarter[j];
        1: return sine_quarter[255 - j];
        2: return -sine_quarter[j];
        default: return -sine_quarter[255 - j];
      endcase
    endfunction

    // A calibration start seen by the core
    function void cal_start();
      if (cal_busy) return;
      cal_busy = 1;
      tables_valid = 0;
      tracking = 0;
      decal_data = 0;
      decal_ref = 0;
      cal_state = 1;
      cal_seen = 0;
      cal_counted = 0;
      for (int b = 0; b < 512; b++) begin
        count_data[b] = 0;
        count_ref[b] = 0;
      end
    endfunction

    function int cal_samples();
      return 1 << (8 + settings.cal_k);
    endfunction

    // An aligned marker round taken by the ingress
    function void marker_round();
      if (cal_state == 1) begin
        cal_state = 2;
      end else if (cal_state == 3) begin
        cal_state = 0;
        tracking = 1;
      end
    endfunction

    function void rebuild();
      int k;
      int cumulative;
      int center;
      k = 8 + settings.cal_k;
      cumulative = 0;
      for (int b = 0; b < 512; b++) begin
        center = ((cumulative + (count_data[b] >> 1)) << (15 - k)) & 'hFFFF;
        if (center > 32767) center = 32767;
        table_data[b] = {count_data[b] == 0, 15'(center)};
        cumulative += count_data[b];
      end
      cumulative = 0;
      for (int b = 0; b < 512; b++) begin
        center = ((cumulative + (count_ref[b] >> 1)) << (15 - k)) & 'hFFFF;
        if (center > 32767) center = 32767;
        table_ref[b] = {count_ref[b] == 0, 15'(center)};
        cumulative += count_ref[b];
      end
      for (int p = 0; p < 1024; p++) begin
        avg[p] = 0;
        cnt[p] = 0;
      end
      tables_valid = 1;
      cal_busy = 0;
      cal_state = 3;
    endfunction

    // Judge one merged word against the current state without changing it.
    // A record that is merged but not processed still moves the history and
    // the phases.
    function result_t evaluate(bit [39:0] word, bit allow_processing, config_t applied);
      result_t r;
      int run;
      int shift;
      bit level;
      int entry_data;
      int entry_ref;
      longint full;
      int s;
      int s_max_eff;
      int k_eff;
      longint sum_pred;
      longint product;
      longint prediction;

      r = '{default: 0};
      r.is_edge = (field_type(word) == TYPE_EDGE);
      if (!r.is_edge) return r;

      // History and phases
      run = field_run(word);
      level = !field_polarity(word);
      shift = run < 10 ? run : 10;
      r.pattern = ((history << shift) | (level ? ((1 << shift) - 1) : 0)) & 1023;
      for (int t = 0; t < MAX_TRACKERS; t++) begin
        if (t < trackers) begin
          r.phase_next[t] = int'((longint'(phase[t]) + longint'(applied.fcw[t]) * longint'(run)) % 1048576);
          r.sn[t] = sine(r.phase_next[t] >> 10);
          r.cs[t] = sine(((r.phase_next[t] >> 10) + 256) & 1023);
        end
      end

      r.counted = (cal_state == 2) && (cal_seen % 2 == 0);
      r.processed = allow_processing && tables_valid && tracking;
      if (!r.processed) return r;

      // Linearization and TIE
      entry_data = table_data[field_fine_data(word)];
      entry_ref = table_ref[field_fine_ref(word)];
      r.decal_data = entry_data[15];
      r.decal_ref = entry_ref[15];
      full = (longint'(field_coarse(word)) <<< 15) + longint'(entry_ref & 'h7FFF) - longint'(entry_data & 'h7FFF);
      r.tie = int'(saturate(full >>> applied.tie_shift, 12));

      // Pattern average
      s_max_eff = applied.s_max < 8 ? applied.s_max : 8;
      s = bit_length(cnt[r.pattern]);
      if (s > s_max_eff) s = s_max_eff;
      r.r_ddj = r.tie - (avg[r.pattern] >>> 8);
      r.settled = cnt[r.pattern] >= applied.min_count;
      r.avg_next = int'(saturate(longint'(avg[r.pattern]) + ((longint'(r.tie) <<< 8) >>> s) - (longint'(avg[r.pattern]) >>> s), 20));
      r.cnt_next = cnt[r.pattern] < 4095 ? cnt[r.pattern] + 1 : 4095;

      // Tone predictions with the weights after the oldest pending update
      sum_pred = 0;
      for (int t = 0; t < trackers; t++) begin
        r.wi_used[t] = saturate(wi[t] + pending_i[t][pending_head], 20);
        r.wq_used[t] = saturate(wq[t] + pending_q[t][pending_head], 20);
        prediction = (r.wi_used[t] * r.sn[t] + r.wq_used[t] * r.cs[t]) >>> 19;
        r.pred[t] = applied.pj_enable ? int'(prediction) : 0;
        sum_pred += r.pred[t];
      end

      // Residual and limits
      r.r_pj = int'(r.r_ddj - sum_pred);
      if (r.r_pj > 8191) r.r_pj = 8191;
      if (r.r_pj < -8191) r.r_pj = -8191;
      for (int t = 0; t < trackers; t++) begin
        if (r.settled && applied.pj_enable) begin
          product = longint'(r.r_pj) * longint'(r.sn[t]);
          r.update_i[t] = saturate(product >>> applied.mu_shift, 20);
          product = longint'(r.r_pj) * longint'(r.cs[t]);
          r.update_q[t] = saturate(product >>> applied.mu_shift, 20);
        end
      end
      k_eff = applied.k_rms < 12 ? applied.k_rms : 12;
      r.ms_next = ms;
      if (r.settled)
        r.ms_next = ms - (ms >> k_eff) + ((longint'(r.r_pj) * longint'(r.r_pj)) << (12 - k_eff));
      r.peak = r.settled && ((r.r_pj < 0 ? -r.r_pj : r.r_pj) >= applied.peak_limit);
      r.rms = r.settled && (r.ms_next >= (applied.ms_limit << 12));
      r.trigger = applied.trig_enable && (r.peak || r.rms);
      return r;
    endfunction

    function void commit(bit [39:0] word, result_t r);
      if (!r.is_edge) return;
      history = r.pattern;
      for (int t = 0; t < trackers; t++) phase[t] = r.phase_next[t];

      // Histogram
      if (cal_state == 2) begin
        if (r.counted) begin
          count_data[field_fine_data(word)]++;
          count_ref[field_fine_ref(word)]++;
          cal_counted++;
        end
        cal_seen++;
        if (cal_counted == cal_samples()) rebuild();
      end

      if (!r.processed) return;
      if (r.decal_data && decal_data < 65535) decal_data++;
      if (r.decal_ref && decal_ref < 65535) decal_ref++;
      avg[r.pattern] = r.avg_next;
      cnt[r.pattern] = r.cnt_next;
      for (int t = 0; t < trackers; t++) begin
        wi[t] = r.wi_used[t];
        wq[t] = r.wq_used[t];
        pending_i[t][pending_head] = r.update_i[t];
        pending_q[t][pending_head] = r.update_q[t];
      end
      pending_head = (pending_head + 1) % LMS_DELAY;
      ms = r.ms_next;
      if (r.trigger) events++;
    endfunction

    function bit [31:0] mean_square_register();
      longint value;
      value = ms >> 12;
      if (value > 64'hFFFF_FFFF) value = 64'hFFFF_FFFF;
      return 32'(value);
    endfunction

  endclass

endpackage
