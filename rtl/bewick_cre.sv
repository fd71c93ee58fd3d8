// Bewick-CRE top

module bewick_cre
  import cre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  // level stream, west
  input  logic         lvl_tvalid,
  output logic         lvl_tready,
  input  logic [127:0] lvl_tdata,
  input  logic         lvl_tlast,
  // header, west
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [4:0]   hdr_size,
  input  logic         hdr_plane,
  input  logic [10:0]  hdr_eob,
  input  logic [1:0]   hdr_dc_ctx,
  input  logic [15:0]  hdr_tag,
  // rate port, east
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [47:0]  rate_data,
  // CDF stream, north
  input  logic         cdf_tvalid,
  output logic         cdf_tready,
  input  logic [63:0]  cdf_tdata,
  input  logic         cdf_tlast,
  // APB, south
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // scan, south
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_early_reset;
  logic core_reset;
  logic apb_early_reset;
  logic apb_reset;

  cre_reset u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  cre_reset u_apb_reset (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .early_reset (apb_early_reset),
    .reset       (apb_reset)
  );

  // Master writes wait for rst_n itself from power-up
  logic master_write_allow;

  cre_write_guard u_write_guard (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .write_allow (master_write_allow)
  );

  // Signals between the units
  logic         enable_core;
  logic         tables_ready;
  logic         snapshot_open_next;
  logic         epoch_parity;
  logic         epoch_advance;
  logic         queue_valid;
  cand_t        queue_cand;
  logic         queue_size_unused;
  logic         queue_pop;
  logic         cand_valid;
  cand_t        cand;
  logic         cand_written;
  logic         cand_issue;
  logic         buffer_release;
  logic         buffer_release_index;
  logic         rate_departed;
  logic         header_error;
  logic         last_zero_error;
  logic         level_last_error;
  logic         cdf_short_error;
  logic         cdf_long_error;
  logic         busy;
  logic         snapshot_busy;
  logic [3:0]   waiting_total;
  logic         old_epoch_waiting;
  logic         reload_pending;
  logic         master_busy;
  logic         master_complete;
  logic         master_epoch;
  logic         builder_ce;
  logic         builder_we;
  logic [7:0]   builder_address;
  logic [191:0] master_write_data;
  logic [191:0] master_read_data;
  logic         scan_master_read;
  logic [7:0]   scan_master_address;

  // Header ingress
  cre_ingress u_ingress (
    .clk                (clk),
    .rst                (core_reset),
    .early_reset        (core_early_reset),
    .scan_en            (scan_en),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_size           (hdr_size),
    .hdr_plane          (hdr_plane),
    .hdr_eob            (hdr_eob),
    .hdr_dc_ctx         (hdr_dc_ctx),
    .hdr_tag            (hdr_tag),
    .enable             (enable_core),
    .tables_ready       (tables_ready),
    .snapshot_open_next (snapshot_open_next),
    .epoch_parity       (epoch_parity),
    .queue_valid        (queue_valid),
    .queue_cand         (queue_cand),
    .queue_size_unused  (queue_size_unused),
    .queue_pop          (queue_pop),
    .cand_issue         (cand_issue),
    .cand_issue_epoch   (cand.epoch),
    .rate_departed      (rate_departed),
    .header_error       (header_error),
    .busy               (busy),
    .waiting_total      (waiting_total),
    .old_epoch_waiting  (old_epoch_waiting)
  );

  // Level write side and banks
  logic [7:0]       bank_write_enable;
  logic [7:0][5:0]  bank_write_address;
  logic [7:0][15:0] bank_write_data;
  logic [7:0][3:0]  bank_write_mask;
  logic [7:0]       bank_read;
  logic [7:0][5:0]  bank_read_address;
  logic [7:0][63:0] bank_read_data;

  cre_write_side u_write_side (
    .clk                  (clk),
    .rst                  (core_reset),
    .early_reset          (core_early_reset),
    .scan_en              (scan_en),
    .lvl_tvalid           (lvl_tvalid),
    .lvl_tready           (lvl_tready),
    .lvl_tdata            (lvl_tdata),
    .lvl_tlast            (lvl_tlast),
    .queue_valid          (queue_valid),
    .queue_cand           (queue_cand),
    .queue_size_unused    (queue_size_unused),
    .queue_pop            (queue_pop),
    .cand_valid           (cand_valid),
    .cand                 (cand),
    .cand_written         (cand_written),
    .cand_issue           (cand_issue),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .bank_write_enable    (bank_write_enable),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .bank_write_mask      (bank_write_mask),
    .level_last_error     (level_last_error)
  );

  for (genvar index = 0; index < 8; index++) begin : gen_bank
    cre_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (bank_write_enable[index]),
      .write_address (bank_write_address[index]),
      .write_data    (bank_write_data[index]),
      .write_mask    (bank_write_mask[index]),
      .read_enable   (bank_read[index]),
      .read_address  (bank_read_address[index]),
      .read_data     (bank_read_data[index])
    );
  end

  // Table builder and master store
  cre_builder u_builder (
    .clk                (clk),
    .rst                (core_reset),
    .early_reset        (core_early_reset),
    .scan_en            (scan_en),
    .cdf_tvalid         (cdf_tvalid),
    .cdf_tready         (cdf_tready),
    .cdf_tdata          (cdf_tdata),
    .cdf_tlast          (cdf_tlast),
    .master_ce          (builder_ce),
    .master_we          (builder_we),
    .master_address     (builder_address),
    .master_write_data  (master_write_data),
    .mark_read_data     (master_read_data[71:0]),
    .master_busy        (master_busy),
    .master_complete    (master_complete),
    .master_epoch       (master_epoch),
    .tables_ready       (tables_ready),
    .epoch_advance      (epoch_advance),
    .epoch_parity       (epoch_parity),
    .reload_pending     (reload_pending),
    .cand_issue         (cand_issue),
    .waiting_total      (waiting_total),
    .old_epoch_waiting  (old_epoch_waiting),
    .snapshot_open_next (snapshot_open_next),
    .snapshot_busy      (snapshot_busy),
    .cdf_short_error    (cdf_short_error),
    .cdf_long_error     (cdf_long_error)
  );

  // Give the master to the builder while it is busy, else to the reload.
  // Both sides drive the port from flops and the select is a flop. The early
  // reset blocks writes in the cycle in which cdf_tready is forced low, so the
  // complete mark is written only if the ready was seen high. The write guard
  // also blocks them from the moment rst_n falls, and from power-up.
  logic       master_ce;
  logic       master_we;
  logic [7:0] master_address;

  assign master_ce = master_busy ? builder_ce : scan_master_read;
  assign master_we = master_busy & builder_we & ~core_early_reset & master_write_allow;
  assign master_address = master_busy ? builder_address : scan_master_address;

  cre_master_ram u_master (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (master_ce),
    .we         (master_we),
    .address    (master_address),
    .write_data (master_write_data),
    .read_data  (master_read_data)
  );

  // Scan path
  cre_scan_path u_scan_path (
    .clk                  (clk),
    .rst                  (core_reset),
    .early_reset          (core_early_reset),
    .scan_en              (scan_en),
    .cand_valid           (cand_valid),
    .cand                 (cand),
    .cand_written         (cand_written),
    .cand_issue           (cand_issue),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .bank_read            (bank_read),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .master_read          (scan_master_read),
    .master_address       (scan_master_address),
    .master_data          (master_read_data),
    .master_busy          (master_busy),
    .reload_pending       (reload_pending),
    .master_complete      (master_complete),
    .master_epoch         (master_epoch),
    .epoch_advance        (epoch_advance),
    .epoch_parity         (epoch_parity),
    .rate_valid           (rate_valid),
    .rate_ready           (rate_ready),
    .rate_data            (rate_data),
    .rate_departed        (rate_departed),
    .last_zero_error      (last_zero_error)
  );

  // Status, errors and counts to the APB side
  logic [2:0]  status_apb;
  logic [4:0]  error_arrivals;
  logic [31:0] rate_count_apb;
  logic [31:0] snapshot_count_apb;
  logic        enable_apb;

  cre_status_crossing u_status_crossing (
    .clk                (clk),
    .rst                (core_reset),
    .early_reset        (core_early_reset),
    .scan_en            (scan_en),
    .status_in          ({snapshot_busy, tables_ready, busy}),
    .error_events       ({cdf_long_error, cdf_short_error, level_last_error, last_zero_error, header_error}),
    .rate_departed      (rate_departed),
    .snapshot_ended     (epoch_advance),
    .enable_core        (enable_core),
    .pclk               (pclk),
    .prst               (apb_reset),
    .enable_apb         (enable_apb),
    .status_out         (status_apb),
    .error_arrivals     (error_arrivals),
    .rate_count_out     (rate_count_apb),
    .snapshot_count_out (snapshot_count_apb)
  );

  // APB registers
  cre_apb u_apb (
    .pclk           (pclk),
    .rst            (apb_reset),
    .early_reset    (apb_early_reset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .status         (status_apb),
    .error_arrivals (error_arrivals),
    .rate_count     (rate_count_apb),
    .snapshot_count (snapshot_count_apb),
    .enable         (enable_apb)
  );

endmodule
