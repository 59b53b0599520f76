`timescale 1ns/1ps

module xcheck_tb;

  // Each reset is held for the minimum of the interface note, from time 0.
  localparam realtime CORE_RESET_NS = 50.0;
  localparam realtime LANE_RESET_NS = 20.0;
  localparam realtime RING_RESET_NS = 40.0;
  localparam int CORE_CYCLES = 2000;

  // PORTS
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '0;
  logic [39:0] lane_data [4] = '{default: '0};
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_data_in = 0;
  logic ring_frame_in = 0;
  wire ring_data_out;
  wire ring_frame_out;
  wire trig_valid;
  wire [31:0] trig_event;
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The lanes run 200 ppm apart, at phases that do not line up with the core.
  realtime lane_period [4] = '{3.9992, 4.0008, 3.9992, 4.0008};
  realtime lane_phase [4] = '{0.3, 1.45, 2.2, 3.05};

  always #0.5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(lane_phase[lane]);
      forever begin
        lane_clk[lane] = ~lane_clk[lane];
        #(lane_period[lane] / 2.0);
      end
    end
  end

  // RESETS
  initial begin
    #(LANE_RESET_NS);
    lane_rst_n = '1;
  end

  initial begin
    #(RING_RESET_NS);
    ring_rst_n = 1;
  end

  initial begin
    #(CORE_RESET_NS);
    core_rst_n = 1;
  end

  // Every synchronizer has released by the third edge of the slowest clock
  // after the last reset input rises.
  bit checking = 0;
  realtime checking_start;

  initial begin
    wait (core_rst_n && ring_rst_n && lane_rst_n == 4'hF);
    repeat (3) @(posedge ring_clk);
    checking = 1;
    checking_start = $realtime;
  end

  // LANE WORDS
  // Each lane sends idle words until the resets end, then frames that start
  // on a marker at the same word index on every lane.
  int lane_word [4] = '{default: -1};
  bit start_frames = 0;
  bit [31:0] random_state [4] = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F1E_2D3C, 32'h4B5A_6978};

  function automatic bit [31:0] next_random(int lane);
    random_state[lane] ^= random_state[lane] << 13;
    random_state[lane] ^= random_state[lane] >> 17;
    random_state[lane] ^= random_state[lane] << 5;
    return random_state[lane];
  endfunction

  function automatic logic [39:0] frame_word(int lane, int index);
    bit [31:0] bits;
    logic [10:0] run;
    bits = next_random(lane);
    run = 11'd1 + 11'(bits[3:0]);
    case (index % 4096)
      0: return {2'd2, 38'd0};
      1: return {2'd0, 38'd0};
      default: return {2'd1, run, 1'(index % 2), bits[11:4], bits[20:12], bits[29:21]};
    endcase
  endfunction

  initial begin
    wait (checking);
    repeat (40) @(posedge core_clk);
    start_frames = 1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_drivers
    always @(negedge lane_clk[lane]) begin
      if (start_frames) begin
        lane_word[lane] = lane_word[lane] + 1;
        lane_data[lane] <= frame_word(lane, lane_word[lane]);
      end
    end
  end

  // RING FRAMES
  // A write of peak_limit, a read of the status register and an empty
  // frame that carries the response out.
  task automatic ring_frame(bit [39:0] command);
    for (int position = 0; position < 40; position++) begin
      @(negedge ring_clk);
      ring_frame_in = 1;
      ring_data_in = command[position];
    end
    @(negedge ring_clk);
    ring_frame_in = 0;
    ring_data_in = 0;
    repeat (20) @(negedge ring_clk);
  endtask

  initial begin
    wait (checking);
    repeat (2) @(negedge ring_clk);
    ring_frame({1'b1, 7'h04, 32'h0000_0100});
    ring_frame({1'b0, 7'h10, 32'h0000_0000});
    ring_frame(40'd0);
  end

  // CHECKS
  int checked = 0;
  int unknown = 0;

  task automatic check_outputs(string clock_name);
    string bad;
    if (!checking) return;
    checked++;
    bad = "";
    if ($isunknown(trig_valid)) bad = {bad, " trig_valid"};
    if (trig_valid === 1'b1 && $isunknown(trig_event)) bad = {bad, " trig_event"};
    if ($isunknown(ring_frame_out)) bad = {bad, " ring_frame_out"};
    if ($isunknown(ring_data_out)) bad = {bad, " ring_data_out"};
    if (bad != "") begin
      unknown++;
      if (unknown <= 10) $display("UNKNOWN at %0.1f ns on a %s edge:%s", $realtime, clock_name, bad);
    end
  endtask

  always @(posedge core_clk) check_outputs("core_clk");
  always @(posedge ring_clk) check_outputs("ring_clk");

  initial begin
    wait (checking);
    repeat (CORE_CYCLES) @(posedge core_clk);
    $display("Four-state check: %0d edges checked from %0.1f ns, %0d with an unknown control output",
             checked, checking_start, unknown);
    if (checked == 0 || unknown > 0) $error("xcheck failed");
    else $display("xcheck passed");
    $finish;
  end

endmodule
