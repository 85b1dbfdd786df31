// Test clock mux

module ahc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // Select the test clock while test_mode is high, which is static in every mode
  assign clk = test_mode ? test_clk : func_clk;

endmodule
