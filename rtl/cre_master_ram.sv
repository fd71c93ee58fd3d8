// Master store

module cre_master_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [191:0] write_data,
  output logic [191:0] read_data
);

  // Gate each macro's clock by the chip enable
  // Each macro has a gate of its own, so that each gate drives one clock pin beside it.
  logic wide_clk;
  logic narrow_clk;

  cre_clock_gate u_wide_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  cre_clock_gate u_narrow_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (narrow_clk)
  );

  fakeram_256x128 u_ram_wide (
    .clk     (wide_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x64 u_ram_narrow (
    .clk     (narrow_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (write_data[191:128]),
    .rd_out  (read_data[191:128])
  );

endmodule
