// Slice smoke testbench

`timescale 1ns/1ps

module slice_smoke_tb;

  localparam int LINES = 40;
  localparam int MEMORY_LATENCY = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   slice_id = 3'd0;
  logic         epoch = 1'b0;
  logic         req_valid [2];
  logic [191:0] req_flit [2];
  logic         req_credit;
  logic         rsp_valid;
  logic         rsp_port;
  logic [95:0]  rsp_flit;
  logic         rsp_credit [2];
  logic         mreq_valid;
  logic         mreq_write;
  logic         mreq_last;
  logic [43:0]  mreq_addr;
  logic [255:0] mreq_wdata;
  logic [31:0]  mreq_wmask;
  logic [9:0]   mreq_id;
  logic         mreq_credit;
  logic         mrsp_valid;
  logic         mrsp_half;
  logic [255:0] mrsp_rdata;
  logic [9:0]   mrsp_id;
  logic         reg_sel;
  logic         reg_write;
  logic [1:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  always #0.625 clk = !clk;

  ahc_slice #(
    .LINES (LINES)
  ) dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .slice_id    (slice_id),
    .epoch       (epoch),
    .req0_valid  (req_valid[0]),
    .req0_flit   (req_flit[0]),
    .req1_valid  (req_valid[1]),
    .req1_flit   (req_flit[1]),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_port    (rsp_port),
    .rsp_flit    (rsp_flit),
    .rsp0_credit (rsp_credit[0]),
    .rsp1_credit (rsp_credit[1]),
    .mreq_valid  (mreq_valid),
    .mreq_write  (mreq_write),
    .mreq_last   (mreq_last),
    .mreq_addr   (mreq_addr),
    .mreq_wdata  (mreq_wdata),
    .mreq_wmask  (mreq_wmask),
    .mreq_id     (mreq_id),
    .mreq_credit (mreq_credit),
    .mrsp_valid  (mrsp_valid),
    .mrsp_half   (mrsp_half),
    .mrsp_rdata  (mrsp_rdata),
    .mrsp_id     (mrsp_id),
    .reg_sel     (reg_sel),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Memory images

  logic [63:0] l2_words [logic [40:0]];
  logic [63:0] ref_words [logic [40:0]];

  function automatic logic [63:0] initial_word(logic [40:0] index);
    return {23'b0, index} * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
  endfunction

  function automatic logic [63:0] l2_read(logic [40:0] index);
    if (l2_words.exists(index))
      return l2_words[index];
    return initial_word(index);
  endfunction

  function automatic logic [63:0] ref_read(logic [40:0] index);
    if (ref_words.exists(index))
      return ref_words[index];
    return initial_word(index);
  endfunction

  // Map a line number and word to an address homed in slice 0
  function automatic logic [43:0] address_of(int line, int word, int group);
    logic [43:0] address;
    address = '0;
    address[14:9] = 6'(line);
    address[18:15] = 4'(group);
    address[30:19] = 12'(line >> 6);
    address[8:6] = address[11:9] ^ address[14:12];
    address[5:3] = 3'(word);
    return address;
  endfunction

  // Request driver

  logic [191:0] send_queue [2][$];
  int           credits;
  logic [191:0] outstanding [2][64];
  bit           tag_busy [2][64];
  logic [191:0] retried [2][$];
  int           send_cycle [2][64];
  int           cycle;
  int           errors;
  int           done_count;
  int           retry_count;
  int           retries_at_reset;
  int           grant_count;
  int           error_count;
  int           last_done_cycle;
  bit           expect_error [2][64];
  logic [43:0]  resend_address [2][64];
  bit           resend_altered [2][64];
  logic [191:0] stale_flit;
  int           stale_group;
  bit           stale_armed;
  int           expected_errors;
  int           last_tag;
  int           first_done_cycle;
  int           latency;
  bit           trace = $test$plusargs("trace");

  function automatic logic [191:0] make_flit(int opcode, bit size, logic [43:0] address,
                                             logic [63:0] operand, logic [63:0] compare,
                                             int tag, bit retry);
    logic [191:0] flit;
    flit = '0;
    flit[3:0] = 4'(opcode);
    flit[4] = size;
    flit[48:5] = address;
    flit[112:49] = operand;
    flit[176:113] = compare;
    flit[182:177] = 6'(tag);
    flit[190:183] = 8'(tag + 1);
    flit[191] = retry;
    return flit;
  endfunction

  task automatic request(int port, int opcode, bit size, logic [43:0] address,
                         logic [63:0] operand, logic [63:0] compare = 64'd0);
    int tag;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < 64; t++) begin
        if (!tag_busy[port][t]) begin
          tag = t;
          break;
        end
      end
      if (tag < 0)
        @(posedge clk);
    end
    tag_busy[port][tag] = 1'b1;
    last_tag = tag;
    outstanding[port][tag] = make_flit(opcode, size, address, operand, compare, tag, 1'b0);
    send_queue[port].push_back(outstanding[port][tag]);
  endtask

  // Send a flit as given and expect ERROR for it
  task automatic request_error(int port, logic [191:0] flit);
    int tag;
    tag = int'(flit[182:177]);
    while (tag_busy[port][tag])
      @(posedge clk);
    tag_busy[port][tag] = 1'b1;
    expect_error[port][tag] = 1'b1;
    outstanding[port][tag] = flit;
    send_queue[port].push_back(flit);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      credits = 8;
      req_valid[0] <= 1'b0;
      req_valid[1] <= 1'b0;
    end else begin
      if (req_credit)
        credits = credits + 1;
      for (int p = 0; p < 2; p++) begin
        req_valid[p] <= 1'b0;
        if (credits > 0 && send_queue[p].size() > 0) begin
          req_valid[p] <= 1'b1;
          req_flit[p] <= send_queue[p][0];
          send_cycle[p][send_queue[p][0][182:177]] = cycle + 1;
          void'(send_queue[p].pop_front());
          credits = credits - 1;
        end
      end
    end
  end

  // Reference execution and response checker

  function automatic logic [63:0] execute(logic [191:0] flit);
    logic [43:0] address;
    logic [40:0] index;
    logic [63:0] word;
    logic [63:0] old;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [63:0] result;
    bit          size;
    bit          high;
    address = flit[48:5];
    index = address[43:3];
    size = flit[4];
    high = address[2];
    word = ref_read(index);
    operand = flit[112:49];
    compare = flit[176:113];
    if (size)
      old = word;
    else
      old = high ? {32'b0, word[63:32]} : {32'b0, word[31:0]};
    if (!size) begin
      operand = {32'b0, operand[31:0]};
      compare = {32'b0, compare[31:0]};
    end
    case (flit[3:0])
      4'd0: result = old + operand;
      4'd1: result = size ? ($signed(old) < $signed(operand) ? old : operand)
                          : ($signed(old[31:0]) < $signed(operand[31:0]) ? old : operand);
      4'd2: result = size ? ($signed(old) > $signed(operand) ? old : operand)
                          : ($signed(old[31:0]) > $signed(operand[31:0]) ? old : operand);
      4'd3: result = old < operand ? old : operand;
      4'd4: result = old > operand ? old : operand;
      4'd5: result = old & operand;
      4'd6: result = old | operand;
      4'd7: result = old ^ operand;
      4'd8: result = operand;
      default: result = old == compare ? operand : old;
    endcase
    if (size)
      word = result;
    else if (high)
      word[63:32] = result[31:0];
    else
      word[31:0] = result[31:0];
    ref_words[index] = word;
    return old;
  endfunction

  always @(posedge clk) begin
    rsp_credit[0] <= 1'b0;
    rsp_credit[1] <= 1'b0;
    if (rst_n && rsp_valid) begin
      int          port;
      int          tag;
      logic [1:0]  kind;
      logic [63:0] expected;
      port = int'(rsp_port);
      tag = int'(rsp_flit[7:2]);
      kind = rsp_flit[1:0];
      rsp_credit[port] <= 1'b1;
      if (rsp_flit[82:80] != slice_id) begin
        $display("BENCH FAIL slice field %0d", rsp_flit[82:80]);
        errors++;
      end
      case (kind)
        2'd0: begin
          if (!tag_busy[port][tag]) begin
            $display("BENCH FAIL DONE for idle tag %0d port %0d", tag, port);
            errors++;
          end else if (expect_error[port][tag]) begin
            $display("BENCH FAIL DONE for port %0d tag %0d, ERROR expected", port, tag);
            errors++;
            expect_error[port][tag] = 1'b0;
            tag_busy[port][tag] = 1'b0;
          end else begin
            expected = execute(outstanding[port][tag]);
            if (rsp_flit[79:16] !== expected) begin
              $display("BENCH FAIL port %0d tag %0d address %h old %h expected %h", port, tag,
                       outstanding[port][tag][48:5], rsp_flit[79:16], expected);
              errors++;
            end
            if (rsp_flit[86:83] != outstanding[port][tag][5+18 -: 4]) begin
              $display("BENCH FAIL group field");
              errors++;
            end
            latency = cycle - send_cycle[port][tag];
            tag_busy[port][tag] = 1'b0;
            if (done_count == 0)
              first_done_cycle = cycle;
            last_done_cycle = cycle;
            done_count++;
          end
        end
        2'd1: begin
          if (expect_error[port][tag]) begin
            $display("BENCH FAIL RETRY for port %0d tag %0d, ERROR expected", port, tag);
            errors++;
          end
          retried[port].push_back(outstanding[port][tag]);
          retry_count++;
        end
        2'd2: begin
          int kept;
          grant_count++;
          kept = retried[port].size();
          for (int i = 0; i < kept; i++) begin
            logic [191:0] flit;
            flit = retried[port].pop_front();
            if (flit[5+18 -: 4] == rsp_flit[86:83]) begin
              flit[191] = 1'b1;
              if (resend_altered[port][flit[182:177]]) begin
                flit[48:5] = resend_address[port][flit[182:177]];
                resend_altered[port][flit[182:177]] = 1'b0;
                expect_error[port][flit[182:177]] = 1'b1;
              end
              send_queue[port].push_back(flit);
            end else begin
              retried[port].push_back(flit);
            end
          end
          if (stale_armed && int'(rsp_flit[86:83]) == stale_group) begin
            stale_armed = 1'b0;
            tag_busy[0][stale_flit[182:177]] = 1'b1;
            expect_error[0][stale_flit[182:177]] = 1'b1;
            outstanding[0][stale_flit[182:177]] = stale_flit;
            send_queue[0].push_back(stale_flit);
          end
        end
        default: begin
          if (expect_error[port][tag] && rsp_flit[79:16] == 64'd0) begin
            expected_errors++;
          end else begin
            $display("BENCH FAIL ERROR response port %0d tag %0d", port, tag);
            errors++;
          end
          error_count++;
          expect_error[port][tag] = 1'b0;
          tag_busy[port][tag] = 1'b0;
        end
      endcase
    end
  end

  // Memory side

  typedef struct {
    int          due;
    logic [43:0] address;
    logic [9:0]  id;
    logic [63:0] words [8];
  } read_t;

  read_t       reads [$];
  int          writebacks;
  int          line_reads;
  logic [43:0] write_address;

  always @(posedge clk) begin
    mreq_credit <= 1'b0;
    if (rst_n && mreq_valid) begin
      mreq_credit <= 1'b1;
      if (mreq_write) begin
        if (mreq_addr[5:0] != 6'd0) begin
          $display("BENCH FAIL write-back address %h", mreq_addr);
          errors++;
        end
        for (int w = 0; w < 4; w++) begin
          logic [40:0] index;
          logic [63:0] word;
          index = {mreq_addr[43:6], mreq_last, 2'(w)};
          word = l2_read(index);
          for (int b = 0; b < 8; b++) begin
            if (mreq_wmask[8 * w + b])
              word[8 * b +: 8] = mreq_wdata[64 * w + 8 * b +: 8];
          end
          l2_words[index] = word;
        end
        if (mreq_last)
          writebacks++;
      end else begin
        read_t entry;
        entry.due = cycle + MEMORY_LATENCY;
        entry.address = mreq_addr;
        entry.id = mreq_id;
        for (int w = 0; w < 8; w++)
          entry.words[w] = l2_read({mreq_addr[43:6], 3'(w)});
        reads.push_back(entry);
        if (trace) $display("%0d read %h id %h", cycle, mreq_addr, mreq_id);
        line_reads++;
      end
    end
  end

  // Return each read as two adjacent beats. The pins are driven from a clocked
  // block because Verilator misses the first enable of a clock gate whose enable
  // an initial process changes.
  read_t       returning;
  int          beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      mrsp_valid <= 1'b0;
      beat = 0;
    end else begin
      mrsp_valid <= 1'b0;
      if (beat == 0 && reads.size() > 0 && reads[0].due <= cycle) begin
        returning = reads.pop_front();
        beat = 1;
      end
      if (beat != 0) begin
        mrsp_valid <= 1'b1;
        mrsp_half <= 1'(beat - 1);
        mrsp_id <= returning.id;
        for (int w = 0; w < 4; w++)
          mrsp_rdata[64 * w +: 64] <= returning.words[4 * (beat - 1) + w];
        beat = beat == 2 ? 0 : beat + 1;
      end
    end
  end

  // Tests

  // Wait until every request is answered, or until nothing has moved at the
  // pins for long enough to call the slice stuck
  task automatic wait_idle();
    int quiet;
    int still;
    bit pending;
    quiet = 0;
    still = 0;
    while (quiet < 20 && still < 3000) begin
      @(posedge clk);
      pending = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (retried[p].size() != 0)
          pending = 1'b1;
        for (int t = 0; t < 64; t++) begin
          if (tag_busy[p][t])
            pending = 1'b1;
        end
      end
      if (send_queue[0].size() == 0 && send_queue[1].size() == 0 && !rsp_valid && !mreq_valid &&
          reads.size() == 0 && beat == 0) begin
        still++;
        if (!pending)
          quiet++;
      end else begin
        quiet = 0;
        still = 0;
      end
    end
  endtask

  task automatic read_counter(int number, output logic [31:0] value);
    @(negedge clk);
    reg_sel = 1'b1;
    reg_write = 1'b0;
    reg_addr = 2'(number);
    @(negedge clk);
    reg_sel = 1'b0;
    @(negedge clk);
    value = reg_rdata;
  endtask

  // Lose everything in flight, as a core reset does
  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      send_queue[p].delete();
      retried[p].delete();
      for (int t = 0; t < 64; t++) begin
        tag_busy[p][t] = 1'b0;
        expect_error[p][t] = 1'b0;
        resend_altered[p][t] = 1'b0;
      end
    end
    ref_words = l2_words;
    retries_at_reset = retry_count;
    epoch <= !epoch;
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Occupy every queue entry with operations to one missing line
  task automatic block_queue(int port, int line, int group);
    for (int i = 0; i < 8; i++)
      request(port, 0, 1'b1, address_of(line, i % 4, group), 64'd1);
  endtask

  task automatic wait_retries(int count);
    while (retry_count < count)
      @(posedge clk);
  endtask

  task automatic check_answered(string name);
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 64; t++) begin
        if (tag_busy[p][t]) begin
          $display("BENCH FAIL %s: port %0d tag %0d never answered", name, p, t);
          errors++;
          tag_busy[p][t] = 1'b0;
        end
      end
      if (retried[p].size() != 0) begin
        $display("BENCH FAIL %s: %0d requests on port %0d wait for a GRANT", name,
                 retried[p].size(), p);
        errors++;
        retried[p].delete();
      end
    end
  endtask

  int start_cycle;
  int errors_before;
  int retries_before;
  logic [31:0] counter_value;
  logic [43:0] address;

  initial begin
    reg_sel = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rsp_credit[0] = 1'b0;
    rsp_credit[1] = 1'b0;
    errors = 0;
    cycle = 0;
    retries_at_reset = 0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Warm lines and check a hit's latency
    $display("test: first operations and hit latency");
    for (int line = 0; line < 4; line++)
      request(0, 0, 1'b1, address_of(line, 0, 0), 64'd1);
    wait_idle();
    request(0, 0, 1'b1, address_of(1, 0, 0), 64'd5);
    wait_idle();
    $display("FIGURE slice_hit_latency_cycles %0d", latency);
    if (latency > 5) begin
      $display("BENCH FAIL hit latency %0d cycles, at most 5 allowed", latency);
      errors++;
    end

    // Every opcode in both sizes and lanes
    $display("test: opcodes");
    for (int opcode = 0; opcode < 10; opcode++) begin
      for (int form = 0; form < 3; form++) begin
        logic [43:0] address;
        address = address_of(2, opcode % 4, 0);
        if (form == 2)
          address[2] = 1'b1;
        request(form % 2, opcode, form == 0, address, 64'hFFFF_FFF0_8000_0003 + 64'(opcode),
                opcode == 9 ? ref_read(address[43:3]) : 64'd7);
      end
    end
    wait_idle();

    // Same-address run
    $display("test: same-address run");
    done_count = 0;
    for (int i = 0; i < 64; i++)
      request(0, 0, 1'b1, address_of(3, 1, 0), 64'd3);
    wait_idle();
    $display("FIGURE slice_same_address_ops_per_kcycle %0d",
             64 * 1000 / (last_done_cycle - first_done_cycle + 1));
    if (last_done_cycle - first_done_cycle + 1 != 64) begin
      $display("BENCH FAIL same-address run took %0d cycles for 64 operations",
               last_done_cycle - first_done_cycle + 1);
      errors++;
    end

    // Distinct lines in one half
    $display("test: distinct lines in half 0");
    for (int line = 0; line < 32; line++)
      request(0, 0, 1'b1, address_of(8 + line, 0, 1), 64'd1);
    wait_idle();
    done_count = 0;
    for (int i = 0; i < 256; i++)
      request(i % 2, 0, 1'b1, address_of(8 + (i % 32), 0, 1), 64'd2);
    wait_idle();
    $display("FIGURE slice_distinct_line_ops_per_kcycle %0d",
             256 * 1000 / (last_done_cycle - first_done_cycle + 1));
    if (last_done_cycle - first_done_cycle + 1 != 256) begin
      $display("BENCH FAIL distinct-line stream took %0d cycles for 256 operations",
               last_done_cycle - first_done_cycle + 1);
      errors++;
    end

    // Misses with dirty victims, then the evicted lines again
    $display("test: misses with dirty victims");
    for (int line = 0; line < 60; line++)
      request(line % 2, 0, 1'b1, address_of(100 + line, line % 4, 2), 64'd9);
    wait_idle();
    for (int line = 0; line < 60; line++)
      request(0, 7, 1'b0, address_of(100 + line, line % 4, 2), 64'd1);
    wait_idle();
    $display("write-backs %0d, line reads %0d", writebacks, line_reads);
    if (writebacks == 0) begin
      $display("BENCH FAIL no write-back seen");
      errors++;
    end

    // Fill the queue with operations to one missing line, then retry and grant
    $display("test: retry, grant and resend");
    for (int i = 0; i < 8; i++)
      request(0, 0, 1'b1, address_of(200, 0, 5), 64'd1);
    for (int i = 0; i < 6; i++)
      request(i % 2, 0, 1'b1, address_of(210 + i, 0, 5), 64'd1);
    for (int i = 0; i < 3; i++)
      request(1, 0, 1'b1, address_of(220 + i, 0, 6), 64'd1);
    wait_idle();
    $display("retries %0d, grants %0d", retry_count, grant_count);
    if (retry_count == 0 || grant_count == 0) begin
      $display("BENCH FAIL no retry or grant seen");
      errors++;
    end

    // Reset in the middle of misses, then drop the returns of the old epoch
    $display("test: core reset with reads outstanding");
    for (int line = 0; line < 10; line++)
      request(0, 0, 1'b1, address_of(300 + line, 0, 7), 64'd4);
    repeat (12) @(posedge clk);
    core_reset();
    if (reads.size() == 0) begin
      $display("BENCH FAIL no read outstanding across the reset");
      errors++;
    end
    for (int line = 0; line < 10; line++)
      request(0, 6, 1'b1, address_of(300 + line, 0, 7), 64'd1);
    wait_idle();

    read_counter(0, counter_value);
    $display("OPS counter %0d, DONE flits %0d", counter_value, done_count);
    read_counter(1, counter_value);
    if (counter_value != 32'(retry_count - retries_at_reset)) begin
      $display("BENCH FAIL RETRIES counter %0d against %0d", counter_value,
               retry_count - retries_at_reset);
      errors++;
    end


    // Error checks come before the retry rules
    $display("test: error checks");
    expected_errors = 0;
    request_error(0, make_flit(12, 1'b1, address_of(5, 0, 0), 64'd1, 64'd0, 40, 1'b0));
    address = address_of(5, 0, 0);
    address[2] = 1'b1;
    request_error(0, make_flit(0, 1'b1, address, 64'd1, 64'd0, 41, 1'b0));
    address[2] = 1'b0;
    address[1] = 1'b1;
    request_error(1, make_flit(0, 1'b0, address, 64'd1, 64'd0, 42, 1'b0));
    request_error(1, make_flit(0, 1'b1, address_of(5, 0, 0), 64'd1, 64'd0, 43, 1'b1));
    wait_idle();
    retries_before = retry_count;
    block_queue(0, 500, 13);
    for (int i = 0; i < 2; i++)
      request(0, 0, 1'b1, address_of(510 + i, 0, 13), 64'd1);
    wait_retries(retries_before + 2);
    request_error(0, make_flit(13, 1'b1, address_of(510, 0, 13), 64'd1, 64'd0, 50, 1'b0));
    wait_idle();
    check_answered("error checks");
    if (expected_errors != 5) begin
      $display("BENCH FAIL %0d ERROR flits against 5", expected_errors);
      errors++;
    end

    // Long chains in three groups on both ports
    $display("test: chains longer than the queue");
    block_queue(0, 600, 1);
    for (int i = 0; i < 12; i++)
      request(0, 0, 1'b1, address_of(610 + i % 6, 0, 2), 64'd1);
    for (int i = 0; i < 12; i++)
      request(1, 0, 1'b1, address_of(620 + i % 6, 1, 3), 64'd1);
    for (int i = 0; i < 10; i++)
      request(0, 0, 1'b1, address_of(630 + i % 5, 2, 4), 64'd1);
    wait_idle();
    check_answered("long chains");

    // A resend with another line address counts as its record's resend
    $display("test: resend with a changed address");
    expected_errors = 0;
    retries_before = retry_count;
    block_queue(1, 520, 11);
    for (int i = 0; i < 3; i++) begin
      request(1, 0, 1'b1, address_of(530 + i, 0, 12), 64'd1);
      if (i == 0) begin
        resend_altered[1][last_tag] = 1'b1;
        resend_address[1][last_tag] = address_of(540, 0, 12);
      end
    end
    wait_idle();
    check_answered("changed resend");
    if (expected_errors != 1) begin
      $display("BENCH FAIL %0d ERROR flits against 1", expected_errors);
      errors++;
    end
    block_queue(1, 550, 11);
    for (int i = 0; i < 2; i++)
      request(1, 0, 1'b1, address_of(560 + i, 0, 12), 64'd1);
    wait_idle();
    check_answered("group after a changed resend");
    if (retry_count < retries_before + 5) begin
      $display("BENCH FAIL changed resend test saw %0d RETRY flits", retry_count - retries_before);
      errors++;
    end

    // Touch lines while they are written back
    $display("test: requests to lines being evicted");
    for (int line = 0; line < 40; line++)
      request(0, 0, 1'b1, address_of(700 + line, 0, 5), 64'd1);
    wait_idle();
    for (int i = 0; i < 40; i++) begin
      request(0, 0, 1'b1, address_of(760 + i, 0, 5), 64'd1);
      request(1, 0, 1'b1, address_of(700 + i, 1, 5), 64'd1);
    end
    wait_idle();
    check_answered("eviction");

    // A record written before a core reset does not match after it
    $display("test: resend across a core reset");
    retries_before = retry_count;
    block_queue(0, 800, 15);
    request(0, 0, 1'b1, address_of(810, 0, 14), 64'd1);
    wait_retries(retries_before + 1);
    stale_flit = outstanding[0][last_tag];
    stale_flit[191] = 1'b1;
    repeat (4) @(posedge clk);
    core_reset();
    expected_errors = 0;
    block_queue(1, 820, 15);
    stale_group = 14;
    stale_armed = 1'b1;
    for (int i = 0; i < 2; i++)
      request(1, 0, 1'b1, address_of(830 + i, 0, 14), 64'd1);
    wait_idle();
    check_answered("reset resend");
    if (stale_armed || expected_errors != 1) begin
      $display("BENCH FAIL stale resend not answered ERROR");
      errors++;
    end

    // Random operations on a pool larger than the line buffer
    $display("test: random operations");
    for (int i = 0; i < 1500; i++) begin
      int port;
      int line;
      int opcode;
      bit size;
      port = $urandom_range(1);
      line = $urandom_range(69);
      opcode = $urandom_range(9);
      size = $urandom_range(1);
      address = address_of(900 + line, 2 * port + $urandom_range(1), line % 16);
      if (!size)
        address[2] = $urandom_range(1);
      request(port, opcode, size, address, {$urandom, $urandom}, ref_read(address[43:3]));
      if ($urandom_range(3) == 0)
        @(posedge clk);
    end
    wait_idle();
    check_answered("random");

    check_answered("end");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
