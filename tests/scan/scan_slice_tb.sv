// Slice scan shift testbench

`timescale 1ns/1ps

module scan_slice_tb;

  logic       core_clk;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift clock of 100 MHz
  initial core_clk = 1'b0;
  always #5 core_clk = !core_clk;

  // Hold the functional inputs, with test_mode high
  ahc_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .slice_id    (3'd0),
    .epoch       (1'b0),
    .req0_valid  (1'b0),
    .req0_flit   (192'd0),
    .req1_valid  (1'b0),
    .req1_flit   (192'd0),
    .req_credit  (),
    .rsp_valid   (),
    .rsp_port    (),
    .rsp_flit    (),
    .rsp0_credit (1'b0),
    .rsp1_credit (1'b0),
    .mreq_valid  (),
    .mreq_write  (),
    .mreq_last   (),
    .mreq_addr   (),
    .mreq_wdata  (),
    .mreq_wmask  (),
    .mreq_id     (),
    .mreq_credit (1'b0),
    .mrsp_valid  (1'b0),
    .mrsp_half   (1'b0),
    .mrsp_rdata  (256'd0),
    .mrsp_id     (10'd0),
    .reg_sel     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (2'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(
    .CHAINS (8)
  ) check (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
