`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 2000;       // room for the longest chain
  localparam int EXTRA_BITS = 64;      // bits compared past each chain's length

  // PORTS
  // Shift mode runs every clock from one 100 MHz clock with scan_en high and
  // every reset inactive, so the reset synchronizers shift like any flop.
  logic shift_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire ring_data_out;
  wire ring_frame_out;
  wire trig_valid;
  wire [31:0] trig_event;

  jst dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .lane_clk0(shift_clk),
    .lane_clk1(shift_clk),
    .lane_clk2(shift_clk),
    .lane_clk3(shift_clk),
    .lane_rst_n0(1'b1),
    .lane_rst_n1(1'b1),
    .lane_rst_n2(1'b1),
    .lane_rst_n3(1'b1),
    .lane_data0(40'd0),
    .lane_data1(40'd0),
    .lane_data2(40'd0),
    .lane_data3(40'd0),
    .ring_clk(shift_clk),
    .ring_rst_n(1'b1),
    .ring_data_in(1'b0),
    .ring_frame_in(1'b0),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .trig_valid(trig_valid),
    .trig_event(trig_event),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 shift_clk = ~shift_clk;

  // CHAIN REPORT
  // One line per flop: chain, position, clock and instance name.
  int length [CHAINS] = '{default: 0};

  task automatic read_chains();
    string path;
    string line;
    string clock_name;
    string flop_name;
    int stream;
    int chain;
    int position;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    stream = $fopen(path, "r");
    if (stream == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, stream)) begin
      if ($sscanf(line, "%d %d %s %s", chain, position, clock_name, flop_name) != 4) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in %s", chain, path);
      length[chain]++;
    end
    $fclose(stream);
  endtask

  // SHIFT
  // Scan inputs change and scan outputs are sampled at the falling edge, so
  // the bit driven at falling edge k reaches scan_out at falling edge k + L.
  logic [CHAINS-1:0] driven [LONGEST + EXTRA_BITS];
  logic [CHAINS-1:0] seen [LONGEST + EXTRA_BITS];
  bit [31:0] random_state = 32'h2545_F491;

  function automatic logic [CHAINS-1:0] next_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[CHAINS-1:0];
  endfunction

  // A chain of L stages passes bit k to output k + L, inverted L times,
  // because every SDFH stage shifts through QN.
  function automatic bit follows(int chain, int delay, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (driven[cycle - delay][chain] ^ 1'(delay % 2))) return 0;
    end
    return 1;
  endfunction

  initial begin
    int cycles;
    int failures;
    int measured;
    read_chains();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > LONGEST) $fatal(1, "chain %0d holds %0d flops, over %0d", chain, length[chain], LONGEST);
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles += EXTRA_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      driven[cycle] = next_bits();
      scan_in = driven[cycle];
    end

    // Each chain must show the pattern after exactly its reported length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int delay = 1; delay <= cycles - EXTRA_BITS / 2 && measured < 0; delay++) begin
        if (follows(chain, delay, cycles)) measured = delay;
      end
      if (length[chain] == 0) begin
        $display("FAIL chain %0d is not in the chain report", chain);
        failures++;
      end else if (measured < 0) begin
        $display("FAIL chain %0d: reported %0d flops, scan_out never follows scan_in", chain, length[chain]);
        failures++;
      end else if (measured != length[chain]) begin
        $display("FAIL chain %0d: reported %0d flops, scan_out follows scan_in after %0d", chain, length[chain],
                 measured);
        failures++;
      end else begin
        $display("chain %2d: %4d flops, pattern seen after %4d shifts, %s", chain, length[chain], measured,
                 measured % 2 ? "inverted" : "true");
      end
    end
    $display("Scan shift: %0d of %0d chains pass over %0d shifts", CHAINS - failures, CHAINS, cycles);
    if (failures > 0) $error("scan shift failed");
    $finish;
  end

endmodule
