// Write side of one lane elastic buffer, on the lane clock.
module jst_lane_rx
  import jst_pkg::*;
(
  input  logic        lane_clk,
  input  logic        rst,
  input  logic [39:0] lane_data,
  input  logic [5:0]  rptr_gray,
  output logic [5:0]  wptr_gray,
  output logic        wen,
  output logic [4:0]  waddr,
  output logic [45:0] wdata
);

  logic [39:0] word;
  logic        word_valid;
  logic [5:0]  tag;
  logic [5:0]  wptr;
  logic [5:0]  wptr_next;
  logic [5:0]  rptr_sync;
  logic        full;

  // INPUT REGISTER
  always_ff @(posedge lane_clk) begin
    word <= lane_data;
  end

  // A word counts only if it arrived while the lane was out of reset
  always_ff @(posedge lane_clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= 1'b1;
  end

  // WRITE SEQUENCE TAG
  always_ff @(posedge lane_clk) begin
    if (rst)
      tag <= '0;
    else if (word_valid)
      tag <= tag + 6'd1;
  end

  // READ POINTER SYNCHRONIZER
  jst_sync #(
    .WIDTH (6)
  ) rptr_synchronizer (
    .clk (lane_clk),
    .rst (rst),
    .d   (rptr_gray),
    .q   (rptr_sync)
  );

  // BUFFER WRITE
  assign full  = wptr_gray == {~rptr_sync[5:4], rptr_sync[3:0]};
  assign wen   = word_valid & ~full;
  assign waddr = wptr[4:0];
  assign wdata = {tag, word};

  // WRITE POINTER
  assign wptr_next = wptr + 6'd1;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (wen) begin
      wptr      <= wptr_next;
      wptr_gray <= binary_to_gray(wptr_next);
    end
  end

  // ASSERTIONS
  no_write_when_full: assert property (
    @(posedge lane_clk) disable iff (rst !== 1'b0)
    !wen || gray_to_binary(wptr_gray) - gray_to_binary(rptr_sync) != 6'd32
  );

endmodule
