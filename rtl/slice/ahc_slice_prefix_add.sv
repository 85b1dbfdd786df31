// Kogge-Stone adder with a lane carry cut

module ahc_slice_prefix_add (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic        carry_across,
  output logic [63:0] sum
);

  logic [63:0] propagate;
  logic [63:0] generate_bit;
  logic [63:0] group_p [7] /* verilator split_var */;
  logic [63:0] group_g [7] /* verilator split_var */;
  logic [63:0] carry;

  assign propagate = a ^ b;
  assign generate_bit = a & b;

  // Cut the carry from bit 31 into bit 32 for a 32-bit operation
  always_comb begin
    group_p[0] = propagate;
    group_g[0] = generate_bit;
    group_p[0][31] = propagate[31] & carry_across;
    group_g[0][31] = generate_bit[31] & carry_across;
  end

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar i = 0; i < 64; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign group_g[level + 1][i] = group_g[level][i] |
                                       (group_p[level][i] & group_g[level][i - (1 << level)]);
        assign group_p[level + 1][i] = group_p[level][i] & group_p[level][i - (1 << level)];
      end else begin : g_pass
        assign group_g[level + 1][i] = group_g[level][i];
        assign group_p[level + 1][i] = group_p[level][i];
      end
    end
  end

  assign carry = {group_g[6][62:0], 1'b0};
  assign sum = propagate ^ carry;

endmodule
