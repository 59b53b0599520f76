// One LMS notch tracker that predicts a periodic jitter tone.
module jst_pj (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               rec_valid,
  input  logic [10:0]        rec_run,
  input  logic               rec_align,
  input  logic               proc_e1,
  input  logic               cfg_pj_enable,
  input  logic [19:0]        cfg_fcw,
  input  logic [4:0]         cfg_mu_shift,
  input  logic signed [13:0] rpj_e5,
  input  logic               upd_e5,
  output logic signed [12:0] pred_e4
);

  localparam int DEPTH = 6;     // D of the delayed LMS

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return pointer == 3'(DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  function automatic logic signed [19:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd524287)
      return 20'sd524287;
    if (value < -25'sd524288)
      return -20'sd524288;
    return value[19:0];
  endfunction

  // PHASE (E1)
  logic [19:0] phase;
  logic [19:0] advance;

  assign advance = cfg_fcw * {9'd0, rec_run};

  always_ff @(posedge clk) begin
    if (rst || rec_align)
      phase <= '0;
    else if (rec_valid)
      phase <= phase + advance;
  end

  // SINE AND COSINE (E2 TO E5)
  logic [9:0]         cosine_index;
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;
  logic signed [11:0] sine [2:5];
  logic signed [11:0] cosine [2:5];

  assign cosine_index = phase[19:10] + 10'd256;

  jst_sine_table u_sine (
    .phase_index(phase[19:10]),
    .sine       (sine_value)
  );

  jst_sine_table u_cosine (
    .phase_index(cosine_index),
    .sine       (cosine_value)
  );

  always_ff @(posedge clk) begin
    sine[2] <= sine_value;
    cosine[2] <= cosine_value;
    for (int stage = 3; stage <= 5; stage++) begin
      sine[stage] <= sine[stage-1];
      cosine[stage] <= cosine[stage-1];
    end
  end

  // PROCESSED RECORDS (E2 TO E6)
  // An alignment pulse also drops the records in flight, so that no update
  // from before it reaches the refilled queue.
  logic [6:2] processed;
  logic       update_e6;     // the record at E6 carries an enabled update

  always_ff @(posedge clk) begin
    if (rst || rec_align) begin
      processed <= '0;
      update_e6 <= 1'b0;
    end else begin
      processed <= {processed[5:2], proc_e1};
      update_e6 <= processed[5] && upd_e5 && cfg_pj_enable;
    end
  end

  // QUEUE POINTERS AND FLAGS
  // A zero update is held as a cleared flag and never written, so the six
  // zero entries after reset need no data reset and a quiet tracker keeps
  // its weight and entry clocks stopped.
  logic [2:0]       read_pointer;
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] entry_enabled;
  logic             head_enabled;
  logic             apply;

  assign apply = proc_e1 && head_enabled;

  always_ff @(posedge clk) begin
    if (rst || rec_align) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entry_enabled <= '0;
    end else begin
      if (proc_e1)
        read_pointer <= next_pointer(read_pointer);
      if (processed[6]) begin
        write_pointer <= next_pointer(write_pointer);
        entry_enabled[write_pointer] <= update_e6;
      end
    end
  end

  // UPDATE PRODUCTS (E6)
  logic signed [24:0] error_sine_e6;     // the table never gives -2048
  logic signed [24:0] error_cosine_e6;

  always_ff @(posedge clk) begin
    error_sine_e6 <= rpj_e5 * sine[5];
    error_cosine_e6 <= rpj_e5 * cosine[5];
  end

  // QUEUE ENTRIES (E7)
  logic signed [24:0] step_sine;
  logic signed [24:0] step_cosine;
  logic signed [19:0] entry_sine [DEPTH];
  logic signed [19:0] entry_cosine [DEPTH];

  assign step_sine = error_sine_e6 >>> cfg_mu_shift;
  assign step_cosine = error_cosine_e6 >>> cfg_mu_shift;

  for (genvar index = 0; index < DEPTH; index++) begin : entry
    logic               entry_clock;
    logic signed [19:0] held_sine;
    logic signed [19:0] held_cosine;

    jst_clock_gate u_gate (
      .clk    (clk),
      .enable (update_e6 && write_pointer == 3'(index)),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held_sine <= saturate(step_sine);
      held_cosine <= saturate(step_cosine);
    end

    assign entry_sine[index] = held_sine;
    assign entry_cosine[index] = held_cosine;
  end

  // QUEUE HEAD
  logic signed [19:0] head_sine;
  logic signed [19:0] head_cosine;

  always_comb begin
    head_enabled = entry_enabled[DEPTH-1];
    head_sine = entry_sine[DEPTH-1];
    head_cosine = entry_cosine[DEPTH-1];
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (read_pointer == 3'(index)) begin
        head_enabled = entry_enabled[index];
        head_sine = entry_sine[index];
        head_cosine = entry_cosine[index];
      end
    end
  end

  // WEIGHTS (E2)
  logic signed [19:0] weight_sine;       // wi
  logic signed [19:0] weight_cosine;     // wq
  logic signed [24:0] sum_sine;
  logic signed [24:0] sum_cosine;
  logic               weight_clock;

  assign sum_sine = 25'(weight_sine) + 25'(head_sine);
  assign sum_cosine = 25'(weight_cosine) + 25'(head_cosine);

  jst_clock_gate u_weight_gate (
    .clk    (clk),
    .enable (rst || apply),
    .scan_en(scan_en),
    .gclk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    if (rst) begin
      weight_sine <= '0;
      weight_cosine <= '0;
    end else begin
      weight_sine <= saturate(sum_sine);
      weight_cosine <= saturate(sum_cosine);
    end
  end

  // PREDICTION PRODUCTS (E3)
  // The 20-bit weights are split at bit 10 so that each stage holds a
  // 10x12 product pair. The low ten bits of the low pair never carry into
  // the bits of the prediction, so they are not registered.
  logic signed [9:0]  weight_sine_high;
  logic signed [9:0]  weight_cosine_high;
  logic signed [10:0] weight_sine_low;
  logic signed [10:0] weight_cosine_low;
  logic signed [22:0] low_sum;
  logic signed [21:0] high_sum_e3;
  logic signed [12:0] low_sum_e3;

  assign weight_sine_high = weight_sine[19:10];
  assign weight_cosine_high = weight_cosine[19:10];
  assign weight_sine_low = {1'b0, weight_sine[9:0]};
  assign weight_cosine_low = {1'b0, weight_cosine[9:0]};
  assign low_sum = weight_sine_low * sine[2] + weight_cosine_low * cosine[2];

  always_ff @(posedge clk) begin
    high_sum_e3 <= weight_sine_high * sine[2] + weight_cosine_high * cosine[2];
    low_sum_e3 <= 13'(low_sum >>> 10);
  end

  // PREDICTION (E4)
  logic signed [22:0] prediction_sum;
  logic signed [12:0] prediction;

  assign prediction_sum = 23'(high_sum_e3) + 23'(low_sum_e3);
  assign prediction = 13'(prediction_sum >>> 9);

  always_ff @(posedge clk) begin
    pred_e4 <= cfg_pj_enable ? prediction : '0;
  end

endmodule
