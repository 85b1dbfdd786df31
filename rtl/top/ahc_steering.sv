// Request steering to the slices

module ahc_steering (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [1:0]             head_valid,
  input  logic [1:0][191:0]      head_flit,
  input  logic [1:0][2:0]        head_slice,
  input  logic [1:0]             buffer_empty,
  input  logic [1:0]             input_valid,
  input  logic [1:0][2:0]        input_slice,
  input  logic [1:0][7:0]        slot_valid,
  input  logic [1:0][7:0][2:0]   slot_slice,
  input  logic [1:0][2:0]        read_pointer,
  input  logic [1:0][2:0]        write_pointer,
  input  logic [1:0]             push,
  input  logic [1:0][7:0]        slot_pop,
  output logic [1:0]             pop,

  input  logic [7:0]             slice_credit,
  output logic [1:0][7:0]        steer_valid,
  output logic [1:0][191:0]      steer_flit
);

  logic [1:0][7:0][7:0] older_mask_q;
  logic [1:0][7:0]      new_mask;
  logic [1:0][7:0]      older_slots;
  logic [1:0]           input_older;
  logic [1:0][7:0]      same_slice;
  logic [1:0][7:0]      other_head_slot;
  logic [1:0]           other_conflict;
  logic [1:0]           head_older;
  logic [1:0]           head_conflict;
  logic [1:0]           credit_one;
  logic                 credit_two;
  logic [1:0]           go;
  logic [7:0]           slice_credit_q;
  logic [7:0][3:0]      credits_q;
  logic [1:0][7:0]      steer_valid_q;
  logic [1:0][191:0]    steer_flit_q;

  // Find the other port's entries that are older than each head
  for (genvar p = 0; p < 2; p++) begin : g_age
    localparam int Q = 1 - p;

    // Port 0 wins a tie, so port 1's new entry counts port 0's same-cycle entry as older
    always_comb begin
      new_mask[p] = slot_valid[Q] & ~slot_pop[Q];
      if ((p == 1) && push[Q])
        new_mask[p][write_pointer[Q]] = 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        older_mask_q[p] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (push[p] && (write_pointer[p] == 3'(i)))
            older_mask_q[p][i] <= new_mask[p];
          else
            older_mask_q[p][i] <= older_mask_q[p][i] & ~slot_pop[Q];
        end
      end
    end

    assign older_slots[p] = buffer_empty[p] ? slot_valid[Q] : older_mask_q[p][read_pointer[p]];
    assign input_older[p] = (p == 1) && buffer_empty[p] && input_valid[Q];

    always_comb begin
      for (int j = 0; j < 8; j++)
        same_slice[p][j] = (slot_slice[Q][j] == head_slice[p]);
      other_head_slot[p] = 8'd0;
      other_head_slot[p][read_pointer[Q]] = !buffer_empty[Q];
    end

    // Hold a head behind any older flit of the other port to the same slice
    assign other_conflict[p] = (|(older_slots[p] & same_slice[p] & ~other_head_slot[p]))
                             || (input_older[p] && !buffer_empty[Q] && (input_slice[Q] == head_slice[p]));
    assign head_older[p] = head_valid[Q] && (buffer_empty[Q] ? input_older[p] : older_slots[p][read_pointer[Q]]);
    assign head_conflict[p] = head_older[p] && (head_slice[Q] == head_slice[p]);

    assign credit_one[p] = (credits_q[head_slice[p]] != 4'd0);
  end

  assign credit_two = (credits_q[head_slice[1]] > 4'd1);

  // Grant the heads; port 1 may follow an older port 0 head into one slice only with two credits
  assign go[0] = head_valid[0] && credit_one[0] && !other_conflict[0] && !head_conflict[0];
  assign go[1] = head_valid[1] && credit_one[1] && !other_conflict[1] && (!head_conflict[1] || (go[0] && credit_two));
  assign pop = go;

  // Count ingress credits per slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_credit_q <= 8'd0;
      for (int s = 0; s < 8; s++)
        credits_q[s] <= 4'd8;
    end else begin
      slice_credit_q <= slice_credit;
      for (int s = 0; s < 8; s++)
        credits_q[s] <= credits_q[s] + 4'(slice_credit_q[s]) - 4'(go[0] && (head_slice[0] == 3'(s))) - 4'(go[1] && (head_slice[1] == 3'(s)));
    end
  end

  // Load the steering registers
  for (genvar p = 0; p < 2; p++) begin : g_steer
    logic flit_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        steer_valid_q[p] <= 8'd0;
      end else begin
        for (int s = 0; s < 8; s++)
          steer_valid_q[p][s] <= go[p] && (head_slice[p] == 3'(s));
      end
    end

    ahc_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (go[p]),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk)
      steer_flit_q[p] <= head_flit[p];
  end

  assign steer_valid = steer_valid_q;
  assign steer_flit = steer_flit_q;

endmodule
