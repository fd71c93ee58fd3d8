// Lane context, lookup and cost

module cre_lane
  import cre_pkg::*;
#(
  parameter int LANE,
  parameter int LANE_COST_BITS
) (
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           scan_en,

  // S3 inputs from the gather
  input  logic                                           gather_valid,
  input  logic                                           lane_valid,
  input  logic                                           lane_last,
  input  logic [15:0]                                    magnitude,
  input  logic [4:0]                                     first_row,
  input  logic [4:0]                                     first_column,
  input  shape_t                                         shape,
  input  logic [1:0]                                     eob_ctx,
  input  logic [3:0]                                     right,
  input  logic [3:0]                                     below,
  input  logic [3:0]                                     right_below,
  input  logic [3:0]                                     right_far,
  input  logic [3:0]                                     below_far,

  // active lane tables
  input  logic [BASE_CONTEXTS*4-1:0][COST_BITS-1:0]      base_costs,
  input  logic [EOB_BASE_CONTEXTS*3-1:0][COST_BITS-1:0]  eob_base_costs,
  input  logic [RANGE_CONTEXTS*4-1:0][COST_BITS-1:0]     range_costs,

  output logic [LANE_COST_BITS-1:0]                      lane_cost
);

  localparam int BASE_CLASSES = 5;
  localparam int BASE_CLASS_OFFSET [BASE_CLASSES] = '{1, 6, 11, 16, 21};

  // Find the position of this lane
  logic [5:0] row;
  logic [4:0] column;
  logic       dc;

  assign row = {1'b0, first_row} + 6'(LANE);
  assign column = first_column - 5'(LANE);
  assign dc = (LANE == 0) && (first_row == 5'd0) && (first_column == 5'd0);

  // Sum the neighbour magnitudes
  logic [1:0] right_low;
  logic [1:0] below_low;
  logic [1:0] right_below_low;
  logic [1:0] right_far_low;
  logic [1:0] below_far_low;
  logic [3:0] base_sum;
  logic [5:0] range_sum;
  logic [2:0] base_magnitude;
  logic [2:0] range_magnitude;

  assign right_low = (right > 4'd3) ? 2'd3 : right[1:0];
  assign below_low = (below > 4'd3) ? 2'd3 : below[1:0];
  assign right_below_low = (right_below > 4'd3) ? 2'd3 : right_below[1:0];
  assign right_far_low = (right_far > 4'd3) ? 2'd3 : right_far[1:0];
  assign below_far_low = (below_far > 4'd3) ? 2'd3 : below_far[1:0];
  assign base_sum = 4'(right_low) + 4'(below_low) + 4'(right_below_low) + 4'(right_far_low) + 4'(below_far_low);
  assign range_sum = 6'(right) + 6'(below) + 6'(right_below);
  assign base_magnitude = (base_sum >= 4'd7) ? 3'd4 : 3'((base_sum + 4'd1) >> 1);
  assign range_magnitude = (range_sum >= 6'd11) ? 3'd6 : 3'((range_sum + 6'd1) >> 1);

  // Pick the base offset class from the clamped position
  logic [2:0]              row_clamp;
  logic [2:0]              column_clamp;
  logic [3:0]              position_sum;
  logic [BASE_CLASSES-1:0] base_class;

  assign row_clamp = (row > 6'd4) ? 3'd4 : row[2:0];
  assign column_clamp = (column > 5'd4) ? 3'd4 : column[2:0];
  assign position_sum = 4'(row_clamp) + 4'(column_clamp);

  always_comb begin
    base_class = '0;
    case (shape)
      SHAPE_WIDE: begin
        if (column_clamp < 3'd2) begin
          base_class[3] = 1'b1;
        end else if (position_sum < 4'd4) begin
          base_class[1] = 1'b1;
        end else begin
          base_class[4] = 1'b1;
        end
      end
      SHAPE_TALL: begin
        if (row_clamp < 3'd2) begin
          base_class[2] = 1'b1;
        end else if (position_sum < 4'd4) begin
          base_class[1] = 1'b1;
        end else begin
          base_class[4] = 1'b1;
        end
      end
      default: begin
        if (position_sum == 4'd1) begin
          base_class[0] = 1'b1;
        end else if (position_sum < 4'd4) begin
          base_class[1] = 1'b1;
        end else begin
          base_class[4] = 1'b1;
        end
      end
    endcase
  end

  // Form the context selects
  logic [BASE_CONTEXTS-1:0]     base_select;
  logic [EOB_BASE_CONTEXTS-1:0] eob_select;
  logic [RANGE_CONTEXTS-1:0]    range_select;
  logic                         base_used;

  assign base_used = lane_valid && !lane_last;

  always_comb begin
    base_select = '0;
    if (base_used && dc) begin
      base_select[0] = 1'b1;
    end
    for (int c = 0; c < BASE_CLASSES; c++) begin
      for (int m = 0; m < 5; m++) begin
        if (base_used && !dc && base_class[c] && base_magnitude == 3'(m)) begin
          base_select[BASE_CLASS_OFFSET[c] + m] = 1'b1;
        end
      end
    end
    eob_select = '0;
    if (lane_valid && lane_last) begin
      eob_select[eob_ctx] = 1'b1;
    end
    range_select = '0;
    for (int m = 0; m < 7; m++) begin
      if (range_magnitude == 3'(m)) begin
        if (dc) begin
          range_select[m] = 1'b1;
        end else if (row < 6'd2 && column < 5'd2) begin
          range_select[m + 7] = 1'b1;
        end else begin
          range_select[m + 14] = 1'b1;
        end
      end
    end
  end

  // Split the level into base, range and Exp-Golomb parts
  logic [3:0] level_clamp;
  logic [1:0] symbol;
  logic [3:0] range_steps;
  logic [2:0] range_groups;
  logic [1:0] range_rest;
  logic       rest_used;
  logic       golomb_used;
  logic [15:0] golomb_excess;
  logic [3:0] golomb_log;
  logic       nonzero;

  assign level_clamp = (magnitude > 16'd15) ? 4'd15 : magnitude[3:0];
  assign symbol = (level_clamp > 4'd3) ? 2'd3 : level_clamp[1:0];
  assign range_steps = level_clamp - 4'd3;
  assign range_groups = (level_clamp >= 4'd3) ? 3'(range_steps / 4'd3) : 3'd0;
  assign range_rest = 2'(range_steps % 4'd3);
  assign rest_used = (level_clamp >= 4'd3) && (level_clamp != 4'd15);
  assign golomb_used = magnitude >= 16'd15;
  assign golomb_excess = magnitude - 16'd14;
  assign nonzero = magnitude != 16'd0;

  always_comb begin
    golomb_log = 4'd0;
    for (int i = 1; i < 16; i++) begin
      if (golomb_excess[i]) begin
        golomb_log = 4'(i);
      end
    end
  end

  // Register the contexts
  // context_base_select holds one copy of the base select for each entry k of the base row.
  logic                          context_valid;
  logic [3:0][BASE_CONTEXTS-1:0] context_base_select;
  logic [EOB_BASE_CONTEXTS-1:0]  context_eob_select;
  logic [RANGE_CONTEXTS-1:0]     context_range_select;
  logic [1:0]                    context_symbol;
  logic [2:0]                    context_range_groups;
  logic [1:0]                    context_range_rest;
  logic                          context_rest_used;
  logic                          context_golomb_used;
  logic [3:0]                    context_golomb_log;
  logic                          context_sign_used;
  logic                          context_dc;
  logic                          context_lane_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= gather_valid;
    end
  end

  logic context_clock;

  cre_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (gather_valid),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  // Copy k of the base select drives only the AND-OR of entry k of the base row, so that no
  // select bit fans out to all four entries. The copies are equal registers, and keep stops
  // synthesis from merging them into one.
  (* keep *) always_ff @(posedge context_clock) begin
    context_base_select <= {4{base_select}};
  end

  always_ff @(posedge context_clock) begin
    context_eob_select <= eob_select;
    context_range_select <= range_select;
    context_symbol <= symbol;
    context_range_groups <= range_groups;
    context_range_rest <= range_rest;
    context_rest_used <= rest_used;
    context_golomb_used <= golomb_used;
    context_golomb_log <= golomb_log;
    context_sign_used <= nonzero;
    context_dc <= dc;
    context_lane_valid <= lane_valid;
  end

  // Look up the base or end-of-block base cost
  logic [3:0][COST_BITS-1:0] base_row;
  logic [2:0][COST_BITS-1:0] eob_row;
  logic [COST_BITS-1:0]      base_term;
  logic [COST_BITS-1:0]      eob_term;

  always_comb begin
    base_row = '0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < BASE_CONTEXTS; c++) begin
        if (context_base_select[k][c]) begin
          base_row[k] = base_row[k] | base_costs[4 * c + k];
        end
      end
    end
    eob_row = '0;
    for (int c = 0; c < EOB_BASE_CONTEXTS; c++) begin
      if (context_eob_select[c]) begin
        eob_row = eob_row | eob_base_costs[3 * c +: 3];
      end
    end
    base_term = base_row[context_symbol];
    case (context_symbol)
      2'd2: eob_term = eob_row[1];
      2'd3: eob_term = eob_row[2];
      default: eob_term = eob_row[0];
    endcase
  end

  // Look up the range costs
  logic [3:0][COST_BITS-1:0] range_row;
  logic [COST_BITS-1:0]      range_last;
  logic [COST_BITS-1:0]      rest_term;
  logic [COST_BITS-1:0]      single_term;
  logic [COST_BITS+1:0]      double_term;

  always_comb begin
    range_row = '0;
    for (int c = 0; c < RANGE_CONTEXTS; c++) begin
      if (context_range_select[c]) begin
        range_row = range_row | range_costs[4 * c +: 4];
      end
    end
    range_last = range_row[3];
    rest_term = '0;
    if (context_rest_used) begin
      case (context_range_rest)
        2'd1: rest_term = range_row[1];
        2'd2: rest_term = range_row[2];
        default: rest_term = range_row[0];
      endcase
    end
    single_term = context_range_groups[0] ? range_last : '0;
    case (context_range_groups)
      3'd2, 3'd3: double_term = {1'b0, range_last, 1'b0};
      3'd4: double_term = {range_last, 2'b00};
      default: double_term = '0;
    endcase
  end

  // Add the sign and Exp-Golomb cost, whole bits above bit 9, to the base
  // cost. The DC-sign cost of (0, 0) is added with the segment sum instead.
  logic [4:0]           bit_count;
  logic [COST_BITS+1:0] base_bits_term;

  always_comb begin
    bit_count = (context_sign_used && !context_dc) ? 5'd1 : 5'd0;
    if (context_golomb_used) begin
      bit_count = bit_count + {context_golomb_log, 1'b1};
    end
    base_bits_term[8:0] = base_term[8:0] | eob_term[8:0];
    base_bits_term[COST_BITS+1:9] = 6'(base_term[COST_BITS-1:9] | eob_term[COST_BITS-1:9]) + 6'(bit_count);
  end

  // Register the lane terms
  logic                    terms_valid;
  logic [COST_BITS+1:0]    terms_base;
  logic [COST_BITS-1:0]    terms_rest;
  logic [COST_BITS-1:0]    terms_single;
  logic [COST_BITS+1:0]    terms_double;

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= context_valid;
    end
  end

  logic terms_clock;

  cre_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (context_valid),
    .test_enable (scan_en),
    .gated_clk   (terms_clock)
  );

  always_ff @(posedge terms_clock) begin
    if (context_lane_valid) begin
      terms_base <= base_bits_term;
      terms_rest <= rest_term;
      terms_single <= single_term;
      terms_double <= double_term;
    end else begin
      terms_base <= '0;
      terms_rest <= '0;
      terms_single <= '0;
      terms_double <= '0;
    end
  end

  // Add the lane cost, in carry-save form first
  logic [3:0][LANE_COST_BITS-1:0] operands;
  logic [LANE_COST_BITS-1:0]      cost;

  always_comb begin
    logic [LANE_COST_BITS-1:0] partial;
    logic [LANE_COST_BITS-1:0] carry;
    logic [LANE_COST_BITS-1:0] next_partial;
    operands[0] = LANE_COST_BITS'(terms_base);
    operands[1] = LANE_COST_BITS'(terms_rest);
    operands[2] = LANE_COST_BITS'(terms_single);
    operands[3] = LANE_COST_BITS'(terms_double);
    partial = operands[0];
    carry = operands[1];
    for (int i = 2; i < 4; i++) begin
      next_partial = partial ^ carry ^ operands[i];
      carry = ((partial & carry) | (partial & operands[i]) | (carry & operands[i])) << 1;
      partial = next_partial;
    end
    cost = partial + carry;
  end

  logic cost_clock;

  cre_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (terms_valid),
    .test_enable (scan_en),
    .gated_clk   (cost_clock)
  );

  always_ff @(posedge cost_clock) begin
    lane_cost <= cost;
  end

endmodule
