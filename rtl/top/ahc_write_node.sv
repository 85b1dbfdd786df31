// Memory request merge node of one column

module ahc_write_node (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          south_valid,
  input  logic [337:0]  south_beat,
  output logic          south_credit,
  input  logic          north_valid,
  input  logic [337:0]  north_beat,
  output logic          north_credit,

  input  logic          upstream_valid,
  input  logic [337:0]  upstream_beat,
  output logic          upstream_pop,

  output logic          out_valid,
  output logic [337:0]  out_beat,
  input  logic          out_pop
);

  localparam int WRITE_BIT = 337;
  localparam int LAST_BIT = 336;

  logic [337:0]      south_head;
  logic [337:0]      north_head;
  logic [1:0]        south_count;
  logic [1:0]        north_count;
  logic [2:0][337:0] source_beat;
  logic [2:0]        source_valid;
  logic [2:0]        select;
  logic [2:0]        select_rr;
  logic [2:0]        priority_q;
  logic [2:0]        lock_source_q;
  logic              lock_q;
  logic              loadable;
  logic              take;
  logic [337:0]      selected_beat;
  logic              out_valid_q;
  logic [337:0]      out_beat_q;
  logic              south_credit_q;
  logic              north_credit_q;
  logic              out_clk;
  logic [2:0]        source_pop;

  // Buffer each slice's beats against its credits
  ahc_flop_fifo #(
    .WIDTH (338),
    .DEPTH (2)
  ) u_south_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (south_valid),
    .push_data     (south_beat),
    .pop           (source_pop[1]),
    .head_data     (south_head),
    .count         (south_count),
    .read_pointer  (),
    .write_pointer ()
  );

  ahc_flop_fifo #(
    .WIDTH (338),
    .DEPTH (2)
  ) u_north_fifo (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .push          (north_valid),
    .push_data     (north_beat),
    .pop           (source_pop[2]),
    .head_data     (north_head),
    .count         (north_count),
    .read_pointer  (),
    .write_pointer ()
  );

  assign source_valid = {(north_count != 2'd0), (south_count != 2'd0), upstream_valid};
  assign source_beat[0] = upstream_beat;
  assign source_beat[1] = south_head;
  assign source_beat[2] = north_head;

  // Pick round-robin, and stay on a source between the two beats of a write-back
  always_comb begin
    select_rr = 3'd0;
    for (int k = 2; k >= 0; k--) begin
      for (int i = 0; i < 3; i++) begin
        if (priority_q[i] && source_valid[(i + k) % 3]) begin
          select_rr = 3'd0;
          select_rr[(i + k) % 3] = 1'b1;
        end
      end
    end
  end

  assign select = lock_q ? (lock_source_q & source_valid) : select_rr;

  // Load the output register when it is empty or drains in this cycle
  assign loadable = !out_valid_q || out_pop;
  assign take = (|select) && loadable;
  assign source_pop = select & {3{loadable}};
  assign upstream_pop = source_pop[0];

  always_comb begin
    selected_beat = 338'd0;
    for (int i = 0; i < 3; i++) begin
      if (select[i])
        selected_beat = selected_beat | source_beat[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      lock_q <= 1'b0;
      lock_source_q <= 3'd0;
      priority_q <= 3'b001;
      south_credit_q <= 1'b0;
      north_credit_q <= 1'b0;
    end else begin
      out_valid_q <= take || (out_valid_q && !out_pop);
      if (take) begin
        lock_q <= selected_beat[WRITE_BIT] && !selected_beat[LAST_BIT];
        lock_source_q <= select;
        priority_q <= {select[1], select[0], select[2]};
      end
      south_credit_q <= source_pop[1];
      north_credit_q <= source_pop[2];
    end
  end

  ahc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_beat_q <= selected_beat;

  assign out_valid = out_valid_q;
  assign out_beat = out_beat_q;
  assign south_credit = south_credit_q;
  assign north_credit = north_credit_q;

endmodule
