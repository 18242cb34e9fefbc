// Settings, status and event crossings between the fabric, core and video clocks.
module mme_settings_cdc (
  input  logic        scan_en,

  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        set_enable,
  input  logic [8:0]  set_width,
  input  logic [7:0]  set_height,
  input  logic [47:0] set_penalty,
  input  logic [8:0]  set_threshold,
  input  logic [15:0] set_seed,
  input  logic        set_written,
  output logic        status_configured,
  output logic        status_pass_active,
  output logic        status_last_backward,
  output logic [7:0]  status_loop_max,
  output logic [15:0] status_pass_count,
  output logic [6:0]  event_set,         // EVENTS bit order

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [8:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [47:0] cfg_penalty,
  output logic [8:0]  cfg_threshold,
  output logic [15:0] cfg_seed,
  input  logic        core_pass_active,
  input  logic        core_last_backward,
  input  logic [7:0]  core_loop_max,
  input  logic [15:0] core_pass_count,
  input  logic        core_pass_done,
  input  logic        core_direction_mismatch,
  input  logic        core_pass_mismatch,
  input  logic        core_framing,
  input  logic        core_video_reset,

  // video side
  input  logic        vid_clk,
  input  logic        vid_rst_n,
  input  logic        vid_luma_overflow
);

  localparam int SetWidth    = 91;
  localparam int StatusWidth = 27;

  logic                   core_up;
  logic                   core_up_last;
  logic                   video_up;

  logic                   set_pending;
  logic                   set_request;
  logic                   set_ack_sync;
  logic                   set_start;
  logic [SetWidth-1:0]    set_held;
  logic                   set_held_clk;
  logic                   set_request_sync;
  logic                   set_ack;
  logic                   set_capture;
  logic [SetWidth-1:0]    set_core;
  logic                   set_core_clk;

  logic                   status_request;
  logic                   status_ack_sync;
  logic                   status_start;
  logic [StatusWidth-1:0] status_held;
  logic                   status_held_clk;
  logic                   status_request_sync;
  logic                   status_ack;
  logic                   status_capture;
  logic [StatusWidth-1:0] status_fabric;
  logic                   status_fabric_clk;

  // RESET NOTICES
  mme_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  mme_sync #(.WIDTH(1)) u_video_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (vid_rst_n),
    .q     (video_up)
  );

  // SETTINGS REQUEST, FABRIC SIDE
  // Four-phase handshake: request and acknowledge both return to 0, so the
  // idle state does not depend on how many sets were sent. A set is pending
  // out of reset, after every write and for as long as the core is seen in
  // reset, and it starts only from the idle state.
  assign set_start = set_pending & ~set_request & ~set_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      set_pending <= 1'b1;
      set_request <= 1'b0;
    end else begin
      set_pending <= (set_pending & ~set_start) | set_written | ~core_up;
      if (set_start) begin
        set_request <= 1'b1;
      end else if (set_ack_sync) begin
        set_request <= 1'b0;
      end
    end
  end

  // The held set changes only when a set starts, and never in a fabric reset,
  // because the core may still be capturing it. It needs no reset: nothing
  // reads it before the first set after the reset loads it.
  mme_clock_gate u_set_held_gate (
    .clk         (fabric_clk),
    .enable      (set_start & fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_held_clk)
  );

  always_ff @(posedge set_held_clk) begin
    set_held <= {set_enable, set_width, set_height, set_penalty, set_threshold, set_seed};
  end

  mme_sync #(.WIDTH(1)) u_set_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (set_ack),
    .q     (set_ack_sync)
  );

  // SETTINGS CAPTURE, CORE SIDE
  mme_sync #(.WIDTH(1)) u_set_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (set_request),
    .q     (set_request_sync)
  );

  assign set_capture = set_request_sync & ~set_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      set_ack   <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      set_ack <= set_request_sync;
      if (set_capture) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  mme_clock_gate u_set_core_gate (
    .clk         (core_clk),
    .enable      (set_capture | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_core_clk)
  );

  always_ff @(posedge set_core_clk) begin
    if (!core_rst_n) begin
      set_core <= '0;
    end else begin
      set_core <= set_held;
    end
  end

  assign {cfg_enable, cfg_width, cfg_height, cfg_penalty, cfg_threshold, cfg_seed} = set_core;

  // STATUS REQUEST, CORE SIDE
  assign status_start = ~status_request & ~status_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  mme_clock_gate u_status_held_gate (
    .clk         (core_clk),
    .enable      (status_start | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    if (!core_rst_n) begin
      status_held <= '0;
    end else begin
      status_held <= {core_pass_count, core_loop_max, core_last_backward, core_pass_active, cfg_valid};
    end
  end

  mme_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // STATUS CAPTURE, FABRIC SIDE
  mme_sync #(.WIDTH(1)) u_status_request_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_ack;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  mme_clock_gate u_status_fabric_gate (
    .clk         (fabric_clk),
    .enable      (status_capture | ~fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_fabric_clk)
  );

  always_ff @(posedge status_fabric_clk) begin
    if (!fabric_rst_n) begin
      status_fabric <= '0;
    end else begin
      status_fabric <= status_held;
    end
  end

  assign {status_pass_count, status_loop_max, status_last_backward, status_pass_active, status_configured} =
    status_fabric;

  // EVENTS
  mme_toggle_sync #(.HOLD_CYCLES(8)) u_pass_done_event (
    .src_clk       (core_clk),
    .src_rst_n     (core_rst_n),
    .src_pulse     (core_pass_done),
    .dst_clk       (fabric_clk),
    .dst_source_up (core_up),
    .dst_pulse     (event_set[0])
  );

  mme_toggle_sync #(.HOLD_CYCLES(2)) u_luma_overflow_event (
    .src_clk       (vid_clk),
    .src_rst_n     (vid_rst_n),
    .src_pulse     (vid_luma_overflow),
    .dst_clk       (fabric_clk),
    .dst_source_up (video_up),
    .dst_pulse     (event_set[1])
  );

  mme_toggle_sync #(.HOLD_CYCLES(8)) u_direction_event (
    .src_clk       (core_clk),
    .src_rst_n     (core_rst_n),
    .src_pulse     (core_direction_mismatch),
    .dst_clk       (fabric_clk),
    .dst_source_up (core_up),
    .dst_pulse     (event_set[2])
  );

  mme_toggle_sync #(.HOLD_CYCLES(8)) u_video_reset_event (
    .src_clk       (core_clk),
    .src_rst_n     (core_rst_n),
    .src_pulse     (core_video_reset),
    .dst_clk       (fabric_clk),
    .dst_source_up (core_up),
    .dst_pulse     (event_set[3])
  );

  mme_toggle_sync #(.HOLD_CYCLES(8)) u_framing_event (
    .src_clk       (core_clk),
    .src_rst_n     (core_rst_n),
    .src_pulse     (core_framing),
    .dst_clk       (fabric_clk),
    .dst_source_up (core_up),
    .dst_pulse     (event_set[4])
  );

  mme_toggle_sync #(.HOLD_CYCLES(8)) u_pass_mismatch_event (
    .src_clk       (core_clk),
    .src_rst_n     (core_rst_n),
    .src_pulse     (core_pass_mismatch),
    .dst_clk       (fabric_clk),
    .dst_source_up (core_up),
    .dst_pulse     (event_set[5])
  );

  // CORE RESET EVENT
  // The last value resets to the "down" value, so a core reset that is
  // already under way when the fabric side leaves its own reset is not
  // reported.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      core_up_last <= 1'b0;
    end else begin
      core_up_last <= core_up;
    end
  end

  assign event_set[6] = core_up_last & ~core_up;

endmodule
