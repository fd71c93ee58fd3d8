// Lane reduction

module cre_reduce
  import cre_pkg::*;
#(
  parameter int EOB_COST_BITS,
  parameter int LANE_COST_BITS,
  parameter int SUM_BITS
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // segment control leaving the gather
  input  logic                                  gather_valid,
  input  logic                                  gather_last_candidate,
  input  logic                                  gather_invalid,
  input  logic                                  gather_last_zero,
  input  logic [EOB_COST_BITS-1:0]              gather_eob_cost,
  input  logic [COST_BITS-1:0]                  gather_dc_cost,

  // lane costs, three stages later
  input  logic [LANES-1:0][LANE_COST_BITS-1:0]  lane_cost,

  // segment sum, with the candidate costs on its first and last segments
  output logic                                  reduce_valid,
  output logic                                  reduce_last_candidate,
  output logic                                  reduce_invalid,
  output logic                                  reduce_last_zero,
  output logic [SUM_BITS-1:0]                   reduce_sum
);

  localparam int DELAY = 3;
  localparam int EXTRA_BITS = EOB_COST_BITS + 1;
  localparam int CONTROL_BITS = EXTRA_BITS + 3;

  // Carry the segment control through S3 to S5
  logic [DELAY-1:0]                   delay_valid;
  logic [DELAY:0]                     stage_valid;
  logic [DELAY:0][CONTROL_BITS-1:0]   delay_control;

  assign stage_valid = {delay_valid, gather_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= stage_valid[DELAY-1:0];
    end
  end

  // Join the end-of-block and DC-sign costs into one operand
  logic [EXTRA_BITS-1:0] extra_cost;

  assign extra_cost = EXTRA_BITS'(gather_eob_cost) + EXTRA_BITS'(gather_dc_cost);
  assign delay_control[0] = {gather_last_candidate, gather_invalid, gather_last_zero, extra_cost};

  for (genvar i = 0; i < DELAY; i++) begin : gen_delay
    logic                    stage_clock;
    logic [CONTROL_BITS-1:0] control;

    cre_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (stage_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      control <= delay_control[i];
    end

    assign delay_control[i + 1] = control;
  end

  // Add the lanes and the candidate costs
  // A carry-save tree of three levels takes the six operands to two (6, 4, 3, 2), rather than
  // a chain of four, and a Kogge-Stone prefix adder adds the two.
  logic [LANES:0][SUM_BITS-1:0] operands;
  logic [SUM_BITS-1:0]          sum;

  function automatic logic [1:0][SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] a,
                                                       input logic [SUM_BITS-1:0] b,
                                                       input logic [SUM_BITS-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    logic [1:0][SUM_BITS-1:0] first_a;
    logic [1:0][SUM_BITS-1:0] first_b;
    logic [1:0][SUM_BITS-1:0] second;
    logic [1:0][SUM_BITS-1:0] third;
    logic [SUM_BITS-1:0]      generate_bits;
    logic [SUM_BITS-1:0]      propagate_bits;
    logic [SUM_BITS-1:0]      half_sum;

    for (int k = 0; k < LANES; k++) begin
      operands[k] = SUM_BITS'(lane_cost[k]);
    end
    operands[LANES] = SUM_BITS'(delay_control[DELAY][EXTRA_BITS-1:0]);
    first_a = compress(operands[0], operands[1], operands[2]);
    first_b = compress(operands[3], operands[4], operands[5]);
    second = compress(first_a[0], first_a[1], first_b[0]);
    third = compress(second[0], second[1], first_b[1]);

    // Prefix carries: after the level of span s, bit j holds the group generate and
    // propagate of bits j - 2s + 1 to j.
    half_sum = third[0] ^ third[1];
    generate_bits = third[0] & third[1];
    propagate_bits = half_sum;
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      for (int j = SUM_BITS - 1; j >= span; j--) begin
        generate_bits[j] = generate_bits[j] | (propagate_bits[j] & generate_bits[j - span]);
        propagate_bits[j] = propagate_bits[j] & propagate_bits[j - span];
      end
    end
    sum = half_sum ^ {generate_bits[SUM_BITS-2:0], 1'b0};
  end

  // Register the segment sum
  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= stage_valid[DELAY];
    end
  end

  logic reduce_clock;

  cre_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (stage_valid[DELAY]),
    .test_enable (scan_en),
    .gated_clk   (reduce_clock)
  );

  always_ff @(posedge reduce_clock) begin
    {reduce_last_candidate, reduce_invalid, reduce_last_zero} <= delay_control[DELAY][CONTROL_BITS-1:EXTRA_BITS];
    reduce_sum <= sum;
  end

endmodule
