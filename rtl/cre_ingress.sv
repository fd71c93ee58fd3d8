// Header ingress

module cre_ingress
  import cre_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        early_reset,
  input  logic        scan_en,
  // header port
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [4:0]  hdr_size,
  input  logic        hdr_plane,
  input  logic [10:0] hdr_eob,
  input  logic [1:0]  hdr_dc_ctx,
  input  logic [15:0] hdr_tag,
  // acceptance conditions
  input  logic        enable,
  input  logic        tables_ready,
  input  logic        snapshot_open_next,
  input  logic        epoch_parity,
  // header queue
  output logic        queue_valid,
  output cand_t       queue_cand,
  output logic        queue_size_unused,
  input  logic        queue_pop,
  // issue and departure
  input  logic        cand_issue,
  input  logic        cand_issue_epoch,
  input  logic        rate_departed,
  // status
  output logic        header_error,
  output logic        busy,
  output logic [3:0]  waiting_total,
  output logic        old_epoch_waiting
);

  logic hdr_ready_q;
  logic accept;

  assign hdr_ready = hdr_ready_q & ~early_reset;
  assign accept = hdr_valid & hdr_ready;

  // Register the header on the port every cycle
  logic        h0_valid;
  logic        h0_waiting;
  logic [4:0]  h0_size;
  logic        h0_plane;
  logic [10:0] h0_eob;
  logic [1:0]  h0_dc_ctx;
  logic [15:0] h0_tag;

  always_ff @(posedge clk) begin
    h0_size <= hdr_size;
    h0_plane <= hdr_plane;
    h0_eob <= hdr_eob;
    h0_dc_ctx <= hdr_dc_ctx;
    h0_tag <= hdr_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h0_valid <= 1'b0;
      h0_waiting <= 1'b0;
    end else begin
      h0_valid <= accept;
      h0_waiting <= hdr_valid & ~accept;
    end
  end

  // Decode the table set of the registered header.
  // The hold decision uses the copy from the previous cycle, so that no
  // port input reaches hdr_ready through the size table and eob compare.
  logic       port_size_valid;
  scan_kind_t port_scan;
  shape_t     port_shape;
  logic [2:0] port_width_log2;
  logic [2:0] port_height_log2;
  logic [2:0] port_size_ctx;
  logic [2:0] port_eob_class;
  logic [3:0] port_area_log2;
  logic       port_eob_fits;
  logic       port_needs_tables;
  logic [6:0] port_set;

  cre_size_table u_port_size_table (
    .size        (h0_size),
    .size_valid  (port_size_valid),
    .width_log2  (port_width_log2),
    .height_log2 (port_height_log2),
    .scan        (port_scan),
    .shape       (port_shape),
    .size_ctx    (port_size_ctx),
    .eob_class   (port_eob_class)
  );

  assign port_area_log2 = {1'b0, port_width_log2} + {1'b0, port_height_log2};
  assign port_eob_fits = h0_eob <= (11'd1 << port_area_log2);
  assign port_needs_tables = port_size_valid && port_eob_fits && h0_dc_ctx != 2'd3 && h0_eob != 11'd0;
  assign port_set = {port_size_ctx, h0_plane, port_eob_class};

  // Remember the table set of the last header that needed tables.
  // Forget it when the epoch advances, because the loaded tables of an older
  // epoch can no longer be reloaded once the next snapshot overwrites them.
  logic [6:0] last_set;
  logic       last_set_valid;
  logic       epoch_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_seen <= 1'b0;
    end else begin
      epoch_seen <= epoch_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_set_valid <= 1'b0;
      last_set <= '0;
    end else if (h0_valid && port_needs_tables) begin
      last_set_valid <= 1'b1;
      last_set <= port_set;
    end else if (epoch_seen != epoch_parity) begin
      last_set_valid <= 1'b0;
    end
  end

  // Count headers between the port and the write side
  logic [1:0] header_count;
  logic [1:0] header_count_next;

  assign header_count_next = header_count + 2'(accept) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= '0;
    end else begin
      header_count <= header_count_next;
    end
  end

  // Hold a header that would need other tables while a snapshot is open.
  // The decision is made from the header that waited on the port in the
  // previous cycle, so a header is accepted no earlier than its third cycle.
  // That header may be the one accepted at this edge, and the next header can
  // be on the port in the next cycle, so an accept also drops the ready.
  logic port_eligible;
  logic hold;

  assign port_eligible = h0_waiting && (!port_needs_tables || (last_set_valid && port_set == last_set));
  assign hold = snapshot_open_next & (~port_eligible | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= enable && tables_ready && header_count_next < 2'd2 && !hold;
    end
  end

  // Decode
  logic  decoded_valid;
  cand_t decoded_cand;
  logic  decoded_size_unused;

  cre_header_decode u_decode (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (h0_valid),
    .in_size         (h0_size),
    .in_plane        (h0_plane),
    .in_eob          (h0_eob),
    .in_dc_ctx       (h0_dc_ctx),
    .in_tag          (h0_tag),
    .in_epoch        (epoch_parity),
    .out_valid       (decoded_valid),
    .out_cand        (decoded_cand),
    .out_size_unused (decoded_size_unused),
    .header_error    (header_error)
  );

  // Queue the decoded headers
  cand_t [1:0] queue_entry;
  logic  [1:0] queue_entry_unused;
  logic  [1:0] queue_entry_valid;
  logic        queue_read;
  logic        queue_write;

  for (genvar index = 0; index < 2; index++) begin : gen_queue
    logic  entry_clk;
    cand_t stored_cand;
    logic  stored_size_unused;

    cre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (decoded_valid && queue_write == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_cand <= decoded_cand;
      stored_size_unused <= decoded_size_unused;
    end

    assign queue_entry[index] = stored_cand;
    assign queue_entry_unused[index] = stored_size_unused;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_entry_valid <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      if (decoded_valid) begin
        queue_entry_valid[queue_write] <= 1'b1;
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_entry_valid[queue_read] <= 1'b0;
        queue_read <= ~queue_read;
      end
    end
  end

  assign queue_valid = queue_entry_valid[queue_read];
  assign queue_cand = queue_entry[queue_read];
  assign queue_size_unused = queue_entry_unused[queue_read];

  // Count candidates that have not issued, by epoch parity
  logic [2:0] waiting_even;
  logic [2:0] waiting_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_even <= '0;
      waiting_odd <= '0;
    end else begin
      waiting_even <= waiting_even + 3'(h0_valid && !epoch_parity) - 3'(cand_issue && !cand_issue_epoch);
      waiting_odd <= waiting_odd + 3'(h0_valid && epoch_parity) - 3'(cand_issue && cand_issue_epoch);
    end
  end

  assign waiting_total = {1'b0, waiting_even} + {1'b0, waiting_odd} + 4'(h0_valid);
  assign old_epoch_waiting = epoch_parity ? waiting_even != 3'd0 : waiting_odd != 3'd0;

  // Count headers whose rate has not left
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(accept) - 4'(rate_departed);
    end
  end

  assign busy = outstanding != 4'd0;

endmodule
