// Level bank

module cre_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] data_bits;
  logic [63:0] mask_bits;

  // Replicate data and mask to the four slots
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      data_bits[16*slot +: 16] = write_data;
      mask_bits[16*slot +: 16] = {16{write_mask[slot]}};
    end
  end

  // Gate each memory clock by its own port enable
  // The macro draws clock power on every edge whatever its enables say. A stopped read clock
  // leaves read_data at the last word read, as a low read enable does.
  logic read_clk;
  logic write_clk;

  cre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (data_bits),
    .wmask_in  (mask_bits)
  );

endmodule
