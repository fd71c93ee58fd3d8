// Status crossing

module cre_status_crossing (
  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        early_reset,
  input  logic        scan_en,
  input  logic [2:0]  status_in,
  input  logic [4:0]  error_events,
  input  logic        rate_departed,
  input  logic        snapshot_ended,
  output logic        enable_core,
  // APB side
  input  logic        pclk,
  input  logic        prst,
  input  logic        enable_apb,
  output logic [2:0]  status_out,
  output logic [4:0]  error_arrivals,
  output logic [31:0] rate_count_out,
  output logic [31:0] snapshot_count_out
);

  // Count rates and snapshots
  // Each count adds its event through a five-level prefix AND of the bits below each bit.
  // Synthesis mapped the plain 32-bit add as a 17-level OR chain, the slowest register path
  // of the block after global routing.
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic event_seen);
    logic [31:0] ones_below;
    ones_below = {count[30:0], event_seen};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--) begin
        ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index - span];
      end
    end
    return count ^ ones_below;
  endfunction

  logic [31:0] rate_count;
  logic [31:0] snapshot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_count <= '0;
      snapshot_count <= '0;
    end else begin
      rate_count <= count_up(rate_count, rate_departed);
      snapshot_count <= count_up(snapshot_count, snapshot_ended);
    end
  end

  // Wait after a core reset until a request cut off by the reset has settled
  // on the APB side, so that the held word never changes under a capture.
  // The two captures of a cut-off toggle end within three pclk periods of
  // the reset edge, and 24 core cycles after the reset cover them with margin.
  logic [4:0] settle_count;
  logic       settled;

  assign settled = settle_count == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 5'd23;
    end else if (!settled) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // Send a new word whenever the last one has been acknowledged
  logic       request;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       send;
  logic [4:0] pending_errors;

  cre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_acknowledge (
    .clk      (clk),
    .rst      (rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // No word is sent from the edge at which the synchronized reset first shows (early_reset,
  // one edge before rst). Beats accepted after rst_n falls belong to candidates that the
  // reset discards, and an error event that they raise is collected in pending_errors and
  // cleared by rst, rather than sent in a word that the reset's change of request delivers.
  assign send = settled && !early_reset && acknowledge_sync == request;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      pending_errors <= '0;
    end else if (send) begin
      request <= ~request;
      pending_errors <= '0;
    end else begin
      pending_errors <= pending_errors | error_events;
    end
  end

  // Hold the word while it crosses. It keeps its value through a core reset.
  logic [2:0]  held_status;
  logic [4:0]  held_errors;
  logic [31:0] held_rate_count;
  logic [31:0] held_snapshot_count;
  logic        held_clk;

  cre_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_status <= status_in;
    held_errors <= pending_errors | error_events;
    held_rate_count <= rate_count;
    held_snapshot_count <= snapshot_count;
  end

  // Capture the word on the APB side
  logic request_sync;
  logic seen;
  logic capture;
  logic capture_clk;

  cre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk      (pclk),
    .rst      (prst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync != seen;
  assign acknowledge = seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      seen <= 1'b0;
    end else begin
      seen <= request_sync;
    end
  end

  cre_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (capture || prst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (prst) begin
      status_out <= '0;
      rate_count_out <= '0;
      snapshot_count_out <= '0;
    end else begin
      status_out <= held_status;
      rate_count_out <= held_rate_count;
      snapshot_count_out <= held_snapshot_count;
    end
  end

  assign error_arrivals = capture ? held_errors : 5'd0;

  // Pass the enable to the core
  cre_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_enable (
    .clk      (clk),
    .rst      (rst),
    .async_in (enable_apb),
    .sync_out (enable_core)
  );

endmodule
