// Block start rules, row flags and the left-neighbour loop measure.
module mme_block_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [8:0]  width,
  input  logic        context_valid,
  input  logic [7:0]  context_by,
  input  logic [7:0]  context_field_rows,
  input  logic        context_select,
  input  logic [7:0]  cur_rows_loaded,
  input  logic [11:0] lines_loaded,
  input  logic [7:0]  field_rows_loaded,
  input  logic [1:0]  buffer_full,
  input  logic        record_space,
  output logic        block_go,
  input  logic        row_valid,
  input  logic [3:0]  row_index,
  input  logic [2:0]  row_class,
  input  logic        row_select,
  output logic        row_first,
  output logic        row_last,
  output logic        release_valid,
  output logic        release_select,
  output logic [7:0]  oldest_row,
  output logic [7:0]  loop_max
);

  logic       clk_emit;
  logic [8:0] emit_bx;
  logic [7:0] emit_by;
  logic       loop_armed;
  logic [7:0] loop_count;
  logic       loop_tight;
  logic       loop_done;

  // BLOCK START
  // Row by needs current row by, reference lines up to 8by + 23 and field
  // rows up to by + 2, each limited to the frame. All three follow from
  // min(by + 3, H).
  assign block_go = context_valid
                  & (cur_rows_loaded > context_by)
                  & (lines_loaded >= {1'b0, context_field_rows, 3'b000})
                  & (field_rows_loaded >= context_field_rows)
                  & buffer_full[context_select]
                  & record_space;

  // ROW FLAGS
  assign row_first = row_valid & (row_class == 3'd0) & (row_index == 4'd0);
  assign row_last = row_valid & (row_class == 3'd7) & (row_index == 4'd11);
  assign release_valid = row_last;
  assign release_select = row_select;

  // OLDEST BLOCK ROW
  mme_clock_gate u_gate_emit (
    .clk         (clk),
    .enable      (pass_start | row_last | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_emit)
  );

  always_ff @(posedge clk_emit) begin
    if (!rst_n) begin
      emit_bx <= '0;
      emit_by <= '0;
    end else if (pass_start) begin
      emit_bx <= '0;
      emit_by <= '0;
    end else begin
      if (emit_bx == width - 9'd1) begin
        emit_bx <= '0;
        emit_by <= emit_by + 8'd1;
      end else begin
        emit_bx <= emit_bx + 9'd1;
      end
    end
  end

  assign oldest_row = emit_by;

  // LEFT-NEIGHBOUR LOOP
  // Counted from the last row of a block to row 0 of the next block's left
  // candidate. Only blocks whose zero candidate followed without a gap are
  // recorded, because a block held back by a full record FIFO or a starved
  // input has no loop to measure. The first block of a pass has none either.
  assign loop_done = loop_armed & row_valid & (row_class == 3'd1) & (row_index == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_armed <= 1'b0;
      loop_count <= '0;
      loop_tight <= 1'b0;
      loop_max <= '0;
    end else if (pass_start) begin
      loop_armed <= 1'b0;
      loop_count <= '0;
      loop_tight <= 1'b0;
    end else begin
      if (row_last) begin
        loop_armed <= 1'b1;
        loop_count <= 8'd1;
        loop_tight <= 1'b0;
      end else begin
        if (loop_count != 8'd255) begin
          loop_count <= loop_count + 8'd1;
        end
        if (row_first) begin
          loop_tight <= loop_armed & (loop_count == 8'd1);
        end
        if (loop_done) begin
          loop_armed <= 1'b0;
          if (loop_tight & (loop_count > loop_max)) begin
            loop_max <= loop_count;
          end
        end
      end
    end
  end

  // A block whose zero candidate followed the previous block without a gap
  // must bring its left candidate into the array within 16 cycles.
  property p_left_loop;
    @(posedge clk) disable iff (!rst_n) (loop_done & loop_tight) |-> (loop_count <= 8'd16);
  endproperty

  a_left_loop : assert property (p_left_loop);

endmodule
