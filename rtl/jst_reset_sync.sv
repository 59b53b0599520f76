// Synchronizer that turns an asynchronous active-low reset input into a synchronous reset.
module jst_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic extra_rst,
  output logic rst
);

  // The input is sampled like data, because the scan flops of the kit have no
  // asynchronous reset. Assertion and release both take two to three edges.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= ~arst_n;
    sync_second <= sync_first;
  end

  assign rst = sync_second | extra_rst;

endmodule
