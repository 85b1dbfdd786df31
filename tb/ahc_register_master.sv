// Register-port master on reg_clk

module ahc_register_master
  import ahc_reference_pkg::*;
(
  input  logic        reg_clk,
  output logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  real    reg_period_ns = 10.03;
  bit     aborted;
  bit     active;
  int     reset_cycles;
  int     cycles_since_reset;
  bit     previous_ack;
  bit     request_at_edge;
  realtime ack_rise_time;
  int     ack_rises;
  int     access_count;

  initial begin
    reg_rst_n = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    cycles_since_reset = 1000;
  end

  always @(posedge csr_ack) begin
    ack_rise_time = $realtime;
    ack_rises++;
  end

  // Assert the register-port reset for a number of reg_clk cycles
  task automatic reset_port(int cycles);
    @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 0;
    csr_req = 0;
    aborted = 1;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1;
  endtask

  // Wait until the port may take a new access after a reset. The reset ends
  // at the third rising edge after reg_rst_n rose and csr_ack is then low for
  // one cycle, so csr_req may first be seen at the fourth edge.
  task automatic wait_ready();
    while (!reg_rst_n || cycles_since_reset < RESET_END_EDGES)
      @(negedge reg_clk);
  endtask

  // One four-phase access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output int status);
    int waited;
    read_data = '0;
    status = ACCESS_DONE;
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      status = ACCESS_ABORTED;
      return;
    end
    aborted = 0;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write_data;
    csr_req = 1;
    access_count++;

    waited = 0;
    while (1) begin
      @(negedge reg_clk);
      if (aborted) begin
        status = ACCESS_ABORTED;
        return;
      end
      if (csr_ack)
        break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("register access of %h (write %0d): no csr_ack after 300 reg_clk cycles",
                       address, write));
        csr_req = 0;
        status = ACCESS_TIMEOUT;
        return;
      end
    end
    read_data = csr_rdata;
    csr_req = 0;

    waited = 0;
    while (1) begin
      @(negedge reg_clk);
      if (aborted) begin
        status = ACCESS_ABORTED;
        return;
      end
      if (!csr_ack)
        break;
      if (csr_rdata != read_data && !write)
        fail($sformatf("register read of %h: csr_rdata changed while csr_ack was high", address));
      waited++;
      if (waited > 300) begin
        fail($sformatf("register access of %h: csr_ack still high 300 cycles after csr_req fell", address));
        status = ACCESS_TIMEOUT;
        return;
      end
    end
    csr_write = 1'(random_word(STREAM_REGISTERS));
    csr_addr = 16'(random_word(STREAM_REGISTERS));
    csr_wdata = random_word(STREAM_REGISTERS);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    int status;
    access(1, address, value, unused, status);
    if (status != ACCESS_DONE)
      fail($sformatf("register write of %h did not complete (status %0d)", address, status));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    int status;
    access(0, address, '0, value, status);
    if (status != ACCESS_DONE)
      fail($sformatf("register read of %h did not complete (status %0d)", address, status));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // Handshake rules
  always @(posedge reg_clk)
    request_at_edge = csr_req;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_cycles++;
      cycles_since_reset = 0;
      if (verbose)
        $display("[%0.3f ns] register-port reset cycle %0d: csr_ack %0d csr_req %0d", $realtime, reset_cycles, csr_ack, csr_req);
      // Low from the fourth rising edge after the pin fell
      if (reset_cycles > RESET_EFFECT_EDGES && csr_ack && active)
        fail($sformatf("csr_ack high after rising edge %0d of a register-port reset, low from edge %0d",
                       reset_cycles - 1, RESET_EFFECT_EDGES));
    end else begin
      reset_cycles = 0;
      if (cycles_since_reset < 1000)
        cycles_since_reset++;
      if (verbose && cycles_since_reset < 4)
        $display("[%0.3f ns] register-port cycle %0d after reset: csr_ack %0d csr_req %0d", $realtime, cycles_since_reset, csr_ack, csr_req);
      // Still in reset until the third rising edge after the pin rose
      if (active && cycles_since_reset <= RESET_END_EDGES && csr_ack)
        fail($sformatf("csr_ack high in cycle %0d after reg_rst_n rose, the reset ends at rising edge %0d",
                       cycles_since_reset, RESET_END_EDGES));
      if (active && cycles_since_reset > RESET_END_EDGES && csr_ack && !previous_ack && !request_at_edge)
        fail("csr_ack rose while csr_req was low");
      if (active && cycles_since_reset > RESET_END_EDGES && !csr_ack && previous_ack && request_at_edge)
        fail("csr_ack fell while csr_req was high");
    end
    previous_ack = csr_ack;
  end

endmodule
