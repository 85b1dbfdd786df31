// Operand stage, ALU and write buffer update

module ahc_slice_datapath #(
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  s3_valid,
  input  logic                  s3_holds,
  input  logic [1:0]            s3_kind,
  input  logic [1:0]            s3_ports,
  input  logic [5:0]            s3_tag,
  input  logic [7:0]            s3_source,
  input  logic [3:0]            s3_group,
  input  logic [9:0]            s3_op_onehot,
  input  logic                  s3_size,
  input  logic                  s3_sub,
  input  logic [1:0]            s3_word,
  input  logic                  s3_half,
  input  logic [5:0]            s3_slot,
  input  logic [63:0]           s3_operand,
  input  logic [63:0]           s3_compare,
  input  logic                  s3_from_wbuf,
  input  logic                  s3_macro,
  input  logic                  s3_allocate,
  input  logic [INDEX_BITS-1:0] s3_entry,

  input  logic [255:0]          macro0_data,
  input  logic [255:0]          macro1_data,
  input  logic [255:0]          wbuf_data,

  output logic                  s4_operation,
  output logic [5:0]            s4_slot,
  output logic                  s4_half,
  output logic                  s4_allocate,
  output logic [INDEX_BITS-1:0] s4_entry,

  output logic                  write_valid,
  output logic [INDEX_BITS-1:0] write_entry,
  output logic [3:0]            write_words,
  output logic [255:0]          write_data,

  output logic                  rsp_in_valid,
  output logic [1:0]            rsp_in_ports,
  output logic [1:0]            rsp_in_kind,
  output logic [5:0]            rsp_in_tag,
  output logic [7:0]            rsp_in_source,
  output logic [63:0]           rsp_in_old,
  output logic [3:0]            rsp_in_group,
  output logic                  rsp_in_holds
);

  localparam logic [1:0] KIND_DONE = 2'd0;

  logic                  s4_valid;
  logic                  s4_holds;
  logic [1:0]            s4_kind;
  logic [1:0]            s4_ports;
  logic [5:0]            s4_tag;
  logic [7:0]            s4_source;
  logic [3:0]            s4_group;
  logic [9:0]            s4_op_onehot;
  logic                  s4_size;
  logic                  s4_sub;
  logic [1:0]            s4_word;
  logic [63:0]           s4_operand;
  logic [63:0]           s4_compare;
  logic [63:0]           old_q;
  logic [255:0]          half_q;

  logic        s3_operation;
  logic        same_half;
  logic        forward_result;
  logic        forward_half;
  logic [255:0] macro_half;
  logic [63:0] macro_word;
  logic [63:0] wbuf_word;
  logic [63:0] half_word;
  logic [63:0] other_word;
  logic [63:0] new_value;
  logic        half_enable;
  logic        half_clk;

  assign s3_operation = s3_valid && s3_kind == KIND_DONE;
  assign s4_operation = s4_valid && s4_kind == KIND_DONE;

  // Select the old word, forwarding the operation ahead on the same half
  assign same_half = s4_operation && s3_operation && s4_slot == s3_slot && s4_half == s3_half;
  assign forward_result = same_half && s4_word == s3_word;
  assign forward_half = same_half && s4_allocate;
  assign macro_half = s3_macro ? macro1_data : macro0_data;
  assign macro_word = macro_half[64*s3_word +: 64];
  assign wbuf_word = wbuf_data[64*s3_word +: 64];
  assign half_word = half_q[64*s3_word +: 64];

  always_comb begin
    if (forward_half)
      other_word = half_word;
    else if (s3_from_wbuf)
      other_word = wbuf_word;
    else
      other_word = macro_word;
  end

  // Operand stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_holds <= 1'b0;
      s4_kind <= '0;
      s4_ports <= '0;
      s4_slot <= '0;
      s4_entry <= '0;
      s4_half <= 1'b0;
      s4_word <= '0;
      s4_allocate <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_holds <= s3_holds;
      s4_kind <= s3_kind;
      s4_ports <= s3_ports;
      s4_slot <= s3_slot;
      s4_entry <= s3_entry;
      s4_half <= s3_half;
      s4_word <= s3_word;
      s4_allocate <= s3_allocate && s3_operation;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_tag <= s3_tag;
      s4_source <= s3_source;
      s4_group <= s3_group;
      s4_op_onehot <= s3_op_onehot;
      s4_size <= s3_size;
      s4_sub <= s3_sub;
      s4_operand <= s3_operand;
      s4_compare <= s3_compare;
      old_q <= forward_result ? new_value : other_word;
    end
  end

  // Keep the half read from a macro or a fill entry for its new write buffer
  // entry
  assign half_enable = s3_operation && s3_allocate;

  ahc_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= s3_from_wbuf ? wbuf_data : macro_half;
  end

  ahc_slice_alu u_alu (
    .old_value (old_q),
    .operand   (s4_operand),
    .compare   (s4_compare),
    .op_onehot (s4_op_onehot),
    .lane_lo   (s4_size || !s4_sub),
    .lane_hi   (s4_size || s4_sub),
    .new_value (new_value)
  );

  // Merge the result word into the half
  assign write_valid = s4_operation;
  assign write_entry = s4_entry;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_words[w] = s4_allocate || s4_word == 2'(w);
      write_data[64*w +: 64] = s4_word == 2'(w) ? new_value : half_q[64*w +: 64];
    end
  end

  // Hand the response to the response queues
  assign rsp_in_valid = s4_valid;
  assign rsp_in_ports = s4_ports;
  assign rsp_in_kind = s4_kind;
  assign rsp_in_tag = s4_tag;
  assign rsp_in_source = s4_source;
  assign rsp_in_group = s4_group;
  assign rsp_in_holds = s4_operation && s4_holds;

  always_comb begin
    if (!s4_operation)
      rsp_in_old = '0;
    else if (s4_size)
      rsp_in_old = old_q;
    else if (s4_sub)
      rsp_in_old = {32'b0, old_q[63:32]};
    else
      rsp_in_old = {32'b0, old_q[31:0]};
  end

endmodule
