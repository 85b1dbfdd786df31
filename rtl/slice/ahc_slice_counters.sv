// Slice event counters

module ahc_slice_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_ops,
  input  logic        count_retries,
  input  logic        count_misses,
  input  logic        count_grants,

  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [1:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata
);

  logic        select_q;
  logic        write_q;
  logic [1:0]  address_q;
  logic [31:0] wdata_q;
  logic [31:0] counter [4];
  logic [3:0]  event_pulse;

  assign event_pulse = {count_grants, count_misses, count_retries, count_ops};

  // Capture the register bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      select_q <= reg_sel;
      write_q <= reg_write;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Count events, a write in the same cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        counter[i] <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (select_q && write_q && address_q == 2'(i))
          counter[i] <= wdata_q;
        else if (event_pulse[i])
          counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Return read data two cycles after the select
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (select_q && !write_q)
      reg_rdata <= counter[address_q];
    else
      reg_rdata <= '0;
  end

endmodule
