// APB registers

module cre_apb
  import cre_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,
  input  logic        early_reset,
  input  logic        scan_en,
  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // core values after the crossing
  input  logic [2:0]  status,
  input  logic [4:0]  error_arrivals,
  input  logic [31:0] rate_count,
  input  logic [31:0] snapshot_count,
  output logic        enable
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ERROR = 12'h008;
  localparam logic [11:0] ADDRESS_RATE_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_SNAPSHOT_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h014;
  localparam logic [11:0] ADDRESS_ID = 12'h018;

  // Identification: the block code, then the release's major and minor numbers. Each bit of
  // the release number comes from an ID cell, so that a metal-only change can set it.
  localparam logic [15:0] ID_BLOCK_CODE = 16'h0C2E;
  localparam logic [7:0] ID_MAJOR = 8'd3;
  localparam logic [7:0] ID_MINOR = 8'd2;
  localparam logic [15:0] ID_RELEASE = {ID_MAJOR, ID_MINOR};

  logic [15:0] id_release;

  for (genvar index = 0; index < 16; index++) begin : gen_id
    cre_id_cell #(
      .VALUE (ID_RELEASE[index])
    ) u_id_cell (
      .id_bit (id_release[index])
    );
  end

  logic       pready_q;
  logic       write;
  logic [4:0] error;

  assign apb_pready = pready_q & ~early_reset;
  assign write = apb_psel && apb_penable && apb_pwrite && apb_pready;

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready_q <= 1'b0;
    end else begin
      pready_q <= 1'b1;
    end
  end

  // Write the registers. An event in the same cycle as a clear wins.
  always_ff @(posedge pclk) begin
    if (rst) begin
      enable <= 1'b1;
      error <= '0;
    end else begin
      if (write && apb_paddr == ADDRESS_CTRL) begin
        enable <= apb_pwdata[0];
      end
      if (write && apb_paddr == ADDRESS_ERROR) begin
        error <= (error & ~apb_pwdata[4:0]) | error_arrivals;
      end else begin
        error <= error | error_arrivals;
      end
    end
  end

  // Select the read data
  logic [31:0] read_data;
  logic        unmapped;

  always_comb begin
    read_data = '0;
    unmapped = 1'b0;
    case (apb_paddr)
      ADDRESS_CTRL: begin
        read_data = {31'd0, enable};
      end
      ADDRESS_STATUS: begin
        read_data = {29'd0, status};
      end
      ADDRESS_ERROR: begin
        read_data = {27'd0, error};
      end
      ADDRESS_RATE_COUNT: begin
        read_data = rate_count;
      end
      ADDRESS_SNAPSHOT_COUNT: begin
        read_data = snapshot_count;
      end
      ADDRESS_CONFIG: begin
        read_data = 32'(LANES);
      end
      ADDRESS_ID: begin
        read_data = {ID_BLOCK_CODE, id_release};
      end
      default: begin
        unmapped = 1'b1;
      end
    endcase
  end

  // Load the read data in every cycle of a transfer, so that the access phase
  // returns it from a flop with no wait state
  logic read_clk;

  cre_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (apb_psel || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= read_data;
      apb_pslverr <= unmapped;
    end
  end

endmodule
