// Fabric response output port

module ahc_response_output (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [1:0]       candidate_valid,
  input  logic [1:0][83:0] candidate_flit,
  input  logic [1:0][1:0]  candidate_index,
  output logic [1:0]       pop,

  input  logic             fabric_credit,
  output logic             fabric_valid,
  output logic [95:0]      fabric_flit
);

  logic       credit_in_q;
  logic [7:0] credits_q;
  logic       send;
  logic       chosen;
  logic       priority_q;
  logic       valid_q;
  logic [83:0] flit_q;
  logic [2:0] slice_q;
  logic [2:0] chosen_slice;
  logic [1:0] chosen_index;
  logic [83:0] chosen_flit;
  logic       flit_clk;

  // Take the half with priority when both have a flit
  assign chosen = (candidate_valid[0] && candidate_valid[1]) ? priority_q : candidate_valid[1];
  assign send = (credits_q != 8'd0) && (|candidate_valid);
  assign pop[0] = send && !chosen;
  assign pop[1] = send && chosen;

  // Rebuild the slice number from the half and its input index
  assign chosen_index = chosen ? candidate_index[1] : candidate_index[0];
  assign chosen_flit = chosen ? candidate_flit[1] : candidate_flit[0];
  assign chosen_slice = {chosen_index[1], chosen, chosen_index[0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in_q <= 1'b0;
      credits_q <= 8'd0;
      priority_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      credit_in_q <= fabric_credit;
      if (credit_in_q && !send && (credits_q == 8'd255))
        credits_q <= credits_q;
      else
        credits_q <= credits_q + 8'(credit_in_q) - 8'(send);
      if (send)
        priority_q <= !chosen;
      valid_q <= send;
    end
  end

  // Load the output register
  ahc_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= chosen_flit;
    slice_q <= chosen_slice;
  end

  assign fabric_valid = valid_q;
  assign fabric_flit = {9'd0, flit_q[83:80], slice_q, flit_q[79:0]};

endmodule
