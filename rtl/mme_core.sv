// Motion search engine on the core clock.
module mme_core #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [8:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic [47:0]  cfg_penalty,
  input  logic [8:0]   cfg_threshold,
  input  logic [15:0]  cfg_seed,
  input  logic         cur_rd_valid,
  input  logic [127:0] cur_rd_data,
  input  logic         cur_rd_sof,
  input  logic         cur_rd_bwd,
  input  logic [3:0]   cur_rd_pass,
  output logic         cur_rd_ready,
  input  logic         ref_rd_valid,
  input  logic [127:0] ref_rd_data,
  input  logic         ref_rd_sof,
  input  logic         ref_rd_bwd,
  input  logic [3:0]   ref_rd_pass,
  output logic         ref_rd_ready,
  input  logic         vec_in_valid,
  input  logic [63:0]  vec_in_data,
  input  logic         vec_in_sof,
  input  logic [3:0]   vec_in_pass,
  output logic         vec_in_ready,
  output logic         vec_out_valid,
  output logic [63:0]  vec_out_data,
  output logic         vec_out_sof,
  output logic [3:0]   vec_out_pass,
  input  logic         vec_out_ready,
  output logic         status_pass_active,
  output logic         status_last_backward,
  output logic [7:0]   status_loop_max,
  output logic [15:0]  status_pass_count,
  output logic         event_pass_done,
  output logic         event_direction_mismatch,
  output logic         event_pass_mismatch,
  output logic         event_framing
);

  localparam int TagWidth = 27;
  localparam int WindowWidth = 2 * 8 * (LANES + 7);

  // input buffers
  logic                 cur_push;
  logic                 cur_accept_next;
  logic                 cur_head_valid;
  logic [133:0]         cur_head;
  logic                 cur_pop;
  logic                 cur_drop;
  logic                 ref_push;
  logic                 ref_accept_next;
  logic                 ref_head_valid;
  logic [133:0]         ref_head;
  logic                 ref_pop;
  logic                 ref_drop;
  logic                 vec_push;
  logic                 vec_accept_next;
  logic                 vec_head_valid;
  logic [20:0]          vec_head;
  logic                 vec_pop;
  logic                 vec_drop;

  // pass settings
  logic                 pass_start;
  logic                 stream_enable;
  logic                 pass_end;
  logic [8:0]           width;
  logic [7:0]           height;
  logic [47:0]          penalty;
  logic [8:0]           threshold;
  logic [15:0]          seed;
  logic                 backward;
  logic [3:0]           pass_number;

  // stores
  logic                 cur_word_pop;
  logic [7:0]           cur_rows_loaded;
  logic [1:0]           buffer_full;
  logic [127:0]         cur_block;
  logic                 field_record_pop;
  logic [7:0]           field_rows_loaded;
  logic                 ref_valid;
  logic                 ref_ready;
  logic [11:0]          lines_loaded;
  logic [7:0]           oldest_row;

  // candidates
  logic                 context_valid;
  logic [7:0]           context_by;
  logic [7:0]           context_field_rows;
  logic                 context_select;
  logic                 block_go;
  logic                 block_start;
  logic                 above_start;
  logic [8:0]           above_bx;
  logic                 above_top;
  logic                 above_has_right;
  logic                 above_parity;
  logic                 above_valid;
  logic [15:0]          above;
  logic [15:0]          above_right;
  logic                 temporal_start;
  logic [8:0]           temporal_bx;
  logic [2:0]           temporal_slot;
  logic                 temporal_has_below;
  logic                 temporal_valid;
  logic [15:0]          temporal_here;
  logic [15:0]          temporal_below;
  logic                 cand_valid;
  logic                 cand_ready;
  logic signed [12:0]   cand_x0;
  logic signed [11:0]   cand_y0;
  logic [TagWidth-1:0]  cand_tag;

  // rows to the search
  logic                 row_valid;
  logic [3:0]           row_index;
  logic [TagWidth-1:0]  row_tag;
  logic [WindowWidth-1:0] window;
  logic [LANES-1:0]     row_mask;
  logic [2:0]           row_class;
  logic signed [3:0]    row_dy;
  logic [5:0]           row_penalty;
  logic signed [8:0]    row_cx;
  logic signed [5:0]    row_cy;
  logic                 row_first;
  logic                 row_last;
  logic                 release_valid;
  logic                 release_select;

  // winners
  logic                 result_valid;
  logic signed [7:0]    result_vx;
  logic signed [7:0]    result_vy;
  logic [7:0]           result_cost;
  logic [2:0]           result_class;
  logic                 lookup_request;
  logic [7:0]           lookup_address;
  logic [2:0]           lookup_lane;
  logic                 lookup_valid;
  logic [15:0]          lookup_vector;
  logic                 row_done;
  logic                 record_valid;
  logic [44:0]          record;
  logic                 record_space;

  // INPUT BUFFERS
  mme_skid_buffer #(.WIDTH(134)) u_cur_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (cur_rd_valid),
    .in_data     ({cur_rd_pass, cur_rd_bwd, cur_rd_sof, cur_rd_data}),
    .in_ready    (cur_rd_ready),
    .in_push     (cur_push),
    .accept_next (cur_accept_next),
    .out_valid   (cur_head_valid),
    .out_data    (cur_head),
    .out_pop     (cur_pop)
  );

  mme_skid_buffer #(.WIDTH(134)) u_ref_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (ref_rd_valid),
    .in_data     ({ref_rd_pass, ref_rd_bwd, ref_rd_sof, ref_rd_data}),
    .in_ready    (ref_rd_ready),
    .in_push     (ref_push),
    .accept_next (ref_accept_next),
    .out_valid   (ref_head_valid),
    .out_data    (ref_head),
    .out_pop     (ref_pop)
  );

  // Only bits 15:0 of a field record are read.
  mme_skid_buffer #(.WIDTH(21)) u_vec_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (vec_in_valid),
    .in_data     ({vec_in_pass, vec_in_sof, vec_in_data[15:0]}),
    .in_ready    (vec_in_ready),
    .in_push     (vec_push),
    .accept_next (vec_accept_next),
    .out_valid   (vec_head_valid),
    .out_data    (vec_head),
    .out_pop     (vec_pop)
  );

  assign cur_pop = cur_drop | cur_word_pop;
  assign ref_valid = ref_head_valid & stream_enable;
  assign ref_pop = ref_drop | (ref_valid & ref_ready);
  assign vec_pop = vec_drop | field_record_pop;

  // PASS CONTROL
  mme_pass_control u_pass_control (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .cfg_valid                (cfg_valid),
    .cfg_enable               (cfg_enable),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_penalty              (cfg_penalty),
    .cfg_threshold            (cfg_threshold),
    .cfg_seed                 (cfg_seed),
    .cur_push                 (cur_push),
    .cur_push_sof             (cur_rd_sof),
    .ref_push                 (ref_push),
    .ref_push_sof             (ref_rd_sof),
    .vec_push                 (vec_push),
    .vec_push_sof             (vec_in_sof),
    .cur_accept_next          (cur_accept_next),
    .ref_accept_next          (ref_accept_next),
    .vec_accept_next          (vec_accept_next),
    .cur_head_valid           (cur_head_valid),
    .cur_head_sof             (cur_head[128]),
    .cur_head_backward        (cur_head[129]),
    .cur_head_pass            (cur_head[133:130]),
    .ref_head_valid           (ref_head_valid),
    .ref_head_sof             (ref_head[128]),
    .ref_head_backward        (ref_head[129]),
    .ref_head_pass            (ref_head[133:130]),
    .vec_head_valid           (vec_head_valid),
    .vec_head_sof             (vec_head[16]),
    .vec_head_pass            (vec_head[20:17]),
    .cur_drop                 (cur_drop),
    .ref_drop                 (ref_drop),
    .vec_drop                 (vec_drop),
    .pass_end                 (pass_end),
    .pass_start               (pass_start),
    .stream_enable            (stream_enable),
    .width                    (width),
    .height                   (height),
    .penalty                  (penalty),
    .threshold                (threshold),
    .seed                     (seed),
    .backward                 (backward),
    .pass_number              (pass_number),
    .status_pass_active       (status_pass_active),
    .status_pass_count        (status_pass_count),
    .event_pass_done          (event_pass_done),
    .event_direction_mismatch (event_direction_mismatch),
    .event_pass_mismatch      (event_pass_mismatch),
    .event_framing            (event_framing)
  );

  assign status_last_backward = backward;

  // STORES
  mme_cur_store u_cur_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .width          (width),
    .height         (height),
    .stream_enable  (stream_enable),
    .word_valid     (cur_head_valid),
    .word_data      (cur_head[127:0]),
    .word_pop       (cur_word_pop),
    .rows_loaded    (cur_rows_loaded),
    .buffer_full    (buffer_full),
    .release_valid  (release_valid),
    .release_select (release_select),
    .block_select   (row_tag[26]),
    .cur_block      (cur_block)
  );

  mme_field_store u_field_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .width              (width),
    .stream_enable      (stream_enable),
    .record_valid       (vec_head_valid),
    .record_data        (vec_head[15:0]),
    .record_pop         (field_record_pop),
    .rows_loaded        (field_rows_loaded),
    .row_done           (row_done),
    .temporal_start     (temporal_start),
    .temporal_bx        (temporal_bx),
    .temporal_slot      (temporal_slot),
    .temporal_has_below (temporal_has_below),
    .temporal_valid     (temporal_valid),
    .temporal_here      (temporal_here),
    .temporal_below     (temporal_below),
    .lookup_request     (lookup_request),
    .lookup_address     (lookup_address),
    .lookup_lane        (lookup_lane),
    .lookup_valid       (lookup_valid),
    .lookup_vector      (lookup_vector)
  );

  mme_above_store u_above_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .width          (width),
    .result_valid   (result_valid),
    .result_vx      (result_vx),
    .result_vy      (result_vy),
    .read_start     (above_start),
    .read_bx        (above_bx),
    .read_top       (above_top),
    .read_has_right (above_has_right),
    .read_parity    (above_parity),
    .read_valid     (above_valid),
    .above          (above),
    .above_right    (above_right)
  );

  // REFERENCE PATH
  mme_ref_path #(.LANES(LANES), .TAG_WIDTH(TagWidth)) u_ref_path (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .width        (width),
    .height       (height),
    .ref_valid    (ref_valid),
    .ref_data     (ref_head[127:0]),
    .ref_ready    (ref_ready),
    .lines_loaded (lines_loaded),
    .oldest_row   (oldest_row),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_x0      (cand_x0),
    .cand_y0      (cand_y0),
    .cand_tag     (cand_tag),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_tag      (row_tag),
    .window       (window)
  );

  // CANDIDATES
  mme_candidate_unit #(.LANES(LANES), .TAG_WIDTH(TagWidth)) u_candidate_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .width              (width),
    .height             (height),
    .penalty            (penalty),
    .seed               (seed),
    .backward           (backward),
    .context_valid      (context_valid),
    .context_by         (context_by),
    .context_field_rows (context_field_rows),
    .context_select     (context_select),
    .block_go           (block_go),
    .block_start        (block_start),
    .result_valid       (result_valid),
    .result_vx          (result_vx),
    .result_vy          (result_vy),
    .above_start        (above_start),
    .above_bx           (above_bx),
    .above_top          (above_top),
    .above_has_right    (above_has_right),
    .above_parity       (above_parity),
    .above_valid        (above_valid),
    .above              (above),
    .above_right        (above_right),
    .temporal_start     (temporal_start),
    .temporal_bx        (temporal_bx),
    .temporal_slot      (temporal_slot),
    .temporal_has_below (temporal_has_below),
    .temporal_valid     (temporal_valid),
    .temporal_here      (temporal_here),
    .temporal_below     (temporal_below),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_x0            (cand_x0),
    .cand_y0            (cand_y0),
    .cand_tag           (cand_tag),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .row_slot           (row_tag[1:0]),
    .row_mask           (row_mask)
  );

  mme_block_sequencer u_block_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .width              (width),
    .context_valid      (context_valid),
    .context_by         (context_by),
    .context_field_rows (context_field_rows),
    .context_select     (context_select),
    .cur_rows_loaded    (cur_rows_loaded),
    .lines_loaded       (lines_loaded),
    .field_rows_loaded  (field_rows_loaded),
    .buffer_full        (buffer_full),
    .record_space       (record_space),
    .block_go           (block_go),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .row_class          (row_class),
    .row_select         (row_tag[26]),
    .row_first          (row_first),
    .row_last           (row_last),
    .release_valid      (release_valid),
    .release_select     (release_select),
    .oldest_row         (oldest_row),
    .loop_max           (status_loop_max)
  );

  // SEARCH
  // tag: {select, cy, cx, penalty, class, slot}
  assign row_class = row_tag[4:2];
  assign row_penalty = row_tag[10:5];
  assign row_cx = signed'(row_tag[19:11]);
  assign row_cy = signed'(row_tag[25:20]);
  assign row_dy = signed'(row_index - 4'd6);

  mme_search #(.LANES(LANES)) u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .window       (window),
    .cur_block    (cur_block),
    .row_mask     (row_mask),
    .row_class    (row_class),
    .row_dy       (row_dy),
    .row_penalty  (row_penalty),
    .row_cx       (row_cx),
    .row_cy       (row_cy),
    .row_first    (row_first),
    .row_last     (row_last),
    .result_valid (result_valid),
    .result_vx    (result_vx),
    .result_vy    (result_vy),
    .result_cost  (result_cost),
    .result_class (result_class)
  );

  // OCCLUSION AND OUTPUT
  mme_occlusion u_occlusion (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .width          (width),
    .height         (height),
    .threshold      (threshold),
    .backward       (backward),
    .result_valid   (result_valid),
    .result_vx      (result_vx),
    .result_vy      (result_vy),
    .result_cost    (result_cost),
    .result_class   (result_class),
    .lookup_request (lookup_request),
    .lookup_address (lookup_address),
    .lookup_lane    (lookup_lane),
    .lookup_valid   (lookup_valid),
    .lookup_vector  (lookup_vector),
    .row_done       (row_done),
    .record_valid   (record_valid),
    .record         (record)
  );

  mme_vector_output u_vector_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .width         (width),
    .height        (height),
    .backward      (backward),
    .pass_number   (pass_number),
    .block_start   (block_start),
    .record_space  (record_space),
    .record_valid  (record_valid),
    .record        (record),
    .vec_out_valid (vec_out_valid),
    .vec_out_data  (vec_out_data),
    .vec_out_sof   (vec_out_sof),
    .vec_out_pass  (vec_out_pass),
    .vec_out_ready (vec_out_ready),
    .pass_end      (pass_end)
  );

endmodule
