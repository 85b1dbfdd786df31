// Slice ingress FIFO and resend record check

module ahc_slice_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req0_valid,
  input  logic [191:0] req0_flit,
  input  logic         req1_valid,
  input  logic [191:0] req1_flit,
  output logic         req_credit,

  output logic         head_valid,
  output logic [191:0] head_flit,
  output logic         head_port,
  output logic         head_checked,
  output logic         head_record_live,
  output logic         head_record_match,
  output logic         head_record_gen,
  output logic [3:0]   head_record_group,
  input  logic         pop,
  output logic         next_valid,
  output logic [35:0]  next_key,

  output logic         check_read,
  output logic [6:0]   check_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  record_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         record_write,

  input  logic         invalidate,
  input  logic [6:0]   invalidate_address
);

  localparam int DEPTH = 8;

  logic [191:0] entry_flit [DEPTH];
  logic [DEPTH-1:0] entry_port;
  logic [DEPTH-1:0] checked;
  logic [DEPTH-1:0] record_live;
  logic [DEPTH-1:0] record_match;
  logic [DEPTH-1:0] record_gen;
  logic [3:0]       record_group [DEPTH];
  logic [DEPTH-1:0] in_flight;
  logic [DEPTH-1:0] poisoned;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  logic [DEPTH-1:0] write_entry;
  logic [DEPTH-1:0] write_from_1;
  logic [DEPTH-1:0] occupied;
  logic [1:0] accepted;
  logic [2:0] slot_1;

  logic       check_pending;
  logic [2:0] check_index;
  logic       check_found;
  logic [2:0] check_pick;

  logic       invalidate_q;
  logic [6:0] invalidate_address_q;

  logic [127:0] record_valid;
  logic         record_write_q;
  logic [6:0]   check_record_address;

  // Place the two buses, port 0 first
  always_comb begin
    write_entry = '0;
    write_from_1 = '0;
    accepted = 2'd0;
    slot_1 = write_pointer;
    if (req0_valid && count < 4'(DEPTH)) begin
      write_entry[write_pointer] = 1'b1;
      accepted = 2'd1;
      slot_1 = write_pointer + 3'd1;
    end
    if (req1_valid && (count + {2'b0, accepted}) < 4'(DEPTH)) begin
      write_entry[slot_1] = 1'b1;
      write_from_1[slot_1] = 1'b1;
      accepted = accepted + 2'd1;
    end
  end

  // Store the flits under gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         gated_clk;
    logic [191:0] flit_q;

    ahc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_q <= write_from_1[i] ? req1_flit : req0_flit;
    end

    assign entry_flit[i] = flit_q;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      req_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, accepted};
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {2'b0, accepted} - {3'b0, pop};
      req_credit <= pop;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      occupied[i] = 3'(i - int'(read_pointer)) < count[2:0] || count[3];
  end

  // Find the oldest resend that still needs its record
  always_comb begin
    check_found = 1'b0;
    check_pick = read_pointer;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (occupied[3'(read_pointer + 3'(k))] && !checked[3'(read_pointer + 3'(k))] &&
          !in_flight[3'(read_pointer + 3'(k))]) begin
        check_found = 1'b1;
        check_pick = 3'(read_pointer + 3'(k));
      end
    end
  end

  assign check_read = check_found;
  assign check_address = {entry_port[check_pick], entry_flit[check_pick][182:177]};
  assign check_record_address = {entry_port[check_index], entry_flit[check_index][182:177]};

  // Keep the record check results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= '0;
      record_live <= '0;
      record_match <= '0;
      record_gen <= '0;
      for (int i = 0; i < DEPTH; i++)
        record_group[i] <= '0;
      in_flight <= '0;
      poisoned <= '0;
      entry_port <= '0;
      check_pending <= 1'b0;
      check_index <= '0;
      invalidate_q <= 1'b0;
      invalidate_address_q <= '0;
      record_valid <= '0;
      record_write_q <= 1'b0;
    end else begin
      invalidate_q <= invalidate;
      invalidate_address_q <= invalidate_address;
      record_write_q <= record_write;

      // The macro keeps its contents through a core reset, so the valid bits
      // of the records are held here, in flops that the reset clears. A record
      // is written or consumed only for the head, whose record address is
      // invalidate_address, and its bit follows a cycle later, off the
      // decision path.
      if (record_write_q || invalidate_q)
        record_valid[invalidate_address_q] <= record_write_q;

      check_pending <= check_found;
      check_index <= check_pick;

      if (check_found)
        in_flight[check_pick] <= 1'b1;

      if (check_pending) begin
        checked[check_index] <= 1'b1;
        in_flight[check_index] <= 1'b0;
        record_live[check_index] <= record_valid[check_record_address] && !poisoned[check_index];
        record_match[check_index] <= record_data[43:6] == entry_flit[check_index][48:11];
        record_gen[check_index] <= record_data[1];
        record_group[check_index] <= record_data[5:2];
      end

      // Drop a match whose record is being consumed
      for (int i = 0; i < DEPTH; i++) begin
        if ((invalidate && invalidate_address == {entry_port[i], entry_flit[i][182:177]}) ||
            (invalidate_q && invalidate_address_q == {entry_port[i], entry_flit[i][182:177]})) begin
          poisoned[i] <= 1'b1;
          record_live[i] <= 1'b0;
        end
      end

      for (int i = 0; i < DEPTH; i++) begin
        if (write_entry[i]) begin
          entry_port[i] <= write_from_1[i];
          checked[i] <= write_from_1[i] ? !req1_flit[191] : !req0_flit[191];
          record_live[i] <= 1'b0;
          in_flight[i] <= 1'b0;
          poisoned[i] <= 1'b0;
        end
      end
    end
  end

  // Keep a copy of the head's control fields in its own register, so that the
  // lookup and the decision start from flops rather than from the entry
  // multiplexer. It loads the next stored entry on a pop, or the arriving flit
  // when no other entry is stored. Operand, compare and source are read from the
  // entry, because they only pass into the pipeline.
  logic         head_enable;
  logic         head_clk;
  logic [2:0]   next_pointer;
  logic [55:0]  head_fields_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [191:0] arriving_flit;
  logic [191:0] next_flit;
  // verilator lint_on UNUSEDSIGNAL

  assign arriving_flit = req0_valid ? req0_flit : req1_flit;
  assign next_flit = entry_flit[next_pointer];
  logic         head_port_q;

  assign next_pointer = read_pointer + 3'd1;
  assign head_enable = count == 4'd0 ? accepted != 2'd0 : pop;

  ahc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count >= 4'd2) begin
      head_fields_q <= {next_flit[191], next_flit[182:177], next_flit[48:0]};
      head_port_q <= entry_port[next_pointer];
    end else begin
      head_fields_q <= {arriving_flit[191], arriving_flit[182:177], arriving_flit[48:0]};
      head_port_q <= !req0_valid;
    end
  end

  // Keep the line tag and half of the entry behind the head, so that the lookup
  // can work one request ahead while the head is being decided.
  logic        next_enable;
  logic        next_clk;
  logic [2:0]  after_pointer;
  logic [35:0] first_key;
  logic [35:0] next_key_q;

  assign after_pointer = read_pointer + 3'd2;
  assign first_key = req0_valid ? {req0_flit[48:14], req0_flit[10]} : {req1_flit[48:14], req1_flit[10]};
  assign next_enable = pop || count < 4'd2;

  ahc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_enable),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (pop && count >= 4'd3)
      next_key_q <= {entry_flit[after_pointer][48:14], entry_flit[after_pointer][10]};
    else if (count == {3'b0, pop} + 4'd1)
      next_key_q <= first_key;
    else
      next_key_q <= {req1_flit[48:14], req1_flit[10]};
  end

  assign next_valid = count >= 4'd2;
  assign next_key = next_key_q;
  assign head_valid = count != 4'd0;
  assign head_flit = {head_fields_q[55], entry_flit[read_pointer][190:183], head_fields_q[54:49],
                      entry_flit[read_pointer][176:49], head_fields_q[48:0]};
  assign head_port = head_port_q;
  assign head_checked = checked[read_pointer];
  assign head_record_live = record_live[read_pointer];
  assign head_record_match = record_match[read_pointer];
  assign head_record_gen = record_gen[read_pointer];
  assign head_record_group = record_group[read_pointer];

endmodule
