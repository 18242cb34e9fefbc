// Row-above store of the winners of the last two block rows.
module mme_above_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [8:0]  width,
  input  logic        result_valid,
  input  logic [7:0]  result_vx,
  input  logic [7:0]  result_vy,
  input  logic        read_start,
  input  logic [8:0]  read_bx,
  input  logic        read_top,          // block row 0, nothing above
  input  logic        read_has_right,    // bx + 1 < W
  input  logic        read_parity,       // parity of the row above
  output logic        read_valid,
  output logic [15:0] above,
  output logic [15:0] above_right
);

  localparam logic [7:0] ParityBase = 8'd80;

  logic [8:0]  result_bx;
  logic        result_parity;
  logic        write_pending;
  logic [7:0]  write_address;
  logic        clk_result;
  logic        clk_collect;
  logic [15:0] collect [4];
  logic [63:0] collect_word;

  logic        above_pending;
  logic        right_pending;
  logic        above_ready;
  logic        right_ready;
  logic [7:0]  above_address;
  logic [7:0]  right_address;
  logic [1:0]  above_lane;
  logic [1:0]  right_lane;
  logic [8:0]  right_bx;
  logic        grant_write;
  logic        grant_above;
  logic        grant_right;
  logic [63:0] rdata;
  logic        read_above_q;
  logic        read_right_q;
  logic [1:0]  read_lane_q;
  logic [15:0] read_vector;
  logic        clk_address;
  logic        clk_above;
  logic        clk_right;

  // WINNER COLLECTION
  mme_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (pass_start | result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (!rst_n) begin
      result_bx <= '0;
      result_parity <= 1'b0;
      write_address <= '0;
    end else if (pass_start) begin
      result_bx <= '0;
      result_parity <= 1'b0;
    end else begin
      write_address <= (result_parity ? ParityBase : 8'd0) + {1'b0, result_bx[8:2]};
      if (result_bx == width - 9'd1) begin
        result_bx <= '0;
        result_parity <= ~result_parity;
      end else begin
        result_bx <= result_bx + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (pass_start) begin
      write_pending <= 1'b0;
    end else if (result_valid) begin
      write_pending <= (result_bx[1:0] == 2'd3) | (result_bx == width - 9'd1);
    end else if (grant_write) begin
      write_pending <= 1'b0;
    end
  end

  mme_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_collect)
  );

  always_ff @(posedge clk_collect) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        collect[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (result_bx[1:0] == 2'(i)) begin
          collect[i] <= {result_vy, result_vx};
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_collect_word
    assign collect_word[16*i +: 16] = collect[i];
  end

  // NEIGHBOUR READS
  assign right_bx = read_bx + 9'd1;

  mme_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (read_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (!rst_n) begin
      above_address <= '0;
      right_address <= '0;
      above_lane <= '0;
      right_lane <= '0;
    end else begin
      above_address <= (read_parity ? ParityBase : 8'd0) + {1'b0, read_bx[8:2]};
      right_address <= (read_parity ? ParityBase : 8'd0) + {1'b0, right_bx[8:2]};
      above_lane <= read_bx[1:0];
      right_lane <= right_bx[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_pending <= 1'b0;
      right_pending <= 1'b0;
      above_ready <= 1'b0;
      right_ready <= 1'b0;
    end else if (pass_start) begin
      above_pending <= 1'b0;
      right_pending <= 1'b0;
      above_ready <= 1'b0;
      right_ready <= 1'b0;
    end else if (read_start) begin
      above_pending <= ~read_top;
      right_pending <= ~read_top & read_has_right;
      above_ready <= read_top;
      right_ready <= read_top | ~read_has_right;
    end else begin
      if (grant_above) begin
        above_pending <= 1'b0;
      end
      if (grant_right) begin
        right_pending <= 1'b0;
      end
      if (read_above_q) begin
        above_ready <= 1'b1;
      end
      if (read_right_q) begin
        right_ready <= 1'b1;
      end
    end
  end

  assign read_valid = above_ready & right_ready;

  // PORT
  // The collected word is written before any read, so a read that follows a
  // row end sees the row's last word.
  assign grant_write = write_pending;
  assign grant_above = ~write_pending & above_pending;
  assign grant_right = ~write_pending & ~above_pending & right_pending;

  mme_sram_256x64 u_bank (
    .clk   (clk),
    .ce    (grant_write | grant_above | grant_right),
    .we    (grant_write),
    .addr  (grant_write ? write_address : (grant_above ? above_address : right_address)),
    .wdata (collect_word),
    .rdata (rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_above_q <= 1'b0;
      read_right_q <= 1'b0;
      read_lane_q <= '0;
    end else begin
      read_above_q <= grant_above & ~pass_start;
      read_right_q <= grant_right & ~pass_start;
      read_lane_q <= grant_above ? above_lane : right_lane;
    end
  end

  assign read_vector = rdata[16*read_lane_q +: 16];

  mme_clock_gate u_gate_above (
    .clk         (clk),
    .enable      (read_above_q | read_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_above)
  );

  mme_clock_gate u_gate_right (
    .clk         (clk),
    .enable      (read_right_q | read_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_right)
  );

  always_ff @(posedge clk_above) begin
    if (!rst_n) begin
      above <= '0;
    end else begin
      above <= read_start ? 16'd0 : read_vector;
    end
  end

  always_ff @(posedge clk_right) begin
    if (!rst_n) begin
      above_right <= '0;
    end else begin
      above_right <= read_start ? 16'd0 : read_vector;
    end
  end

endmodule
