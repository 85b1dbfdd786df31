// Two-flop synchronizer

module ahc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Keep both stages free of reset and logic, so the chain settles within two cycles of any reset
  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
