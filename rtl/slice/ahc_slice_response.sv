// Response queues and output register

module ahc_slice_response (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,

  input  logic        in_valid,
  input  logic [1:0]  in_ports,
  input  logic [1:0]  in_kind,
  input  logic [5:0]  in_tag,
  input  logic [7:0]  in_source,
  input  logic [63:0] in_old,
  input  logic [3:0]  in_group,
  input  logic        in_holds,

  input  logic        rsp0_credit,
  input  logic        rsp1_credit,

  output logic        rsp_valid,
  output logic        rsp_port,
  output logic [95:0] rsp_flit,
  output logic        sent_holds,
  output logic [1:0]  sent_kind
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 85;

  logic [WIDTH-1:0] in_entry;
  logic [WIDTH-1:0] queue_q [2][DEPTH];
  logic [1:0] read_pointer [2];
  logic [1:0] write_pointer [2];
  logic [2:0] count [2];
  logic [2:0] credits [2];
  logic [1:0] credit_q;
  logic       round_robin;

  logic [1:0] has_flit;
  logic [1:0] can_send;
  logic       send;
  logic       pick;
  logic [1:0] enqueue;
  logic [WIDTH-1:0] out_entry;

  assign in_entry = {in_holds, in_group, in_old, in_source, in_tag, in_kind};

  // Capture the credit pulses
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= '0;
    else
      credit_q <= {rsp1_credit, rsp0_credit};
  end

  // Choose a port that holds a flit and a credit. A returned credit is spent
  // from credit_q, a cycle before the counter adds it, so that the 4 credits
  // cover the 4-cycle loop through the merge input.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      has_flit[p] = count[p] != 3'd0 || (in_valid && in_ports[p]);
      can_send[p] = has_flit[p] && (credits[p] != 3'd0 || credit_q[p]);
    end
    send = |can_send;
    if (&can_send)
      pick = round_robin;
    else
      pick = can_send[1];
    out_entry = count[pick] != 3'd0 ? queue_q[pick][read_pointer[pick]] : in_entry;
    for (int p = 0; p < 2; p++)
      enqueue[p] = in_valid && in_ports[p] && !(send && pick == 1'(p) && count[p] == 3'd0);
  end

  // Store flits that wait for their port
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             gated_clk;
      logic [WIDTH-1:0] data_q;

      ahc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue[p] && write_pointer[p] == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= in_entry;
      end

      assign queue_q[p][i] = data_q;
    end
  end

  // Update pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        read_pointer[p] <= '0;
        write_pointer[p] <= '0;
        count[p] <= '0;
        credits[p] <= 3'(DEPTH);
      end
      round_robin <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic dequeue;
        logic spend;
        dequeue = send && pick == 1'(p) && count[p] != 3'd0;
        spend = send && pick == 1'(p);
        if (enqueue[p])
          write_pointer[p] <= write_pointer[p] + 2'd1;
        if (dequeue)
          read_pointer[p] <= read_pointer[p] + 2'd1;
        count[p] <= count[p] + {2'b0, enqueue[p]} - {2'b0, dequeue};
        credits[p] <= credits[p] + {2'b0, credit_q[p]} - {2'b0, spend};
      end
      if (send)
        round_robin <= !pick;
    end
  end

  // Drive the response pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
      sent_holds <= 1'b0;
      sent_kind <= '0;
    end else begin
      rsp_valid <= send;
      rsp_port <= pick;
      sent_holds <= send && out_entry[84];
      sent_kind <= out_entry[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      rsp_flit <= {9'b0, out_entry[83:80], slice_id, out_entry[79:0]};
  end

endmodule
