// Cluster scan shift testbench

`timescale 1ns/1ps

module scan_cluster_tb;

  logic        core_clk;
  logic        scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  // Shift clock of 100 MHz
  initial core_clk = 1'b0;
  always #5 core_clk = !core_clk;

  // Hold the functional inputs, with test_mode high
  // reg_clk stays low, so the register-port chain shifts only if the test
  // clock mux selects core_clk.
  ahc_cluster dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .reg_clk         (1'b0),
    .reg_rst_n       (1'b1),
    .fab_req0_valid  (1'b0),
    .fab_req0_flit   (192'd0),
    .fab_req0_credit (),
    .fab_req1_valid  (1'b0),
    .fab_req1_flit   (192'd0),
    .fab_req1_credit (),
    .fab_rsp0_valid  (),
    .fab_rsp0_flit   (),
    .fab_rsp0_credit (1'b0),
    .fab_rsp1_valid  (),
    .fab_rsp1_flit   (),
    .fab_rsp1_credit (1'b0),
    .mem_req_valid   (),
    .mem_req_write   (),
    .mem_req_addr    (),
    .mem_req_wdata   (),
    .mem_req_wmask   (),
    .mem_req_id      (),
    .mem_req_ready   (1'b0),
    .mem_rsp_valid   (1'b0),
    .mem_rsp_rdata   (512'd0),
    .mem_rsp_id      (10'd0),
    .mem_rsp_ready   (),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        (16'd0),
    .csr_wdata       (32'd0),
    .csr_ack         (),
    .csr_rdata       (),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(
    .CHAINS (72)
  ) check (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
