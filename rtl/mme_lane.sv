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
  logic [127:0] diff;
  logic [4:0]   count [2][2];

  assign diff = window_bits ^ cur_block;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    for (genvar h = 0; h < 2; h++) begin : g_half
      mme_count31 u_count (
        .bits  (diff[64*p+31*h +: 31]),
        .count (count[p][h])
      );
    end
  end

  logic [4:0] count_q [2][2];
  logic [1:0] spare_q [2];
  logic       open_q;

  always_ff @(posedge clk_count) begin
    count_q[0][0] <= count[0][0];
    count_q[0][1] <= count[0][1];
    count_q[1][0] <= count[1][0];
    count_q[1][1] <= count[1][1];
    spare_q[0]    <= diff[63:62];
    spare_q[1]    <= diff[127:126];
    open_q        <= open;
  end

  // PLANE TOTALS
  logic [5:0] total [2];

  for (genvar p = 0; p < 2; p++) begin : g_total
    mme_carry_adder #(.WIDTH(5)) u_add (
      .a        (count_q[p][0]),
      .b        (count_q[p][1]),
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
