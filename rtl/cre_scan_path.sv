// Scan path, from issue to the rate port

module cre_scan_path
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      early_reset,
  input  logic                      scan_en,

  // decoded candidate
  input  logic                      cand_valid,
  input  cand_t                     cand,
  input  logic                      cand_written,
  output logic                      cand_issue,
  output logic                      buffer_release,
  output logic                      buffer_release_index,

  // level banks
  output logic [7:0]                bank_read,
  output logic [7:0][5:0]           bank_read_address,
  input  logic [7:0][63:0]          bank_read_data,

  // master store
  output logic                      master_read,
  output logic [7:0]                master_address,
  input  logic [MASTER_BITS-1:0]    master_data,
  input  logic                      master_busy,
  output logic                      reload_pending,
  input  logic                      master_complete,
  input  logic                      master_epoch,
  input  logic                      epoch_advance,
  input  logic                      epoch_parity,

  // rate port
  output logic                      rate_valid,
  input  logic                      rate_ready,
  output logic [47:0]               rate_data,
  output logic                      rate_departed,
  output logic                      last_zero_error
);

  localparam int EOB_COST_BITS = COST_BITS + 2;
  localparam int LANE_COST_BITS = 16;
  localparam int SUM_BITS = LANE_COST_BITS + $clog2(LANES + 1);
  localparam int ACCUMULATOR_BITS = 26;

  // Issue and S0
  logic                                       tables_ready;
  logic                                       rate_depart;
  logic                                       scan_idle;
  logic [3:0]                                 eob_pt;
  logic                                       eob_extra_bit;
  logic [1:0]                                 dc_ctx;
  logic [COST_BITS-1:0]                       eob_pt_cost;
  logic [COST_BITS-1:0]                       eob_extra_cost;
  logic [COST_BITS-1:0]                       dc_cost_positive;
  logic [COST_BITS-1:0]                       dc_cost_negative;
  logic                                       read_valid;
  logic                                       read_first_candidate;
  logic                                       read_first_diagonal;
  logic                                       read_last_candidate;
  logic                                       read_invalid;
  logic [LANES-1:0]                           read_lane_valid;
  logic [LANES-1:0]                           read_lane_last;
  logic [4:0]                                 read_row;
  logic [4:0]                                 read_column;
  shape_t                                     read_shape;
  logic [1:0]                                 read_eob_ctx;
  logic [COST_BITS-1:0]                       read_dc_cost_positive;
  logic [COST_BITS-1:0]                       read_dc_cost_negative;
  logic [COST_BITS-1:0]                       read_eob_pt_cost;
  logic [COST_BITS-1:0]                       read_eob_extra_cost;
  logic [3:0]                                 read_eob_raw_bits;
  logic [7:0][1:0]                            read_slot;
  logic [LANES-1:0][7:0]                      read_lane_bank;

  cre_scanner u_scanner (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cand_valid            (cand_valid),
    .cand                  (cand),
    .cand_written          (cand_written),
    .cand_issue            (cand_issue),
    .tables_ready          (tables_ready),
    .rate_depart           (rate_depart),
    .buffer_release        (buffer_release),
    .buffer_release_index  (buffer_release_index),
    .scan_idle             (scan_idle),
    .bank_read             (bank_read),
    .bank_read_address     (bank_read_address),
    .eob_pt                (eob_pt),
    .eob_extra_bit         (eob_extra_bit),
    .dc_ctx                (dc_ctx),
    .eob_pt_cost           (eob_pt_cost),
    .eob_extra_cost        (eob_extra_cost),
    .dc_cost_positive      (dc_cost_positive),
    .dc_cost_negative      (dc_cost_negative),
    .read_valid            (read_valid),
    .read_first_candidate  (read_first_candidate),
    .read_first_diagonal   (read_first_diagonal),
    .read_last_candidate   (read_last_candidate),
    .read_invalid          (read_invalid),
    .read_lane_valid       (read_lane_valid),
    .read_lane_last        (read_lane_last),
    .read_row              (read_row),
    .read_column           (read_column),
    .read_shape            (read_shape),
    .read_eob_ctx          (read_eob_ctx),
    .read_dc_cost_positive (read_dc_cost_positive),
    .read_dc_cost_negative (read_dc_cost_negative),
    .read_eob_pt_cost      (read_eob_pt_cost),
    .read_eob_extra_cost   (read_eob_extra_cost),
    .read_eob_raw_bits     (read_eob_raw_bits),
    .read_slot             (read_slot),
    .read_lane_bank        (read_lane_bank)
  );

  // Tables and reload
  logic [BASE_CONTEXTS*4-1:0][COST_BITS-1:0]     base_costs;
  logic [EOB_BASE_CONTEXTS*3-1:0][COST_BITS-1:0] eob_base_costs;
  logic [RANGE_CONTEXTS*4-1:0][COST_BITS-1:0]    range_costs;

  cre_tables u_tables (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand             (cand),
    .buffer_release   (buffer_release),
    .scan_idle        (scan_idle),
    .tables_ready     (tables_ready),
    .master_read      (master_read),
    .master_address   (master_address),
    .master_data      (master_data),
    .master_busy      (master_busy),
    .reload_pending   (reload_pending),
    .master_complete  (master_complete),
    .master_epoch     (master_epoch),
    .epoch_advance    (epoch_advance),
    .epoch_parity     (epoch_parity),
    .base_costs       (base_costs),
    .eob_base_costs   (eob_base_costs),
    .range_costs      (range_costs),
    .eob_pt           (eob_pt),
    .eob_extra_bit    (eob_extra_bit),
    .dc_ctx           (dc_ctx),
    .eob_pt_cost      (eob_pt_cost),
    .eob_extra_cost   (eob_extra_cost),
    .dc_cost_positive (dc_cost_positive),
    .dc_cost_negative (dc_cost_negative)
  );

  // S1 rotator
  logic [LANES-1:0][15:0] lane_level;

  cre_rotator u_rotator (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_lane_bank (read_lane_bank),
    .bank_read_data (bank_read_data),
    .lane_level     (lane_level)
  );

  // S2 gather
  logic                           gather_valid;
  logic                           gather_last_candidate;
  logic                           gather_invalid;
  logic                           gather_last_zero;
  logic [EOB_COST_BITS-1:0]       gather_eob_cost;
  logic [LANES-1:0]               gather_lane_valid;
  logic [LANES-1:0]               gather_lane_last;
  logic [4:0]                     gather_row;
  logic [4:0]                     gather_column;
  shape_t                         gather_shape;
  logic [1:0]                     gather_eob_ctx;
  logic [COST_BITS-1:0]           gather_dc_cost;
  logic [LANES-1:0][15:0]         gather_magnitude;
  logic [LANES:0][3:0]            near_window;
  logic [LANES+1:0][3:0]          far_window;

  cre_gather #(
    .EOB_COST_BITS (EOB_COST_BITS)
  ) u_gather (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .read_valid             (read_valid),
    .read_first_candidate   (read_first_candidate),
    .read_first_diagonal    (read_first_diagonal),
    .read_last_candidate    (read_last_candidate),
    .read_invalid           (read_invalid),
    .read_lane_valid        (read_lane_valid),
    .read_lane_last         (read_lane_last),
    .read_row               (read_row),
    .read_column            (read_column),
    .read_shape             (read_shape),
    .read_eob_ctx           (read_eob_ctx),
    .read_dc_cost_positive  (read_dc_cost_positive),
    .read_dc_cost_negative  (read_dc_cost_negative),
    .read_eob_pt_cost       (read_eob_pt_cost),
    .read_eob_extra_cost    (read_eob_extra_cost),
    .read_eob_raw_bits      (read_eob_raw_bits),
    .lane_level             (lane_level),
    .gather_valid           (gather_valid),
    .gather_last_candidate  (gather_last_candidate),
    .gather_invalid         (gather_invalid),
    .gather_last_zero       (gather_last_zero),
    .gather_eob_cost        (gather_eob_cost),
    .gather_lane_valid      (gather_lane_valid),
    .gather_lane_last       (gather_lane_last),
    .gather_row             (gather_row),
    .gather_column          (gather_column),
    .gather_shape           (gather_shape),
    .gather_eob_ctx         (gather_eob_ctx),
    .gather_dc_cost         (gather_dc_cost),
    .gather_magnitude       (gather_magnitude),
    .near_window            (near_window),
    .far_window             (far_window),
    .last_zero_error        (last_zero_error)
  );

  // S3 to S5 lanes
  logic [LANES-1:0][LANE_COST_BITS-1:0] lane_cost;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    cre_lane #(
      .LANE           (k),
      .LANE_COST_BITS (LANE_COST_BITS)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .gather_valid   (gather_valid),
      .lane_valid     (gather_lane_valid[k]),
      .lane_last      (gather_lane_last[k]),
      .magnitude      (gather_magnitude[k]),
      .first_row      (gather_row),
      .first_column   (gather_column),
      .shape          (gather_shape),
      .eob_ctx        (gather_eob_ctx),
      .right          (near_window[k]),
      .below          (near_window[k+1]),
      .right_below    (far_window[k+1]),
      .right_far      (far_window[k]),
      .below_far      (far_window[k+2]),
      .base_costs     (base_costs),
      .eob_base_costs (eob_base_costs),
      .range_costs    (range_costs),
      .lane_cost      (lane_cost[k])
    );
  end

  // S6 reduction
  logic                           reduce_valid;
  logic                           reduce_last_candidate;
  logic                           reduce_invalid;
  logic                           reduce_last_zero;
  logic [SUM_BITS-1:0]            reduce_sum;

  cre_reduce #(
    .EOB_COST_BITS  (EOB_COST_BITS),
    .LANE_COST_BITS (LANE_COST_BITS),
    .SUM_BITS       (SUM_BITS)
  ) u_reduce (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .gather_valid           (gather_valid),
    .gather_last_candidate  (gather_last_candidate),
    .gather_invalid         (gather_invalid),
    .gather_last_zero       (gather_last_zero),
    .gather_eob_cost        (gather_eob_cost),
    .gather_dc_cost         (gather_dc_cost),
    .lane_cost              (lane_cost),
    .reduce_valid           (reduce_valid),
    .reduce_last_candidate  (reduce_last_candidate),
    .reduce_invalid         (reduce_invalid),
    .reduce_last_zero       (reduce_last_zero),
    .reduce_sum             (reduce_sum)
  );

  // S7 accumulator
  logic                 rate_write;
  logic [RATE_BITS-1:0] rate_value;

  cre_accumulate #(
    .SUM_BITS         (SUM_BITS),
    .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
  ) u_accumulate (
    .clk                    (clk),
    .rst                    (rst),
    .reduce_valid           (reduce_valid),
    .reduce_last_candidate  (reduce_last_candidate),
    .reduce_invalid         (reduce_invalid),
    .reduce_last_zero       (reduce_last_zero),
    .reduce_sum             (reduce_sum),
    .rate_write             (rate_write),
    .rate_value             (rate_value)
  );

  // Output queue and rate port
  cre_output_queue u_output_queue (
    .clk           (clk),
    .rst           (rst),
    .early_reset   (early_reset),
    .scan_en       (scan_en),
    .allocate      (cand_issue),
    .allocate_tag  (cand.tag),
    .rate_write    (rate_write),
    .rate_value    (rate_value),
    .rate_valid    (rate_valid),
    .rate_ready    (rate_ready),
    .rate_data     (rate_data),
    .rate_depart   (rate_depart),
    .rate_departed (rate_departed)
  );

endmodule
