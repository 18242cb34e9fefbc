// Lane minimum over three stages, ending in the join of the two halves.
module mme_min_tree #(
  parameter int LANES = 32
) (
  input  logic                   clk_group,    // gated, first stage
  input  logic                   clk_side,     // gated, second stage
  input  logic                   clk_win,      // gated, third stage
  input  logic [LANES-1:0][8:0]  lane_key,     // {blocked, cost}, lane l is dx = l - LANES/2
  input  logic [5:0]             penalty,      // row in the third stage
  input  logic [2:0]             dy_magnitude, // row in the third stage
  input  logic [7:0]             cx,           // row in the third stage, low byte of the centre
  output logic [13:0]            win_key,      // {blocked, cost with penalty, |dx| + |dy|}
  output logic [7:0]             win_vx
);

  localparam int HALF   = LANES / 2;         // 12 to 20
  localparam int DEPTH  = $clog2(HALF);
  localparam int SPAN   = 2 ** DEPTH;
  localparam int GROUPS = SPAN / 4;
  localparam int FAR    = (GROUPS > 4) ? 1 : 0;   // positions 16 and up
  localparam int SHARE  = 1 + FAR;           // candidates a half hands to the join
  localparam int JOIN   = 2 * SHARE;
  localparam int LEFT   = 0;
  localparam int RIGHT  = 1;

  // HALF TREES
  // Each half is ordered by distance from the centre, so that a tie always
  // goes to the lower position. Position q of the left half is lane
  // HALF-1-q (|dx| = q+1), of the right half lane HALF+q (|dx| = q).
  logic [SPAN-1:0][8:0]   leaf_key   [2];
  logic [GROUPS-1:0][8:0] group_key  [2];
  logic [GROUPS-1:0][1:0] group_path [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar q = 0; q < SPAN; q++) begin : g_leaf
      if (q >= HALF) begin : g_pad
        assign leaf_key[s][q] = '1;
      end else if (s == LEFT) begin : g_left
        assign leaf_key[s][q] = lane_key[HALF-1-q];
      end else begin : g_right
        assign leaf_key[s][q] = lane_key[HALF+q];
      end
    end

    mme_min_reduce #(
      .INPUTS      (SPAN),
      .LEVELS      (2),
      .INDEX_WIDTH (1)
    ) u_group (
      .key_in    (leaf_key[s]),
      .index_in  ('0),
      .key_out   (group_key[s]),
      .index_out (),
      .path_out  (group_path[s])
    );
  end

  logic [GROUPS-1:0][8:0] group_key_q  [2];
  logic [GROUPS-1:0][1:0] group_path_q [2];

  always_ff @(posedge clk_group) begin
    group_key_q  <= group_key;
    group_path_q <= group_path;
  end

  // The first four groups reduce to one candidate. With more than 32 lanes
  // the fifth group (positions 16 to 19) goes to the join on its own, so
  // that no stage has more than two levels.
  logic [8:0] near_key  [2];
  logic [1:0] near_low  [2];
  logic [1:0] near_high [2];

  for (genvar s = 0; s < 2; s++) begin : g_near
    mme_min_reduce #(
      .INPUTS      (4),
      .LEVELS      (2),
      .INDEX_WIDTH (2)
    ) u_near (
      .key_in    (group_key_q[s][3:0]),
      .index_in  (group_path_q[s][3:0]),
      .key_out   (near_key[s]),
      .index_out (near_low[s]),
      .path_out  (near_high[s])
    );
  end

  logic [8:0]       near_key_q      [2];
  logic [DEPTH-1:0] near_position_q [2];

  always_ff @(posedge clk_side) begin
    near_key_q[LEFT]       <= near_key[LEFT];
    near_key_q[RIGHT]      <= near_key[RIGHT];
    near_position_q[LEFT]  <= DEPTH'({near_high[LEFT], near_low[LEFT]});
    near_position_q[RIGHT] <= DEPTH'({near_high[RIGHT], near_low[RIGHT]});
  end

  logic [JOIN-1:0][8:0]       candidate_key;
  logic [JOIN-1:0][DEPTH-1:0] candidate_position;

  assign candidate_key[1:0]      = {near_key_q[RIGHT], near_key_q[LEFT]};
  assign candidate_position[1:0] = {near_position_q[RIGHT], near_position_q[LEFT]};

  if (FAR != 0) begin : g_far
    logic [8:0] far_key_q  [2];
    logic [1:0] far_path_q [2];

    always_ff @(posedge clk_side) begin
      far_key_q[LEFT]   <= group_key_q[LEFT][4];
      far_key_q[RIGHT]  <= group_key_q[RIGHT][4];
      far_path_q[LEFT]  <= group_path_q[LEFT][4];
      far_path_q[RIGHT] <= group_path_q[RIGHT][4];
    end

    assign candidate_key[3:2]   = {far_key_q[RIGHT], far_key_q[LEFT]};
    assign candidate_position[2] = DEPTH'({3'b100, far_path_q[LEFT]});    // 16 + path
    assign candidate_position[3] = DEPTH'({3'b100, far_path_q[RIGHT]});
  end

  // JOIN
  // Candidate c is on the left when c is even. Its order key {key, |dx|, side}
  // is never equal to another's, so that one compare per pair decides both
  // ways, and a tie on |dx| goes to the left (lower) lane.
  logic [JOIN-1:0][14:0] order;
  logic [JOIN-1:0][4:0]  magnitude;
  logic [JOIN-1:0][7:0]  cost;
  logic [JOIN-1:0][4:0]  distance;
  logic [JOIN-1:0][7:0]  vx;
  logic [JOIN-1:0]       winner;

  for (genvar c = 0; c < JOIN; c++) begin : g_candidate
    if (c % 2 == LEFT) begin : g_left
      assign magnitude[c] = 5'(candidate_position[c]) + 5'd1;
      // dx = -(q+1), which is ~q sign-extended
      assign vx[c] = cx + {{(8-DEPTH){1'b1}}, ~candidate_position[c]};
    end else begin : g_right
      assign magnitude[c] = 5'(candidate_position[c]);
      assign vx[c] = cx + {{(8-DEPTH){1'b0}}, candidate_position[c]};
    end

    assign order[c]    = {candidate_key[c], magnitude[c], 1'(c % 2)};
    assign cost[c]     = candidate_key[c][7:0] + 8'(penalty);
    assign distance[c] = magnitude[c] + 5'(dy_magnitude);
  end

  logic [JOIN-1:0][JOIN-1:0] lower;   // lower[i][j]: i goes before j

  for (genvar i = 0; i < JOIN; i++) begin : g_row
    for (genvar j = 0; j < JOIN; j++) begin : g_column
      if (i > j) begin : g_compare
        assign lower[i][j] = order[i] < order[j];
      end else if (i < j) begin : g_mirror
        assign lower[i][j] = ~lower[j][i];
      end else begin : g_self
        assign lower[i][j] = 1'b1;
      end
    end
    assign winner[i] = &lower[i];
  end

  logic [13:0] join_key;
  logic [7:0]  join_vx;

  always_comb begin
    join_key = '0;
    join_vx  = '0;
    for (int c = 0; c < JOIN; c++) begin
      join_key = join_key | ({14{winner[c]}} & {candidate_key[c][8], cost[c], distance[c]});
      join_vx  = join_vx | ({8{winner[c]}} & vx[c]);
    end
  end

  always_ff @(posedge clk_win) begin
    win_key <= join_key;
    win_vx  <= join_vx;
  end

endmodule
