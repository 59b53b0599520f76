// Read side of the four lane buffers, marker alignment and the round-robin merge.
module jst_ingress
  import jst_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   lane_rst,
  input  logic [23:0]  wptr_gray,
  output logic [23:0]  rptr_gray,
  output logic [3:0]   ren,
  output logic [19:0]  raddr,
  input  logic [183:0] rdata,
  input  logic         error_clear,
  output logic         rec_valid,
  output logic         rec_pol,
  output logic [10:0]  rec_run,
  output logic [7:0]   rec_coarse,
  output logic [8:0]   rec_fine_ref,
  output logic [8:0]   rec_fine_data,
  output logic [15:0]  rec_stamp,
  output logic         rec_marker,
  output logic         rec_align,
  output logic         aligned,
  output logic [13:0]  errors,
  output logic [15:0]  drops,
  output logic [15:0]  repeats
);

  localparam int FILL_WAIT_LIMIT = 28;   // words, as the core sees the fill

  typedef enum logic [1:0] {
    SEARCH,
    START,
    MERGE
  } state_t;

  // LANE SIGNALS
  logic        [3:0][5:0] written;          // words written, as seen in the core domain
  logic        [3:0][5:0] rptr;             // next word to read from the macro
  logic        [3:0][5:0] take;             // next word to take into the merge
  logic        [3:0][5:0] fill;
  logic        [3:0][1:0] count;            // words held in head and second
  logic        [3:0]      inflight;
  lane_entry_t [3:0]      head;
  lane_entry_t [3:0]      second;
  logic        [3:0][5:0] last_tag;
  logic        [3:0][1:0] pop_count;

  // CONTROL SIGNALS
  state_t      state;
  logic [1:0]  phase;
  logic [11:0] word_index;
  logic        first_round;
  logic        drop_mode;
  logic        wait_mode;
  logic [5:0]  wait_count;

  // PER-LANE READ SIDE
  for (genvar lane = 0; lane < 4; lane++) begin : lanes

    logic [5:0]  wptr_sync;
    logic        issue;
    logic [1:0]  remaining;
    lane_entry_t arrival;

    jst_sync #(
      .WIDTH (6)
    ) wptr_synchronizer (
      .clk (clk),
      .rst (rst),
      .d   (wptr_gray[6*lane +: 6]),
      .q   (wptr_sync)
    );

    assign written[lane] = gray_to_binary(wptr_sync);
    assign fill[lane]    = written[lane] - take[lane];

    // Prefetch into the two head registers while a word is written and a slot is free
    assign issue = ~lane_rst[lane] & (written[lane] != rptr[lane]) & ((count[lane] + 2'(inflight[lane])) < 2'd2);

    assign ren[lane]             = issue;
    assign raddr[5*lane +: 5]    = rptr[lane][4:0];
    assign arrival               = rdata[46*lane +: 46];
    assign remaining             = count[lane] - pop_count[lane];

    // POINTERS
    always_ff @(posedge clk) begin
      if (rst || lane_rst[lane]) begin
        rptr[lane]               <= '0;
        rptr_gray[6*lane +: 6]   <= '0;
        take[lane]               <= '0;
        count[lane]              <= '0;
        inflight[lane]           <= 1'b0;
      end else begin
        if (issue) begin
          rptr[lane]             <= rptr[lane] + 6'd1;
          rptr_gray[6*lane +: 6] <= binary_to_gray(rptr[lane] + 6'd1);
        end
        take[lane]               <= take[lane] + 6'(pop_count[lane]);
        count[lane]              <= remaining + 2'(inflight[lane]);
        inflight[lane]           <= issue;
      end
    end

    // HEAD REGISTERS
    always_ff @(posedge clk) begin
      if (remaining == 2'd0 && inflight[lane])
        head[lane] <= arrival;
      else if (remaining != 2'd0 && pop_count[lane] != 2'd0)
        head[lane] <= second[lane];
      if (remaining == 2'd1 && inflight[lane])
        second[lane] <= arrival;
    end

    always_ff @(posedge clk) begin
      if (pop_count[lane] == 2'd2)
        last_tag[lane] <= second[lane].tag;
      else if (pop_count[lane] == 2'd1)
        last_tag[lane] <= head[lane].tag;
    end

  end

  // LANE HEADS
  logic [3:0] head_valid;
  logic [3:0] second_valid;
  logic [3:0] head_marker;
  logic [3:0] fill_high;
  logic [3:0] fill_low;
  logic [3:0] fill_limit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_valid[lane]   = count[lane] != 2'd0;
      second_valid[lane] = count[lane] == 2'd2;
      head_marker[lane]  = head_valid[lane] && head[lane].word_type == TYPE_MARKER;
      fill_high[lane]    = fill[lane] > 6'(FILL_DROP_ABOVE);
      fill_low[lane]     = fill[lane] < 6'(FILL_REPEAT_BELOW);
      fill_limit[lane]   = fill[lane] >= 6'(FILL_WAIT_LIMIT);
    end
  end

  // MARKER SEARCH
  logic lane_reset_seen;
  logic all_markers;
  logic any_marker;
  logic wait_timeout;
  logic wait_full;
  logic wait_expired;

  assign lane_reset_seen = |lane_rst;
  assign all_markers     = &head_marker;
  assign any_marker      = |head_marker;
  assign wait_timeout    = state == SEARCH && any_marker && !all_markers && wait_count == 6'(MARKER_WAIT_CYCLES - 1);

  // End the wait and the settling at the fill limit, as at a timeout, because a
  // lane that holds its marker is not read and must still absorb the settling.
  assign wait_full    = (state == SEARCH || state == START) && |(head_marker & fill_limit);
  assign wait_expired = wait_timeout || wait_full;

  // ROUND KIND
  logic       marker_round;
  logic       idle_round;
  logic       wait_round;
  logic       drop_round;
  logic       record_round;
  logic [1:0] expected_type;

  assign marker_round  = word_index == 12'd0;
  assign idle_round    = word_index == 12'd1;
  assign wait_round    = idle_round && wait_mode;
  assign drop_round    = idle_round && drop_mode;
  assign record_round  = !marker_round && !idle_round;
  assign expected_type = marker_round ? TYPE_MARKER : idle_round ? TYPE_IDLE : TYPE_RECORD;

  // TURN CHECKS
  lane_entry_t turn_head;
  lane_entry_t turn_second;
  logic        turn_empty;
  logic        turn_type_wrong;
  logic        turn_tag_wrong;
  logic        turn_check;
  logic        empty_error;
  logic        type_error;
  logic        tag_error;
  logic        turn_error;
  logic        turn_taken;
  logic        round_end;

  assign turn_head       = head[phase];
  assign turn_second     = second[phase];
  assign turn_empty      = !head_valid[phase] || (drop_round && !second_valid[phase]);
  assign turn_type_wrong = turn_head.word_type != expected_type || (drop_round && turn_second.word_type != TYPE_RECORD);
  assign turn_tag_wrong  = (!first_round && turn_head.tag != last_tag[phase] + 6'd1)
                        || (drop_round && turn_second.tag != turn_head.tag + 6'd1);

  assign turn_check  = state == MERGE && !lane_reset_seen && !wait_round;
  assign empty_error = turn_check && turn_empty;
  assign type_error  = turn_check && !turn_empty && turn_type_wrong;
  assign tag_error   = turn_check && !turn_empty && turn_tag_wrong;
  assign turn_error  = empty_error || type_error || tag_error;
  assign turn_taken  = turn_check && !turn_error;
  assign round_end   = state == MERGE && !lane_reset_seen && !turn_error && phase == 2'd3;

  // POPS
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pop_count[lane] = 2'd0;
      if (head_valid[lane] && ((state == SEARCH && !head_marker[lane]) || wait_expired))
        pop_count[lane] = 2'd1;
      if (turn_check && phase == 2'(lane)) begin
        if (turn_taken && drop_round)
          pop_count[lane] = 2'd2;
        else if (head_valid[lane])
          pop_count[lane] = 2'd1;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH:
          if (all_markers && !lane_reset_seen && !wait_expired)
            state <= START;
        START:
          if (lane_reset_seen || wait_expired)
            state <= SEARCH;
          else if (wait_count == 6'(START_CYCLES - 1))
            state <= MERGE;
        default:
          if (lane_reset_seen || turn_error)
            state <= SEARCH;
      endcase
    end
  end

  assign aligned = state == MERGE;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else if (state == SEARCH && all_markers)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  // One counter bounds the wait for markers and times the start. The merge
  // begins four rounds after the last marker is seen, so that the smallest
  // fill starts inside the drop and repeat window.
  always_ff @(posedge clk) begin
    if (rst)
      wait_count <= '0;
    else if (!wait_expired && (state == START || (state == SEARCH && any_marker && !all_markers)))
      wait_count <= wait_count + 6'd1;
    else
      wait_count <= '0;
  end

  // ROUNDS
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index  <= '0;
      first_round <= 1'b0;
      drop_mode   <= 1'b0;
      wait_mode   <= 1'b0;
    end else if (state == START) begin
      word_index  <= '0;
      first_round <= 1'b1;
      drop_mode   <= 1'b0;
      wait_mode   <= 1'b0;
    end else if (round_end) begin
      if (marker_round) begin
        first_round <= 1'b0;
        drop_mode   <= &fill_high;
        wait_mode   <= |fill_low;
      end
      if (wait_round)
        wait_mode  <= 1'b0;
      else if (drop_round)
        drop_mode  <= 1'b0;
      if (drop_round)
        word_index <= word_index + 12'd2;
      else if (!wait_round)
        word_index <= word_index + 12'd1;
    end
  end

  // IDLE ADJUSTMENT COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      drops   <= '0;
      repeats <= '0;
    end else if (round_end && marker_round) begin
      drops   <= drops + 16'(&fill_high);
      repeats <= repeats + 16'(|fill_low);
    end
  end

  // STICKY ERRORS
  logic [13:0] new_errors;

  assign new_errors[3:0]  = tag_error ? 4'(1 << phase) : 4'd0;
  assign new_errors[7:4]  = type_error ? 4'(1 << phase) : 4'd0;
  assign new_errors[8]    = wait_expired;
  assign new_errors[12:9] = lane_rst;
  assign new_errors[13]   = empty_error;

  always_ff @(posedge clk) begin
    if (rst)
      errors <= '0;
    else if (error_clear)
      errors <= new_errors;
    else
      errors <= errors | new_errors;
  end

  // MERGED RECORD REGISTER
  lane_entry_t merged;

  assign merged = drop_round ? turn_second : turn_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid  <= 1'b0;
      rec_marker <= 1'b0;
      rec_align  <= 1'b0;
    end else begin
      rec_valid  <= turn_taken && (record_round || drop_round);
      rec_marker <= round_end && marker_round;
      rec_align  <= round_end && marker_round && first_round;
    end
  end

  always_ff @(posedge clk) begin
    rec_pol       <= merged.polarity;
    rec_run       <= merged.run;
    rec_coarse    <= merged.coarse;
    rec_fine_ref  <= merged.fine_ref;
    rec_fine_data <= merged.fine_data;
  end

  // MERGE TIMESTAMP
  // Edge 1 after core_rst_n is first sampled high is the last edge that still
  // sees the synchronized reset, so the count restarts at 1 there.
  always_ff @(posedge clk) begin
    if (rst)
      rec_stamp <= 16'd1;
    else
      rec_stamp <= rec_stamp + 16'd1;
  end

endmodule
