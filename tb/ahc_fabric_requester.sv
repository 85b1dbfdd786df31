// Fabric requester of one port

module ahc_fabric_requester
  import ahc_reference_pkg::*;
(
  input  int           PORT,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         req_valid,
  output logic [191:0] req_flit,
  input  logic         req_credit,
  input  logic         rsp_valid,
  input  logic [95:0]  rsp_flit,
  output logic         rsp_credit
);

  // Tag owners: an operation index, or one of these markers
  localparam int TAG_FREE      = -1;
  localparam int TAG_BAD       = -2;
  localparam int TAG_UNCREDITED = -3;

  int            tag_owner[64];
  int            bad_resends[64];
  logic [43:0]   bad_address[64];
  int            retried[$];
  int            resend_queue[$];
  int            held_resends[$];
  int            hold_count;
  longint        resend_release;
  int            next_tag;
  int            occupancy;
  int            credit_backlog;
  int            credit_next;
  int            credits_held;
  int            drain_timer;
  bit            in_reset;
  int            reset_cycles;
  longint        reset_rise_cycle;
  bit            waiting_first_credit;
  bit            response_credits_started;
  int            zero_credit_cycles;
  request_flit_t special_flit[$];
  bit            special_uncredited[$];

  initial begin
    req_valid = 0;
    req_flit = '0;
    rsp_credit = 0;
    in_reset = 0;
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = TAG_FREE;
      bad_resends[tag] = 0;
    end
  end

  // Queue a flit that is not an operation: a bad resend, or a flit sent without a credit
  function automatic void send_special(request_flit_t flit, bit uncredited);
    special_flit.push_back(flit);
    special_uncredited.push_back(uncredited);
    special_pending[PORT]++;
  endfunction

  function automatic int free_tag_count();
    int count;
    count = 0;
    for (int tag = 0; tag < 64; tag++)
      if (tag_owner[tag] == TAG_FREE)
        count++;
    return count;
  endfunction

  function automatic int allocate_tag();
    for (int step = 0; step < 64; step++) begin
      int tag;
      tag = lowest_tag[PORT] ? step : (next_tag + step) % 64;
      if (tag_owner[tag] == TAG_FREE) begin
        next_tag = (tag + 1) % 64;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int owner_of(int tag);
    return tag_owner[tag];
  endfunction

  // Hold back the last resends of the next GRANT
  function automatic void hold_resends(int count);
    hold_count = count;
  endfunction

  // Send the held resends ahead of any other resend
  function automatic void release_resends();
    while (held_resends.size() > 0)
      resend_queue.push_front(held_resends.pop_back());
  endfunction

  function automatic int held_resend_count();
    return held_resends.size();
  endfunction

  // Mark the 32-bit words that an operation may dirty
  function automatic void touch(request_flit_t flit);
    if (error_expected(flit))
      return;
    touched_words[flit.address[43:2]] = 1;
    if (flit.size)
      touched_words[{flit.address[43:3], 1'b1}] = 1;
  endfunction

  // Drop everything at a core reset
  function automatic void clear_state();
    core_reset_begin(PORT);
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = TAG_FREE;
      bad_resends[tag] = 0;
    end
    retried.delete();
    resend_queue.delete();
    held_resends.delete();
    hold_count = 0;
    occupancy = 0;
    credit_backlog = 0;
    credit_next = 0;
    credits_held = 0;
    drain_timer = 0;
    request_credits[PORT] = 0;
    outstanding[PORT] = 0;
  endfunction

  function automatic void check_common(response_flit_t response, logic [43:0] address, string kind);
    if (response.slice != slice_of(address))
      fail($sformatf("port %0d %s tag %0d: slice %0d, address %h hashes to %0d",
                     PORT, kind, response.tag, response.slice, address, slice_of(address)));
    if (response.group != group_of(address))
      fail($sformatf("port %0d %s tag %0d: group %0d, address %h is in group %0d",
                     PORT, kind, response.tag, response.group, address, group_of(address)));
    if (response.reserved != '0)
      fail($sformatf("port %0d %s tag %0d: reserved bits %h", PORT, kind, response.tag, response.reserved));
  endfunction

  // Handle one response flit
  function automatic void receive(response_flit_t response);
    int index;
    int tag;
    int matched;
    int held[$];
    longint first_retry;
    tag = response.tag;
    case (int'(response.kind))
      KIND_DONE, KIND_ERROR: begin
        index = tag_owner[tag];
        if (response.kind == 2'(KIND_ERROR) && bad_resends[tag] > 0
            && index >= 0 && operations[index].state != STATE_RESENT) begin
          bad_resends[tag]--;
          outstanding[PORT]--;
          check_common(response, bad_address[tag], "ERROR");
          if (response.old != '0)
            fail($sformatf("port %0d ERROR tag %0d: old %h, expected 0", PORT, tag, response.old));
          done_count[response.slice]++;
          if (verbose)
            $display("[%0d] port %0d ERROR for a bad resend of tag %0d", cycle, PORT, tag);
          cover_point("bad resend answered ERROR");
          return;
        end
        if (index == TAG_BAD) begin
          tag_owner[tag] = TAG_FREE;
          outstanding[PORT]--;
          check_common(response, bad_address[tag], "ERROR");
          if (response.kind != 2'(KIND_ERROR))
            fail($sformatf("port %0d tag %0d: DONE for a resend without a record, expected ERROR", PORT, tag));
          if (response.old != '0)
            fail($sformatf("port %0d ERROR tag %0d: old %h, expected 0", PORT, tag, response.old));
          done_count[response.slice]++;
          if (verbose)
            $display("[%0d] port %0d ERROR for a resend without record, tag %0d", cycle, PORT, tag);
          cover_point("resend without record answered ERROR");
          return;
        end
        if (index == TAG_UNCREDITED) begin
          fail($sformatf("port %0d tag %0d: response to a flit sent without a credit", PORT, tag));
          return;
        end
        if (index == TAG_FREE) begin
          fail($sformatf("port %0d: %s for tag %0d, which has no request outstanding",
                         PORT, response.kind == 2'(KIND_DONE) ? "DONE" : "ERROR", tag));
          return;
        end
        if (operations[index].state != STATE_SENT && operations[index].state != STATE_RESENT) begin
          fail($sformatf("port %0d tag %0d: final response while the request waits for GRANT: %s",
                         PORT, tag, describe(index)));
          return;
        end
        check_common(response, operations[index].flit.address,
                     response.kind == 2'(KIND_DONE) ? "DONE" : "ERROR");
        if (response.source != operations[index].flit.source)
          fail($sformatf("port %0d tag %0d: source %h, sent %h", PORT, tag, response.source,
                         operations[index].flit.source));
        operations[index].response_cycle = cycle;
        operations[index].old = response.old;
        if (response.kind == 2'(KIND_ERROR)) begin
          operations[index].state = STATE_ERROR;
          if (response.old != '0)
            fail($sformatf("port %0d ERROR tag %0d: old %h, expected 0", PORT, tag, response.old));
          if (!operations[index].expect_error)
            fail($sformatf("port %0d: ERROR for a valid request: %s", PORT, describe(index)));
        end else begin
          operations[index].state = STATE_DONE;
          if (operations[index].expect_error)
            fail($sformatf("port %0d: DONE for a request that must be answered ERROR: %s", PORT, describe(index)));
          if (!operations[index].flit.size && response.old[63:32] != '0)
            fail($sformatf("port %0d: 32-bit old value not zero-extended: %s", PORT, describe(index)));
        end
        done_count[response.slice]++;
        tag_owner[tag] = TAG_FREE;
        outstanding[PORT]--;
        if (verbose)
          $display("[%0d] port %0d response %s", cycle, PORT, describe(index));
      end

      KIND_RETRY: begin
        index = tag_owner[tag];
        if (index < 0) begin
          fail($sformatf("port %0d: RETRY for tag %0d, which has no request outstanding", PORT, tag));
          return;
        end
        check_common(response, operations[index].flit.address, "RETRY");
        if (response.source != operations[index].flit.source)
          fail($sformatf("port %0d RETRY tag %0d: source %h, sent %h", PORT, tag, response.source,
                         operations[index].flit.source));
        if (response.old != '0)
          fail($sformatf("port %0d RETRY tag %0d: old %h, expected 0", PORT, tag, response.old));
        if (operations[index].state == STATE_RESENT) begin
          fail($sformatf("port %0d: RETRY for a resent request: %s", PORT, describe(index)));
          return;
        end
        if (operations[index].state != STATE_SENT) begin
          fail($sformatf("port %0d: RETRY for a request in state %0d: %s", PORT,
                         operations[index].state, describe(index)));
          return;
        end
        operations[index].state = STATE_RETRIED;
        operations[index].retries++;
        operations[index].retry_cycle = cycle;
        retried.push_back(index);
        retry_count[response.slice]++;
        if (verbose)
          $display("[%0d] port %0d RETRY slice %0d group %0d tag %0d", cycle, PORT, response.slice, response.group, tag);
        if (occupancy > 1)
          cover_point("RETRY on a congested response port");
      end

      KIND_GRANT: begin
        if (response.tag != '0 || response.source != '0 || response.old != '0 || response.reserved != '0)
          fail($sformatf("port %0d GRANT slice %0d group %0d: tag %0d source %h old %h reserved %h, expected zeros",
                         PORT, response.slice, response.group, response.tag, response.source,
                         response.old, response.reserved));
        grant_count[PORT][response.slice]++;
        grant_cycle[PORT][response.slice][response.group] = cycle;
        grant_reads_outstanding[PORT][response.slice][response.group] = reads_pending;
        matched = 0;
        first_retry = NEVER;
        for (int position = 0; position < retried.size(); position++) begin
          index = retried[position];
          if (slice_of(operations[index].flit.address) == response.slice
              && group_of(operations[index].flit.address) == response.group) begin
            if (operations[index].retry_cycle < first_retry)
              first_retry = operations[index].retry_cycle;
            operations[index].state = STATE_GRANTED;
            operations[index].chain = next_chain;
            resend_queue.push_back(index);
            retried.delete(position);
            position--;
            matched++;
          end
        end
        if (verbose)
          $display("[%0d] port %0d GRANT slice %0d group %0d releases %0d requests as chain %0d",
                   cycle, PORT, response.slice, response.group, matched, next_chain);
        grant_records.push_back('{port: PORT, slice: int'(response.slice), group: int'(response.group),
                                   epoch: epoch, chain: next_chain, cycle: cycle, first_retry: first_retry});
        next_chain++;
        if (matched == 0)
          fail($sformatf("port %0d: GRANT for slice %0d group %0d, but no request of that group waits for one",
                         PORT, response.slice, response.group));
        if (matched > 8)
          cover_point("GRANT of more than 8 requests on one port");
        // Hold the last resends of this GRANT if asked; resends held from an
        // earlier GRANT go ahead of this one's
        held = '{};
        for (int position = 0; position < hold_count && position < matched; position++)
          held.push_front(resend_queue.pop_back());
        hold_count = 0;
        if (held_resends.size() > 0) begin
          release_resends();
          cover_point("held resends released by a later GRANT");
        end
        held_resends = held;
        if (occupancy > 1)
          cover_point("GRANT on a congested response port");
        resend_release = cycle + resend_delay[PORT];
      end
    endcase
  endfunction

  // Sample, answer and send once per cycle
  always @(negedge core_clk) begin
    request_flit_t flit;
    int            index;
    int            tag;
    bit            sent;

    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_cycles = 0;
        clear_state();
      end
      reset_cycles++;
      // Outputs hold their reset values from the fourth rising edge after the pin fell
      if (reset_cycles > RESET_EFFECT_EDGES && requester_active[PORT]) begin
        if (req_credit)
          fail($sformatf("port %0d: request credit while the core is in reset", PORT));
        if (rsp_valid)
          fail($sformatf("port %0d: response while the core is in reset", PORT));
      end
      rsp_credit = 0;
      req_valid = 0;
      // A flit in reset is sent once the reset has taken effect
      if (special_flit.size() > 0 && special_uncredited[0] && reset_cycles > RESET_EFFECT_EDGES) begin
        req_valid = 1;
        req_flit = special_flit.pop_front();
        void'(special_uncredited.pop_front());
        special_pending[PORT]--;
        tag = allocate_tag();
        req_flit[182:177] = 6'(tag);
        tag_owner[tag] = TAG_UNCREDITED;
        cover_point("flit sent during core reset");
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_rise_cycle = cycle;
        waiting_first_credit = 1;
        response_credits_started = 0;
      end

      if (requester_active[PORT]) begin
        // Responses
        if (rsp_valid) begin
          credits_held--;
          if (credits_held < 0) begin
            fail($sformatf("port %0d: response flit sent without a response credit", PORT));
            credits_held = 0;
          end
          occupancy++;
          receive(response_flit_t'(rsp_flit));
        end

        // Response buffer drain and credit return
        if (delayed_credit[PORT]) begin
          credit_backlog += credit_next;
          credit_next = 0;
        end
        if (drain_interval[PORT] == 0) begin
          credit_next += occupancy;
          occupancy = 0;
        end else begin
          drain_timer++;
          if (drain_timer >= drain_interval[PORT] && occupancy > 0) begin
            occupancy--;
            credit_next++;
            drain_timer = 0;
          end
        end
        if (!delayed_credit[PORT]) begin
          credit_backlog += credit_next;
          credit_next = 0;
        end
        rsp_credit = 0;
        if (credit_backlog > 0 && response_credits_started) begin
          rsp_credit = 1;
          credit_backlog--;
          credits_held++;
        end

        // Next request flit
        sent = 0;
        if (request_credits[PORT] == 0)
          zero_credit_cycles++;
        else
          zero_credit_cycles = 0;
        if (special_flit.size() > 0 && special_uncredited[0]) begin
          if (zero_credit_cycles >= 4) begin
            tag = allocate_tag();
            if (tag >= 0) begin
              flit = special_flit.pop_front();
              void'(special_uncredited.pop_front());
              special_pending[PORT]--;
              flit.tag = 6'(tag);
              tag_owner[tag] = TAG_UNCREDITED;
              sent = 1;
              cover_point("flit sent without a credit");
            end
          end
        end
        if (!sent && request_credits[PORT] > 0) begin
          if (resend_queue.size() > 0 && cycle >= resend_release) begin
            index = resend_queue.pop_front();
            flit = operations[index].flit;
            flit.retry = 1;
            operations[index].state = STATE_RESENT;
            operations[index].perform_cycle = cycle;
            if (verbose)
              $display("[%0d] port %0d resend %s", cycle, PORT, describe(index));
            sent = 1;
          end else if (special_flit.size() > 0 && !special_uncredited[0]) begin
            flit = special_flit.pop_front();
            void'(special_uncredited.pop_front());
            special_pending[PORT]--;
            tag = flit.tag;
            bad_address[tag] = flit.address;
            if (tag_owner[tag] == TAG_FREE)
              tag_owner[tag] = TAG_BAD;
            else
              bad_resends[tag]++;
            outstanding[PORT]++;
            sent = 1;
          end else if (pending[PORT].size() > 0
                       && operations[pending[PORT][0]].release_cycle <= cycle
                       && outstanding[PORT] < tag_limit[PORT]) begin
            tag = allocate_tag();
            if (tag >= 0) begin
              index = pending[PORT].pop_front();
              operations[index].flit.tag = 6'(tag);
              operations[index].epoch = epoch;
              operations[index].state = STATE_SENT;
              operations[index].sent_cycle = cycle;
              operations[index].perform_cycle = cycle;
              tag_owner[tag] = index;
              outstanding[PORT]++;
              flit = operations[index].flit;
              touch(flit);
              sent = 1;
            end
          end
          if (sent)
            request_credits[PORT]--;
        end

        // Take a credit returned in this cycle, usable from the next
        if (req_credit) begin
          request_credits[PORT]++;
          if (request_credits[PORT] > 8)
            fail($sformatf("port %0d: %0d request credits held, the buffer has 8", PORT, request_credits[PORT]));
          if (waiting_first_credit) begin
            waiting_first_credit = 0;
            first_credit_cycle[PORT] = cycle;
            if (cycle - reset_rise_cycle > RESET_END_EDGES + FIRST_CREDIT_CYCLES)
              fail($sformatf("port %0d: first request credit %0d cycles after core_rst_n rose, the reset ends %0d cycles after it and the credit may follow %0d cycles later",
                             PORT, cycle - reset_rise_cycle, RESET_END_EDGES, FIRST_CREDIT_CYCLES));
            // Response credits start after the first request credit, since
            // the cluster can lose pulses before it
            response_credits_started = 1;
            credit_backlog = response_depth[PORT];
          end
        end
        if (waiting_first_credit && cycle - reset_rise_cycle > RESET_END_EDGES + FIRST_CREDIT_CYCLES) begin
          waiting_first_credit = 0;
          fail($sformatf("port %0d: no request credit within %0d cycles after core_rst_n rose",
                         PORT, RESET_END_EDGES + FIRST_CREDIT_CYCLES));
        end

        if (sent) begin
          req_valid = 1;
          req_flit = flit;
        end else begin
          req_valid = 0;
          for (int word = 0; word < 6; word++)
            req_flit[word*32 +: 32] = random_word(STREAM_REQUESTER + PORT);
        end
      end else begin
        req_valid = 0;
        rsp_credit = 0;
      end
    end
  end

endmodule
