// Output register from the luma FIFO to the plane write port.
module mme_plane_writer (
  input  logic         clk,              // core_clk
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic         fifo_sof,
  input  logic [127:0] fifo_data,
  output logic         fifo_ready,
  input  logic         video_reset_seen,

  output logic         plane_wr_valid,
  output logic         plane_wr_sof,
  output logic [127:0] plane_wr_data,
  input  logic         plane_wr_ready,

  output logic         event_video_reset // one-cycle pulse
);

  logic valid_q;
  logic load;
  logic word_clk;
  logic video_reset_seen_last;

  // OUTPUT REGISTER
  assign fifo_ready = ~valid_q | plane_wr_ready;
  assign load       = fifo_valid & fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (fifo_ready) begin
      valid_q <= fifo_valid;
    end
  end

  // A word still held when the reset reaches this logic is withdrawn at once,
  // as on vec_out, so that the port offers nothing while the core is in reset.
  assign plane_wr_valid = valid_q & rst_n;

  mme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      plane_wr_sof  <= 1'b0;
      plane_wr_data <= '0;
    end else begin
      plane_wr_sof  <= fifo_sof;
      plane_wr_data <= fifo_data;
    end
  end

  // VIDEO RESET EVENT
  // The last value starts at 1, so a video reset that is already under way
  // when the core leaves its own reset is not reported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video_reset_seen_last <= 1'b1;
    end else begin
      video_reset_seen_last <= video_reset_seen;
    end
  end

  assign event_video_reset = video_reset_seen & ~video_reset_seen_last;

endmodule
