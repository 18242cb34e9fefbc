module midleton_me_tb;

  // SIZES OF THE LOADED CASES
  localparam int MAX_PASSES = 4;
  localparam int MAX_WORDS = 2048;          // plane words of one pass on one stream
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_PLANE_WORDS = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_ENTRIES = 192;         // stream schedule
  localparam int MAX_TRANSFERS = 64;        // AHB transfers of one sequence

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] PENALTY_LO = 12'h008;
  localparam logic [11:0] PENALTY_HI = 12'h00C;
  localparam logic [11:0] OCCLUSION = 12'h010;
  localparam logic [11:0] SEED = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] EVENTS = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ID = 12'h024;

  localparam logic [31:0] FRAME_SIZE_RESET = 32'h00C8_0140;
  localparam logic [31:0] PENALTY_LO_RESET = 32'h0208_0200;
  localparam logic [31:0] PENALTY_HI_RESET = 32'h0806_0403;
  localparam logic [31:0] OCCLUSION_RESET = 32'h0000_0010;
  localparam logic [31:0] SEED_RESET = 32'h0000_ACE1;

  localparam int EVENT_PASS_DONE = 0;
  localparam int EVENT_LUMA_OVERFLOW = 1;
  localparam int EVENT_DIRECTION_MISMATCH = 2;
  localparam int EVENT_VIDEO_RESET = 3;
  localparam int EVENT_FRAMING = 4;
  localparam int EVENT_PASS_MISMATCH = 5;
  localparam int EVENT_CORE_RESET = 6;
  localparam logic [31:0] EVENTS_ALL = 32'h7F;

  // stream and random-source numbers
  localparam int CUR = 0;
  localparam int REF = 1;
  localparam int VEC_IN = 2;
  localparam int RANDOM_VEC_OUT = 3;
  localparam int RANDOM_PLANE = 4;
  localparam int RANDOM_LUMA = 5;
  localparam int RANDOM_TEST = 6;

  // schedule entry kinds
  localparam int KIND_PASS = 0;
  localparam int KIND_SOF_ONLY = 1;
  localparam int KIND_JUNK = 2;

  // PORTS
  logic core_clk;
  logic vid_clk;
  logic fabric_clk;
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

  // RESULTS
  string test_name;
  bit verbose;
  int errors = 0;
  int max_errors = 20;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t [%s] %s", $realtime, test_name, message);
  endfunction

  always @(errors) begin
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  end

  // RANDOM SOURCES
  // A local xorshift keeps the runs identical in every simulator.
  int unsigned random_state [8];

  function automatic int unsigned random_word(int source);
    int unsigned x;
    x = random_state[source];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[source] = x;
    return x;
  endfunction

  function automatic bit chance(int source, int percent);
    return percent > 0 && (random_word(source) % 100) < percent;
  endfunction

  function automatic logic [127:0] random_plane(int source);
    return {random_word(source), random_word(source), random_word(source), random_word(source)};
  endfunction

  // CLOCKS
  real core_period = 0.937;
  real vid_period = 3.749;
  real fabric_period = 2.5;
  real core_high;
  real core_low;
  real vid_high;
  real vid_low;
  real fabric_high;
  real fabric_low;
  real core_in_delay;
  real vid_in_delay;
  real fabric_in_delay;
  bit clocks_ready = 0;

  function automatic real half_high(real period);
    int picoseconds;
    picoseconds = $rtoi(period * 1000.0 + 0.5);
    return (picoseconds / 2) / 1000.0;
  endfunction

  initial begin
    core_clk = 0;
    vid_clk = 0;
    fabric_clk = 0;
    wait (clocks_ready);
    #0.313;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_low);
    end
  end

  initial begin
    wait (clocks_ready);
    #1.171;
    forever begin
      vid_clk = 1;
      #(vid_high);
      vid_clk = 0;
      #(vid_low);
    end
  end

  initial begin
    wait (clocks_ready);
    #0.727;
    forever begin
      fabric_clk = 1;
      #(fabric_high);
      fabric_clk = 0;
      #(fabric_low);
    end
  end

  longint core_cycle = 0;
  longint vid_cycle = 0;
  longint fabric_cycle = 0;
  realtime last_core_edge = 0;
  realtime last_fabric_edge = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    last_core_edge = $realtime;
  end

  always @(posedge vid_clk) vid_cycle <= vid_cycle + 1;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    last_fabric_edge = $realtime;
  end

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int n);
    repeat (n) @(posedge fabric_clk);
  endtask

  task automatic vid_cycles(int n);
    repeat (n) @(posedge vid_clk);
  endtask

  // RESET TRACKING
  // Edges since each reset port last changed. A domain's ports must show
  // reset from the third edge after the fall, which samples what the second
  // edge set, to the second edge after the rise.
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int fabric_low_edges = 0;
  int fabric_high_edges = 1000;
  int vid_low_edges = 0;
  int vid_high_edges = 1000;
  bit core_powered = 0;                     // the port has been high once
  bit fabric_powered = 0;

  // A reset that an edge caught holds the logic for 32 core or 12 fabric
  // cycles from the second edge, so the ports show it from the third edge
  // after the fall through the 34th or 14th, however short the pulse.
  localparam int CORE_STRETCH_LAST = 34;
  localparam int FABRIC_STRETCH_LAST = 14;
  int core_fall_edges = 1000000;            // edges since an edge first caught the port low
  int fabric_fall_edges = 1000000;
  bit core_fall_armed = 0;                  // that reset came after power-up
  bit fabric_fall_armed = 0;

  // CORE RESET LENGTH
  // With a set waiting for the core, a stream ready rises a fixed number of
  // cycles after the core logic leaves reset. A long pulse ends the reset at
  // the second edge after the rise, which gives that delay, and the first
  // ready after a one-edge pulse then shows how long the stretch held.
  int core_pulse_edges = 0;                 // edges that saw the last pulse low
  longint core_reset_edge = -1;             // second edge after the fall
  longint core_rise_edge = -1;              // first edge that saw the port high again
  longint core_ready_edge = -1;             // first edge after the reset that saw a ready high
  int core_ready_delay = -1;                // least delay from the end of a long reset

  always @(posedge core_clk) begin
    if (!core_rst_n && core_low_edges == 0) begin
      core_fall_edges = 0;
      core_fall_armed = core_powered;
      core_reset_edge = core_cycle + 1;
      core_ready_edge = -1;
    end
    if (core_fall_edges < 1000000) core_fall_edges = core_fall_edges + 1;
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_pulse_edges = core_low_edges;
        core_rise_edge = core_cycle;
      end
      core_low_edges = 0;
      core_powered = 1;
      if (core_high_edges < 1000000) core_high_edges = core_high_edges + 1;
    end

    if (core_fall_armed && core_ready_edge < 0 && core_rst_n && core_fall_edges >= 3 &&
        (cur_rd_ready === 1'b1 || ref_rd_ready === 1'b1 || vec_in_ready === 1'b1)) begin
      core_ready_edge = core_cycle;
      if (core_pulse_edges >= 32 && (core_ready_delay < 0 || core_ready_edge - core_rise_edge - 1 < core_ready_delay))
        core_ready_delay = int'(core_ready_edge - core_rise_edge - 1);
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && fabric_low_edges == 0) begin
      fabric_fall_edges = 0;
      fabric_fall_armed = fabric_powered;
    end
    if (fabric_fall_edges < 1000000) fabric_fall_edges = fabric_fall_edges + 1;
    if (!fabric_rst_n) begin
      fabric_low_edges = fabric_low_edges + 1;
      fabric_high_edges = 0;
    end else begin
      fabric_low_edges = 0;
      fabric_powered = 1;
      if (fabric_high_edges < 1000000) fabric_high_edges = fabric_high_edges + 1;
    end
  end

  always @(posedge vid_clk) begin
    if (!vid_rst_n) begin
      vid_low_edges = vid_low_edges + 1;
      vid_high_edges = 0;
    end else begin
      vid_low_edges = 0;
      if (vid_high_edges < 1000000) vid_high_edges = vid_high_edges + 1;
    end
  end

  // At power-up the registers start unknown, so the window opens two edges
  // later, once the synchronous reset has acted.
  function automatic bit core_held();
    return (!core_rst_n && core_low_edges >= (core_powered ? 3 : 5)) || (core_rst_n && core_high_edges <= 2) ||
           (core_fall_armed && core_fall_edges >= 3 && core_fall_edges <= CORE_STRETCH_LAST);
  endfunction

  function automatic bit fabric_held();
    return (!fabric_rst_n && fabric_low_edges >= (fabric_powered ? 3 : 5)) || (fabric_rst_n && fabric_high_edges <= 2) ||
           (fabric_fall_armed && fabric_fall_edges >= 3 && fabric_fall_edges <= FABRIC_STRETCH_LAST);
  endfunction

  // out of reset long enough that every output must be defined
  function automatic bit core_settled();
    return core_rst_n && core_high_edges > 4;
  endfunction

  function automatic bit fabric_settled();
    return fabric_rst_n && fabric_high_edges > 4;
  endfunction

  // CASE DATA
  // Each array is one wider than its file's words, and the extra top bit
  // marks an entry that no line of the file has filled.
  string case_name;
  string case_dir;
  int case_lanes;
  logic [31:0] case_frame_size;
  logic [31:0] case_penalty_lo;
  logic [31:0] case_penalty_hi;
  logic [31:0] case_occlusion;
  logic [31:0] case_seed;
  int case_passes;
  bit case_bwd [MAX_PASSES];
  int frame_width;
  int frame_height;
  int plane_words;                          // words a pass on cur_rd and on ref_rd
  int blocks;

  logic [32:0] config_mem [64];
  logic [128:0] cur_mem [MAX_PASSES * MAX_WORDS];
  logic [128:0] ref_mem [MAX_PASSES * MAX_WORDS];
  logic [64:0] field_mem [MAX_PASSES * MAX_BLOCKS];
  logic [64:0] expected_mem [MAX_PASSES * MAX_BLOCKS];

  function automatic int filled(int value_bits, logic [128:0] word);
    return word[value_bits] ? 0 : 1;
  endfunction

  task automatic check_loaded(string file, int count, int base, int which);
    // which: 0 cur, 1 ref, 2 field, 3 expected
    bit last_ok;
    bit beyond_empty;
    case (which)
      0: begin
        last_ok = !cur_mem[base + count - 1][128];
        beyond_empty = (count >= MAX_WORDS) || cur_mem[base + count][128];
      end
      1: begin
        last_ok = !ref_mem[base + count - 1][128];
        beyond_empty = (count >= MAX_WORDS) || ref_mem[base + count][128];
      end
      2: begin
        last_ok = !field_mem[base + count - 1][64];
        beyond_empty = (count >= MAX_BLOCKS) || field_mem[base + count][64];
      end
      default: begin
        last_ok = !expected_mem[base + count - 1][64];
        beyond_empty = (count >= MAX_BLOCKS) || expected_mem[base + count][64];
      end
    endcase
    if (!last_ok || !beyond_empty) begin
      $display("ERROR %s does not hold exactly %0d words", file, count);
      errors++;
      finish_bench();
    end
  endtask

  task automatic load_case(string name);
    string file;
    case_name = name;
    case_dir = {"tests/cases/", name};
    foreach (config_mem[i]) config_mem[i] = {1'b1, 32'h0};
    file = {case_dir, "/config.hex"};
    $readmemh(file, config_mem);
    for (int i = 0; i < 7; i++) begin
      if (config_mem[i][32]) begin
        $display("ERROR %s is short or missing", file);
        errors++;
        finish_bench();
      end
    end
    case_lanes = int'(config_mem[0][31:0]);
    case_frame_size = config_mem[1][31:0];
    case_penalty_lo = config_mem[2][31:0];
    case_penalty_hi = config_mem[3][31:0];
    case_occlusion = config_mem[4][31:0];
    case_seed = config_mem[5][31:0];
    case_passes = int'(config_mem[6][31:0]);
    if (case_passes > MAX_PASSES) begin
      $display("ERROR %s has %0d passes, the bench holds %0d", file, case_passes, MAX_PASSES);
      errors++;
      finish_bench();
    end
    for (int p = 0; p < case_passes; p++) begin
      if (config_mem[7 + p][32]) begin
        $display("ERROR %s lacks the direction of pass %0d", file, p);
        errors++;
        finish_bench();
      end
      case_bwd[p] = config_mem[7 + p][0];
    end
    frame_width = int'(case_frame_size[8:0]);
    frame_height = int'(case_frame_size[23:16]);
    plane_words = 8 * frame_height * ((frame_width + 7) / 8);
    blocks = frame_width * frame_height;
    if (case_passes > 0 && (plane_words > MAX_WORDS || blocks > MAX_BLOCKS || blocks < 2)) begin
      $display("ERROR case %s: frame of %0d x %0d blocks does not fit the bench", name, frame_width, frame_height);
      errors++;
      finish_bench();
    end
    foreach (cur_mem[i]) cur_mem[i] = {1'b1, 128'h0};
    foreach (ref_mem[i]) ref_mem[i] = {1'b1, 128'h0};
    foreach (field_mem[i]) field_mem[i] = {1'b1, 64'h0};
    foreach (expected_mem[i]) expected_mem[i] = {1'b1, 64'h0};
    for (int p = 0; p < case_passes; p++) begin
      file = $sformatf("%s/pass%0d_cur.hex", case_dir, p);
      $readmemh(file, cur_mem, p * MAX_WORDS);
      check_loaded(file, plane_words, p * MAX_WORDS, 0);
      file = $sformatf("%s/pass%0d_ref.hex", case_dir, p);
      $readmemh(file, ref_mem, p * MAX_WORDS);
      check_loaded(file, plane_words, p * MAX_WORDS, 1);
      file = $sformatf("%s/pass%0d_field.hex", case_dir, p);
      $readmemh(file, field_mem, p * MAX_BLOCKS);
      check_loaded(file, blocks, p * MAX_BLOCKS, 2);
      file = $sformatf("%s/pass%0d_expected.hex", case_dir, p);
      $readmemh(file, expected_mem, p * MAX_BLOCKS);
      check_loaded(file, blocks, p * MAX_BLOCKS, 3);
    end
    $display("case %s: LANES %0d, %0d x %0d blocks, %0d passes", name, case_lanes,
             frame_width, frame_height, case_passes);
  endtask

  // LUMA DATA
  logic [16:0] luma_mem [MAX_PIXELS];
  logic [129:0] planes_mem [MAX_PLANE_WORDS];
  int luma_count = 0;
  int luma_frames = 0;
  int luma_first_sof = -1;
  int luma_frame_of [MAX_PIXELS];
  int luma_frame_start [MAX_FRAMES];
  int frame_first_word [MAX_FRAMES];
  int frame_words [MAX_FRAMES];
  int luma_lanes;

  task automatic load_luma();
    string file;
    int plane_count;
    int frames_in_planes;
    foreach (config_mem[i]) config_mem[i] = {1'b1, 32'h0};
    file = "tests/cases/luma/config.hex";
    $readmemh(file, config_mem);
    if (config_mem[0][32]) begin
      $display("ERROR %s is short or missing", file);
      errors++;
      finish_bench();
    end
    luma_lanes = int'(config_mem[0][31:0]);
    foreach (luma_mem[i]) luma_mem[i] = {1'b1, 16'h0};
    foreach (planes_mem[i]) planes_mem[i] = {1'b1, 129'h0};
    file = "tests/cases/luma/luma.hex";
    $readmemh(file, luma_mem);
    file = "tests/cases/luma/planes_expected.hex";
    $readmemh(file, planes_mem);
    luma_count = 0;
    while (luma_count < MAX_PIXELS && !luma_mem[luma_count][16]) luma_count++;
    plane_count = 0;
    while (plane_count < MAX_PLANE_WORDS && !planes_mem[plane_count][129]) plane_count++;
    if (luma_count == 0 || plane_count == 0 || luma_count == MAX_PIXELS || plane_count == MAX_PLANE_WORDS) begin
      $display("ERROR the luma case is missing or too large (%0d pixels, %0d words)", luma_count, plane_count);
      errors++;
      finish_bench();
    end

    // frames of the pixel stream and of the expected words
    luma_frames = 0;
    luma_first_sof = -1;
    for (int i = 0; i < luma_count; i++) begin
      if (luma_mem[i][10]) begin
        if (luma_first_sof < 0) luma_first_sof = i;
        if (luma_frames < MAX_FRAMES) luma_frame_start[luma_frames] = i;
        luma_frames++;
      end
      luma_frame_of[i] = luma_frames - 1;
    end
    frames_in_planes = 0;
    for (int w = 0; w < plane_count; w++) begin
      if (planes_mem[w][128]) begin
        frame_first_word[frames_in_planes] = w;
        frame_words[frames_in_planes] = 0;
        frames_in_planes++;
      end
      if (frames_in_planes > 0) frame_words[frames_in_planes - 1]++;
    end
    if (frames_in_planes != luma_frames || !planes_mem[0][128] || luma_frames > MAX_FRAMES) begin
      $display("ERROR the luma case has %0d frames of pixels and %0d of plane words", luma_frames, frames_in_planes);
      errors++;
      finish_bench();
    end
    $display("luma case: %0d pixels, %0d plane words, %0d frames", luma_count, plane_count, luma_frames);
  endtask

  // STREAM SCHEDULE
  // Every input stream walks the same list of entries on its own. An entry is
  // a pass, a lone sof word or words without sof. Each entry with sof words
  // takes the next pass number, modulo 16, unless a test gives each stream
  // its own or leaves a stream out.
  int entry_count = 0;
  int entry_kind [MAX_ENTRIES];
  int entry_pass [MAX_ENTRIES];
  int entry_junk [MAX_ENTRIES];
  logic [3:0] entry_number [MAX_ENTRIES][3];
  bit entry_streams [MAX_ENTRIES][3];
  logic [3:0] next_number = 4'd0;
  bit entry_bwd_given [MAX_ENTRIES];
  bit entry_bwd [MAX_ENTRIES][2];
  int entry_stray [MAX_ENTRIES][3];
  int entry_after [MAX_ENTRIES];            // row of out_pass for the pass entry before, or -1

  // records expected on vec_out, one row for each pass entry
  int out_count = 0;
  int out_pass [MAX_ENTRIES];
  logic [3:0] out_number [MAX_ENTRIES];
  bit out_may_abort [MAX_ENTRIES];
  bit out_skipped [MAX_ENTRIES];            // the pass must not run
  longint out_first_cycle [MAX_ENTRIES];
  longint out_last_cycle [MAX_ENTRIES];
  int out_received [MAX_ENTRIES];
  int out_entry = 0;                        // row of out_pass being received
  int out_index = 0;

  function automatic void add_entry(int kind, int pass, int junk);
    if (entry_count >= MAX_ENTRIES || out_count >= MAX_ENTRIES) begin
      fail("stream schedule full");
      return;
    end
    entry_kind[entry_count] = kind;
    entry_pass[entry_count] = pass;
    entry_junk[entry_count] = junk;
    entry_bwd_given[entry_count] = 0;
    entry_bwd[entry_count][0] = 0;
    entry_bwd[entry_count][1] = 0;
    for (int s = 0; s < 3; s++) begin
      entry_stray[entry_count][s] = -1;
      entry_number[entry_count][s] = next_number;
      entry_streams[entry_count][s] = 1;
    end
    if (kind != KIND_JUNK) next_number++;
    entry_after[entry_count] = out_count - 1;
    if (kind == KIND_PASS) begin
      out_pass[out_count] = pass;
      out_number[out_count] = entry_number[entry_count][CUR];
      out_may_abort[out_count] = 0;
      out_skipped[out_count] = 0;
      out_first_cycle[out_count] = 0;
      out_last_cycle[out_count] = 0;
      out_received[out_count] = 0;
      out_count++;
    end
    entry_count++;
  endfunction

  function automatic void add_pass(int pass);
    add_entry(KIND_PASS, pass, 0);
  endfunction

  // the last entry carries this number instead
  function automatic void number_last(logic [3:0] number);
    int entry;
    entry = entry_count - 1;
    for (int s = 0; s < 3; s++) entry_number[entry][s] = number;
    if (entry_kind[entry] == KIND_PASS) out_number[out_count - 1] = entry_number[entry][CUR];
    next_number = number + 4'd1;
  endfunction

  function automatic void only_stream(int stream);
    for (int s = 0; s < 3; s++) entry_streams[entry_count - 1][s] = s == stream;
  endfunction

  function automatic int entry_length(int entry, int stream);
    if (entry_kind[entry] == KIND_SOF_ONLY) return 1;
    if (entry_kind[entry] == KIND_JUNK) return entry_junk[entry];
    return entry_junk[entry] + (stream == VEC_IN ? blocks : plane_words);
  endfunction

  function automatic bit pass_direction(int entry, int stream);
    if (stream == VEC_IN) return 0;
    if (entry_bwd_given[entry]) return entry_bwd[entry][stream];
    return case_bwd[entry_pass[entry]];
  endfunction

  // STREAM DRIVERS
  // A word may wait for a random gap, for a stall after its pass's sof word
  // or for one at a row change (a block row of words, a row of records).
  bit in_valid [3];
  logic [127:0] in_data [3];
  bit in_sof [3];
  bit in_bwd [3];
  logic [3:0] in_number [3];
  int in_entry [3];
  int in_word [3];
  int in_wait [3];
  bit in_gap_done [3];
  bit in_hold [3];
  int in_gap_percent [3];
  int in_gap_max [3];
  int in_start_stall [3];
  int in_row_stall [3];
  int in_transfers [3];
  longint in_last_transfer [3];
  int early_pass [3];                       // a word taken before this pass entry ended
  longint early_cycle [3];
  bit idle_noise = 0;                       // random sideband and data while valid is low
  bit bwd_noise = 0;                        // random bwd and pass number on words without sof
  bit field_noise = 0;                      // random record bits 63:16 on vec_in
  int stray_pair_entry = -1;                // entry whose stray sof word on cur_rd has a second one behind it

  function automatic bit stream_ready(int stream);
    case (stream)
      CUR: return cur_rd_ready === 1'b1;
      REF: return ref_rd_ready === 1'b1;
      default: return vec_in_ready === 1'b1;
    endcase
  endfunction

  function automatic int row_length(int stream);
    return stream == VEC_IN ? frame_width : plane_words / frame_height;
  endfunction

  function automatic void present_word(int stream);
    int entry;
    int index;
    int pass;
    int word;
    entry = in_entry[stream];
    index = in_word[stream];
    pass = entry_pass[entry];
    in_sof[stream] = 0;
    in_bwd[stream] = bwd_noise ? random_word(stream) % 2 : pass_direction(entry, stream);
    in_number[stream] = bwd_noise ? random_word(stream) % 16 : entry_number[entry][stream];
    if (entry_kind[entry] == KIND_JUNK || index < entry_junk[entry] && entry_kind[entry] == KIND_PASS) begin
      in_data[stream] = random_plane(stream);
    end else begin
      word = entry_kind[entry] == KIND_SOF_ONLY ? 0 : index - entry_junk[entry];
      if (stream == CUR) in_data[stream] = cur_mem[pass * MAX_WORDS + word][127:0];
      else if (stream == REF) in_data[stream] = ref_mem[pass * MAX_WORDS + word][127:0];
      else begin
        in_data[stream] = {64'h0, field_mem[pass * MAX_BLOCKS + word][63:0]};
        if (field_noise) in_data[stream][63:16] = random_plane(stream);
      end
      if (word == 0) begin
        in_sof[stream] = 1;
        in_bwd[stream] = pass_direction(entry, stream);
        in_number[stream] = entry_number[entry][stream];
      end
      if (word != 0 && word == entry_stray[entry][stream]) in_sof[stream] = 1;
      if (entry == stray_pair_entry && stream == CUR && word == entry_stray[entry][stream] + 1) in_sof[stream] = 1;
    end
    in_valid[stream] = 1;
  endfunction

  function automatic int gap_before(int stream);
    int entry;
    int word;
    int gap;
    entry = in_entry[stream];
    gap = 0;
    if (entry_kind[entry] == KIND_PASS) begin
      word = in_word[stream] - entry_junk[entry];
      if (word == 1) gap += in_start_stall[stream];
      if (word > 0 && word % row_length(stream) == 0) gap += in_row_stall[stream];
    end
    if (chance(stream, in_gap_percent[stream])) gap += 1 + random_word(stream) % in_gap_max[stream];
    return gap;
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < 3; s++) begin
      if (in_valid[s] && stream_ready(s)) begin
        if (entry_after[in_entry[s]] >= out_entry && early_pass[s] < 0) begin
          early_pass[s] = entry_after[in_entry[s]];
          early_cycle[s] = core_cycle;
        end
        in_transfers[s]++;
        in_last_transfer[s] = core_cycle;
        in_valid[s] = 0;
        in_gap_done[s] = 0;
        in_word[s]++;
        if (in_word[s] >= entry_length(in_entry[s], s)) begin
          in_entry[s]++;
          in_word[s] = 0;
        end
      end
      if (!in_valid[s] && in_word[s] == 0 && !in_hold[s]) begin
        while (in_entry[s] < entry_count && !entry_streams[in_entry[s]][s]) in_entry[s]++;
      end
      if (!in_valid[s] && in_entry[s] < entry_count && !in_hold[s]) begin
        if (!in_gap_done[s]) begin
          in_wait[s] = gap_before(s);
          in_gap_done[s] = 1;
        end
        if (in_wait[s] > 0) in_wait[s]--;
        else present_word(s);
      end
      if (!in_valid[s] && idle_noise) begin
        in_data[s] = random_plane(s);
        in_sof[s] = random_word(s) % 2;
        in_bwd[s] = random_word(s) % 2;
        in_number[s] = random_word(s) % 16;
      end
    end
  end

  // OUTPUT SINKS
  // A sink may also hold ready low until it has seen valid in the cycle
  // before, or hold it low for long spells that fill the record FIFO.
  bit vec_out_hold = 0;
  int vec_out_stop_entry = -1;              // hold once this pass entry has given
  int vec_out_stop_record = 0;              // this many records
  int vec_out_stall_percent = 0;
  bit vec_out_after_valid = 0;
  int vec_out_spell_every = 0;
  int vec_out_spell_length = 0;
  bit vec_out_seen = 0;
  bit vec_out_take = 0;
  bit plane_hold = 0;
  int plane_stall_percent = 0;
  bit plane_after_valid = 0;
  bit plane_seen = 0;
  bit plane_take = 0;

  always @(posedge core_clk) begin
    vec_out_take = core_powered && !vec_out_hold && !chance(RANDOM_VEC_OUT, vec_out_stall_percent) &&
                   (!vec_out_after_valid || vec_out_seen) &&
                   !(vec_out_spell_every > 0 && core_cycle % vec_out_spell_every < vec_out_spell_length);
    plane_take = core_powered && !plane_hold && !chance(RANDOM_PLANE, plane_stall_percent) &&
                 (!plane_after_valid || plane_seen);
  end

  // Inputs change a quarter period after the edge, as from a register
  // outside, so that a ready that followed valid within a cycle would show.
  always @(posedge core_clk) begin
    #(core_in_delay);
    cur_rd_valid = in_valid[CUR];
    cur_rd_data = in_data[CUR];
    cur_rd_sof = in_sof[CUR];
    cur_rd_bwd = in_bwd[CUR];
    cur_rd_pass = in_number[CUR];
    ref_rd_valid = in_valid[REF];
    ref_rd_data = in_data[REF];
    ref_rd_sof = in_sof[REF];
    ref_rd_bwd = in_bwd[REF];
    ref_rd_pass = in_number[REF];
    vec_in_valid = in_valid[VEC_IN];
    vec_in_data = in_data[VEC_IN][63:0];
    vec_in_sof = in_sof[VEC_IN];
    vec_in_pass = in_number[VEC_IN];
    vec_out_ready = vec_out_take && !(out_entry == vec_out_stop_entry && out_index >= vec_out_stop_record);
    plane_wr_ready = plane_take;
    vec_out_seen = vec_out_valid === 1'b1;
    plane_seen = plane_wr_valid === 1'b1;
  end

  // RECORD CHECKER
  int passes_done = 0;
  int records_total = 0;
  bit check_flat = 0;                       // every record must also be (0, 0) and not occluded

  function automatic string record_text(logic [63:0] record);
    return $sformatf("vx %0d vy %0d cost %0d occ %0d bwd %0d class %0d bx %0d by %0d rsv %0h/%0h/%0h",
                     $signed(record[7:0]), $signed(record[15:8]), record[23:16], record[24],
                     record[25], record[28:26], record[40:32], record[55:48], record[31:29],
                     record[47:41], record[63:56]);
  endfunction

  task automatic take_record(logic [63:0] record, logic sof, logic [3:0] number);
    logic [63:0] expected;
    int pass;
    if (sof === 1'b1 && out_index != 0 && out_entry < out_count && out_may_abort[out_entry]) begin
      $display("pass entry %0d aborted after %0d records", out_entry, out_index);
      for (int s = 0; s < 3; s++) if (early_pass[s] == out_entry) early_pass[s] = -1;
      out_entry++;
      out_index = 0;
    end
    while (out_index == 0 && out_entry < out_count && out_skipped[out_entry]) begin
      $display("pass entry %0d (number %0d) skipped", out_entry, out_number[out_entry]);
      for (int s = 0; s < 3; s++) if (early_pass[s] == out_entry) early_pass[s] = -1;
      out_entry++;
    end
    if (out_entry >= out_count) begin
      fail($sformatf("record beyond the %0d expected passes: %s", out_count, record_text(record)));
      return;
    end
    pass = out_pass[out_entry];
    expected = expected_mem[pass * MAX_BLOCKS + out_index][63:0];
    if (sof !== (out_index == 0)) begin
      fail($sformatf("vec_out_sof %b on record %0d of pass entry %0d", sof, out_index, out_entry));
    end
    if (number !== out_number[out_entry]) begin
      fail($sformatf("vec_out_pass %0d on record %0d of pass entry %0d, expected %0d", number, out_index, out_entry,
                     out_number[out_entry]));
    end
    if (record !== expected) begin
      fail($sformatf("pass entry %0d (pass %0d) record %0d:\n    expected %016h %s\n    got      %016h %s",
                     out_entry, pass, out_index, expected, record_text(expected), record,
                     record_text(record)));
    end
    if (check_flat && (record[15:0] !== 16'h0 || record[24] !== 1'b0)) begin
      fail($sformatf("flat scene gave a moving or occluded block: %s", record_text(record)));
    end
    if (out_index == 0) out_first_cycle[out_entry] = core_cycle;
    out_last_cycle[out_entry] = core_cycle;
    out_index++;
    out_received[out_entry] = out_index;
    records_total++;
    if (out_index == blocks) begin
      for (int s = 0; s < 3; s++) begin
        if (early_pass[s] == out_entry && early_cycle[s] < core_cycle)
          fail($sformatf("stream %0d took a word %0d cycles before pass entry %0d ended", s,
                         core_cycle - early_cycle[s], out_entry));
        if (early_pass[s] == out_entry) early_pass[s] = -1;
      end
      passes_done++;
      out_entry++;
      out_index = 0;
    end
  endtask

  // OUTPUT PROTOCOL
  // Once valid, a word stays with its data until it is taken. A core reset
  // may drop it, and so may a video reset on plane_wr, whose FIFO is flushed.
  bit vec_out_pending = 0;
  logic [68:0] vec_out_last;
  bit plane_pending = 0;
  logic [128:0] plane_last;
  int video_excuse = 0;

  always @(posedge core_clk) begin
    if (!vid_rst_n) video_excuse = 200;
    else if (video_excuse > 0) video_excuse--;
    if (!core_powered) begin
      vec_out_pending = 0;
      plane_pending = 0;
    end else begin

    if (vec_out_pending && !core_held() && core_rst_n && core_high_edges > 2) begin
      if (vec_out_valid !== 1'b1) fail("vec_out_valid fell before its word was taken");
      else if ({vec_out_pass, vec_out_sof, vec_out_data} !== vec_out_last) fail("vec_out word changed before it was taken");
    end
    if (plane_pending && !core_held() && core_rst_n && core_high_edges > 2 && video_excuse == 0) begin
      if (plane_wr_valid !== 1'b1) fail("plane_wr_valid fell before its word was taken");
      else if ({plane_wr_sof, plane_wr_data} !== plane_last) fail("plane_wr word changed before it was taken");
    end
    vec_out_pending = vec_out_valid === 1'b1 && vec_out_ready !== 1'b1;
    vec_out_last = {vec_out_pass, vec_out_sof, vec_out_data};
    plane_pending = plane_wr_valid === 1'b1 && plane_wr_ready !== 1'b1;
    plane_last = {plane_wr_sof, plane_wr_data};

    if (vec_out_valid === 1'b1 && vec_out_ready === 1'b1) take_record(vec_out_data, vec_out_sof, vec_out_pass);
    if (plane_wr_valid === 1'b1 && plane_wr_ready === 1'b1) take_plane_word(plane_wr_data, plane_wr_sof);
    end
  end

  // PORTS DURING RESET
  bit ahb_busy = 0;                         // the master has a transfer on the bus
  int core_held_edges = 0;
  int fabric_held_edges = 0;
  longint core_rise_cycle = -1;
  bit intake_after_reset = 0;

  always @(posedge core_clk) begin
    if (core_powered && core_rst_n && core_high_edges == 1) begin
      core_rise_cycle = core_cycle;
      intake_after_reset = 1;
    end
    if (intake_after_reset && (in_valid[CUR] && cur_rd_ready === 1'b1 || in_valid[REF] && ref_rd_ready === 1'b1 ||
                               in_valid[VEC_IN] && vec_in_ready === 1'b1)) begin
      $display("first input word taken %0d core cycles after the core reset rose", core_cycle - core_rise_cycle + 1);
      intake_after_reset = 0;
    end
    if (core_held()) begin
      core_held_edges++;
      if (cur_rd_ready !== 1'b0 || ref_rd_ready !== 1'b0 || vec_in_ready !== 1'b0)
        fail($sformatf("a stream ready is %b%b%b while the core is in reset", cur_rd_ready, ref_rd_ready, vec_in_ready));
      if (vec_out_valid !== 1'b0 || plane_wr_valid !== 1'b0)
        fail($sformatf("an output valid is %b%b while the core is in reset", vec_out_valid, plane_wr_valid));
    end else if (core_settled()) begin
      if ($isunknown({cur_rd_ready, ref_rd_ready, vec_in_ready, vec_out_valid, plane_wr_valid}))
        fail("a core control output is unknown");
      if (vec_out_valid === 1'b1 && $isunknown({vec_out_sof, vec_out_pass})) fail("vec_out_sof or vec_out_pass is unknown");
      if (plane_wr_valid === 1'b1 && $isunknown(plane_wr_sof)) fail("plane_wr_sof is unknown");
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_held()) fabric_held_edges++;
    if (fabric_held() && !ahb_busy) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b while the fabric side is idle in reset", ahb_hreadyout, ahb_hresp));
    end
    if ((!fabric_rst_n && fabric_low_edges >= (fabric_powered ? 4 : 5) ||
         fabric_fall_armed && fabric_fall_edges >= 4 && fabric_fall_edges <= FABRIC_STRETCH_LAST) && ahb_irq !== 1'b0)
      fail("ahb_irq is not low while the fabric side is in reset");
    if (fabric_settled() && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      fail("an AHB control output is unknown");
  end

  // The readies and irq come from registers, so they change only at an edge
  // of their own clock.
  always @(cur_rd_ready or ref_rd_ready or vec_in_ready) begin
    if ($realtime != last_core_edge && core_powered) fail("a stream ready changed between core_clk edges");
  end

  always @(ahb_irq) begin
    if ($realtime != last_fabric_edge && fabric_powered) fail("ahb_irq changed between fabric_clk edges");
  end

  // LUMA DRIVER
  bit luma_run = 0;
  bit luma_pause = 0;
  bit luma_stop_at_frame = 0;               // stop before the next sof pixel
  int luma_stop_frame = -1;                 // of this frame of the file only, unless -1
  int luma_gap_percent = 0;
  int luma_pos = 0;
  int luma_pass = 0;                        // times round the file
  longint luma_sent = 0;
  bit luma_drive_valid = 0;
  logic [11:0] luma_drive;

  // global frame number of the pixel at luma_pos, -1 before the first sof
  function automatic int luma_frame_next();
    if (luma_frame_of[luma_pos] < 0) return -1;
    return luma_pass * luma_frames + luma_frame_of[luma_pos];
  endfunction

  function automatic bit luma_at_sof();
    return luma_mem[luma_pos][10];
  endfunction

  always @(posedge vid_clk) begin
    luma_drive_valid = 0;
    if (luma_run && luma_stop_at_frame && luma_at_sof() &&
        (luma_stop_frame < 0 || luma_frame_of[luma_pos] == luma_stop_frame)) luma_run = 0;
    if (luma_run && !luma_pause && !chance(RANDOM_LUMA, luma_gap_percent)) begin
      luma_drive = luma_mem[luma_pos][11:0];
      luma_drive_valid = 1;
      luma_sent++;
      luma_pos++;
      if (luma_pos >= luma_count) begin
        luma_pos = luma_first_sof;
        luma_pass++;
      end
    end else if (idle_noise) begin
      luma_drive = random_word(RANDOM_LUMA);
    end
  end

  always @(posedge vid_clk) begin
    #(vid_in_delay);
    luma_valid = luma_drive_valid;
    luma_data = luma_drive[9:0];
    luma_sof = luma_drive[10];
    luma_eol = luma_drive[11];
  end

  // PLANE CHECKER
  // Frames are numbered as the driver sends them, counting every time round
  // the file. A frame below plane_cut_below may end early. After a reset the
  // first sof word taken after plane_resync_time must be plane_resync_frame.
  int plane_frame = -1;
  int plane_word = 0;
  int plane_first_frame = 0;
  int plane_cut_below = 0;
  bit plane_resync = 0;
  int plane_resync_frame = 0;
  realtime plane_resync_time = 0;
  int plane_frames_complete = 0;
  int plane_words_total = 0;
  int plane_frame_taken [MAX_ENTRIES];      // words taken of each frame, for the first frames

  task automatic take_plane_word(logic [127:0] data, logic sof);
    int next;
    int frame;
    logic [128:0] expected;
    if (luma_frames == 0) begin
      fail("plane word with no luma sent");
      return;
    end
    if (sof === 1'b1) begin
      if (plane_frame >= 0 && plane_word < frame_words[plane_frame % luma_frames] && plane_frame >= plane_cut_below)
        fail($sformatf("plane frame %0d ended after %0d of %0d words", plane_frame, plane_word,
                       frame_words[plane_frame % luma_frames]));
      if (plane_resync && $realtime >= plane_resync_time) begin
        next = plane_resync_frame;
        plane_resync = 0;
        // follow the frame before if it was kept, so that one message says so
        if (next > 0 && {sof, data} !== planes_mem[frame_first_word[next % luma_frames]][128:0] &&
            {sof, data} === planes_mem[frame_first_word[(next - 1) % luma_frames]][128:0]) begin
          fail($sformatf("plane frame %0d, which a reset should have cut, was kept", next - 1));
          next = next - 1;
        end
      end else if (plane_frame < 0) begin
        next = plane_first_frame;
      end else begin
        next = plane_frame + 1;
      end
      plane_frame = next;
      plane_word = 0;
    end else if (plane_frame < 0) begin
      fail("plane word without sof before the first frame");
      return;
    end else if (plane_resync && $realtime >= plane_resync_time) begin
      fail($sformatf("plane word of a dropped frame after the reset (frame %0d word %0d)", plane_frame, plane_word));
      return;
    end
    frame = plane_frame % luma_frames;
    if (plane_word >= frame_words[frame]) begin
      fail($sformatf("plane frame %0d has more than %0d words", plane_frame, frame_words[frame]));
      return;
    end
    expected = planes_mem[frame_first_word[frame] + plane_word][128:0];
    if ({sof, data} !== expected) begin
      fail($sformatf("plane frame %0d word %0d:\n    expected sof %b %032h\n    got      sof %b %032h",
                     plane_frame, plane_word, expected[128], expected[127:0], sof, data));
    end
    plane_word++;
    plane_words_total++;
    if (plane_frame < MAX_ENTRIES) plane_frame_taken[plane_frame] = plane_word;
    if (plane_word == frame_words[frame]) plane_frames_complete++;
  endtask

  // frames from this one on must arrive whole
  function automatic void plane_cut_until(int frame);
    if (frame > plane_cut_below) plane_cut_below = frame;
  endfunction

  // AHB-LITE MASTER
  // A sequence of single transfers runs back to back, each address phase
  // beside the data phase of the one before.
  int transfer_count;
  bit transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_addr [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0] transfer_size [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  bit transfer_error [MAX_TRANSFERS];
  longint transfer_done_cycle [MAX_TRANSFERS];
  bit hready_low = 0;                       // another slave holds the bus
  bit hwdata_late = 1;                      // write data settles late in its data phase

  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

  function automatic void transfer_clear();
    transfer_count = 0;
  endfunction

  function automatic void transfer_add(bit write, logic [11:0] addr, logic [31:0] data);
    transfer_write[transfer_count] = write;
    transfer_addr[transfer_count] = addr;
    transfer_wdata[transfer_count] = data;
    transfer_size[transfer_count] = 3'b010;
    transfer_rdata[transfer_count] = 'x;
    transfer_error[transfer_count] = 0;
    transfer_count++;
  endfunction

  function automatic void bus_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
  endfunction

  // When aligned is set, the caller stands just after a fabric_clk edge and
  // the first address phase is driven at once.
  task automatic ahb_run(bit aligned = 0);
    int next;
    int data_op;
    int error_cycles;
    int waits;
    next = 0;
    data_op = -1;
    error_cycles = 0;
    waits = 0;
    ahb_busy = 1;
    if (!aligned) begin
      @(posedge fabric_clk);
      #(fabric_in_delay);
    end
    forever begin
      if (next < transfer_count) begin
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = transfer_addr[next];
        ahb_hwrite = transfer_write[next];
        ahb_hsize = transfer_size[next];
      end else begin
        bus_idle();
      end
      // Write data that changes after the falling edge shows a register
      // that takes it on the wrong edge.
      if (data_op >= 0 && transfer_write[data_op] && !hwdata_late) ahb_hwdata = transfer_wdata[data_op];
      else ahb_hwdata = random_word(RANDOM_TEST);
      if (data_op >= 0 && transfer_write[data_op] && hwdata_late) begin
        #(fabric_period * 0.8 - fabric_in_delay);
        ahb_hwdata = transfer_wdata[data_op];
      end
      @(posedge fabric_clk);
      if (data_op >= 0) begin
        if (ahb_hreadyout === 1'b1) begin
          transfer_rdata[data_op] = ahb_hrdata;
          transfer_done_cycle[data_op] = fabric_cycle;
          if (error_cycles == 1) begin
            if (ahb_hresp !== 1'b1) fail("ERROR response: second cycle without hresp");
            transfer_error[data_op] = 1;
          end else if (ahb_hresp !== 1'b0) begin
            fail($sformatf("ERROR response to %h in a single cycle", transfer_addr[data_op]));
            transfer_error[data_op] = 1;
          end
          data_op = -1;
          error_cycles = 0;
          waits = 0;
        end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          if (error_cycles != 0) fail("ERROR response longer than two cycles");
          error_cycles++;
        end else begin
          fail($sformatf("wait state or unknown response (hreadyout %b hresp %b) to %h",
                         ahb_hreadyout, ahb_hresp, transfer_addr[data_op]));
          waits++;
          if (waits > 8) begin
            fail("AHB transfer never completes");
            data_op = -1;
            next = transfer_count;
          end
        end
      end
      if (ahb_hready === 1'b1 && next < transfer_count && data_op < 0) begin
        data_op = next;
        next++;
      end
      #(fabric_in_delay);
      if (next >= transfer_count && data_op < 0) break;
    end
    bus_idle();
    ahb_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    transfer_clear();
    transfer_add(1, addr, data);
    ahb_run();
    if (transfer_error[0] != expect_error)
      fail($sformatf("write of %h to %h: response %s, expected %s", data, addr,
                     transfer_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    transfer_clear();
    transfer_add(0, addr, 0);
    ahb_run();
    data = transfer_rdata[0];
    if (transfer_error[0] != expect_error)
      fail($sformatf("read of %h: response %s, expected %s", addr, transfer_error[0] ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  function automatic string reg_name(logic [11:0] addr);
    case (addr)
      CTRL: return "CTRL";
      FRAME_SIZE: return "FRAME_SIZE";
      PENALTY_LO: return "PENALTY_LO";
      PENALTY_HI: return "PENALTY_HI";
      OCCLUSION: return "OCCLUSION";
      SEED: return "SEED";
      STATUS: return "STATUS";
      EVENTS: return "EVENTS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      ID: return "ID";
      default: return $sformatf("%h", addr);
    endcase
  endfunction

  // every register but STATUS at its reset value
  task automatic expect_reset_values(string what);
    expect_reg(CTRL, 32'hFFFF_FFFF, 32'h0, {what, ": CTRL"});
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, FRAME_SIZE_RESET, {what, ": FRAME_SIZE"});
    expect_reg(PENALTY_LO, 32'hFFFF_FFFF, PENALTY_LO_RESET, {what, ": PENALTY_LO"});
    expect_reg(PENALTY_HI, 32'hFFFF_FFFF, PENALTY_HI_RESET, {what, ": PENALTY_HI"});
    expect_reg(OCCLUSION, 32'hFFFF_FFFF, OCCLUSION_RESET, {what, ": OCCLUSION"});
    expect_reg(SEED, 32'hFFFF_FFFF, SEED_RESET, {what, ": SEED"});
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h0, {what, ": EVENTS"});
    expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, {what, ": IRQ_ENABLE"});
    expect_reg(ID, 32'hFFFF_FF00, 32'h4D4D_0100, {what, ": ID"});
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS, status);
  endtask

  // With space set, each write travels to the core as a set of its own.
  int settings_writes = 0;

  task automatic setting_write(logic [11:0] addr, logic [31:0] data, int space);
    ahb_write(addr, data);
    settings_writes++;
    if (space > 0) fabric_cycles(space);
  endtask

  task automatic configure(bit enable, int space = 0);
    setting_write(FRAME_SIZE, case_frame_size, space);
    setting_write(PENALTY_LO, case_penalty_lo, space);
    setting_write(PENALTY_HI, case_penalty_hi, space);
    setting_write(OCCLUSION, case_occlusion, space);
    setting_write(SEED, case_seed, space);
    setting_write(CTRL, {31'h0, enable}, space);
  endtask

  task automatic check_id();
    logic [31:0] id;
    ahb_read(ID, id);
    if (id[31:8] !== 24'h4D4D01) fail($sformatf("ID reads %h, expected 4D4D01nn", id));
    if (int'(id[7:0]) != case_lanes) begin
      $display("ERROR ID gives LANES %0d but the cases in tests/cases were made for LANES %0d; regenerate them",
               id[7:0], case_lanes);
      errors++;
      finish_bench();
    end
    if (id[7:0] < 24 || id[7:0] > 40 || id[0]) fail($sformatf("LANES %0d is outside 24 to 40 or odd", id[7:0]));
  endtask

  // WAITS
  task automatic wait_passes(int count, int limit_cycles);
    longint limit;
    limit = core_cycle + limit_cycles;
    while (passes_done < count && core_cycle < limit) @(posedge core_clk);
    if (passes_done < count) begin
      fail($sformatf("watchdog: %0d of %0d passes done after %0d cycles (entry %0d at record %0d, inputs %0d/%0d/%0d words)",
                     passes_done, count, limit_cycles, out_entry, out_index, in_transfers[CUR],
                     in_transfers[REF], in_transfers[VEC_IN]));
      finish_bench();
    end
  endtask

  function automatic int pass_limit();
    return 400 * blocks + 20000;
  endfunction

  task automatic wait_records(int entry, int count, int limit_cycles = 0);
    longint limit;
    limit = core_cycle + (limit_cycles > 0 ? limit_cycles : pass_limit());
    while ((out_entry < entry || out_entry == entry && out_index < count) && core_cycle < limit)
      @(posedge core_clk);
    if (core_cycle >= limit) begin
      fail($sformatf("watchdog: record %0d of pass entry %0d never came", count, entry));
      finish_bench();
    end
  endtask

  // no input word is taken for a while
  task automatic expect_no_intake(int cycles, string what);
    int taken_before [3];
    for (int s = 0; s < 3; s++) taken_before[s] = in_transfers[s];
    core_cycles(cycles);
    for (int s = 0; s < 3; s++) begin
      if (in_transfers[s] != taken_before[s])
        fail($sformatf("%s: stream %0d took %0d words", what, s, in_transfers[s] - taken_before[s]));
    end
  endtask

  task automatic wait_event(int bit_number, int limit_cycles, string what);
    logic [31:0] events;
    int tries;
    tries = 0;
    do begin
      ahb_read(EVENTS, events);
      tries++;
    end while (!events[bit_number] && tries < limit_cycles / 2);
    if (!events[bit_number]) fail($sformatf("%s: EVENTS bit %0d never set (EVENTS %h)", what, bit_number, events));
  endtask

  task automatic wait_plane_frames(int count, int limit_cycles);
    longint limit;
    limit = core_cycle + limit_cycles;
    while (plane_frames_complete < count && core_cycle < limit) @(posedge core_clk);
    if (plane_frames_complete < count) begin
      fail($sformatf("watchdog: %0d of %0d plane frames complete", plane_frames_complete, count));
      finish_bench();
    end
  endtask

  // luma stopped at a frame boundary, every frame whole
  task automatic drain_luma();
    int last;
    luma_stop_at_frame = 1;
    while (luma_run) @(posedge vid_clk);
    last = luma_frame_next() - 1;
    core_cycles(400);
    if (plane_frame != last || plane_word != frame_words[last % luma_frames])
      fail($sformatf("plane output stopped at frame %0d word %0d, the last frame sent was %0d",
                     plane_frame, plane_word, last));
    luma_stop_at_frame = 0;
  endtask

  task automatic start_luma(int gap_percent);
    luma_gap_percent = gap_percent;
    luma_stop_at_frame = 0;
    luma_pause = 0;
    luma_run = 1;
  endtask

  // STATUS AND EVENTS
  task automatic check_status_after(int pass_count, bit last_backward, string what);
    logic [31:0] status;
    fabric_cycles(40);
    read_status(status);
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS.CONFIGURED clear (%h)", what, status));
    if (status[1] !== 1'b0) fail($sformatf("%s: STATUS.PASS_ACTIVE set (%h)", what, status));
    if (status[2] !== last_backward) fail($sformatf("%s: STATUS.LAST_BACKWARD %b, expected %b", what, status[2], last_backward));
    if (status[31:16] !== pass_count[15:0]) fail($sformatf("%s: STATUS.PASS_COUNT %0d, expected %0d", what, status[31:16], pass_count));
    if (status[7:3] !== 5'h0) fail($sformatf("%s: STATUS reserved bits set (%h)", what, status));
  endtask

  task automatic clear_events();
    ahb_write(EVENTS, EVENTS_ALL);
  endtask

  // RESET TASKS
  // The port falls and rises between edges and stays low for 40 ns.
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    #40.0;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
  endtask

  // COMMON PARTS OF THE RUNS
  // A case may follow another in the same run once its passes are done.
  int case_done_before;

  task automatic start_case(string name, int repeats);
    case_done_before = passes_done;
    load_case(name);
    check_id();
    configure(1);
    for (int r = 0; r < repeats; r++) begin
      for (int p = 0; p < case_passes; p++) add_pass(p);
    end
  endtask

  task automatic finish_case(string name, int repeats);
    wait_passes(case_done_before + repeats * case_passes, (repeats * case_passes) * pass_limit());
    check_status_after(case_done_before + repeats * case_passes, case_bwd[case_passes - 1], name);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, {name, ": EVENTS after the passes"});
  endtask

  task automatic run_case(string name, int repeats);
    start_case(name, repeats);
    finish_case(name, repeats);
  endtask

  // FIELD STORE INTAKE
  // vec_out is held once block rows 0 to done - 1 have left, and the engine
  // then stops within block row done, well short of its end. Field rows up
  // to done + 3 may replace the rows that those block rows looked up, so the
  // store must stop at max(6, done + 4) rows and the skid buffer at two more
  // records, or at the whole field.
  task automatic check_held_intake(int entry, int done, int taken_before, string what);
    int expected;
    int taken;
    vec_out_stop_entry = entry;
    vec_out_stop_record = done * frame_width;
    wait_records(entry, done * frame_width);
    core_cycles(1500);
    expected = (done > 2 ? done + 4 : 6) * frame_width + 2;
    if (expected > blocks) expected = blocks;
    taken = in_transfers[VEC_IN] - taken_before;
    $display("%s: %0d vec_in records taken with vec_out held after %0d block rows, %0d expected (the last %0d cycles earlier)",
             what, taken, done, expected, core_cycle - in_last_transfer[VEC_IN]);
    if (taken != expected)
      fail($sformatf("%s: vec_in took %0d records with vec_out held after %0d block rows, expected %0d", what, taken,
                     done, expected));
    if (expected < blocks && vec_in_valid !== 1'b1) fail($sformatf("%s: no vec_in record on offer after the stall", what));
    if (vec_in_valid === 1'b1 && vec_in_ready !== 1'b0)
      fail($sformatf("%s: vec_in_ready is %b after the stall", what, vec_in_ready));
  endtask

  function automatic void set_stream_gaps(int percent, int longest);
    for (int s = 0; s < 3; s++) begin
      in_gap_percent[s] = percent;
      in_gap_max[s] = longest;
    end
  endfunction

  // RUNS
  task automatic test_workload();
    int worst;
    int per_block;
    logic [31:0] status;
    load_luma();
    start_luma(0);
    run_case("texture", 1);
    worst = 0;
    for (int e = 0; e < out_count; e++) begin
      per_block = int'((out_last_cycle[e] - out_first_cycle[e] + blocks - 2) / (blocks - 1));
      $display("pass entry %0d (%s): %0d cycles from first to last record, %0d a block", e,
               case_bwd[out_pass[e]] ? "backward" : "forward", out_last_cycle[e] - out_first_cycle[e], per_block);
      if (per_block > worst) worst = per_block;
    end
    $display("FIGURE cycles_per_block %0d", worst);
    if (worst > 128) fail($sformatf("%0d cycles a block, more than 128", worst));
    read_status(status);
    $display("STATUS.LOOP_MAX %0d", status[15:8]);
    if (status[15:8] > 16) fail($sformatf("STATUS.LOOP_MAX %0d, more than 16", status[15:8]));
    drain_luma();
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, "workload: EVENTS at the end");
  endtask

  task automatic test_case_run(string name);
    if (name == "flat") check_flat = 1;
    if (name == "pan") set_stream_gaps(10, 4);
    if (name == "fastpan") vec_out_stall_percent = 10;
    if (name == "occlusion") begin
      int taken_before;
      int first;
      int rows_done [4] = '{0, 2, 3, 4};

      // field store intake at each step, inputs without gaps in the forward pass
      taken_before = in_transfers[VEC_IN];
      first = out_count;
      vec_out_stop_entry = first;
      vec_out_stop_record = 0;
      start_case(name, 1);
      foreach (rows_done[i]) check_held_intake(first, rows_done[i], taken_before, {name, " forward"});
      set_stream_gaps(10, 3);
      foreach (rows_done[i]) check_held_intake(first + 1, rows_done[i], taken_before + blocks, {name, " backward"});

      vec_out_stop_entry = -1;
      vec_out_stall_percent = 10;
      vec_out_after_valid = 1;
      finish_case(name, 1);
    end else begin
      run_case(name, 1);
    end
    if (name == "fastpan") run_case("wide", 1);
    if (name == "pan") run_case("reach", 1);
  endtask

  // random stalls, junk words and noise on every stream
  task automatic test_edges();
    set_stream_gaps(40, 6);
    vec_out_stall_percent = 40;
    plane_stall_percent = 40;
    idle_noise = 1;
    bwd_noise = 1;
    field_noise = 1;
    load_case("edges");
    check_id();
    configure(1);
    add_entry(KIND_JUNK, 0, 5);
    add_pass(0);
    add_pass(1);
    entry_junk[entry_count - 1] = 3;
    add_pass(1);
    add_pass(0);
    wait_passes(4, 4 * pass_limit());
    check_status_after(4, 0, "edges");
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, "edges: EVENTS");
    run_case("narrow", 1);
  endtask

  // stalls at pass start and row changes
  task automatic test_stalls();
    set_stream_gaps(20, 5);
    vec_out_stall_percent = 20;
    in_start_stall[VEC_IN] = 900;
    in_row_stall[VEC_IN] = 400;
    in_row_stall[CUR] = 150;
    in_row_stall[REF] = 250;
    vec_out_spell_every = 3000;
    vec_out_spell_length = 600;
    load_case("pan");
    check_id();
    configure(1);
    add_pass(0);
    add_pass(1);
    add_pass(1);
    add_pass(0);

    // settings changed and restored in the middle of pass entry 1
    wait_records(1, blocks / 2);
    vec_out_hold = 1;
    ahb_write(FRAME_SIZE, 32'h0003_0005);
    ahb_write(PENALTY_LO, 32'h3F3F_3F3F);
    ahb_write(PENALTY_HI, 32'h0101_0101);
    ahb_write(OCCLUSION, 32'h0);
    ahb_write(SEED, 32'h1234);
    fabric_cycles(60);
    vec_out_hold = 0;
    core_cycles(300);
    configure(1);

    wait_passes(4, 4 * pass_limit() + 10 * blocks * 400);
    check_status_after(4, 0, "stalls");
  endtask

  // core reset alone, in a forward pass and between passes
  task automatic test_core_reset();
    logic [31:0] data;
    load_luma();
    load_case("occlusion");
    check_id();
    start_luma(0);
    configure(1, 40);
    $display("%0d setting writes before the first core reset", settings_writes);
    add_pass(0);
    add_pass(1);
    add_pass(0);
    wait_records(0, blocks / 3);

    // the plane frame in flight may be cut, the next one after the pause is whole
    luma_pause = 1;
    vid_cycles(2);
    plane_cut_until(luma_frame_next() + 1);
    out_may_abort[0] = 1;
    fork
      pulse_core_reset();
      begin
        fabric_cycles(6);
        expect_reg(CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read during a core reset");
      end
    join
    // The drivers still offer their words, so this checks that nothing is
    // taken in the first two cycles after the rise.
    core_cycles(100);
    plane_resync = 1;
    plane_resync_frame = luma_at_sof() ? luma_frame_next() : luma_frame_next() + 1;
    plane_resync_time = $realtime;
    luma_pause = 0;
    wait_passes(2, 3 * pass_limit());
    check_status_after(2, 0, "after a core reset in a forward pass");

    // odd number of writes, reset between passes
    setting_write(SEED, case_seed, 40);
    $display("%0d setting writes before the second core reset", settings_writes);
    luma_pause = 1;
    vid_cycles(2);
    plane_cut_until(luma_frame_next() + 1);
    pulse_core_reset();
    core_cycles(100);
    plane_resync = 1;
    plane_resync_frame = luma_at_sof() ? luma_frame_next() : luma_frame_next() + 1;
    plane_resync_time = $realtime;
    luma_pause = 0;
    add_pass(1);
    add_pass(0);
    wait_passes(4, 3 * pass_limit());
    check_status_after(2, 0, "after a core reset between passes");

    // core out of reset with the fabric side held, so no set arrives
    luma_pause = 1;
    vid_cycles(2);
    plane_cut_until(luma_frame_next() + 1);
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    pulse_core_reset();
    add_pass(1);
    expect_no_intake(1500, "core out of reset, fabric side in reset");
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1;
    fabric_cycles(4);
    expect_no_intake(1500, "fabric reset values sent, ENABLE clear");
    expect_reset_values("after the fabric reset");
    expect_reg(STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS after the reset set arrived");
    plane_resync = 1;
    plane_resync_frame = luma_at_sof() ? luma_frame_next() : luma_frame_next() + 1;
    plane_resync_time = $realtime;
    luma_pause = 0;
    configure(1);
    wait_passes(5, 2 * pass_limit());
    drain_luma();
    test_broad_cut();
    test_slipped_streams();
    test_short_core_reset();
  endtask

  // A frame wider than 256 blocks refills reference slots from its third
  // block row on, which needs the row count of the oldest block. The pass
  // is checked into that row and then cut by a core reset.
  task automatic test_broad_cut();
    int entry;
    int records_wanted;
    longint limit;
    load_case("broad");
    check_id();
    configure(1);
    add_pass(0);
    entry = out_count - 1;
    out_may_abort[entry] = 1;
    records_wanted = 2 * frame_width + 8;
    wait_records(entry, records_wanted, 130 * records_wanted + 20000);
    pulse_core_reset();

    // the core drops the rest of the pass while it looks for sof
    limit = core_cycle + 20000;
    while ((in_entry[CUR] < entry_count || in_entry[REF] < entry_count || in_entry[VEC_IN] < entry_count) &&
           core_cycle < limit) @(posedge core_clk);
    if (core_cycle >= limit) fail("the rest of the cut pass was not dropped after the core reset");
    core_cycles(200);
    if (out_entry != entry || out_index < records_wanted)
      fail($sformatf("cut pass: %0d records of entry %0d, expected at least %0d of entry %0d", out_index,
                     out_entry, records_wanted, entry));
    $display("pass entry %0d cut after %0d records", entry, out_index);
    for (int s = 0; s < 3; s++) if (early_pass[s] == entry) early_pass[s] = -1;
    out_entry++;
    out_index = 0;
    expect_reg(STATUS, 32'hFFFF_0003, 32'h0000_0001, "STATUS after the cut pass");
  endtask

  // STREAMS APART AFTER A CORE RESET
  // The streams that are not held deliver the sof word of pass N before the
  // reset, and every driver then goes on from where it was. The core sees
  // some streams at pass N and the others at N + 1, and must skip N.
  task automatic slip_across_reset(bit hold_cur, bit hold_ref, bit hold_vec_in, string what);
    bit held [3];
    int taken [3];
    int skipped_row;
    int done_before;
    bit waiting;
    longint limit;
    held = '{hold_cur, hold_ref, hold_vec_in};
    clear_events();
    for (int s = 0; s < 3; s++) begin
      in_hold[s] = held[s];
      taken[s] = in_transfers[s];
    end
    done_before = passes_done;
    add_pass(0);
    skipped_row = out_count - 1;
    add_pass(1);
    limit = core_cycle + 5000;
    do begin
      @(posedge core_clk);
      waiting = 0;
      for (int s = 0; s < 3; s++) if (!held[s] && in_transfers[s] == taken[s]) waiting = 1;
    end while (waiting && core_cycle < limit);
    if (waiting) fail($sformatf("%s: a sof word of pass %0d was not taken", what, out_number[skipped_row]));
    core_cycles(20);
    for (int s = 0; s < 3; s++) begin
      if (held[s] && in_transfers[s] != taken[s]) fail($sformatf("%s: held stream %0d took a word", what, s));
    end
    out_skipped[skipped_row] = 1;
    pulse_core_reset();
    for (int s = 0; s < 3; s++) in_hold[s] = 0;
    wait_passes(done_before + 1, 3 * pass_limit());
    fabric_cycles(20);
    expect_reg(EVENTS, 32'hFFFF_FFFF, (32'h1 << EVENT_PASS_DONE) | (32'h1 << EVENT_PASS_MISMATCH) |
               (32'h1 << EVENT_CORE_RESET), {what, ": EVENTS"});
  endtask

  task automatic test_slipped_streams();
    load_case("edges");
    check_id();
    configure(1);
    slip_across_reset(0, 1, 1, "ref_rd and vec_in behind");
    slip_across_reset(1, 1, 0, "vec_in ahead");
    slip_across_reset(1, 0, 1, "ref_rd ahead");
  endtask

  // pixels before the next sof pixel, from the one the driver sends next
  function automatic int pixels_to_sof();
    int pos;
    int count;
    pos = luma_pos;
    count = 0;
    while (!luma_mem[pos][10] && count < luma_count) begin
      count++;
      pos++;
      if (pos >= luma_count) pos = luma_first_sof;
    end
    return count;
  endfunction

  // SHORT CORE RESET
  // A pulse that one edge catches must reach every domain, with no register
  // write after it: the settings come back and the plane frame is cut.
  task automatic test_short_core_reset();
    int row;
    int frame;
    int done_before;
    fabric_cycles(40);
    clear_events();
    start_luma(0);
    add_pass(0);
    row = out_count - 1;
    add_pass(1);
    wait_records(row, blocks / 3);

    // a word of the frame out and its end well away
    while (!(luma_frame_of[luma_pos] >= 0 && luma_pos >= luma_frame_start[luma_frame_of[luma_pos]] + 70 &&
             pixels_to_sof() >= 40)) @(posedge vid_clk);
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    out_may_abort[row] = 1;
    done_before = passes_done;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime + 1.8 * core_period;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    if (out_entry != row) fail($sformatf("short core reset: pass entry %0d ended before the reset", row));
    check_core_stretch();

    wait_passes(done_before + 1, 3 * pass_limit());
    check_status_after(1, case_bwd[1], "after a short core reset");
    expect_reg(EVENTS, 32'hFFFF_FFFF, (32'h1 << EVENT_PASS_DONE) | (32'h1 << EVENT_CORE_RESET),
               "EVENTS after a short core reset");
    drain_luma();
    $display("plane frame %0d cut after %0d of %0d words", frame, plane_frame_taken[frame],
             frame_words[frame % luma_frames]);
  endtask

  task automatic check_core_stretch();
    longint limit;
    int stretch;
    limit = core_cycle + 2000;
    while (core_ready_edge < 0 && core_cycle < limit) @(posedge core_clk);
    if (core_pulse_edges != 1) fail($sformatf("short core reset: %0d edges saw the pulse, not one", core_pulse_edges));
    if (core_ready_delay < 0) begin
      fail("no stream ready rose after a long core reset, so the stretch cannot be measured");
    end else if (core_ready_edge < 0) begin
      fail("no stream ready rose within 2000 cycles of a short core reset");
    end else begin
      stretch = int'(core_ready_edge - core_reset_edge) - core_ready_delay;
      $display("core reset held %0d cycles after a one-edge pulse (first ready %0d cycles after the reset, %0d after a long one)",
               stretch, core_ready_edge - core_reset_edge, core_ready_delay);
      if (stretch < 32) fail($sformatf("core reset held only %0d cycles after a one-edge pulse, not 32", stretch));
    end
  endtask

  // fabric reset alone, in a pass and between passes
  task automatic test_fabric_reset();
    logic [31:0] data;
    load_case("edges");
    check_id();
    configure(1, 30);
    ahb_write(IRQ_ENABLE, EVENTS_ALL);

    // mismatch, then a pass with a stray sof
    add_entry(KIND_SOF_ONLY, 1, 0);
    entry_bwd_given[entry_count - 1] = 1;
    entry_bwd[entry_count - 1][CUR] = 0;
    entry_bwd[entry_count - 1][REF] = 1;
    add_pass(0);
    entry_stray[entry_count - 1][REF] = 17;
    wait_passes(1, 2 * pass_limit());
    fabric_cycles(40);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h15, "events before the fabric reset");
    if (ahb_irq !== 1'b1) fail("irq low with events enabled before the fabric reset");

    // reset in the middle of pass entry 1, with vec_out held so it stays active
    add_pass(1);
    wait_records(1, blocks / 3);
    vec_out_hold = 1;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    fabric_cycles(6);
    // a transfer addressed in reset
    transfer_clear();
    transfer_add(1, SEED, 32'h0000_1111);
    ahb_run();
    if (!transfer_error[0]) fail("write during a fabric reset got OKAY");
    #20.0;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1;
    transfer_clear();
    transfer_add(1, IRQ_ENABLE, 32'h0000_001F);
    ahb_run(1);
    if (!transfer_error[0]) fail("write in the first cycle after a fabric reset got OKAY");
    expect_reset_values("after a fabric reset in a pass");
    if (ahb_irq !== 1'b0) fail("irq high after a fabric reset");
    vec_out_hold = 0;
    wait_passes(2, 2 * pass_limit());
    fabric_cycles(40);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, "PASS_DONE after the fabric reset");
    if (ahb_irq !== 1'b0) fail("irq high with IRQ_ENABLE at its reset value");

    // the reset set holds ENABLE clear, so the next pass waits
    add_pass(0);
    expect_no_intake(1500, "after a fabric reset, ENABLE at its reset value");
    settings_writes = 0;
    configure(1, 30);
    setting_write(PENALTY_HI, case_penalty_hi, 30);
    $display("%0d setting writes before the second fabric reset", settings_writes);
    wait_passes(3, 2 * pass_limit());

    // between passes, after an odd number of writes
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    #40.0;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1;
    fabric_cycles(40);
    add_pass(1);
    expect_no_intake(1500, "after a second fabric reset");
    expect_reset_values("after a fabric reset between passes");
    configure(1);
    wait_passes(4, 2 * pass_limit());
    check_status_after(4, 1, "after the fabric resets");
    test_short_fabric_reset();
    access_into_reset(0, "read");
    access_into_reset(1, "write");
    test_settings_reset();
  endtask

  // SHORT FABRIC RESET
  // One edge catches each pulse, and the logic stays in reset for 12 cycles
  // from the second edge. A write is addressed in the first, second and
  // later cycles of the reset, one pulse each, until one is answered OKAY.
  // Every write up to the twelfth cycle must be refused and leave SEED alone.
  task automatic short_fabric_pulse();
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1;
  endtask

  task automatic test_short_fabric_reset();
    int refused;
    bit okay;
    ahb_write(IRQ_ENABLE, 32'h1 << EVENT_PASS_DONE);
    ahb_write(SEED, 32'h0000_1234);
    fabric_cycles(2);
    if (ahb_irq !== 1'b1) fail("irq low with PASS_DONE set and enabled");
    refused = 0;
    okay = 0;
    for (int cycle = 1; cycle <= 16 && !okay; cycle++) begin
      short_fabric_pulse();
      fabric_cycles(cycle);
      #(fabric_in_delay);
      transfer_clear();
      transfer_add(1, SEED, 32'h0000_5555);
      ahb_run(1);
      okay = !transfer_error[0];
      if (!okay) refused = cycle;
      fabric_cycles(16);
      if (!okay) expect_reg(SEED, 32'hFFFF_FFFF, SEED_RESET, $sformatf("SEED after a write refused in reset cycle %0d", cycle));
    end
    $display("fabric reset refused accesses for %0d cycles after a one-edge pulse", refused);
    if (refused < 12)
      fail($sformatf("write addressed in cycle %0d of a stretched fabric reset got OKAY", refused + 1));
    short_fabric_pulse();
    fabric_cycles(16);
    expect_reset_values("after a short fabric reset");
  endtask

  // ACCESS INTO A FABRIC RESET
  // The address phase is the last cycle before the reset reaches the logic,
  // at the second edge after the fall, so the data phase is in reset.
  task automatic access_into_reset(bit write, string what);
    ahb_write(SEED, 32'h0000_5A3C);
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 0;
    @(posedge fabric_clk);
    #(fabric_in_delay);
    transfer_clear();
    transfer_add(write, SEED, 32'h0000_1111);
    ahb_run(1);
    if (!transfer_error[0]) fail($sformatf("%s addressed in the last cycle before a fabric reset got OKAY", what));
    if (!write && transfer_rdata[0] === 32'h0000_5A3C) fail("read addressed just before a fabric reset returned data");
    #40.0;
    @(posedge fabric_clk);
    #(fabric_period * 0.3);
    fabric_rst_n = 1;
    fabric_cycles(4);
    expect_reg(SEED, 32'hFFFF_FFFF, SEED_RESET, {what, " addressed just before a fabric reset: SEED"});
  endtask

  // SETTINGS SET IN A FABRIC RESET
  // The write is addressed after edge base + 4, so its data phase ends at
  // base + 6 and its set starts at base + 7, edge s. The port falls after
  // edge base + 5 + offset, which puts edge 2 at s + offset. Each case waits
  // for a base edge that gives the core edge after s a chosen phase.
  // Every bus access of a case goes through a few calls of ahb_run, because
  // the simulator copies a task into each place that calls it.
  localparam int SWEEP_WRITE_EDGE = 4;
  localparam int SWEEP_IDLE = 0;            // ENABLE clear in the core copy, the write sets it
  localparam int SWEEP_RUNNING = 1;         // a pass held by vec_out, the write changes FRAME_SIZE
  localparam int SWEEP_CORE = 2;            // as idle, with a core reset before edge s
  localparam int SWEEP_AFTER = 3;           // the first transfer accepted after the reset is a write
  localparam int SWEEP_CASES = 38;
  localparam logic [31:0] SWEEP_OTHER_SIZE = 32'h0003_0004;

  int sweep_cases = 0;
  int sweep_passes = 0;                     // passes that the sweep expects to have run
  real sweep_phase;

  function automatic real core_phase_after(realtime edge_time);
    int period_ps;
    int offset_ps;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    offset_ps = $rtoi((edge_time - last_core_edge) * 1000.0 + 0.5) % period_ps;
    return (period_ps - offset_ps) / 1000.0;
  endfunction

  task automatic wait_sweep_base(real target);
    real distance;
    do begin
      @(posedge fabric_clk);
      sweep_phase = core_phase_after($realtime + (SWEEP_WRITE_EDGE + 3) * fabric_period);
      distance = sweep_phase > target ? sweep_phase - target : target - sweep_phase;
    end while (distance > 0.04);
  endtask

  task automatic wait_pass_done(int count, int limit_cycles, output bit done);
    longint limit;
    limit = core_cycle + limit_cycles;
    while (passes_done < count && core_cycle < limit) @(posedge core_clk);
    done = passes_done >= count;
  endtask

  // exact words and records of one pass of the loaded case
  function automatic void check_pass_size(int cur_before, int ref_before, int vec_in_before, int records_before,
                                          string what);
    int cur;
    int ref_words;
    int vec_in;
    int records;
    cur = in_transfers[CUR] - cur_before;
    ref_words = in_transfers[REF] - ref_before;
    vec_in = in_transfers[VEC_IN] - vec_in_before;
    records = records_total - records_before;
    if (cur != plane_words || ref_words != plane_words || vec_in != blocks || records != blocks)
      fail($sformatf("%s: %0d, %0d and %0d words taken and %0d records given, expected %0d, %0d, %0d and %0d",
                     what, cur, ref_words, vec_in, records, plane_words, plane_words, blocks, blocks));
  endfunction

  function automatic void add_case_settings(bit enable);
    transfer_add(1, FRAME_SIZE, case_frame_size);
    transfer_add(1, PENALTY_LO, case_penalty_lo);
    transfer_add(1, PENALTY_HI, case_penalty_hi);
    transfer_add(1, OCCLUSION, case_occlusion);
    transfer_add(1, SEED, case_seed);
    transfer_add(1, CTRL, {31'h0, enable});
  endfunction

  function automatic void expect_all_okay(string what);
    for (int i = 0; i < transfer_count; i++)
      if (transfer_error[i]) fail($sformatf("%s: transfer %0d to %s refused", what, i, reg_name(transfer_addr[i])));
  endfunction

  // The reads run back to back from the end of the reset. Reads refused in
  // reset come first, then 0 until the first copy, which shows CONFIGURED.
  function automatic void check_status_poll(bit active, string what);
    bit okay_seen;
    bit copy_seen;
    okay_seen = 0;
    copy_seen = 0;
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_error[i]) begin
        if (okay_seen) fail($sformatf("%s: STATUS read %0d refused after an OKAY read", what, i));
      end else begin
        okay_seen = 1;
        if (transfer_rdata[i][7:3] !== 5'h0 || $isunknown(transfer_rdata[i])) begin
          fail($sformatf("%s: STATUS read %0d gave %h", what, i, transfer_rdata[i]));
        end else if (!copy_seen && transfer_rdata[i] !== 32'h0) begin
          copy_seen = 1;
          if (transfer_rdata[i][0] !== 1'b1)
            fail($sformatf("%s: first STATUS copy after the reset %h, without CONFIGURED", what, transfer_rdata[i]));
          if (active && transfer_rdata[i][1] !== 1'b1)
            fail($sformatf("%s: first STATUS copy after the reset %h, without PASS_ACTIVE", what, transfer_rdata[i]));
        end else if (copy_seen && transfer_rdata[i][0] !== 1'b1) begin
          fail($sformatf("%s: STATUS read %0d gave %h after a copy with CONFIGURED", what, i, transfer_rdata[i]));
        end
      end
    end
    if (!copy_seen) fail($sformatf("%s: STATUS still 0 after %0d reads from the end of the reset", what, transfer_count));
  endfunction

  // every setting register, EVENTS and IRQ_ENABLE at reset, PASS_DONE aside
  // unless a core reset came, and STATUS with only CONFIGURED of its flags
  function automatic void check_reset_reads(bit core_reset, string what);
    logic [31:0] expected [9];
    logic [31:0] mask [9];
    expected = '{32'h0, FRAME_SIZE_RESET, PENALTY_LO_RESET, PENALTY_HI_RESET, OCCLUSION_RESET, SEED_RESET, 32'h0,
                 32'h0, 32'h1};
    mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
             core_reset ? 32'hFFFF_FFFF : 32'hFFFF_FFFE, 32'hFFFF_FFFF, core_reset ? 32'hFFFF_FFFF : 32'h0000_0003};
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_error[i] || (transfer_rdata[i] & mask[i]) !== (expected[i] & mask[i]))
        fail($sformatf("%s: %s reads %h, expected %h (mask %h)", what, reg_name(transfer_addr[i]), transfer_rdata[i],
                       expected[i], mask[i]));
    end
  endfunction

  task automatic settings_reset_case(int kind, int offset, int length, real target);
    string what;
    string extra;
    bit running;
    bit error_expected;
    bit pass_expected;
    bit done;
    int write_edge;
    int reset_edge;
    int cur_before;
    int ref_before;
    int vec_in_before;
    int records_before;
    bit write_error [MAX_TRANSFERS];
    int write_count;
    longint limit;
    realtime start_time;
    realtime edge1_time;

    case (kind)
      SWEEP_RUNNING: extra = ", pass running";
      SWEEP_CORE: extra = ", core reset";
      SWEEP_AFTER: extra = ", writes from the rise";
      default: extra = "";
    endcase
    what = $sformatf("settings reset case %0d (offset %0d, reset %0d cycles%s)", sweep_cases, offset, length, extra);
    running = kind == SWEEP_RUNNING;
    error_expected = offset <= -2;
    pass_expected = offset >= 0 && (kind == SWEEP_IDLE) || kind == SWEEP_AFTER;
    write_edge = kind == SWEEP_AFTER ? length + 1 : SWEEP_WRITE_EDGE;
    reset_edge = kind == SWEEP_AFTER ? 1 : SWEEP_WRITE_EDGE + 1 + offset;
    cur_before = in_transfers[CUR];
    ref_before = in_transfers[REF];
    vec_in_before = in_transfers[VEC_IN];
    records_before = records_total;

    // the case's settings, ENABLE set only under a running pass
    vec_out_hold = running;
    transfer_clear();
    add_case_settings(running);
    ahb_run();
    expect_all_okay(what);
    fabric_cycles(12);
    if (kind != SWEEP_AFTER) add_pass(sweep_cases % 2);
    if (running) begin
      limit = core_cycle + 3000;
      while ((in_transfers[CUR] - cur_before < plane_words || in_transfers[REF] - ref_before < plane_words ||
              in_transfers[VEC_IN] - vec_in_before < blocks) && core_cycle < limit) @(posedge core_clk);
      if (core_cycle >= limit) fail({what, ": the held pass did not take its inputs"});
    end else if (kind != SWEEP_AFTER) begin
      expect_no_intake(40, {what, ": ENABLE clear before the write"});
    end
    if (kind == SWEEP_CORE) begin
      luma_pause = 1;
      vid_cycles(2);
      plane_cut_until(luma_frame_next() + 1);
    end

    // write and reset
    transfer_clear();
    if (kind == SWEEP_AFTER) begin
      transfer_add(1, PENALTY_LO, case_penalty_lo);
      add_case_settings(1);
    end else if (running) begin
      transfer_add(1, FRAME_SIZE, SWEEP_OTHER_SIZE);
    end else begin
      transfer_add(1, CTRL, 32'h1);
    end
    wait_sweep_base(target);
    start_time = $realtime + (SWEEP_WRITE_EDGE + 3) * fabric_period;
    fork
      begin
        fabric_cycles(write_edge);
        #(fabric_in_delay);
        ahb_run(1);
        write_count = transfer_count;
        for (int i = 0; i < transfer_count; i++) write_error[i] = transfer_error[i];
      end
      begin
        fabric_cycles(reset_edge);
        #(fabric_period * 0.3);
        fabric_rst_n = 0;
        @(posedge fabric_clk);
        edge1_time = $realtime;
        fabric_cycles(length - 1);
        #(fabric_period * 0.3);
        fabric_rst_n = 1;
      end
      if (kind == SWEEP_CORE) begin
        fabric_cycles(SWEEP_WRITE_EDGE + 1);
        pulse_core_reset();
      end
    join
    for (int i = 0; i < write_count; i++) begin
      if (write_error[i] != (kind == SWEEP_AFTER ? i == 0 : error_expected))
        fail($sformatf("%s: write %0d got %s", what, i, write_error[i] ? "ERROR" : "OKAY"));
    end
    if (kind != SWEEP_AFTER && (edge1_time + fabric_period - start_time - offset * fabric_period > 0.01 ||
                                edge1_time + fabric_period - start_time - offset * fabric_period < -0.01))
      fail($sformatf("%s: edge 2 at %0t, set start at %0t", what, edge1_time + fabric_period, start_time));
    transfer_clear();
    for (int i = 0; i < 32; i++) transfer_add(0, STATUS, 0);
    ahb_run();
    check_status_poll(running, what);

    // outcome of the set
    if (kind == SWEEP_AFTER) begin
      add_pass(sweep_cases % 2);
    end
    if (pass_expected || running) begin
      vec_out_hold = 0;
      wait_pass_done(sweep_passes + 1, 3000, done);
      if (!done) begin
        fail($sformatf("%s: no pass on the set that started at edge s, core edge %0.3f ns after it", what,
                       sweep_phase));
      end else begin
        sweep_passes++;
        check_pass_size(cur_before, ref_before, vec_in_before, records_before, what);
      end
    end else if (passes_done != sweep_passes) begin
      fail($sformatf("%s: a pass ran on a set that the reset cut off", what));
      sweep_passes = passes_done;
    end
    $display("%s: core edge %0.3f ns after edge s, write %s, %0d passes", what, sweep_phase,
             write_error[write_count - 1] ? "ERROR" : "OKAY", passes_done);

    // reset values, and a pass only once ENABLE is written
    if (kind != SWEEP_AFTER) begin
      if (out_entry >= out_count) add_pass(sweep_cases % 2);
      expect_no_intake(400, {what, ": after the reset values"});
      if (kind == SWEEP_CORE) begin
        plane_resync = 1;
        plane_resync_frame = luma_at_sof() ? luma_frame_next() : luma_frame_next() + 1;
        plane_resync_time = $realtime;
        luma_pause = 0;
      end
      transfer_clear();
      transfer_add(0, CTRL, 0);
      transfer_add(0, FRAME_SIZE, 0);
      transfer_add(0, PENALTY_LO, 0);
      transfer_add(0, PENALTY_HI, 0);
      transfer_add(0, OCCLUSION, 0);
      transfer_add(0, SEED, 0);
      transfer_add(0, EVENTS, 0);
      transfer_add(0, IRQ_ENABLE, 0);
      transfer_add(0, STATUS, 0);
      ahb_run();
      check_reset_reads(kind == SWEEP_CORE, what);
      cur_before = in_transfers[CUR];
      ref_before = in_transfers[REF];
      vec_in_before = in_transfers[VEC_IN];
      records_before = records_total;
      transfer_clear();
      add_case_settings(1);
      ahb_run();
      expect_all_okay(what);
      wait_pass_done(sweep_passes + 1, 4000, done);
      if (!done) begin
        fail($sformatf("%s: no pass after ENABLE was written", what));
        finish_bench();
      end
      sweep_passes++;
      check_pass_size(cur_before, ref_before, vec_in_before, records_before, {what, ", pass after the reset"});
    end
    sweep_cases++;
  endtask

  // Each offset runs with a one-cycle pulse and a long reset, with the core
  // edge after edge s at phases spread over the core period. Offset 0 runs
  // again with that edge early and late in the period.
  task automatic test_settings_reset();
    int kinds [SWEEP_CASES];
    int offsets [SWEEP_CASES];
    int lengths [SWEEP_CASES];
    real targets [SWEEP_CASES];
    int count;
    int running_offsets [4] = '{-2, 0, 2, 6};
    count = 0;
    for (int offset = -3; offset <= 10; offset++) begin
      for (int i = 0; i < 2; i++) begin
        kinds[count] = SWEEP_IDLE;
        offsets[count] = offset;
        lengths[count] = i == 0 ? 1 : 40;
        targets[count] = core_period * (0.1 + 0.8 * (((count * 5) % 8) + 0.5) / 8);
        count++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      kinds[count] = SWEEP_IDLE;
      offsets[count] = 0;
      lengths[count] = i % 2 == 0 ? 1 : 40;
      targets[count] = core_period * (i < 2 ? 0.2 : 0.85);
      count++;
    end
    for (int i = 0; i < 4; i++) begin
      kinds[count] = SWEEP_RUNNING;
      offsets[count] = running_offsets[i];
      lengths[count] = i % 2 == 0 ? 1 : 40;
      targets[count] = core_period * (0.2 + 0.2 * i);
      count++;
    end
    kinds[count] = SWEEP_CORE;
    offsets[count] = 0;
    lengths[count] = 40;
    targets[count] = core_period * 0.5;
    count++;
    kinds[count] = SWEEP_AFTER;
    offsets[count] = 0;
    lengths[count] = 40;
    targets[count] = core_period * 0.5;
    count++;

    load_luma();
    load_case("tiny");
    check_id();
    start_luma(20);
    plane_stall_percent = 20;
    set_stream_gaps(10, 3);
    sweep_passes = passes_done;
    for (int i = 0; i < count; i++) settings_reset_case(kinds[i], offsets[i], lengths[i], targets[i]);

    // the core reset cut a frame, so frames must flow again before the drain
    wait_plane_frames(plane_frames_complete + 2, 40000);
    drain_luma();
    $display("settings reset: %0d cases, %0d passes", sweep_cases, passes_done);
  endtask

  // video reset alone, mid frame and just before a sof pixel
  task automatic test_video_reset();
    logic [31:0] data;
    int frame;
    load_luma();
    load_case("flat");
    check_id();
    configure(1);
    ahb_write(IRQ_ENABLE, 32'h08);
    idle_noise = 1;
    plane_stall_percent = 20;
    add_pass(0);
    add_pass(1);
    start_luma(20);

    // mid frame 1, pixels keep coming through the reset
    while (!(luma_frame_next() == 1 && luma_pos > luma_frame_start[1] + 60)) @(posedge vid_clk);
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 0;
    #45.0;
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 1;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime;
    // an access addressed in the first fabric cycle after the rise
    transfer_clear();
    transfer_add(0, CTRL, 0);
    ahb_run(1);
    if (transfer_error[0] || transfer_rdata[0] !== 32'h1) fail("CTRL read after a video reset failed");
    wait_event(EVENT_VIDEO_RESET, 200, "video reset");
    if (ahb_irq !== 1'b1) fail("irq low with VIDEO_RESET enabled");
    clear_events();
    wait_plane_frames(plane_frames_complete + 3, 40000);

    // A sof pixel in the first cycle after the rise is still in reset, so its
    // whole frame must be dropped.
    luma_gap_percent = 0;
    luma_stop_at_frame = 1;
    while (luma_run) @(posedge vid_clk);
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    core_cycles(200);
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 0;
    #45.0;
    @(posedge vid_clk);
    #(vid_period * 0.1);
    luma_stop_at_frame = 0;
    luma_run = 1;
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 1;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime;
    luma_gap_percent = 20;
    wait_event(EVENT_VIDEO_RESET, 200, "second video reset");
    wait_plane_frames(plane_frames_complete + 3, 40000);
    drain_luma();
    if (plane_frame < frame + 1) fail("no frame after the second video reset");
    if (plane_frame_taken[frame] != 0) fail($sformatf("frame %0d, whose sof pixel came in reset, was not dropped", frame));

    // A pulse that one edge catches holds the video side in reset for eight
    // cycles from the second edge, so a sof pixel sampled at the tenth edge
    // after the fall, in the last of them, is dropped with its frame.
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 0;
    @(posedge vid_clk);
    #(vid_period * 0.35);
    vid_rst_n = 1;
    vid_cycles(7);
    #(vid_period * 0.1);
    luma_gap_percent = 0;
    luma_run = 1;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime;
    wait_event(EVENT_VIDEO_RESET, 200, "short video reset");
    wait_plane_frames(plane_frames_complete + 2, 40000);
    drain_luma();
    if (plane_frame_taken[frame] != 0) fail($sformatf("frame %0d, whose sof pixel came in a stretched reset, was not dropped", frame));
    wait_passes(2, 3 * pass_limit());
    check_status_after(2, 1, "video resets");
  endtask

  // register map, events and irq
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] saved;
    logic [11:0] rw_addr [6];
    logic [31:0] rw_mask [6];

    load_case("edges");

    // reset values
    expect_reset_values("after power-up");
    expect_reg(STATUS, 32'hFFFF_FFFE, 32'h0, "STATUS after power-up");
    check_id();
    fabric_cycles(40);
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS with the reset set taken");

    // widths of the read-write registers
    rw_addr = '{CTRL, PENALTY_LO, PENALTY_HI, OCCLUSION, SEED, IRQ_ENABLE};
    rw_mask = '{32'h1, 32'h3F3F_3F3F, 32'h3F3F_3F3F, 32'h1FF, 32'hFFFF, 32'h7F};
    foreach (rw_addr[i]) begin
      ahb_write(rw_addr[i], 32'hFFFF_FFFF);
      expect_reg(rw_addr[i], 32'hFFFF_FFFF, rw_mask[i], {reg_name(rw_addr[i]), " all ones"});
      ahb_write(rw_addr[i], 32'hA5A5_A5A5);
      expect_reg(rw_addr[i], 32'hFFFF_FFFF, rw_mask[i] & 32'hA5A5_A5A5, {reg_name(rw_addr[i]), " A5"});
      ahb_write(rw_addr[i], 32'h5A5A_5A5A);
      expect_reg(rw_addr[i], 32'hFFFF_FFFF, rw_mask[i] & 32'h5A5A_5A5A, {reg_name(rw_addr[i]), " 5A"});
      ahb_write(rw_addr[i], 32'h0);
      expect_reg(rw_addr[i], 32'hFFFF_FFFF, 32'h0, {reg_name(rw_addr[i]), " zero"});
    end

    // FRAME_SIZE keeps each field within its range
    ahb_write(FRAME_SIZE, 32'hFFFF_FFFF);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h00C8_0140, "FRAME_SIZE all ones");
    ahb_write(FRAME_SIZE, 32'h0);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h0001_0001, "FRAME_SIZE zero");
    ahb_write(FRAME_SIZE, 32'h00C9_0141);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h00C8_0140, "FRAME_SIZE 321 x 201");
    ahb_write(FRAME_SIZE, 32'h00C8_0190);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h00C8_0140, "FRAME_SIZE 400 x 200");
    ahb_write(FRAME_SIZE, 32'hFF01_FE01);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h0001_0001, "FRAME_SIZE 1 x 1 with high bits");
    ahb_write(FRAME_SIZE, 32'h00C7_013F);
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h00C7_013F, "FRAME_SIZE 319 x 199");

    // read-only and unused addresses
    ahb_write(SEED, 32'h0000_5A5A);
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(ID, 32'h0);
    ahb_write(12'h028, 32'hFFFF_FFFF);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_write(12'h418, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(12'h028, 32'hFFFF_FFFF, 32'h0, "unused 028");
    expect_reg(12'h02C, 32'hFFFF_FFFF, 32'h0, "unused 02C");
    expect_reg(12'h418, 32'hFFFF_FFFF, 32'h0, "unused 418");
    expect_reg(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unused FFC");
    expect_reg(ID, 32'hFFFF_FF00, 32'h4D4D_0100, "ID after a write");
    expect_reg(STATUS, 32'hFFFF_FF00, 32'h0, "STATUS after a write");
    expect_reg(SEED, 32'hFFFF_FFFF, 32'h5A5A, "SEED after unused writes");
    expect_reg(FRAME_SIZE, 32'hFFFF_FFFF, 32'h00C7_013F, "FRAME_SIZE after unused writes");

    // haddr[1:0] and hsize are ignored
    ahb_write(12'h013, 32'h0000_0123);
    expect_reg(OCCLUSION, 32'hFFFF_FFFF, 32'h123, "OCCLUSION written at 013");
    expect_reg(12'h016, 32'hFFFF_FFFF, 32'h5A5A, "SEED read at 016");
    transfer_clear();
    transfer_add(1, SEED, 32'h0000_C3C3);
    transfer_size[0] = 3'b000;
    transfer_add(0, 12'h015, 0);
    transfer_size[1] = 3'b001;
    ahb_run();
    if (transfer_rdata[1] !== 32'hC3C3) fail($sformatf("byte-size write and half-word read of SEED gave %h", transfer_rdata[1]));

    // a read right after a write sees the new value
    transfer_clear();
    transfer_add(1, PENALTY_LO, 32'h0102_0304);
    transfer_add(0, PENALTY_LO, 0);
    transfer_add(1, PENALTY_LO, 32'h0506_0708);
    transfer_add(1, PENALTY_HI, 32'h0A0B_0C0D);
    transfer_add(0, PENALTY_LO, 0);
    transfer_add(0, PENALTY_HI, 0);
    ahb_run();
    if (transfer_rdata[1] !== 32'h0102_0304) fail($sformatf("read after write gave %h", transfer_rdata[1]));
    if (transfer_rdata[4] !== 32'h0506_0708 || transfer_rdata[5] !== 32'h0A0B_0C0D)
      fail($sformatf("back-to-back reads gave %h %h", transfer_rdata[4], transfer_rdata[5]));

    // ignored transfers (hsel low, IDLE, cancelled while hready is low)
    @(posedge fabric_clk);
    #(fabric_in_delay);
    ahb_hsel = 0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = OCCLUSION;
    @(posedge fabric_clk);
    #(fabric_in_delay);
    ahb_hwdata = 32'h0000_0077;
    ahb_hsel = 1;
    ahb_htrans = 2'b00;
    ahb_haddr = OCCLUSION;
    @(posedge fabric_clk);
    #(fabric_in_delay);
    ahb_hwdata = 32'h0000_0066;
    hready_low = 1;
    ahb_htrans = 2'b10;
    @(posedge fabric_clk);
    #(fabric_in_delay);
    hready_low = 0;
    bus_idle();
    ahb_hwdata = 32'h0000_0055;
    @(posedge fabric_clk);
    #(fabric_in_delay);
    ahb_hwdata = 32'h0000_0044;
    fabric_cycles(2);
    expect_reg(OCCLUSION, 32'hFFFF_FFFF, 32'h123, "OCCLUSION after ignored transfers");

    // no intake with ENABLE clear
    ahb_write(IRQ_ENABLE, 32'h0);
    configure(0);
    add_entry(KIND_JUNK, 0, 4);
    add_pass(0);
    expect_no_intake(800, "ENABLE clear");

    // junk dropped and STATUS in a pass
    ahb_write(CTRL, 32'h1);
    wait_records(0, blocks / 2);
    vec_out_hold = 1;
    fabric_cycles(40);
    expect_reg(STATUS, 32'h0000_0007, 32'h0000_0003, "STATUS in a forward pass");
    vec_out_hold = 0;
    wait_passes(1, pass_limit());
    check_status_after(1, 0, "first pass");
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, "EVENTS after the first pass");

    // disagreeing bwd bits
    add_entry(KIND_SOF_ONLY, 0, 0);
    entry_bwd_given[entry_count - 1] = 1;
    entry_bwd[entry_count - 1][CUR] = 1;
    entry_bwd[entry_count - 1][REF] = 0;
    add_pass(1);
    wait_records(1, blocks / 2);
    vec_out_hold = 1;
    fabric_cycles(40);
    expect_reg(STATUS, 32'h0000_0007, 32'h0000_0007, "STATUS in a backward pass");
    vec_out_hold = 0;
    wait_passes(2, pass_limit());
    check_status_after(2, 1, "after a direction mismatch");
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h05, "EVENTS after a direction mismatch");

    // RW1C
    ahb_write(EVENTS, 32'h0);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h05, "EVENTS after writing 0");
    ahb_write(EVENTS, 32'h1 << EVENT_DIRECTION_MISMATCH);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h01, "EVENTS after clearing DIRECTION_MISMATCH");

    // a stray sof on each stream in turn
    for (int s = 0; s < 3; s++) begin
      clear_events();
      add_pass(s % 2);
      entry_stray[entry_count - 1][s] = s == VEC_IN ? frame_width + 3 : 11 + s;
      wait_passes(3 + s, pass_limit());
      fabric_cycles(40);
      expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h11, $sformatf("EVENTS after a stray sof on stream %0d", s));
    end

    // irq masking
    test_irq();

    // set wins over clear
    test_set_wins();
    test_clear_meets_event();

    // pass numbers seven ahead and eight behind, no reset
    add_entry(KIND_SOF_ONLY, 0, 0);
    only_stream(CUR);
    add_entry(KIND_SOF_ONLY, 0, 0);
    only_stream(REF);
    number_last(entry_number[entry_count - 2][CUR] + 4'd8);
    add_pass(0);
    number_last(entry_number[entry_count - 3][CUR] + 4'd7);
    wait_passes(6, pass_limit());
    fabric_cycles(40);
    expect_reg(EVENTS, 32'hFFFF_FFFF, (32'h1 << EVENT_PASS_DONE) | (32'h1 << EVENT_PASS_MISMATCH),
               "EVENTS after pass numbers seven apart");
    irq_step(IRQ_ENABLE, 32'h1 << EVENT_PASS_MISMATCH, 1, "enable PASS_MISMATCH");
    irq_step(EVENTS, 32'h1 << EVENT_PASS_MISMATCH, 0, "clear PASS_MISMATCH");
    ahb_write(IRQ_ENABLE, 32'h0);

    // ENABLE cleared in a pass
    clear_events();
    add_pass(0);
    add_pass(1);
    wait_records(6, blocks / 3);
    ahb_write(CTRL, 32'h0);
    wait_passes(7, pass_limit());
    expect_no_intake(1000, "ENABLE cleared during the pass before");
    ahb_write(CTRL, 32'h1);
    wait_passes(8, pass_limit());
    check_status_after(8, 1, "after ENABLE was cleared in a pass");

    test_passes_apart();
    test_back_to_back_sets();
  endtask

  // BACK-TO-BACK SETTING WRITES
  // The second of two writes in consecutive transfers falls in the cycle in
  // which the set of the first starts, so only a following set can carry it.
  // A longer burst must also leave the core with its last values. Each pass
  // starts 12 fabric cycles after the last write, the bound for a write to
  // reach the core.
  task automatic test_back_to_back_sets();
    int done_before;
    done_before = passes_done;
    clear_events();

    fabric_cycles(20);
    transfer_clear();
    transfer_add(1, FRAME_SIZE, 32'h0002_0003);
    transfer_add(1, FRAME_SIZE, case_frame_size);
    ahb_run();
    fabric_cycles(20);
    transfer_clear();
    transfer_add(1, PENALTY_LO, 32'h3F3F_3F3F);
    transfer_add(1, PENALTY_LO, case_penalty_lo);
    ahb_run();
    fabric_cycles(12);
    add_pass(0);
    wait_passes(done_before + 1, pass_limit());

    fabric_cycles(20);
    transfer_clear();
    transfer_add(1, CTRL, 32'h0);
    transfer_add(1, FRAME_SIZE, 32'h0002_0003);
    transfer_add(1, PENALTY_LO, 32'h3F3F_3F3F);
    transfer_add(1, PENALTY_HI, 32'h0000_0000);
    transfer_add(1, OCCLUSION, 32'h0000_0000);
    transfer_add(1, SEED, ~case_seed);
    transfer_add(1, CTRL, 32'h1);
    transfer_add(1, FRAME_SIZE, case_frame_size);
    transfer_add(1, PENALTY_LO, case_penalty_lo);
    transfer_add(1, PENALTY_HI, case_penalty_hi);
    transfer_add(1, OCCLUSION, case_occlusion);
    transfer_add(1, SEED, case_seed);
    ahb_run();
    fabric_cycles(12);
    add_pass(1);
    wait_passes(done_before + 2, pass_limit());
    fabric_cycles(20);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h1 << EVENT_PASS_DONE, "EVENTS after back-to-back setting writes");
  endtask

  // PASS NUMBERS APART
  // Each stream starts lead passes after the first number, so the streams
  // behind deliver passes that the others never send. Every sof comparison
  // that finds numbers apart drops the sof words of the streams behind, and
  // the streams meet at the pass of the one furthest ahead, which is the
  // first that all three deliver and must match the model. The passes that
  // are dropped carry the other pass of the case, with the direction of the
  // one that runs, so that only their numbers tell them apart.
  task automatic passes_apart(int lead_cur, int lead_ref, int lead_vec_in);
    int lead [3];
    int furthest;
    int pass;
    int done_before;
    string what;
    lead = '{lead_cur, lead_ref, lead_vec_in};
    furthest = 0;
    foreach (lead[s]) if (lead[s] > furthest) furthest = lead[s];
    pass = furthest % case_passes;
    what = $sformatf("cur_rd, ref_rd and vec_in %0d, %0d and %0d passes on", lead_cur, lead_ref, lead_vec_in);
    clear_events();
    done_before = passes_done;
    for (int k = 0; k < furthest; k++) begin
      add_pass((pass + 1) % case_passes);
      for (int s = 0; s < 3; s++) entry_streams[entry_count - 1][s] = lead[s] <= k;
      entry_bwd_given[entry_count - 1] = 1;
      entry_bwd[entry_count - 1] = '{case_bwd[pass], case_bwd[pass]};
      out_skipped[out_count - 1] = 1;
    end
    add_pass(pass);
    wait_passes(done_before + 1, pass_limit());
    fabric_cycles(20);
    expect_reg(EVENTS, 32'hFFFF_FFFF, (32'h1 << EVENT_PASS_DONE) | (32'h1 << EVENT_PASS_MISMATCH), {what, ": EVENTS"});
  endtask

  task automatic test_passes_apart();
    load_case("small");
    check_id();
    configure(1);
    for (int offset = 2; offset <= 6; offset++) begin
      // each stream behind the other two
      passes_apart(0, offset, offset);
      passes_apart(offset, 0, offset);
      passes_apart(offset, offset, 0);

      // one stream ahead of the other two
      passes_apart(offset % 3 == 0 ? offset : 0, offset % 3 == 1 ? offset : 0, offset % 3 == 2 ? offset : 0);
    end

    // all three apart
    passes_apart(0, 2, 5);
    passes_apart(6, 0, 3);
    check_status_after(passes_done, case_bwd[out_pass[out_count - 1]], "after pass numbers apart");
  endtask

  // irq is sampled just after the edge that ends a write's data phase, where
  // it must still be old, and one edge later.
  task automatic irq_step(logic [11:0] addr, logic [31:0] data, bit expected, string what);
    transfer_clear();
    transfer_add(1, addr, data);
    ahb_run();
    #0.1;
    if (ahb_irq === expected) fail($sformatf("%s: irq changed with the register", what));
    @(posedge fabric_clk);
    #0.1;
    if (ahb_irq !== expected) fail($sformatf("%s: irq %b one cycle after the write, expected %b", what, ahb_irq, expected));
  endtask

  task automatic test_irq();
    logic [31:0] events;
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_read(EVENTS, events);
    if (events !== 32'h11) fail($sformatf("EVENTS %h before the irq test", events));
    fabric_cycles(2);
    if (ahb_irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    irq_step(IRQ_ENABLE, 32'h7E, 1, "enable FRAMING and the clear events");
    irq_step(IRQ_ENABLE, 32'h6E, 0, "enable only clear events");
    irq_step(IRQ_ENABLE, 32'h01, 1, "enable PASS_DONE");
    irq_step(EVENTS, 32'h01, 0, "clear PASS_DONE");
    irq_step(IRQ_ENABLE, 32'h10, 1, "enable FRAMING");
    irq_step(EVENTS, 32'h10, 0, "clear FRAMING");
    ahb_write(IRQ_ENABLE, 32'h0);
  endtask

  // A lone DIRECTION_MISMATCH event against a clearing write at many offsets.
  // With reads back to back around the write, an event that reads 0 just
  // before the write and 1 just after it arrived with the write and won.
  task automatic test_set_wins();
    int arrive;
    int before_write;
    int seen_before;
    int seen_after;
    int survived_clash;
    int lost;
    logic [31:0] final_events;
    bit seen [MAX_TRANSFERS];
    int sequence_length;

    // the event's delay, in reads from its sof words
    clear_events();
    fabric_cycles(4);
    transfer_clear();
    for (int i = 0; i < 24; i++) transfer_add(0, EVENTS, 0);
    fork
      ahb_run();
      begin
        fabric_cycles(1);
        add_entry(KIND_SOF_ONLY, 0, 0);
        entry_bwd_given[entry_count - 1] = 1;
        entry_bwd[entry_count - 1][CUR] = 0;
        entry_bwd[entry_count - 1][REF] = 1;
      end
    join
    arrive = -1;
    for (int i = 0; i < 24; i++) if (arrive < 0 && transfer_rdata[i][EVENT_DIRECTION_MISMATCH]) arrive = i;
    if (arrive < 0) begin
      fail("DIRECTION_MISMATCH never arrived");
      return;
    end

    survived_clash = 0;
    lost = 0;
    for (int trial = 0; trial < 24; trial++) begin
      before_write = arrive - 3 + trial % 6;
      if (before_write < 1) before_write = 1;
      clear_events();
      fabric_cycles(4 + trial % 3);
      transfer_clear();
      for (int i = 0; i < before_write; i++) transfer_add(0, EVENTS, 0);
      transfer_add(1, EVENTS, 32'h1 << EVENT_DIRECTION_MISMATCH);
      for (int i = 0; i < 6; i++) transfer_add(0, EVENTS, 0);
      fork
        ahb_run();
        begin
          fabric_cycles(1);
          #(0.3 * (trial % 4));
          add_entry(KIND_SOF_ONLY, 0, 0);
          entry_bwd_given[entry_count - 1] = 1;
          entry_bwd[entry_count - 1][CUR] = 0;
          entry_bwd[entry_count - 1][REF] = 1;
        end
      join
      sequence_length = transfer_count;
      for (int i = 0; i < transfer_count; i++) seen[i] = transfer_rdata[i][EVENT_DIRECTION_MISMATCH] === 1'b1 && !transfer_write[i];
      fabric_cycles(30);
      ahb_read(EVENTS, final_events);
      if (verbose) begin
        string line;
        line = "";
        for (int i = 0; i < sequence_length; i++) line = {line, i == before_write ? "W" : (seen[i] ? "1" : "0")};
        $display("set-wins trial %0d: %s final %b", trial, line, final_events[EVENT_DIRECTION_MISMATCH]);
      end
      seen_before = seen[before_write - 1];
      seen_after = seen[before_write + 1];
      if (seen_before && final_events[EVENT_DIRECTION_MISMATCH]) fail("DIRECTION_MISMATCH not cleared by its write");
      if (!seen_before && seen_after) survived_clash++;
      if (!seen_before && !final_events[EVENT_DIRECTION_MISMATCH]) lost++;
    end
    $display("set-wins sweep: %0d events met their clearing write and stayed, %0d were cleared unseen", survived_clash, lost);
    if (survived_clash == 0) fail("no event that met its clearing write stayed set (set must win)");
    clear_events();
  endtask

  // CLEAR AGAINST A NEW EVENT, IRQ
  // DIRECTION_MISMATCH is set and enabled, so ahb_irq is high, and a write
  // clears it while a second mismatch arrives near the same edge. The reads
  // back to back after the write place the arrival. At the write's own edge
  // the bit stays set and ahb_irq must not fall. One edge later ahb_irq must
  // be low for exactly one cycle.
  task automatic irq_mismatch_entry();
    add_entry(KIND_SOF_ONLY, 0, 0);
    entry_bwd_given[entry_count - 1] = 1;
    entry_bwd[entry_count - 1][CUR] = 0;
    entry_bwd[entry_count - 1][REF] = 1;
  endtask

  task automatic test_clear_meets_event();
    int arrive;
    int before_write;
    int low_cycles;
    int same_edge;
    int next_edge;
    bit seen [MAX_TRANSFERS];
    logic [31:0] events;

    // the event's delay, in reads from its sof words
    clear_events();
    fabric_cycles(4);
    transfer_clear();
    for (int i = 0; i < 24; i++) transfer_add(0, EVENTS, 0);
    fork
      ahb_run();
      begin
        fabric_cycles(1);
        irq_mismatch_entry();
      end
    join
    arrive = -1;
    for (int i = 0; i < 24; i++) if (arrive < 0 && transfer_rdata[i][EVENT_DIRECTION_MISMATCH]) arrive = i;
    if (arrive < 0) begin
      fail("clear against a new event: DIRECTION_MISMATCH never arrived");
      return;
    end
    ahb_write(IRQ_ENABLE, 32'h1 << EVENT_DIRECTION_MISMATCH);

    same_edge = 0;
    next_edge = 0;
    for (int trial = 0; trial < 8; trial++) begin
      before_write = arrive - 2 + trial % 2;
      if (before_write < 1) before_write = 1;
      fabric_cycles(30);
      ahb_read(EVENTS, events);
      if (!events[EVENT_DIRECTION_MISMATCH] || ahb_irq !== 1'b1) begin
        fail($sformatf("clear against a new event, trial %0d: EVENTS %h and irq %b before the write", trial, events,
                       ahb_irq));
        continue;
      end
      transfer_clear();
      for (int i = 0; i < before_write; i++) transfer_add(0, EVENTS, 0);
      transfer_add(1, EVENTS, 32'h1 << EVENT_DIRECTION_MISMATCH);
      for (int i = 0; i < 6; i++) transfer_add(0, EVENTS, 0);
      low_cycles = 0;
      fork
        ahb_run();
        begin
          fabric_cycles(1);
          #(0.3 * (trial % 4));
          irq_mismatch_entry();
        end
        repeat (before_write + 12) begin
          @(posedge fabric_clk);
          #0.1;
          if (ahb_irq !== 1'b1) low_cycles++;
        end
      join
      for (int i = 0; i < transfer_count; i++) seen[i] = transfer_rdata[i][EVENT_DIRECTION_MISMATCH] === 1'b1;
      if (verbose) $display("clear against a new event, trial %0d: reads after the write %b%b, irq low %0d cycles", trial,
                            seen[before_write + 1], seen[before_write + 2], low_cycles);
      if (seen[before_write + 1]) begin
        same_edge++;
        if (low_cycles != 0)
          fail($sformatf("clear against a new event, trial %0d: event at the clearing edge, irq low %0d cycles", trial,
                         low_cycles));
      end else if (seen[before_write + 2]) begin
        next_edge++;
        if (low_cycles != 1)
          fail($sformatf("clear against a new event, trial %0d: event one edge after the clear, irq low %0d cycles", trial,
                         low_cycles));
      end
      ahb_read(EVENTS, events);
      if (!events[EVENT_DIRECTION_MISMATCH]) irq_mismatch_entry();
    end
    $display("clear against a new event: %0d at the clearing edge, %0d one edge later", same_edge, next_edge);
    if (same_edge == 0 || next_edge == 0) fail("clear against a new event: the sweep missed the clearing edge or the next");
    ahb_write(IRQ_ENABLE, 32'h0);
    fabric_cycles(30);
    clear_events();
  endtask

  // plane generator and FIFO overflow
  task automatic test_luma();
    int frame;
    int first_frame_words;
    logic [31:0] events;
    longint limit;
    load_luma();
    case_lanes = luma_lanes;
    check_id();
    idle_noise = 1;
    plane_stall_percent = 30;
    plane_after_valid = 1;
    start_luma(30);
    wait_plane_frames(2 * luma_frames, 100000);
    plane_after_valid = 0;

    // ready held low from a frame's sof pixel until EVENTS shows the overflow
    plane_stall_percent = 0;
    luma_gap_percent = 0;
    luma_stop_frame = 0;
    luma_stop_at_frame = 1;
    while (luma_run) @(posedge vid_clk);
    luma_stop_at_frame = 0;
    luma_stop_frame = -1;
    frame = luma_frame_next();
    core_cycles(300);
    plane_hold = 1;
    plane_cut_until(frame + 2);
    start_luma(0);
    limit = core_cycle + 40000;
    do begin
      ahb_read(EVENTS, events);
    end while (!events[EVENT_LUMA_OVERFLOW] && luma_frame_next() < frame + 2 && core_cycle < limit);
    plane_hold = 0;
    if (!events[EVENT_LUMA_OVERFLOW]) fail("back-pressure over two frames set no LUMA_OVERFLOW");
    wait_plane_frames(plane_frames_complete + 4, 100000);
    drain_luma();
    first_frame_words = frame_words[frame % luma_frames];
    $display("frames %0d and %0d kept %0d and %0d words of %0d and %0d", frame, frame + 1,
             plane_frame_taken[frame], plane_frame_taken[frame + 1], frame_words[frame % luma_frames],
             frame_words[(frame + 1) % luma_frames]);
    if (plane_frame_taken[frame] != first_frame_words)
      fail($sformatf("frame %0d lost words in the FIFO before its eight were full", frame));
    if (plane_frame_taken[frame] + plane_frame_taken[frame + 1] < 8)
      fail("fewer than eight words were kept before the overflow");
    if (plane_frame_taken[frame + 1] == frame_words[(frame + 1) % luma_frames] &&
        plane_frame_taken[frame] == first_frame_words)
      fail("no word was dropped in the overflow");
    ahb_write(EVENTS, 32'h1 << EVENT_LUMA_OVERFLOW);
    fabric_cycles(40);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after clearing LUMA_OVERFLOW");
    test_luma_core_reset();
    plane_word_in_core_reset(0);
    plane_word_in_core_reset(1);
  endtask

  // LONG CORE RESET IN A LUMA FRAME
  // Luma goes on through 1 us of core reset. Frame 0 of the file is long
  // enough at 30% gaps that its end comes well after the reset.
  task automatic test_luma_core_reset();
    int frame;
    ahb_write(IRQ_ENABLE, 32'h1 << EVENT_CORE_RESET);
    fabric_cycles(2);
    if (ahb_irq !== 1'b0) fail("irq high before the core reset");
    start_luma(30);
    while (!(luma_frame_of[luma_pos] == 0 && luma_pos >= luma_frame_start[0] + 80)) @(posedge vid_clk);
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime + 1.8 * core_period;
    fork
      begin
        #1000.0;
        @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1;
      end
      begin
        fabric_cycles(16);
        expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h1 << EVENT_CORE_RESET, "EVENTS in a core reset");
        if (ahb_irq !== 1'b1) fail("irq low with CORE_RESET set and enabled");
      end
    join
    if (luma_frame_next() != frame) fail("the frame after the cut one began before the core reset ended");
    wait_plane_frames(plane_frames_complete + 2, 20000);
    irq_step(EVENTS, 32'h1 << EVENT_CORE_RESET, 0, "clear CORE_RESET");
    drain_luma();
    $display("plane frame %0d cut after %0d of %0d words", frame, plane_frame_taken[frame],
             frame_words[frame % luma_frames]);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after the core reset in a luma frame");
  endtask

  // PLANE WORD WAITING AT A CORE RESET
  // plane_wr_valid falls with the readies, once the reset reaches the logic
  // at edge 2 after the fall, so a word held on plane_wr is withdrawn there.
  // With take set, ready is high at edge 3 only, and the word must still be
  // dropped.
  task automatic plane_word_in_core_reset(bit take);
    int frame;
    int taken_before;
    bit valid_after [5];
    string what;
    longint limit;
    what = take ? "plane word with ready at edge 3 of a core reset" : "plane word held through a core reset";
    start_luma(0);
    while (!(luma_frame_of[luma_pos] >= 0 && luma_pos >= luma_frame_start[luma_frame_of[luma_pos]] + 60 &&
             pixels_to_sof() >= 150)) @(posedge vid_clk);
    plane_hold = 1;
    limit = core_cycle + 1000;
    while (plane_wr_valid !== 1'b1 && core_cycle < limit) @(posedge core_clk);
    if (plane_wr_valid !== 1'b1) begin
      fail($sformatf("%s: no word waiting on plane_wr", what));
      plane_hold = 0;
      return;
    end
    frame = luma_frame_next();
    plane_cut_until(frame + 1);
    taken_before = plane_words_total;

    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    plane_resync = 1;
    plane_resync_frame = frame + 1;
    plane_resync_time = $realtime + 2.8 * core_period;
    for (int e = 1; e <= 4; e++) begin
      @(posedge core_clk);
      #0.05;
      valid_after[e] = plane_wr_valid;
      if (e == 1 && take) plane_hold = 0;
      if (e == 3 && plane_words_total != taken_before)
        fail($sformatf("%s: %0d words taken up to edge 3, expected 0", what, plane_words_total - taken_before));
    end
    plane_hold = 0;
    if (valid_after[1] !== 1'b1) fail($sformatf("%s: plane_wr_valid low after edge 1", what));
    if (valid_after[2] !== 1'b0 || valid_after[3] !== 1'b0 || valid_after[4] !== 1'b0)
      fail($sformatf("%s: plane_wr_valid %b%b%b after edges 2 to 4", what, valid_after[2], valid_after[3],
                     valid_after[4]));
    #40.0;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    wait_plane_frames(plane_frames_complete + 2, 20000);
    drain_luma();
    $display("%s: plane frame %0d cut after %0d of %0d words", what, frame, plane_frame_taken[frame],
             frame_words[frame % luma_frames]);
    expect_reg(EVENTS, 32'hFFFF_FFFF, 32'h1 << EVENT_CORE_RESET, {what, ": EVENTS"});
    clear_events();
  endtask

  // LEFT-NEIGHBOUR LOOP IN STATUS
  // The steps of the loop take 13 cycles, 14 with a bank conflict, and its
  // bound is 16. Blocks held back by a stall are left out of LOOP_MAX, so
  // stalls must not raise it, and a run with blocks back to back must set it.
  task automatic check_loop_max(string what);
    logic [31:0] status;
    fabric_cycles(40);
    read_status(status);
    $display("%s: STATUS.LOOP_MAX %0d", what, status[15:8]);
    if (status[15:8] < 13 || status[15:8] > 16)
      fail($sformatf("%s: STATUS.LOOP_MAX %0d, expected 13 to 16", what, status[15:8]));
  endtask

  // STRAY SOF WORDS BACK TO BACK
  // Two stray sof words on cur_rd in consecutive core cycles give two FRAMING
  // pulses 0.94 ns apart, and the fabric side must still report them. vec_in
  // holds back its sof word, and releasing it at a chosen phase of the fabric
  // clock starts the pass, so that each trial meets the fabric clock at its
  // own phase. Words 3 and 4 of cur_rd carry the stray sof bits, and a trial
  // in which they were not taken back to back tests nothing, so it fails.
  longint cur_sof_cycle [2];
  realtime cur_sof_phase;

  always @(posedge core_clk) begin
    if (cur_rd_valid === 1'b1 && cur_rd_ready === 1'b1 && cur_rd_sof === 1'b1) begin
      cur_sof_cycle[0] = cur_sof_cycle[1];
      cur_sof_cycle[1] = core_cycle;
      cur_sof_phase = $realtime - last_fabric_edge;
    end
  end

  function automatic real phase_distance(real phase, real target);
    real distance;
    distance = phase > target ? phase - target : target - phase;
    return distance > fabric_period / 2 ? fabric_period - distance : distance;
  endfunction

  task automatic test_framing_pairs(int trials);
    int done_before;
    int taken_cur;
    int taken_ref;
    real target;
    longint limit;
    for (int trial = 0; trial < trials; trial++) begin
      clear_events();
      done_before = passes_done;
      taken_cur = in_transfers[CUR];
      taken_ref = in_transfers[REF];
      in_hold[VEC_IN] = 1;
      add_pass(trial % 2);
      entry_stray[entry_count - 1][CUR] = 3;
      stray_pair_entry = entry_count - 1;
      limit = core_cycle + 2000;
      while ((in_transfers[CUR] == taken_cur || in_transfers[REF] == taken_ref) && core_cycle < limit)
        @(posedge core_clk);
      if (core_cycle >= limit) fail($sformatf("stray sof pair %0d: the sof words of cur_rd and ref_rd were not taken", trial));
      core_cycles(10);

      target = trial * fabric_period / trials;
      do @(posedge core_clk); while (phase_distance($realtime - last_fabric_edge, target) > 0.1);
      #0.1;
      in_hold[VEC_IN] = 0;

      wait_passes(done_before + 1, pass_limit());
      $display("stray sof pair %0d: taken in cycles %0d and %0d, the second %0.3f ns after a fabric edge",
               trial, cur_sof_cycle[0], cur_sof_cycle[1], cur_sof_phase);
      if (cur_sof_cycle[1] != cur_sof_cycle[0] + 1)
        fail($sformatf("stray sof pair %0d was not taken in consecutive cycles", trial));
      fabric_cycles(20);
      expect_reg(EVENTS, 32'hFFFF_FFFF, (32'h1 << EVENT_PASS_DONE) | (32'h1 << EVENT_FRAMING),
                 $sformatf("EVENTS after stray sof pair %0d", trial));
    end
    stray_pair_entry = -1;
  endtask

  // MAIN
  int watchdog_us;
  int seed;


  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    core_high = half_high(core_period);
    core_low = core_period - core_high;
    vid_high = half_high(vid_period);
    vid_low = vid_period - vid_high;
    fabric_high = half_high(fabric_period);
    fabric_low = fabric_period - fabric_high;
    core_in_delay = core_period * 0.25;
    vid_in_delay = 1.0;
    fabric_in_delay = 0.6;
    for (int i = 0; i < 8; i++) random_state[i] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (i * 32'h1357_9BDF + 1);
    for (int s = 0; s < 3; s++) begin
      in_valid[s] = 0;
      in_data[s] = 0;
      in_sof[s] = 0;
      in_bwd[s] = 0;
      in_number[s] = 0;
      in_entry[s] = 0;
      in_word[s] = 0;
      in_wait[s] = 0;
      in_gap_done[s] = 0;
      in_hold[s] = 0;
      in_gap_percent[s] = 0;
      in_gap_max[s] = 1;
      in_start_stall[s] = 0;
      in_row_stall[s] = 0;
      in_transfers[s] = 0;
      in_last_transfer[s] = 0;
      early_pass[s] = -1;
      early_cycle[s] = 0;
    end
    foreach (plane_frame_taken[i]) plane_frame_taken[i] = 0;
    case_lanes = 0;
    luma_drive = 0;

    // ports
    core_rst_n = 0;
    vid_rst_n = 0;
    fabric_rst_n = 0;
    cur_rd_valid = 0;
    cur_rd_sof = 0;
    cur_rd_bwd = 0;
    cur_rd_pass = 0;
    cur_rd_data = 0;
    ref_rd_valid = 0;
    ref_rd_sof = 0;
    ref_rd_bwd = 0;
    ref_rd_pass = 0;
    ref_rd_data = 0;
    vec_in_valid = 0;
    vec_in_sof = 0;
    vec_in_pass = 0;
    vec_in_data = 0;
    vec_out_ready = 0;
    plane_wr_ready = 0;
    luma_valid = 0;
    luma_sof = 0;
    luma_eol = 0;
    luma_data = 0;
    bus_idle();
    ahb_haddr = 0;
    ahb_hwdata = 0;
    scan_en = 0;
    scan_in = 0;
    clocks_ready = 1;

    case (test_name)
      "workload", "flat", "pan", "fastpan", "occlusion": watchdog_us = 400;
      default: watchdog_us = 800;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
        finish_bench();
      end
    join_none

    // power-up: every reset low, released one by one
    #41.3;
    core_rst_n = 1;
    #6.6;
    fabric_rst_n = 1;
    #7.2;
    vid_rst_n = 1;
    fabric_cycles(8);

    case (test_name)
      "workload": test_workload();
      "flat", "pan", "fastpan", "occlusion": test_case_run(test_name);
      "edges": test_edges();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "video_reset": test_video_reset();
      "registers": test_registers();
      "luma": test_luma();
      default: fail({"unknown test ", test_name});
    endcase

    // more checks on what some runs leave behind
    case (test_name)
      "workload", "stalls": check_loop_max(test_name);
      "registers": test_framing_pairs(4);
      default: ;
    endcase

    core_cycles(50);
    $display("%s: %0d records, %0d plane words, %0d core cycles, %0t", test_name, records_total,
             plane_words_total, core_cycle, $realtime);
    $display("edges checked in reset: %0d core, %0d fabric", core_held_edges, fabric_held_edges);
    finish_bench();
  end

endmodule
