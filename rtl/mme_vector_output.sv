// Record FIFO and output register of the vec_out stream.
module mme_vector_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic [8:0]  width,
  input  logic [7:0]  height,
  input  logic        backward,
  input  logic [3:0]  pass_number,
  input  logic        block_start,      // reserves an entry for the block
  output logic        record_space,
  input  logic        record_valid,
  input  logic [44:0] record,           // {by, bx, class, occluded, cost, vy, vx}
  output logic        vec_out_valid,
  output logic [63:0] vec_out_data,
  output logic        vec_out_sof,
  output logic [3:0]  vec_out_pass,
  input  logic        vec_out_ready,
  output logic        pass_end
);

  localparam int Depth = 4;

  logic [46:0] entry [Depth];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  reserved;
  logic        push;
  logic        pop;
  logic        out_valid_q;
  logic        out_last;
  logic        out_take;
  logic [46:0] head;
  logic        record_first;
  logic        record_last;
  logic        clk_out;
  logic [7:0]  head_by;
  logic [8:0]  head_bx;
  logic [2:0]  head_class;

  // RESERVATION
  // A block starts only when its record is sure of an entry, so the search
  // never waits on vec_out.
  assign record_space = ({1'b0, count} + {1'b0, reserved}) < 4'(Depth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (pass_start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'd0, block_start} - {2'd0, record_valid};
    end
  end

  // FIFO
  assign record_first = (record[36:28] == 9'd0) & (record[44:37] == 8'd0);
  assign record_last = (record[36:28] == width - 9'd1) & (record[44:37] == height - 8'd1);
  assign push = record_valid;
  assign head = entry[read_pointer];
  assign out_take = ~out_valid_q | vec_out_ready;
  assign pop = (count != 3'd0) & out_take;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        clk_entry;
    logic [46:0] stored;

    mme_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push & (write_pointer == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {record_last, record_first, record};
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // OUTPUT REGISTER
  mme_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  assign head_by = head[44:37];
  assign head_bx = head[36:28];
  assign head_class = head[27:25];

  always_ff @(posedge clk_out) begin
    if (!rst_n) begin
      vec_out_data <= '0;
      vec_out_sof <= 1'b0;
      vec_out_pass <= '0;
      out_last <= 1'b0;
    end else begin
      vec_out_data <= {8'd0, head_by, 7'd0, head_bx, 3'd0, head_class, backward, head[24:0]};
      vec_out_sof <= head[45];
      vec_out_pass <= pass_number;
      out_last <= head[46];
    end
  end

  // The pass ends in the cycle after its last record leaves, which keeps
  // vec_out_ready, a late input, away from the pass control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid_q <= (count != 3'd0);
      end
      pass_end <= out_valid_q & vec_out_ready & out_last;
    end
  end

  assign vec_out_valid = out_valid_q & rst_n;

endmodule
