// 32-bit unsigned comparator tree

module ahc_slice_less32 (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less,
  output logic        equal
);

  logic [31:0] less_level [6];
  logic [31:0] equal_level [6];

  assign less_level[0] = ~a & b;
  assign equal_level[0] = ~(a ^ b);

  // Merge pairs of fields, the upper field decides
  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < (32 >> (level + 1)); i++) begin : g_pair
      assign less_level[level + 1][i] = less_level[level][2 * i + 1] |
                                        (equal_level[level][2 * i + 1] & less_level[level][2 * i]);
      assign equal_level[level + 1][i] = equal_level[level][2 * i + 1] & equal_level[level][2 * i];
    end
    assign less_level[level + 1][31:(32 >> (level + 1))] = '0;
    assign equal_level[level + 1][31:(32 >> (level + 1))] = '0;
  end

  assign less = less_level[5][0];
  assign equal = equal_level[5][0];

endmodule
