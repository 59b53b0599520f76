// Interpolator linearization tables, their calibration, and the time interval error.
module jst_lin (
  input  logic        clk,
  input  logic        rst,
  input  logic        rec_valid,
  input  logic        rec_pol,
  input  logic [10:0] rec_run,
  input  logic [7:0]  rec_coarse,
  input  logic [8:0]  rec_fine_ref,
  input  logic [8:0]  rec_fine_data,
  input  logic        rec_marker,
  input  logic        cfg_cal_start,
  input  logic [2:0]  cfg_cal_k,
  input  logic [3:0]  cfg_tie_shift,
  input  logic        bank_busy,
  output logic        proc_e1,
  output logic [11:0] tie_e3,
  output logic        bank_clear,
  output logic        tables_valid,
  output logic        cal_busy,
  output logic [15:0] decal_data,
  output logic [15:0] decal_ref
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    MARKER_WAIT,
    HISTOGRAM,
    REBUILD,
    BANK_START,
    BANK_WAIT,
    RESUME_WAIT,
    TRACK
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        cal_start;
  logic [2:0]  cal_k;
  logic [8:0]  step;
  logic        clearing;
  logic        rebuilding;
  logic        tracking;

  logic        skip;
  logic [15:0] samples;
  logic        histogram_full;
  logic        count_read;
  logic        count_write;

  logic [8:0]  fine_data_e1;
  logic [8:0]  fine_ref_e1;
  logic [7:0]  coarse_e1;
  logic        table_read;
  logic        table_write;
  logic [7:0]  data_address;
  logic [7:0]  ref_address;
  logic [31:0] data_rdata;
  logic [31:0] ref_rdata;
  logic [31:0] data_wdata;
  logic [31:0] ref_wdata;

  logic [15:0] data_entry;
  logic [15:0] ref_entry;
  logic [15:0] data_count;
  logic [15:0] ref_count;
  logic [31:0] data_increment;
  logic [31:0] ref_increment;

  logic [2:0]  center_shift;
  logic [15:0] data_cumulative;
  logic [15:0] ref_cumulative;
  logic [31:0] data_centers;
  logic [31:0] ref_centers;

  logic [15:0] data_entry_e2;
  logic [15:0] ref_entry_e2;
  logic [7:0]  coarse_e2;
  logic        proc_e2;
  logic [23:0] full;
  logic [23:0] full_shifted;
  logic        tie_in_range;

  // CALIBRATION SEQUENCE
  assign cal_start  = cfg_cal_start & ~cal_busy;
  assign clearing   = (state == CLEAR);
  assign rebuilding = (state == REBUILD);
  assign tracking   = (state == TRACK);

  always_comb begin
    state_next = state;
    case (state)
      CLEAR:       if (step == 9'd255) state_next = MARKER_WAIT;
      MARKER_WAIT: if (rec_marker) state_next = HISTOGRAM;
      HISTOGRAM:   if (histogram_full && !count_write) state_next = REBUILD;
      REBUILD:     if (step == 9'd511) state_next = BANK_START;
      BANK_START:  state_next = BANK_WAIT;
      BANK_WAIT:   if (!bank_busy) state_next = RESUME_WAIT;
      RESUME_WAIT: if (rec_marker) state_next = TRACK;
      default:     state_next = state;
    endcase
    if (cal_start)
      state_next = CLEAR;
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      step <= '0;
    else if (clearing || rebuilding)
      step <= step + 9'd1;
    else
      step <= '0;
  end

  always_ff @(posedge clk) begin
    if (cal_start)
      cal_k <= cfg_cal_k;
  end

  assign cal_busy     = (state == CLEAR) || (state == MARKER_WAIT) || (state == HISTOGRAM) ||
                        (state == REBUILD) || (state == BANK_START) || (state == BANK_WAIT);
  assign tables_valid = (state == RESUME_WAIT) || tracking;
  assign bank_clear   = (state == BANK_START);

  // HISTOGRAM
  // Only every other edge record is counted, which keeps the cycle after a
  // counted read free for its write-back.
  assign histogram_full = samples[{1'b1, cal_k}];  // N = 2^(8 + cal_k)
  assign count_read     = (state == HISTOGRAM) && rec_valid && !skip && !histogram_full;

  always_ff @(posedge clk) begin
    if (rst || state != HISTOGRAM) begin
      skip    <= 1'b0;
      samples <= '0;
    end
    else begin
      if (rec_valid)
        skip <= ~skip;
      if (count_read)
        samples <= samples + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_write <= 1'b0;
    else
      count_write <= count_read;
  end

  // TABLE PORTS
  assign table_read  = (rec_valid && tracking) || count_read || (rebuilding && !step[0]);
  assign table_write = clearing || count_write || (rebuilding && step[0]);

  always_comb begin
    if (clearing) begin
      data_address = step[7:0];
      ref_address  = step[7:0];
    end
    else if (rebuilding) begin
      data_address = step[8:1];
      ref_address  = step[8:1];
    end
    else if (count_write) begin
      data_address = fine_data_e1[8:1];
      ref_address  = fine_ref_e1[8:1];
    end
    else begin
      data_address = rec_fine_data[8:1];
      ref_address  = rec_fine_ref[8:1];
    end
  end

  always_comb begin
    if (clearing) begin
      data_wdata = '0;
      ref_wdata  = '0;
    end
    else if (rebuilding) begin
      data_wdata = data_centers;
      ref_wdata  = ref_centers;
    end
    else begin
      data_wdata = data_increment;
      ref_wdata  = ref_increment;
    end
  end

  jst_ram_table data_table (
    .clk   (clk),
    .ce    (table_read || table_write),
    .we    (table_write),
    .addr  (data_address),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  jst_ram_table ref_table (
    .clk   (clk),
    .ce    (table_read || table_write),
    .we    (table_write),
    .addr  (ref_address),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  // E1 RECORD
  always_ff @(posedge clk) begin
    fine_data_e1 <= rec_fine_data;
    fine_ref_e1  <= rec_fine_ref;
    coarse_e1    <= rec_coarse;
  end

  // The record that meets cal_start is already left unprocessed.
  always_ff @(posedge clk) begin
    if (rst)
      proc_e1 <= 1'b0;
    else
      proc_e1 <= rec_valid && tracking && !cfg_cal_start;
  end

  // ENTRY SELECT AND COUNT WRITE-BACK
  assign data_entry     = fine_data_e1[0] ? data_rdata[31:16] : data_rdata[15:0];
  assign ref_entry      = fine_ref_e1[0] ? ref_rdata[31:16] : ref_rdata[15:0];
  assign data_count     = data_entry + 16'd1;
  assign ref_count      = ref_entry + 16'd1;
  assign data_increment = fine_data_e1[0] ? {data_count, data_rdata[15:0]} : {data_rdata[31:16], data_count};
  assign ref_increment  = fine_ref_e1[0] ? {ref_count, ref_rdata[15:0]} : {ref_rdata[31:16], ref_count};

  // REBUILD
  assign center_shift = 3'd7 - cal_k;  // scale N up to 2^15

  function automatic logic [15:0] center_entry(input logic [15:0] count, input logic [15:0] below, input logic [2:0] shift);
    logic [15:0] center;
    center = (below + {1'b0, count[15:1]}) << shift;
    // Bins above the active range reach exactly 2^15, which is clamped to 32,767.
    return {count == 16'd0, center[14:0] | {15{center[15]}}};
  endfunction

  assign data_centers = {center_entry(data_rdata[31:16], data_cumulative + data_rdata[15:0], center_shift),
                         center_entry(data_rdata[15:0], data_cumulative, center_shift)};
  assign ref_centers  = {center_entry(ref_rdata[31:16], ref_cumulative + ref_rdata[15:0], center_shift),
                         center_entry(ref_rdata[15:0], ref_cumulative, center_shift)};

  always_ff @(posedge clk) begin
    if (!rebuilding) begin
      data_cumulative <= '0;
      ref_cumulative  <= '0;
    end
    else if (step[0]) begin
      data_cumulative <= data_cumulative + data_rdata[15:0] + data_rdata[31:16];
      ref_cumulative  <= ref_cumulative + ref_rdata[15:0] + ref_rdata[31:16];
    end
  end

  // E2 TABLE DATA
  always_ff @(posedge clk) begin
    data_entry_e2 <= data_entry;
    ref_entry_e2  <= ref_entry;
    coarse_e2     <= coarse_e1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      proc_e2 <= 1'b0;
    else
      proc_e2 <= proc_e1;
  end

  // E3 TIE
  assign full         = {coarse_e2[7], coarse_e2, 15'd0} + {9'd0, ref_entry_e2[14:0]} - {9'd0, data_entry_e2[14:0]};
  assign full_shifted = $signed(full) >>> cfg_tie_shift;
  assign tie_in_range = (full_shifted[23:11] == '0) || (full_shifted[23:11] == '1);

  always_ff @(posedge clk) begin
    if (tie_in_range)
      tie_e3 <= full_shifted[11:0];
    else if (full_shifted[23])
      tie_e3 <= 12'h800;
    else
      tie_e3 <= 12'h7FF;
  end

  // DECALIBRATION COUNTERS
  // Held at zero for the whole table clear, so records still in the pipeline
  // when a calibration starts leave no count behind.
  always_ff @(posedge clk) begin
    if (rst || clearing) begin
      decal_data <= '0;
      decal_ref  <= '0;
    end
    else if (proc_e2) begin
      if (data_entry_e2[15] && decal_data != 16'hFFFF)
        decal_data <= decal_data + 16'd1;
      if (ref_entry_e2[15] && decal_ref != 16'hFFFF)
        decal_ref <= decal_ref + 16'd1;
    end
  end

endmodule
