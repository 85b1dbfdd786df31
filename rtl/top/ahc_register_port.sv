// Register port handshake, register-port clock domain

module ahc_register_port (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [31:0] command_wdata,
  input  logic        acknowledge_sync,
  input  logic [31:0] core_rdata
);

  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        start;
  logic        finish;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] wdata_q;

  // Start only once the core has dropped the acknowledge of the previous access
  assign start = csr_req && !request_q && !ack_q && !acknowledge_sync;
  assign finish = request_q && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      if (start)
        request_q <= 1'b1;
      else if (finish)
        request_q <= 1'b0;
      if (finish)
        ack_q <= 1'b1;
      else if (!csr_req)
        ack_q <= 1'b0;
      if (finish)
        rdata_q <= core_rdata;
    end
  end

  // Hold the command for the core domain while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= csr_write;
      address_q <= csr_addr[15:2];
      wdata_q <= csr_wdata;
    end
  end

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;
  assign request = request_q;
  assign command_write = write_q;
  assign command_address = address_q;
  assign command_wdata = wdata_q;

endmodule
