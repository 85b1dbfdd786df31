// Memory read return registers and read bus

module ahc_memory_return (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          mem_rsp_valid,
  input  logic [511:0]  mem_rsp_rdata,
  input  logic [9:0]    mem_rsp_id,
  output logic          mem_rsp_ready,

  output logic          read_valid,
  output logic          read_half,
  output logic [255:0]  read_rdata,
  output logic [9:0]    read_id
);

  logic         ready_q;
  logic         return_valid_q;
  logic [511:0] return_rdata_q;
  logic [9:0]   return_id_q;
  logic         capture;
  logic         return_clk;
  logic         read_valid_q;
  logic         read_half_q;
  logic [255:0] read_rdata_q;
  logic [9:0]   read_id_q;
  logic         read_clk;

  // Raise ready every other cycle, which leaves one cycle for each half
  assign capture = ready_q && mem_rsp_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      return_valid_q <= 1'b0;
    end else begin
      ready_q <= !ready_q;
      if (ready_q)
        return_valid_q <= mem_rsp_valid;
    end
  end

  ahc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_rdata_q <= mem_rsp_rdata;
    return_id_q <= mem_rsp_id;
  end

  // Send half 0 while ready is low and half 1 while it is high
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= return_valid_q;
  end

  ahc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (return_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_half_q <= ready_q;
    read_rdata_q <= ready_q ? return_rdata_q[511:256] : return_rdata_q[255:0];
    read_id_q <= return_id_q;
  end

  assign mem_rsp_ready = ready_q;
  assign read_valid = read_valid_q;
  assign read_half = read_half_q;
  assign read_rdata = read_rdata_q;
  assign read_id = read_id_q;

endmodule
