// Cluster reference model and scoreboard

package ahc_reference_pkg;

  // Opcodes
  localparam int OP_ADD  = 0;
  localparam int OP_SMIN = 1;
  localparam int OP_SMAX = 2;
  localparam int OP_UMIN = 3;
  localparam int OP_UMAX = 4;
  localparam int OP_AND  = 5;
  localparam int OP_OR   = 6;
  localparam int OP_XOR  = 7;
  localparam int OP_SWAP = 8;
  localparam int OP_CAS  = 9;

  // Response kinds
  localparam int KIND_DONE  = 0;
  localparam int KIND_RETRY = 1;
  localparam int KIND_GRANT = 2;
  localparam int KIND_ERROR = 3;

  // Operation states
  localparam int STATE_QUEUED  = 0;
  localparam int STATE_SENT    = 1;
  localparam int STATE_RETRIED = 2;
  localparam int STATE_GRANTED = 3;
  localparam int STATE_RESENT  = 4;
  localparam int STATE_DONE    = 5;
  localparam int STATE_ERROR   = 6;
  localparam int STATE_LOST    = 7;
  localparam int STATE_DROPPED = 8;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Reset timing in rising edges of the reset's own clock
  localparam int RESET_EFFECT_EDGES  = 4;
  localparam int RESET_END_EDGES     = 3;
  localparam int FIRST_CREDIT_CYCLES = 8;

  typedef struct packed {
    logic        retry;
    logic [7:0]  source;
    logic [5:0]  tag;
    logic [63:0] compare;
    logic [63:0] operand;
    logic [43:0] address;
    logic        size;
    logic [3:0]  opcode;
  } request_flit_t;

  typedef struct packed {
    logic [8:0]  reserved;
    logic [3:0]  group;
    logic [2:0]  slice;
    logic [63:0] old;
    logic [7:0]  source;
    logic [5:0]  tag;
    logic [1:0]  kind;
  } response_flit_t;

  typedef struct {
    request_flit_t flit;
    int            port;
    int            epoch;
    int            state;
    int            chain;
    int            retries;
    longint        release_cycle;
    longint        sent_cycle;
    longint        perform_cycle;
    longint        response_cycle;
    longint        retry_cycle;
    logic [63:0]   old;
    bit            expect_error;
    bit            background;
  } operation_t;

  // Shared bench state
  operation_t  operations[$];
  int          pending[2][$];
  longint      cycle;
  int          epoch;
  int          error_count;
  longint      first_error_cycle = -1;
  bit          verbose;
  int          next_chain = 1;

  // Requester settings, one entry per port
  int          response_depth[2] = '{64, 64};
  int          drain_interval[2] = '{0, 0};
  int          resend_delay[2] = '{1, 1};
  int          tag_limit[2] = '{64, 64};
  bit          lowest_tag[2];
  bit          delayed_credit[2];
  bit          requester_active[2];
  int          outstanding[2];
  int          request_credits[2];
  int          special_pending[2];
  int          submitted[2];

  // Memory neighbor settings and state
  int          memory_latency_min = 4;
  int          memory_latency_max = 40;
  int          memory_ready_percent = 80;
  bit          memory_hold_returns;
  bit          memory_stale_return;
  bit          memory_held_lines[logic [37:0]];
  bit          memory_active;
  logic [511:0] l2_lines[logic [37:0]];
  logic [511:0] start_lines[logic [37:0]];
  bit          touched_words[logic [41:0]];

  // Group and credit timing seen by the requesters
  longint      grant_cycle[2][8][16];
  int          grant_reads_outstanding[2][8][16];
  longint      first_credit_cycle[2];
  int          reads_pending;
  longint      read_cycles[logic [37:0]][$];
  logic [9:0]  read_ids[logic [37:0]][$];
  longint      writeback_cycles[logic [37:0]][$];
  longint      fill_cycles[logic [37:0]][$];
  longint      epoch_begin[int];

  // GRANT flits as they arrived, with the first RETRY of the requests each released
  typedef struct {
    int     port;
    int     slice;
    int     group;
    int     epoch;
    int     chain;
    longint cycle;
    longint first_retry;
  } grant_record_t;

  grant_record_t grant_records[$];

  // Event counts since the last core reset, by slice
  int          done_count[8];
  int          retry_count[8];
  int          grant_count[2][8];
  int          read_count[8];
  int          writeback_count;
  int          out_of_order_count;
  int          stale_delivered;
  int          ready_stall_count;

  // Scenario coverage
  int          coverage_count[string];

  // Random streams, one per process, so that a run repeats whatever order the processes wake in
  localparam int STREAM_TEST      = 0;
  localparam int STREAM_TRAFFIC   = 1;
  localparam int STREAM_REQUESTER = 3;
  localparam int STREAM_MEMORY    = 5;
  localparam int STREAM_REGISTERS = 6;

  int unsigned random_state[8];

  function automatic void seed_streams(int seed);
    for (int stream = 0; stream < 8; stream++)
      random_state[stream] = 32'h9e37_79b9 * 32'(seed * 8 + stream + 1) ^ 32'h5bd1_e995;
  endfunction

  function automatic int unsigned random_word(int stream);
    int unsigned state;
    state = random_state[stream];
    if (state == 0)
      state = 32'h2545_f491;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int unsigned random_range(int stream, int unsigned high, int unsigned low = 0);
    if (high <= low)
      return low;
    return low + random_word(stream) % (high - low + 1);
  endfunction

  // Report one failure
  function automatic void fail(string message);
    error_count++;
    if (first_error_cycle < 0)
      first_error_cycle = cycle;
    if (error_count <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  function automatic void cover_point(string name);
    if (coverage_count.exists(name))
      coverage_count[name] = coverage_count[name] + 1;
    else
      coverage_count[name] = 1;
  endfunction

  function automatic int coverage_of(string name);
    if (coverage_count.exists(name))
      return coverage_count[name];
    return 0;
  endfunction

  // Address hash
  function automatic logic [2:0] slice_of(logic [43:0] address);
    return address[8:6] ^ address[11:9] ^ address[14:12];
  endfunction

  function automatic logic [3:0] group_of(logic [43:0] address);
    return address[18:15];
  endfunction

  // Build an address of a given slice and group
  function automatic logic [43:0] make_address(int region, int slice, int group, int line, int offset);
    logic [43:0] address;
    address = '0;
    address[43:19] = 25'(region * 64 + (line >> 6));
    address[18:15] = 4'(group);
    address[14:9] = 6'(line);
    address[8:6] = 3'(slice) ^ address[11:9] ^ address[14:12];
    address[5:0] = 6'(offset);
    return address;
  endfunction

  // Initial L2 contents, a function of the address
  function automatic logic [63:0] initial_word(logic [43:0] address);
    logic [63:0] value;
    value = {20'h5a3c9, address[43:3], 3'b0} * 64'h9e37_79b9_7f4a_7c15;
    value = value ^ (value >> 29);
    value = value * 64'hbf58_476d_1ce4_e5b9;
    return value ^ (value >> 32);
  endfunction

  function automatic logic [511:0] initial_line(logic [37:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[word*64 +: 64] = initial_word({line, 6'(word * 8)});
    return data;
  endfunction

  function automatic logic [511:0] l2_line(logic [37:0] line);
    if (l2_lines.exists(line))
      return l2_lines[line];
    return initial_line(line);
  endfunction

  function automatic logic [63:0] start_word(logic [43:0] address);
    logic [511:0] data;
    if (start_lines.exists(address[43:6]))
      data = start_lines[address[43:6]];
    else
      data = initial_line(address[43:6]);
    return data[address[5:3]*64 +: 64];
  endfunction

  // New value of an operation at its own size
  function automatic logic [63:0] atomic_result(int opcode, bit size, logic [63:0] old,
                                                logic [63:0] operand, logic [63:0] compare);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] result;
    logic        less_signed;
    logic        less_unsigned;
    a = size ? old : {32'b0, old[31:0]};
    b = size ? operand : {32'b0, operand[31:0]};
    c = size ? compare : {32'b0, compare[31:0]};
    less_unsigned = a < b;
    if (size)
      less_signed = $signed(a) < $signed(b);
    else
      less_signed = $signed(a[31:0]) < $signed(b[31:0]);
    case (opcode)
      OP_ADD:  result = a + b;
      OP_SMIN: result = less_signed ? a : b;
      OP_SMAX: result = less_signed ? b : a;
      OP_UMIN: result = less_unsigned ? a : b;
      OP_UMAX: result = less_unsigned ? b : a;
      OP_AND:  result = a & b;
      OP_OR:   result = a | b;
      OP_XOR:  result = a ^ b;
      OP_SWAP: result = b;
      OP_CAS:  result = (a == c) ? b : a;
      default: result = a;
    endcase
    if (!size)
      result[63:32] = '0;
    return result;
  endfunction

  function automatic bit error_expected(request_flit_t flit);
    if (flit.opcode > 4'd9)
      return 1;
    if (flit.size && flit.address[2:0] != 3'b0)
      return 1;
    if (!flit.size && flit.address[1:0] != 2'b0)
      return 1;
    return 0;
  endfunction

  // Add an operation to a port's queue
  function automatic int submit(int port, int opcode, bit size, logic [43:0] address,
                                logic [63:0] operand, logic [63:0] compare = '0,
                                longint release_cycle = 0, bit background = 0);
    operation_t operation;
    operation.flit = '0;
    operation.flit.opcode = 4'(opcode);
    operation.flit.size = size;
    operation.flit.address = address;
    operation.flit.operand = operand;
    operation.flit.compare = compare;
    submitted[port]++;
    operation.flit.source = 8'(port * 128 + submitted[port] % 127);
    operation.port = port;
    operation.epoch = -1;
    operation.state = STATE_QUEUED;
    operation.chain = 0;
    operation.retries = 0;
    operation.release_cycle = release_cycle;
    operation.sent_cycle = NEVER;
    operation.perform_cycle = NEVER;
    operation.response_cycle = NEVER;
    operation.retry_cycle = NEVER;
    operation.old = '0;
    operation.expect_error = error_expected(operation.flit);
    operation.background = background;
    operations.push_back(operation);
    pending[port].push_back(operations.size() - 1);
    return operations.size() - 1;
  endfunction

  function automatic string describe(int index);
    operation_t o;
    o = operations[index];
    return $sformatf("op %0d port %0d tag %0d opcode %0d size %0d address %h operand %h compare %h state %0d chain %0d sent %0d performed %0d response %0d old %h",
                     index, o.port, o.flit.tag, o.flit.opcode, o.flit.size, o.flit.address,
                     o.flit.operand, o.flit.compare, o.state, o.chain, o.sent_cycle,
                     o.perform_cycle, o.response_cycle, o.old);
  endfunction

  // Close an epoch at a core reset: nothing in flight survives
  function automatic void core_reset_begin(int port);
    for (int index = 0; index < operations.size(); index++) begin
      if (operations[index].port != port)
        continue;
      case (operations[index].state)
        STATE_SENT, STATE_RESENT:     operations[index].state = STATE_LOST;
        STATE_RETRIED, STATE_GRANTED: operations[index].state = STATE_DROPPED;
        default: ;
      endcase
    end
  endfunction

  // Apply one operation to the 64-bit word that holds it
  function automatic logic [63:0] apply_to_word(int index, logic [63:0] word);
    operation_t o;
    logic [63:0] result;
    o = operations[index];
    if (o.flit.size)
      return atomic_result(o.flit.opcode, 1, word, o.flit.operand, o.flit.compare);
    if (o.flit.address[2]) begin
      result = atomic_result(o.flit.opcode, 0, {32'b0, word[63:32]}, o.flit.operand, o.flit.compare);
      return {result[31:0], word[31:0]};
    end
    result = atomic_result(o.flit.opcode, 0, {32'b0, word[31:0]}, o.flit.operand, o.flit.compare);
    return {word[63:32], result[31:0]};
  endfunction

  function automatic logic [63:0] old_of_word(int index, logic [63:0] word);
    operation_t o;
    o = operations[index];
    if (o.flit.size)
      return word;
    return o.flit.address[2] ? {32'b0, word[63:32]} : {32'b0, word[31:0]};
  endfunction

  // Search for an order of one word's operations that the interface permits
  //
  // Lanes are sequences whose order is fixed: lanes 0 and 1 hold the requests
  // of port 0 and port 1 accepted at their first send, in the order they were
  // sent; each resend chain of one port is a lane in resend order; an
  // operation lost at a core reset is a lane of its own and may be left out.
  // Across lanes the order is free, except that an operation sent after
  // another one's response reached the pins follows it. Two requests that
  // reach a slice in one cycle are performed port 0 first, but the cycle in
  // which a request reaches its slice cannot be seen at the pins.
  function automatic bit check_word(int members[$], logic [63:0] start_value, int budget,
                                    output string message);
    int          count;
    int          order[];
    longint      key[];
    int          lane_of[];
    int          lane_start[$];
    int          lane_end[$];
    int          lane_position[];
    int          lane_count;
    int          chain_lane[int];
    int          by_response[];
    int          response_position[];
    bit          taken[];
    int          remaining;
    int          pointer;
    logic [63:0] value;
    int          stack_lane[$];
    bit          stack_forced[$];
    logic [63:0] stack_value[$];
    int          stack_pointer[$];
    int          try_from;
    int          steps;
    int          best_depth;
    int          chosen;
    bit          forced;
    int          position;
    int          index;
    longint      pending_response;
    int          temporary;
    longint      temporary_key;
    int          response_count;

    count = members.size();
    message = "";
    order = new[count];
    key = new[count];
    lane_of = new[count];
    taken = new[count];

    // Assign lanes
    lane_count = 2;
    for (int i = 0; i < count; i++) begin
      operation_t o;
      o = operations[members[i]];
      if (o.state == STATE_LOST) begin
        lane_of[i] = -1;
      end else if (o.chain == 0) begin
        lane_of[i] = o.port;
      end else begin
        if (!chain_lane.exists(o.chain)) begin
          chain_lane[o.chain] = lane_count;
          lane_count++;
        end
        lane_of[i] = chain_lane[o.chain];
      end
    end
    for (int i = 0; i < count; i++) begin
      if (lane_of[i] < 0) begin
        lane_of[i] = lane_count;
        lane_count++;
      end
    end

    // Sort by lane, then by the cycle sent, then by port
    for (int i = 0; i < count; i++) begin
      order[i] = members[i];
      key[i] = (longint'(lane_of[i]) << 44) + (operations[members[i]].perform_cycle << 1)
               + operations[members[i]].port;
    end
    for (int i = 1; i < count; i++) begin
      temporary = order[i];
      temporary_key = key[i];
      position = i - 1;
      while (position >= 0 && key[position] > temporary_key) begin
        order[position + 1] = order[position];
        key[position + 1] = key[position];
        position--;
      end
      order[position + 1] = temporary;
      key[position + 1] = temporary_key;
    end
    lane_position = new[lane_count];
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_start.push_back(count);
      lane_end.push_back(count);
    end
    for (int i = 0; i < count; i++) begin
      int lane;
      lane = int'(key[i] >> 44);
      if (lane_start[lane] == count)
        lane_start[lane] = i;
      lane_end[lane] = i + 1;
    end
    for (int lane = 0; lane < lane_count; lane++)
      lane_position[lane] = lane_start[lane];

    // Order the responded operations by response cycle
    response_count = 0;
    for (int i = 0; i < count; i++)
      if (operations[order[i]].state == STATE_DONE)
        response_count++;
    by_response = new[response_count];
    response_position = new[count];
    response_count = 0;
    for (int i = 0; i < count; i++) begin
      response_position[i] = -1;
      if (operations[order[i]].state == STATE_DONE) begin
        by_response[response_count] = i;
        response_count++;
      end
    end
    for (int i = 1; i < response_count; i++) begin
      temporary = by_response[i];
      position = i - 1;
      while (position >= 0 && operations[order[by_response[position]]].response_cycle
                              > operations[order[temporary]].response_cycle) begin
        by_response[position + 1] = by_response[position];
        position--;
      end
      by_response[position + 1] = temporary;
    end
    for (int i = 0; i < response_count; i++)
      response_position[by_response[i]] = i;

    // Depth-first search over lane heads
    remaining = response_count;
    pointer = 0;
    value = start_value;
    try_from = 0;
    steps = 0;
    best_depth = -1;
    while (1) begin
      steps++;
      if (steps > budget) begin
        message = $sformatf("undecided after %0d steps; %s", budget, message);
        return 0;
      end
      if (remaining == 0)
        return 1;

      pending_response = (pointer < response_count)
                         ? operations[order[by_response[pointer]]].response_cycle : NEVER;
      chosen = -1;
      forced = 0;

      // Take an operation that leaves the value unchanged at once
      if (try_from == 0) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          if (lane_position[lane] >= lane_end[lane])
            continue;
          index = order[lane_position[lane]];
          if (operations[index].state != STATE_DONE)
            continue;
          if (operations[index].perform_cycle > pending_response)
            continue;
          if (operations[index].old != old_of_word(index, value))
            continue;
          if (apply_to_word(index, value) != value)
            continue;
          chosen = lane;
          forced = 1;
          break;
        end
      end
      if (chosen < 0) begin
        for (int lane = try_from; lane < lane_count; lane++) begin
          if (lane_position[lane] >= lane_end[lane])
            continue;
          index = order[lane_position[lane]];
          if (operations[index].perform_cycle > pending_response)
            continue;
          if (operations[index].state == STATE_DONE
              && operations[index].old != old_of_word(index, value))
            continue;
          chosen = lane;
          break;
        end
      end

      if (chosen >= 0) begin
        position = lane_position[chosen];
        index = order[position];
        stack_lane.push_back(chosen);
        stack_forced.push_back(forced);
        stack_value.push_back(value);
        stack_pointer.push_back(pointer);
        value = apply_to_word(index, value);
        taken[position] = 1;
        lane_position[chosen]++;
        if (operations[index].state == STATE_DONE)
          remaining--;
        while (pointer < response_count && taken[by_response[pointer]])
          pointer++;
        try_from = 0;
      end else begin
        if (stack_lane.size() > best_depth) begin
          best_depth = stack_lane.size();
          message = $sformatf("after %0d operations the word holds %h; waiting heads:", best_depth, value);
          for (int lane = 0; lane < lane_count && lane < 6; lane++) begin
            if (lane_position[lane] < lane_end[lane])
              message = {message, " [", describe(order[lane_position[lane]]), "]"};
          end
        end
        if (stack_lane.size() == 0)
          return 0;
        chosen = stack_lane.pop_back();
        forced = stack_forced.pop_back();
        value = stack_value.pop_back();
        pointer = stack_pointer.pop_back();
        lane_position[chosen]--;
        position = lane_position[chosen];
        taken[position] = 0;
        if (operations[order[position]].state == STATE_DONE)
          remaining++;
        try_from = forced ? lane_count : chosen + 1;
      end
    end
    return 0;
  endfunction

  // Check every word touched in one epoch
  function automatic void check_epoch(int which, string label);
    int          words[logic [40:0]][$];
    bit          wide[logic [40:0]];
    int          list[$];
    int          low[$];
    int          high[$];
    string       message;
    int          word_count;
    int          operation_count;
    logic [63:0] start;

    foreach (operations[index]) begin
      operation_t o;
      o = operations[index];
      if (o.epoch != which)
        continue;
      if (o.state != STATE_DONE && o.state != STATE_LOST)
        continue;
      if (o.expect_error)
        continue;
      words[o.flit.address[43:3]].push_back(index);
      if (o.flit.size)
        wide[o.flit.address[43:3]] = 1;
      operation_count++;
    end

    foreach (words[word]) begin
      list = words[word];
      start = start_word({word, 3'b0});
      word_count++;
      if (wide.exists(word)) begin
        if (!check_word(list, start, 400000, message))
          fail($sformatf("%s: no permitted order explains the results at word %h (start %h): %s",
                         label, {word, 3'b0}, start, message));
      end else begin
        low.delete();
        high.delete();
        foreach (list[i])
          if (operations[list[i]].flit.address[2])
            high.push_back(list[i]);
          else
            low.push_back(list[i]);
        if (low.size() > 0 && !check_word(low, start, 400000, message))
          fail($sformatf("%s: no permitted order explains the results at word %h (start %h): %s",
                         label, {word, 3'b0}, start, message));
        if (high.size() > 0 && !check_word(high, start, 400000, message))
          fail($sformatf("%s: no permitted order explains the results at word %h (start %h): %s",
                         label, {word, 3'b100}, start[63:32], message));
      end
    end
    $display("[%0d] %s: %0d operations on %0d words checked", cycle, label, operation_count, word_count);
  endfunction

  // GRANT order against older waiting groups
  //
  // A chain begins with its first RETRY, on either port, and the two response
  // streams are independent, so a GRANT on port p is judged only against a
  // waiting request of another group whose RETRY provably came first: it
  // reached port p before the chain's first RETRY there, and before any
  // request that can belong to the chain was sent on the other port. The
  // chain's requests on the other port are released there by a GRANT that
  // arrives after the slice took the last resend of the group's previous GRANT
  // on port p and before the group's next GRANT on port p; every request
  // released in that window counts, since the pins do not tell which of those
  // GRANTs is the chain's.
  function automatic void check_grant_orders();
    int     record_of[int];
    longint earliest_sent[int];
    longint latest_resend[int];
    bit     unresent[int];
    int     retried_by[2][8][$];
    int     index;
    int     other;
    longint grant;
    longint lower;
    longint upper;
    longint start_floor;
    bit     open_requests;
    grant_record_t passing;
    grant_record_t entry;

    // Records by chain
    foreach (grant_records[position])
      record_of[grant_records[position].chain] = position;

    // Requests answered RETRY, and each chain's send and resend cycles
    foreach (operations[position]) begin
      if (operations[position].retry_cycle == NEVER)
        continue;
      retried_by[operations[position].port][slice_of(operations[position].flit.address)].push_back(position);
      if (operations[position].chain == 0 || !record_of.exists(operations[position].chain))
        continue;
      index = operations[position].chain;
      grant = grant_records[record_of[index]].cycle;
      if (!earliest_sent.exists(index) || operations[position].sent_cycle < earliest_sent[index])
        earliest_sent[index] = operations[position].sent_cycle;
      if (operations[position].perform_cycle == NEVER || operations[position].perform_cycle <= grant)
        unresent[index] = 1;
      else if (!latest_resend.exists(index) || operations[position].perform_cycle > latest_resend[index])
        latest_resend[index] = operations[position].perform_cycle;
    end

    foreach (grant_records[position]) begin
      passing = grant_records[position];
      other = 1 - passing.port;

      // Window on this port
      lower = -1;
      upper = NEVER;
      foreach (grant_records[neighbor]) begin
        entry = grant_records[neighbor];
        if (entry.port != passing.port || entry.slice != passing.slice || entry.group != passing.group
            || entry.epoch != passing.epoch)
          continue;
        if (entry.cycle < passing.cycle) begin
          if (unresent.exists(entry.chain) || !latest_resend.exists(entry.chain)) begin
            if (entry.cycle > lower)
              lower = entry.cycle;
          end else if (latest_resend[entry.chain] > lower)
            lower = latest_resend[entry.chain];
        end
        if (entry.cycle > passing.cycle && entry.cycle < upper)
          upper = entry.cycle;
      end

      // An open window needs the other port to be settled, which a core reset prevents
      if (upper == NEVER) begin
        if (passing.epoch != epoch)
          continue;
        open_requests = 0;
        foreach (retried_by[other][passing.slice][member]) begin
          index = retried_by[other][passing.slice][member];
          if (operations[index].epoch == passing.epoch && operations[index].state == STATE_RETRIED
              && group_of(operations[index].flit.address) == passing.group)
            open_requests = 1;
        end
        foreach (operations[member])
          if (operations[member].port == other && operations[member].epoch == passing.epoch
              && operations[member].state == STATE_SENT
              && slice_of(operations[member].flit.address) == passing.slice
              && group_of(operations[member].flit.address) == passing.group)
            open_requests = 1;
        if (open_requests)
          continue;
      end

      // Earliest send on the other port that can belong to the chain
      start_floor = NEVER;
      foreach (grant_records[neighbor]) begin
        entry = grant_records[neighbor];
        if (entry.port == other && entry.slice == passing.slice && entry.group == passing.group
            && entry.epoch == passing.epoch
            && entry.cycle >= lower && entry.cycle <= upper && earliest_sent.exists(entry.chain)
            && earliest_sent[entry.chain] < start_floor)
          start_floor = earliest_sent[entry.chain];
      end

      // Groups waiting on this port at the GRANT
      foreach (retried_by[passing.port][passing.slice][member]) begin
        index = retried_by[passing.port][passing.slice][member];
        if (operations[index].epoch != passing.epoch
            || group_of(operations[index].flit.address) == passing.group
            || operations[index].retry_cycle >= passing.cycle)
          continue;
        if (operations[index].chain != 0 && grant_records[record_of[operations[index].chain]].cycle < passing.cycle)
          continue;
        if (operations[index].retry_cycle < passing.first_retry && operations[index].retry_cycle <= start_floor) begin
          fail($sformatf({"port %0d: GRANT for slice %0d group %0d in cycle %0d passed group %0d, answered RETRY",
                          " in cycle %0d before any request of the passing chain (first RETRY on this port in",
                          " cycle %0d, earliest send on port %0d %s)"},
                         passing.port, passing.slice, passing.group, passing.cycle,
                         group_of(operations[index].flit.address),
                         operations[index].retry_cycle, passing.first_retry, other,
                         start_floor == NEVER ? "none" : $sformatf("in cycle %0d", start_floor)));
          break;
        end
        if (operations[index].retry_cycle > passing.first_retry)
          cover_point("GRANT ahead of a younger waiting group");
      end
    end
  endfunction

  // RETRY only with no unreserved queue entry free
  //
  // When a new request is decided, every queue entry in use or reserved
  // belongs to another request of its slice that the fabric holds open. That
  // request was accepted and not yet answered, or was granted and not yet
  // resent, or belongs to the oldest waiting group, which reserves at most 8
  // entries. A chain member whose GRANT provably left the slice after the
  // decision holds no entry of its own. On the request's port that is a GRANT
  // after its RETRY. On the other port it is a GRANT after the slice's first
  // flit there for a request sent after the RETRY, because each port carries
  // a slice's flits in order. Requests count as open anywhere from the
  // request's send to its RETRY. When the open requests that do not provably
  // wait, together with the largest chain up to 8, are fewer than
  // QUEUE_ENTRIES, an unreserved entry was free and the request had to be
  // accepted.
  localparam int QUEUE_ENTRIES = 8;

  function automatic void check_retry_rule();
    int     by_slice[8][$];
    int     record_of[int];
    longint grant_of[];
    longint first_flit[];
    longint later_flit[2];
    int     chain_members[16];
    int     largest_chain;
    int     index;
    int     other;
    int     port;
    int     open;
    int     waiting;
    int     bound;
    int     judged;
    int     refused;

    foreach (grant_records[position])
      record_of[grant_records[position].chain] = position;
    grant_of = new[operations.size()];
    first_flit = new[operations.size()];
    foreach (operations[position]) begin
      grant_of[position] = NEVER;
      if (operations[position].chain != 0 && record_of.exists(operations[position].chain))
        grant_of[position] = grant_records[record_of[operations[position].chain]].cycle;
      first_flit[position] = operations[position].retry_cycle < operations[position].response_cycle
                             ? operations[position].retry_cycle : operations[position].response_cycle;
      if (operations[position].sent_cycle != NEVER)
        by_slice[slice_of(operations[position].flit.address)].push_back(position);
    end

    judged = 0;
    refused = 0;
    for (int s = 0; s < 8; s++) begin
      foreach (by_slice[s][member]) begin
        index = by_slice[s][member];
        if (operations[index].retry_cycle == NEVER)
          continue;
        judged++;

        // First flit of the slice on each port for a request sent after the RETRY
        later_flit = '{NEVER, NEVER};
        foreach (by_slice[s][neighbor]) begin
          other = by_slice[s][neighbor];
          if (operations[other].epoch == operations[index].epoch
              && operations[other].sent_cycle > operations[index].retry_cycle
              && first_flit[other] < later_flit[operations[other].port])
            later_flit[operations[other].port] = first_flit[other];
        end

        // Open requests, members that provably wait, and the largest chain
        open = 0;
        waiting = 0;
        chain_members = '{default: 0};
        foreach (by_slice[s][neighbor]) begin
          other = by_slice[s][neighbor];
          if (other == index || operations[other].epoch != operations[index].epoch
              || operations[other].sent_cycle > operations[index].retry_cycle)
            continue;
          if ((operations[other].state == STATE_DONE || operations[other].state == STATE_ERROR)
              && operations[other].response_cycle < operations[index].sent_cycle)
            continue;
          open++;
          if (operations[other].retry_cycle == NEVER)
            continue;
          chain_members[group_of(operations[other].flit.address)]++;
          port = operations[other].port;
          if (grant_of[other] > (port == operations[index].port ? operations[index].retry_cycle : later_flit[port]))
            waiting++;
        end
        largest_chain = 0;
        foreach (chain_members[group])
          if (chain_members[group] > largest_chain)
            largest_chain = chain_members[group];
        bound = open - waiting + (largest_chain < QUEUE_ENTRIES ? largest_chain : QUEUE_ENTRIES);

        if (bound < QUEUE_ENTRIES) begin
          refused++;
          if (refused <= 4)
            fail($sformatf("slice %0d answered RETRY in cycle %0d with an unreserved queue entry free: %0d other requests open, %0d of them waiting for a later GRANT, largest chain %0d, %0d of its own group: %s",
                           s, operations[index].retry_cycle, open, waiting, largest_chain,
                           chain_members[group_of(operations[index].flit.address)], describe(index)));
        end
      end
    end
    if (refused > 4)
      fail($sformatf("%0d RETRY answers in all with an unreserved queue entry free", refused));
    $display("[%0d] %0d RETRY answers judged against the queue entries open", cycle, judged);
  endfunction

  // No RETRY for a hit that is performed at once
  //
  // A new request to a line that is in the buffer, not being filled or
  // evicted, and that no queued miss waits for takes no queue entry and is
  // never answered RETRY. From the pins such a hit is certain when the line's
  // last read before the send returned at least HIT_SETTLE cycles before it,
  // no read of the line follows until the request's own DONE (so the line
  // stayed resident throughout), and every other request to the line that
  // was sent before the decision either had its response before this send or
  // was sent after the fill and never refused.
  localparam int HIT_SETTLE = 32;

  function automatic void check_hit_retry();
    int          by_line[logic [37:0]][$];
    logic [37:0] line;
    longint      begin_cycle;
    longint      sent;
    longint      last_read;
    longint      last_fill;
    int          reads_before;
    int          fills_before;
    longint      decided;
    bit          certain;
    int          judged;
    int          refused;
    int          position;
    operation_t  request;

    foreach (operations[position])
      if (operations[position].sent_cycle != NEVER)
        by_line[operations[position].flit.address[43:6]].push_back(position);

    judged = 0;
    refused = 0;
    foreach (operations[index]) begin
      request = operations[index];
      if (request.sent_cycle == NEVER || request.expect_error || request.state != STATE_DONE)
        continue;
      line = request.flit.address[43:6];
      sent = request.sent_cycle;
      decided = request.retry_cycle != NEVER ? request.retry_cycle : request.response_cycle;
      begin_cycle = epoch_begin.exists(request.epoch) ? epoch_begin[request.epoch] : 0;
      if (!read_cycles.exists(line))
        continue;

      // Last read before the send, and none after it until the DONE
      last_read = -1;
      reads_before = 0;
      certain = 1;
      foreach (read_cycles[line][read]) begin
        if (read_cycles[line][read] < begin_cycle)
          continue;
        if (read_cycles[line][read] < sent) begin
          last_read = read_cycles[line][read];
          reads_before++;
        end else if (read_cycles[line][read] <= request.response_cycle) begin
          certain = 0;
        end
      end
      if (!certain || last_read < 0)
        continue;

      // Every read of the epoch returned well before the send
      last_fill = -1;
      fills_before = 0;
      if (fill_cycles.exists(line))
        foreach (fill_cycles[line][fill]) begin
          if (fill_cycles[line][fill] < begin_cycle || fill_cycles[line][fill] >= sent)
            continue;
          if (fill_cycles[line][fill] + HIT_SETTLE > sent)
            certain = 0;
          fills_before++;
          last_fill = fill_cycles[line][fill];
        end
      if (!certain || fills_before != reads_before || last_fill < last_read)
        continue;

      // Other requests to the line neither wait nor are being filled for
      foreach (by_line[line][member]) begin
        position = by_line[line][member];
        if (position == index || operations[position].epoch != request.epoch
            || operations[position].sent_cycle > decided)
          continue;
        if ((operations[position].state == STATE_DONE || operations[position].state == STATE_ERROR)
            && operations[position].response_cycle < sent)
          continue;
        if (operations[position].retry_cycle == NEVER && operations[position].sent_cycle > last_fill + HIT_SETTLE)
          continue;
        certain = 0;
        break;
      end
      if (!certain)
        continue;

      judged++;
      if (request.retry_cycle == NEVER)
        continue;
      refused++;
      if (refused <= 4)
        fail($sformatf("slice %0d answered RETRY in cycle %0d to a hit on a resident line (filled in cycle %0d, no request to it waiting): %s",
                       slice_of(request.flit.address), request.retry_cycle, last_fill, describe(index)));
    end
    if (refused > 4)
      fail($sformatf("%0d RETRY answers in all to hits on resident lines", refused));
    $display("[%0d] %0d new requests judged certain hits on resident lines, %0d of them answered RETRY",
             cycle, judged, refused);
    if (judged > 0)
      cover_point("certain hit judged for RETRY");
  endfunction

  // Lines of a granted chain stay resident until its last resend
  //
  // Before a GRANT the walk fills and locks the lines of the records that the
  // chain holds when the walk starts, and the locks hold until the last
  // resend of the grant has arrived. Members that join later are released
  // without being read, so only members whose records certainly exist at the
  // start are judged. These are the chain's first member, when no request of
  // the group on the other port can have been refused before it, and every
  // member whose RETRY reached the pins before the send of the last resend on
  // this port of the group's earlier GRANTs, since the walk starts only once
  // those resends have arrived. No line of a judged member is read from
  // memory between the GRANT at the pins and the send of the chain's last
  // resend. A resend's response does not bound the locks, because on a port
  // whose response credits come slowly it can reach the pins long after they
  // were released. The locks cover at most LINES - 16 lines at a time, so a
  // chain is judged only when the lines of every request of its slice that
  // was answered RETRY and still open meanwhile fit that budget. Chains with
  // a resend that fails its record check are left out, since such a resend
  // can end the grant early.
  localparam int LOCK_BUDGET = 40 - 16;

  function automatic void check_grant_prefetch();
    int     members[$];
    int     certain[$];
    int     retried_by_slice[8][$];
    int     record_of[int];
    bit     open_lines[logic [37:0]];
    bit     chain_lines[logic [37:0]];
    bit     skip;
    bit     first_certain;
    int     index;
    int     first;
    int     last;
    int     judged;
    int     judged_members;
    longint earlier_resend;
    logic [37:0] line;
    grant_record_t record;

    foreach (grant_records[position])
      record_of[grant_records[position].chain] = position;
    foreach (operations[position])
      if (operations[position].retry_cycle != NEVER)
        retried_by_slice[slice_of(operations[position].flit.address)].push_back(position);

    judged = 0;
    judged_members = 0;
    foreach (grant_records[position]) begin
      record = grant_records[position];
      members.delete();
      skip = 0;
      foreach (retried_by_slice[record.slice][member]) begin
        index = retried_by_slice[record.slice][member];
        if (operations[index].chain != record.chain)
          continue;
        if (operations[index].expect_error || operations[index].state != STATE_DONE)
          skip = 1;
        members.push_back(index);
      end
      if (skip || members.size() < 2)
        continue;

      open_lines.delete();
      foreach (retried_by_slice[record.slice][member]) begin
        index = retried_by_slice[record.slice][member];
        if (operations[index].epoch == record.epoch && operations[index].retry_cycle <= record.cycle
            && operations[index].response_cycle >= record.first_retry)
          open_lines[operations[index].flit.address[43:6]] = 1;
      end
      if (open_lines.size() > LOCK_BUDGET)
        continue;

      // First member, unless the other port may hold an earlier one
      first = members[0];
      foreach (members[member])
        if (operations[members[member]].retry_cycle < operations[first].retry_cycle)
          first = members[member];
      first_certain = 1;
      earlier_resend = -1;
      foreach (retried_by_slice[record.slice][member]) begin
        index = retried_by_slice[record.slice][member];
        if (operations[index].epoch != record.epoch
            || group_of(operations[index].flit.address) != record.group)
          continue;
        if (operations[index].port != record.port) begin
          if (operations[index].sent_cycle <= operations[first].retry_cycle
              && !(operations[index].chain != 0
                   && grant_records[record_of[operations[index].chain]].cycle < operations[first].sent_cycle))
            first_certain = 0;
        end else if (operations[index].chain != 0 && operations[index].chain != record.chain
                     && grant_records[record_of[operations[index].chain]].cycle < record.cycle
                     && operations[index].perform_cycle != NEVER
                     && operations[index].perform_cycle > earlier_resend) begin
          earlier_resend = operations[index].perform_cycle;
        end
      end

      // Members whose records the walk certainly reads
      certain.delete();
      foreach (members[member])
        if ((members[member] == first && first_certain) || operations[members[member]].retry_cycle < earlier_resend)
          certain.push_back(members[member]);
      if (certain.size() == 0)
        continue;

      last = members[0];
      foreach (members[member])
        if (operations[members[member]].perform_cycle > operations[last].perform_cycle)
          last = members[member];
      chain_lines.delete();
      foreach (certain[member]) begin
        index = certain[member];
        line = operations[index].flit.address[43:6];
        if (chain_lines.exists(line) || !read_cycles.exists(line))
          continue;
        chain_lines[line] = 1;
        foreach (read_cycles[line][read])
          if (read_cycles[line][read] > record.cycle && read_cycles[line][read] <= operations[last].perform_cycle)
            fail($sformatf("port %0d: line %h of slice %0d group %0d read from memory in cycle %0d, after the GRANT in cycle %0d and before the chain's last resend in cycle %0d: %s",
                           record.port, {line, 6'b0}, record.slice, record.group, read_cycles[line][read],
                           record.cycle, operations[last].perform_cycle, describe(index)));
      end
      judged++;
      judged_members += certain.size();
    end
    $display("[%0d] %0d chains judged for lines read after their GRANT, %0d members certainly read by the walk",
             cycle, judged, judged_members);
    if (judged > 0)
      cover_point("chain lines resident after GRANT");
  endfunction

endpackage
