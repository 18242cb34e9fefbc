// Packs luma pixels into words of the two top Gray-coded planes.
module mme_plane_gen (
  input  logic         clk,              // vid_clk
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         luma_valid,
  input  logic [9:0]   luma_data,
  input  logic         luma_sof,
  input  logic         luma_eol,

  input  logic         hold,             // own reset or core reset seen
  input  logic         fifo_full,
  output logic         word_valid,
  output logic         word_sof,
  output logic [127:0] word_data,
  output logic         overflow          // one-cycle pulse
);

  logic         plane9;
  logic         plane8;
  logic [5:0]   position;
  logic [5:0]   slot;
  logic         word_start;
  logic         word_end;
  logic         dropping;
  logic         word_done;
  logic         word_lost;
  logic         accept;
  logic         word_clk;
  logic [127:0] word_next;

  // GRAY PLANES
  assign plane9 = luma_data[9];
  assign plane8 = luma_data[8] ^ luma_data[9];

  // PIXEL ACCEPT
  // A pixel in the cycle that finds the FIFO full already belongs to the lost
  // part of the frame, unless it starts a new one.
  assign word_lost  = word_done & fifo_full & ~hold;
  assign accept     = luma_valid & ~hold & (luma_sof | (~dropping & ~word_lost));
  assign slot       = luma_sof ? 6'd0 : position;
  assign word_start = (slot == 6'd0);
  assign word_end   = luma_eol | (slot == 6'd63);

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (hold) begin
      dropping  <= 1'b1;
      position  <= '0;
      word_done <= 1'b0;
      word_sof  <= 1'b0;
    end else begin
      if (luma_valid && luma_sof) begin
        dropping <= 1'b0;
      end else if (word_lost) begin
        dropping <= 1'b1;
      end

      word_done <= accept & word_end;

      if (accept) begin
        position <= word_end ? 6'd0 : slot + 6'd1;
      end

      if (accept && word_start) begin
        word_sof <= luma_sof;
      end
    end
  end

  // WORD ASSEMBLY
  // The first pixel of a word clears the rest, so a short word has zeros above
  // its last pixel.
  always_comb begin
    word_next = word_data;
    for (int i = 0; i < 64; i++) begin
      if (slot == 6'(i)) begin
        word_next[i]      = plane8;
        word_next[64 + i] = plane9;
      end else if (word_start) begin
        word_next[i]      = 1'b0;
        word_next[64 + i] = 1'b0;
      end
    end
  end

  mme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= word_next;
    end
  end

  // FIFO WRITE
  assign word_valid = word_done & ~fifo_full & ~hold;
  assign overflow   = word_lost;

endmodule
