// Residual, peak and mean-square tests and the trigger output.
module jst_limit #(
  parameter int NUM_TRACKERS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [15:0]                  rec_stamp,
  input  logic                         proc_e4,
  input  logic                         settled_e4,
  input  logic signed [12:0]           rddj_e4,
  input  logic [NUM_TRACKERS*13-1:0]   pred_e4,
  input  logic                         cfg_trig_enable,
  input  logic [13:0]                  cfg_peak_limit,
  input  logic [25:0]                  cfg_ms_limit,
  input  logic [3:0]                   cfg_k_rms,
  output logic signed [13:0]           rpj_e5,
  output logic                         upd_e5,
  output logic                         trig_valid,
  output logic [31:0]                  trig_event,
  output logic [31:0]                  ms_status
);

  localparam int SUM_WIDTH = 13 + $clog2(NUM_TRACKERS + 1);

  // TIMESTAMP (E1 TO E8)
  logic [15:0] stamp [1:8];

  always_ff @(posedge clk) begin
    stamp[1] <= rec_stamp;
    for (int stage = 2; stage <= 8; stage++)
      stamp[stage] <= stamp[stage-1];
  end

  // RESIDUAL (E5)
  logic signed [SUM_WIDTH-1:0] residual;

  always_comb begin
    residual = SUM_WIDTH'(rddj_e4);
    for (int tracker = 0; tracker < NUM_TRACKERS; tracker++)
      residual = residual - SUM_WIDTH'($signed(pred_e4[13*tracker +: 13]));
  end

  always_ff @(posedge clk) begin
    if (residual > 8191)
      rpj_e5 <= 14'sd8191;
    else if (residual < -8191)
      rpj_e5 <= -14'sd8191;
    else
      rpj_e5 <= residual[13:0];
  end

  // SETTLED RECORDS (E5 TO E8)
  logic [8:6] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_e5 <= 1'b0;
      settled <= '0;
    end else begin
      upd_e5 <= proc_e4 && settled_e4;
      settled <= {settled[7:6], upd_e5};
    end
  end

  // PEAK TEST (E6)
  logic [12:0]        magnitude;
  logic [8:6]         peak;
  logic signed [13:0] rpj [6:8];

  assign magnitude = rpj_e5[13] ? 13'(-rpj_e5) : rpj_e5[12:0];

  always_ff @(posedge clk) begin
    peak <= {peak[7:6], {1'b0, magnitude} >= cfg_peak_limit};
    rpj[6] <= rpj_e5;
    rpj[7] <= rpj[6];
    rpj[8] <= rpj[7];
  end

  // SQUARE (E7)
  // Bits 1 and 0 of r^2 are always 0 and r[0], so only bits 25:2 are
  // registered.
  logic [25:0] product;
  logic [23:0] square_e7;
  logic [25:0] square;

  assign product = rpj[6] * rpj[6];

  always_ff @(posedge clk) begin
    square_e7 <= product[25:2];
  end

  assign square = {square_e7, 1'b0, rpj[7][0]};

  // MEAN SQUARE (E8)
  // The mean square carries 12 fraction bits, and r^2 stays below 2^26, so
  // ms never reaches 2^38 and ms >> 12 always fits the 32-bit status field.
  logic [3:0]  shift;           // k_eff
  logic [37:0] mean_square;

  assign shift = cfg_k_rms > 4'd12 ? 4'd12 : cfg_k_rms;

  always_ff @(posedge clk) begin
    if (rst)
      mean_square <= '0;
    else if (settled[7])
      mean_square <= mean_square - (mean_square >> shift) + (38'(square) << (4'd12 - shift));
  end

  assign ms_status = {6'd0, mean_square[37:12]};

  // TRIGGER DECISION AND EVENT RECORD (E9)
  logic        rms;
  logic        trigger_e9;
  logic [31:0] event_e9;

  assign rms = mean_square[37:12] >= cfg_ms_limit;

  always_ff @(posedge clk) begin
    if (rst)
      trigger_e9 <= 1'b0;
    else
      trigger_e9 <= cfg_trig_enable && settled[8] && (peak[8] || rms);
  end

  always_ff @(posedge clk) begin
    event_e9 <= {stamp[8], peak[8], rms, rpj[8]};
  end

  // OUTPUT REGISTERS (E10)
  // The event is loaded only with a trigger, so the east-edge pins toggle
  // only when there is something to report.
  always_ff @(posedge clk) begin
    if (rst) begin
      trig_valid <= 1'b0;
      trig_event <= '0;
    end else begin
      trig_valid <= trigger_e9;
      if (trigger_e9)
        trig_event <= event_e9;
    end
  end

endmodule
