// Atomic home cluster testbench

module ahc_tb;
  import ahc_reference_pkg::*;

  // Identification and register map
  localparam logic [31:0] ID_VALUE        = 32'h4148_4301;
  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0008;

  localparam int HIT_LATENCY        = 9;
  localparam int CORE_RESET_CYCLES  = 16;
  localparam int REG_RESET_CYCLES   = 8;
  localparam int GROUP_RATE_BOUND   = 1400;
  localparam int SLICE_RATE_BOUND   = 990;
  localparam int STARVATION_BOUND   = 256;
  localparam int LARGE_GROUP_BOUND  = 8000;
  // The interface gives no bound for the ERROR to a resend before its GRANT,
  // which can wait at the slice's ingress behind other requests; this is a
  // generous one, of the order of the watchdog
  localparam int EARLY_RESEND_BOUND = 20000;

  real          period_ns = 1.25;
  real          reg_period_ns = 10.03;
  string        test_name = "operations";
  int           seed = 1;
  longint       watchdog_cycles = 40000;
  string        required[$];
  bit           hung;
  logic [43:0]  extra_words[$];

  // Clocks and resets
  logic         core_clk = 0;
  logic         reg_clk = 0;
  logic         core_rst_n = 0;
  logic         reg_rst_n;

  // Fabric ports
  logic         fab_req0_valid;
  logic [191:0] fab_req0_flit;
  logic         fab_req0_credit;
  logic         fab_req1_valid;
  logic [191:0] fab_req1_flit;
  logic         fab_req1_credit;
  logic         fab_rsp0_valid;
  logic [95:0]  fab_rsp0_flit;
  logic         fab_rsp0_credit;
  logic         fab_rsp1_valid;
  logic [95:0]  fab_rsp1_flit;
  logic         fab_rsp1_credit;

  // Memory-side ports
  logic         mem_req_valid;
  logic         mem_req_write;
  logic [43:0]  mem_req_addr;
  logic [511:0] mem_req_wdata;
  logic [63:0]  mem_req_wmask;
  logic [9:0]   mem_req_id;
  logic         mem_req_ready;
  logic         mem_rsp_valid;
  logic [511:0] mem_rsp_rdata;
  logic [9:0]   mem_rsp_id;
  logic         mem_rsp_ready;

  // Register port
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  // Scan, held off
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;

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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  ahc_fabric_requester u_requester0 (
    .PORT       (0),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (fab_req0_valid),
    .req_flit   (fab_req0_flit),
    .req_credit (fab_req0_credit),
    .rsp_valid  (fab_rsp0_valid),
    .rsp_flit   (fab_rsp0_flit),
    .rsp_credit (fab_rsp0_credit)
  );

  ahc_fabric_requester u_requester1 (
    .PORT       (1),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (fab_req1_valid),
    .req_flit   (fab_req1_flit),
    .req_credit (fab_req1_credit),
    .rsp_valid  (fab_rsp1_valid),
    .rsp_flit   (fab_rsp1_flit),
    .rsp_credit (fab_rsp1_credit)
  );

  ahc_memory_neighbor u_memory (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wmask (mem_req_wmask),
    .mem_req_id    (mem_req_id),
    .mem_req_ready (mem_req_ready),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_rdata (mem_rsp_rdata),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_ready (mem_rsp_ready)
  );

  ahc_register_master u_registers (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // Core clock from the plusarg, register clock drifting against it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk)
    cycle++;

  // Watchdog and scan output
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      hung = 1;
      finish_run();
    end
    if (cycle > 20 && scan_out !== '0)
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
  end

  // ------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit busy();
    return pending[0].size() > 0 || pending[1].size() > 0 || outstanding[0] > 0 || outstanding[1] > 0
           || special_pending[0] > 0 || special_pending[1] > 0;
  endfunction

  task automatic dump_outstanding();
    int shown;
    shown = 0;
    // Keep loops that call tasks rolled: Verilator inlines every task call, and
    // unrolled copies make the bench too large to compile
    foreach (operations[index]) begin
      /*verilator unroll_disable*/
      if (operations[index].state >= STATE_SENT && operations[index].state <= STATE_RESENT && shown < 40) begin
        $display("  waiting: %s", describe(index));
        shown++;
      end
    end
    for (int state = STATE_SENT; state <= STATE_RESENT; state++) begin
      int count;
      count = 0;
      foreach (operations[index])
        if (operations[index].state == state)
          count++;
      $display("  requests in state %0d: %0d", state, count);
    end
    $display("  queued: port 0 %0d, port 1 %0d; tags in use: port 0 %0d, port 1 %0d; request credits %0d, %0d; reads at the L2 %0d",
             pending[0].size(), pending[1].size(), outstanding[0], outstanding[1],
             request_credits[0], request_credits[1], reads_pending);
  endtask

  task automatic wait_quiet(string label, int limit = 20000);
    longint start;
    start = cycle;
    while (busy()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: requests still open %0d cycles later", label, limit));
        dump_outstanding();
        hung = 1;
        finish_run();
      end
    end
  endtask

  task automatic wait_done(int index, string label, int limit = 5000);
    longint start;
    start = cycle;
    while (operations[index].state < STATE_DONE) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no answer after %0d cycles: %s", label, limit, describe(index)));
        dump_outstanding();
        hung = 1;
        finish_run();
      end
    end
  endtask

  task automatic wait_state(int index, int state, string label, int limit = 2000);
    longint start;
    start = cycle;
    while (operations[index].state != state) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: request not in state %0d after %0d cycles: %s", label, state, limit, describe(index)));
        dump_outstanding();
        hung = 1;
        finish_run();
      end
    end
  endtask

  task automatic wait_full_credits();
    longint start;
    start = cycle;
    while (request_credits[0] < 8 || request_credits[1] < 8) begin
      @(negedge core_clk);
      if (cycle - start > 200) begin
        fail($sformatf("request credits %0d and %0d after 200 idle cycles, expected 8 each",
                       request_credits[0], request_credits[1]));
        return;
      end
    end
  endtask

  function automatic logic [63:0] random_value(int stream = STREAM_TEST);
    case (random_range(stream, 7))
      0: return 64'h0;
      1: return 64'hffff_ffff_ffff_ffff;
      2: return 64'h8000_0000_0000_0000;
      3: return 64'h0000_0000_8000_0000;
      4: return 64'h7fff_ffff_ffff_ffff;
      default: return {random_word(stream), random_word(stream)};
    endcase
  endfunction

  function automatic logic [63:0] random_nonzero(int stream = STREAM_TEST);
    logic [63:0] value;
    value = {random_word(stream), random_word(stream)};
    if (value == '0)
      value = 64'h1;
    return value;
  endfunction

  // A random valid operation on a word of a line
  function automatic int submit_random(int port, logic [43:0] line, bit background = 0, int stream = STREAM_TEST);
    int          opcode;
    bit          size;
    logic [43:0] address;
    opcode = random_range(stream, 9);
    size = 1'(random_word(stream));
    address = line;
    address[5:0] = size ? 6'(random_range(stream, 7) * 8) : 6'(random_range(stream, 15) * 4);
    return submit(port, opcode, size, address, random_value(stream), random_value(stream), 0, background);
  endfunction

  // Counters since the last core reset
  function automatic void clear_counts();
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      done_count[s] = 0;
      retry_count[s] = 0;
      grant_count[0][s] = 0;
      grant_count[1][s] = 0;
      read_count[s] = 0;
    end
  endfunction

  // Core reset at a given length
  task automatic core_reset(int cycles);
    int closing;
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 0;
    closing = epoch;
    epoch++;
    epoch_begin[epoch] = cycle;
    $display("[%0d] core reset for %0d cycles", cycle, cycles);
    fork
      begin
        repeat (2) @(negedge core_clk);
        check_epoch(closing, $sformatf("epoch %0d", closing));
      end
    join_none
    repeat (cycles) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1;
    clear_counts();
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      u_registers.reset_port(REG_RESET_CYCLES);
    join
  endtask

  // Read back every word used in this epoch, at the size it was used
  task automatic read_back(string label);
    bit          wide[logic [40:0]];
    bit          narrow[logic [41:0]];
    int          port;
    logic [43:0] address;
    foreach (operations[index]) begin
      /*verilator unroll_disable*/
      if (operations[index].epoch != epoch)
        continue;
      if (operations[index].state != STATE_DONE && operations[index].state != STATE_ERROR
          && operations[index].state != STATE_LOST)
        continue;
      address = operations[index].flit.address;
      if (operations[index].expect_error) begin
        narrow[address[43:2]] = 1;
        if (operations[index].flit.size)
          narrow[address[43:2] + 1] = 1;
      end else if (operations[index].flit.size) begin
        wide[address[43:3]] = 1;
      end else begin
        narrow[address[43:2]] = 1;
      end
    end
    foreach (extra_words[i]) begin
      /*verilator unroll_disable*/
      narrow[extra_words[i][43:2]] = 1;
      narrow[{extra_words[i][43:3], 1'b1}] = 1;
    end
    port = 0;
    foreach (wide[word]) begin
      /*verilator unroll_disable*/
      void'(submit(port, OP_ADD, 1, {word, 3'b0}, 64'h0));
      port = 1 - port;
    end
    foreach (narrow[word]) begin
      /*verilator unroll_disable*/
      if (wide.exists(word[41:1]))
        continue;
      void'(submit(port, OP_ADD, 0, {word, 2'b0}, 64'h0));
      port = 1 - port;
    end
    $display("[%0d] %s: reading back %0d words", cycle, label, wide.size() + narrow.size());
    wait_quiet(label);
  endtask

  function automatic int count_responses(longint from_cycle, longint to_cycle, int slice = -1, int port = -1);
    int count;
    count = 0;
    foreach (operations[index])
      if (operations[index].state == STATE_DONE
          && operations[index].response_cycle >= from_cycle
          && operations[index].response_cycle < to_cycle
          && (slice < 0 || slice_of(operations[index].flit.address) == slice)
          && (port < 0 || operations[index].port == port))
        count++;
    return count;
  endfunction

  task automatic finish_run();
    memory_latency_min = 4;
    memory_latency_max = 30;
    check_grant_orders();
    check_grant_prefetch();
    check_retry_rule();
    check_hit_retry();
    if (!hung) begin
      hung = 1;
      read_back("final read-back");
      check_epoch(epoch, $sformatf("epoch %0d", epoch));
      foreach (required[i])
        if (coverage_of(required[i]) == 0)
          fail($sformatf("scenario not reached: %s", required[i]));
    end
    if (u_registers.active && reg_rst_n)
      u_registers.expect_register(ADDRESS_STATUS, 32'h0, "STATUS at the end of the run");
    $display("[%0d] write-backs %0d, out-of-order returns %0d, stale returns %0d, memory stalls %0d",
             cycle, writeback_count, out_of_order_count, stale_delivered, ready_stall_count);
    foreach (coverage_count[name])
      $display("  scenario %-48s %0d", name, coverage_count[name]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, the first in cycle %0d", error_count, first_error_cycle);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Background traffic

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_HITS     = 1;
  localparam int TRAFFIC_ADDRESS  = 2;
  localparam int TRAFFIC_LINES    = 3;
  localparam int TRAFFIC_MIXED    = 4;
  localparam int TRAFFIC_OFFERED  = 5;
  localparam int TRAFFIC_FULL     = 6;
  localparam int TRAFFIC_WORDS    = 7;

  int           traffic_mode[2];
  int           traffic_excluded_slice = -1;
  int           traffic_cold_percent[2];
  int           traffic_depth = 6;
  logic [43:0]  warm_lines[8][$];
  logic [43:0]  stream_lines[$];
  int           stream_position[2];
  int           cold_line_count[2];
  int           offered_per_mille;
  logic [43:0]  offered_lines[$];
  int           offered_count;
  int           offered_miss_slice = -1;
  int           offered_miss_count[2];

  function automatic logic [43:0] random_warm_line(int stream);
    int slice;
    do
      slice = random_range(stream, 7);
    while (slice == traffic_excluded_slice);
    return warm_lines[slice][random_range(stream, warm_lines[slice].size() - 1)];
  endfunction

  function automatic logic [43:0] next_cold_line(int stream);
    int slice;
    do
      slice = random_range(stream, 7);
    while (slice == traffic_excluded_slice);
    cold_line_count[stream - STREAM_TRAFFIC]++;
    return make_address(40 + stream, slice, random_range(stream, 15), cold_line_count[stream - STREAM_TRAFFIC], 0);
  endfunction

  // Draw one request of the offered stream. While offered_miss_slice names a
  // slice, one request in 128 is an ADD to a line of that slice never used
  // before, in a random group.
  function automatic void offered_request(int port);
    int          stream;
    logic [43:0] address;
    stream = STREAM_TRAFFIC + port;
    if (offered_miss_slice >= 0 && random_range(stream, 127) == 0) begin
      offered_miss_count[port]++;
      address = make_address(23 + port, offered_miss_slice, random_range(stream, 15), offered_miss_count[port],
                             8 * random_range(stream, 7));
      void'(submit(port, OP_ADD, 1, address, random_nonzero(stream), 0, 0, 1));
    end else begin
      void'(submit_random(port, offered_lines[random_range(stream, offered_lines.size() - 1)], 1, stream));
    end
    offered_count++;
  endfunction

  task automatic traffic_generator(int port);
    logic [43:0] address;
    forever begin
      @(negedge core_clk);
      // Draw once per cycle for the offered stream, whatever the port's backlog
      if (traffic_mode[port] == TRAFFIC_OFFERED) begin
        if (random_range(STREAM_TRAFFIC + port, 999) < offered_per_mille)
          offered_request(port);
        continue;
      end
      while (traffic_mode[port] != TRAFFIC_OFF && pending[port].size() < traffic_depth) begin
        case (traffic_mode[port])
          TRAFFIC_HITS: begin
            void'(submit_random(port, random_warm_line(STREAM_TRAFFIC + port), 1, STREAM_TRAFFIC + port));
          end
          TRAFFIC_MIXED: begin
            if (random_range(STREAM_TRAFFIC + port, 99) < traffic_cold_percent[port])
              void'(submit_random(port, next_cold_line(STREAM_TRAFFIC + port), 1, STREAM_TRAFFIC + port));
            else
              void'(submit_random(port, random_warm_line(STREAM_TRAFFIC + port), 1, STREAM_TRAFFIC + port));
          end
          TRAFFIC_ADDRESS: begin
            void'(submit(port, OP_ADD, 1, stream_lines[0], random_nonzero(STREAM_TRAFFIC + port), 0, 0, 1));
          end
          TRAFFIC_LINES: begin
            address = stream_lines[stream_position[port] % stream_lines.size()];
            stream_position[port] += 1;
            void'(submit(port, (random_range(STREAM_TRAFFIC + port, 1) == 0) ? OP_ADD : OP_XOR, 1, address,
                         random_nonzero(STREAM_TRAFFIC + port), 0, 0, 1));
          end
          TRAFFIC_FULL: begin
            offered_request(port);
          end
          TRAFFIC_WORDS: begin
            address = stream_lines[random_range(STREAM_TRAFFIC + port, stream_lines.size() - 1)]
                      + 44'(8 * random_range(STREAM_TRAFFIC + port, 7));
            void'(submit(port, OP_ADD, 1, address, random_nonzero(STREAM_TRAFFIC + port), 0, 0, 1));
          end
          default: ;
        endcase
      end
    end
  endtask

  initial begin
    fork
      traffic_generator(0);
      traffic_generator(1);
    join_none
  end

  task automatic traffic_off();
    traffic_mode[0] = TRAFFIC_OFF;
    traffic_mode[1] = TRAFFIC_OFF;
  endtask

  // Make a set of lines per slice resident
  task automatic warm_up(int region, int lines_per_slice);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      warm_lines[s].delete();
      for (int line = 0; line < lines_per_slice; line++) begin
        /*verilator unroll_disable*/
        warm_lines[s].push_back(make_address(region, s, line % 16, line / 16, 0));
        void'(submit((s + line) % 2, OP_ADD, 1, warm_lines[s][line], 64'h0));
      end
    end
    wait_quiet("warm-up");
  endtask

  // ------------------------------------------------------------------
  // Hit latency on every slice from both ports

  task automatic measure_hit_latency(int region, bit check, output int largest);
    int          index;
    int          latency;
    logic [43:0] address;
    largest = 0;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 2; port++) begin
        /*verilator unroll_disable*/
        address = make_address(region, s, 3, 60 + port, 8 * s);
        void'(submit(port, OP_ADD, 1, address, 64'h1));
        wait_quiet("hit latency fill");
        wait_cycles(24);
        wait_full_credits();
        index = submit(port, OP_ADD, 1, address, 64'h1);
        wait_quiet("hit latency");
        latency = int'(operations[index].response_cycle - operations[index].sent_cycle);
        $display("[%0d] hit latency slice %0d port %0d: %0d cycles", cycle, s, port, latency);
        if (check && latency != HIT_LATENCY)
          fail($sformatf("hit latency of slice %0d from port %0d is %0d cycles, the interface gives %0d",
                         s, port, latency, HIT_LATENCY));
        if (latency > largest)
          largest = latency;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Compares decided at each bit: the operands agree above the bit, differ in
  // it and carry unrelated bits below it

  // Submit one operation and return the word's value after it
  function automatic logic [63:0] compare_sequence(int port, bit size, logic [43:0] address, logic [63:0] operand,
                                                   int opcode, logic [63:0] compare, logic [63:0] value);
    void'(submit(port, opcode, size, address, operand, compare));
    return atomic_result(opcode, size, value, operand, compare);
  endfunction

  task automatic compare_every_bit();
    logic [43:0] address;
    logic [63:0] value;
    logic [63:0] upper;
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] mask;
    int          width;
    int          port;

    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      // Lanes: the 64-bit word, then the low and the high 32-bit word
      for (int lane = 0; lane < 3; lane++) begin
        /*verilator unroll_disable*/
        width = (lane == 0) ? 64 : 32;
        port = (s + lane) % 2;
        address = make_address(1, s, 11, 10 + lane, 8 * s) + ((lane == 2) ? 44'h4 : 44'h0);
        value = '0;
        for (int position = 0; position < width; position++) begin
          /*verilator unroll_disable*/
          mask = 64'(1) << position;
          upper = random_value() & ~((mask << 1) - 64'(1));
          low = upper | ({random_word(STREAM_TEST), random_word(STREAM_TEST)} & (mask - 64'(1)));
          high = upper | mask | ({random_word(STREAM_TEST), random_word(STREAM_TEST)} & (mask - 64'(1)));
          // Bits above the operation's size must be ignored
          if (width == 32) begin
            low[63:32] = random_word(STREAM_TEST);
            high[63:32] = random_word(STREAM_TEST);
          end
          value = compare_sequence(port, lane == 0, address, low, OP_SWAP, low, value);
          value = compare_sequence(port, lane == 0, address, high, OP_UMIN, high, value);
          value = compare_sequence(port, lane == 0, address, high, OP_UMAX, high, value);
          value = compare_sequence(port, lane == 0, address, low, OP_UMIN, low, value);
          value = compare_sequence(port, lane == 0, address, high, OP_SMAX, high, value);
          value = compare_sequence(port, lane == 0, address, low, OP_SMIN, low, value);
          value = compare_sequence(port, lane == 0, address, high, OP_SWAP, high, value);
          value = compare_sequence(port, lane == 0, address, low, OP_SMAX, low, value);
          value = compare_sequence(port, lane == 0, address, high, OP_SMIN, high, value);
          // Compare values equal to the word, then differing from it in this bit alone
          value = compare_sequence(port, lane == 0, address, low, OP_CAS, value, value);
          value = compare_sequence(port, lane == 0, address, high, OP_CAS, value ^ mask, value);
        end
      end
    end
    wait_quiet("compares at each bit");
  endtask

  // ------------------------------------------------------------------
  // Every opcode at both sizes, same-address runs, adjacent words, both ports in one cycle

  task automatic test_operations();
    logic [63:0] values[$];
    logic [43:0] address;
    logic [63:0] first;
    logic [63:0] second;
    int          port;
    int          largest;
    longint      release_cycle;
    int          pairs;

    values = '{64'h0, 64'h1, 64'h2, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_7fff_ffff,
               64'h0000_0000_8000_0000, 64'h0000_0000_ffff_ffff, 64'h7fff_ffff_ffff_ffff,
               64'h8000_0000_0000_0000, 64'h0000_0001_0000_0000, 64'hffff_ffff_0000_0001,
               64'h1234_5678_9abc_def0, 64'h8000_0000_7fff_ffff};

    $display("[%0d] hit latency", cycle);
    measure_hit_latency(1, 1, largest);

    $display("[%0d] every opcode at both sizes on every slice", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      for (int opcode = 0; opcode < 10; opcode++) begin
        /*verilator unroll_disable*/
        for (int size = 0; size < 2; size++) begin
          /*verilator unroll_disable*/
          port = (s + opcode + size) % 2;
          address = make_address(1, s, opcode, 4 + size, size ? 8 * ((s + opcode) % 8) : 4 * ((s + opcode) % 16));
          for (int k = 0; k < 8; k++) begin
            /*verilator unroll_disable*/
            first = values[(k * 3 + opcode + s) % values.size()];
            second = values[(k * 5 + s + 1) % values.size()];
            void'(submit(port, OP_SWAP, 1'(size), address, first));
            void'(submit(port, opcode, 1'(size), address, second, (k % 2 == 0) ? first : first ^ 64'h1));
          end
        end
      end
    end
    wait_quiet("opcodes");
    foreach (operations[i]) begin
      /*verilator unroll_disable*/
      if (operations[i].state != STATE_DONE || operations[i].flit.opcode > 4'd9)
        continue;
      cover_point($sformatf("opcode %0d size %0d", operations[i].flit.opcode, operations[i].flit.size));
      if (operations[i].flit.opcode == 4'(OP_CAS)) begin
        if (operations[i].flit.size ? (operations[i].old == operations[i].flit.compare)
                                    : (operations[i].old[31:0] == operations[i].flit.compare[31:0]))
          cover_point("CAS that swaps");
        else
          cover_point("CAS that fails");
      end
    end

    $display("[%0d] same-address runs", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      address = make_address(1, s, 12, 6, 8 * (s % 8));
      for (int k = 0; k < 48; k++)
        void'(submit(s % 2, OP_ADD, 1, address, random_nonzero()));
    end
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      address = make_address(1, s, 13, 6, 0);
      for (int k = 0; k < 24; k++) begin
        /*verilator unroll_disable*/
        void'(submit(0, (k % 3 == 2) ? OP_SWAP : ((k % 3 == 1) ? OP_XOR : OP_ADD), 1, address, random_nonzero()));
        void'(submit(1, (k % 3 == 0) ? OP_SWAP : ((k % 3 == 2) ? OP_XOR : OP_ADD), 1, address, random_nonzero()));
      end
    end
    wait_quiet("same-address runs");

    $display("[%0d] different words of one half back to back", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      address = make_address(1, s, 14, 7, 0);
      for (int round = 0; round < 6; round++) begin
        /*verilator unroll_disable*/
        for (int word = 0; word < 8; word++)
          void'(submit(s % 2, OP_ADD, 0, address + 44'(4 * word), random_nonzero()));
        for (int word = 0; word < 4; word++)
          void'(submit(s % 2, OP_ADD, 1, address + 44'(32 + 8 * word), random_nonzero()));
      end
      address = make_address(1, s, 14, 8, 0);
      for (int round = 0; round < 8; round++) begin
        /*verilator unroll_disable*/
        for (int word = 0; word < 4; word++) begin
          /*verilator unroll_disable*/
          void'(submit(0, OP_ADD, 0, address + 44'(4 * word), random_nonzero()));
          void'(submit(1, OP_XOR, 0, address + 44'(16 + 4 * word), random_nonzero()));
        end
      end
    end
    wait_quiet("adjacent words");

    $display("[%0d] both ports to one address in one cycle", cycle);
    wait_full_credits();
    release_cycle = cycle + 4;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++) begin
        /*verilator unroll_disable*/
        address = make_address(1, s, 15, 9, 8 * k);
        void'(submit(0, (k == 1) ? OP_SWAP : OP_ADD, 1, address, random_nonzero(), 0, release_cycle + 3 * s + k));
        void'(submit(1, (k == 2) ? OP_XOR : OP_ADD, 1, address, random_nonzero(), 0, release_cycle + 3 * s + k));
      end
    end
    wait_quiet("same cycle");
    pairs = 0;
    foreach (operations[i]) begin
      /*verilator unroll_disable*/
      if (operations[i].port != 0 || operations[i].state != STATE_DONE || operations[i].chain != 0)
        continue;
      foreach (operations[j])
        if (operations[j].port == 1 && operations[j].state == STATE_DONE && operations[j].chain == 0
            && operations[j].sent_cycle == operations[i].sent_cycle
            && operations[j].flit.address == operations[i].flit.address)
          pairs++;
    end
    $display("[%0d] %0d same-cycle pairs accepted at their first send", cycle, pairs);
    if (pairs > 0)
      cover_point("both ports to one address in one cycle");

    $display("[%0d] compares decided at each bit position", cycle);
    compare_every_bit();

    required = '{"CAS that swaps", "CAS that fails", "both ports to one address in one cycle"};
    for (int opcode = 0; opcode < 10; opcode++)
      for (int size = 0; size < 2; size++)
        required.push_back($sformatf("opcode %0d size %0d", opcode, size));
  endtask

  // ------------------------------------------------------------------
  // A request to a line whose fill is outstanding, behind a request to the
  // same word that still waits for its own lookup

  task automatic wait_for_read(logic [43:0] address, string label);
    for (int wait_count = 0; wait_count < 2000 && !read_cycles.exists(address[43:6]); wait_count++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end
    if (!read_cycles.exists(address[43:6]))
      fail($sformatf("%s: line %h never read from memory", label, {address[43:6], 6'b0}));
  endtask

  // A slice has at most 2 fills outstanding. With both taken by held fills,
  // a request to line L, a request to another line and a request to one word
  // of L queue in that order. When one fill returns, the first request takes
  // its place for L and the request to the other line finds none, so the
  // request to the word still waits for its own lookup while L is filled. A
  // later request to that word from the same port, sent during the fill, must
  // be performed after it.
  task automatic waiting_request_behind_fill();
    logic [43:0] held[8][3];
    logic [43:0] target[8];
    int          order[8][2];
    int          port;

    $display("[%0d] a request to a filling line behind a waiting request to its word", cycle);
    memory_latency_min = 8;
    memory_latency_max = 8;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      port = s % 2;
      for (int k = 0; k < 3; k++) begin
        held[s][k] = make_address(2, s, k, 48, 0);
        memory_held_lines[held[s][k][43:6]] = 1;
      end
      target[s] = make_address(2, s, 3, 48, 8 * (s % 4));
      memory_held_lines[target[s][43:6]] = 1;
      void'(submit(port, OP_ADD, 1, held[s][0], random_nonzero()));
      void'(submit(port, OP_ADD, 1, held[s][0] + 44'h28, random_nonzero()));
      void'(submit(port, OP_ADD, 1, held[s][0] + 44'h30, random_nonzero()));
      void'(submit(port, OP_ADD, 1, held[s][1], random_nonzero()));
    end
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      wait_for_read(held[s][0], "first held fill");
      wait_for_read(held[s][1], "second held fill");
    end
    wait_cycles(20);

    // Queue the requests to L and the one to the other line between them
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      port = s % 2;
      void'(submit(port, OP_SWAP, 1, target[s] ^ 44'h20, random_nonzero()));
      void'(submit(port, OP_ADD, 1, held[s][2], random_nonzero()));
      order[s][0] = submit(port, OP_SWAP, 1, target[s], random_nonzero());
    end
    wait_cycles(40);

    // Return the second fill, so that L is read, then send the third request
    for (int s = 0; s < 8; s++)
      memory_held_lines.delete(held[s][1][43:6]);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      wait_for_read(target[s], "filling line");
      order[s][1] = submit(s % 2, OP_ADD, 1, target[s], random_nonzero());
    end
    wait_cycles(40);
    for (int s = 0; s < 8; s++)
      memory_held_lines.delete(target[s][43:6]);
    wait_cycles(40);
    for (int s = 0; s < 8; s++) begin
      memory_held_lines.delete(held[s][0][43:6]);
      memory_held_lines.delete(held[s][2][43:6]);
    end
    wait_quiet("requests behind a filling line");
    for (int s = 0; s < 8; s++)
      if (operations[order[s][1]].state == STATE_DONE && operations[order[s][0]].chain == 0
          && operations[order[s][1]].chain == 0 && read_cycles.exists(target[s][43:6])
          && operations[order[s][1]].sent_cycle > read_cycles[target[s][43:6]][0])
        cover_point("request to a filling line behind a waiting request to its word");
  endtask

  // ------------------------------------------------------------------
  // Misses with dirty victims and out-of-order returns

  // Every request of a miss pass to one line is performed on one fill of it,
  // except a resend. A request answered RETRY keeps no line resident until
  // its group's walk locks it, so its line can be written back and read again
  // for it. A later read is accepted when it follows a write-back of the line,
  // every request to the line last sent after that write-back is a resend of
  // a request answered RETRY, at least one is, and every other request of the
  // pass to the line had its response before the later read.
  function automatic void check_miss_pass_reads(logic [43:0] line, int pass, longint pass_start, int pass_first);
    logic [37:0] key;
    longint      reads[$];
    longint      writeback;
    int          resends;
    bit          other_request;
    key = line[43:6];

    // Collect the reads of this pass
    if (read_cycles.exists(key))
      foreach (read_cycles[key][read]) begin
        /*verilator unroll_disable*/
        if (read_cycles[key][read] >= pass_start)
          reads.push_back(read_cycles[key][read]);
      end

    for (int later = 1; later < reads.size(); later++) begin
      /*verilator unroll_disable*/
      // Find the write-back that ended the earlier fill
      writeback = NEVER;
      if (writeback_cycles.exists(key))
        foreach (writeback_cycles[key][write]) begin
          /*verilator unroll_disable*/
          if (writeback_cycles[key][write] > reads[later - 1] && writeback_cycles[key][write] < reads[later])
            writeback = writeback_cycles[key][write];
        end
      if (writeback == NEVER) begin
        fail($sformatf("line %h read from memory %0d times in miss pass %0d: read in cycle %0d with no write-back since the read in cycle %0d",
                       {key, 6'b0}, reads.size(), pass, reads[later], reads[later - 1]));
        return;
      end

      // Check which requests the later fill served
      resends = 0;
      other_request = 0;
      for (int index = pass_first; index < operations.size(); index++) begin
        /*verilator unroll_disable*/
        if (operations[index].flit.address[43:6] != key)
          continue;
        if (operations[index].perform_cycle > writeback) begin
          if (operations[index].retry_cycle == NEVER) begin
            other_request = 1;
            fail($sformatf("line %h read from memory %0d times in miss pass %0d: read in cycle %0d after its write-back in cycle %0d for a request never answered RETRY: %s",
                           {key, 6'b0}, reads.size(), pass, reads[later], writeback, describe(index)));
          end else begin
            resends++;
          end
        end else if (operations[index].response_cycle > reads[later]) begin
          other_request = 1;
          fail($sformatf("line %h read from memory %0d times in miss pass %0d: read in cycle %0d after its write-back in cycle %0d for a request last sent before the write-back: %s",
                         {key, 6'b0}, reads.size(), pass, reads[later], writeback, describe(index)));
        end
      end
      if (resends == 0 && !other_request)
        fail($sformatf("line %h read from memory %0d times in miss pass %0d: read in cycle %0d after its write-back in cycle %0d, and no request was resent after the write-back",
                       {key, 6'b0}, reads.size(), pass, reads[later], writeback));
      else if (!other_request)
        $display("[%0d] line %h read again in cycle %0d for %0d resends after its write-back in cycle %0d",
                 cycle, {key, 6'b0}, reads[later], resends, writeback);
    end
  endfunction

  // ------------------------------------------------------------------
  // Victim order once every resident line has been used

  localparam int VICTIM_LAST   = 27;
  localparam int VICTIM_REGION = 30;
  localparam int VICTIM_BURST  = 6;

  function automatic logic [43:0] victim_line(int s, int index);
    return make_address(VICTIM_REGION, s, index % 16, index, 0);
  endfunction

  // Order a slice's lines by their first read since a cycle, with the slot
  // from each read's identifier, or -1 for a line that was not read
  function automatic void read_order(logic [43:0] lines[$], longint since,
                                     output logic [43:0] ordered[$], output int slots[$]);
    longint      first[$];
    logic [37:0] key;
    longint      swap_cycle;
    logic [43:0] swap_line;
    int          swap_slot;
    ordered.delete();
    slots.delete();
    foreach (lines[i]) begin
      key = lines[i][43:6];
      ordered.push_back(lines[i]);
      slots.push_back(-1);
      first.push_back(NEVER);
      if (read_cycles.exists(key))
        foreach (read_cycles[key][read])
          if (read_cycles[key][read] >= since && first[i] == NEVER) begin
            first[i] = read_cycles[key][read];
            slots[i] = int'(read_ids[key][read][5:0]);
          end
    end
    for (int i = 1; i < ordered.size(); i++)
      for (int j = i; j > 0 && first[j] < first[j - 1]; j--) begin
        swap_cycle = first[j];
        first[j] = first[j - 1];
        first[j - 1] = swap_cycle;
        swap_line = ordered[j];
        ordered[j] = ordered[j - 1];
        ordered[j - 1] = swap_line;
        swap_slot = slots[j];
        slots[j] = slots[j - 1];
        slots[j - 1] = swap_slot;
      end
  endfunction

  function automatic bit written_back(logic [43:0] address, longint since);
    logic [37:0] key;
    key = address[43:6];
    return writeback_cycles.exists(key) && writeback_cycles[key][$] >= since;
  endfunction

  // Slices 0 and 5 fill their 40 line slots, then miss to new lines until
  // the last victim is slot 27, then use each resident line once. With every
  // line marked, the next miss must evict slot 28, the line after the last
  // victim. The first victim after the slots are full is taken as seen,
  // because the pointer's place after reset is not specified.
  task automatic victim_order();
    int          slices[2] = '{0, 5};
    logic [43:0] resident[2][40];
    logic [43:0] sent[2][$];
    logic [43:0] ordered[$];
    int          slots[$];
    int          last_victim[2];
    int          next_line[2];
    int          count[2];
    int          reads_before[2];
    int          s;
    int          slot;
    int          open;
    int          expected;
    string       verb;
    longint      start;
    longint      case_start;

    $display("[%0d] victim order: filling the 40 line slots of slices %0d and %0d", cycle, slices[0], slices[1]);
    case_start = cycle;
    memory_latency_min = 4;
    memory_latency_max = 12;
    for (int n = 0; n < 2; n++) begin
      last_victim[n] = -1;
      next_line[n] = 0;
      for (int k = 0; k < 40; k++)
        resident[n][k] = '0;
    end

    // Fill the empty slots in bursts, each taking the lowest empty slot
    for (int filled = 0; filled < 40; filled += VICTIM_BURST) begin
      /*verilator unroll_disable*/
      start = cycle;
      for (int n = 0; n < 2; n++) begin
        /*verilator unroll_disable*/
        sent[n].delete();
        for (int k = 0; k < VICTIM_BURST && filled + k < 40; k++) begin
          /*verilator unroll_disable*/
          sent[n].push_back(victim_line(slices[n], next_line[n]));
          next_line[n]++;
          void'(submit((n + k) % 2, OP_ADD, 1, sent[n][k], random_nonzero()));
        end
      end
      wait_quiet("victim order fill");
      for (int n = 0; n < 2; n++) begin
        /*verilator unroll_disable*/
        s = slices[n];
        read_order(sent[n], start, ordered, slots);
        foreach (slots[k]) begin
          /*verilator unroll_disable*/
          expected = filled + k;
          if (slots[k] != expected)
            fail($sformatf("slice %0d: read %0d of a burst with slots %0d to 39 empty, of line %h, took slot %0d, expected %0d",
                           s, k, filled, ordered[k], slots[k], expected));
          if (slots[k] >= 0 && slots[k] < 40)
            resident[n][slots[k]] = ordered[k];
        end
      end
    end

    // Advance the victim pointer to slot 27, one miss before the first
    // victim is known and bursts after it
    for (int round = 0; round < 41; round++) begin
      /*verilator unroll_disable*/
      start = cycle;
      open = 0;
      for (int n = 0; n < 2; n++) begin
        /*verilator unroll_disable*/
        sent[n].delete();
        if (last_victim[n] < 0)
          count[n] = 1;
        else
          count[n] = (VICTIM_LAST - last_victim[n] + 40) % 40;
        if (count[n] > VICTIM_BURST)
          count[n] = VICTIM_BURST;
        for (int k = 0; k < count[n]; k++) begin
          /*verilator unroll_disable*/
          sent[n].push_back(victim_line(slices[n], next_line[n]));
          next_line[n]++;
          void'(submit((n + round + k) % 2, OP_ADD, 1, sent[n][k], random_nonzero()));
          open++;
        end
      end
      if (open == 0)
        break;
      wait_quiet("victim order round robin");
      // Let the write buffer drain first, because a line under a drain is not
      // eligible and the next miss would pass it over
      wait_cycles(8);
      for (int n = 0; n < 2; n++) begin
        /*verilator unroll_disable*/
        s = slices[n];
        read_order(sent[n], start, ordered, slots);
        foreach (slots[k]) begin
          /*verilator unroll_disable*/
          slot = slots[k];
          if (slot < 0 || slot >= 40) begin
            fail($sformatf("slice %0d: miss to %h read with slot %0d", s, ordered[k], slot));
            last_victim[n] = VICTIM_LAST;
            break;
          end
          if (last_victim[n] < 0)
            $display("[%0d] victim order: slice %0d evicts slot %0d first", cycle, s, slot);
          else if (slot != (last_victim[n] + 1) % 40)
            fail($sformatf("slice %0d: with no line used since its fill, the miss to %h took slot %0d after victim %0d, expected %0d",
                           s, ordered[k], slot, last_victim[n], (last_victim[n] + 1) % 40));
          if (!written_back(resident[n][slot], start))
            fail($sformatf("slice %0d: dirty line %h of victim slot %0d not written back", s, resident[n][slot], slot));
          resident[n][slot] = ordered[k];
          last_victim[n] = slot;
        end
      end
    end

    // Use every resident line once
    $display("[%0d] victim order: one hit to each resident line", cycle);
    for (int n = 0; n < 2; n++)
      reads_before[n] = read_count[slices[n]];
    for (int batch = 0; batch < 5; batch++) begin
      /*verilator unroll_disable*/
      for (int k = 8 * batch; k < 8 * batch + 8; k++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 2; n++) begin
          /*verilator unroll_disable*/
          void'(submit((n + k) % 2, OP_ADD, 1, resident[n][k], random_nonzero()));
        end
      end
      wait_quiet("victim order hits");
    end
    wait_cycles(16);
    for (int n = 0; n < 2; n++)
      if (read_count[slices[n]] != reads_before[n])
        fail($sformatf("slice %0d: %0d reads while every request went to a resident line",
                       slices[n], read_count[slices[n]] - reads_before[n]));

    // Miss once more, every line marked
    expected = (VICTIM_LAST + 1) % 40;
    start = cycle;
    for (int n = 0; n < 2; n++) begin
      /*verilator unroll_disable*/
      sent[n].delete();
      sent[n].push_back(victim_line(slices[n], next_line[n]));
      void'(submit(n, OP_ADD, 1, sent[n][0], random_nonzero()));
    end
    wait_quiet("victim order last miss");
    for (int n = 0; n < 2; n++) begin
      /*verilator unroll_disable*/
      s = slices[n];
      read_order(sent[n], start, ordered, slots);
      if (slots[0] != expected)
        fail($sformatf("slice %0d: with every line used and the last victim in slot %0d, the miss to %h took slot %0d, expected %0d",
                       s, VICTIM_LAST, sent[n][0], slots[0], expected));
      else if (last_victim[n] == VICTIM_LAST)
        cover_point("victim after the last one with every line used");
      for (int k = 0; k < 40; k++) begin
        /*verilator unroll_disable*/
        if (written_back(resident[n][k], start) != (k == expected)) begin
          verb = k == expected ? "was not" : "was";
          fail($sformatf("slice %0d: line %h in slot %0d %s written back by the miss to %h, whose victim is slot %0d",
                         s, resident[n][k], k, verb, sent[n][0], expected));
        end
      end
    end
    $display("[%0d] victim order: %0d cycles", cycle, cycle - case_start);
  endtask

  // A dirty victim whose halves sit in the write buffer is written back while
  // the memory side takes no request. Each slice of WRITEBACK_SLICES, still
  // empty after the initial reset, fills 39 of its 40 line slots, and every
  // line is marked as used, so the next victim is slot 0 (Miss engine in the
  // design specification), found from the read identifiers. The neighbor
  // then holds mem_req_ready low, and misses of the other slices fill the
  // write merge chain, so the slice's 2 write merge credits do not come
  // back. A miss into the free slot spends one on its read. Port 0 updates
  // both halves of the last 7 lines, whose halves then wait to drain, and
  // then both halves of slot 0's line, so that those are still in the write
  // buffer when the next miss takes the line. The write-back spends the last
  // credit and waits for another with a half in the write buffer, and holds
  // its bank's read port meanwhile, while port 1 streams hits whose halves
  // must drain ("Line buffer and half placement"). A drain of that bank that
  // went ahead would read the write-back's half into its own macro row,
  // which the stream and the final read-back would see.
  localparam logic [7:0] WRITEBACK_SLICES = 8'b0100_0100;
  localparam int         WRITEBACK_REGION = 27;
  localparam int         WRITEBACK_STALL  = 64;

  task automatic writeback_behind_stalled_memory(int s, logic [43:0] lines[$], logic [43:0] slot_line[40]);
    logic [43:0] victim;
    logic [43:0] refill;
    int          evict;
    int          updates[2];
    longint      start;
    longint      resumed;
    string       label;

    label = $sformatf("slice %0d: write-back of write buffer halves behind a stalled memory side", s);
    victim = slot_line[0];
    $display("[%0d] %s: slot 0 holds line %h", cycle, label, victim);
    start = cycle;

    // Stall the memory side and fill the write merge chain with other slices' misses
    memory_ready_percent = 0;
    for (int other = 0; other < 8; other++) begin
      /*verilator unroll_disable*/
      if (WRITEBACK_SLICES[other])
        continue;
      for (int k = 0; k < 2; k++)
        void'(submit((other + k) % 2, OP_ADD, 1, make_address(WRITEBACK_REGION, other, 15, 8 + 2 * s + k, 0),
                     random_nonzero()));
    end
    wait_cycles(60);

    // Miss into the free slot
    void'(submit(0, OP_ADD, 1, make_address(WRITEBACK_REGION, s, 14, 40, 0), random_nonzero()));
    wait_cycles(20);

    // Update both halves of the last 7 lines, then of slot 0's line
    for (int k = 32; k < 39; k++) begin
      /*verilator unroll_disable*/
      void'(submit(0, OP_ADD, 1, slot_line[k] + 44'(8 * (k % 4)), random_nonzero()));
      void'(submit(0, OP_ADD, 1, slot_line[k] + 44'(32 + 8 * (k % 4)), random_nonzero()));
    end
    updates[0] = submit(0, OP_ADD, 1, victim + 44'h8, random_nonzero());
    updates[1] = submit(0, OP_XOR, 1, victim + 44'h28, random_nonzero());
    wait_done(updates[0], label);
    wait_done(updates[1], label);
    wait_cycles(10);

    // Miss, so that slot 0's line is evicted
    refill = make_address(WRITEBACK_REGION, s, 14, 41, 0);
    evict = submit(0, OP_ADD, 1, refill, random_nonzero());
    wait_cycles(10);

    // Stream hits to the other lines while the write-back waits
    $display("[%0d] %s: port 1 streams hits for %0d cycles", cycle, label, WRITEBACK_STALL);
    stream_lines.delete();
    for (int half = 0; half < 2; half++)
      foreach (lines[k])
        if (lines[k] != victim)
          stream_lines.push_back(lines[k] + 44'(32 * half + 8 * ((k + half) % 4)));
    stream_position[1] = 0;
    traffic_mode[1] = TRAFFIC_LINES;
    wait_cycles(WRITEBACK_STALL);

    // Resume the memory side
    memory_ready_percent = 100;
    resumed = cycle;
    wait_done(evict, label);
    traffic_off();
    wait_quiet(label);

    // Check the write-back ahead of the new line's read
    if (!written_back(victim, resumed))
      fail($sformatf("%s: line %h of slot 0, every line marked, not written back for the miss to %h",
                     label, victim, refill));
    else if (read_cycles.exists(refill[43:6]) && read_cycles[refill[43:6]][$] > writeback_cycles[victim[43:6]][$])
      cover_point("write-back of a victim updated just before its miss, behind a stalled memory side");
    $display("[%0d] %s: %0d cycles", cycle, label, cycle - start);
  endtask

  task automatic writebacks_behind_stalled_memory();
    logic [43:0] lines[8][$];
    logic [43:0] slot_line[8][40];
    logic [37:0] key;
    int          saved_ready;
    longint      start;

    $display("[%0d] write-backs behind a stalled memory side: filling 39 line slots of slices %b", cycle,
             WRITEBACK_SLICES);
    start = cycle;
    saved_ready = memory_ready_percent;
    memory_latency_min = 4;
    memory_latency_max = 12;
    memory_ready_percent = 100;

    // Fill 39 of the 40 line slots, both halves of each line updated
    for (int k = 0; k < 39; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        if (!WRITEBACK_SLICES[s])
          continue;
        lines[s].push_back(make_address(WRITEBACK_REGION, s, k % 16, k / 16, 0));
        void'(submit((s + k) % 2, OP_ADD, 1, lines[s][k] + 44'(8 * (k % 4)), random_nonzero()));
        void'(submit((s + k) % 2, OP_XOR, 1, lines[s][k] + 44'(32 + 8 * (k % 4)), random_nonzero()));
      end
      if (k % 6 == 5)
        wait_quiet("write-backs behind a stalled memory side");
    end
    wait_quiet("write-backs behind a stalled memory side");

    // Map the slots from the read identifiers
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      foreach (slot_line[s][k])
        slot_line[s][k] = '0;
      foreach (lines[s][k]) begin
        key = lines[s][k][43:6];
        if (read_ids.exists(key) && read_cycles[key][$] >= start)
          slot_line[s][read_ids[key][$][5:0]] = lines[s][k];
      end
    end
    wait_cycles(20);

    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      if (WRITEBACK_SLICES[s])
        writeback_behind_stalled_memory(s, lines[s], slot_line[s]);
    end
    memory_ready_percent = saved_ready;
  endtask

  task automatic test_misses();
    logic [43:0] lines[$];
    logic [43:0] address;
    int          pick;
    logic [43:0] swap;
    logic [63:0] word;
    int          cas[$];
    longint      pass_start;
    int          pass_first;
    logic [43:0] first_lines[$];
    int          port;
    int          first;
    int          second;

    victim_order();
    writebacks_behind_stalled_memory();
    waiting_request_behind_fill();

    memory_latency_min = 8;
    memory_latency_max = 60;
    memory_ready_percent = 60;
    for (int s = 0; s < 8; s++)
      for (int line = 0; line < 72; line++)
        lines.push_back(make_address(2, s, line % 16, line / 16, 8 * (line % 8)));

    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      $display("[%0d] miss pass %0d over %0d lines", cycle, pass, lines.size());
      pass_start = cycle;
      pass_first = operations.size();
      for (int i = lines.size() - 1; i > 0; i--) begin
        /*verilator unroll_disable*/
        pick = random_range(STREAM_TEST, i);
        swap = lines[i];
        lines[i] = lines[pick];
        lines[pick] = swap;
      end
      foreach (lines[i]) begin
        /*verilator unroll_disable*/
        address = lines[i];
        // A second request to the other half waits for the same fill
        if (pass == 0) begin
          void'(submit(i % 2, OP_ADD, 1, address, random_nonzero()));
          void'(submit(i % 2, OP_SWAP, 1, address ^ 44'h20, random_nonzero()));
        end else
          void'(submit(i % 2, OP_XOR, 0, address + 44'h4, random_nonzero()));
      end
      wait_quiet("misses");

      foreach (lines[i]) begin
        /*verilator unroll_disable*/
        check_miss_pass_reads(lines[i], pass, pass_start, pass_first);
      end
    end

    // Queued compare-and-swaps whose compare value matches the line from memory
    $display("[%0d] compare-and-swap on lines that miss", cycle);
    for (int size = 1; size >= 0; size--) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) begin
          /*verilator unroll_disable*/
          address = make_address(2, s, 8 * size + k, 20, 8 * k + 4 * (1 - size) * (k % 2));
          word = start_word(address);
          if (!size)
            word = {32'b0, address[2] ? word[63:32] : word[31:0]};
          cas.push_back(submit((s + k) % 2, OP_CAS, 1'(size), address, random_nonzero(), word));
        end
      end
      wait_quiet("compare-and-swap misses");
    end
    foreach (cas[i])
      if (operations[cas[i]].state == STATE_DONE && operations[cas[i]].old == operations[cas[i]].flit.compare)
        cover_point("CAS that swaps on a line that misses");

    // Two requests of one port to one word, sent right behind older misses of
    // the same slice, both wait for one fill and must be performed in the
    // order sent. The first older miss is returned 8 cycles after its read
    // and the word's own line 100 cycles after its read, so the slice looks up
    // the waiting requests again while that fill is outstanding.
    $display("[%0d] two requests to one word behind older misses", cycle);
    for (int older = 1; older <= 3; older++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        memory_latency_min = 8;
        memory_latency_max = 8;
        port = (s + older) % 2;
        first_lines.delete();
        for (int k = 0; k < older; k++) begin
          /*verilator unroll_disable*/
          first_lines.push_back(make_address(2, s, k, 24 + older, 0));
          void'(submit(port, OP_ADD, 1, first_lines[k], random_nonzero()));
        end
        address = make_address(2, s, 12, 24 + older, 8 * ((s + older) % 8));
        first = submit(port, OP_SWAP, 1, address, random_nonzero());
        second = submit(port, OP_ADD, 1, address, random_nonzero());
        for (int wait_count = 0; wait_count < 2000 && !read_cycles.exists(first_lines[0][43:6]); wait_count++) begin
          /*verilator unroll_disable*/
          wait_cycles(1);
        end
        memory_latency_min = 100;
        memory_latency_max = 100;
        wait_quiet("two requests to one word behind older misses");
        if (read_cycles.exists(address[43:6]) && read_cycles.exists(first_lines[0][43:6]))
          if (read_cycles[address[43:6]][$] > operations[first].sent_cycle
              && read_cycles[first_lines[0][43:6]][$] < read_cycles[address[43:6]][$]
              && operations[first].response_cycle > read_cycles[address[43:6]][$])
            cover_point("two requests to one word wait for its fill behind an older miss");
      end
    end

    // Sweep one line more than the line buffer holds, then revisit its first
    // lines one at a time: each evicts the line after it, which is the next
    // to be read, right after its write-back
    $display("[%0d] a sweep over 41 lines of slice 1, then its first 8 again", cycle);
    memory_latency_min = 8;
    memory_latency_max = 20;
    for (int line = 0; line < 41; line++) begin
      /*verilator unroll_disable*/
      void'(submit(0, OP_ADD, 1, make_address(2, 1, line % 16, 32 + line / 16, 0), random_nonzero()));
      if (line % 6 == 5)
        wait_quiet("sweep over 41 lines");
    end
    wait_quiet("sweep over 41 lines");
    for (int line = 0; line < 8; line++) begin
      /*verilator unroll_disable*/
      void'(submit(0, OP_ADD, 1, make_address(2, 1, line % 16, 32, 8), random_nonzero()));
      wait_quiet("lines read again after their write-back");
    end

    for (int s = 0; s < 8; s += 5) begin
      /*verilator unroll_disable*/
      walk_beside_miss_stream(s);
    end

    cover_point_if(writeback_count > 0, "dirty victim written back");
    cover_point_if(out_of_order_count > 0, "fill returned out of order");
    cover_point_if(ready_stall_count > 0, "memory request stalled by mem_req_ready");
    required = '{"victim after the last one with every line used",
                 "dirty victim written back", "fill returned out of order",
                 "memory request stalled by mem_req_ready", "read of a line shortly after its write-back",
                 "CAS that swaps on a line that misses",
                 "two requests to one word wait for its fill behind an older miss",
                 "request to a filling line behind a waiting request to its word",
                 "write-back of a victim updated just before its miss, behind a stalled memory side"};
  endtask

  // A chain waits for its walk's fill while port 1 streams misses to the
  // slice, one every 6 cycles. The walk takes the next fill pair that frees,
  // ahead of queued misses, and the queued misses start no fill while it
  // waits (Retry-chain manager in the design specification), so the GRANT
  // must not wait for the stream to end.
  localparam int WALK_GRANT_BOUND = 200;

  task automatic walk_beside_miss_stream(int s);
    logic [43:0] address;
    int          misses[$];
    int          stream[$];
    int          member;
    longint      released;
    longint      grant;
    string       label;

    label = $sformatf("slice %0d: walk beside a stream of misses", s);
    $display("[%0d] %s", cycle, label);
    memory_latency_min = 4;
    memory_latency_max = 8;

    // Fill the queue with held misses, then refuse a miss of group 2
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(18, s, 1, m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(1, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
    member = submit(0, OP_ADD, 1, make_address(18, s, 2, 0, 0), random_nonzero());
    wait_state(member, STATE_RETRIED, label);
    wait_cycles(20);

    // Return the fills and stream misses to other groups for 384 cycles
    released = cycle;
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    for (int k = 0; k < 64; k++) begin
      /*verilator unroll_disable*/
      stream.push_back(submit(1, OP_ADD, 1, make_address(18, s, 3 + k % 12, 1 + k / 12, 0), random_nonzero()));
      wait_cycles(6);
    end
    wait_done(member, label);
    grant = grant_cycle[0][s][2];
    $display("[%0d] %s: GRANT %0d cycles after the fills returned", cycle, label, grant - released);
    if (operations[member].chain == 0 || grant < released || grant - released > WALK_GRANT_BOUND)
      fail($sformatf("%s: GRANT in cycle %0d, %0d cycles after the queue's fills returned, bound %0d: %s",
                     label, grant, grant - released, WALK_GRANT_BOUND, describe(member)));
    wait_quiet(label);
  endtask

  function automatic void cover_point_if(bit condition, string name);
    if (condition)
      cover_point(name);
  endfunction

  // ------------------------------------------------------------------
  // Congested response ports during RETRY and GRANT

  task automatic test_congestion();
    logic [43:0] address;
    memory_latency_min = 30;
    memory_latency_max = 90;
    drain_interval[0] = 7;
    drain_interval[1] = 4;
    warm_up(3, 4);
    $display("[%0d] misses and groups with congested response ports", cycle);
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 20; k++) begin
          /*verilator unroll_disable*/
          address = make_address(3, s, 1 + (k % 3), 8 + round * 20 + k, 8 * (k % 8));
          void'(submit((s + k) % 2, OP_ADD, 1, address, random_nonzero()));
          if (k % 4 == 0)
            void'(submit_random((s + k + 1) % 2, warm_lines[s][k % 4]));
        end
      end
      wait_quiet("congestion");
    end
    $display("[%0d] congestion lifted", cycle);
    drain_interval[0] = 0;
    drain_interval[1] = 0;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 16; k++)
        void'(submit_random(k % 2, make_address(3, s, 4, 100 + k, 0)));
    wait_quiet("after congestion");

    for (int pass = 0; pass < 4; pass++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        same_word_behind_stalled_port(s, pass);
      end
    end
    for (int s = 0; s < 8; s += 5) begin
      /*verilator unroll_disable*/
      for (int pass = 0; pass < WALK_RESUME_PASSES; pass++) begin
        /*verilator unroll_disable*/
        walk_behind_stalled_port(s, pass);
      end
    end
    held_request_beside_allocation(3, 7);
    required = '{"RETRY on a congested response port", "GRANT on a congested response port",
                 "GRANT ahead of a younger waiting group",
                 "two requests to one word on a filled line wait for response credits"};
  endtask

  // Two requests of port 0 to one word of line L wait behind requests of
  // port 1 to the other half of L and to another line, while both fills of
  // the slice are held, so that neither request starts a fill of its own.
  // One fill is returned, so that L is read, and port 0 then gets no response
  // credits while more of its requests come than the cluster can answer. Once
  // L is resident both requests wait for a response slot, and the credits
  // come back one at a time, at a different phase in each pass. The
  // scoreboard holds them to the order in which they were sent (Interface of
  // the atomic home cluster, Where requests meet, for two requests to one
  // address from the same port).
  task automatic same_word_behind_stalled_port(int s, int pass);
    logic [43:0] held[2];
    logic [43:0] line;
    logic [43:0] other;
    logic [43:0] word;
    int          first;
    int          second;
    longint      resume;

    if (s == 0)
      $display("[%0d] pass %0d: two requests to one word behind a stalled response port", cycle, pass);
    memory_latency_min = 8;
    memory_latency_max = 8;
    held[0] = make_address(3, s, 12, pass, 0);
    held[1] = make_address(3, s, 13, pass, 0);
    line = make_address(3, s, 14, pass, 0);
    other = make_address(3, s, 11, pass, 0);
    word = line + 44'(8 * ((s + pass) % 4));
    memory_held_lines[held[0][43:6]] = 1;
    memory_held_lines[held[1][43:6]] = 1;
    memory_held_lines[line[43:6]] = 1;

    // Take both fills, then queue the requests to L and the other line
    void'(submit(1, OP_ADD, 1, held[0], random_nonzero()));
    void'(submit(1, OP_ADD, 1, held[1], random_nonzero()));
    wait_for_read(held[0], "first held fill");
    wait_for_read(held[1], "second held fill");
    wait_cycles(10);
    void'(submit(1, OP_SWAP, 1, line ^ 44'h20, random_nonzero()));
    void'(submit(1, OP_ADD, 1, other, random_nonzero()));
    wait_cycles(20);
    first = submit(0, OP_SWAP, 1, word, random_nonzero());
    second = submit(0, OP_ADD, 1, word, random_nonzero());
    wait_cycles(20);

    // Free one fill for L, whose own fill stays held
    memory_held_lines.delete(held[1][43:6]);
    wait_for_read(line, "line behind two held fills");
    wait_cycles(10);

    // Stop the response credits of port 0 and use up the cluster's buffering
    // with requests that are answered ERROR and change no data
    drain_interval[0] = 1000000;
    for (int k = 0; k < response_depth[0] + 14; k++)
      void'(submit(0, 10 + k % 6, 1, make_address(3, s, 15, pass, 8 * (k % 8)), 64'h0));
    for (int wait_count = 0; wait_count < 2000 && pending[0].size() > 0; wait_count++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end
    wait_cycles(40);

    // Fill L first and the first held line after it, then resume the credits
    memory_held_lines.delete(line[43:6]);
    wait_cycles(30);
    memory_held_lines.delete(held[0][43:6]);
    wait_cycles(40 + pass);
    resume = cycle;
    drain_interval[0] = 5;
    wait_quiet("two requests to one word behind a stalled response port");
    drain_interval[0] = 0;
    if (operations[first].state == STATE_DONE && operations[second].state == STATE_DONE
        && operations[first].response_cycle > resume && read_cycles.exists(line[43:6])
        && read_cycles.exists(other[43:6]) && read_cycles[other[43:6]][$] < resume)
      cover_point("two requests to one word on a filled line wait for response credits");
  endtask

  // A request B of port 0 to line X waits in the decision stage, to be
  // answered RETRY, for a response slot while X is allocated for the misses
  // that wait for it. Both fill
  // pairs are held, one for a miss and one for the walk of a chain, and 7
  // misses of port 1 to X fill the queue. Port 0 gets no response credits,
  // its responses from slice s2 fill the cluster's shared buffering, and 8
  // more answered ERROR fill the 4 merge entries and the 4 response slots of
  // slice s for port 0, so that B can be neither answered nor queued. The
  // walk's line then returns, so that its pair frees and X's fill starts,
  // and then the queued requests to X free their entries. B must then join
  // X, which is resident, and never start a second fill of it ("Pipeline"
  // and "Miss engine" in the design specification).
  task automatic held_request_beside_allocation(int s, int s2);
    logic [43:0] held[2];
    logic [43:0] walk_line;
    logic [43:0] line;
    int          misses[$];
    int          member;
    int          late;
    int          ready_percent;
    int          reads;
    longint      start;
    string       label;

    label = $sformatf("slice %0d: request held beside the allocation of its line", s);
    $display("[%0d] %s", cycle, label);
    memory_latency_min = 8;
    memory_latency_max = 8;
    ready_percent = memory_ready_percent;
    memory_ready_percent = 100;
    start = cycle;
    held[0] = make_address(26, s, 1, 0, 0);
    held[1] = make_address(26, s, 1, 1, 0);
    walk_line = make_address(26, s, 2, 2, 0);
    line = make_address(26, s, 3, 3, 0);
    memory_held_lines[held[0][43:6]] = 1;
    memory_held_lines[held[1][43:6]] = 1;
    memory_held_lines[walk_line[43:6]] = 1;

    // Take both fill pairs, then queue 6 misses to X
    misses.push_back(submit(1, OP_ADD, 1, held[0], random_nonzero()));
    wait_for_read(held[0], label);
    misses.push_back(submit(1, OP_ADD, 1, held[1], random_nonzero()));
    wait_for_read(held[1], label);
    for (int k = 0; k < 6; k++)
      misses.push_back(submit(1, OP_ADD, 1, line + 44'(8 * k), random_nonzero()));
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, label);
    end
    wait_cycles(20);

    // Refuse a request of group 2, whose walk takes the first pair that frees
    member = submit(1, OP_ADD, 1, walk_line, random_nonzero());
    wait_state(member, STATE_RETRIED, label);
    memory_held_lines.delete(held[0][43:6]);
    wait_for_read(walk_line, label);
    wait_done(misses[0], label);

    // Queue a seventh request to X in the entry that freed
    misses.push_back(submit(1, OP_ADD, 1, line + 44'(48), random_nonzero()));
    wait_state(misses[$], STATE_SENT, label);
    wait_cycles(20);

    // Stop port 0's responses, then send B
    drain_interval[0] = 1000000;
    for (int k = 0; k < response_depth[0] + 14; k++)
      void'(submit(0, 10 + k % 6, 1, make_address(26, s2, 15, 0, 8 * (k % 8)), 64'h0));
    for (int k = 0; k < 8; k++)
      void'(submit(0, 10 + k % 6, 1, make_address(26, s, 15, 0, 8 * (k % 8)), 64'h0));
    for (int wait_count = 0; wait_count < 2000 && pending[0].size() > 0; wait_count++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end
    wait_cycles(20);
    late = submit(0, OP_ADD, 1, line + 44'(56), random_nonzero());
    wait_state(late, STATE_SENT, label);
    wait_cycles(20);

    // Return the walk's line, so that X's fill starts, then the other fill
    memory_held_lines.delete(walk_line[43:6]);
    wait_for_read(line, label);
    wait_cycles(60);
    memory_held_lines.delete(held[1][43:6]);
    wait_cycles(40);
    drain_interval[0] = 0;
    wait_quiet(label);
    memory_ready_percent = ready_percent;

    reads = 0;
    foreach (read_cycles[line[43:6]][read])
      if (read_cycles[line[43:6]][read] >= start)
        reads++;
    if (reads != 1)
      fail($sformatf("%s: line %h read from memory %0d times for 8 requests that waited for it: %s",
                     label, line, reads, describe(late)));
    else
      $display("[%0d] %s: line read once, request answered %0d cycles after it was sent", cycle, label,
               operations[late].response_cycle - operations[late].sent_cycle);
  endtask

  // The walk of a chain waits for a fill pair while both pairs are held, one
  // for a miss from each port, and six queued misses wait behind them. Port 0
  // then gets no response credits, and the fills return, port 1's first, so
  // that the operation of port 0's fill waits for a response slot while port
  // 1's pair frees. The next fill pair that frees belongs to the walk, ahead
  // of the queued misses (Retry-chain manager in the design specification,
  // Retry and grant in the interface), so the chain's line must be the
  // slice's first line read after the fills return. The walk looks its line
  // up in every other cycle, so the refused request is sent, and port 0
  // resumes, a cycle later in each of the four passes, and the walk and a
  // queued miss meet the freed pair at a different phase in each.
  localparam int WALK_RESUME_PASSES = 4;

  task automatic walk_behind_stalled_port(int s, int pass);
    logic [43:0] held[2];
    logic [43:0] line;
    int          misses[$];
    int          member;
    int          ready_percent;
    longint      returned;
    longint      walk_read;
    string       label;

    label = $sformatf("slice %0d: walk behind a stalled response port, pass %0d", s, pass);
    $display("[%0d] %s", cycle, label);
    memory_latency_min = 8;
    memory_latency_max = 8;
    ready_percent = memory_ready_percent;
    memory_ready_percent = 100;

    // Take both fill pairs, one from each port, then fill the queue with misses
    held[0] = make_address(19, s, 1, 8 * pass, 0);
    held[1] = make_address(19, s, 1, 8 * pass + 1, 0);
    memory_held_lines[held[0][43:6]] = 1;
    memory_held_lines[held[1][43:6]] = 1;
    misses.push_back(submit(1, OP_ADD, 1, held[0], random_nonzero()));
    wait_for_read(held[0], label);
    misses.push_back(submit(0, OP_ADD, 1, held[1], random_nonzero()));
    wait_for_read(held[1], label);
    for (int m = 2; m < 8; m++)
      misses.push_back(submit(1, OP_ADD, 1, make_address(19, s, 1, 8 * pass + m, 0), random_nonzero()));
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, label);
    end
    wait_cycles(20);

    // Refuse a request of group 2, whose walk then waits for a fill pair
    wait_cycles(pass);
    line = make_address(19, s, 2, pass, 0);
    member = submit(1, OP_ADD, 1, line, random_nonzero());
    wait_state(member, STATE_RETRIED, label);
    wait_cycles(20);

    // Stop port 0's response credits and use up the cluster's buffering with
    // requests that are answered ERROR and change no data
    drain_interval[0] = 1000000;
    for (int k = 0; k < response_depth[0] + 14; k++)
      void'(submit(0, 10 + k % 6, 1, make_address(19, s, 15, pass, 8 * (k % 8)), 64'h0));
    for (int wait_count = 0; wait_count < 2000 && pending[0].size() > 0; wait_count++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end
    wait_cycles(40);

    // Return port 1's fill, then port 0's, and resume port 0
    returned = cycle;
    memory_held_lines.delete(held[0][43:6]);
    wait_cycles(2);
    memory_held_lines.delete(held[1][43:6]);
    wait_cycles(60 + pass);
    drain_interval[0] = 0;
    wait_done(member, label);
    wait_quiet(label);
    memory_ready_percent = ready_percent;

    // Judge the order of the slice's reads after the return
    walk_read = NEVER;
    if (read_cycles.exists(line[43:6]))
      foreach (read_cycles[line[43:6]][read])
        if (read_cycles[line[43:6]][read] > returned && read_cycles[line[43:6]][read] < walk_read)
          walk_read = read_cycles[line[43:6]][read];
    if (walk_read == NEVER)
      fail($sformatf("%s: the chain's line %h was not read after the fills returned in cycle %0d",
                     label, line, returned));
    foreach (read_cycles[other])
      if (other != line[43:6] && slice_of({other, 6'b0}) == 3'(s))
        foreach (read_cycles[other][read])
          if (read_cycles[other][read] > returned && read_cycles[other][read] < walk_read)
            fail($sformatf("%s: line %h read from memory in cycle %0d, ahead of the chain's line in cycle %0d",
                           label, {other, 6'b0}, read_cycles[other][read], walk_read));
    $display("[%0d] %s: chain's line read %0d cycles after the fills returned", cycle, label, walk_read - returned);
  endtask

  // ------------------------------------------------------------------
  // Group release, a group larger than the line buffer, starvation

  task automatic group_release(int s, int round);
    int          members[$];
    int          chain;
    longint      grant;
    int          count;
    int          rate;
    int          misses[$];
    logic [43:0] address;

    traffic_excluded_slice = s;
    traffic_cold_percent[1] = 2;
    traffic_mode[0] = TRAFFIC_HITS;
    traffic_mode[1] = TRAFFIC_MIXED;
    wait_cycles(60);

    // Fill the queue with misses, then send the group
    for (int k = 0; k < 8; k++)
      misses.push_back(submit(0, OP_ADD, 1, make_address(4, s, 1, 8 + 8 * round + k, 0), random_nonzero()));
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_state(misses[k], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(8);
    for (int k = 0; k < 12; k++) begin
      /*verilator unroll_disable*/
      address = make_address(4, s, 2, 40 + 3 * round + k / 4, 8 * (k % 4));
      members.push_back(submit(0, (k % 2 == 0) ? OP_ADD : OP_XOR, 1, address, random_nonzero()));
    end
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_done(members[k], "12-member group", 4000);
    end

    // Block rate from the GRANT on
    chain = operations[members[0]].chain;
    count = 0;
    foreach (members[k])
      if (operations[members[k]].chain == chain && chain != 0)
        count++;
    grant = grant_cycle[0][s][2];
    if (count == 12) begin
      if (grant_reads_outstanding[0][s][2] > 0)
        cover_point("12-member group released while misses are outstanding");
      wait_cycles(int'(grant + 110 - cycle) > 0 ? int'(grant + 110 - cycle) : 0);
      rate = count_responses(grant, grant + 100) * 10;
      $display("[%0d] group release on slice %0d: block rate %0d per kcycle in the 100 cycles after GRANT (port 0 %0d, port 1 %0d, slice %0d %0d), %0d reads outstanding at GRANT",
               cycle, s, rate, count_responses(grant, grant + 100, -1, 0), count_responses(grant, grant + 100, -1, 1),
               s, count_responses(grant, grant + 100, s), grant_reads_outstanding[0][s][2]);
      if (rate < GROUP_RATE_BOUND) begin
        int retried_in_window[8];
        int waiting_slice[8];
        foreach (operations[i]) begin
          if (operations[i].sent_cycle >= grant - 100 && operations[i].sent_cycle < grant + 100 && operations[i].retries > 0)
            retried_in_window[slice_of(operations[i].flit.address)]++;
          if (operations[i].sent_cycle < grant + 100 && operations[i].response_cycle >= grant + 100 && operations[i].sent_cycle != NEVER)
            waiting_slice[slice_of(operations[i].flit.address)]++;
        end
        $display("  RETRY answers per slice around the GRANT: %p; requests open across the window per slice: %p",
                 retried_in_window, waiting_slice);
        fail($sformatf("block rate %0d per kcycle while slice %0d released a 12-member group, bound %0d",
                       rate, s, GROUP_RATE_BOUND));
      end
    end else begin
      $display("[%0d] group release on slice %0d: only %0d of 12 requests in one chain", cycle, s, count);
    end
    traffic_off();
    wait_quiet("group release");
    traffic_excluded_slice = -1;
  endtask

  task automatic large_group(int s);
    longint start;
    int     lines[logic [43:0]];
    memory_latency_min = 10;
    memory_latency_max = 40;
    start = cycle;
    for (int k = 0; k < 128; k++)
      void'(submit(k % 2, OP_ADD, 1, make_address(4, s, 5, 100 + k, 8 * (k % 8)), random_nonzero()));
    wait_quiet("128-line group", LARGE_GROUP_BOUND);
    foreach (operations[i])
      if (operations[i].retries > 0 && operations[i].epoch == epoch
          && slice_of(operations[i].flit.address) == s && group_of(operations[i].flit.address) == 5)
        lines[{operations[i].flit.address[43:6], 6'b0}] = 1;
    $display("[%0d] 128 distinct lines of slice %0d group 5 done in %0d cycles, %0d lines answered RETRY",
             cycle, s, cycle - start, lines.size());
    if (lines.size() > 56)
      cover_point("group with more distinct lines than the line buffer");
  endtask

  // A chain of 24 requests to the four lines of four queued misses of port 0,
  // released while port 1 streams hits to another group's lines. The members
  // wait for lines that queued misses wait for, so the full queue refuses
  // them, and those lines are resident by the GRANT. Port 1 starts its stream
  // as the GRANT reaches port 0, because a stream of hits to one macro may
  // hold off the write-back, and with it the fill, that a miss needs.
  task automatic starvation(int s);
    logic [43:0] address;
    int     members[$];
    longint grant;
    longint last;
    longint start;
    int     misses[$];

    stream_lines.delete();
    for (int line = 0; line < 4; line++) begin
      /*verilator unroll_disable*/
      stream_lines.push_back(make_address(4, s, 7, 70 + line, 8));
      void'(submit(1, OP_ADD, 1, stream_lines[line], 64'h0));
    end
    wait_quiet("starvation warm-up");
    memory_latency_min = 60;
    memory_latency_max = 100;

    // Fill the queue with misses, four of them to the chain's lines, whose
    // fills are held until the whole chain has been refused
    for (int k = 0; k < 8; k++) begin
      /*verilator unroll_disable*/
      address = k < 4 ? make_address(4, s, 6, 70 + k, 56) : make_address(4, s, 8, 80 + 8 * s + k, 0);
      if (k < 4)
        memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(0, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_state(misses[k], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(8);
    for (int k = 0; k < 24; k++)
      members.push_back(submit(0, OP_ADD, 1, make_address(4, s, 6, 70 + k % 4, 8 * (k / 4)), random_nonzero()));
    wait_state(members[23], STATE_RETRIED, "large group beside another group's hits");
    for (int k = 0; k < 4; k++)
      memory_held_lines.delete(operations[misses[k]].flit.address[43:6]);

    // Stream the other group's hits from the GRANT on
    start = cycle;
    while (operations[members[0]].chain == 0 && operations[members[0]].state != STATE_DONE && cycle - start < 4000)
      wait_cycles(1);
    traffic_mode[1] = TRAFFIC_LINES;
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_done(members[k], "large group beside another group's hits", 4000);
    end
    grant = grant_cycle[0][s][6];
    last = 0;
    foreach (members[k])
      if (operations[members[k]].response_cycle > last)
        last = operations[members[k]].response_cycle;
    traffic_off();
    $display("[%0d] starvation on slice %0d: last of 24 requests done %0d cycles after GRANT",
             cycle, s, last - grant);
    if (last - grant > STARVATION_BOUND)
      fail($sformatf("slice %0d: a 24-member group took %0d cycles after GRANT beside another group's hits, bound %0d",
                     s, last - grant, STARVATION_BOUND));
    if (operations[members[23]].chain != 0)
      cover_point("large group beside another group's hits");
    wait_quiet("starvation");
  endtask

  // Two resends of a granted group held back while another group's RETRYs
  // arrive. The first entries that free are reserved for the granted group,
  // which still expects those resends; were they given to the other group,
  // the held resends would wait at the ingress head with nothing to wait for
  // and the other group's resends would queue behind them.
  task automatic held_resends(int s);
    int     misses[$];
    int     first[$];
    int     second[$];
    longint start;

    memory_latency_min = 10;
    memory_latency_max = 40;
    memory_hold_returns = 1;
    for (int k = 0; k < 8; k++)
      misses.push_back(submit(0, OP_ADD, 1, make_address(4, s, 9, 120 + k, 0), random_nonzero()));
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_state(misses[k], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(8);
    for (int k = 0; k < 10; k++)
      first.push_back(submit(0, OP_ADD, 1, make_address(4, s, 10, 120 + k / 2, 8 * (k % 2)), random_nonzero()));
    for (int k = 0; k < 8; k++)
      second.push_back(submit(0, OP_XOR, 1, make_address(4, s, 11, 120 + k / 2, 8 * (k % 2)), random_nonzero()));
    foreach (second[k]) begin
      /*verilator unroll_disable*/
      wait_state(second[k], STATE_RETRIED, "second group to a full slice");
    end
    foreach (first[k])
      if (operations[first[k]].state != STATE_RETRIED)
        fail($sformatf("slice %0d: request to a full slice not answered RETRY: %s", s, describe(first[k])));

    // Group 10 has 10 resends for 8 entries; the last 2 are held
    u_requester0.hold_resends(2);
    memory_hold_returns = 0;
    for (int k = 0; k < 8; k++) begin
      /*verilator unroll_disable*/
      wait_done(first[k], "first group's resends", 4000);
    end
    $display("[%0d] 8 of 10 resends done on slice %0d, %0d held", cycle, s, u_requester0.held_resend_count());
    if (u_requester0.held_resend_count() == 2)
      cover_point("resends held past another group's RETRYs");
    // Held until the second group's GRANT, or 300 cycles
    start = cycle;
    while (u_requester0.held_resend_count() > 0 && cycle - start < 300)
      wait_cycles(1);
    u_requester0.release_resends();
    foreach (first[k]) begin
      /*verilator unroll_disable*/
      wait_done(first[k], "held resends of the first group", 4000);
    end
    foreach (second[k]) begin
      /*verilator unroll_disable*/
      wait_done(second[k], "second group behind held resends", 4000);
    end
    $display("[%0d] held resends on slice %0d: both groups done, chains %0d and %0d",
             cycle, s, operations[first[0]].chain, operations[second[0]].chain);
    wait_quiet("held resends");
  endtask

  // A last resend with no reserved entry, decided as a second entry frees
  //
  // Group 1 of slice s gets a chain of 34 misses on port 0: 8 on two lines,
  // then one on each of 26 more lines, all of them lines that the slice does
  // not hold, so that every member must wait and the full queue refuses it.
  // A request of group 2 is answered RETRY first, so the walk of group 1
  // starts only once the whole chain is in place. It begins at the newest
  // record and fills and locks 24 lines, the whole lock budget of
  // LINES - 16, so the first two lines are neither filled nor locked before
  // the GRANT. Their 8 resends take the 8 reserved entries and wait for fills
  // that the neighbor holds. The next 25 are resent with another line and
  // answered ERROR, which takes no entry (Interface of the atomic home
  // cluster, Errors). The last resend then waits at the ingress head with no
  // entry reserved for its group and none free. The first line's fill
  // returns, and its operations free entries in successive cycles while the
  // decision stage is busy with them. With three of them, the second entry
  // frees in the cycle in which this design decides the last resend. No
  // entry may stay reserved once the grant expects no resend, so 8 new
  // requests to the slice must then all be accepted (Retry and grant).
  task automatic last_resend_without_entry(int s, int region, int first_line_count);
    logic [43:0] cold[2];
    logic [43:0] address;
    int          members[$];
    int          misses[$];
    int          older;
    int          last;
    string       label;

    label = $sformatf("slice %0d: last resend without a reserved entry", s);
    $display("[%0d] %s", cycle, label);
    memory_latency_min = 4;
    memory_latency_max = 8;
    cold[0] = make_address(region, s, 1, 0, 0);
    cold[1] = make_address(region, s, 1, 1, 0);

    // Fill the queue with held misses of group 3
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(region, s, 3, m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(1, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);

    // Form an older chain of group 2, then the chain of group 1
    older = submit(1, OP_ADD, 1, make_address(region, s, 2, 40, 0), random_nonzero());
    wait_state(older, STATE_RETRIED, label);
    for (int m = 0; m < 8; m++)
      members.push_back(submit(0, OP_ADD, 1, cold[m < first_line_count ? 0 : 1] + 44'(8 * m),
                               random_nonzero()));
    for (int line = 8; line < 34; line++)
      members.push_back(submit(0, OP_ADD, 1, make_address(region, s, 1, line, 8), random_nonzero()));
    last = members[33];
    wait_state(last, STATE_RETRIED, label);
    foreach (members[m])
      if (operations[members[m]].state != STATE_RETRIED)
        fail($sformatf("%s: chain member not answered RETRY: %s", label, describe(members[m])));

    // Resend the middle members with another line, and hold the cold fills
    for (int m = 8; m < 33; m++) begin
      operations[members[m]].flit.address = make_address(region + 16, s, 1, m, 8);
      operations[members[m]].expect_error = 1;
    end
    memory_held_lines[cold[0][43:6]] = 1;
    memory_held_lines[cold[1][43:6]] = 1;
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    for (int m = 8; m < 33; m++) begin
      /*verilator unroll_disable*/
      wait_done(members[m], label, 3000);
    end
    wait_state(last, STATE_RESENT, label);
    wait_cycles(30);
    if (operations[last].state == STATE_RESENT && operations[members[0]].state == STATE_RESENT)
      cover_point("last resend waits with no reserved entry");

    // Return the first cold line, then the second
    memory_held_lines.delete(cold[0][43:6]);
    wait_done(last, label);
    memory_held_lines.delete(cold[1][43:6]);
    wait_quiet(label);

    // Fill the queue again: no group waits and none expects a resend
    misses.delete();
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(region, s, 4, m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(1, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(40);
    foreach (misses[m])
      if (operations[misses[m]].state == STATE_RETRIED)
        fail($sformatf("%s: RETRY with no group waiting and no resend expected, %0d earlier requests open: %s",
                       label, m, describe(misses[m])));
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    wait_quiet(label);
  endtask

  task automatic test_groups();
    memory_latency_min = 60;
    memory_latency_max = 100;
    warm_up(4, 6);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      $display("[%0d] 12-member group on slice %0d", cycle, s);
      memory_latency_min = 60;
      memory_latency_max = 100;
      group_release(s, s);
    end
    $display("[%0d] 128 distinct lines of one slice and group", cycle);
    large_group(3);
    $display("[%0d] large group beside another group's hits", cycle);
    starvation(5);
    starvation(2);
    $display("[%0d] resends of a granted group held while another group waits", cycle);
    held_resends(6);
    last_resend_without_entry(0, 9, 3);
    required = '{"12-member group released while misses are outstanding",
                 "group with more distinct lines than the line buffer",
                 "large group beside another group's hits",
                 "GRANT of more than 8 requests on one port",
                 "resends held past another group's RETRYs",
                 "last resend waits with no reserved entry"};
  endtask

  // ------------------------------------------------------------------
  // Registers

  function automatic logic [15:0] counter_address(int slice, int counter);
    return 16'h0100 + 16'(slice * 16) + 16'(counter * 4);
  endfunction

  task automatic check_counters(string label);
    logic [31:0] value;
    int          low;
    int          high;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      u_registers.expect_register(counter_address(s, 0), 32'(done_count[s]), $sformatf("%s OPS%0d", label, s));
      u_registers.expect_register(counter_address(s, 1), 32'(retry_count[s]), $sformatf("%s RETRIES%0d", label, s));
      u_registers.expect_register(counter_address(s, 2), 32'(read_count[s]), $sformatf("%s MISSES%0d", label, s));
      u_registers.read_register(counter_address(s, 3), value);
      low = grant_count[0][s] > grant_count[1][s] ? grant_count[0][s] : grant_count[1][s];
      high = grant_count[0][s] + grant_count[1][s];
      if (value < 32'(low) || value > 32'(high))
        fail($sformatf("%s GRANTS%0d: %0d, expected %0d to %0d from the GRANT flits seen", label, s, value, low, high));
    end
  endtask

  task automatic group_traffic(int region);
    int misses[$];
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 8; k++)
        void'(submit(k % 2, OP_ADD, 1, make_address(region, s, 1, k, 0), random_nonzero()));
    wait_cycles(30);
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 6; k++)
        void'(submit(k % 2, OP_ADD, 0, make_address(region, s, 2, k % 2, 4 * k), random_nonzero()));
    wait_quiet("register traffic");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int          base[8];
    logic [15:0] unmapped[$];

    $display("[%0d] identification, scratch and status", cycle);
    u_registers.expect_register(ADDRESS_ID, ID_VALUE, "ID");
    u_registers.expect_register(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    u_registers.write_register(ADDRESS_ID, 32'h0);
    u_registers.expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    u_registers.expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    u_registers.expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after reset");
    u_registers.write_register(ADDRESS_SCRATCH, 32'ha5a5_5a5a);
    u_registers.expect_register(ADDRESS_SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    u_registers.write_register(ADDRESS_SCRATCH | 16'h2, 32'h5a5a_a5a5);
    u_registers.expect_register(ADDRESS_SCRATCH, 32'h5a5a_a5a5, "SCRATCH written with address bits 1:0 set");
    value = random_word(STREAM_TEST);
    u_registers.write_register(ADDRESS_SCRATCH, value);
    u_registers.expect_register(ADDRESS_SCRATCH, value, "SCRATCH");
    u_registers.write_register(ADDRESS_STATUS, 32'hffff_ffff);
    u_registers.expect_register(ADDRESS_STATUS, 32'h0, "STATUS after writing ones");

    $display("[%0d] unmapped addresses", cycle);
    unmapped = '{16'h000c, 16'h0010, 16'h00fc, 16'h0180, 16'h01fc, 16'h0200, 16'h1000, 16'h8104, 16'hfffc};
    foreach (unmapped[i]) begin
      /*verilator unroll_disable*/
      u_registers.write_register(unmapped[i], 32'hffff_ffff);
      u_registers.expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    u_registers.expect_register(ADDRESS_SCRATCH, value, "SCRATCH after unmapped writes");

    $display("[%0d] counters after reset and after traffic", cycle);
    check_counters("after reset");
    group_traffic(5);
    check_counters("after traffic");

    $display("[%0d] counter writes and wrap", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      u_registers.write_register(counter_address(s, 0), 32'hffff_fff0 + 32'(s));
      u_registers.write_register(counter_address(s, 1), 32'h0100_0000 * 32'(s + 1));
      u_registers.write_register(counter_address(s, 2), 32'h00ff_ff00 + 32'(s));
      u_registers.write_register(counter_address(s, 3), 32'h1234_0000 + 32'(s));
    end
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      u_registers.expect_register(counter_address(s, 1), 32'h0100_0000 * 32'(s + 1), "RETRIES written");
      u_registers.expect_register(counter_address(s, 2), 32'h00ff_ff00 + 32'(s), "MISSES written");
      u_registers.expect_register(counter_address(s, 3), 32'h1234_0000 + 32'(s), "GRANTS written");
      base[s] = done_count[s];
    end
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 20 + s; k++)
        void'(submit(k % 2, OP_ADD, 1, make_address(5, s, 3, k % 4, 8 * (k % 8)), random_nonzero()));
    wait_quiet("counter wrap traffic");
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      u_registers.expect_register(counter_address(s, 0), 32'hffff_fff0 + 32'(s) + 32'(done_count[s] - base[s]),
                                  $sformatf("OPS%0d after wrap", s));
    end

    $display("[%0d] counter reads and writes during traffic", cycle);
    warm_up(5, 4);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      u_registers.write_register(counter_address(s, 0), 32'h0);
      base[s] = done_count[s];
    end
    traffic_mode[0] = TRAFFIC_HITS;
    traffic_mode[1] = TRAFFIC_HITS;
    for (int s = 0; s < 8; s++) begin
      int at_start;
      /*verilator unroll_disable*/
      at_start = done_count[s] - base[s];
      u_registers.read_register(counter_address(s, 0), value);
      if (value < 32'(at_start) || value > 32'(done_count[s] - base[s]))
        fail($sformatf("OPS%0d read during traffic: %0d, expected %0d to %0d",
                       s, value, at_start, done_count[s] - base[s]));
      cover_point("counter read during traffic");
    end
    for (int s = 0; s < 8; s++) begin
      int at_request;
      int at_ack;
      /*verilator unroll_disable*/
      at_request = done_count[s];
      u_registers.write_register(counter_address(s, 0), 32'h0010_0000);
      at_ack = done_count[s];
      traffic_off();
      wait_quiet("counter write during traffic");
      u_registers.read_register(counter_address(s, 0), value);
      if (value < 32'h0010_0000 + 32'(done_count[s] - at_ack) || value > 32'h0010_0000 + 32'(done_count[s] - at_request))
        fail($sformatf("OPS%0d written during traffic: %h, expected %h to %h", s, value,
                       32'h0010_0000 + 32'(done_count[s] - at_ack), 32'h0010_0000 + 32'(done_count[s] - at_request)));
      cover_point("counter written during traffic");
      traffic_mode[0] = TRAFFIC_HITS;
      traffic_mode[1] = TRAFFIC_HITS;
    end
    traffic_off();
    wait_quiet("register traffic");
    required = '{"counter read during traffic", "counter written during traffic"};
  endtask

  // ------------------------------------------------------------------
  // Protocol errors

  // Two members of one chain on port 0 whose tags differ in bit k alone are
  // resent back to back, for k = 0 to 5. The first resend uses up its own
  // record only, so the second must still match and get DONE (Interface of
  // the atomic home cluster, Errors). Requests of another group take the tags
  // between them, and ERROR requests to another slice move the tag counter so
  // that bit k of the first tag is 0. A later pass uses other lines, and one
  // more ERROR request to the slice itself moves the place at which the pair
  // lands in the slice's request buffer.
  task automatic resends_with_near_tags(int s, int k, int pass = 0);
    int misses[$];
    int fillers[$];
    int probe;
    int next;
    int first;
    int second;
    string label;

    label = $sformatf("slice %0d: resends with tags %0d apart", s, 1 << k);
    $display("[%0d] %s", cycle, label);

    // Move the pair along the slice's request buffer
    if (pass > 0)
      void'(submit(0, 11, 1, make_address(6, s, 3, k, 8), 64'h0));

    // Find the next tag of port 0 and move it to a value with bit k low
    probe = submit(0, 10, 1, make_address(6, s ^ 1, 3, k, 0), 64'h0);
    wait_done(probe, label);
    next = (operations[probe].flit.tag + 1) % 64;
    if (next & (1 << k)) begin
      for (int pad = next % (1 << k); pad < (1 << k); pad++)
        void'(submit(0, 10, 1, make_address(6, s ^ 1, 3, k, 4), 64'h0));
      wait_quiet(label);
    end

    // Fill the queue, then send the chain's two members around the fillers
    memory_hold_returns = 1;
    for (int m = 0; m < 8; m++)
      misses.push_back(submit(1, OP_ADD, 1, make_address(6, s, 12, 64 * pass + 8 * k + m, 0), random_nonzero()));
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
    first = submit(0, OP_ADD, 1, make_address(6, s, 13, 64 * pass + k, 0), random_nonzero());
    for (int m = 1; m < (1 << k); m++)
      fillers.push_back(submit(0, OP_ADD, 1, make_address(6, s, 14, 64 * pass + k, 8 * (m % 8)), random_nonzero()));
    second = submit(0, OP_ADD, 1, make_address(6, s, 13, 64 * pass + k, 8), random_nonzero());
    wait_state(second, STATE_RETRIED, "request to a full slice");
    if (operations[first].state != STATE_RETRIED)
      fail($sformatf("%s: the first member was not answered RETRY: %s", label, describe(first)));
    if ((operations[first].flit.tag ^ operations[second].flit.tag) != 6'(1 << k))
      fail($sformatf("%s: tags %0d and %0d, expected to differ in bit %0d alone", label,
                     operations[first].flit.tag, operations[second].flit.tag, k));

    // Release the fills, so that the group is granted and both resends follow
    memory_hold_returns = 0;
    wait_done(first, label);
    wait_done(second, label);
    if (operations[first].chain != 0 && operations[first].chain == operations[second].chain
        && operations[second].perform_cycle == operations[first].perform_cycle + 1)
      cover_point($sformatf("resends with tags %0d apart back to back", 1 << k));
    wait_quiet(label);
  endtask

  task automatic test_errors();
    request_flit_t flit;
    int            index;
    int            misses[$];
    int            victim;
    int            later;
    int            other;
    longint        start;

    $display("[%0d] resend of a tag that never had a record", cycle);
    flit = '0;
    flit.opcode = 4'(OP_ADD);
    flit.size = 1;
    flit.retry = 1;
    flit.operand = 64'h55;
    flit.tag = 6'd63;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      flit.address = make_address(6, s, 0, 0, 0);
      flit.source = 8'(s);
      extra_words.push_back(flit.address);
      if (s % 2 == 0)
        u_requester0.send_special(flit, 0);
      else
        u_requester1.send_special(flit, 0);
      wait_quiet("resend without record");
    end

    $display("[%0d] bad opcodes and misaligned addresses on every slice", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      for (int opcode = 10; opcode < 16; opcode++)
        for (int size = 0; size < 2; size++)
          void'(submit((opcode + size + s) % 2, opcode, 1'(size), make_address(6, s, 1, 0, 8 * size), 64'h77));
      for (int offset = 1; offset < 8; offset++) begin
        /*verilator unroll_disable*/
        if (offset % 4 != 0)
          void'(submit(offset % 2, OP_ADD, 0, make_address(6, s, 1, 1, 8 + offset), 64'h99));
        void'(submit((offset + 1) % 2, OP_SWAP, 1, make_address(6, s, 1, 1, 16 + offset), 64'h99));
      end
    end
    wait_quiet("errors");

    $display("[%0d] resend before GRANT", cycle);
    victim = 4;
    memory_hold_returns = 1;
    for (int k = 0; k < 8; k++)
      misses.push_back(submit(0, OP_ADD, 1, make_address(6, victim, 2, k, 0), random_nonzero()));
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_state(misses[k], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
    index = submit(1, OP_ADD, 1, make_address(6, victim, 9, 0, 0), 64'h5);
    wait_state(index, STATE_RETRIED, "request to a full slice");
    other = submit(0, OP_ADD, 1, make_address(6, victim, 11, 0, 0), 64'h7);
    wait_state(other, STATE_RETRIED, "request to a full slice");
    // An early resend is answered ERROR and leaves the record in place, so the
    // request is still resent once after its GRANT
    flit = operations[index].flit;
    flit.retry = 1;
    u_requester1.send_special(flit, 0);
    later = submit(1, OP_ADD, 1, make_address(6, victim, 10, 0, 0), 64'h6);
    start = cycle;
    while ((u_requester1.bad_resends[flit.tag] != 0 || operations[later].state != STATE_RETRIED)
           && cycle - start < EARLY_RESEND_BOUND)
      wait_cycles(1);
    if (u_requester1.bad_resends[flit.tag] != 0)
      fail($sformatf("slice %0d: resend before GRANT still unanswered %0d cycles later, expected ERROR",
                     victim, cycle - start));
    if (operations[later].state != STATE_RETRIED)
      fail($sformatf("slice %0d: a new request behind a resend before GRANT is not answered RETRY %0d cycles later: %s",
                     victim, cycle - start, describe(later)));

    // A resend with another line after the GRANT is answered ERROR and uses
    // up the record, so the request's own resend has none
    $display("[%0d] resend with another line after GRANT", cycle);
    // The request's own resend follows 200 cycles after the GRANT
    resend_delay[0] = 200;
    memory_hold_returns = 0;
    wait_state(other, STATE_GRANTED, "request to a full slice after the fills returned");
    flit = operations[other].flit;
    flit.retry = 1;
    flit.address = make_address(6, victim, 11, 1, 0);
    extra_words.push_back(flit.address);
    operations[other].expect_error = 1;
    u_requester0.send_special(flit, 0);
    wait_quiet("resend after GRANT");
    resend_delay[0] = 1;
    if (operations[index].state == STATE_DONE && operations[index].chain != 0)
      cover_point("request resent after an early resend was refused");
    if (operations[other].state == STATE_ERROR && operations[other].chain != 0)
      cover_point("resend answered ERROR after a resend with another line");

    // A record is used up by its resend, so a second resend of the tag has none
    $display("[%0d] second resend after the request completed", cycle);
    flit = operations[index].flit;
    flit.retry = 1;
    if (u_requester1.owner_of(flit.tag) == -1) begin
      u_requester1.send_special(flit, 0);
      wait_quiet("second resend");
    end

    // Tags 16 apart take eight passes, one pad flit apart, so that the pair
    // lands at every place of the slice's 8-entry request buffer
    for (int k = 0; k < 6; k++) begin
      /*verilator unroll_disable*/
      for (int pass = 0; pass < (k == 4 ? 8 : 1); pass++) begin
        /*verilator unroll_disable*/
        resends_with_near_tags(0, k, pass);
      end
    end

    $display("[%0d] flits without a credit", cycle);
    warm_up(6, 4);
    tag_limit[0] = 60;
    tag_limit[1] = 60;
    drain_interval[0] = 1000000;
    drain_interval[1] = 1000000;
    for (int k = 0; k < 56; k++) begin
      /*verilator unroll_disable*/
      void'(submit(0, OP_ADD, 1, warm_lines[1][k % 4] + 44'(8 * (k % 8)), random_nonzero()));
      void'(submit(1, OP_ADD, 1, warm_lines[6][k % 4] + 44'(8 * (k % 8)), random_nonzero()));
    end
    flit = '0;
    flit.opcode = 4'(OP_ADD);
    flit.size = 1;
    flit.operand = 64'h1;
    flit.address = make_address(6, 3, 3, 0, 0);
    extra_words.push_back(flit.address);
    u_requester0.send_special(flit, 1);
    flit.address = make_address(6, 5, 3, 0, 0);
    extra_words.push_back(flit.address);
    u_requester1.send_special(flit, 1);
    for (int wait_count = 0; wait_count < 3000 && coverage_of("flit sent without a credit") < 2; wait_count++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end
    if (coverage_of("flit sent without a credit") < 2)
      fail("the request credits never ran out with the response ports stalled");
    wait_cycles(40);
    drain_interval[0] = 0;
    drain_interval[1] = 0;
    wait_quiet("after flits without a credit");
    tag_limit[0] = 64;
    tag_limit[1] = 64;
    u_registers.expect_register(ADDRESS_STATUS, 32'h3, "STATUS after a flit without a credit on each port");
    u_registers.write_register(ADDRESS_STATUS, 32'h1);
    u_registers.expect_register(ADDRESS_STATUS, 32'h2, "STATUS after clearing bit 0");
    u_registers.write_register(ADDRESS_STATUS, 32'h2);
    u_registers.expect_register(ADDRESS_STATUS, 32'h0, "STATUS after clearing bit 1");
    required = '{"resend without record answered ERROR", "bad resend answered ERROR",
                 "request resent after an early resend was refused",
                 "resend answered ERROR after a resend with another line", "flit sent without a credit",
                 "resends with tags 1 apart back to back", "resends with tags 2 apart back to back",
                 "resends with tags 4 apart back to back", "resends with tags 8 apart back to back",
                 "resends with tags 16 apart back to back", "resends with tags 32 apart back to back"};
  endtask

  // ------------------------------------------------------------------
  // Core resets

  realtime core_reset_time;

  always @(negedge core_rst_n)
    core_reset_time = $realtime;

  // A register access that meets a core reset is completed before the reset
  // takes effect and then cleared with the register, or performed after the
  // reset. csr_ack rises once for it either way; the register master checks
  // that csr_ack, once high, stays high until csr_req falls.
  task automatic register_during_core_reset(int offset, bit write);
    logic [31:0] value;
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] read_data;
    int          status;
    int          rises;
    bit          acknowledged_first;
    string       kind;
    string       label;
    kind = "read";
    if (write)
      kind = "write";
    label = $sformatf("register %s with a core reset in reg_clk cycle %0d", kind, offset);
    value = 32'h5a00_0000 + 32'(offset + 16);
    value_before = 32'h1111_0000 + 32'(offset + 16);
    u_registers.write_register(ADDRESS_SCRATCH, value_before);
    rises = u_registers.ack_rises;
    fork
      begin
        u_registers.access(write, ADDRESS_SCRATCH, value, read_data, status);
      end
      begin
        if (offset < 0) begin
          core_reset(CORE_RESET_CYCLES);
        end else begin
          @(posedge csr_req);
          repeat (offset) @(posedge reg_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      end
    join
    if (status != 0)
      fail($sformatf("%s did not complete", label));
    acknowledged_first = u_registers.ack_rise_time < core_reset_time;

    // No second acknowledge within about two access times
    repeat (24) @(negedge reg_clk);
    if (u_registers.ack_rises - rises != 1)
      fail($sformatf("%s: csr_ack rose %0d times, expected once", label, u_registers.ack_rises - rises));

    if (write) begin
      u_registers.read_register(ADDRESS_SCRATCH, value_after);
      if (acknowledged_first ? (value_after != 32'h0) : (value_after != 32'h0 && value_after != value))
        fail($sformatf("SCRATCH after a %s: %h, expected %s", label, value_after,
                       acknowledged_first ? "00000000 (acknowledged before the reset, then cleared)"
                                          : $sformatf("00000000 (cleared) or %h (performed after the reset)", value)));
      if (!acknowledged_first)
        cover_point(value_after == value ? "register write performed after a core reset"
                                           : "register write completed before a core reset took effect");
    end else begin
      if (acknowledged_first ? (read_data != value_before) : (read_data != value_before && read_data != 32'h0))
        fail($sformatf("SCRATCH from a %s: %h, expected %s", label, read_data,
                       acknowledged_first ? $sformatf("%h (acknowledged before the reset)", value_before)
                                          : $sformatf("%h (before the reset) or 00000000 (after it)", value_before)));
      if (!acknowledged_first)
        cover_point(read_data == 32'h0 ? "register read performed after a core reset"
                                       : "register read completed before a core reset took effect");
    end
    cover_point($sformatf("core reset in cycle %0d of a register %s", offset, kind));
  endtask

  // Hold the fills and take every queue entry of slice 0 with misses of port 1
  task automatic fill_queue_with_held_misses(int first_line);
    int misses[$];
    memory_hold_returns = 1;
    for (int k = 0; k < 8; k++)
      misses.push_back(submit(1, OP_ADD, 1, make_address(7, 0, 12, first_line + k, 0), random_nonzero()));
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_state(misses[k], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
  endtask

  // A request answered RETRY in an earlier epoch is resent once its group has
  // a granted chain again, ahead of that chain's own resend. The group is
  // granted once in each epoch, so the old record and the new chain have the
  // same generation. The stale resend must get ERROR and the chain's resend
  // DONE (Interface of the atomic home cluster, Errors).
  task automatic stale_resend_after_resets(int stale, int resets, int first_line);
    request_flit_t flit;
    int            member;
    longint        start;
    string         label;

    label = $sformatf("resend of a request answered RETRY %0d core resets earlier", resets);
    $display("[%0d] %s", cycle, label);
    flit = operations[stale].flit;
    flit.retry = 1;

    // Start a new chain of the stale request's group on port 1
    fill_queue_with_held_misses(first_line);
    member = submit(1, OP_ADD, 1, make_address(7, 0, int'(group_of(flit.address)), first_line, 0), random_nonzero());
    wait_state(member, STATE_RETRIED, "request to a full slice");

    // Release the fills and hold the chain's resend back 200 cycles after its GRANT
    resend_delay[1] = 200;
    memory_hold_returns = 0;
    wait_state(member, STATE_GRANTED, "new chain after the fills returned");

    // Send the stale resend on its own port and tag
    if (u_requester0.owner_of(flit.tag) != -1)
      fail($sformatf("%s: tag %0d of port 0 is in use", label, flit.tag));
    extra_words.push_back(flit.address);
    u_requester0.send_special(flit, 0);
    start = cycle;
    while ((special_pending[0] > 0 || u_requester0.owner_of(flit.tag) != -1) && cycle - start < 2000)
      wait_cycles(1);
    if (u_requester0.owner_of(flit.tag) != -1)
      fail($sformatf("%s: no answer after 2000 cycles", label));
    if (operations[member].state == STATE_GRANTED)
      cover_point($sformatf("resend %0d core resets late answered while its group is granted", resets));

    wait_quiet(label);
    resend_delay[1] = 1;
    if (operations[member].state != STATE_DONE || operations[member].chain == 0)
      fail($sformatf("%s: the new chain's resend is not answered DONE: %s", label, describe(member)));
  endtask

  task automatic test_core_resets();
    int          probe;
    logic [31:0] value;
    int          status;
    logic [31:0] read_data;
    request_flit_t flit;
    int          stale[2];

    memory_latency_min = 20;
    memory_latency_max = 80;
    warm_up(7, 6);

    $display("[%0d] core reset alone in mid-traffic", cycle);
    u_registers.write_register(ADDRESS_SCRATCH, 32'h1234_5678);
    traffic_cold_percent[0] = 10;
    traffic_cold_percent[1] = 10;
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    wait_cycles(300);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(200);
    traffic_off();
    wait_quiet("after a core reset in mid-traffic");
    u_registers.expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after a core reset");
    check_counters("after a core reset in mid-traffic");

    $display("[%0d] core reset with fills outstanding and a stale return after it", cycle);
    memory_latency_min = 150;
    memory_latency_max = 250;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++)
        void'(submit(k % 2, OP_ADD, 1, make_address(7, s, 5, k, 0), random_nonzero()));
    wait_cycles(60);
    memory_stale_return = 1;
    core_reset(CORE_RESET_CYCLES);
    memory_latency_min = 10;
    memory_latency_max = 60;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 12; k++)
        void'(submit(k % 2, OP_ADD, 1, make_address(7, s, 6, k, 8 * (k % 8)), random_nonzero()));
    wait_quiet("after the stale return");
    for (int i = 0; i < 500 && stale_delivered == 0; i++) begin
      /*verilator unroll_disable*/
      wait_cycles(1);
    end

    $display("[%0d] two core resets in a row with reads outstanding", cycle);
    memory_latency_min = 150;
    memory_latency_max = 250;
    for (int s = 0; s < 8; s++)
      void'(submit(s % 2, OP_ADD, 1, make_address(7, s, 7, 0, 0), random_nonzero()));
    wait_cycles(40);
    if (u_memory.read_id.size() > 0)
      cover_point("two core resets with reads outstanding");
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(3);
    core_reset(CORE_RESET_CYCLES);
    memory_latency_min = 10;
    memory_latency_max = 60;
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 6; k++)
        void'(submit(k % 2, OP_ADD, 1, make_address(7, s, 7, k, 8), random_nonzero()));
    wait_quiet("after two core resets");

    // Flits in reset carry no credit, yet must leave STATUS clear
    $display("[%0d] flits during core reset are ignored", cycle);
    flit = '0;
    flit.opcode = 4'(OP_ADD);
    flit.size = 1;
    flit.operand = 64'h1;
    flit.address = make_address(7, 2, 8, 0, 0);
    extra_words.push_back(flit.address);
    u_requester0.send_special(flit, 1);
    flit.address = make_address(7, 6, 8, 0, 0);
    extra_words.push_back(flit.address);
    u_requester1.send_special(flit, 1);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(20);
    u_registers.expect_register(ADDRESS_STATUS, 32'h0, "STATUS after flits during core reset");

    $display("[%0d] both resets together in mid-traffic with a register write in progress", cycle);
    warm_up(7, 6);
    traffic_mode[0] = TRAFFIC_MIXED;
    traffic_mode[1] = TRAFFIC_MIXED;
    wait_cycles(200);
    fork
      u_registers.access(1, ADDRESS_SCRATCH, 32'hcafe_0001, read_data, status);
      begin
        @(posedge csr_req);
        repeat (3) @(posedge reg_clk);
        both_resets();
      end
    join
    u_registers.wait_ready();
    u_registers.read_register(ADDRESS_SCRATCH, value);
    // The register-port reset ends the write and the core reset clears SCRATCH, in either order
    if (value != 32'h0 && value != 32'hcafe_0001)
      fail($sformatf("SCRATCH after both resets during its write: %h", value));
    wait_cycles(200);
    traffic_off();
    wait_quiet("after both resets");

    $display("[%0d] core reset in each reg_clk cycle of a register transfer", cycle);
    for (int offset = -1; offset < 12; offset++) begin
      /*verilator unroll_disable*/
      register_during_core_reset(offset, 1);
      register_during_core_reset(offset, 0);
    end

    $display("[%0d] accesses in the first cycle after a core reset", cycle);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(posedge core_rst_n);
        u_registers.read_register(ADDRESS_ID, value);
        if (value != ID_VALUE)
          fail($sformatf("ID read right after a core reset: %h", value));
      end
    join
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge core_rst_n);
        for (int s = 0; s < 8; s++)
          void'(submit(s % 2, OP_ADD, 1, make_address(7, s, 9, 0, 0), random_nonzero()));
      end
    join
    wait_quiet("after the first-cycle accesses");
    foreach (operations[i])
      if (operations[i].epoch == epoch && operations[i].sent_cycle != NEVER
          && operations[i].state == STATE_DONE && operations[i].sent_cycle <= first_credit_cycle[operations[i].port] + 1)
        cover_point("request in the first cycle after the first credit");

    // Retry records are kept in the macro, which a core reset does not clear
    $display("[%0d] requests answered RETRY, then resent two and three core resets later", cycle);
    fill_queue_with_held_misses(0);
    stale[0] = submit(0, OP_ADD, 1, make_address(7, 0, 13, 0, 0), random_nonzero());
    stale[1] = submit(0, OP_ADD, 1, make_address(7, 0, 14, 0, 0), random_nonzero());
    wait_state(stale[0], STATE_RETRIED, "request to a full slice");
    wait_state(stale[1], STATE_RETRIED, "request to a full slice");
    wait_cycles(20);
    core_reset(CORE_RESET_CYCLES);
    wait_full_credits();

    // The reset came while the walk waited for a fill pair. No chain is left
    // to walk, so a lone miss must get its fill at once.
    memory_hold_returns = 0;
    probe = submit(1, OP_ADD, 1, make_address(7, 0, 15, 0, 0), random_nonzero());
    wait_done(probe, "miss after a core reset that ended a waiting walk", 400);
    memory_hold_returns = 1;
    core_reset(CORE_RESET_CYCLES);
    wait_full_credits();
    stale_resend_after_resets(stale[0], 2, 8);
    core_reset(CORE_RESET_CYCLES);
    wait_full_credits();
    stale_resend_after_resets(stale[1], 3, 16);

    required = '{"stale return taken", "two core resets with reads outstanding", "flit sent during core reset",
                 "request in the first cycle after the first credit",
                 "resend 2 core resets late answered while its group is granted",
                 "resend 3 core resets late answered while its group is granted"};
  endtask

  // ------------------------------------------------------------------
  // Register-port resets

  task automatic test_register_resets();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] read_data;
    int          status;
    int          done_before;

    warm_up(8, 6);
    $display("[%0d] register-port reset alone in mid-traffic", cycle);
    traffic_mode[0] = TRAFFIC_HITS;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(100);
    done_before = done_count[0] + done_count[1] + done_count[2] + done_count[3]
             + done_count[4] + done_count[5] + done_count[6] + done_count[7];
    fork
      u_registers.access(1, ADDRESS_SCRATCH, 32'h0bad_0001, read_data, status);
      begin
        @(posedge csr_req);
        repeat (2) @(posedge reg_clk);
        u_registers.reset_port(REG_RESET_CYCLES);
      end
    join
    if (done_count[0] + done_count[1] + done_count[2] + done_count[3] + done_count[4]
        + done_count[5] + done_count[6] + done_count[7] - done_before < 20)
      fail("core traffic stalled during a register-port reset");
    traffic_off();
    wait_quiet("after a register-port reset");
    u_registers.wait_ready();
    u_registers.read_register(ADDRESS_SCRATCH, previous);

    $display("[%0d] register-port reset in each cycle of a transfer", cycle);
    for (int offset = 0; offset < 14; offset++) begin
      /*verilator unroll_disable*/
      written = 32'h7e00_0000 + 32'(offset);
      fork
        u_registers.access(1, ADDRESS_SCRATCH, written, read_data, status);
        begin
          @(posedge csr_req);
          repeat (offset) @(posedge reg_clk);
          u_registers.reset_port(REG_RESET_CYCLES);
        end
      join
      u_registers.wait_ready();
      u_registers.read_register(ADDRESS_SCRATCH, value);
      if (status == 0 && value != written)
        fail($sformatf("SCRATCH write completed before a register-port reset in cycle %0d but reads %h",
                       offset, value));
      if (value != written && value != previous)
        fail($sformatf("SCRATCH after a register-port reset in cycle %0d of its write: %h, expected %h or %h",
                       offset, value, previous, written));
      previous = value;
      cover_point(value == written ? "write kept across a register-port reset" : "write lost in a register-port reset");

      fork
        u_registers.access(0, ADDRESS_ID, 32'h0, read_data, status);
        begin
          @(posedge csr_req);
          repeat (offset) @(posedge reg_clk);
          u_registers.reset_port(REG_RESET_CYCLES);
        end
      join
      if (status == 0 && read_data != ID_VALUE)
        fail($sformatf("ID read completed before a register-port reset in cycle %0d: %h", offset, read_data));
      u_registers.wait_ready();
      u_registers.expect_register(ADDRESS_ID, ID_VALUE, "ID after a register-port reset");
    end

    $display("[%0d] both resets together at minimum length", cycle);
    traffic_mode[0] = TRAFFIC_HITS;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(100);
    both_resets();
    traffic_off();
    u_registers.wait_ready();
    u_registers.expect_register(ADDRESS_SCRATCH, 32'h0, "SCRATCH after both resets");
    warm_up(8, 6);
    required.push_back("write kept across a register-port reset");
  endtask

  // ------------------------------------------------------------------
  // Sustained workload and throughput figures

  // Hold a slice to one operation per cycle
  function automatic void check_slice_rate(int rate, string label);
    if (rate < SLICE_RATE_BOUND)
      fail($sformatf("%s: %0d operations per kcycle, bound %0d", label, rate, SLICE_RATE_BOUND));
  endfunction

  // Hits that keep one macro busy. After a core reset the first lines warmed
  // take the rows of one macro, so a stream over both halves of those lines
  // reads that macro in every cycle, and the write buffer can drain only into
  // the other one until it is full. The write buffer then holds as many halves
  // as "Line buffer and half placement" in the design specification sizes it
  // for, and the slice must still perform one operation per cycle.
  task automatic write_buffer_stream();
    int          rate;
    int          line;
    longint      start;

    $display("[%0d] core reset, then 40 lines warmed on every slice in batches of 4", cycle);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(12);
    wait_full_credits();
    memory_latency_min = 10;
    memory_latency_max = 10;
    for (int s = 0; s < 8; s++)
      warm_lines[s].delete();
    for (int batch = 0; batch < 10; batch++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
          /*verilator unroll_disable*/
          line = 4 * batch + k;
          warm_lines[s].push_back(make_address(12, s, line % 16, line / 16, 0));
          void'(submit(s % 2, OP_ADD, 1, warm_lines[s][line], 64'h0));
        end
      end
      wait_quiet("write buffer warm-up");
    end

    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      // Sweep both halves of the last 8 lines warmed, 16 times. They sit in
      // the other macro while the first one is full, so each sweep fills the
      // write buffer with no row to drain into. Every half must find a row
      // again, or the stream below falls short of one operation per cycle
      // (Interface of the atomic home cluster, Latency and throughput).
      $display("[%0d] slice %0d: 16 sweeps over the halves of the last 8 lines", cycle, s);
      for (int sweep = 0; sweep < 16; sweep++) begin
        /*verilator unroll_disable*/
        for (int half = 0; half < 16; half++)
          void'(submit(half % 2, OP_ADD, 1, warm_lines[s][32 + half / 2] + 44'(32 * (half % 2) + 8 * (half % 4)),
                       random_nonzero()));
        wait_quiet("sweep over the halves of the last 8 lines", 2000);
        wait_cycles(20);
      end

      stream_lines.delete();
      for (int half = 0; half < 64; half++)
        stream_lines.push_back(warm_lines[s][half % 32] + 44'(32 * (half / 32) + 8 * (half % 4)));
      stream_position[0] = 0;
      stream_position[1] = 32;
      traffic_mode[0] = TRAFFIC_LINES;
      traffic_mode[1] = TRAFFIC_LINES;
      wait_cycles(30);
      start = cycle;
      wait_cycles(300);
      rate = count_responses(start, start + 300, s) * 1000 / 300;
      $display("[%0d] slice %0d: %0d per kcycle over the halves of the first 32 lines", cycle, s, rate);
      check_slice_rate(rate, $sformatf("slice %0d over the halves of its first 32 lines after a reset and 16 sweeps", s));
      traffic_off();
      wait_quiet("write buffer stream");
    end
  endtask

  // One port into one slice. Port 0 sends ADD to one word of a line that one
  // request made resident, in every cycle in which it holds a request credit,
  // and port 1 sends nothing. Each response credit returns in the cycle after
  // its flit.
  task automatic port_stream(int s, output int rate);
    logic [43:0] word;
    longint      start;
    int          empty_cycles;

    word = make_address(13, s, 5, s, 8 * (s % 8));
    void'(submit(0, OP_ADD, 1, word, 64'h0));
    wait_quiet("one-port stream fill");
    delayed_credit[0] = 1;
    stream_lines.delete();
    stream_lines.push_back(word);
    traffic_mode[0] = TRAFFIC_ADDRESS;
    wait_cycles(200);
    start = cycle;
    empty_cycles = 0;
    repeat (1000) begin
      @(negedge core_clk);
      if (request_credits[0] == 0)
        empty_cycles++;
    end
    wait_cycles(2);
    rate = count_responses(start, start + 1000, s);
    $display("[%0d] slice %0d: %0d per kcycle from port 0 alone, %0d cycles with no request credit",
             cycle, s, rate, empty_cycles);
    check_slice_rate(rate, $sformatf("slice %0d fed by port 0 alone", s));
    traffic_off();
    wait_quiet("one-port stream");
    delayed_credit[0] = 0;
  endtask

  // Sixteen requests of port 0 to a line that is not resident are answered
  // RETRY while eight held misses of port 1 fill the queue. A hit to a
  // resident line meanwhile takes no entry and is performed at once. The walk
  // fills the chain's line before the GRANT, and resent back to back the 16
  // requests issue in consecutive cycles, so their 16 DONE flits must leave
  // in 16 consecutive cycles (Retry and grant, Latency and throughput).
  task automatic resent_chain(int s);
    logic [43:0] resident;
    logic [43:0] line;
    logic [43:0] address;
    int          misses[$];
    int          members[$];
    int          hit;
    longint      released;
    longint      walk_read;
    longint      first_done;
    longint      last_done;
    longint      first_resend;
    longint      last_resend;
    string       label;

    label = $sformatf("slice %0d: 16 resends to one line", s);
    resident = make_address(14, s, 10, s, 0);
    line = make_address(14, s, 11, s, 0);
    void'(submit(0, OP_ADD, 1, resident, 64'h0));
    wait_quiet(label);

    // Fill the queue with held misses
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(14, s, 9, 8 * s + m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(1, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);

    // Hit a resident line with every entry taken
    hit = submit(0, OP_ADD, 1, resident + 44'(8 * (s % 8)), random_nonzero());
    wait_cycles(40);
    if (operations[hit].state != STATE_DONE)
      fail($sformatf("%s: hit on a resident line with the queue full not performed at once: %s", label, describe(hit)));
    else
      cover_point("hit performed at once with the queue full");

    // Form the chain, then return the fills
    for (int k = 0; k < 16; k++)
      members.push_back(submit(0, OP_ADD, 1, line + 44'(8 * (k % 8)), random_nonzero()));
    wait_state(members[15], STATE_RETRIED, label);
    foreach (members[k])
      if (operations[members[k]].state != STATE_RETRIED)
        fail($sformatf("%s: request to a full slice not answered RETRY: %s", label, describe(members[k])));
    released = cycle;
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_done(members[k], label, 3000);
    end

    // The walk waits for a fill pair, and takes the first that frees ahead of
    // the queued misses (Retry-chain manager in the design specification)
    walk_read = NEVER;
    if (read_cycles.exists(line[43:6]))
      foreach (read_cycles[line[43:6]][read])
        if (read_cycles[line[43:6]][read] > released && read_cycles[line[43:6]][read] < walk_read)
          walk_read = read_cycles[line[43:6]][read];
    foreach (misses[m]) begin
      address = operations[misses[m]].flit.address;
      if (read_cycles.exists(address[43:6]))
        foreach (read_cycles[address[43:6]][read])
          if (read_cycles[address[43:6]][read] > released && read_cycles[address[43:6]][read] < walk_read)
            fail($sformatf("%s: queued miss read in cycle %0d, ahead of the walk's fill in cycle %0d: %s",
                           label, read_cycles[address[43:6]][read], walk_read, describe(misses[m])));
    end

    first_done = NEVER;
    last_done = 0;
    first_resend = NEVER;
    last_resend = 0;
    foreach (members[k]) begin
      if (operations[members[k]].chain != operations[members[0]].chain)
        fail($sformatf("%s: resends released by two GRANTs: %s", label, describe(members[k])));
      if (operations[members[k]].response_cycle < first_done)
        first_done = operations[members[k]].response_cycle;
      if (operations[members[k]].response_cycle > last_done)
        last_done = operations[members[k]].response_cycle;
      if (operations[members[k]].perform_cycle < first_resend)
        first_resend = operations[members[k]].perform_cycle;
      if (operations[members[k]].perform_cycle > last_resend)
        last_resend = operations[members[k]].perform_cycle;
    end
    $display("[%0d] %s: resent over %0d cycles, DONE flits over %0d cycles", cycle, label,
             last_resend - first_resend + 1, last_done - first_done + 1);
    if (last_done - first_done + 1 > 16)
      fail($sformatf("%s: 16 DONE flits over %0d cycles, expected 16 consecutive cycles",
                     label, last_done - first_done + 1));
    wait_quiet(label);
  endtask

  // A chain whose read has started takes later requests to another line of
  // its group, which the same GRANT releases without a read of their own
  // (Retry and grant). Eight held misses fill the queue, one ADD to line A
  // of group 3 is answered RETRY and its chain's read waits for a fill pair,
  // and 40 cycles later 7 ADD to 7 words of line B of the group follow, back
  // to back from port 0 when alternate is 0, else alternating between the
  // ports. Once the held reads return, the fabric resends the 8 back to back
  // in RETRY order. B is read after the GRANT, and its 7 operations are
  // queued on one fill: issued in consecutive cycles, as the requirements ask
  // of retried operations to one line, their 7 DONE flits leave in 7
  // consecutive cycles.
  task automatic late_chain_members(int s, bit alternate);
    logic [43:0] line_a;
    logic [43:0] line_b;
    logic [43:0] address;
    int          misses[$];
    int          members[$];
    int          first;
    longint      first_done;
    longint      last_done;
    int          grants[2];
    int          member_grant;
    string       label;

    label = $sformatf("slice %0d: 7 late members of a chain to one line, %0s", s,
                      alternate ? "alternating ports" : "port 0");
    line_a = make_address(24, s, 3, 8 + 2 * alternate, 0);
    line_b = make_address(24, s, 3, 9 + 2 * alternate, 0);

    // Fill the queue with held misses of another group
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(24, s, 9, 8 * alternate + m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(m % 2, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);

    // Line A starts the chain and its read, which waits for a fill pair
    first = submit(0, OP_ADD, 1, line_a, random_nonzero());
    wait_state(first, STATE_RETRIED, label);
    wait_cycles(40);
    if (!read_cycles.exists(line_a[43:6]) && operations[first].state == STATE_RETRIED)
      cover_point("chain read waiting for a fill pair");

    // Line B joins the chain after its read has started
    for (int k = 0; k < 7; k++)
      members.push_back(submit(alternate ? k % 2 : 0, OP_ADD, 1, line_b + 44'(8 * k), random_nonzero()));
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_state(members[k], STATE_RETRIED, label);
    end
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    wait_done(first, label, 3000);
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_done(members[k], label, 3000);
    end

    // One release of the group: each port that holds members gets one GRANT
    // flit of it, the two possibly a cycle or so apart on their own response
    // paths, and every member belongs to its port's
    grants = '{0, 0};
    foreach (grant_records[g])
      if (grant_records[g].slice == s && grant_records[g].group == 3 &&
          grant_records[g].cycle > operations[first].retry_cycle)
        grants[grant_records[g].port]++;
    if (grants[0] != 1 || grants[1] != int'(alternate))
      fail($sformatf("%s: %0d and %0d GRANT flits of the group on ports 0 and 1, expected %0d and %0d",
                     label, grants[0], grants[1], 1, int'(alternate)));
    first_done = NEVER;
    last_done = 0;
    foreach (members[k]) begin
      member_grant = 0;
      foreach (grant_records[g])
        if (grant_records[g].chain == operations[members[k]].chain && grant_records[g].slice == s &&
            grant_records[g].group == 3 && grant_records[g].cycle > operations[first].retry_cycle)
          member_grant = 1;
      if (member_grant == 0)
        fail($sformatf("%s: not released by the group's GRANT: %s", label, describe(members[k])));
      if (operations[members[k]].response_cycle < first_done)
        first_done = operations[members[k]].response_cycle;
      if (operations[members[k]].response_cycle > last_done)
        last_done = operations[members[k]].response_cycle;
    end
    $display("[%0d] %s: DONE flits over %0d cycles", cycle, label, last_done - first_done + 1);
    if (last_done - first_done + 1 > 7)
      fail($sformatf("%s: 7 DONE flits over %0d cycles, expected 7 consecutive cycles",
                     label, last_done - first_done + 1));
    else
      cover_point(alternate ? "late chain members from both ports consecutive"
                            : "late chain members from one port consecutive");
    wait_quiet(label);
  endtask

  // Both ports stream into one slice s. One request in 128 is an ADD to a
  // line of slice s never used before, and the rest are any operation on a
  // word of 24 resident lines. The fills and write-backs that the misses
  // bring must not take the slice below one operation per cycle (Latency and
  // throughput), since the hit rate may follow the misses but the rate may
  // not.
  localparam int MISS_STREAM_SETTLE = 1000;
  localparam int MISS_STREAM_WINDOW = 4000;
  // Held to the sign-off goal of the slice figure, 980 per kcycle, rather
  // than SLICE_RATE_BOUND, because each miss takes decision slots for its
  // fill and its second issue beside the 127 hits around it
  localparam int MISS_STREAM_RATE_BOUND = 980;
  // Below full rate the bound counts the requests drawn in the window, as the
  // burst of misses does, so the spread of the draws (binomial, about 44 of
  // 3,600 at 0.9 per cycle) does not enter it. A slice that keeps up ends the
  // window with about the backlog it began with: some 8 requests in the
  // 9-cycle hit pipeline at 0.9 per cycle, a few in the request buffers, and
  // the odd miss that waits for its fill. The margin of 2% (72 of 3,600)
  // covers several times that, and equals the 20 per kcycle that the full
  // rate bound allows below one per cycle.
  localparam int MISS_STREAM_MARGIN_PERCENT = 2;

  // Run the stream at per_mille requests per port and cycle, or in every
  // cycle with a request credit at 1000. share is the slice's DONE flits in
  // the window per 1,000 cycles at full rate, else per 1,000 requests drawn.
  task automatic miss_stream(int per_mille, output int share);
    int     s;
    int     saved_latency_min;
    int     saved_latency_max;
    int     saved_ready_percent;
    longint start;
    longint period;
    int     period_offered;
    int     retries_before;
    int     grants_before;
    int     offered_before;
    int     misses_before;
    int     offered;
    int     performed;
    int     bound;
    int     backlog;
    string  label;

    s = random_range(STREAM_TEST, 7);
    if (per_mille >= 1000)
      label = $sformatf("slice %0d, both ports at full rate with one miss in 128", s);
    else
      label = $sformatf("slice %0d, %0d.%03d requests per cycle offered with one miss in 128",
                        s, 2 * per_mille / 1000, 2 * per_mille % 1000);

    // Start from a core reset with 24 resident lines, line k in group k mod 16
    $display("[%0d] %s: core reset, then 24 lines made resident", cycle, label);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(12);
    wait_full_credits();
    saved_latency_min = memory_latency_min;
    saved_latency_max = memory_latency_max;
    saved_ready_percent = memory_ready_percent;
    memory_latency_min = 2;
    memory_latency_max = 6;
    memory_ready_percent = 100;
    delayed_credit = '{1, 1};
    offered_lines.delete();
    for (int line = 0; line < 24; line++) begin
      /*verilator unroll_disable*/
      offered_lines.push_back(make_address(22, s, line % 16, line / 16, 0));
      void'(submit(line % 2, OP_ADD, 1, offered_lines[line], 64'h0));
    end
    wait_quiet("resident lines for the stream with misses");

    // Stream, reporting each 1,000 cycles
    offered_miss_slice = s;
    offered_per_mille = per_mille;
    offered_before = offered_count;
    misses_before = offered_miss_count[0] + offered_miss_count[1];
    traffic_mode[0] = per_mille >= 1000 ? TRAFFIC_FULL : TRAFFIC_OFFERED;
    traffic_mode[1] = traffic_mode[0];
    start = cycle;
    for (int k = 0; k < (MISS_STREAM_SETTLE + MISS_STREAM_WINDOW) / 1000; k++) begin
      /*verilator unroll_disable*/
      period = cycle;
      period_offered = offered_count;
      retries_before = retry_count[s];
      grants_before = grant_count[0][s] + grant_count[1][s];
      if (k == MISS_STREAM_SETTLE / 1000)
        offered_before = offered_count;
      wait_cycles(1000);
      burst_progress(s, period, period_offered, retries_before, grants_before);
    end
    offered = offered_count - offered_before;
    backlog = pending[0].size() + pending[1].size() + outstanding[0] + outstanding[1];
    traffic_off();
    wait_cycles(2);

    // Judge the window
    performed = count_responses(start + MISS_STREAM_SETTLE, start + MISS_STREAM_SETTLE + MISS_STREAM_WINDOW, s);
    if (per_mille >= 1000) begin
      share = performed * 1000 / MISS_STREAM_WINDOW;
      $display("[%0d] %s: %0d operations in %0d cycles from %0d cycles after the start (%0d per kcycle), %0d misses drawn in all, bound %0d per kcycle",
               cycle, label, performed, MISS_STREAM_WINDOW, MISS_STREAM_SETTLE, share,
               offered_miss_count[0] + offered_miss_count[1] - misses_before, MISS_STREAM_RATE_BOUND);
      if (share < MISS_STREAM_RATE_BOUND)
        fail($sformatf("%s: %0d operations per kcycle, bound %0d", label, share, MISS_STREAM_RATE_BOUND));
    end else begin
      bound = offered - offered * MISS_STREAM_MARGIN_PERCENT / 100;
      share = performed >= offered ? 1000 : performed * 1000 / offered;
      $display("[%0d] %s: %0d operations in %0d cycles from %0d cycles after the start, %0d drawn (%0d per 1,000 drawn), bound %0d, %0d requests open or unsent at the end",
               cycle, label, performed, MISS_STREAM_WINDOW, MISS_STREAM_SETTLE, offered, share, bound, backlog);
      if (performed < bound)
        fail($sformatf("%s: %0d operations in the %0d cycles from %0d cycles after the start, %0d were drawn, bound %0d",
                       label, performed, MISS_STREAM_WINDOW, MISS_STREAM_SETTLE, offered, bound));
    end

    // Requests never sent are dropped, and the rest are answered
    pending[0].delete();
    pending[1].delete();
    wait_quiet(label);
    offered_miss_slice = -1;
    delayed_credit = '{0, 0};
    memory_latency_min = saved_latency_min;
    memory_latency_max = saved_latency_max;
    memory_ready_percent = saved_ready_percent;
  endtask

  task automatic test_workload();
    int     block_rate;
    int     address_rate;
    int     lines_rate;
    int     port_rate;
    int     stream_rate;
    int     slice_rate;
    int     full_rate;
    int     latency;
    int     saturated_share;
    int     offered_share;
    longint start;

    warm_up(9, 16);

    $display("[%0d] random hits on both ports to every slice", cycle);
    traffic_depth = 8;
    traffic_mode[0] = TRAFFIC_HITS;
    traffic_mode[1] = TRAFFIC_HITS;
    wait_cycles(500);
    start = cycle;
    wait_cycles(3000);
    block_rate = count_responses(start, start + 3000) * 1000 / 3000;
    traffic_off();
    wait_quiet("block workload");

    $display("[%0d] one slice from both ports, one address", cycle);
    stream_lines.delete();
    stream_lines.push_back(warm_lines[2][0]);
    traffic_mode[0] = TRAFFIC_ADDRESS;
    traffic_mode[1] = TRAFFIC_ADDRESS;
    wait_cycles(200);
    start = cycle;
    wait_cycles(1500);
    address_rate = count_responses(start, start + 1500, 2) * 1000 / 1500;
    check_slice_rate(address_rate, "slice 2 over one address");
    traffic_off();
    wait_quiet("one-address workload");

    $display("[%0d] one slice from both ports, distinct lines in one half", cycle);
    stream_lines.delete();
    for (int line = 0; line < 16; line++)
      stream_lines.push_back(warm_lines[5][line] + 44'(8 * (line % 4)));
    stream_position[0] = 0;
    stream_position[1] = 8;
    traffic_mode[0] = TRAFFIC_LINES;
    traffic_mode[1] = TRAFFIC_LINES;
    wait_cycles(200);
    start = cycle;
    wait_cycles(1500);
    lines_rate = count_responses(start, start + 1500, 5) * 1000 / 1500;
    check_slice_rate(lines_rate, "slice 5 over distinct lines in one half");
    traffic_off();
    wait_quiet("distinct-line workload");

    $display("[%0d] each slice from port 0 alone, one address", cycle);
    port_rate = 1000;
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      port_stream(s, stream_rate);
      if (stream_rate < port_rate)
        port_rate = stream_rate;
    end

    $display("[%0d] each slice: 16 resends to one line", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      resent_chain(s);
    end
    $display("[%0d] each slice: 7 late members of a chain to one line, resent back to back", cycle);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      late_chain_members(s, 1'(s % 2));
    end
    required.push_back("late chain members from one port consecutive");
    required.push_back("late chain members from both ports consecutive");
    required.push_back("hit performed at once with the queue full");
    required.push_back("certain hit judged for RETRY");

    // Hits over both halves of 40 resident lines, which move halves between both macros
    $display("[%0d] each slice from both ports, every half of 40 resident lines", cycle);
    warm_up(11, 40);
    for (int s = 0; s < 8; s++) begin
      /*verilator unroll_disable*/
      stream_lines.delete();
      for (int half = 0; half < 80; half++)
        stream_lines.push_back(warm_lines[s][half % 40] + 44'(32 * (half / 40) + 8 * (half % 4)));
      stream_position[0] = 0;
      stream_position[1] = 40;
      traffic_mode[0] = TRAFFIC_LINES;
      traffic_mode[1] = TRAFFIC_LINES;
      wait_cycles(100);
      start = cycle;
      wait_cycles(300);
      full_rate = count_responses(start, start + 300, s) * 1000 / 300;
      $display("[%0d] slice %0d: %0d per kcycle over every half of 40 lines", cycle, s, full_rate);
      check_slice_rate(full_rate, $sformatf("slice %0d over every half of 40 lines", s));
      traffic_off();
      wait_quiet("full line buffer workload");
    end
    write_buffer_stream();
    traffic_depth = 6;

    $display("[%0d] hit latency", cycle);
    measure_hit_latency(9, 0, latency);

    // One slice from both ports with a miss in 128 requests, at full rate and at 0.9 per cycle
    miss_stream(1000, saturated_share);
    miss_stream(450, offered_share);

    $display("[%0d] block %0d, one address %0d, distinct lines %0d, port 0 alone %0d per kcycle", cycle,
             block_rate, address_rate, lines_rate, port_rate);
    $display("[%0d] with misses: %0d per kcycle at full rate, %0d per 1,000 drawn at 0.9 per cycle", cycle,
             saturated_share, offered_share);
    slice_rate = address_rate < lines_rate ? address_rate : lines_rate;
    if (port_rate < slice_rate)
      slice_rate = port_rate;
    if (saturated_share < slice_rate)
      slice_rate = saturated_share;
    if (offered_share < slice_rate)
      slice_rate = offered_share;
    $display("FIGURE block_atomics_per_kcycle %0d", block_rate);
    $display("FIGURE slice_atomics_per_kcycle %0d", slice_rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
  endtask

  // ------------------------------------------------------------------
  // Burst of misses under an offered stream

  localparam int OFFERED_PER_MILLE = 300;
  localparam int BURST_AFTER       = 3000;
  localparam int BURST_SETTLE      = 1000;
  localparam int BURST_WINDOW      = 4000;
  // The bound counts the requests actually drawn in the window, so their own
  // spread (binomial, 41 of 2,400 or 1.7%) does not enter it. What remains is
  // the change of the slice's backlog between the window's edges. Before the
  // burst, the draws and the DONE flits of one 1,000-cycle period differed by
  // at most 11 on seeds 1 to 6, and the margin of 2% (48) covers that 4 times.
  localparam int BURST_MARGIN_PERCENT = 2;

  // Report what slice s was offered and answered over one period
  task automatic burst_progress(int s, longint from_cycle, int offered_before, int retries_before, int grants_before);
    int waiting;
    waiting = 0;
    foreach (operations[index])
      if (operations[index].state == STATE_RETRIED || operations[index].state == STATE_GRANTED)
        waiting++;
    $display("[%0d] slice %0d: %0d offered, %0d DONE, %0d RETRY and %0d GRANT in %0d cycles, %0d requests waiting for a GRANT, tags in use %0d and %0d, %0d and %0d requests not yet sent",
             cycle, s, offered_count - offered_before, count_responses(from_cycle, cycle, s),
             retry_count[s] - retries_before, grant_count[0][s] + grant_count[1][s] - grants_before,
             cycle - from_cycle, waiting, outstanding[0], outstanding[1], pending[0].size(), pending[1].size());
  endtask

  // A new request to a resident line of a group whose chain waits for a
  // fill, while queue entries are free. A group with a waiting chain does not
  // refuse its new requests, and a hit on a resident line is never answered
  // RETRY (Retry and grant).
  task automatic request_beside_waiting_chain(int s, logic [43:0] resident);
    logic [43:0] address;
    logic [43:0] cold;
    int          misses[$];
    int          member;
    int          later;
    string       label;

    label = $sformatf("slice %0d: new request beside a chain that waits for a fill", s);
    $display("[%0d] %s", cycle, label);

    // Fill the queue with held misses, then start a chain on a cold line of the group
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(17, s, group_of(resident) ^ 4'h8, m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(1, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
    cold = make_address(17, s, group_of(resident), 8, 0);
    memory_held_lines[cold[43:6]] = 1;
    member = submit(0, OP_ADD, 1, cold, random_nonzero());
    wait_state(member, STATE_RETRIED, label);

    // Return the misses, so that the chain's walk requests the cold line
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_done(misses[m], label);
    end
    wait_for_read(cold, label);
    wait_cycles(20);

    later = submit(0, OP_ADD, 1, resident, random_nonzero());
    wait_cycles(40);
    if (operations[later].retry_cycle != NEVER)
      fail($sformatf("%s: hit on a resident line answered RETRY: %s", label, describe(later)));
    else
      $display("[%0d] %s: accepted", cycle, label);
    memory_held_lines.delete(cold[43:6]);
    wait_quiet(label);
  endtask

  // The interface gives no time for a fill or a grant beside a stream of
  // hits. A miss into a free line slot needs one read of 2 to 6 cycles here,
  // and a chain of 8 a walk of about 32 cycles and four fill pairs, so these
  // bounds leave a wide margin and still fail a fill or a GRANT that waits
  // for the stream to end.
  localparam int FILL_BESIDE_HITS_BOUND  = 300;
  localparam int GRANT_BESIDE_HITS_BOUND = 1000;
  localparam int HIT_STREAM_LEAD         = 300;

  // Port 1 sends ADD to a random word of the 4 lines in stream_lines in every
  // cycle in which it holds a request credit. After HIT_STREAM_LEAD cycles
  // port 0 sends 4 ADD, one per cycle, to lines never used, which take free
  // line slots. A stream of hits may hold off a write-back ("Line buffer and
  // half placement" in the design specification), but these misses need
  // none, and a fill never waits for a free macro row, so each must be
  // answered within FILL_BESIDE_HITS_BOUND while the stream goes on (Latency
  // and throughput).
  task automatic fills_beside_hit_stream(int s, int round);
    int          misses[$];
    longint      last_sent;
    int          answered;
    int          waited;
    string       note;
    string       label;

    label = $sformatf("slice %0d, round %0d: 4 fills beside a stream of hits", s, round);
    $display("[%0d] %s: port 1 streams ADD to 4 resident lines", cycle, label);
    traffic_mode[1] = TRAFFIC_WORDS;
    wait_cycles(HIT_STREAM_LEAD);

    // Send the misses one per cycle
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      misses.push_back(submit(0, OP_ADD, 1, make_address(20, s, random_range(STREAM_TEST, 11), 4 + 4 * round + k, 8 * k),
                              random_nonzero()));
      wait_cycles(1);
    end
    while (operations[misses[3]].state == STATE_QUEUED)
      wait_cycles(1);
    last_sent = operations[misses[3]].sent_cycle;

    // Wait for the answers with the stream still on
    answered = 0;
    while (answered < 4 && cycle - last_sent <= FILL_BESIDE_HITS_BOUND) begin
      wait_cycles(1);
      answered = 0;
      foreach (misses[k])
        if (operations[misses[k]].state == STATE_DONE)
          answered++;
    end
    $display("[%0d] %s: %0d of 4 answered, port 1 had %0d DONE flits in the %0d cycles since the first miss",
             cycle, label, answered, count_responses(operations[misses[0]].sent_cycle, cycle, s, 1),
             cycle - operations[misses[0]].sent_cycle);
    foreach (misses[k]) begin
      if (operations[misses[k]].state != STATE_DONE)
        fail($sformatf("%s: miss to a free line slot not answered within %0d cycles while port 1 streams hits: %s",
                       label, FILL_BESIDE_HITS_BOUND, describe(misses[k])));
      else if (operations[misses[k]].response_cycle - operations[misses[k]].sent_cycle > FILL_BESIDE_HITS_BOUND)
        fail($sformatf("%s: miss to a free line slot answered %0d cycles after it was sent, bound %0d: %s",
                       label, operations[misses[k]].response_cycle - operations[misses[k]].sent_cycle,
                       FILL_BESIDE_HITS_BOUND, describe(misses[k])));
    end

    // Stop the stream and report when each miss was answered
    traffic_off();
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_done(misses[k], label);
      waited = int'(operations[misses[k]].response_cycle - operations[misses[k]].sent_cycle);
      note = "";
      if (operations[misses[k]].response_cycle > last_sent + FILL_BESIDE_HITS_BOUND)
        note = ", after the stream stopped";
      $display("[%0d] %s: miss %0d answered %0d cycles after it was sent%s", cycle, label, k, waited, note);
    end
    wait_quiet(label);
  endtask

  // Eight held misses of port 0 fill the queue, and 8 requests of port 0 to
  // lines of another group that are not resident are answered RETRY. Port 1
  // then streams hits to the 4 lines in stream_lines, of a third group, and
  // the misses' fills are returned. Within GRANT_BESIDE_HITS_BOUND of the
  // return, while the stream goes on, the GRANT must arrive and every line of
  // the chain be read from memory, by the walk or by the resends that miss
  // (Retry and grant, Latency and throughput).
  task automatic chain_beside_hit_stream(int s);
    logic [43:0] address;
    int          misses[$];
    int          members[$];
    int          granted;
    int          unread;
    longint      released;
    longint      grant;
    longint      last_read;
    longint      last_done;
    logic [37:0] line;
    string       note;
    string       label;

    label = $sformatf("slice %0d: chain of 8 beside a stream of hits", s);
    $display("[%0d] %s: 8 held misses, then 8 requests answered RETRY", cycle, label);

    // Fill the queue with held misses, then form the chain
    for (int m = 0; m < 8; m++) begin
      /*verilator unroll_disable*/
      address = make_address(21, s, 13, m, 0);
      memory_held_lines[address[43:6]] = 1;
      misses.push_back(submit(0, OP_ADD, 1, address, random_nonzero()));
    end
    foreach (misses[m]) begin
      /*verilator unroll_disable*/
      wait_state(misses[m], STATE_SENT, "queue-filling misses");
    end
    wait_cycles(20);
    for (int k = 0; k < 8; k++)
      members.push_back(submit(0, OP_ADD, 1, make_address(21, s, 14, 8 + k, 8 * k), random_nonzero()));
    wait_state(members[7], STATE_RETRIED, label);
    foreach (members[k])
      if (operations[members[k]].state != STATE_RETRIED)
        fail($sformatf("%s: request to a full slice not answered RETRY: %s", label, describe(members[k])));

    // Start the stream, then return the fills
    traffic_mode[1] = TRAFFIC_WORDS;
    wait_cycles(100);
    released = cycle;
    foreach (misses[m])
      memory_held_lines.delete(operations[misses[m]].flit.address[43:6]);
    $display("[%0d] %s: fills returned while port 1 streams hits", cycle, label);

    // Wait for the GRANT and the chain's line reads with the stream still on
    granted = 0;
    unread = 8;
    while ((granted < 8 || unread > 0) && cycle - released <= GRANT_BESIDE_HITS_BOUND) begin
      wait_cycles(1);
      granted = 0;
      unread = 0;
      foreach (members[k]) begin
        line = operations[members[k]].flit.address[43:6];
        if (operations[members[k]].chain != 0)
          granted++;
        if (!read_cycles.exists(line))
          unread++;
      end
    end
    $display("[%0d] %s: %0d of 8 granted and %0d of 8 lines read %0d cycles after the return, port 1 had %0d DONE flits meanwhile",
             cycle, label, granted, 8 - unread, cycle - released, count_responses(released, cycle, s, 1));
    if (granted < 8)
      fail($sformatf("%s: %0d of 8 requests granted within %0d cycles of the fills' return while port 1 streams hits",
                     label, granted, GRANT_BESIDE_HITS_BOUND));
    if (unread > 0)
      fail($sformatf("%s: %0d of the chain's 8 lines read from memory within %0d cycles of the fills' return while port 1 streams hits",
                     label, 8 - unread, GRANT_BESIDE_HITS_BOUND));

    // Stop the stream and report when the chain was granted
    traffic_off();
    foreach (members[k]) begin
      /*verilator unroll_disable*/
      wait_done(members[k], label);
    end
    grant = grant_cycle[0][s][14];
    last_read = 0;
    last_done = 0;
    foreach (members[k]) begin
      line = operations[members[k]].flit.address[43:6];
      if (read_cycles.exists(line) && read_cycles[line][0] > last_read)
        last_read = read_cycles[line][0];
      if (operations[members[k]].response_cycle > last_done)
        last_done = operations[members[k]].response_cycle;
    end
    note = "";
    if (last_read > released + GRANT_BESIDE_HITS_BOUND || grant > released + GRANT_BESIDE_HITS_BOUND)
      note = ", after the stream stopped";
    $display("[%0d] %s: GRANT, last line read and last DONE %0d, %0d and %0d cycles after the fills' return%s",
             cycle, label, grant - released, last_read - released, last_done - released, note);
    wait_quiet(label);
  endtask

  // After a core reset port 1 streams ADD to word 2 of a line of slice s,
  // which keeps the bank of that word's write buffer entry read in every
  // cycle that nothing else takes. Port 0 fills the other 39 line slots with
  // misses, each an ADD to half 0 and one to half 1 of a new line, then sends
  // 40 misses to half 1 of other lines, one in 8 cycles, each of which
  // evicts a dirty line. Some of them find the queue full and are answered
  // RETRY, and the walk of their chain fills lines that no operation reads,
  // so both halves of such a fill drain from their fill entries, one of them
  // in the stream's bank. That drain is a needed read, which the stream
  // gives way to after 8 cycles ("Line buffer and half placement" in the
  // design specification), so every miss is answered while the stream goes
  // on. A read of the first 4 lines then checks their write-backs.
  task automatic misses_beside_word_stream(int s);
    int          filled[$];
    int          misses[$];
    int          reads[$];
    logic [43:0] address;
    logic [63:0] expected;
    string       label;

    label = $sformatf("slice %0d: misses beside a stream to one word", s);
    $display("[%0d] core reset, then %s", cycle, label);
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(12);
    wait_full_credits();
    memory_latency_min = 2;
    memory_latency_max = 6;
    stream_lines.delete();
    stream_lines.push_back(make_address(28, s, 0, 0, 16));
    void'(submit(1, OP_ADD, 1, stream_lines[0], 64'h0));
    wait_quiet(label);
    traffic_mode[1] = TRAFFIC_ADDRESS;
    wait_cycles(30);

    // Fill the other line slots, both halves of each line updated
    for (int k = 0; k < 39; k++) begin
      /*verilator unroll_disable*/
      address = make_address(28, s, 1 + k % 15, 1 + k / 15, 8);
      filled.push_back(submit(0, OP_ADD, 1, address, random_nonzero()));
      filled.push_back(submit(0, OP_ADD, 1, address + 44'h20, random_nonzero()));
      wait_cycles(8);
    end

    // Evict them with misses to half 1
    for (int k = 0; k < 40; k++) begin
      /*verilator unroll_disable*/
      misses.push_back(submit(0, OP_ADD, 1, make_address(28, s, 1 + k % 15, 4 + k / 15, 40), random_nonzero()));
      wait_cycles(8);
    end
    foreach (misses[k]) begin
      /*verilator unroll_disable*/
      wait_done(misses[k], label);
    end
    $display("[%0d] %s: %0d RETRY from slice %0d since the reset, all answered", cycle, label, retry_count[s], s);
    traffic_off();
    wait_quiet(label);

    // Read the first lines back from memory
    for (int k = 0; k < 8; k++)
      reads.push_back(submit(k % 2, OP_ADD, 1, operations[filled[k]].flit.address, 64'h0));
    wait_quiet(label);
    foreach (reads[k]) begin
      expected = start_word(operations[filled[k]].flit.address) + operations[filled[k]].flit.operand;
      if (operations[reads[k]].old != expected)
        fail($sformatf("%s: word %h reads %h after one ADD, expected %h: %s", label,
                       operations[reads[k]].flit.address, operations[reads[k]].old, expected, describe(filled[k])));
    end
  endtask

  // Each port sends, with probability 0.3 in every cycle, a random operation
  // to a random word of 24 resident lines of slice s, the fabric taking its
  // lowest free tag and resending at once after each GRANT. After 3,000
  // cycles both ports send 5 ADD requests back to back to lines of slice s
  // that are not resident. Once the fills have returned, the slice must
  // perform the offered rate again (Latency and throughput).
  task automatic test_miss_burst();
    int          s;
    int          line;
    int          index;
    longint      start;
    longint      burst;
    longint      period;
    int          retries_before;
    int          grants_before;
    int          offered_before;
    int          period_offered;
    int          performed;
    int          offered;
    int          bound;

    s = random_range(STREAM_TEST, 7);
    memory_latency_min = 2;
    memory_latency_max = 6;
    memory_ready_percent = 100;
    lowest_tag = '{1, 1};
    delayed_credit = '{1, 1};

    $display("[%0d] 24 lines of slice %0d made resident, line k in group k mod 16", cycle, s);
    offered_lines.delete();
    for (line = 0; line < 24; line++) begin
      /*verilator unroll_disable*/
      offered_lines.push_back(make_address(15, s, line % 16, line / 16, 0));
      void'(submit(line % 2, OP_ADD, 1, offered_lines[line], 64'h0));
    end
    wait_quiet("resident lines");

    $display("[%0d] both ports offer 0.3 requests per cycle to slice %0d", cycle, s);
    offered_per_mille = OFFERED_PER_MILLE;
    traffic_mode[0] = TRAFFIC_OFFERED;
    traffic_mode[1] = TRAFFIC_OFFERED;
    start = cycle;
    for (int k = 0; k < BURST_AFTER / 1000; k++) begin
      /*verilator unroll_disable*/
      period = cycle;
      period_offered = offered_count;
      retries_before = retry_count[s];
      grants_before = grant_count[0][s] + grant_count[1][s];
      wait_cycles(1000);
      burst_progress(s, period, period_offered, retries_before, grants_before);
    end
    $display("[%0d] slice %0d: %0d per kcycle before the burst", cycle, s,
             count_responses(start + 1000, cycle, s) * 1000 / int'(cycle - start - 1000));

    // Ten misses, five from each port back to back, ahead of the stream
    burst = cycle;
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 5; k++) begin
        /*verilator unroll_disable*/
        index = submit(port, OP_ADD, 1, make_address(16, s, random_range(STREAM_TEST, 15), 5 * port + k, 0),
                       random_nonzero());
        void'(pending[port].pop_back());
        pending[port].insert(k, index);
      end
    end
    $display("[%0d] burst of 10 misses to slice %0d", cycle, s);

    for (int k = 0; k < (BURST_SETTLE + BURST_WINDOW) / 1000; k++) begin
      /*verilator unroll_disable*/
      period = cycle;
      period_offered = offered_count;
      retries_before = retry_count[s];
      grants_before = grant_count[0][s] + grant_count[1][s];
      if (k == BURST_SETTLE / 1000)
        offered_before = offered_count;
      wait_cycles(1000);
      burst_progress(s, period, period_offered, retries_before, grants_before);
    end
    offered = offered_count - offered_before;
    traffic_off();
    wait_cycles(2);

    // Hold the slice to the requests drawn in the window, less the margin
    performed = count_responses(burst + BURST_SETTLE, burst + BURST_SETTLE + BURST_WINDOW, s);
    bound = offered - offered * BURST_MARGIN_PERCENT / 100;
    $display("[%0d] slice %0d: %0d operations in %0d cycles from %0d cycles after the burst (%0d per kcycle), %0d offered, bound %0d",
             cycle, s, performed, BURST_WINDOW, BURST_SETTLE, performed * 1000 / BURST_WINDOW, offered, bound);
    if (performed < bound)
      fail($sformatf("slice %0d performed %0d operations in the %0d cycles from %0d cycles after a burst of misses, %0d were offered, bound %0d",
                     s, performed, BURST_WINDOW, BURST_SETTLE, offered, bound));

    // Requests never sent are dropped, and the rest are answered
    pending[0].delete();
    pending[1].delete();
    wait_quiet("after the burst");

    request_beside_waiting_chain(s, offered_lines[3]);

    // Fills and a chain beside a stream of hits to 4 lines of group 12, each
    // round from a core reset
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      $display("[%0d] core reset, then 4 lines of slice %0d made resident for a stream of hits", cycle, s);
      core_reset(CORE_RESET_CYCLES);
      wait_cycles(12);
      wait_full_credits();
      stream_lines.delete();
      for (line = 0; line < 4; line++) begin
        /*verilator unroll_disable*/
        stream_lines.push_back(make_address(20, s, 12, line, 0));
        void'(submit(1, OP_ADD, 1, stream_lines[line], 64'h0));
      end
      wait_quiet("lines for the stream of hits");
      fills_beside_hit_stream(s, round);
    end
    chain_beside_hit_stream(s);
    misses_beside_word_stream(1);
  endtask

  // ------------------------------------------------------------------
  // Random mix

  task automatic test_random();
    int phase_cycles;
    memory_latency_min = random_range(STREAM_TEST, 20, 4);
    memory_latency_max = memory_latency_min + random_range(STREAM_TEST, 120, 10);
    memory_ready_percent = random_range(STREAM_TEST, 100, 40);
    warm_up(10, 8);
    for (int phase = 0; phase < 6; phase++) begin
      /*verilator unroll_disable*/
      drain_interval[0] = (random_range(STREAM_TEST, 3) == 0) ? random_range(STREAM_TEST, 6, 1) : 0;
      drain_interval[1] = (random_range(STREAM_TEST, 3) == 0) ? random_range(STREAM_TEST, 6, 1) : 0;
      traffic_cold_percent[0] = random_range(STREAM_TEST, 30);
      traffic_cold_percent[1] = random_range(STREAM_TEST, 30);
      traffic_mode[0] = TRAFFIC_MIXED;
      traffic_mode[1] = TRAFFIC_MIXED;
      phase_cycles = random_range(STREAM_TEST, 900, 300);
      $display("[%0d] random phase %0d: %0d cycles, drain %0d/%0d, cold %0d%%/%0d%%", cycle, phase,
               phase_cycles, drain_interval[0], drain_interval[1], traffic_cold_percent[0], traffic_cold_percent[1]);
      wait_cycles(phase_cycles);
      if (phase == 2)
        core_reset(CORE_RESET_CYCLES + random_range(STREAM_TEST, 8));
      if (phase == 4)
        u_registers.reset_port(REG_RESET_CYCLES + random_range(STREAM_TEST, 3));
    end
    traffic_off();
    drain_interval[0] = 0;
    drain_interval[1] = 0;
    wait_quiet("random mix", 5000);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_streams(seed);
    verbose = $test$plusargs("verbose");
    case (test_name)
      "congestion": response_depth = '{4, 6};
      "errors":     response_depth = '{8, 8};
      "workload":   watchdog_cycles = 60000;
      default: ;
    endcase
    $display("[0] test %s, seed %0d, core clock %0.3f ns, register clock %0.3f ns",
             test_name, seed, period_ns, reg_period_ns);

    // Both resets at their minimum length from the random power-up state
    requester_active[0] = 1;
    requester_active[1] = 1;
    memory_active = 1;
    epoch = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(reg_period_ns / 4.0);
        u_registers.reg_rst_n = 1;
      end
    join
    clear_counts();
    u_registers.active = 1;
    wait_cycles(12);
    wait_full_credits();

    case (test_name)
      "operations":      test_operations();
      "misses":          test_misses();
      "congestion":      test_congestion();
      "groups":          test_groups();
      "register_resets": begin
        test_registers();
        test_register_resets();
      end
      "errors":          test_errors();
      "core_resets":     test_core_resets();
      "miss_burst":      test_miss_burst();
      "workload":        test_workload();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
