// Power-up state mark testbench

`timescale 1ns/1ps

module powerup_tb;

  localparam int RESET_EDGES = 8;
  localparam int WATCH_EDGES = 400;
  localparam logic [11:0] REG_STATUS = 12'h004;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         lvl_tvalid;
  logic         lvl_tready;
  logic [127:0] lvl_tdata;
  logic         lvl_tlast;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [4:0]   hdr_size;
  logic         hdr_plane;
  logic [10:0]  hdr_eob;
  logic [1:0]   hdr_dc_ctx;
  logic [15:0]  hdr_tag;
  logic         rate_valid;
  logic         rate_ready;
  logic [47:0]  rate_data;
  logic         cdf_tvalid;
  logic         cdf_tready;
  logic [63:0]  cdf_tdata;
  logic         cdf_tlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bewick_cre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .lvl_tvalid  (lvl_tvalid),
    .lvl_tready  (lvl_tready),
    .lvl_tdata   (lvl_tdata),
    .lvl_tlast   (lvl_tlast),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_size    (hdr_size),
    .hdr_plane   (hdr_plane),
    .hdr_eob     (hdr_eob),
    .hdr_dc_ctx  (hdr_dc_ctx),
    .hdr_tag     (hdr_tag),
    .rate_valid  (rate_valid),
    .rate_ready  (rate_ready),
    .rate_data   (rate_data),
    .cdf_tvalid  (cdf_tvalid),
    .cdf_tready  (cdf_tready),
    .cdf_tdata   (cdf_tdata),
    .cdf_tlast   (cdf_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks

  real period_ns;
  real pclk_ns;
  int  edge_count = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Start pclk off a multiple of the core period, as the sign-off bench does
  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 5.0;
    pclk = 1'b0;
    #1.37;
    forever begin
      #(pclk_ns / 2.0);
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
    end
  end

  // failures

  int failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = reason;
    $display("[%0d] POWERUP MISMATCH %s", edge_count, reason);
  endfunction

  // inputs at power-up

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    lvl_tvalid = 1'b0;
    lvl_tdata = '0;
    lvl_tlast = 1'b0;
    hdr_valid = 1'b0;
    hdr_size = '0;
    hdr_plane = 1'b0;
    hdr_eob = '0;
    hdr_dc_ctx = '0;
    hdr_tag = '0;
    // Hold rate_ready low until rst_n rises, because the output queue starts with random
    // contents and can show rate_valid before the synchronized reset takes hold.
    rate_ready = 1'b0;
    cdf_tvalid = 1'b0;
    cdf_tdata = '0;
    cdf_tlast = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Set the directed start state
  // The values are written over the random start at time 0 and read back before the first edge,
  // because a write that did not take would leave a random start that passes on either RTL.
  initial begin
    if ($test$plusargs("directed")) begin
      dut.u_builder.state = dut.u_builder.MARK_WRITE;
      dut.u_builder.master_busy = 1'b1;
      dut.u_core_reset.reset = 1'b0;
      dut.u_core_reset.u_sync_reset.stage_1 = 1'b1;
      #0.001;
      $display("[%0d] start state: u_builder.state %s, u_builder.master_busy %0d, u_core_reset.reset %0d, u_core_reset.u_sync_reset.stage_1 %0d",
               edge_count, dut.u_builder.state.name(), dut.u_builder.master_busy, dut.u_core_reset.reset,
               dut.u_core_reset.u_sync_reset.stage_1);
      if (dut.u_builder.state != dut.u_builder.MARK_WRITE || dut.u_builder.master_busy !== 1'b1
          || dut.u_core_reset.reset !== 1'b0 || dut.u_core_reset.u_sync_reset.stage_1 !== 1'b1)
        fail("directed start state did not take");
    end
  end

  // core reset

  int rise_edge = -1;

  initial begin
    wait (edge_count == RESET_EDGES);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    rate_ready = 1'b1;
    rise_edge = edge_count;
    $display("[%0d] rst_n rises", edge_count);
  end

  // headers and their level beats

  // eob 0 first, then a 4x4 luma header with eob 1 whose only coded level is 1
  localparam int HEADERS = 2;
  localparam int BEATS = 4;
  logic [10:0]  header_eob [HEADERS] = '{11'd0, 11'd1};
  logic [15:0]  header_tag [HEADERS] = '{16'hA000, 16'hA001};
  logic [127:0] beat_data  [BEATS]   = '{128'd0, 128'd0, 128'd1, 128'd0};

  int header_index = 0;
  int beat_index = 0;
  int accepted = 0;
  bit sampled_header = 1'b0;
  bit sampled_beat = 1'b0;
  bit sampled_rate = 1'b0;
  logic [47:0] sampled_rate_data;
  bit ready_reported = 1'b0;

  // Check and drive the ports half a cycle after each edge
  always @(negedge clk) begin
    if (edge_count > 0) begin
      // transfers at the edge just passed
      if (sampled_header) begin
        accepted++;
        fail($sformatf("header %0d (tag 0x%04x, eob %0d) accepted at edge %0d with no snapshot sent",
                       header_index, header_tag[header_index], header_eob[header_index], edge_count));
        header_index++;
      end
      if (sampled_beat) beat_index++;
      if (sampled_rate)
        fail($sformatf("rate left at edge %0d: tag 0x%04x rate 0x%08x", edge_count, sampled_rate_data[47:32],
                       sampled_rate_data[31:0]));

      if (rise_edge > 0 && edge_count > rise_edge && hdr_ready === 1'b1 && !ready_reported) begin
        ready_reported = 1'b1;
        fail($sformatf("hdr_ready high after edge %0d, %0d edges after rst_n rose", edge_count, edge_count - rise_edge));
      end

      // from the first edge after the rise
      hdr_valid = 1'b0;
      lvl_tvalid = 1'b0;
      if (rise_edge > 0 && edge_count >= rise_edge) begin
        if (header_index < HEADERS) begin
          hdr_valid = 1'b1;
          hdr_size = 5'd0;
          hdr_plane = 1'b0;
          hdr_eob = header_eob[header_index];
          hdr_dc_ctx = 2'd0;
          hdr_tag = header_tag[header_index];
        end
        if (beat_index < BEATS) begin
          lvl_tvalid = 1'b1;
          lvl_tdata = beat_data[beat_index];
          lvl_tlast = beat_index % 2 == 1;
        end
      end
    end

    sampled_header = hdr_valid && hdr_ready === 1'b1;
    sampled_beat = lvl_tvalid && lvl_tready === 1'b1;
    sampled_rate = rate_valid === 1'b1 && rate_ready;
    sampled_rate_data = rate_data;
  end

  // Report writes to the state mark row
  always @(posedge clk) begin
    if (dut.master_ce === 1'b1 && dut.master_we === 1'b1 && dut.master_address == 8'd255)
      $display("[%0d] master row 255 written with 0x%018x", edge_count, dut.master_write_data[71:0]);
  end

  // APB

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit ok);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge pclk);
      waited++;
    end
    ok = apb_pready === 1'b1 && apb_pslverr === 1'b0;
    value = apb_prdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    bit ok;
    apb_read(REG_STATUS, value, ok);
    if (!ok) begin
      fail($sformatf("STATUS read %s got no clean completion", where));
    end else begin
      $display("[%0d] STATUS reads 0x%08x %s", edge_count, value, where);
      if (value[1]) fail($sformatf("STATUS reads 0x%08x %s, TABLES_READY set with no snapshot sent", value, where));
    end
  endtask

  // Release presetn and read STATUS, then sum up
  initial begin : main
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    $display("[%0d] presetn rises", edge_count);

    wait (rise_edge > 0 && edge_count >= rise_edge + WATCH_EDGES / 2);
    check_status($sformatf("%0d edges after rst_n rose", edge_count - rise_edge));
    wait (edge_count >= rise_edge + WATCH_EDGES);
    check_status($sformatf("%0d edges after rst_n rose", edge_count - rise_edge));

    $display("[%0d] %0d headers accepted, %0d level beats accepted, hdr_ready %s", edge_count, accepted, beat_index,
             ready_reported ? "seen high" : "low throughout");
    if (failures == 0) $display("POWERUP PASS");
    else $display("POWERUP FAIL: %s", first_failure);
    $finish;
  end

endmodule
