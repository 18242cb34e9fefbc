// Reference path: line store, fill, bank scheduling and window aligner.
module mme_ref_path #(
  parameter int LANES = 32,
  parameter int TAG_WIDTH = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pass_start,
  input  logic [8:0]                width,
  input  logic [7:0]                height,
  input  logic                      ref_valid,
  input  logic [127:0]              ref_data,
  output logic                      ref_ready,
  output logic [11:0]               lines_loaded,
  input  logic [7:0]                oldest_row,
  input  logic                      cand_valid,
  output logic                      cand_ready,
  input  logic signed [12:0]        cand_x0,
  input  logic signed [11:0]        cand_y0,
  input  logic [TAG_WIDTH-1:0]      cand_tag,
  output logic                      row_valid,
  output logic [3:0]                row_index,
  output logic [TAG_WIDTH-1:0]      row_tag,
  output logic [2*8*(LANES+7)-1:0]  window
);

  logic [5:0]    last_column;
  logic          accept;
  logic          write_enable;
  logic [2:0]    write_bank;
  logic [7:0]    write_address;
  logic [7:0]    busy_next;
  logic          plan_pending;
  logic [7:0]    bank_ce;
  logic [7:0]    bank_we;
  logic [63:0]   bank_addr;
  logic [1023:0] bank_data;
  logic [3:0]    data_step;
  logic [7:0]    select_a0;
  logic [7:0]    select_a1;
  logic [7:0]    select_b0;
  logic [7:0]    select_b1;
  logic [5:0]    data_shift;

  // The frame height is not needed here, because lines wrap around the slots.
  logic unused_height;
  assign unused_height = ^height;

  // WORDS A LINE
  always_ff @(posedge clk) begin
    last_column <= 6'((width - 9'd1) >> 3);
  end

  // STORE AND FILL
  mme_ref_store u_ref_store (
    .clk        (clk),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .write_data (ref_data),
    .bank_data  (bank_data)
  );

  mme_ref_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .last_column   (last_column),
    .oldest_row    (oldest_row),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .busy_next     (busy_next),
    .plan_pending  (plan_pending),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .lines_loaded  (lines_loaded)
  );

  // READ PLAN
  mme_bank_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .last_column   (last_column),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_x0       (cand_x0),
    .cand_y0       (cand_y0),
    .accept        (accept),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .busy_next     (busy_next),
    .plan_pending  (plan_pending),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .data_step     (data_step),
    .select_a0     (select_a0),
    .select_a1     (select_a1),
    .select_b0     (select_b0),
    .select_b1     (select_b1),
    .data_shift    (data_shift)
  );

  // WINDOW
  mme_window_aligner #(.LANES(LANES), .TAG_WIDTH(TAG_WIDTH)) u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .accept     (accept),
    .cand_tag   (cand_tag),
    .bank_data  (bank_data),
    .data_step  (data_step),
    .select_a0  (select_a0),
    .select_a1  (select_a1),
    .select_b0  (select_b0),
    .select_b1  (select_b1),
    .data_shift (data_shift),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_tag    (row_tag),
    .window     (window)
  );

endmodule
