// Event pulse carried to another clock domain as a toggle.
module mme_toggle_sync #(
  parameter int HOLD_CYCLES = 8     // source cycles between toggles, at least two destination periods
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_source_up,       // source domain seen out of reset
  output logic dst_pulse
);

  localparam int CountWidth = $clog2(HOLD_CYCLES);

  logic                  toggle;
  logic                  pending;
  logic [CountWidth-1:0] hold_count;
  logic                  send;
  logic                  toggle_sync;
  logic                  toggle_seen;
  logic                  toggle_last;

  // SOURCE SIDE
  // Pulses that come while the toggle is held are merged into one, so that the
  // destination sees every level for at least two of its own periods.
  assign send = (src_pulse | pending) & (hold_count == '0);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle     <= 1'b0;
      pending    <= 1'b0;
      hold_count <= '0;
    end else begin
      pending <= (pending | src_pulse) & ~send;
      if (send) begin
        toggle     <= ~toggle;
        hold_count <= CountWidth'(HOLD_CYCLES - 1);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  // DESTINATION SIDE
  // The synchronizer and the edge registers are not reset, so a toggle made
  // while the destination is in reset is not reported after it. A source reset
  // clears the toggle one source cycle after the reset notice changes. The edge
  // is taken one stage after the synchronizer, so the notice masks it with a
  // whole destination cycle to spare.
  mme_sync #(.WIDTH(1)) u_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    toggle_seen <= toggle_sync;
    toggle_last <= toggle_seen;
  end

  assign dst_pulse = (toggle_seen ^ toggle_last) & dst_source_up;

endmodule
