// Rate output queue

module cre_output_queue
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  early_reset,
  input  logic                  scan_en,

  // entry taken at issue
  input  logic                  allocate,
  input  logic [15:0]           allocate_tag,

  // rate from the accumulator
  input  logic                  rate_write,
  input  logic [RATE_BITS-1:0]  rate_value,

  // rate port
  output logic                  rate_valid,
  input  logic                  rate_ready,
  output logic [47:0]           rate_data,
  output logic                  rate_depart,
  output logic                  rate_departed
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  // Each candidate holds an entry from issue until its rate departs. The tag is
  // written at issue and the rate when the last segment leaves S7.
  logic [OUTPUT_DEPTH-1:0][15:0]          entry_tag;
  logic [OUTPUT_DEPTH-1:0][RATE_BITS-1:0] entry_rate;
  logic [POINTER_BITS-1:0]                allocate_pointer;
  logic [POINTER_BITS-1:0]                complete_pointer;
  logic [POINTER_BITS-1:0]                head_pointer;
  logic [POINTER_BITS:0]                  ready_count;
  logic                                   rate_valid_q;

  // The port drops rate_valid from the edge at which the synchronized reset first shows, like
  // the ready outputs, so no rate leaves after the third edge after rst_n falls. A rate that
  // does not leave then does not depart either.
  assign rate_valid = rate_valid_q & ~early_reset;
  assign rate_depart = rate_valid && rate_ready;

  // Write the entries
  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : gen_entry
    logic tag_clock;
    logic rate_clock;

    cre_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate && allocate_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    cre_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_write && complete_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (rate_clock)
    );

    logic [15:0]          tag;
    logic [RATE_BITS-1:0] rate;

    always_ff @(posedge tag_clock) begin
      tag <= allocate_tag;
    end

    always_ff @(posedge rate_clock) begin
      rate <= rate_value;
    end

    assign entry_tag[e] = tag;
    assign entry_rate[e] = rate;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_pointer <= '0;
      complete_pointer <= '0;
      head_pointer <= '0;
      ready_count <= '0;
      rate_valid_q <= 1'b0;
      rate_departed <= 1'b0;
    end else begin
      allocate_pointer <= allocate_pointer + POINTER_BITS'(allocate);
      complete_pointer <= complete_pointer + POINTER_BITS'(rate_write);
      head_pointer <= head_pointer + POINTER_BITS'(rate_depart);
      ready_count <= ready_count + (POINTER_BITS + 1)'(rate_write) - (POINTER_BITS + 1)'(rate_depart);
      rate_valid_q <= (ready_count + (POINTER_BITS + 1)'(rate_write) - (POINTER_BITS + 1)'(rate_depart)) != '0;
      rate_departed <= rate_depart;
    end
  end

  // Load the port register
  // The new rate goes straight to the port when it becomes the head at this
  // edge; otherwise the port takes the entry after the departing head.
  logic                          take_new;
  logic [POINTER_BITS-1:0]       following_pointer;
  logic [47:0]                   following_data;
  logic                          port_load;
  logic                          port_clock;

  assign take_new = rate_write && (ready_count == (POINTER_BITS + 1)'(rate_depart));
  assign following_pointer = head_pointer + POINTER_BITS'(1);
  assign following_data = {entry_tag[following_pointer], entry_rate[following_pointer]};
  assign port_load = rate_depart || take_new;

  cre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (take_new) begin
      rate_data <= {entry_tag[complete_pointer], rate_value};
    end else begin
      rate_data <= following_data;
    end
  end

endmodule
