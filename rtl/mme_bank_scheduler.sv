// Read plan of the reference banks for each candidate, with fill writes in the free bank cycles.
module mme_bank_scheduler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [5:0]         last_column,
  // candidate requests
  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic signed [12:0] cand_x0,
  input  logic signed [11:0] cand_y0,
  output logic               accept,
  // fill writes
  input  logic               write_enable,
  input  logic [2:0]         write_bank,
  input  logic [7:0]         write_address,
  output logic [7:0]         busy_next,
  output logic               plan_pending,
  // bank ports
  output logic [7:0]         bank_ce,
  output logic [7:0]         bank_we,
  output logic [63:0]        bank_addr,
  // aligner controls, one cycle after the reads
  output logic [3:0]         data_step,
  output logic [7:0]         select_a0,      // path A, bank of column c0
  output logic [7:0]         select_a1,      // path A, bank of column c0 + 1
  output logic [7:0]         select_b0,
  output logic [7:0]         select_b1,
  output logic [5:0]         data_shift
);

  // A candidate reads its 19 lines in steps 1 to 12 after acceptance, two lines at most a step.
  // Path A takes lines 2, 4, 6, 7, 8 to 15, path B lines 0, 1, 3, 5 and then 16 to 18 in steps
  // 10 to 12. Lines read together are at least two apart, so their banks never meet.
  localparam logic [3:0] LAST_STEP = 4'd12;

  logic [3:0]        step;
  logic [3:0]        step_next;
  logic              candidate_clk;
  logic [5:0]        shift;
  logic [5:0]        column_a;             // c0, clamped to the line
  logic [5:0]        column_b;             // c0 + 1, clamped to the line
  logic signed [6:0] first_column;
  logic [5:0]        first_slot;
  logic [5:0]        slot_a;
  logic [5:0]        slot_b;
  logic [5:0]        slot_a_next;
  logic [5:0]        slot_b_next;
  logic [3:0]        delta_a;
  logic [3:0]        delta_b;
  logic              read_a;
  logic              read_b;
  logic              read_a_next;
  logic              read_b_next;
  logic [7:0]        address_a0;
  logic [7:0]        address_a1;
  logic [7:0]        address_b0;
  logic [7:0]        address_b1;
  logic [2:0]        bank_a0;
  logic [2:0]        bank_a1;
  logic [2:0]        bank_b0;
  logic [2:0]        bank_b1;
  logic [7:0]        mask_a0;
  logic [7:0]        mask_a1;
  logic [7:0]        mask_b0;
  logic [7:0]        mask_b1;

  function automatic logic [1:0] third_of(input logic [7:0] value);   // floor-mod 3 of a signed byte
    logic [3:0] weight;
    weight = 4'(value[0]) + 4'({value[1], 1'b0}) + 4'(value[2]) + 4'({value[3], 1'b0})
           + 4'(value[4]) + 4'({value[5], 1'b0}) + 4'(value[6]) + 4'(value[7]);
    return 2'(weight % 4'd3);
  endfunction

  function automatic logic [5:0] slot_add(input logic [5:0] slot, input logic [3:0] delta);
    logic [4:0] low;
    logic [1:0] third;
    low = {1'b0, slot[3:0]} + {1'b0, delta};
    third = slot[5:4] + 2'(low[4]);
    if (third == 2'd3) third = 2'd0;
    return {third, low[3:0]};
  endfunction

  function automatic logic is_path_b_step(input logic [3:0] value);
    return (value >= 4'd1 && value <= 4'd4) || (value >= 4'd10 && value <= LAST_STEP);
  endfunction

  // ACCEPTANCE
  // Ready is held low for eleven cycles after an acceptance, so the next candidate's reads start
  // after this one's last and its row 0 follows this one's row 11 without a gap.
  assign accept = cand_valid && cand_ready;

  always_comb begin
    if (accept) step_next = 4'd1;
    else if (step != 4'd0 && step != LAST_STEP) step_next = step + 4'd1;
    else step_next = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      cand_ready <= 1'b0;
    end else begin
      step <= step_next;
      cand_ready <= step_next == 4'd0 || step_next == LAST_STEP;
    end
  end

  // CANDIDATE
  assign first_column = cand_x0[12:6];
  // Lines wrap around the 48 slots to keep consecutive lines in consecutive banks. Lines outside
  // the frame read stale slots, whose pixels the caller masks.
  assign first_slot = {third_of(cand_y0[11:4]), cand_y0[3:0]};

  mme_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    shift <= cand_x0[5:0];
    if (first_column < 0) begin
      column_a <= '0;
      column_b <= '0;
    end else if (first_column >= signed'({1'b0, last_column})) begin
      column_a <= last_column;
      column_b <= last_column;
    end else begin
      column_a <= first_column[5:0];
      column_b <= first_column[5:0] + 6'd1;
    end
  end

  // LINE POINTERS
  always_comb begin
    case (step)
      4'd1, 4'd2: delta_a = 4'd2;
      default:    delta_a = 4'd1;
    endcase
    case (step)
      4'd1, 4'd10, 4'd11: delta_b = 4'd1;
      4'd2, 4'd3:         delta_b = 4'd2;
      4'd4:               delta_b = 4'd11;
      default:            delta_b = 4'd0;
    endcase
  end

  assign slot_a_next = accept ? slot_add(first_slot, 4'd2) : slot_add(slot_a, delta_a);
  assign slot_b_next = accept ? first_slot : slot_add(slot_b, delta_b);

  always_ff @(posedge clk) begin
    if (accept || step != 4'd0) begin
      slot_a <= slot_a_next;
      slot_b <= slot_b_next;
    end
  end

  // READ PLAN
  assign read_a = step != 4'd0;
  assign read_b = is_path_b_step(step);

  mme_slot_address u_address_a0 (.slot(slot_a), .column(column_a), .address(address_a0), .bank(bank_a0));
  mme_slot_address u_address_a1 (.slot(slot_a), .column(column_b), .address(address_a1), .bank(bank_a1));
  mme_slot_address u_address_b0 (.slot(slot_b), .column(column_a), .address(address_b0), .bank(bank_b0));
  mme_slot_address u_address_b1 (.slot(slot_b), .column(column_b), .address(address_b1), .bank(bank_b1));

  assign mask_a0 = read_a ? 8'(1) << bank_a0 : '0;
  assign mask_a1 = read_a ? 8'(1) << bank_a1 : '0;
  assign mask_b0 = read_b ? 8'(1) << bank_b0 : '0;
  assign mask_b1 = read_b ? 8'(1) << bank_b1 : '0;

  // BANK PORTS
  for (genvar b = 0; b < 8; b++) begin : g_port
    logic       read;
    logic       fill;
    logic [7:0] read_address;

    assign read = mask_a0[b] || mask_a1[b] || mask_b0[b] || mask_b1[b];
    assign fill = write_enable && write_bank == 3'(b);
    assign read_address = ({8{mask_a0[b]}} & address_a0) | ({8{mask_a1[b]}} & address_a1)
                        | ({8{mask_b0[b]}} & address_b0) | ({8{mask_b1[b]}} & address_b1);
    assign bank_ce[b] = read || fill;
    assign bank_we[b] = fill;
    assign bank_addr[8*b +: 8] = read ? read_address : write_address;

    always_ff @(posedge clk) begin
      if (rst_n) assert (!(read && fill));
    end
  end

  // NEXT CYCLE'S BANKS FOR THE FILL
  assign read_a_next = step_next != 4'd0;
  assign read_b_next = is_path_b_step(step_next);
  assign plan_pending = accept;

  always_comb begin
    busy_next = '0;
    if (read_a_next) begin
      busy_next[slot_a_next[2:0] + column_a[2:0]] = 1'b1;
      busy_next[slot_a_next[2:0] + column_b[2:0]] = 1'b1;
    end
    if (read_b_next) begin
      busy_next[slot_b_next[2:0] + column_a[2:0]] = 1'b1;
      busy_next[slot_b_next[2:0] + column_b[2:0]] = 1'b1;
    end
  end

  // ALIGNER CONTROLS
  // The selects are reset too, so the shifters give zeros and the window and staging rows clear
  // during reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_step <= '0;
      select_a0 <= '0;
      select_a1 <= '0;
      select_b0 <= '0;
      select_b1 <= '0;
      data_shift <= '0;
    end else begin
      data_step <= step;
      select_a0 <= mask_a0;
      select_a1 <= mask_a1;
      select_b0 <= mask_b0;
      select_b1 <= mask_b1;
      data_shift <= shift;
    end
  end

endmodule
