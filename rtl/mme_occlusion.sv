// Occlusion check of each winner against the forward field.
module mme_occlusion (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              pass_start,
  input  logic [8:0]        width,
  input  logic [7:0]        height,
  input  logic [8:0]        threshold,
  input  logic              backward,
  input  logic              result_valid,
  input  logic signed [7:0] result_vx,
  input  logic signed [7:0] result_vy,
  input  logic [7:0]        result_cost,
  input  logic [2:0]        result_class,
  output logic              lookup_request,
  output logic [7:0]        lookup_address,
  output logic [2:0]        lookup_lane,
  input  logic              lookup_valid,
  input  logic [15:0]       lookup_vector,
  output logic              row_done,
  output logic              record_valid,
  output logic [44:0]       record          // {by, bx, class, occluded, cost, vy, vx}
);

  typedef enum logic [3:0] {
    Idle,
    Shift,
    Offset,
    Clamp,
    Slot,
    Address,
    Lookup,
    Wait,
    Sum,
    Magnitude,
    Total,
    Compare
  } phase_t;

  phase_t             phase;
  logic [8:0]         next_bx;
  logic [7:0]         next_by;
  logic [2:0]         next_slot;
  logic               clk_next;
  logic               clk_winner;
  logic               clk_datapath;
  logic signed [7:0]  vx;
  logic signed [7:0]  vy;
  logic [7:0]         cost;
  logic [2:0]         class_id;
  logic [8:0]         bx;
  logic [7:0]         by;
  logic [2:0]         by_slot;
  logic               last_column;
  logic signed [5:0]  step_x;
  logic signed [2:0]  step_y;
  logic signed [10:0] target_x_raw;
  logic signed [9:0]  target_y_raw;
  logic [8:0]         target_x;
  logic [7:0]         target_y;
  logic [2:0]         target_slot;
  logic signed [8:0]  sum_x;
  logic signed [8:0]  sum_y;
  logic [8:0]         magnitude_x;
  logic [8:0]         magnitude_y;
  logic [9:0]         total;
  logic               occluded;
  logic signed [8:0]  vx_wide;
  logic signed [8:0]  vy_wide;
  logic signed [2:0]  row_step;

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1:    slot_base = 8'd40;
      3'd2:    slot_base = 8'd80;
      3'd3:    slot_base = 8'd120;
      3'd4:    slot_base = 8'd160;
      3'd5:    slot_base = 8'd200;
      default: slot_base = 8'd0;
    endcase
  endfunction

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic signed [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + 4'd6 + {{1{step[2]}}, step};
    slot_add = (sum >= 4'd12) ? 3'(sum - 4'd12) : ((sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0]);
  endfunction

  // RESULT COORDINATES
  mme_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (pass_start | result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_next)
  );

  always_ff @(posedge clk_next) begin
    if (!rst_n) begin
      next_bx <= '0;
      next_by <= '0;
      next_slot <= '0;
    end else if (pass_start) begin
      next_bx <= '0;
      next_by <= '0;
      next_slot <= '0;
    end else begin
      if (next_bx == width - 9'd1) begin
        next_bx <= '0;
        next_by <= next_by + 8'd1;
        next_slot <= (next_slot == 3'd5) ? 3'd0 : next_slot + 3'd1;
      end else begin
        next_bx <= next_bx + 9'd1;
      end
    end
  end

  mme_clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_winner)
  );

  always_ff @(posedge clk_winner) begin
    if (!rst_n) begin
      vx <= '0;
      vy <= '0;
      cost <= '0;
      class_id <= '0;
      bx <= '0;
      by <= '0;
      by_slot <= '0;
      last_column <= 1'b0;
    end else begin
      vx <= result_vx;
      vy <= result_vy;
      cost <= result_cost;
      class_id <= result_class;
      bx <= next_bx;
      by <= next_by;
      by_slot <= next_slot;
      last_column <= (next_bx == width - 9'd1);
    end
  end

  // TARGET BLOCK
  // The target is floor((8b + v + 4) / 8) = b + floor((v + 4) / 8), and vy
  // stays within 16, so the target row is at most two rows away.
  assign vx_wide = {vx[7], vx};
  assign vy_wide = {vy[7], vy};
  assign row_step = signed'(target_y[2:0] - by[2:0]);

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Idle;
    end else if (pass_start) begin
      phase <= Idle;
    end else begin
      case (phase)
        Idle: begin
          if (result_valid) begin
            phase <= Shift;
          end
        end
        Shift: begin
          phase <= Offset;
        end
        Offset: begin
          phase <= Clamp;
        end
        Clamp: begin
          phase <= Slot;
        end
        Slot: begin
          phase <= Address;
        end
        Address: begin
          phase <= Lookup;
        end
        Lookup: begin
          phase <= backward ? Wait : Sum;
        end
        Wait: begin
          if (lookup_valid) begin
            phase <= Sum;
          end
        end
        Sum: begin
          phase <= Magnitude;
        end
        Magnitude: begin
          phase <= Total;
        end
        Total: begin
          phase <= Compare;
        end
        default: begin
          phase <= Idle;
        end
      endcase
    end
  end

  // DATAPATH
  // One winner is in flight at a time and its inputs hold still, so every
  // stage simply recomputes each cycle while busy. The phase tells when a
  // stage has settled.
  mme_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      ((phase != Idle) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  always_ff @(posedge clk_datapath) begin
    if (!rst_n) begin
      step_x <= '0;
      step_y <= '0;
      target_x_raw <= '0;
      target_y_raw <= '0;
      target_x <= '0;
      target_y <= '0;
      target_slot <= '0;
      lookup_address <= '0;
      lookup_lane <= '0;
      sum_x <= '0;
      sum_y <= '0;
      magnitude_x <= '0;
      magnitude_y <= '0;
      total <= '0;
    end else begin
      step_x <= 6'((vx_wide + 9'sd4) >>> 3);
      step_y <= 3'((vy_wide + 9'sd4) >>> 3);
      target_x_raw <= signed'({2'b00, bx}) + 11'(step_x);
      target_y_raw <= signed'({2'b00, by}) + 10'(step_y);
      if (target_x_raw < 0) begin
        target_x <= '0;
      end else if (target_x_raw > signed'({2'b00, width - 9'd1})) begin
        target_x <= width - 9'd1;
      end else begin
        target_x <= target_x_raw[8:0];
      end
      if (target_y_raw < 0) begin
        target_y <= '0;
      end else if (target_y_raw > signed'({2'b00, height - 8'd1})) begin
        target_y <= height - 8'd1;
      end else begin
        target_y <= target_y_raw[7:0];
      end
      target_slot <= slot_add(by_slot, row_step);
      lookup_address <= slot_base(target_slot) + {2'd0, target_x[8:3]};
      lookup_lane <= target_x[2:0];
      if (backward) begin
        sum_x <= vx_wide + signed'({lookup_vector[7], lookup_vector[7:0]});
        sum_y <= vy_wide + signed'({lookup_vector[15], lookup_vector[15:8]});
      end else begin
        sum_x <= '0;
        sum_y <= '0;
      end
      magnitude_x <= sum_x[8] ? 9'(-sum_x) : sum_x;
      magnitude_y <= sum_y[8] ? 9'(-sum_y) : sum_y;
      total <= {1'b0, magnitude_x} + {1'b0, magnitude_y};
    end
  end

  assign lookup_request = (phase == Lookup) & backward;
  assign row_done = (phase == Lookup) & last_column;
  assign occluded = backward & (total > {1'b0, threshold});

  // RECORD
  assign record_valid = (phase == Compare);
  assign record = {by, bx, class_id, occluded, cost, vy, vx};

endmodule
