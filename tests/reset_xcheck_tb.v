// Reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_NS      = 0.833;
  localparam real PCLK_NS     = 5.0;
  localparam int  CORE_LOW    = 8;
  localparam int  APB_LOW     = 5;
  localparam int  CORE_WINDOW = 400;
  localparam int  APB_WINDOW  = 60;

  // Drive every input to a known value from time 0
  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          lvl_tvalid = 1'b0;
  reg  [127:0] lvl_tdata = 128'b0;
  reg          lvl_tlast = 1'b0;
  reg          hdr_valid = 1'b0;
  reg  [4:0]   hdr_size = 5'd0;
  reg          hdr_plane = 1'b0;
  reg  [10:0]  hdr_eob = 11'd0;
  reg  [1:0]   hdr_dc_ctx = 2'd0;
  reg  [15:0]  hdr_tag = 16'd0;
  reg          rate_ready = 1'b1;
  reg          cdf_tvalid = 1'b0;
  reg  [63:0]  cdf_tdata = 64'b0;
  reg          cdf_tlast = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'h0;
  reg  [31:0]  apb_pwdata = 32'h0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'h0;

  wire         lvl_tready;
  wire         hdr_ready;
  wire         rate_valid;
  wire [47:0]  rate_data;
  wire         cdf_tready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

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

  // Run both clocks, pclk offset so the domains drift
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Clear the master store before the first edge. The state mark that is read
  // after the core reset decides hdr_ready, so an X mark would make it X in any design.
  // Yosys flattens the hierarchy into escaped instance names in the netlist.
  integer row;
  initial begin
    for (row = 0; row < 256; row = row + 1) begin
`ifdef NETLIST
      dut.\u_master.u_ram_wide .memory[row] = 128'b0;
      dut.\u_master.u_ram_narrow .memory[row] = 64'b0;
`else
      dut.u_master.u_ram_wide.memory[row] = 128'b0;
      dut.u_master.u_ram_narrow.memory[row] = 64'b0;
`endif
    end
    $display("[xcheck] master store cleared, banks left at X");
  end

  // Hold rst_n at X instead of low with +fault, so the core never sees a reset
  initial begin
    if ($test$plusargs("fault")) begin
      rst_n = 1'bx;
      $display("[xcheck] fault: rst_n held at X through the reset");
    end
  end

  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer rst_rise = -1;
  integer prst_rise = -1;
  integer errors = 0;
  integer core_checks = 0;
  integer apb_checks = 0;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (rst_rise >= 0 && (clk_edges - rst_rise) % 100 == 0)
      $display("[xcheck] clk edge %0d, %0d samples with X or Z so far", clk_edges, errors);
  end
  always @(posedge pclk) pclk_edges = pclk_edges + 1;

  task report_x(input [8*16-1:0] name, input integer edge_number, input [8*8-1:0] domain);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("[xcheck] X/Z on %0s at %0.3f ns, %0s edge %0d", name, $realtime, domain, edge_number);
    end
  endtask

  // Sample the core outputs half a cycle after each edge. Readies are low from
  // the third edge of reset and rate_valid from the fifth, then stay known.
  always @(negedge clk) begin
    if (clk_edges >= 3 && (^lvl_tready === 1'bx)) report_x("lvl_tready", clk_edges, "clk");
    if (clk_edges >= 3 && (^hdr_ready === 1'bx)) report_x("hdr_ready", clk_edges, "clk");
    if (clk_edges >= 3 && (^cdf_tready === 1'bx)) report_x("cdf_tready", clk_edges, "clk");
    if (clk_edges >= 5 && (^rate_valid === 1'bx)) report_x("rate_valid", clk_edges, "clk");
    if (clk_edges >= 3 && (^scan_out === 1'bx)) report_x("scan_out", clk_edges, "clk");
    if (rst_rise >= 0) core_checks = core_checks + 1;
  end

  // Sample the APB outputs the same way. apb_pslverr comes from a register that
  // is reset with the rest of the domain, so it is known from the fifth edge like rate_valid.
  always @(negedge pclk) begin
    if (pclk_edges >= 3 && (^apb_pready === 1'bx)) report_x("apb_pready", pclk_edges, "pclk");
    if (pclk_edges >= 5 && (^apb_pslverr === 1'bx)) report_x("apb_pslverr", pclk_edges, "pclk");
    if (pclk_edges >= 3 && (^scan_out === 1'bx)) report_x("scan_out", pclk_edges, "pclk");
    if (prst_rise >= 0) apb_checks = apb_checks + 1;
  end

  // Release rst_n after CORE_LOW edges
  initial begin
    $display("[xcheck] power-up: rst_n and presetn asserted, every other input known");
    repeat (CORE_LOW) @(posedge clk);
    #(CLK_NS / 4.0);
    rst_n = 1'b1;
    rst_rise = clk_edges;
    $display("[xcheck] rst_n rises after clk edge %0d", rst_rise);
  end

  // Release presetn after APB_LOW edges
  initial begin
    repeat (APB_LOW) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    prst_rise = pclk_edges;
    $display("[xcheck] presetn rises after pclk edge %0d", prst_rise);
  end

  // Run both windows, then report
  initial begin
    wait (rst_rise >= 0 && prst_rise >= 0);
    wait (clk_edges >= rst_rise + CORE_WINDOW && pclk_edges >= prst_rise + APB_WINDOW);
    @(negedge clk);
    $display("[xcheck] core outputs sampled on %0d edges after rst_n, APB outputs on %0d pclk edges after presetn",
             core_checks, apb_checks);
    $display("[xcheck] outputs now: lvl_tready %b hdr_ready %b cdf_tready %b rate_valid %b apb_pready %b apb_pslverr %b scan_out %b",
             lvl_tready, hdr_ready, cdf_tready, rate_valid, apb_pready, apb_pslverr, scan_out);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d samples with X or Z", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
