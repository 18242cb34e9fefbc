module xcheck_tb;

  // PORTS
  logic core_clk = 0;
  logic vid_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n;
  logic vid_rst_n;
  logic fabric_rst_n;
  logic cur_rd_valid;
  logic cur_rd_sof;
  logic cur_rd_bwd;
  logic [3:0] cur_rd_pass;
  logic [127:0] cur_rd_data;
  logic cur_rd_ready;
  logic ref_rd_valid;
  logic ref_rd_sof;
  logic ref_rd_bwd;
  logic [3:0] ref_rd_pass;
  logic [127:0] ref_rd_data;
  logic ref_rd_ready;
  logic plane_wr_valid;
  logic plane_wr_sof;
  logic [127:0] plane_wr_data;
  logic plane_wr_ready;
  logic vec_in_valid;
  logic vec_in_sof;
  logic [3:0] vec_in_pass;
  logic [63:0] vec_in_data;
  logic vec_in_ready;
  logic vec_out_valid;
  logic vec_out_sof;
  logic [3:0] vec_out_pass;
  logic [63:0] vec_out_data;
  logic vec_out_ready;
  logic luma_valid;
  logic luma_sof;
  logic luma_eol;
  logic [9:0] luma_data;
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  midleton_me dut (
    .core_clk       (core_clk),
    .vid_clk        (vid_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .vid_rst_n      (vid_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .cur_rd_valid   (cur_rd_valid),
    .cur_rd_sof     (cur_rd_sof),
    .cur_rd_bwd     (cur_rd_bwd),
    .cur_rd_pass    (cur_rd_pass),
    .cur_rd_data    (cur_rd_data),
    .cur_rd_ready   (cur_rd_ready),
    .ref_rd_valid   (ref_rd_valid),
    .ref_rd_sof     (ref_rd_sof),
    .ref_rd_bwd     (ref_rd_bwd),
    .ref_rd_pass    (ref_rd_pass),
    .ref_rd_data    (ref_rd_data),
    .ref_rd_ready   (ref_rd_ready),
    .plane_wr_valid (plane_wr_valid),
    .plane_wr_sof   (plane_wr_sof),
    .plane_wr_data  (plane_wr_data),
    .plane_wr_ready (plane_wr_ready),
    .vec_in_valid   (vec_in_valid),
    .vec_in_sof     (vec_in_sof),
    .vec_in_pass    (vec_in_pass),
    .vec_in_data    (vec_in_data),
    .vec_in_ready   (vec_in_ready),
    .vec_out_valid  (vec_out_valid),
    .vec_out_sof    (vec_out_sof),
    .vec_out_pass   (vec_out_pass),
    .vec_out_data   (vec_out_data),
    .vec_out_ready  (vec_out_ready),
    .luma_valid     (luma_valid),
    .luma_sof       (luma_sof),
    .luma_eol       (luma_eol),
    .luma_data      (luma_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    #0.313;
    forever begin
      core_clk = 1;
      #0.468;
      core_clk = 0;
      #0.469;
    end
  end

  initial begin
    #1.171;
    forever begin
      vid_clk = 1;
      #1.874;
      vid_clk = 0;
      #1.875;
    end
  end

  initial begin
    #0.727;
    forever begin
      fabric_clk = 1;
      #1.25;
      fabric_clk = 0;
      #1.25;
    end
  end

  // INPUTS
  // Every input is defined, except the one that +x_input= names, which is
  // left unknown for the whole run to show that the check catches it.
  string x_input;

  function automatic logic pick(string name, logic value);
    return x_input == name ? 1'bx : value;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("x_input=%s", x_input)) x_input = "";
    core_rst_n = pick("core_rst_n", 0);
    vid_rst_n = pick("vid_rst_n", 0);
    fabric_rst_n = pick("fabric_rst_n", 0);
    cur_rd_valid = pick("cur_rd_valid", 0);
    cur_rd_sof = pick("cur_rd_sof", 0);
    cur_rd_bwd = pick("cur_rd_bwd", 0);
    cur_rd_pass = '0;
    cur_rd_data = '0;
    ref_rd_valid = pick("ref_rd_valid", 0);
    ref_rd_sof = pick("ref_rd_sof", 0);
    ref_rd_bwd = pick("ref_rd_bwd", 0);
    ref_rd_pass = '0;
    ref_rd_data = '0;
    plane_wr_ready = pick("plane_wr_ready", 1);
    vec_in_valid = pick("vec_in_valid", 0);
    vec_in_sof = pick("vec_in_sof", 0);
    vec_in_pass = '0;
    vec_in_data = '0;
    vec_out_ready = pick("vec_out_ready", 1);
    luma_valid = pick("luma_valid", 0);
    luma_sof = pick("luma_sof", 0);
    luma_eol = pick("luma_eol", 0);
    luma_data = '0;
    ahb_hsel = pick("ahb_hsel", 0);
    ahb_hwrite = pick("ahb_hwrite", 0);
    ahb_hready = pick("ahb_hready", 1);
    ahb_haddr = '0;
    ahb_htrans = {pick("ahb_htrans", 0), pick("ahb_htrans", 0)};
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = pick("scan_en", 0);
    scan_in = '0;
    if (x_input != "") $display("input %s left unknown", x_input);

    // resets held for 50 ns, released one by one
    #50.1;
    core_rst_n = pick("core_rst_n", 1);
    #3.3;
    fabric_rst_n = pick("fabric_rst_n", 1);
    #4.4;
    vid_rst_n = pick("vid_rst_n", 1);
  end

  // CHECK
  // From 20 ns after the last reset is released, each control output is
  // checked at every edge of its clock for 500 core cycles.
  bit checking = 0;
  int unknown = 0;
  string first_bad = "";

  function automatic void note(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown == 0) first_bad = $sformatf("%s is %b at %0t", name, value, $realtime);
      unknown++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (checking) begin
      note("cur_rd_ready", cur_rd_ready);
      note("ref_rd_ready", ref_rd_ready);
      note("vec_in_ready", vec_in_ready);
      note("plane_wr_valid", plane_wr_valid);
      note("plane_wr_sof", plane_wr_sof);
      note("vec_out_valid", vec_out_valid);
      note("vec_out_sof", vec_out_sof);
      note("vec_out_pass", ^vec_out_pass);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      note("ahb_hreadyout", ahb_hreadyout);
      note("ahb_hresp", ahb_hresp);
      note("ahb_irq", ahb_irq);
    end
  end

  initial begin
    #80.0;
    checking = 1;
    repeat (500) @(posedge core_clk);
    checking = 0;
    if (unknown == 0) begin
      $display("XCHECK PASS: no control output unknown for 500 core cycles after reset");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, first: %s", unknown, first_bad);
      $fatal(1, "XCHECK FAIL");
    end
  end

endmodule
