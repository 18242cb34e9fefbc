// Two-flop synchronizer that turns an asynchronous reset into a synchronous one.
module mme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,    // asynchronous, from the port
  output logic rst_n        // synchronous to clk
);

  // The scan flops have no asynchronous reset, so both edges of the reset are
  // synchronized and the clock must run while the port is low.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
