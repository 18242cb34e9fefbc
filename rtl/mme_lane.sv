// One search position, compared in both planes and counted in two stages.
module mme_lane (
  input  logic         clk_count,    // gated, first stage
  input  logic         clk_key,      // gated, second stage
  input  logic [127:0] window_bits,  // same bit order as cur_block
  input  logic [127:0] cur_block,
  input  logic         open,         // position valid
  output logic [8:0]   key           // {blocked, cost}
);

  // COMPARE AND COUNT
  // Each 31-bit half is counted as two 15-bit parts in the first stage, and
  // the parts are joined in the second. Counting the whole half in the first
  // stage missed the period once the window register's fan-out was placed.
  logic [127:0] diff;
  logic [3:0]   count [2][2][2];

  assign diff = window_bits ^ cur_block;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar k = 0; k < 2; k++) begin : g_part
        mme_count15 u_count (
          .bits  (diff[64*p + 31*h + 15*k +: 15]),
          .count (count[p][h][k])
        );
      end
    end
  end

  logic [3:0] count_q [2][2][2];
  logic       odd_q [2][2];
  logic [1:0] spare_q [2];
  logic       open_q;

  always_ff @(posedge clk_count) begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        count_q[p][h][0] <= count[p][h][0];
        count_q[p][h][1] <= count[p][h][1];
        odd_q[p][h]      <= diff[64*p + 31*h + 30];
      end
    end
    spare_q[0] <= diff[63:62];
    spare_q[1] <= diff[127:126];
    open_q     <= open;
  end

  // HALF COUNTS
  logic [4:0] half_count [2][2];

  for (genvar p = 0; p < 2; p++) begin : g_join
    for (genvar h = 0; h < 2; h++) begin : g_half
      mme_carry_adder #(.WIDTH(4)) u_join (
        .a        (count_q[p][h][0]),
        .b        (count_q[p][h][1]),
        .carry_in (odd_q[p][h]),
        .sum      (half_count[p][h])
      );
    end
  end

  // PLANE TOTALS
  logic [5:0] total [2];

  for (genvar p = 0; p < 2; p++) begin : g_total
    mme_carry_adder #(.WIDTH(5)) u_add (
      .a        (half_count[p][0]),
      .b        (half_count[p][1]),
      .carry_in (spare_q[p][0]),
      .sum      (total[p])
    );
  end

  // WEIGHTED SUM
  // The second plane 8 spare bit fills bit 0 of the doubled plane 9 total,
  // which is always zero, so only plane 9 needs an increment of its own.
  logic [6:0] plane9;
  logic       low_carry;
  logic [7:0] upper;
  logic [7:0] cost;

  mme_carry_adder #(.WIDTH(6)) u_plane9 (
    .a        (total[1]),
    .b        (6'd0),
    .carry_in (spare_q[1][1]),
    .sum      (plane9)
  );

  assign low_carry = total[0][0] & spare_q[0][1];

  mme_carry_adder #(.WIDTH(7)) u_cost (
    .a        (plane9),
    .b        ({2'b00, total[0][5:1]}),
    .carry_in (low_carry),
    .sum      (upper)
  );

  assign cost = {upper[6:0], total[0][0] ^ spare_q[0][1]};

  // A blocked lane gets a fixed key, so that reference words that were never
  // written cannot make the minimum unknown in a four-state simulation.
  always_ff @(posedge clk_key) begin
    key <= open_q ? {1'b0, cost} : 9'h100;
  end

endmodule
