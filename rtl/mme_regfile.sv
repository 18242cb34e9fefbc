// AHB-Lite register file with events and interrupt on the fabric clock.
module mme_regfile #(
  parameter int LANES = 32
) (
  input  logic        clk,               // fabric_clk
  input  logic        rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // settings, fabric copy
  output logic        set_enable,
  output logic [8:0]  set_width,
  output logic [7:0]  set_height,
  output logic [47:0] set_penalty,       // class k at [6k+5:6k]
  output logic [8:0]  set_threshold,
  output logic [15:0] set_seed,
  output logic        set_written,       // a setting register takes a write at this edge

  // status and events from the other domains
  input  logic        status_configured,
  input  logic        status_pass_active,
  input  logic        status_last_backward,
  input  logic [7:0]  status_loop_max,
  input  logic [15:0] status_pass_count,
  input  logic [6:0]  event_set
);

  localparam logic [9:0] AddrCtrl      = 10'h000;
  localparam logic [9:0] AddrFrameSize = 10'h001;
  localparam logic [9:0] AddrPenaltyLo = 10'h002;
  localparam logic [9:0] AddrPenaltyHi = 10'h003;
  localparam logic [9:0] AddrOcclusion = 10'h004;
  localparam logic [9:0] AddrSeed      = 10'h005;
  localparam logic [9:0] AddrStatus    = 10'h006;
  localparam logic [9:0] AddrEvents    = 10'h007;
  localparam logic [9:0] AddrIrqEnable = 10'h008;
  localparam logic [9:0] AddrId        = 10'h009;

  logic        transfer;
  logic        data_phase;
  logic        data_write;
  logic [9:0]  data_addr;
  logic        error_first;
  logic        error_second;
  logic        data_error;

  logic        write;
  logic        write_ctrl;
  logic        write_frame_size;
  logic        write_penalty_lo;
  logic        write_penalty_hi;
  logic        write_occlusion;
  logic        write_seed;
  logic        write_events;
  logic        write_irq_enable;

  logic [8:0]  width_written;
  logic [7:0]  height_written;
  logic [8:0]  width_clamped;
  logic [7:0]  height_clamped;

  logic [8:0]  frame_width;
  logic [7:0]  frame_height;
  logic [23:0] penalty_lo;
  logic [23:0] penalty_hi;
  logic [6:0]  events;
  logic [6:0]  irq_enable;
  logic [31:0] read_data;

  logic        frame_size_clk;
  logic        penalty_lo_clk;
  logic        penalty_hi_clk;
  logic        seed_clk;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_addr  <= '0;
    end else begin
      data_phase <= transfer;
      if (transfer) begin
        data_write <= ahb_hwrite;
        data_addr  <= ahb_haddr[11:2];
      end
    end
  end

  // ERROR RESPONSE IN RESET
  // These two flops must answer while the logic is in reset, so they have no
  // reset. Both load every cycle from the bus and the synchronized reset, so
  // they are defined one and two cycles after those are.
  // A transfer addressed in the last cycle before the reset has its data
  // phase in the first reset cycle, the only reset cycle in which data_phase
  // can be set. That cycle gives the first error cycle straight from the two
  // flops, and error_second gives the second.
  assign data_error = data_phase & ~rst_n;

  always_ff @(posedge clk) begin
    error_first  <= transfer & ~rst_n;
    error_second <= error_first | data_error;
  end

  assign ahb_hreadyout = ~error_first & ~data_error;
  assign ahb_hresp     = error_first | error_second | data_error;

  // WRITE DECODE
  assign write            = data_phase & data_write;
  assign write_ctrl       = write & (data_addr == AddrCtrl);
  assign write_frame_size = write & (data_addr == AddrFrameSize);
  assign write_penalty_lo = write & (data_addr == AddrPenaltyLo);
  assign write_penalty_hi = write & (data_addr == AddrPenaltyHi);
  assign write_occlusion  = write & (data_addr == AddrOcclusion);
  assign write_seed       = write & (data_addr == AddrSeed);
  assign write_events     = write & (data_addr == AddrEvents);
  assign write_irq_enable = write & (data_addr == AddrIrqEnable);

  assign set_written = write_ctrl | write_frame_size | write_penalty_lo | write_penalty_hi | write_occlusion
                     | write_seed;

  // FRAME SIZE CLAMP
  assign width_written  = ahb_hwdata[8:0];
  assign height_written = ahb_hwdata[23:16];

  always_comb begin
    if (width_written == 9'd0) begin
      width_clamped = 9'd1;
    end else if (width_written > 9'd320) begin
      width_clamped = 9'd320;
    end else begin
      width_clamped = width_written;
    end

    if (height_written == 8'd0) begin
      height_clamped = 8'd1;
    end else if (height_written > 8'd200) begin
      height_clamped = 8'd200;
    end else begin
      height_clamped = height_written;
    end
  end

  // SMALL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_enable    <= 1'b0;
      set_threshold <= 9'h010;
      irq_enable    <= '0;
      events        <= '0;
      ahb_irq       <= 1'b0;
    end else begin
      if (write_ctrl) begin
        set_enable <= ahb_hwdata[0];
      end
      if (write_occlusion) begin
        set_threshold <= ahb_hwdata[8:0];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[6:0];
      end
      events  <= (events & ~(write_events ? ahb_hwdata[6:0] : 7'd0)) | event_set;
      ahb_irq <= |(events & irq_enable);
    end
  end

  // GATED REGISTERS
  mme_clock_gate u_frame_size_gate (
    .clk         (clk),
    .enable      (write_frame_size | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (!rst_n) begin
      frame_width  <= 9'd320;
      frame_height <= 8'd200;
    end else begin
      frame_width  <= width_clamped;
      frame_height <= height_clamped;
    end
  end

  mme_clock_gate u_penalty_lo_gate (
    .clk         (clk),
    .enable      (write_penalty_lo | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (penalty_lo_clk)
  );

  always_ff @(posedge penalty_lo_clk) begin
    if (!rst_n) begin
      penalty_lo <= 24'h088080;
    end else begin
      penalty_lo <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
    end
  end

  mme_clock_gate u_penalty_hi_gate (
    .clk         (clk),
    .enable      (write_penalty_hi | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (penalty_hi_clk)
  );

  always_ff @(posedge penalty_hi_clk) begin
    if (!rst_n) begin
      penalty_hi <= 24'h206103;
    end else begin
      penalty_hi <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
    end
  end

  mme_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (write_seed | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      set_seed <= 16'hACE1;
    end else begin
      set_seed <= ahb_hwdata[15:0];
    end
  end

  assign set_width   = frame_width;
  assign set_height  = frame_height;
  assign set_penalty = {penalty_hi, penalty_lo};

  // READ DATA
  always_comb begin
    case (data_addr)
      AddrCtrl:      read_data = {31'd0, set_enable};
      AddrFrameSize: read_data = {8'd0, frame_height, 7'd0, frame_width};
      AddrPenaltyLo: read_data = {2'd0, penalty_lo[23:18], 2'd0, penalty_lo[17:12], 2'd0, penalty_lo[11:6],
                                  2'd0, penalty_lo[5:0]};
      AddrPenaltyHi: read_data = {2'd0, penalty_hi[23:18], 2'd0, penalty_hi[17:12], 2'd0, penalty_hi[11:6],
                                  2'd0, penalty_hi[5:0]};
      AddrOcclusion: read_data = {23'd0, set_threshold};
      AddrSeed:      read_data = {16'd0, set_seed};
      AddrStatus:    read_data = {status_pass_count, status_loop_max, 5'd0, status_last_backward,
                                  status_pass_active, status_configured};
      AddrEvents:    read_data = {25'd0, events};
      AddrIrqEnable: read_data = {25'd0, irq_enable};
      AddrId:        read_data = {16'h4D4D, 8'h01, 8'(LANES)};
      default:       read_data = '0;
    endcase
  end

  assign ahb_hrdata = (data_phase & ~data_write & rst_n) ? read_data : '0;

endmodule
