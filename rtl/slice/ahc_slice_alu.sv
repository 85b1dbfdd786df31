// Atomic ALU

module ahc_slice_alu (
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  input  logic [9:0]  op_onehot,
  input  logic        lane_lo,
  input  logic        lane_hi,
  output logic [63:0] new_value
);

  localparam int ADD  = 0;
  localparam int SMIN = 1;
  localparam int SMAX = 2;
  localparam int UMIN = 3;
  localparam int UMAX = 4;
  localparam int AND  = 5;
  localparam int OR   = 6;
  localparam int XOR  = 7;
  localparam int SWAP = 8;
  localparam int CAS  = 9;

  logic        full_word;
  logic        signed_op;
  logic        flip_lo;
  logic        flip_hi;
  logic [31:0] old_lo_key;
  logic [31:0] opd_lo_key;
  logic [31:0] old_hi_key;
  logic [31:0] opd_hi_key;
  logic        lo_less;
  logic        hi_less;
  logic        hi_equal;
  logic        old_less;
  logic        take_operand;
  logic        cas_equal;
  logic [63:0] sum;
  logic [63:0] minmax;
  logic [63:0] result;

  assign full_word = lane_lo & lane_hi;
  assign signed_op = op_onehot[SMIN] | op_onehot[SMAX];

  // Flip sign bits so that signed order becomes unsigned order
  assign flip_lo = signed_op & ~lane_hi;
  assign flip_hi = signed_op & lane_hi;
  assign old_lo_key = {old_value[31] ^ flip_lo, old_value[30:0]};
  assign opd_lo_key = {operand[31] ^ flip_lo, operand[30:0]};
  assign old_hi_key = {old_value[63] ^ flip_hi, old_value[62:32]};
  assign opd_hi_key = {operand[63] ^ flip_hi, operand[62:32]};

  // Compare in two lanes
  // verilator lint_off PINCONNECTEMPTY
  ahc_slice_less32 u_less_lo (
    .a     (old_lo_key),
    .b     (opd_lo_key),
    .less  (lo_less),
    .equal ()
  );
  // verilator lint_on PINCONNECTEMPTY

  ahc_slice_less32 u_less_hi (
    .a     (old_hi_key),
    .b     (opd_hi_key),
    .less  (hi_less),
    .equal (hi_equal)
  );

  always_comb begin
    if (full_word)
      old_less = hi_less | (hi_equal & lo_less);
    else if (lane_hi)
      old_less = hi_less;
    else
      old_less = lo_less;
  end

  assign take_operand = (op_onehot[SMIN] | op_onehot[UMIN]) ? ~old_less : old_less;
  assign minmax = take_operand ? operand : old_value;

  // Compare value of compare-and-swap
  assign cas_equal = (~lane_lo | (old_value[31:0] == compare[31:0])) &
                     (~lane_hi | (old_value[63:32] == compare[63:32]));

  // Add with the carry cut between lanes of a 32-bit operation
  ahc_slice_prefix_add u_add (
    .a            (old_value),
    .b            (operand),
    .carry_across (full_word),
    .sum          (sum)
  );

  // Select the result of the operation
  always_comb begin
    result = 64'b0;
    if (op_onehot[ADD])
      result = result | sum;
    if (op_onehot[SMIN] | op_onehot[SMAX] | op_onehot[UMIN] | op_onehot[UMAX])
      result = result | minmax;
    if (op_onehot[AND])
      result = result | (old_value & operand);
    if (op_onehot[OR])
      result = result | (old_value | operand);
    if (op_onehot[XOR])
      result = result | (old_value ^ operand);
    if (op_onehot[SWAP])
      result = result | operand;
    if (op_onehot[CAS])
      result = result | (cas_equal ? operand : old_value);
  end

  // Keep the lane that the operation does not cover
  assign new_value[31:0] = lane_lo ? result[31:0] : old_value[31:0];
  assign new_value[63:32] = lane_hi ? result[63:32] : old_value[63:32];

endmodule
