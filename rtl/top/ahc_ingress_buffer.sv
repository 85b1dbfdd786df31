// Fabric request ingress buffer

module ahc_ingress_buffer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             fabric_valid,
  input  logic [191:0]     fabric_flit,
  output logic             fabric_credit,

  output logic             head_valid,
  output logic [191:0]     head_flit,
  output logic [2:0]       head_slice,
  input  logic             pop,

  output logic             buffer_empty,
  output logic             input_valid,
  output logic [2:0]       input_slice,
  output logic [7:0]       slot_valid,
  output logic [7:0][2:0]  slot_slice,
  output logic [2:0]       read_pointer,
  output logic [2:0]       write_pointer,
  output logic             push,
  output logic [7:0]       slot_pop,

  output logic             overflow
);

  logic [3:0]   fabric_credits_q;
  logic [3:0]   pending_credits_q;
  logic         credit_q;
  logic         accepted;
  logic         input_valid_q;
  logic [191:0] input_flit_q;
  logic         input_clk;
  logic         overflow_q;
  logic [191:0] buffer_head;
  logic [3:0]   count;
  logic         buffer_pop;
  logic [7:0]   slot_valid_q;
  logic [7:0][2:0] slot_slice_q;

  // Accept a flit only against a credit that the fabric holds
  assign accepted = fabric_valid && (fabric_credits_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      overflow_q <= 1'b0;
      fabric_credits_q <= 4'd0;
    end else begin
      input_valid_q <= accepted;
      overflow_q <= fabric_valid && (fabric_credits_q == 4'd0);
      fabric_credits_q <= fabric_credits_q + 4'(credit_q) - 4'(accepted);
    end
  end

  // Capture the flit at the input register
  ahc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fabric_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk)
    input_flit_q <= fabric_flit;

  // Hash the line address to its home slice
  assign input_slice = input_flit_q[13:11] ^ input_flit_q[16:14] ^ input_flit_q[19:17];
  assign input_valid = input_valid_q;

  // Bypass the empty buffer, else present its oldest entry
  assign buffer_empty = (count == 4'd0);
  assign head_valid = buffer_empty ? input_valid_q : 1'b1;
  assign head_flit = buffer_empty ? input_flit_q : buffer_head;
  assign head_slice = buffer_empty ? input_slice : slot_slice_q[read_pointer];

  assign push = input_valid_q && !(buffer_empty && pop);
  assign buffer_pop = pop && !buffer_empty;

  ahc_flop_fifo #(
    .WIDTH (192),
    .DEPTH (8)
  ) u_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (input_flit_q),
    .pop           (buffer_pop),
    .head_data     (buffer_head),
    .count         (count),
    .read_pointer  (read_pointer),
    .write_pointer (write_pointer)
  );

  // Track occupied slots and their slices for the age check
  always_comb begin
    slot_pop = 8'd0;
    slot_pop[read_pointer] = buffer_pop;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (push && (write_pointer == 3'(i)))
          slot_valid_q[i] <= 1'b1;
        else if (slot_pop[i])
          slot_valid_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && (write_pointer == 3'(i)))
        slot_slice_q[i] <= input_slice;
    end
  end

  assign slot_valid = slot_valid_q;
  assign slot_slice = slot_slice_q;

  // Return one credit per flit that leaves, and the full depth after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_credits_q <= 4'd8;
      credit_q <= 1'b0;
    end else begin
      pending_credits_q <= pending_credits_q + 4'(pop) - 4'(pending_credits_q != 4'd0);
      credit_q <= (pending_credits_q != 4'd0);
    end
  end

  assign fabric_credit = credit_q;
  assign overflow = overflow_q;

endmodule
