// Candidate vectors of each block and their requests to the window aligner.
module mme_candidate_unit #(
  parameter int LANES = 32,
  parameter int TAG_WIDTH = 27
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pass_start,
  input  logic [8:0]               width,
  input  logic [7:0]               height,
  input  logic [47:0]              penalty,
  input  logic [15:0]              seed,
  input  logic                     backward,
  output logic                     context_valid,
  output logic [7:0]               context_by,
  output logic [7:0]               context_field_rows,   // min(by + 3, H)
  output logic                     context_select,
  input  logic                     block_go,
  output logic                     block_start,
  input  logic                     result_valid,
  input  logic signed [7:0]        result_vx,
  input  logic signed [7:0]        result_vy,
  output logic                     above_start,
  output logic [8:0]               above_bx,
  output logic                     above_top,
  output logic                     above_has_right,
  output logic                     above_parity,
  input  logic                     above_valid,
  input  logic [15:0]              above,
  input  logic [15:0]              above_right,
  output logic                     temporal_start,
  output logic [8:0]               temporal_bx,
  output logic [2:0]               temporal_slot,
  output logic                     temporal_has_below,
  input  logic                     temporal_valid,
  input  logic [15:0]              temporal_here,
  input  logic [15:0]              temporal_below,
  output logic                     cand_valid,
  input  logic                     cand_ready,
  output logic signed [12:0]       cand_x0,
  output logic signed [11:0]       cand_y0,
  output logic [TAG_WIDTH-1:0]     cand_tag,
  input  logic                     row_valid,
  input  logic [3:0]               row_index,
  input  logic [1:0]               row_slot,
  output logic [LANES-1:0]         row_mask
);

  localparam int Half = LANES / 2;
  localparam int CentreLimit = 128 - Half;
  localparam int Slots = 4;
  localparam int MaskWidth = LANES + 12;

  // block context
  logic [8:0]         block_bx;
  logic [7:0]         block_by;
  logic [2:0]         block_slot;
  logic               block_select;
  logic               block_valid;
  logic               block_first_column;
  logic               block_last_column;
  logic               block_last_row;
  logic [7:0]         block_field_rows;
  logic signed [12:0] block_x_base;     // 8bx - LANES/2
  logic signed [13:0] block_x_room;     // 8(W - 1 - bx) + LANES/2
  logic signed [11:0] block_y_base;     // 8by - 6
  logic signed [11:0] block_y_room;     // 8(H - 1 - by) + 6
  logic [15:0]        block_state;      // s[2i]
  logic [15:0]        block_state_odd;  // s[2i + 1]
  logic [2:0]         queue_class;
  logic [2:0]         stage_next;
  logic               stage_finished;
  logic               above_sent;
  logic               temporal_sent;
  logic [1:0]         left_pending;
  logic               advance;
  logic               clk_block;

  // left neighbour
  logic               clk_last;
  logic signed [7:0]  last_vx;
  logic signed [7:0]  last_vy;
  logic               left_ready;
  logic signed [7:0]  left_vx;
  logic signed [7:0]  left_vy;

  // offset stage
  logic               stage_valid;
  logic               stage_free;
  logic               stage_ready;
  logic               stage_load;
  logic               stage_to_queue;
  logic               clk_stage;
  logic signed [9:0]  stage_x;
  logic signed [9:0]  stage_y;
  logic [15:0]        stage_base;
  logic               stage_negate;
  logic signed [9:0]  stage_offset_x;
  logic signed [9:0]  stage_offset_y;
  logic signed [9:0]  stage_base_x;
  logic signed [9:0]  stage_base_y;

  // request register
  logic               queue_free;
  logic               live_ok;
  logic               load_zero;
  logic               load_left;
  logic               load_stage;
  logic               queue_load;
  logic signed [9:0]  raw_x;
  logic signed [9:0]  raw_y;
  logic signed [8:0]  centre_x;
  logic signed [5:0]  centre_y;
  logic               x_high;
  logic               x_low;
  logic               y_high;
  logic               y_low;
  logic signed [12:0] x0_next;
  logic signed [13:0] x_room_next;
  logic signed [11:0] y0_next;
  logic signed [11:0] y_room_next;
  logic               queue_zero;         // queue_class is 0
  logic               queue_left;         // queue_class is 1
  logic               clk_queue;
  logic signed [13:0] queue_x_room;
  logic signed [11:0] queue_y_room;
  logic [1:0]         queue_slot;
  logic [2:0]         live_count;
  logic               row_end;
  logic               mask_write;
  logic [LANES-1:0]   x_mask;
  logic [11:0]        y_mask;
  logic [MaskWidth-1:0] mask_table [Slots];
  logic [MaskWidth-1:0] row_entry;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    lfsr_step = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // BLOCK CONTEXT
  assign advance = queue_load & (queue_class == 3'd7);
  assign block_state_odd = lfsr_step(block_state);

  mme_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (pass_start | advance | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_block)
  );

  always_ff @(posedge clk_block) begin
    if (!rst_n) begin
      block_bx <= '0;
      block_by <= '0;
      block_slot <= '0;
      block_select <= 1'b0;
      block_valid <= 1'b0;
      block_first_column <= 1'b1;
      block_last_column <= 1'b0;
      block_last_row <= 1'b0;
      block_field_rows <= '0;
      block_x_base <= '0;
      block_x_room <= '0;
      block_y_base <= '0;
      block_y_room <= '0;
      block_state <= '0;
    end else if (pass_start) begin
      block_bx <= '0;
      block_by <= '0;
      block_slot <= '0;
      block_select <= 1'b0;
      block_valid <= 1'b1;
      block_first_column <= 1'b1;
      block_last_column <= (width == 9'd1);
      block_last_row <= (height == 8'd1);
      block_field_rows <= (height < 8'd3) ? height : 8'd3;
      block_x_base <= 13'(-Half);
      block_x_room <= signed'({2'b00, width - 9'd1, 3'b000}) + 14'(Half);
      block_y_base <= -12'sd6;
      block_y_room <= signed'({1'b0, height - 8'd1, 3'b000}) + 12'sd6;
      block_state <= seed;
    end else begin
      block_select <= ~block_select;
      block_state <= lfsr_step(block_state_odd);
      if (block_last_column) begin
        block_bx <= '0;
        block_by <= block_by + 8'd1;
        block_slot <= (block_slot == 3'd5) ? 3'd0 : block_slot + 3'd1;
        block_valid <= ~block_last_row;
        block_first_column <= 1'b1;
        block_last_column <= (width == 9'd1);
        block_last_row <= (block_y_room == 12'sd14);
        block_field_rows <= (block_field_rows == height) ? height : block_field_rows + 8'd1;
        block_x_base <= 13'(-Half);
        block_x_room <= signed'({2'b00, width - 9'd1, 3'b000}) + 14'(Half);
        block_y_base <= block_y_base + 12'sd8;
        block_y_room <= block_y_room - 12'sd8;
      end else begin
        block_bx <= block_bx + 9'd1;
        block_first_column <= 1'b0;
        block_last_column <= (block_x_room == 14'(Half + 8));
        block_x_base <= block_x_base + 13'sd8;
        block_x_room <= block_x_room - 14'sd8;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_class <= '0;
      queue_zero <= 1'b1;
      queue_left <= 1'b0;
      stage_next <= 3'd2;
      stage_finished <= 1'b0;
      above_sent <= 1'b0;
      temporal_sent <= 1'b0;
      left_pending <= '0;
    end else if (pass_start) begin
      queue_class <= '0;
      queue_zero <= 1'b1;
      queue_left <= 1'b0;
      stage_next <= 3'd2;
      stage_finished <= 1'b0;
      above_sent <= 1'b0;
      temporal_sent <= 1'b0;
      left_pending <= '0;
    end else begin
      left_pending <= left_pending + {1'b0, advance} - {1'b0, result_valid};
      if (advance) begin
        queue_class <= '0;
        queue_zero <= 1'b1;
        queue_left <= 1'b0;
        stage_next <= 3'd2;
        stage_finished <= 1'b0;
        above_sent <= 1'b0;
        temporal_sent <= 1'b0;
      end else begin
        if (queue_load) begin
          queue_class <= queue_class + 3'd1;
          queue_zero <= 1'b0;
          queue_left <= queue_zero;
        end
        if (stage_load) begin
          stage_next <= stage_next + 3'd1;
          stage_finished <= (stage_next == 3'd7);
        end
        if (above_start) begin
          above_sent <= 1'b1;
        end
        if (temporal_start) begin
          temporal_sent <= 1'b1;
        end
      end
    end
  end

  assign context_valid = block_valid;
  assign context_by = block_by;
  assign context_field_rows = block_field_rows;
  assign context_select = block_select;
  assign block_start = queue_load & load_zero;

  // NEIGHBOUR READS
  // The row above is read only once every earlier winner is in, because for
  // narrow frames the block above can be the one just finished.
  assign above_start = block_valid & ~queue_zero & ~above_sent & (left_pending == 2'd0);
  assign above_bx = block_bx;
  assign above_top = (block_by == 8'd0);
  assign above_has_right = ~block_last_column;
  assign above_parity = ~block_by[0];
  assign temporal_start = block_valid & ~queue_zero & ~temporal_sent;
  assign temporal_bx = block_bx;
  assign temporal_slot = block_slot;
  assign temporal_has_below = ~block_last_row;

  // LEFT NEIGHBOUR
  // The winner of the block on the left is taken straight from the search in
  // its result cycle, which keeps the left-neighbour loop at one cycle here.
  mme_clock_gate u_gate_last (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_last)
  );

  always_ff @(posedge clk_last) begin
    if (!rst_n) begin
      last_vx <= '0;
      last_vy <= '0;
    end else begin
      last_vx <= result_vx;
      last_vy <= result_vy;
    end
  end

  assign left_ready = block_first_column | (left_pending == 2'd0) | ((left_pending == 2'd1) & result_valid);

  always_comb begin
    if (block_first_column) begin
      left_vx = '0;
      left_vy = '0;
    end else if (left_pending == 2'd0) begin
      left_vx = last_vx;
      left_vy = last_vy;
    end else begin
      left_vx = result_vx;
      left_vy = result_vy;
    end
  end

  // OFFSET STAGE
  always_comb begin
    stage_base = '0;
    stage_negate = 1'b0;
    stage_offset_x = '0;
    stage_offset_y = '0;
    stage_ready = 1'b0;
    case (stage_next)
      3'd2: begin
        stage_base = {left_vy, left_vx};
        stage_offset_x = 10'(signed'(block_state[5:0]));
        stage_offset_y = 10'(signed'(block_state[8:6]));
        stage_ready = left_ready;
      end
      3'd3: begin
        stage_base = above;
        stage_ready = above_valid & above_sent;
      end
      3'd4: begin
        stage_base = above_right;
        stage_ready = above_valid & above_sent;
      end
      3'd5: begin
        stage_base = temporal_here;
        stage_negate = backward;
        stage_ready = temporal_valid & temporal_sent;
      end
      3'd6: begin
        stage_base = temporal_below;
        stage_negate = backward;
        stage_ready = temporal_valid & temporal_sent;
      end
      default: begin
        stage_base = above_right;
        stage_offset_x = 10'(signed'(block_state_odd[5:0]));
        stage_offset_y = 10'(signed'(block_state_odd[8:6]));
        stage_ready = above_valid & above_sent;
      end
    endcase
  end

  assign stage_base_x = 10'(signed'(stage_base[7:0]));
  assign stage_base_y = 10'(signed'(stage_base[15:8]));
  assign stage_free = ~stage_valid | stage_to_queue;
  assign stage_load = block_valid & ~queue_zero & ~stage_finished & stage_free & stage_ready & ~advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (pass_start) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_to_queue) begin
      stage_valid <= 1'b0;
    end
  end

  mme_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  // A backward pass negates the field vector: -F + offset, one adder with a
  // carry in.
  always_ff @(posedge clk_stage) begin
    if (!rst_n) begin
      stage_x <= '0;
      stage_y <= '0;
    end else begin
      stage_x <= (stage_negate ? ~stage_base_x : stage_base_x) + stage_offset_x + 10'(stage_negate);
      stage_y <= (stage_negate ? ~stage_base_y : stage_base_y) + stage_offset_y + 10'(stage_negate);
    end
  end

  // REQUEST REGISTER
  assign queue_free = ~cand_valid | cand_ready;
  assign live_ok = (live_count < 3'(Slots));
  assign load_zero = queue_zero & block_go;
  assign load_left = queue_left & left_ready;
  assign load_stage = ~queue_zero & ~queue_left & stage_valid;
  assign queue_load = block_valid & queue_free & live_ok & (load_zero | load_left | load_stage);
  assign stage_to_queue = queue_load & load_stage;

  always_comb begin
    if (queue_zero) begin
      raw_x = '0;
      raw_y = '0;
    end else if (queue_left) begin
      raw_x = 10'(left_vx);
      raw_y = 10'(left_vy);
    end else begin
      raw_x = stage_x;
      raw_y = stage_y;
    end
  end

  // CLAMPS
  // The sums are formed from the raw centre while the range compares run, and
  // the compares then pick either the sum or the sum at the limit. This keeps
  // the clamp off the adder path of the left candidate.
  assign x_high = (raw_x > 10'(CentreLimit));
  assign x_low = (raw_x < 10'(-CentreLimit));
  assign y_high = (raw_y > 10'sd11);
  assign y_low = (raw_y < -10'sd10);

  always_comb begin
    if (x_high) begin
      centre_x = 9'(CentreLimit);
      x0_next = block_x_base + 13'(CentreLimit);
      x_room_next = block_x_room - 14'(CentreLimit);
    end else if (x_low) begin
      centre_x = 9'(-CentreLimit);
      x0_next = block_x_base - 13'(CentreLimit);
      x_room_next = block_x_room + 14'(CentreLimit);
    end else begin
      centre_x = raw_x[8:0];
      x0_next = block_x_base + 13'(raw_x);
      x_room_next = block_x_room - 14'(raw_x);
    end
    if (y_high) begin
      centre_y = 6'sd11;
      y0_next = block_y_base + 12'sd11;
      y_room_next = block_y_room - 12'sd11;
    end else if (y_low) begin
      centre_y = -6'sd10;
      y0_next = block_y_base - 12'sd10;
      y_room_next = block_y_room + 12'sd10;
    end else begin
      centre_y = raw_y[5:0];
      y0_next = block_y_base + 12'(raw_y);
      y_room_next = block_y_room - 12'(raw_y);
    end
  end

  mme_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  // tag: {select, cy, cx, penalty, class, slot}
  always_ff @(posedge clk_queue) begin
    if (!rst_n) begin
      cand_x0 <= '0;
      cand_y0 <= '0;
      queue_x_room <= '0;
      queue_y_room <= '0;
      cand_tag <= '0;
    end else begin
      cand_x0 <= x0_next;
      cand_y0 <= y0_next;
      queue_x_room <= x_room_next;
      queue_y_room <= y_room_next;
      cand_tag <= TAG_WIDTH'({block_select, centre_y, centre_x, penalty[6*queue_class +: 6], queue_class, queue_slot});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      queue_slot <= '0;
      live_count <= '0;
      mask_write <= 1'b0;
    end else if (pass_start) begin
      cand_valid <= 1'b0;
      queue_slot <= '0;
      live_count <= '0;
      mask_write <= 1'b0;
    end else begin
      if (queue_load) begin
        cand_valid <= 1'b1;
        queue_slot <= queue_slot + 2'd1;
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
      live_count <= live_count + {2'd0, queue_load} - {2'd0, row_end};
      mask_write <= queue_load;
    end
  end

  // POSITION MASKS
  // Computed in the cycle after the request is formed and kept in a table
  // indexed by the tag's slot, so the compares stay out of the loop.
  assign row_end = row_valid & (row_index == 4'd11);

  for (genvar l = 0; l < LANES; l++) begin : g_x_mask
    assign x_mask[l] = (cand_x0 >= 13'(-l)) & (queue_x_room >= 14'(l));
  end

  for (genvar r = 0; r < 12; r++) begin : g_y_mask
    assign y_mask[r] = (cand_y0 >= 12'(-r)) & (queue_y_room >= 12'(r));
  end

  for (genvar s = 0; s < Slots; s++) begin : g_mask_slot
    logic                 clk_slot;
    logic [MaskWidth-1:0] slot_mask;

    mme_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      ((mask_write & (cand_tag[1:0] == 2'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (!rst_n) begin
        slot_mask <= '0;
      end else begin
        slot_mask <= {y_mask, x_mask};
      end
    end

    assign mask_table[s] = slot_mask;
  end

  assign row_entry = mask_table[row_slot];
  assign row_mask = row_entry[LANES-1:0] & {LANES{row_entry[LANES + 32'(row_index)]}};

endmodule
