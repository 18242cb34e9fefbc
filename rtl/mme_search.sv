// Lane array, lane minimum and running minimum of the search.
module mme_search #(
  parameter int LANES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      row_valid,
  input  logic [2*8*(LANES+7)-1:0]  window,
  input  logic [127:0]              cur_block,
  input  logic [LANES-1:0]          row_mask,
  input  logic [2:0]                row_class,
  input  logic signed [3:0]         row_dy,
  input  logic [5:0]                row_penalty,
  input  logic signed [8:0]         row_cx,
  input  logic signed [5:0]         row_cy,
  input  logic                      row_first,
  input  logic                      row_last,
  output logic                      result_valid,
  output logic signed [7:0]         result_vx,
  output logic signed [7:0]         result_vy,
  output logic [7:0]                result_cost,
  output logic [2:0]                result_class
);

  localparam int PITCH  = LANES + 7;   // pixels in one window row
  localparam int STAGES = 5;           // registered stages ahead of the running minimum

  // STAGE VALIDS AND CLOCK GATES
  // Stage s loads only when stage s-1 holds a row. Stages 1 and 2 are the
  // lane count, 3 to 5 the lane minimum.
  logic [STAGES:0] stage_valid;
  logic [STAGES:1] stage_clk;

  assign stage_valid[0] = row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[STAGES:1] <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    mme_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ROW DATA PIPELINE
  // The caller keeps cx + dx inside eight bits, so only the low byte of the
  // centre is carried. Fields that the last stage does not use are trimmed
  // by synthesis.
  typedef struct packed {
    logic [2:0] row_class;
    logic       first;
    logic       last;
    logic [5:0] vy;
    logic [5:0] penalty;
    logic [2:0] dy_size;     // |dy|
    logic [7:0] cx;
  } row_info_t;

  row_info_t row_info;
  row_info_t count_row;
  row_info_t key_row;
  row_info_t group_row;
  row_info_t side_row;
  row_info_t win_row;

  assign row_info.row_class = row_class;
  assign row_info.first     = row_first;
  assign row_info.last      = row_last;
  assign row_info.vy        = 6'(row_cy + 6'(row_dy));
  assign row_info.penalty   = row_penalty;
  assign row_info.dy_size   = row_dy[3] ? 3'(-row_dy) : row_dy[2:0];
  assign row_info.cx        = row_cx[7:0];

  always_ff @(posedge stage_clk[1]) begin
    count_row <= row_info;
  end

  always_ff @(posedge stage_clk[2]) begin
    key_row <= count_row;
  end

  always_ff @(posedge stage_clk[3]) begin
    group_row <= key_row;
  end

  always_ff @(posedge stage_clk[4]) begin
    side_row <= group_row;
  end

  always_ff @(posedge stage_clk[5]) begin
    win_row <= side_row;
  end

  // LANE ARRAY
  logic [LANES-1:0][8:0] lane_key;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [127:0] window_bits;

    for (genvar r = 0; r < 8; r++) begin : g_row
      for (genvar i = 0; i < 8; i++) begin : g_pixel
        assign window_bits[64 + 8*r + i] = window[(2*r+1)*PITCH + l + i];
        assign window_bits[8*r + i]      = window[(2*r)*PITCH + l + i];
      end
    end

    mme_lane u_lane (
      .clk_count   (stage_clk[1]),
      .clk_key     (stage_clk[2]),
      .window_bits (window_bits),
      .cur_block   (cur_block),
      .open        (row_mask[l]),
      .key         (lane_key[l])
    );
  end

  // LANE MINIMUM
  logic [13:0] win_key;
  logic [7:0]  win_vx;

  mme_min_tree #(
    .LANES (LANES)
  ) u_min_tree (
    .clk_group    (stage_clk[3]),
    .clk_side     (stage_clk[4]),
    .clk_win      (stage_clk[5]),
    .lane_key     (lane_key),
    .penalty      (side_row.penalty),
    .dy_magnitude (side_row.dy_size),
    .cx           (side_row.cx),
    .win_key      (win_key),
    .win_vx       (win_vx)
  );

  // RUNNING MINIMUM
  mme_running_min u_running_min (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .win_valid    (stage_valid[STAGES]),
    .win_first    (win_row.first),
    .win_last     (win_row.last),
    .win_key      (win_key),
    .win_vx       (win_vx),
    .win_vy       (win_row.vy),
    .win_class    (win_row.row_class),
    .result_valid (result_valid),
    .result_vx    (result_vx),
    .result_vy    (result_vy),
    .result_cost  (result_cost),
    .result_class (result_class)
  );

endmodule
