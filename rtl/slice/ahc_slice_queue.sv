// ALU queue operation storage

module ahc_slice_queue #(
  parameter int WIDTH = 156
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [2:0]       write_index,
  input  logic [WIDTH-1:0] write_data,

  input  logic [2:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry_q [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data_q;

    ahc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= write_data;
    end

    assign entry_q[i] = data_q;
  end

  assign read_data = entry_q[read_index];

endmodule
