// Eight-word asynchronous FIFO with Gray pointers from the video to the core clock.
module mme_luma_fifo (
  input  logic         scan_en,

  // write side, vid_clk
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  input  logic         wr_sof,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  output logic         wr_hold,          // write side in reset or core reset seen

  // read side, core_clk
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic         rd_sof,
  output logic [127:0] rd_data,
  output logic         rd_writer_reset   // video reset seen on the core side
);

  logic [3:0]   wr_bin;
  logic [3:0]   wr_gray;
  logic [3:0]   wr_bin_next;
  logic [3:0]   rd_gray_sync;
  logic         rd_reset_seen_n;
  logic         wr_enable;
  logic         wr_holding;

  logic [3:0]   rd_bin;
  logic [3:0]   rd_gray;
  logic [3:0]   rd_bin_next;
  logic [3:0]   wr_gray_sync;
  logic         wr_reset_seen_n;
  logic         wr_holding_seen;
  logic         rd_hold;
  logic         rd_clear;
  logic         rd_pop;

  logic [128:0] entry_word [8];

  // RESET NOTICES
  // Each side's synchronized reset is carried to the other side through two
  // flops without a reset, so the notice is never held by the receiving
  // domain's own reset.
  mme_sync #(.WIDTH(1)) u_rd_reset_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (rd_reset_seen_n)
  );

  mme_sync #(.WIDTH(1)) u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (wr_reset_seen_n)
  );

  // WRITE POINTER
  assign wr_hold     = ~wr_rst_n | ~rd_reset_seen_n;
  assign wr_full     = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign wr_enable   = wr_valid & ~wr_full & ~wr_hold;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_enable) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // The read side clears its pointer in a core reset only once it sees this
  // register, so the write side has stopped writing by then. It loads every
  // cycle and needs no reset.
  always_ff @(posedge wr_clk) begin
    wr_holding <= wr_hold;
  end

  mme_sync #(.WIDTH(4)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // STORAGE
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [128:0] word;

    mme_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((wr_enable & (wr_bin[2:0] == 3'(entry))) | ~wr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= {wr_sof, wr_data};
      end
    end

    assign entry_word[entry] = word;
  end

  // READ POINTER
  mme_sync #(.WIDTH(4)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign rd_writer_reset = ~wr_reset_seen_n;
  assign rd_hold         = ~rd_rst_n | ~wr_reset_seen_n;
  assign rd_valid        = (rd_gray != wr_gray_sync) & ~rd_hold;
  assign rd_pop          = rd_valid & rd_ready;
  assign rd_bin_next     = rd_bin + 4'd1;

  // The write side holds its pointer at 0 until it sees the core out of
  // reset, so both pointers are 0 when the read side leaves the reset.
  mme_sync #(.WIDTH(1)) u_wr_holding_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_holding),
    .q     (wr_holding_seen)
  );

  assign rd_clear = (~rd_rst_n & wr_holding_seen) | ~wr_reset_seen_n;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // READ DATA
  // The word is read straight from the video-side registers. It was written
  // in the same video edge that moved the write pointer, so it has been
  // stable for two core edges when the synchronized pointer shows it.
  assign {rd_sof, rd_data} = entry_word[rd_bin[2:0]];

endmodule
