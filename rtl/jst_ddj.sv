// Pattern history and the running TIE average of each 10-bit pattern.
module jst_ddj (
  input  logic        clk,
  input  logic        rst,
  input  logic        rec_valid,
  input  logic        rec_pol,
  input  logic [10:0] rec_run,
  input  logic        rec_align,
  input  logic        proc_e1,
  input  logic [11:0] tie_e3,
  input  logic        bank_clear,
  input  logic [3:0]  cfg_s_max,
  input  logic [7:0]  cfg_min_count,
  output logic        bank_busy,
  output logic        proc_e4,
  output logic        settled_e4,
  output logic [12:0] rddj_e4
);

  logic [9:0]  history;
  logic [3:0]  fill_length;
  logic [9:0]  fill_mask;
  logic [9:0]  history_shifted;

  logic [6:0]  clear_address;

  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] bank_rdata [4];

  logic [9:0]  pattern_e2;
  logic [9:0]  pattern_e3;
  logic [9:0]  pattern_e4;
  logic [9:0]  pattern_e5;
  logic        proc_e2;
  logic        proc_e3;
  logic        proc_e5;
  logic [63:0] bank_word;
  logic [31:0] entry_e3;
  logic        ahead_first;
  logic        ahead_second;
  logic        ahead_third;
  logic        forward_first;
  logic        forward_second;
  logic        forward_third;
  logic        forward_none;

  logic [31:0] entry;
  logic [19:0] average;
  logic [11:0] count;
  logic [3:0]  count_length;
  logic [3:0]  step_limit;
  logic [3:0]  step;
  logic [19:0] tie_step;
  logic [19:0] average_step;
  logic [19:0] partial_sum;
  logic [18:0] partial_carry;
  logic [19:0] average_next;
  logic [11:0] count_next;
  logic [31:0] update_e4;
  logic [31:0] update_e5;
  logic [31:0] update_e6;

  // PATTERN HISTORY
  assign fill_length     = (rec_run >= 11'd10) ? 4'd10 : rec_run[3:0];
  assign fill_mask       = ~(10'h3FF << fill_length);
  assign history_shifted = (rec_run >= 11'd10) ? 10'd0 : history << rec_run[3:0];

  always_ff @(posedge clk) begin
    if (rst || rec_align)
      history <= '0;
    else if (rec_valid)
      history <= history_shifted | (rec_pol ? 10'd0 : fill_mask);
  end

  // BANK CLEAR
  always_ff @(posedge clk) begin
    if (rst || bank_clear) begin
      bank_busy     <= 1'b1;
      clear_address <= '0;
    end
    else if (bank_busy) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127)
        bank_busy <= 1'b0;
    end
  end

  // BANK PORTS
  // Bank {p[0], p[9]}, word p[8:2], half p[1]
  assign write_address = bank_busy ? clear_address : pattern_e4[8:2];
  assign write_data    = bank_busy ? 64'd0 : {update_e4, update_e4};
  assign write_mask    = {{32{bank_busy || pattern_e4[1]}}, {32{bank_busy || !pattern_e4[1]}}};

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    assign read_enable[bank]  = proc_e1 && ({history[0], history[9]} == 2'(bank));
    assign write_enable[bank] = bank_busy || (proc_e4 && {pattern_e4[0], pattern_e4[9]} == 2'(bank));

    jst_ram_bank bank_ram (
      .clk   (clk),
      .ren   (read_enable[bank]),
      .raddr (history[8:2]),
      .rdata (bank_rdata[bank]),
      .wen   (write_enable[bank]),
      .waddr (write_address),
      .wdata (write_data),
      .wmask (write_mask)
    );
  end

  // E2 PATTERN
  always_ff @(posedge clk) begin
    pattern_e2 <= history;
  end

  // E3 BANK DATA AND FORWARD COMPARES
  // A record's update reaches its bank at E5, after the reads of the next
  // three records, so those take it from the update registers instead.
  assign bank_word    = bank_rdata[{pattern_e2[0], pattern_e2[9]}];
  assign ahead_first  = proc_e3 && (pattern_e2 == pattern_e3);
  assign ahead_second = proc_e4 && (pattern_e2 == pattern_e4);
  assign ahead_third  = proc_e5 && (pattern_e2 == pattern_e5);

  always_ff @(posedge clk) begin
    entry_e3       <= pattern_e2[1] ? bank_word[63:32] : bank_word[31:0];
    pattern_e3     <= pattern_e2;
    forward_first  <= ahead_first;
    forward_second <= ahead_second && !ahead_first;
    forward_third  <= ahead_third && !ahead_second && !ahead_first;
    forward_none   <= !ahead_first && !ahead_second && !ahead_third;
  end

  // E4 FORWARD SELECT
  assign entry = ({32{forward_first}} & update_e4) |
                 ({32{forward_second}} & update_e5) |
                 ({32{forward_third}} & update_e6) |
                 ({32{forward_none}} & entry_e3);
  assign average = entry[19:0];
  assign count   = entry[31:20];

  // E4 STEP
  always_comb begin
    count_length = 4'd0;
    for (int position = 0; position < 12; position++)
      if (count[position])
        count_length = 4'(position + 1);
  end

  assign step_limit = (cfg_s_max > 4'd8) ? 4'd8 : cfg_s_max;
  assign step       = (count_length < step_limit) ? count_length : step_limit;

  // E4 AVERAGE UPDATE
  // The sum cannot leave 20 bits for s up to 8, so it needs no clamp. The +1
  // of the negated step goes into the free low bit of the carry word.
  assign tie_step      = $signed({tie_e3, 8'd0}) >>> step;
  assign average_step  = $signed(average) >>> step;
  assign partial_sum   = average ^ tie_step ^ ~average_step;
  assign partial_carry = (average[18:0] & tie_step[18:0]) | (average[18:0] & ~average_step[18:0]) | (tie_step[18:0] & ~average_step[18:0]);
  assign average_next  = partial_sum + {partial_carry, 1'b1};
  assign count_next    = (count == 12'hFFF) ? count : count + 12'd1;

  always_ff @(posedge clk) begin
    update_e4  <= {count_next, average_next};
    pattern_e4 <= pattern_e3;
    rddj_e4    <= {tie_e3[11], tie_e3} - {average[19], average[19:8]};
    update_e5  <= update_e4;
    pattern_e5 <= pattern_e4;
    update_e6  <= update_e5;
  end

  // PROCESSED FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      proc_e2    <= 1'b0;
      proc_e3    <= 1'b0;
      proc_e4    <= 1'b0;
      proc_e5    <= 1'b0;
      settled_e4 <= 1'b0;
    end
    else begin
      proc_e2    <= proc_e1;
      proc_e3    <= proc_e2;
      proc_e4    <= proc_e3;
      proc_e5    <= proc_e4;
      settled_e4 <= proc_e3 && count >= {4'd0, cfg_min_count};
    end
  end

endmodule
