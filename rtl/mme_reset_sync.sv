// Two-flop reset synchronizer that holds its domain in reset for a least number of cycles.
module mme_reset_sync #(
  parameter int MIN_CYCLES = 2    // least cycles in reset, however short the port pulse
) (
  input  logic clk,
  input  logic rst_in_n,    // asynchronous, from the port
  output logic rst_n        // synchronous to clk
);

  localparam int Stretch = (MIN_CYCLES > 2) ? MIN_CYCLES - 1 : 1;

  // The scan flops have no asynchronous reset, so both edges of the reset are
  // synchronized and the clock must run while the port is low.
  logic               stage1;
  logic               stage2;
  logic [Stretch-1:0] elapsed;   // one more bit set each cycle in reset

  // The stretch gates the second stage, so the output stays a flop that
  // other domains can synchronize. elapsed is a thermometer, not a binary
  // count, because it has no reset: the ones shifted in make it known after
  // MIN_CYCLES cycles in reset even from an unknown state at power-up.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & (stage2 | elapsed[Stretch-1]);
    if (stage2) begin
      elapsed <= '0;
    end else begin
      elapsed <= Stretch'({elapsed, 1'b1});
    end
  end

  assign rst_n = stage2;

endmodule
