// L2 neighbor model on the memory-side bus

module ahc_memory_neighbor
  import ahc_reference_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_req_valid,
  input  logic         mem_req_write,
  input  logic [43:0]  mem_req_addr,
  input  logic [511:0] mem_req_wdata,
  input  logic [63:0]  mem_req_wmask,
  input  logic [9:0]   mem_req_id,
  output logic         mem_req_ready,
  output logic         mem_rsp_valid,
  output logic [511:0] mem_rsp_rdata,
  output logic [9:0]   mem_rsp_id,
  input  logic         mem_rsp_ready
);

  logic [9:0]   read_id[$];
  logic [37:0]  read_line[$];
  logic [511:0] read_data[$];
  longint       read_due[$];
  longint       read_sequence[$];
  longint       next_sequence;
  bit           presenting;
  bit           presenting_stale;
  logic [37:0]  presenting_line;
  bit           in_reset;
  int           reset_cycles;
  bit           stale_pending;
  logic [9:0]   stale_id;
  logic [511:0] stale_data;
  longint       stale_wait_start;
  bit           epoch_known;
  logic         epoch_bit;
  int           resets_since_known;
  bit           previous_ready;
  longint       last_write_cycle[logic [37:0]];

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_rdata = '0;
    mem_rsp_id = '0;
    in_reset = 0;
  end

  // Take a write-back or a read
  function automatic void take_request();
    logic [37:0]  line;
    logic [511:0] data;
    logic [2:0]   slice;
    line = mem_req_addr[43:6];
    if (mem_req_addr[5:0] != '0)
      fail($sformatf("memory request address %h is not line aligned", mem_req_addr));

    if (mem_req_write) begin
      data = l2_line(line);
      for (int word = 0; word < 16; word++) begin
        logic [3:0] mask;
        mask = mem_req_wmask[word*4 +: 4];
        if (mask != 4'b0000 && mask != 4'b1111)
          fail($sformatf("write-back of line %h: mask %h splits a 32-bit word", mem_req_addr, mem_req_wmask));
        if (mask != 4'b0000 && !touched_words.exists({line, 4'(word)}))
          fail($sformatf("write-back of line %h: mask %h covers word %0d, which no request of this epoch touched",
                         mem_req_addr, mem_req_wmask, word));
        for (int byte_index = 0; byte_index < 4; byte_index++)
          if (mask[byte_index])
            data[(word*4 + byte_index)*8 +: 8] = mem_req_wdata[(word*4 + byte_index)*8 +: 8];
      end
      l2_lines[line] = data;
      last_write_cycle[line] = cycle;
      writeback_cycles[line].push_back(cycle);
      writeback_count++;
      if (verbose)
        $display("[%0d] memory write-back %h mask %h", cycle, mem_req_addr, mem_req_wmask);
    end else begin
      slice = slice_of(mem_req_addr);
      if (mem_req_id[8:6] != slice)
        fail($sformatf("memory read of %h: id %h names slice %0d, the address hashes to %0d",
                       mem_req_addr, mem_req_id, mem_req_id[8:6], slice));
      if (!epoch_known) begin
        epoch_known = 1;
      end else if (mem_req_id[9] != (epoch_bit ^ resets_since_known[0])) begin
        fail($sformatf("memory read of %h: epoch bit %0d after %0d core resets, expected %0d",
                       mem_req_addr, mem_req_id[9], resets_since_known,
                       epoch_bit ^ resets_since_known[0]));
      end
      epoch_bit = mem_req_id[9];
      resets_since_known = 0;
      foreach (read_id[i])
        if (read_id[i][8:0] == mem_req_id[8:0])
          fail($sformatf("memory read of %h: id %h is already outstanding", mem_req_addr, mem_req_id));
      if (presenting && !presenting_stale && mem_rsp_id[8:0] == mem_req_id[8:0])
        fail($sformatf("memory read of %h: id %h is already outstanding", mem_req_addr, mem_req_id));
      read_id.push_back(mem_req_id);
      read_line.push_back(line);
      read_data.push_back(l2_line(line));
      read_due.push_back(cycle + random_range(STREAM_MEMORY, memory_latency_max, memory_latency_min));
      read_sequence.push_back(next_sequence);
      next_sequence++;
      read_count[slice]++;
      read_cycles[line].push_back(cycle);
      read_ids[line].push_back(mem_req_id);
      if (last_write_cycle.exists(line) && cycle - last_write_cycle[line] < 64)
        cover_point("read of a line shortly after its write-back");
      if (verbose)
        $display("[%0d] memory read %h id %h", cycle, mem_req_addr, mem_req_id);
    end
  endfunction

  // Choose the next return among those that are due
  function automatic void choose_return();
    int candidates[$];
    int pick;
    longint oldest;
    if (stale_pending) begin
      foreach (read_id[i])
        if (read_id[i][8:0] == stale_id[8:0])
          candidates.push_back(i);
      if (candidates.size() > 0 || cycle - stale_wait_start > 400) begin
        if (candidates.size() > 0)
          cover_point("stale return ahead of a read of the same slot");
        stale_pending = 0;
        presenting = 1;
        presenting_stale = 1;
        mem_rsp_id = stale_id;
        mem_rsp_rdata = stale_data;
        stale_delivered++;
        return;
      end
      candidates.delete();
    end
    if (memory_hold_returns)
      return;
    foreach (read_id[i])
      if (read_due[i] <= cycle && !memory_held_lines.exists(read_line[i]))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return;
    pick = candidates[random_range(STREAM_MEMORY, candidates.size() - 1)];
    oldest = read_sequence[pick];
    foreach (read_sequence[i])
      if (read_sequence[i] < oldest)
        out_of_order_count++;
    presenting = 1;
    presenting_stale = 0;
    mem_rsp_id = read_id[pick];
    mem_rsp_rdata = read_data[pick];
    presenting_line = read_line[pick];
    read_id.delete(pick);
    read_line.delete(pick);
    read_data.delete(pick);
    read_due.delete(pick);
    read_sequence.delete(pick);
  endfunction

  // Keep one read to return in the next epoch, with data that no line holds
  function automatic void keep_stale();
    int pick;
    if (presenting && !presenting_stale) begin
      stale_id = mem_rsp_id;
    end else if (read_id.size() > 0) begin
      pick = 0;
      foreach (read_id[i])
        if (read_id[i][5:0] < read_id[pick][5:0])
          pick = i;
      stale_id = read_id[pick];
    end else begin
      return;
    end
    for (int word = 0; word < 16; word++)
      stale_data[word*32 +: 32] = 32'hdead_0000 | 32'(word);
    stale_pending = 1;
    memory_stale_return = 0;
  endfunction

  always @(negedge core_clk) begin
    bit ready;
    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_cycles = 0;
        stale_pending = 0;
        if (memory_stale_return)
          keep_stale();
        read_id.delete();
        read_line.delete();
        read_data.delete();
        read_due.delete();
        read_sequence.delete();
        presenting = 0;
        presenting_stale = 0;
        resets_since_known++;
        touched_words.delete();
      end
      reset_cycles++;
      // Outputs hold their reset values from the fourth rising edge after the pin fell
      if (reset_cycles > RESET_EFFECT_EDGES && memory_active) begin
        if (mem_req_valid)
          fail("memory request while the core is in reset");
        if (mem_rsp_ready)
          fail("mem_rsp_ready high while the core is in reset");
      end
      mem_rsp_valid = 0;
      // Ready stays low until the reset has taken effect, so that no request is taken and dropped
      mem_req_ready = (memory_active && reset_cycles > RESET_EFFECT_EDGES)
                      ? (random_range(STREAM_MEMORY, 99) < memory_ready_percent) : 1'b0;
      previous_ready = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        start_lines = l2_lines;
        stale_wait_start = cycle;
      end
      if (memory_active) begin
        // Requests
        ready = random_range(STREAM_MEMORY, 99) < memory_ready_percent;
        if (mem_req_valid && ready)
          take_request();
        else if (mem_req_valid)
          ready_stall_count++;
        mem_req_ready = ready;

        // Returns
        if (mem_rsp_ready && previous_ready)
          fail("mem_rsp_ready high in two consecutive cycles");
        previous_ready = mem_rsp_ready;
        if (!presenting)
          choose_return();
        mem_rsp_valid = presenting;
        if (!presenting) begin
          mem_rsp_id = 10'(random_word(STREAM_MEMORY));
          mem_rsp_rdata = {16{random_word(STREAM_MEMORY)}};
        end
        reads_pending = read_id.size() + (presenting ? 1 : 0);
        if (presenting && mem_rsp_ready) begin
          if (presenting_stale)
            cover_point("stale return taken");
          else
            fill_cycles[presenting_line].push_back(cycle);
          presenting = 0;
          presenting_stale = 0;
        end
      end else begin
        mem_req_ready = 0;
        mem_rsp_valid = 0;
      end
    end
  end

endmodule
