// Write buffer storage

module ahc_slice_wbuf #(
  parameter int OP_ENTRIES = 17,
  parameter int ENTRIES = OP_ENTRIES + 4,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_entry,
  input  logic [3:0]            write_words,
  input  logic [255:0]          write_data,

  input  logic                  fill_valid,
  input  logic [1:0]            fill_entry,
  input  logic [255:0]          fill_data,

  input  logic [INDEX_BITS-1:0] read_entry [2],
  output logic [255:0]          read_data [2]
);

  logic [63:0] word_q [ENTRIES][4];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic op_write;
    logic fill_write;

    assign op_write = write_valid && write_entry == INDEX_BITS'(e);
    if (e >= OP_ENTRIES) begin : g_fill
      assign fill_write = fill_valid && fill_entry == 2'(e - OP_ENTRIES);
    end else begin : g_op
      assign fill_write = 1'b0;
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        enable;
      logic        gated_clk;
      logic [63:0] data_q;

      assign enable = fill_write || (op_write && write_words[w]);

      ahc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data_q <= fill_write ? fill_data[64*w +: 64] : write_data[64*w +: 64];
      end

      assign word_q[e][w] = data_q;
    end
  end

  // Read one entry of each bank, even entries from bank 0 and odd from bank 1
  // Each entry is masked by its own select and the bank ORs them, so that
  // synthesis builds a tree. An if chain over the entries became a priority
  // chain ten gates deep on the operand's path (release-9's placement).
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_data[b] = '0;
      for (int e = b; e < ENTRIES; e += 2)
        read_data[b] |= {256{read_entry[b] == INDEX_BITS'(e)}} &
                        {word_q[e][3], word_q[e][2], word_q[e][1], word_q[e][0]};
    end
  end

endmodule
