// Window aligner with two line shifters, the staging rows and the eight-row output window.
module mme_window_aligner #(
  parameter int LANES = 32,
  parameter int TAG_WIDTH = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      accept,
  input  logic [TAG_WIDTH-1:0]      cand_tag,
  input  logic [1023:0]             bank_data,
  input  logic [3:0]                data_step,
  input  logic [7:0]                select_a0,
  input  logic [7:0]                select_a1,
  input  logic [7:0]                select_b0,
  input  logic [7:0]                select_b1,
  input  logic [5:0]                data_shift,
  output logic                      row_valid,
  output logic [3:0]                row_index,
  output logic [TAG_WIDTH-1:0]      row_tag,
  output logic [2*8*(LANES+7)-1:0]  window
);

  localparam int WIDTH = LANES + 7;
  localparam int ROW_BITS = 2 * WIDTH;

  // Staging row r holds candidate line r until the window is loaded. Rows 0, 1 and 3 then hold
  // lines 16 to 18 of the running candidate, which path B reads early to leave the banks free.
  // With candidates back to back, the next one writes each of these rows in the same cycle that
  // the window takes its line, which is safe because the window samples the old value.
  localparam logic [7:0] STAGED = 8'b0101_1111;
  localparam logic [7:0] FROM_B = 8'b0000_1011;

  logic [ROW_BITS-1:0] line_a;
  logic [ROW_BITS-1:0] line_b;
  logic [ROW_BITS-1:0] staged [8];
  logic [ROW_BITS-1:0] rows [8];
  logic [ROW_BITS-1:0] last_row;
  logic [7:0]          stage_load;
  logic                load;
  logic                advance;
  logic                window_clk;
  logic                pending_clk;
  logic                tag_clk;
  logic [TAG_WIDTH-1:0] pending_tag;

  // LINE SHIFTERS
  mme_line_shifter #(.WIDTH(WIDTH)) u_shifter_a (
    .bank_data     (bank_data),
    .first_select  (select_a0),
    .second_select (select_a1),
    .shift         (data_shift),
    .line          (line_a)
  );

  mme_line_shifter #(.WIDTH(WIDTH)) u_shifter_b (
    .bank_data     (bank_data),
    .first_select  (select_b0),
    .second_select (select_b1),
    .shift         (data_shift),
    .line          (line_b)
  );

  // STAGING ROWS
  always_comb begin
    stage_load = '0;
    case (data_step)
      4'd1:  stage_load = 8'b0000_0101;
      4'd2:  stage_load = 8'b0001_0010;
      4'd3:  stage_load = 8'b0100_1000;
      4'd10: stage_load = 8'b0000_0001;
      4'd11: stage_load = 8'b0000_0010;
      4'd12: stage_load = 8'b0000_1000;
      default: stage_load = '0;
    endcase
  end

  for (genvar r = 0; r < 8; r++) begin : g_stage
    if (STAGED[r]) begin : g_row
      logic                stage_clk;
      logic [ROW_BITS-1:0] value;

      mme_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[r] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        value <= FROM_B[r] ? line_b : line_a;
      end

      assign staged[r] = value;
    end else begin : g_none
      logic unused_load;

      assign unused_load = stage_load[r];
      assign staged[r] = '0;
    end
  end

  // WINDOW
  // Step 4 loads the window from the staging rows and the two lines read in step 4. After that
  // the window moves down one row a cycle, taking lines 8 to 15 from path A and 16 to 18 from
  // the staging rows.
  assign load = data_step == 4'd4;
  assign advance = row_valid && row_index != 4'd11;

  always_comb begin
    case (row_index)
      4'd8:    last_row = staged[0];
      4'd9:    last_row = staged[1];
      4'd10:   last_row = staged[3];
      default: last_row = line_a;
    endcase
  end

  mme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load || advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (load) begin
      for (int r = 0; r < 8; r++) rows[r] <= staged[r];
      rows[5] <= line_b;
      rows[7] <= line_a;
    end else begin
      for (int r = 0; r < 7; r++) rows[r] <= rows[r+1];
      rows[7] <= last_row;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_window
    assign window[ROW_BITS*r +: ROW_BITS] = rows[r];
  end

  // ROWS AND TAGS
  mme_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= cand_tag;
  end

  mme_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    row_tag <= pending_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_index <= '0;
    end else if (load) begin
      row_valid <= 1'b1;
      row_index <= '0;
    end else if (row_valid) begin
      if (row_index == 4'd11) row_valid <= 1'b0;
      else row_index <= row_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) assert (!(load && advance));
  end

endmodule
