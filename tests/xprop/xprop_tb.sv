// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  // The outputs hold their reset values from the fourth rising edge of their
  // clock after the reset pin falls (interface, "Resets")
  localparam int RESET_EFFECT_EDGES = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int REQUESTS_PER_PORT = 8;
  localparam int RESPONSE_CREDITS = 16;
  localparam int MEMORY_LATENCY = 20;
  localparam int TRAFFIC_TIMEOUT = 2000;
  localparam int ACCESS_TIMEOUT = 100;

  // Clocks, resets and ports
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         fab_req0_valid = 1'b0;
  logic [191:0] fab_req0_flit = '0;
  logic         fab_req0_credit;
  logic         fab_req1_valid = 1'b0;
  logic [191:0] fab_req1_flit = '0;
  logic         fab_req1_credit;
  logic         fab_rsp0_valid;
  logic [95:0]  fab_rsp0_flit;
  logic         fab_rsp0_credit = 1'b0;
  logic         fab_rsp1_valid;
  logic [95:0]  fab_rsp1_flit;
  logic         fab_rsp1_credit = 1'b0;

  logic         mem_req_valid;
  logic         mem_req_write;
  logic [43:0]  mem_req_addr;
  logic [511:0] mem_req_wdata;
  logic [63:0]  mem_req_wmask;
  logic [9:0]   mem_req_id;
  logic         mem_req_ready = 1'b1;
  logic         mem_rsp_valid = 1'b0;
  logic [511:0] mem_rsp_rdata = '0;
  logic [9:0]   mem_rsp_id = '0;
  logic         mem_rsp_ready;

  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [71:0]  scan_out;

  always #0.625 core_clk = !core_clk;
  always #5.015 reg_clk = !reg_clk;

  ahc_cluster dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .fab_req0_valid  (fab_req0_valid),
    .fab_req0_flit   (fab_req0_flit),
    .fab_req0_credit (fab_req0_credit),
    .fab_req1_valid  (fab_req1_valid),
    .fab_req1_flit   (fab_req1_flit),
    .fab_req1_credit (fab_req1_credit),
    .fab_rsp0_valid  (fab_rsp0_valid),
    .fab_rsp0_flit   (fab_rsp0_flit),
    .fab_rsp0_credit (fab_rsp0_credit),
    .fab_rsp1_valid  (fab_rsp1_valid),
    .fab_rsp1_flit   (fab_rsp1_flit),
    .fab_rsp1_credit (fab_rsp1_credit),
    .mem_req_valid   (mem_req_valid),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_wmask   (mem_req_wmask),
    .mem_req_id      (mem_req_id),
    .mem_req_ready   (mem_req_ready),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_rdata   (mem_rsp_rdata),
    .mem_rsp_id      (mem_rsp_id),
    .mem_rsp_ready   (mem_rsp_ready),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (72'd0),
    .scan_out        (scan_out)
  );

  // Set the reset epoch at time zero
  // The epoch flop is toggled by every core reset and never cleared, so that
  // memory returns from before a reset can be told apart. Its power-on value
  // is therefore unknown in a four-state simulation, and the testbench gives
  // it the value of +epoch (run once with 0 and once with 1).
  int epoch_start = 0;
  initial begin
    void'($value$plusargs("epoch=%d", epoch_start));
    force dut.u_reset_control.epoch_q = epoch_start[0];
    #0.1;
    release dut.u_reset_control.epoch_q;
  end

  // Count cycles and arm the checks once each reset has taken effect
  int  cycle = 0;
  int  core_edges_in_reset = 0;
  int  reg_edges_in_reset = 0;
  bit  core_armed = 1'b0;
  bit  reg_armed = 1'b0;
  int  findings = 0;
  int  data_notes = 0;
  string phase = "power-on";
  int  phase_start = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      if (core_edges_in_reset + 1 >= RESET_EFFECT_EDGES)
        core_armed <= 1'b1;
    end else begin
      core_edges_in_reset <= 0;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges_in_reset <= reg_edges_in_reset + 1;
      if (reg_edges_in_reset + 1 >= RESET_EFFECT_EDGES)
        reg_armed <= 1'b1;
    end else begin
      reg_edges_in_reset <= 0;
    end
  end

  // Report an unknown output, once per signal and phase
  string reported [$];

  task automatic report_unknown(input string name, input bit is_control);
    string key;
    bit    seen;
    key = {phase, " ", name};
    if (is_control)
      findings++;
    else
      data_notes++;
    seen = 1'b0;
    foreach (reported[i])
      if (reported[i] == key)
        seen = 1'b1;
    if (!seen) begin
      reported.push_back(key);
      $display("%s: %s is unknown at cycle %0d (%0d cycles into phase %s)",
               is_control ? "X FINDING" : "X NOTE", name, cycle, cycle - phase_start, phase);
    end
  endtask

  // Check the control outputs of the core domain
  always @(negedge core_clk) begin
    if (core_armed) begin
      if ((^fab_req0_credit) === 1'bx) report_unknown("fab_req0_credit", 1'b1);
      if ((^fab_req1_credit) === 1'bx) report_unknown("fab_req1_credit", 1'b1);
      if ((^fab_rsp0_valid) === 1'bx) report_unknown("fab_rsp0_valid", 1'b1);
      if ((^fab_rsp1_valid) === 1'bx) report_unknown("fab_rsp1_valid", 1'b1);
      if ((^mem_req_valid) === 1'bx) report_unknown("mem_req_valid", 1'b1);
      if ((^mem_rsp_ready) === 1'bx) report_unknown("mem_rsp_ready", 1'b1);
      if ((^scan_out) === 1'bx) report_unknown("scan_out", 1'b1);
      if (fab_rsp0_valid === 1'b1 && (^fab_rsp0_flit[15:0]) === 1'bx) report_unknown("fab_rsp0_flit kind, tag or source", 1'b1);
      if (fab_rsp0_valid === 1'b1 && (^fab_rsp0_flit[86:80]) === 1'bx) report_unknown("fab_rsp0_flit slice or group", 1'b1);
      if (fab_rsp0_valid === 1'b1 && (^fab_rsp0_flit[79:16]) === 1'bx) report_unknown("fab_rsp0_flit old value", 1'b0);
      if (fab_rsp1_valid === 1'b1 && (^fab_rsp1_flit[15:0]) === 1'bx) report_unknown("fab_rsp1_flit kind, tag or source", 1'b1);
      if (fab_rsp1_valid === 1'b1 && (^fab_rsp1_flit[86:80]) === 1'bx) report_unknown("fab_rsp1_flit slice or group", 1'b1);
      if (fab_rsp1_valid === 1'b1 && (^fab_rsp1_flit[79:16]) === 1'bx) report_unknown("fab_rsp1_flit old value", 1'b0);
      if (mem_req_valid === 1'b1 && (^{mem_req_write, mem_req_addr, mem_req_id}) === 1'bx) report_unknown("mem_req_write, addr or id", 1'b1);
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b1 && (^mem_req_wmask) === 1'bx) report_unknown("mem_req_wmask", 1'b1);
    end
  end

  // Check the control output of the register-port domain
  always @(negedge reg_clk) begin
    if (reg_armed) begin
      if ((^csr_ack) === 1'bx) report_unknown("csr_ack", 1'b1);
      if (csr_ack === 1'b1 && (^csr_rdata) === 1'bx) report_unknown("csr_rdata", 1'b0);
    end
  end

  // Fabric model: credits, responses, and resends after each GRANT
  int           request_credits [2];
  int           response_credit_owed [2];
  bit           waiting_first_credit [2];
  int           answered [2];
  int           done_count;
  int           error_count;
  int           retry_count;
  int           grant_count;
  int           memory_reads;
  int           memory_writes;
  logic [191:0] flit_by_tag [2][64];
  logic [192:0] send_queue [$];
  logic [13:0]  retry_list [$];

  // Take one response flit of port p
  task automatic take_response(input bit p, input logic [95:0] flit);
    logic [5:0]  tag;
    logic [6:0]  slice_group;
    logic [13:0]  entry;
    logic [191:0] stored;
    tag = flit[7:2];
    slice_group = flit[86:80];
    response_credit_owed[p]++;
    case (flit[1:0])
      2'd1: begin
        retry_count++;
        retry_list.push_back({p, slice_group, tag});
      end
      2'd2: begin
        grant_count++;
        for (int i = 0; i < retry_list.size(); i++) begin
          entry = retry_list[i];
          if (entry[13:6] == {p, slice_group}) begin
            stored = flit_by_tag[p][int'(entry[5:0])];
            send_queue.push_back({p, 1'b1, stored[190:0]});
            retry_list.delete(i);
            i--;
          end
        end
      end
      2'd3: begin
        error_count++;
        answered[p]++;
      end
      default: begin
        done_count++;
        answered[p]++;
      end
    endcase
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_credits[0] = 0;
      request_credits[1] = 0;
      response_credit_owed[0] = 0;
      response_credit_owed[1] = 0;
      waiting_first_credit[0] = 1'b1;
      waiting_first_credit[1] = 1'b1;
      send_queue.delete();
      retry_list.delete();
    end else begin
      if (fab_req0_credit === 1'b1) begin
        request_credits[0]++;
        if (waiting_first_credit[0])
          response_credit_owed[0] += RESPONSE_CREDITS;
        waiting_first_credit[0] = 1'b0;
      end
      if (fab_req1_credit === 1'b1) begin
        request_credits[1]++;
        if (waiting_first_credit[1])
          response_credit_owed[1] += RESPONSE_CREDITS;
        waiting_first_credit[1] = 1'b0;
      end
      if (fab_rsp0_valid === 1'b1)
        take_response(1'b0, fab_rsp0_flit);
      if (fab_rsp1_valid === 1'b1)
        take_response(1'b1, fab_rsp1_flit);
    end
  end

  // Return response credits one per cycle
  always @(negedge core_clk) begin
    fab_rsp0_credit <= core_rst_n && response_credit_owed[0] > 0;
    fab_rsp1_credit <= core_rst_n && response_credit_owed[1] > 0;
    if (core_rst_n && response_credit_owed[0] > 0)
      response_credit_owed[0]--;
    if (core_rst_n && response_credit_owed[1] > 0)
      response_credit_owed[1]--;
  end

  // Send the oldest queued flit of each port that holds a credit
  always @(negedge core_clk) begin
    bit           taken [2];
    logic [192:0] entry;
    fab_req0_valid = 1'b0;
    fab_req1_valid = 1'b0;
    taken[0] = 1'b0;
    taken[1] = 1'b0;
    if (core_rst_n) begin
      for (int i = 0; i < send_queue.size(); i++) begin
        entry = send_queue[i];
        if (!taken[entry[192]] && request_credits[entry[192]] > 0) begin
          taken[entry[192]] = 1'b1;
          request_credits[entry[192]]--;
          if (entry[192]) begin
            fab_req1_flit = entry[191:0];
            fab_req1_valid = 1'b1;
          end else begin
            fab_req0_flit = entry[191:0];
            fab_req0_valid = 1'b1;
          end
          send_queue.delete(i);
          i--;
        end
      end
    end
  end

  // Build a request flit
  function automatic logic [191:0] request_flit(input logic [3:0] opcode, input logic [43:0] address,
                                               input logic [63:0] operand, input logic [5:0] tag,
                                               input logic [7:0] source);
    logic [191:0] flit;
    flit = '0;
    flit[3:0] = opcode;
    flit[4] = 1'b1;
    flit[48:5] = address;
    flit[112:49] = operand;
    flit[176:113] = operand ^ 64'h5555;
    flit[182:177] = tag;
    flit[190:183] = source;
    return flit;
  endfunction

  // Queue light traffic on both ports and wait for every final response
  // A few lines across the slices give hits and misses, and the last
  // request on each port carries an unused opcode, which is answered ERROR.
  int requests_sent;

  task automatic send_traffic(input int salt);
    logic [43:0]  address;
    logic [3:0]   opcode;
    logic [191:0] flit;
    int           tag;
    int           start_cycle;
    answered[0] = 0;
    answered[1] = 0;
    done_count = 0;
    error_count = 0;
    retry_count = 0;
    grant_count = 0;
    memory_reads = 0;
    memory_writes = 0;
    start_cycle = cycle;
    for (int n = 0; n < REQUESTS_PER_PORT; n++) begin
      for (int p = 0; p < 2; p++) begin
        address = 44'h1000 + 44'(((n + salt + 3 * p) % 6) * 64 * 9) + 44'(8 * (n % 4));
        opcode = (n == REQUESTS_PER_PORT - 1) ? 4'd12 : 4'((n + salt + 5 * p) % 10);
        tag = (n + 8 * salt) % 64;
        flit = request_flit(opcode, address, 64'(n + 100 * p + 1), 6'(tag), 8'(10 + p));
        flit_by_tag[p][tag] = flit;
        send_queue.push_back({1'(p), flit});
      end
    end
    requests_sent = 2 * REQUESTS_PER_PORT;
    while (answered[0] + answered[1] < requests_sent && cycle - start_cycle < TRAFFIC_TIMEOUT)
      @(negedge core_clk);
    $display("Traffic in phase %s: %0d requests, %0d DONE, %0d ERROR, %0d RETRY, %0d GRANT, %0d line reads, %0d write-backs, %0d cycles",
             phase, requests_sent, done_count, error_count, retry_count, grant_count, memory_reads, memory_writes,
             cycle - start_cycle);
  endtask

  // Memory neighbor model: returns each read after a fixed latency
  logic [9:0] read_ids [$];
  int         read_due [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_ids.delete();
      read_due.delete();
      mem_rsp_valid <= 1'b0;
    end else begin
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b1)
        memory_writes++;
      if (mem_req_valid === 1'b1 && mem_req_write === 1'b0) begin
        memory_reads++;
        read_ids.push_back(mem_req_id);
        read_due.push_back(cycle + MEMORY_LATENCY);
      end
      if (mem_rsp_valid && mem_rsp_ready === 1'b1)
        mem_rsp_valid <= 1'b0;
      else if (!mem_rsp_valid && read_ids.size() > 0 && read_due[0] <= cycle) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_id <= read_ids[0];
        mem_rsp_rdata <= {16{22'h2a5a5, read_ids[0]}};
        void'(read_ids.pop_front());
        void'(read_due.pop_front());
      end
    end
  end

  // Register access, four-phase on reg_clk
  int access_failures = 0;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = csr_rdata;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_TIMEOUT) begin
      access_failures++;
      $display("Register access to %h in phase %s did not complete", address, phase);
    end
  endtask

  // Run one phase: idle, register accesses and light traffic
  task automatic run_phase(input int salt);
    logic [31:0] value;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    register_access(1'b0, 16'h0000, 32'd0, value);
    $display("Phase %s: ID reads %h", phase, value);
    register_access(1'b1, 16'h0004, 32'h1234_0000 + 32'(salt), value);
    register_access(1'b0, 16'h0004, 32'd0, value);
    $display("Phase %s: SCRATCH reads %h", phase, value);
    send_traffic(salt);
    register_access(1'b0, 16'h0100, 32'd0, value);
    $display("Phase %s: OPS0 reads %h", phase, value);
  endtask

  // Begin a phase and report it
  task automatic begin_phase(input string name);
    phase = name;
    phase_start = cycle;
    $display("Phase %s begins at cycle %0d", name, cycle);
  endtask

  // Reset sequence
  int total_sent;
  int total_answered;

  initial begin
    bit inject;
    total_sent = 0;
    total_answered = 0;
    inject = $test$plusargs("inject_x");
    $display("Four-state run with epoch %0d", epoch_start);
    $display("Control outputs: fab_req0_credit, fab_req1_credit, fab_rsp0_valid, fab_rsp1_valid, mem_req_valid, mem_rsp_ready, csr_ack, scan_out");
    $display("Control fields while valid: fab_rspP_flit kind, tag, source, slice and group, mem_req_write, mem_req_addr, mem_req_id, mem_req_wmask");
    $display("Data fields reported but not judged: fab_rspP_flit old value, csr_rdata while csr_ack");

    // Power-on, both resets from time zero
    begin_phase("power-on");
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Leave the ingress credit counter of port 0 unknown on request
    // This stands for a reset flop whose reset is lost, and must fail.
    if (inject) begin
      @(negedge core_clk);
      force dut.g_ingress[0].u_buffer.pending_credits_q = 4'bxxxx;
      @(negedge core_clk);
      release dut.g_ingress[0].u_buffer.pending_credits_q;
      $display("X injected at g_ingress[0].u_buffer.pending_credits_q at cycle %0d", cycle);
    end
    run_phase(0);
    total_sent += requests_sent;
    total_answered += answered[0] + answered[1];

    // Core reset alone, with traffic in flight
    begin_phase("core reset");
    fork
      send_traffic(1);
    join_none
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    disable fork;
    core_rst_n = 1'b1;
    run_phase(2);
    total_sent += requests_sent;
    total_answered += answered[0] + answered[1];

    // Register-port reset alone
    begin_phase("register reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    run_phase(3);
    total_sent += requests_sent;
    total_answered += answered[0] + answered[1];

    // Both resets together
    begin_phase("both resets");
    @(negedge reg_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    run_phase(4);
    total_sent += requests_sent;
    total_answered += answered[0] + answered[1];

    // Judge the run
    $display("Four-state run: %0d cycles, %0d requests, %0d answered, %0d unknown control samples, %0d unknown data samples",
             cycle, total_sent, total_answered, findings, data_notes);
    if (findings != 0)
      $display("XPROP FAIL: a control output was unknown after reset (epoch %0d)", epoch_start);
    else if (total_answered != total_sent || total_sent == 0 || access_failures != 0)
      $display("XPROP FAIL: the traffic did not complete (epoch %0d)", epoch_start);
    else
      $display("XPROP PASS: no control output unknown after four resets (epoch %0d)", epoch_start);
    $finish;
  end

endmodule
