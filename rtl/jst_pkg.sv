// Lane word layout and the constants of the ingress merge.
package jst_pkg;

  // LANE WORD
  localparam logic [1:0] TYPE_IDLE   = 2'd0;
  localparam logic [1:0] TYPE_RECORD = 2'd1;
  localparam logic [1:0] TYPE_MARKER = 2'd2;

  // Buffer entry: the lane word below its 6-bit write sequence tag
  typedef struct packed {
    logic [5:0]  tag;
    logic [1:0]  word_type;
    logic [10:0] run;
    logic        polarity;
    logic [7:0]  coarse;
    logic [8:0]  fine_ref;
    logic [8:0]  fine_data;
  } lane_entry_t;

  // ELASTIC BUFFER
  localparam int POINTER_BITS = 6;

  // MERGE
  localparam int MARKER_WAIT_CYCLES = 56;
  localparam int START_CYCLES       = 16;
  localparam int FILL_DROP_ABOVE    = 8;
  localparam int FILL_REPEAT_BELOW  = 4;

  // GRAY CODE
  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    return result;
  endfunction

endpackage
