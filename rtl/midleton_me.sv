// Midleton-ME motion estimator: clock domains, periphery and engine.
module midleton_me (
  input  logic         core_clk,
  input  logic         vid_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         vid_rst_n,
  input  logic         fabric_rst_n,

  // current-frame plane read
  input  logic         cur_rd_valid,
  input  logic [127:0] cur_rd_data,
  input  logic         cur_rd_sof,
  input  logic         cur_rd_bwd,
  input  logic [3:0]   cur_rd_pass,
  output logic         cur_rd_ready,

  // reference-frame plane read
  input  logic         ref_rd_valid,
  input  logic [127:0] ref_rd_data,
  input  logic         ref_rd_sof,
  input  logic         ref_rd_bwd,
  input  logic [3:0]   ref_rd_pass,
  output logic         ref_rd_ready,

  // plane write
  output logic         plane_wr_valid,
  output logic [127:0] plane_wr_data,
  output logic         plane_wr_sof,
  input  logic         plane_wr_ready,

  // forward field in
  input  logic         vec_in_valid,
  input  logic [63:0]  vec_in_data,
  input  logic         vec_in_sof,
  input  logic [3:0]   vec_in_pass,
  output logic         vec_in_ready,

  // vectors out
  output logic         vec_out_valid,
  output logic [63:0]  vec_out_data,
  output logic         vec_out_sof,
  output logic [3:0]   vec_out_pass,
  input  logic         vec_out_ready,

  // luma
  input  logic         luma_valid,
  input  logic [9:0]   luma_data,
  input  logic         luma_sof,
  input  logic         luma_eol,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 34;

  logic         core_reset_n;
  logic         video_reset_n;
  logic         fabric_reset_n;

  logic         word_valid;
  logic         word_sof;
  logic [127:0] word_data;
  logic         word_full;
  logic         word_hold;
  logic         luma_overflow;

  logic         fifo_valid;
  logic         fifo_ready;
  logic         fifo_sof;
  logic [127:0] fifo_data;
  logic         video_reset_seen;
  logic         video_reset_event;

  logic         set_enable;
  logic [8:0]   set_width;
  logic [7:0]   set_height;
  logic [47:0]  set_penalty;
  logic [8:0]   set_threshold;
  logic [15:0]  set_seed;
  logic         set_written;
  logic         status_configured;
  logic         status_pass_active;
  logic         status_last_backward;
  logic [7:0]   status_loop_max;
  logic [15:0]  status_pass_count;
  logic [6:0]   event_set;

  logic         cfg_valid;
  logic         cfg_enable;
  logic [8:0]   cfg_width;
  logic [7:0]   cfg_height;
  logic [47:0]  cfg_penalty;
  logic [8:0]   cfg_threshold;
  logic [15:0]  cfg_seed;
  logic         core_pass_active;
  logic         core_last_backward;
  logic [7:0]   core_loop_max;
  logic [15:0]  core_pass_count;
  logic         core_pass_done;
  logic         core_direction_mismatch;
  logic         core_pass_mismatch;
  logic         core_framing;

  // RESET SYNCHRONIZERS
  mme_reset_sync #(.MIN_CYCLES(32)) u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_reset_n)
  );

  mme_reset_sync #(.MIN_CYCLES(8)) u_video_reset (
    .clk      (vid_clk),
    .rst_in_n (vid_rst_n),
    .rst_n    (video_reset_n)
  );

  mme_reset_sync #(.MIN_CYCLES(12)) u_fabric_reset (
    .clk      (fabric_clk),
    .rst_in_n (fabric_rst_n),
    .rst_n    (fabric_reset_n)
  );

  // LUMA PATH
  mme_plane_gen u_plane_gen (
    .clk        (vid_clk),
    .rst_n      (video_reset_n),
    .scan_en    (scan_en),
    .luma_valid (luma_valid),
    .luma_data  (luma_data),
    .luma_sof   (luma_sof),
    .luma_eol   (luma_eol),
    .hold       (word_hold),
    .fifo_full  (word_full),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .word_data  (word_data),
    .overflow   (luma_overflow)
  );

  mme_luma_fifo u_luma_fifo (
    .scan_en         (scan_en),
    .wr_clk          (vid_clk),
    .wr_rst_n        (video_reset_n),
    .wr_valid        (word_valid),
    .wr_sof          (word_sof),
    .wr_data         (word_data),
    .wr_full         (word_full),
    .wr_hold         (word_hold),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_reset_n),
    .rd_valid        (fifo_valid),
    .rd_ready        (fifo_ready),
    .rd_sof          (fifo_sof),
    .rd_data         (fifo_data),
    .rd_writer_reset (video_reset_seen)
  );

  mme_plane_writer u_plane_wr (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .fifo_valid        (fifo_valid),
    .fifo_sof          (fifo_sof),
    .fifo_data         (fifo_data),
    .fifo_ready        (fifo_ready),
    .video_reset_seen  (video_reset_seen),
    .plane_wr_valid    (plane_wr_valid),
    .plane_wr_sof      (plane_wr_sof),
    .plane_wr_data     (plane_wr_data),
    .plane_wr_ready    (plane_wr_ready),
    .event_video_reset (video_reset_event)
  );

  // REGISTERS AND CROSSINGS
  mme_regfile #(.LANES(LANES)) u_regs (
    .clk                  (fabric_clk),
    .rst_n                (fabric_reset_n),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
    .set_enable           (set_enable),
    .set_width            (set_width),
    .set_height           (set_height),
    .set_penalty          (set_penalty),
    .set_threshold        (set_threshold),
    .set_seed             (set_seed),
    .set_written          (set_written),
    .status_configured    (status_configured),
    .status_pass_active   (status_pass_active),
    .status_last_backward (status_last_backward),
    .status_loop_max      (status_loop_max),
    .status_pass_count    (status_pass_count),
    .event_set            (event_set)
  );

  mme_settings_cdc u_settings (
    .scan_en                 (scan_en),
    .fabric_clk              (fabric_clk),
    .fabric_rst_n            (fabric_reset_n),
    .set_enable              (set_enable),
    .set_width               (set_width),
    .set_height              (set_height),
    .set_penalty             (set_penalty),
    .set_threshold           (set_threshold),
    .set_seed                (set_seed),
    .set_written             (set_written),
    .status_configured       (status_configured),
    .status_pass_active      (status_pass_active),
    .status_last_backward    (status_last_backward),
    .status_loop_max         (status_loop_max),
    .status_pass_count       (status_pass_count),
    .event_set               (event_set),
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .cfg_valid               (cfg_valid),
    .cfg_enable              (cfg_enable),
    .cfg_width               (cfg_width),
    .cfg_height              (cfg_height),
    .cfg_penalty             (cfg_penalty),
    .cfg_threshold           (cfg_threshold),
    .cfg_seed                (cfg_seed),
    .core_pass_active        (core_pass_active),
    .core_last_backward      (core_last_backward),
    .core_loop_max           (core_loop_max),
    .core_pass_count         (core_pass_count),
    .core_pass_done          (core_pass_done),
    .core_direction_mismatch (core_direction_mismatch),
    .core_pass_mismatch      (core_pass_mismatch),
    .core_framing            (core_framing),
    .core_video_reset        (video_reset_event),
    .vid_clk                 (vid_clk),
    .vid_rst_n               (video_reset_n),
    .vid_luma_overflow       (luma_overflow)
  );

  // ENGINE
  mme_core #(.LANES(LANES)) u_core (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .cfg_valid                (cfg_valid),
    .cfg_enable               (cfg_enable),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_penalty              (cfg_penalty),
    .cfg_threshold            (cfg_threshold),
    .cfg_seed                 (cfg_seed),
    .cur_rd_valid             (cur_rd_valid),
    .cur_rd_data              (cur_rd_data),
    .cur_rd_sof               (cur_rd_sof),
    .cur_rd_bwd               (cur_rd_bwd),
    .cur_rd_pass              (cur_rd_pass),
    .cur_rd_ready             (cur_rd_ready),
    .ref_rd_valid             (ref_rd_valid),
    .ref_rd_data              (ref_rd_data),
    .ref_rd_sof               (ref_rd_sof),
    .ref_rd_bwd               (ref_rd_bwd),
    .ref_rd_pass              (ref_rd_pass),
    .ref_rd_ready             (ref_rd_ready),
    .vec_in_valid             (vec_in_valid),
    .vec_in_data              (vec_in_data),
    .vec_in_sof               (vec_in_sof),
    .vec_in_pass              (vec_in_pass),
    .vec_in_ready             (vec_in_ready),
    .vec_out_valid            (vec_out_valid),
    .vec_out_data             (vec_out_data),
    .vec_out_sof              (vec_out_sof),
    .vec_out_pass             (vec_out_pass),
    .vec_out_ready            (vec_out_ready),
    .status_pass_active       (core_pass_active),
    .status_last_backward     (core_last_backward),
    .status_loop_max          (core_loop_max),
    .status_pass_count        (core_pass_count),
    .event_pass_done          (core_pass_done),
    .event_direction_mismatch (core_direction_mismatch),
    .event_pass_mismatch      (core_pass_mismatch),
    .event_framing            (core_framing)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves scan_in unread
  // and ties scan_out low.
  assign scan_out = '0;

endmodule
