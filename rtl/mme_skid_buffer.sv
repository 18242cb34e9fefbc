// Two-entry input buffer of a stream port with a registered ready.
module mme_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             in_push,       // word taken at the port
  input  logic             accept_next,   // port may take a word next cycle
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             write_slot;
  logic             read_slot;
  logic             pop;
  logic             clk_entry0;
  logic             clk_entry1;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  // HANDSHAKE
  assign in_ready = ready_q & rst_n;
  assign in_push = in_valid & in_ready;
  assign out_valid = (count != 2'd0);
  assign pop = out_pop & out_valid;
  assign count_next = count + {1'b0, in_push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= accept_next & (count_next != 2'd2);
      if (in_push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // ENTRIES
  mme_clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      ((in_push & ~write_slot) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_entry0)
  );

  mme_clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      ((in_push & write_slot) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_entry1)
  );

  always_ff @(posedge clk_entry0) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= in_data;
    end
  end

  always_ff @(posedge clk_entry1) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= in_data;
    end
  end

  assign out_data = read_slot ? entry1 : entry0;

endmodule
