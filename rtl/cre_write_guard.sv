// Master write guard

module cre_write_guard (
  input  logic clk,
  input  logic reset_n_in,
  output logic write_allow
);

  logic stage_1;
  logic stage_2;

  // Clear both stages from the raw reset, because the synchronized reset shows
  // only at the second or third edge and until then the builder's flops can hold
  // any power-up state. The raw reset is also the first stage's input, so the
  // pair is an ordinary synchronizer on release.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= reset_n_in;
      stage_2 <= stage_1;
    end
  end

  assign write_allow = stage_2;

endmodule
