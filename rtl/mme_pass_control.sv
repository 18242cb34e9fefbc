// Pass start, word counts and pass end of the engine.
module mme_pass_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_width,
  input  logic [7:0]  cfg_height,
  input  logic [47:0] cfg_penalty,
  input  logic [8:0]  cfg_threshold,
  input  logic [15:0] cfg_seed,
  input  logic        cur_push,
  input  logic        cur_push_sof,
  input  logic        ref_push,
  input  logic        ref_push_sof,
  input  logic        vec_push,
  input  logic        vec_push_sof,
  output logic        cur_accept_next,
  output logic        ref_accept_next,
  output logic        vec_accept_next,
  input  logic        cur_head_valid,
  input  logic        cur_head_sof,
  input  logic        cur_head_backward,
  input  logic [3:0]  cur_head_pass,
  input  logic        ref_head_valid,
  input  logic        ref_head_sof,
  input  logic        ref_head_backward,
  input  logic [3:0]  ref_head_pass,
  input  logic        vec_head_valid,
  input  logic        vec_head_sof,
  input  logic [3:0]  vec_head_pass,
  output logic        cur_drop,
  output logic        ref_drop,
  output logic        vec_drop,
  input  logic        pass_end,        // last record taken on vec_out
  output logic        pass_start,
  output logic        stream_enable,   // stores may take words of the pass
  output logic [8:0]  width,
  output logic [7:0]  height,
  output logic [47:0] penalty,
  output logic [8:0]  threshold,
  output logic [15:0] seed,
  output logic        backward,
  output logic [3:0]  pass_number,
  output logic        status_pass_active,
  output logic [15:0] status_pass_count,
  output logic        event_pass_done,
  output logic        event_direction_mismatch,
  output logic        event_pass_mismatch,
  output logic        event_framing
);

  logic        active;
  logic        active_next;
  logic        hunting;
  logic        hunting_next;
  logic        all_sof;
  logic        start;
  logic        mismatch;
  logic        same_pass;
  logic        skew;
  logic        skew_ready;
  logic        skew_ready_next;
  logic signed [3:0] ref_offset;
  logic signed [3:0] vec_offset;
  logic        cur_behind;
  logic        ref_behind;
  logic        vec_behind;
  logic        cur_behind_next;
  logic        ref_behind_next;
  logic        vec_behind_next;
  logic        cur_skip;
  logic        ref_skip;
  logic        vec_skip;
  logic        cur_hold;
  logic        ref_hold;
  logic        vec_hold;
  logic        cur_hold_next;
  logic        ref_hold_next;
  logic        vec_hold_next;
  logic        clk_settings;
  logic        clk_cur_count;
  logic        clk_ref_count;
  logic        clk_vec_count;
  logic        clk_pass_count;

  // next word expected on each port
  logic [5:0]  cur_column;
  logic [10:0] cur_line;
  logic        cur_done;
  logic        cur_done_next;
  logic [5:0]  ref_column;
  logic [10:0] ref_line;
  logic        ref_done;
  logic        ref_done_next;
  logic [8:0]  vec_column;
  logic [7:0]  vec_row;
  logic        vec_done;
  logic        vec_done_next;
  logic [5:0]  plane_last_column;
  logic [10:0] plane_last_line;
  logic        cur_is_last;
  logic        ref_is_last;
  logic        vec_is_last;
  logic        start_plane_wrap;
  logic        start_vec_wrap;

  // HUNTING AND START
  assign hunting = ~active & cfg_valid & cfg_enable;
  assign all_sof = cur_head_valid & cur_head_sof & ref_head_valid & ref_head_sof & vec_head_valid & vec_head_sof;
  assign same_pass = (cur_head_pass == ref_head_pass) & (cur_head_pass == vec_head_pass);
  assign start = hunting & all_sof & same_pass & (cur_head_backward == ref_head_backward);
  assign mismatch = hunting & all_sof & same_pass & (cur_head_backward != ref_head_backward);

  // PASS NUMBER SKEW
  // The offsets from cur_rd and their order take a cycle of their own, away
  // from the start decision and the port readies. The heads cannot change
  // while all three hold sof words and nothing is dropped, so the registered
  // order still belongs to them in the next cycle.
  assign ref_offset = signed'(ref_head_pass - cur_head_pass);
  assign vec_offset = signed'(vec_head_pass - cur_head_pass);
  assign cur_behind_next = (ref_offset > 4'sd0) | (vec_offset > 4'sd0);
  assign ref_behind_next = (ref_offset < 4'sd0) | (ref_offset < vec_offset);
  assign vec_behind_next = (vec_offset < 4'sd0) | (vec_offset < ref_offset);

  assign skew = hunting & skew_ready;
  assign cur_skip = skew & cur_behind;
  assign ref_skip = skew & ref_behind;
  assign vec_skip = skew & vec_behind;
  assign skew_ready_next = hunting & all_sof & ~same_pass & ~skew;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_ready <= 1'b0;
      cur_behind <= 1'b0;
      ref_behind <= 1'b0;
      vec_behind <= 1'b0;
    end else begin
      skew_ready <= skew_ready_next;
      cur_behind <= cur_behind_next;
      ref_behind <= ref_behind_next;
      vec_behind <= vec_behind_next;
    end
  end

  // Words ahead of a sof word are dropped while hunting, and the sof words
  // themselves when the directions differ or their pass is behind.
  assign cur_drop = hunting & cur_head_valid & (~cur_head_sof | mismatch | cur_skip);
  assign ref_drop = hunting & ref_head_valid & (~ref_head_sof | mismatch | ref_skip);
  assign vec_drop = hunting & vec_head_valid & (~vec_head_sof | mismatch | vec_skip);

  assign cur_hold_next = (cur_hold | (cur_push & cur_push_sof & ~active)) & ~mismatch & ~start & ~cur_skip;
  assign ref_hold_next = (ref_hold | (ref_push & ref_push_sof & ~active)) & ~mismatch & ~start & ~ref_skip;
  assign vec_hold_next = (vec_hold | (vec_push & vec_push_sof & ~active)) & ~mismatch & ~start & ~vec_skip;

  assign active_next = start | (active & ~pass_end);
  assign hunting_next = ~active_next & cfg_valid & cfg_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_start <= 1'b0;
      stream_enable <= 1'b0;
      cur_hold <= 1'b0;
      ref_hold <= 1'b0;
      vec_hold <= 1'b0;
    end else begin
      active <= active_next;
      pass_start <= start;
      stream_enable <= active & ~pass_end;
      cur_hold <= cur_hold_next;
      ref_hold <= ref_hold_next;
      vec_hold <= vec_hold_next;
    end
  end

  // SETTINGS LATCH
  mme_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    if (!rst_n) begin
      width <= 9'd1;
      height <= 8'd1;
      penalty <= '0;
      threshold <= '0;
      seed <= '0;
      backward <= 1'b0;
      pass_number <= '0;
    end else begin
      width <= cfg_width;
      height <= cfg_height;
      penalty <= cfg_penalty;
      threshold <= cfg_threshold;
      seed <= cfg_seed;
      backward <= cur_head_backward;
      pass_number <= cur_head_pass;
    end
  end

  // WORD COUNTS
  // The sof word is already in its buffer at the start, so each count starts
  // at the second word of the pass.
  assign plane_last_column = 6'((width - 9'd1) >> 3);
  assign plane_last_line = {height - 8'd1, 3'b111};
  assign cur_is_last = (cur_column == plane_last_column) & (cur_line == plane_last_line);
  assign ref_is_last = (ref_column == plane_last_column) & (ref_line == plane_last_line);
  assign vec_is_last = (vec_column == width - 9'd1) & (vec_row == height - 8'd1);
  assign start_plane_wrap = (cfg_width <= 9'd8);
  assign start_vec_wrap = (cfg_width == 9'd1);

  assign cur_done_next = start ? 1'b0 : (cur_done | (cur_push & active & cur_is_last));
  assign ref_done_next = start ? 1'b0 : (ref_done | (ref_push & active & ref_is_last));
  assign vec_done_next = start ? ((cfg_width == 9'd1) & (cfg_height == 8'd1)) : (vec_done | (vec_push & active & vec_is_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_done <= 1'b0;
      ref_done <= 1'b0;
      vec_done <= 1'b0;
    end else begin
      cur_done <= cur_done_next;
      ref_done <= ref_done_next;
      vec_done <= vec_done_next;
    end
  end

  mme_clock_gate u_gate_cur_count (
    .clk         (clk),
    .enable      (start | (cur_push & active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cur_count)
  );

  mme_clock_gate u_gate_ref_count (
    .clk         (clk),
    .enable      (start | (ref_push & active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ref_count)
  );

  mme_clock_gate u_gate_vec_count (
    .clk         (clk),
    .enable      (start | (vec_push & active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_vec_count)
  );

  always_ff @(posedge clk_cur_count) begin
    if (!rst_n) begin
      cur_column <= '0;
      cur_line <= '0;
    end else if (start) begin
      cur_column <= start_plane_wrap ? 6'd0 : 6'd1;
      cur_line <= start_plane_wrap ? 11'd1 : 11'd0;
    end else if (cur_column == plane_last_column) begin
      cur_column <= '0;
      cur_line <= cur_line + 11'd1;
    end else begin
      cur_column <= cur_column + 6'd1;
    end
  end

  always_ff @(posedge clk_ref_count) begin
    if (!rst_n) begin
      ref_column <= '0;
      ref_line <= '0;
    end else if (start) begin
      ref_column <= start_plane_wrap ? 6'd0 : 6'd1;
      ref_line <= start_plane_wrap ? 11'd1 : 11'd0;
    end else if (ref_column == plane_last_column) begin
      ref_column <= '0;
      ref_line <= ref_line + 11'd1;
    end else begin
      ref_column <= ref_column + 6'd1;
    end
  end

  always_ff @(posedge clk_vec_count) begin
    if (!rst_n) begin
      vec_column <= '0;
      vec_row <= '0;
    end else if (start) begin
      vec_column <= start_vec_wrap ? 9'd0 : 9'd1;
      vec_row <= start_vec_wrap ? 8'd1 : 8'd0;
    end else if (vec_column == width - 9'd1) begin
      vec_column <= '0;
      vec_row <= vec_row + 8'd1;
    end else begin
      vec_column <= vec_column + 9'd1;
    end
  end

  // PORT READIES
  assign cur_accept_next = active_next ? ~cur_done_next : (hunting_next & ~cur_hold_next);
  assign ref_accept_next = active_next ? ~ref_done_next : (hunting_next & ~ref_hold_next);
  assign vec_accept_next = active_next ? ~vec_done_next : (hunting_next & ~vec_hold_next);

  // STATUS AND EVENTS
  mme_clock_gate u_gate_pass_count (
    .clk         (clk),
    .enable      ((active & pass_end) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pass_count)
  );

  always_ff @(posedge clk_pass_count) begin
    if (!rst_n) begin
      status_pass_count <= '0;
    end else begin
      status_pass_count <= status_pass_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pass_done <= 1'b0;
      event_direction_mismatch <= 1'b0;
      event_pass_mismatch <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_pass_done <= active & pass_end;
      event_direction_mismatch <= mismatch;
      event_pass_mismatch <= skew;
      event_framing <= active & ((cur_push & cur_push_sof) | (ref_push & ref_push_sof) | (vec_push & vec_push_sof));
    end
  end

  assign status_pass_active = active;

endmodule
