// Response merge node of one half of the spine

module ahc_response_half (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [3:0]       slice_valid,
  input  logic [3:0][83:0] slice_flit,
  output logic [3:0]       slice_credit,

  output logic             candidate_valid,
  output logic [83:0]      candidate_flit,
  output logic [1:0]       candidate_index,
  input  logic             pop
);

  logic [3:0][83:0] head_flit;
  logic [3:0][2:0]  count;
  logic [3:0][2:0]  count_next;
  logic [3:0]       fifo_pop;
  logic [3:0]       nonempty_next;
  logic [3:0]       grant_q;
  logic [3:0]       grant_next;
  logic [1:0]       grant_index;
  logic [1:0]       pointer_q;
  logic [1:0]       pointer_next;
  logic [1:0]       index;
  logic             candidate_valid_q;
  logic [3:0]       slice_credit_q;

  // Queue each slice's flits in arrival order
  for (genvar i = 0; i < 4; i++) begin : g_input
    ahc_flop_fifo #(
      .WIDTH (84),
      .DEPTH (4)
    ) u_fifo (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .push          (slice_valid[i]),
      .push_data     (slice_flit[i]),
      .pop           (fifo_pop[i]),
      .head_data     (head_flit[i]),
      .count         (count[i]),
      .read_pointer  (),
      .write_pointer ()
    );

    assign fifo_pop[i] = pop && grant_q[i];
    assign count_next[i] = count[i] + 3'(slice_valid[i]) - 3'(fifo_pop[i]);
    assign nonempty_next[i] = (count_next[i] != 3'd0);
  end

  // Choose the next cycle's candidate round-robin, moving on only after a pop
  always_comb begin
    grant_index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant_q[i])
        grant_index = 2'(i);
    end
  end

  assign pointer_next = pop ? (grant_index + 2'd1) : pointer_q;

  always_comb begin
    grant_next = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      index = pointer_next + 2'(k);
      if (nonempty_next[index]) begin
        grant_next = 4'd0;
        grant_next[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= 4'd0;
      pointer_q <= 2'd0;
      candidate_valid_q <= 1'b0;
      slice_credit_q <= 4'd0;
    end else begin
      grant_q <= grant_next;
      pointer_q <= pointer_next;
      candidate_valid_q <= |nonempty_next;
      slice_credit_q <= fifo_pop;
    end
  end

  // Present the granted head
  always_comb begin
    candidate_flit = 84'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant_q[i])
        candidate_flit = candidate_flit | head_flit[i];
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_index = grant_index;
  assign slice_credit = slice_credit_q;

endmodule
