// Configuration ring stop: shift chain, frame decode and the ring side of both handshakes.
module jst_ring_stop (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,          // core reset, synchronized to the ring clock
  input  logic        ring_data_in,
  input  logic        ring_frame_in,
  output logic        ring_data_out,
  output logic        ring_frame_out,
  output logic        load_req,
  input  logic        load_ack,
  output logic        snap_req,
  input  logic        snap_ack,
  output logic [6:0]  command_address,
  output logic [31:0] command_data,
  input  logic [31:0] response
);

  logic [39:0] chain;
  logic        armed;
  logic        overrun;
  logic        load_ack_sync;
  logic        snap_ack_sync;

  // ACKNOWLEDGE SYNCHRONIZERS
  // These are left out of the ring reset so that they show the core's real
  // acknowledge as soon as the reset ends.
  jst_sync load_ack_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (load_ack),
    .q   (load_ack_sync)
  );

  jst_sync snap_ack_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  // FRAME DECODE
  logic frame_end;
  logic handshake_idle;
  logic accept;
  logic respond;
  logic overrun_set;

  assign frame_end      = ring_frame_out && !ring_frame_in && armed;
  assign handshake_idle = !load_req && !snap_req && !load_ack_sync && !snap_ack_sync;
  assign accept         = frame_end && handshake_idle && !core_rst;
  assign respond        = snap_req && snap_ack_sync && !core_rst;
  assign overrun_set    = (frame_end && !accept)
                       || (core_rst && (load_req || snap_req))
                       || (respond && ring_frame_in);

  // A frame counts only after ring_frame_in was seen low since the reset
  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (!ring_frame_in)
      armed <= 1'b1;
  end

  // SHIFT CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      chain          <= '0;
      ring_data_out  <= 1'b0;
      ring_frame_out <= 1'b0;
    end else begin
      ring_frame_out <= ring_frame_in;
      if (ring_frame_in) begin
        chain         <= {ring_data_in, chain[39:1]};
        ring_data_out <= chain[0];
      end else if (respond) begin
        chain         <= {overrun, command_address, response};
      end
    end
  end

  // COMMAND HOLD
  // The ring reset leaves the command alone, so a load that the core has
  // already seen completes with the frame's data.
  always_ff @(posedge clk) begin
    if (accept) begin
      command_address <= chain[38:32];
      command_data    <= chain[31:0];
    end
  end

  // HANDSHAKES
  always_ff @(posedge clk) begin
    if (rst || core_rst) begin
      load_req <= 1'b0;
      snap_req <= 1'b0;
    end else if (accept) begin
      load_req <= chain[39];
      snap_req <= !chain[39];
    end else begin
      if (load_ack_sync)
        load_req <= 1'b0;
      if (snap_ack_sync)
        snap_req <= 1'b0;
    end
  end

  // OVERRUN
  always_ff @(posedge clk) begin
    if (rst)
      overrun <= 1'b0;
    else if (overrun_set)
      overrun <= 1'b1;
    else if (respond)
      overrun <= 1'b0;
  end

  // ASSERTIONS
  load_request_waits: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(!load_req && load_ack_sync) || !load_req
  );

  snapshot_request_waits: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(!snap_req && snap_ack_sync) || !snap_req
  );

  command_stable: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(load_req || snap_req) || !(load_req || snap_req)
    || {command_address, command_data} == $past({command_address, command_data})
  );

endmodule
