// Best position of a block so far, replaced only by a strictly lower key.
module mme_running_min (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              win_valid,
  input  logic              win_first,     // first row of a block
  input  logic              win_last,      // last row of a block
  input  logic [13:0]       win_key,       // {blocked, cost, |dx| + |dy|}
  input  logic [7:0]        win_vx,
  input  logic [5:0]        win_vy,
  input  logic [2:0]        win_class,
  output logic              result_valid,
  output logic signed [7:0] result_vx,
  output logic signed [7:0] result_vy,
  output logic [7:0]        result_cost,
  output logic [2:0]        result_class
);

  // BEST SO FAR
  logic [13:0] best_key;
  logic [7:0]  best_vx;
  logic [5:0]  best_vy;
  logic [2:0]  best_class;
  logic        update;
  logic        clk_best;

  assign update = win_valid & (win_first | (win_key < best_key));

  mme_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  // The reset keeps the result outputs known before the first block.
  always_ff @(posedge clk_best) begin
    if (!rst_n) begin
      best_key   <= '0;
      best_vx    <= '0;
      best_vy    <= '0;
      best_class <= '0;
    end else begin
      best_key   <= win_key;
      best_vx    <= win_vx;
      best_vy    <= win_vy;
      best_class <= win_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= win_valid & win_last;
    end
  end

  // CHECKS
  // The caller sends at least one valid position in every block.
  always_ff @(posedge clk) begin
    if (rst_n && result_valid) begin
      assert (!best_key[13]);
    end
  end

  // RESULT
  assign result_vx    = best_vx;
  assign result_vy    = {{2{best_vy[5]}}, best_vy};
  assign result_cost  = best_key[12:5];
  assign result_class = best_class;

endmodule
