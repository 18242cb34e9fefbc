// Field store of six rows of forward vectors, with its reads.
module mme_field_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [8:0]  width,
  input  logic        stream_enable,
  input  logic        record_valid,
  input  logic [15:0] record_data,
  output logic        record_pop,
  output logic [7:0]  rows_loaded,
  input  logic        row_done,           // a block row has made its last lookup
  input  logic        temporal_start,
  input  logic [8:0]  temporal_bx,
  input  logic [2:0]  temporal_slot,      // block row mod 6
  input  logic        temporal_has_below,
  output logic        temporal_valid,
  output logic [15:0] temporal_here,
  output logic [15:0] temporal_below,
  input  logic        lookup_request,     // served in the same cycle
  input  logic [7:0]  lookup_address,
  input  logic [2:0]  lookup_lane,
  output logic        lookup_valid,
  output logic [15:0] lookup_vector
);

  // record collection
  logic [8:0]   fill_bx;
  logic [7:0]   fill_by;
  logic [2:0]   fill_slot;
  logic         fill_allowed;
  logic         fill_word_end;
  logic [7:0]   done_rows;
  logic         write_pending;
  logic         write_row_end;
  logic [7:0]   write_address;
  logic         clk_collect;
  logic         clk_fill;
  logic [15:0]  collect [8];
  logic [127:0] collect_word;

  // reads
  logic         here_pending;
  logic         below_pending;
  logic [7:0]   here_address;
  logic [7:0]   below_address;
  logic [2:0]   temporal_lane;
  logic         here_ready;
  logic         below_ready;
  logic [2:0]   below_slot;
  logic         grant_lookup;
  logic         grant_here;
  logic         grant_below;
  logic         grant_write;
  logic [7:0]   port_address;
  logic [127:0] rdata;
  logic         read_lookup_q;
  logic         read_here_q;
  logic         read_below_q;
  logic [2:0]   read_lane_q;
  logic [15:0]  read_vector;
  logic         clk_temporal;
  logic         clk_here;
  logic         clk_below;
  logic         clk_lookup;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1:    slot_base = 8'd40;
      3'd2:    slot_base = 8'd80;
      3'd3:    slot_base = 8'd120;
      3'd4:    slot_base = 8'd160;
      3'd5:    slot_base = 8'd200;
      default: slot_base = 8'd0;
    endcase
  endfunction

  // RECORD COLLECTION
  // Row F takes the slot of row F - 6, which rows up to F - 4 still look up.
  assign fill_allowed = stream_enable & ~write_pending & ((fill_by < 8'd6) | (fill_by <= done_rows + 8'd3));
  assign record_pop = record_valid & fill_allowed;
  assign fill_word_end = (fill_bx[2:0] == 3'd7) | (fill_bx == width - 9'd1);

  mme_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (pass_start | record_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fill)
  );

  always_ff @(posedge clk_fill) begin
    if (!rst_n) begin
      fill_bx <= '0;
      fill_by <= '0;
      fill_slot <= '0;
    end else if (pass_start) begin
      fill_bx <= '0;
      fill_by <= '0;
      fill_slot <= '0;
    end else if (fill_bx == width - 9'd1) begin
      fill_bx <= '0;
      fill_by <= fill_by + 8'd1;
      fill_slot <= (fill_slot == 3'd5) ? 3'd0 : fill_slot + 3'd1;
    end else begin
      fill_bx <= fill_bx + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_rows <= '0;
      write_pending <= 1'b0;
      write_row_end <= 1'b0;
      write_address <= '0;
      rows_loaded <= '0;
    end else if (pass_start) begin
      done_rows <= '0;
      write_pending <= 1'b0;
      write_row_end <= 1'b0;
      write_address <= '0;
      rows_loaded <= '0;
    end else begin
      if (row_done) begin
        done_rows <= done_rows + 8'd1;
      end
      if (record_pop) begin
        if (fill_word_end) begin
          write_pending <= 1'b1;
          write_row_end <= (fill_bx == width - 9'd1);
          write_address <= slot_base(fill_slot) + {2'd0, fill_bx[8:3]};
        end
      end else if (grant_write) begin
        write_pending <= 1'b0;
        if (write_row_end) begin
          rows_loaded <= rows_loaded + 8'd1;
        end
      end
    end
  end

  mme_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (record_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_collect)
  );

  always_ff @(posedge clk_collect) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        collect[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (fill_bx[2:0] == 3'(i)) begin
          collect[i] <= record_data;
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_collect_word
    assign collect_word[16*i +: 16] = collect[i];
  end

  // TEMPORAL REQUESTS
  assign below_slot = (temporal_slot == 3'd5) ? 3'd0 : temporal_slot + 3'd1;

  mme_clock_gate u_gate_temporal (
    .clk         (clk),
    .enable      (temporal_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_temporal)
  );

  always_ff @(posedge clk_temporal) begin
    if (!rst_n) begin
      here_address <= '0;
      below_address <= '0;
      temporal_lane <= '0;
    end else begin
      here_address <= slot_base(temporal_slot) + {2'd0, temporal_bx[8:3]};
      below_address <= slot_base(below_slot) + {2'd0, temporal_bx[8:3]};
      temporal_lane <= temporal_bx[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      here_pending <= 1'b0;
      below_pending <= 1'b0;
      here_ready <= 1'b0;
      below_ready <= 1'b0;
    end else if (pass_start) begin
      here_pending <= 1'b0;
      below_pending <= 1'b0;
      here_ready <= 1'b0;
      below_ready <= 1'b0;
    end else if (temporal_start) begin
      here_pending <= 1'b1;
      below_pending <= temporal_has_below;
      here_ready <= 1'b0;
      below_ready <= ~temporal_has_below;
    end else begin
      if (grant_here) begin
        here_pending <= 1'b0;
      end
      if (grant_below) begin
        below_pending <= 1'b0;
      end
      if (read_here_q) begin
        here_ready <= 1'b1;
      end
      if (read_below_q) begin
        below_ready <= 1'b1;
      end
    end
  end

  assign temporal_valid = here_ready & below_ready;

  // PORT
  // Lookups come first because they are never held, then the temporal reads,
  // and the collected word goes in the cycles that are left.
  assign grant_lookup = lookup_request;
  assign grant_here = ~lookup_request & here_pending;
  assign grant_below = ~lookup_request & ~here_pending & below_pending;
  assign grant_write = ~lookup_request & ~here_pending & ~below_pending & write_pending;

  always_comb begin
    if (grant_lookup) begin
      port_address = lookup_address;
    end else if (grant_here) begin
      port_address = here_address;
    end else if (grant_below) begin
      port_address = below_address;
    end else begin
      port_address = write_address;
    end
  end

  mme_sram_256x128 u_bank (
    .clk   (clk),
    .ce    (grant_lookup | grant_here | grant_below | grant_write),
    .we    (grant_write),
    .addr  (port_address),
    .wdata (collect_word),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lookup_q <= 1'b0;
      read_here_q <= 1'b0;
      read_below_q <= 1'b0;
      read_lane_q <= '0;
    end else begin
      read_lookup_q <= grant_lookup;
      read_here_q <= grant_here & ~pass_start;
      read_below_q <= grant_below & ~pass_start;
      read_lane_q <= grant_lookup ? lookup_lane : temporal_lane;
    end
  end

  assign read_vector = rdata[16*read_lane_q +: 16];

  // READ DATA
  mme_clock_gate u_gate_here (
    .clk         (clk),
    .enable      (read_here_q | temporal_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_here)
  );

  mme_clock_gate u_gate_below (
    .clk         (clk),
    .enable      (read_below_q | temporal_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_below)
  );

  mme_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (read_lookup_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  always_ff @(posedge clk_here) begin
    if (!rst_n) begin
      temporal_here <= '0;
    end else begin
      temporal_here <= temporal_start ? 16'd0 : read_vector;
    end
  end

  // The start loads (0, 0), which a block of the last row keeps as its
  // vector below.
  always_ff @(posedge clk_below) begin
    if (!rst_n) begin
      temporal_below <= '0;
    end else begin
      temporal_below <= temporal_start ? 16'd0 : read_vector;
    end
  end

  always_ff @(posedge clk_lookup) begin
    if (!rst_n) begin
      lookup_vector <= '0;
    end else begin
      lookup_vector <= read_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_lookup_q;
    end
  end

endmodule
