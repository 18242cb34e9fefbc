// Current block-row store with the double-buffered current block.
module mme_cur_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic [8:0]   width,
  input  logic [7:0]   height,
  input  logic         stream_enable,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_pop,
  output logic [7:0]   rows_loaded,
  output logic [1:0]   buffer_full,
  input  logic         release_valid,     // last row of a block has left
  input  logic         release_select,
  input  logic         block_select,      // buffer of the row at the search
  output logic [127:0] cur_block
);

  localparam logic [9:0] ParityBase = 10'd320;
  localparam logic [9:0] LineStep = 10'd40;

  logic [5:0]   last_column;

  // write side
  logic [5:0]   write_column;
  logic [2:0]   write_line;
  logic [7:0]   write_row;
  logic [9:0]   write_address;
  logic [9:0]   write_line_base;
  logic [2:0]   write_bank;        // one-hot, of write_address
  logic [9:0]   write_next;
  logic         write_allowed;
  logic         load_conflict;
  logic         write_row_end;

  // block loader
  logic [8:0]   load_bx;
  logic [7:0]   load_by;
  logic         load_select;
  logic         load_busy;
  logic         load_finished;
  logic [2:0]   load_count;
  logic [9:0]   load_address;
  logic [2:0]   load_bank;         // one-hot, of load_address
  logic [9:0]   load_next;
  logic         load_begin;
  logic         clk_write;
  logic         clk_load;
  logic         read_valid_q;
  logic         read_last_q;
  logic [1:0]   read_bank_q;
  logic [2:0]   read_byte_q;
  logic         read_select_q;

  logic [127:0] bank_rdata [3];
  logic [127:0] read_word;
  logic [7:0]   plane8_byte;
  logic [7:0]   plane9_byte;
  logic         clk_buffer0;
  logic         clk_buffer1;
  logic [127:0] buffer0;
  logic [127:0] buffer1;

  assign last_column = 6'((width - 9'd1) >> 3);

  function automatic logic [2:0] bank_of(input logic [9:0] address);
    return 3'b001 << address[9:8];
  endfunction

  // WRITE ADDRESSING
  // Row R overwrites row R - 2, so it waits until the loader has left that row.
  assign write_allowed = stream_enable & (write_row <= load_by + 8'd1);
  assign write_row_end = (write_column == last_column) & (write_line == 3'd7);
  // The bank decodes are kept in registers beside the addresses, because the
  // pop reaches the input buffer and all three banks in one cycle.
  assign load_conflict = load_busy & |(load_bank & write_bank);
  assign word_pop = word_valid & write_allowed & ~load_conflict;

  always_comb begin
    if (write_column != last_column) begin
      write_next = write_address + 10'd1;
    end else if (write_line != 3'd7) begin
      write_next = write_line_base + LineStep;
    end else begin
      write_next = write_row[0] ? 10'd0 : ParityBase;
    end
  end

  mme_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (pass_start | word_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (!rst_n) begin
      write_column <= '0;
      write_line <= '0;
      write_row <= '0;
      write_address <= '0;
      write_bank <= 3'b001;
      write_line_base <= '0;
      rows_loaded <= '0;
    end else if (pass_start) begin
      write_column <= '0;
      write_line <= '0;
      write_row <= '0;
      write_address <= '0;
      write_bank <= 3'b001;
      write_line_base <= '0;
      rows_loaded <= '0;
    end else begin
      write_address <= write_next;
      write_bank <= bank_of(write_next);
      if (write_column != last_column) begin
        write_column <= write_column + 6'd1;
      end else if (write_line != 3'd7) begin
        write_column <= '0;
        write_line <= write_line + 3'd1;
        write_line_base <= write_line_base + LineStep;
      end else begin
        write_column <= '0;
        write_line <= '0;
        write_row <= write_row + 8'd1;
        write_line_base <= write_row[0] ? 10'd0 : ParityBase;
      end
      if (write_row_end) begin
        rows_loaded <= rows_loaded + 8'd1;
      end
    end
  end

  // BLOCK LOADER
  // Eight reads, one a line, fill the buffer of the next block while the
  // search works on the other one.
  assign load_next = load_begin ? (load_by[0] ? ParityBase : 10'd0) + {4'd0, load_bx[8:3]} : load_address + LineStep;

  assign load_begin = ~load_busy & ~load_finished & (rows_loaded > load_by) & ~buffer_full[load_select] & ~pass_start;

  mme_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (pass_start | load_begin | load_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  always_ff @(posedge clk_load) begin
    if (!rst_n) begin
      load_bx <= '0;
      load_by <= '0;
      load_select <= 1'b0;
      load_busy <= 1'b0;
      load_finished <= 1'b0;
      load_count <= '0;
      load_address <= '0;
      load_bank <= 3'b001;
    end else if (pass_start) begin
      load_bx <= '0;
      load_by <= '0;
      load_select <= 1'b0;
      load_busy <= 1'b0;
      load_finished <= 1'b0;
      load_count <= '0;
      load_address <= '0;
      load_bank <= 3'b001;
    end else if (load_begin) begin
      load_busy <= 1'b1;
      load_count <= '0;
      load_address <= load_next;
      load_bank <= bank_of(load_next);
    end else begin
      load_count <= load_count + 3'd1;
      load_address <= load_next;
      load_bank <= bank_of(load_next);
      if (load_count == 3'd7) begin
        load_busy <= 1'b0;
        load_select <= ~load_select;
        if (load_bx == width - 9'd1) begin
          load_bx <= '0;
          load_by <= load_by + 8'd1;
          load_finished <= (load_by == height - 8'd1);
        end else begin
          load_bx <= load_bx + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_last_q <= 1'b0;
      read_bank_q <= '0;
      read_byte_q <= '0;
      read_select_q <= 1'b0;
    end else begin
      read_valid_q <= load_busy & ~pass_start;
      read_last_q <= load_busy & (load_count == 3'd7);
      read_bank_q <= load_address[9:8];
      read_byte_q <= load_bx[2:0];
      read_select_q <= load_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
    end else if (pass_start) begin
      buffer_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_valid_q & read_last_q & (read_select_q == b[0])) begin
          buffer_full[b] <= 1'b1;
        end else if (release_valid & (release_select == b[0])) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit = load_busy & load_bank[b];
    assign write_hit = word_pop & write_bank[b];

    mme_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (read_hit | write_hit),
      .we    (write_hit),
      .addr  (read_hit ? load_address[7:0] : write_address[7:0]),
      .wdata (word_data),
      .rdata (bank_rdata[b])
    );
  end

  // BUFFERS
  assign read_word = bank_rdata[read_bank_q];
  assign plane8_byte = read_word[8*read_byte_q +: 8];
  assign plane9_byte = read_word[64 + 8*read_byte_q +: 8];

  mme_clock_gate u_gate_buffer0 (
    .clk         (clk),
    .enable      ((read_valid_q & ~read_select_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer0)
  );

  mme_clock_gate u_gate_buffer1 (
    .clk         (clk),
    .enable      ((read_valid_q & read_select_q) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_buffer1)
  );

  // Lines shift in from the top, so line 0 ends in the lowest byte.
  always_ff @(posedge clk_buffer0) begin
    if (!rst_n) begin
      buffer0 <= '0;
    end else begin
      buffer0 <= {plane9_byte, buffer0[127:72], plane8_byte, buffer0[63:8]};
    end
  end

  always_ff @(posedge clk_buffer1) begin
    if (!rst_n) begin
      buffer1 <= '0;
    end else begin
      buffer1 <= {plane9_byte, buffer1[127:72], plane8_byte, buffer1[63:8]};
    end
  end

  assign cur_block = block_select ? buffer1 : buffer0;

endmodule
