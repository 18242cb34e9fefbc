// Fill of the reference line store from the reference word stream.
module mme_ref_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [5:0]  last_column,     // words a line, less one
  input  logic [7:0]  oldest_row,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [7:0]  busy_next,       // banks that reads take next cycle
  input  logic        plan_pending,    // next cycle's reads are not known yet
  output logic        write_enable,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [11:0] lines_loaded
);

  logic [11:0] line;
  logic [5:0]  column;
  logic [1:0]  slot_third;             // slot / 16; the slot's low bits are line[3:0]
  logic        line_end;
  logic [11:0] next_line;
  logic [5:0]  next_column;
  logic [2:0]  next_bank;
  logic [11:0] line_limit;
  logic        counter_clk;

  assign write_enable = ref_valid && ref_ready;
  assign lines_loaded = line;

  mme_slot_address u_address (
    .slot    ({slot_third, line[3:0]}),
    .column  (column),
    .address (write_address),
    .bank    (write_bank)
  );

  // WORD POSITION
  assign line_end = column == last_column;

  always_comb begin
    next_line = line;
    next_column = column;
    if (write_enable) begin
      if (line_end) begin
        next_line = line + 12'd1;
        next_column = '0;
      end else begin
        next_column = column + 6'd1;
      end
    end
  end

  mme_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (write_enable || pass_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || pass_start) begin
      line <= '0;
      column <= '0;
      slot_third <= '0;
    end else begin
      line <= next_line;
      column <= next_column;
      if (line_end && line[3:0] == 4'hf) slot_third <= (slot_third == 2'd2) ? 2'd0 : slot_third + 2'd1;
    end
  end

  // READY
  // The bank of the next word is checked against next cycle's reads, so ready is registered and a
  // word that is accepted is written in the same cycle. A candidate accepted now plans reads that
  // are not known in time, so the next cycle is left to them.
  assign next_bank = next_line[2:0] + next_column[2:0];
  assign line_limit = {1'b0, oldest_row, 3'b000} + 12'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) ref_ready <= 1'b0;
    else ref_ready <= !pass_start && !plan_pending && next_line < line_limit && !busy_next[next_bank];
  end

endmodule
