// Atomic home cluster slice

module ahc_slice #(
  parameter int LINES = 40
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         epoch,

  input  logic         req0_valid,
  input  logic [191:0] req0_flit,
  input  logic         req1_valid,
  input  logic [191:0] req1_flit,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic         rsp_port,
  output logic [95:0]  rsp_flit,
  input  logic         rsp0_credit,
  input  logic         rsp1_credit,

  output logic         mreq_valid,
  output logic         mreq_write,
  output logic         mreq_last,
  output logic [43:0]  mreq_addr,
  output logic [255:0] mreq_wdata,
  output logic [31:0]  mreq_wmask,
  output logic [9:0]   mreq_id,
  input  logic         mreq_credit,

  input  logic         mrsp_valid,
  input  logic         mrsp_half,
  input  logic [255:0] mrsp_rdata,
  input  logic [9:0]   mrsp_id,

  input  logic         reg_sel,
  input  logic         reg_write,
  input  logic [1:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int OP_ENTRIES = 2 * LINES - 64 + 1;
  localparam int ENTRIES = OP_ENTRIES + 4;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // Ingress
  logic         head_valid;
  logic [191:0] head_flit;
  logic         head_port;
  logic         head_checked;
  logic         head_record_live;
  logic         head_record_match;
  logic         head_record_gen;
  logic [3:0]   head_record_group;
  logic         pop;
  logic         next_valid;
  logic [35:0]  next_key;
  logic         check_read;
  logic [6:0]   check_address;
  logic         invalidate;
  logic [6:0]   invalidate_address;
  logic [63:0]  record_read_data;
  logic         record_write_enable;

  ahc_slice_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .req0_valid         (req0_valid),
    .req0_flit          (req0_flit),
    .req1_valid         (req1_valid),
    .req1_flit          (req1_flit),
    .req_credit         (req_credit),
    .head_valid         (head_valid),
    .head_flit          (head_flit),
    .head_port          (head_port),
    .head_checked       (head_checked),
    .head_record_live   (head_record_live),
    .head_record_match  (head_record_match),
    .head_record_gen    (head_record_gen),
    .head_record_group  (head_record_group),
    .pop                (pop),
    .next_valid         (next_valid),
    .next_key           (next_key),
    .check_read         (check_read),
    .check_address      (check_address),
    .record_data        (record_read_data),
    .record_write       (record_write_enable),
    .invalidate         (invalidate),
    .invalidate_address (invalidate_address)
  );

  // Retry records
  logic         record_read_enable;
  logic [6:0]   record_read_address;
  logic [6:0]   record_write_address;
  logic [63:0]  record_write_data;
  logic [63:0]  record_write_mask;

  ahc_regfile_128x64 u_records (
    .clk           (clk),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .write_mask    (record_write_mask)
  );

  // ALU queue storage
  logic         queue_write;
  logic [2:0]   queue_write_index;
  logic [155:0] queue_write_data;
  logic [2:0]   queue_read_index;
  logic [155:0] queue_read_data;

  ahc_slice_queue #(
    .WIDTH (156)
  ) u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (queue_write),
    .write_index (queue_write_index),
    .write_data  (queue_write_data),
    .read_index  (queue_read_index),
    .read_data   (queue_read_data)
  );

  // Issue and line control
  logic                  s3_valid;
  logic                  s3_holds;
  logic [1:0]            s3_kind;
  logic [1:0]            s3_ports;
  logic [5:0]            s3_tag;
  logic [7:0]            s3_source;
  logic [3:0]            s3_group;
  logic [9:0]            s3_op_onehot;
  logic                  s3_size;
  logic                  s3_sub;
  logic [1:0]            s3_word;
  logic                  s3_half;
  logic [5:0]            s3_slot;
  logic [63:0]           s3_operand;
  logic [63:0]           s3_compare;
  logic                  s3_from_wbuf;
  logic                  s3_macro;
  logic                  s3_allocate;
  logic [INDEX_BITS-1:0] s3_entry;
  logic                  s4_operation;
  logic [5:0]            s4_slot;
  logic                  s4_half;
  logic                  s4_allocate;
  logic [INDEX_BITS-1:0] s4_entry;
  logic [1:0]            macro_enable;
  logic [1:0]            macro_write;
  logic [5:0]            macro_address [2];
  logic [INDEX_BITS-1:0] wbuf_read_entry [2];
  logic                  wbuf_operand_bank;
  logic                  wbuf_half_bank;
  logic                  fill_valid_q;
  logic                  fill_half_q;
  logic [5:0]            fill_slot_q;
  logic [255:0]          fill_data_q;
  logic                  fill_write;
  logic [1:0]            fill_entry;
  logic                  mreq_load;
  logic                  mreq_load_write;
  logic                  mreq_load_last;
  logic [43:0]           mreq_load_addr;
  logic [31:0]           mreq_load_mask;
  logic [9:0]            mreq_load_id;
  logic [1:0]            mreq_data_select;
  logic                  count_misses;
  logic                  count_grants;
  logic                  sent_holds;
  logic [1:0]            sent_kind;

  ahc_slice_control #(
    .LINES (LINES)
  ) u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .slice_id             (slice_id),
    .epoch                (epoch),
    .head_valid           (head_valid),
    .head_flit            (head_flit),
    .head_port            (head_port),
    .head_checked         (head_checked),
    .head_record_live     (head_record_live),
    .head_record_match    (head_record_match),
    .head_record_gen      (head_record_gen),
    .head_record_group    (head_record_group),
    .pop                  (pop),
    .next_valid           (next_valid),
    .next_key             (next_key),
    .invalidate           (invalidate),
    .invalidate_address   (invalidate_address),
    .check_read           (check_read),
    .check_address        (check_address),
    .record_read_enable   (record_read_enable),
    .record_read_address  (record_read_address),
    .record_read_data     (record_read_data),
    .record_write_enable  (record_write_enable),
    .record_write_address (record_write_address),
    .record_write_data    (record_write_data),
    .record_write_mask    (record_write_mask),
    .queue_write          (queue_write),
    .queue_write_index    (queue_write_index),
    .queue_write_data     (queue_write_data),
    .queue_read_index     (queue_read_index),
    .queue_read_data      (queue_read_data),
    .s3_valid             (s3_valid),
    .s3_holds             (s3_holds),
    .s3_kind              (s3_kind),
    .s3_ports             (s3_ports),
    .s3_tag               (s3_tag),
    .s3_source            (s3_source),
    .s3_group             (s3_group),
    .s3_op_onehot         (s3_op_onehot),
    .s3_size              (s3_size),
    .s3_sub               (s3_sub),
    .s3_word              (s3_word),
    .s3_half              (s3_half),
    .s3_slot              (s3_slot),
    .s3_operand           (s3_operand),
    .s3_compare           (s3_compare),
    .s3_from_wbuf         (s3_from_wbuf),
    .s3_macro             (s3_macro),
    .s3_allocate          (s3_allocate),
    .s3_entry             (s3_entry),
    .s4_operation         (s4_operation),
    .s4_slot              (s4_slot),
    .s4_half              (s4_half),
    .s4_allocate          (s4_allocate),
    .s4_entry             (s4_entry),
    .sent_valid           (rsp_valid),
    .sent_port            (rsp_port),
    .sent_holds           (sent_holds),
    .macro_enable         (macro_enable),
    .macro_write          (macro_write),
    .macro_address        (macro_address),
    .wbuf_read_entry      (wbuf_read_entry),
    .wbuf_operand_bank    (wbuf_operand_bank),
    .wbuf_half_bank       (wbuf_half_bank),
    .fill_valid           (fill_valid_q),
    .fill_half            (fill_half_q),
    .fill_slot            (fill_slot_q),
    .fill_write           (fill_write),
    .fill_entry           (fill_entry),
    .mreq_credit          (mreq_credit),
    .mreq_load            (mreq_load),
    .mreq_load_write      (mreq_load_write),
    .mreq_load_last       (mreq_load_last),
    .mreq_load_addr       (mreq_load_addr),
    .mreq_load_mask       (mreq_load_mask),
    .mreq_load_id         (mreq_load_id),
    .mreq_data_select     (mreq_data_select),
    .count_misses         (count_misses),
    .count_grants         (count_grants)
  );

  // Line-half macros and write buffer
  logic [255:0] macro_data [2];
  logic [255:0] wbuf_bank_data [2];
  logic [255:0] wbuf_data;
  logic [255:0] wbuf_half_data;
  logic         wbuf_write_valid;
  logic [INDEX_BITS-1:0] wbuf_write_entry;
  logic [3:0]   wbuf_write_words;
  logic [255:0] wbuf_write_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ahc_sram_64x256 u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable[m]),
      .write_enable (macro_write[m]),
      .address      (macro_address[m]),
      .write_data   (wbuf_half_data),
      .read_data    (macro_data[m])
    );
  end

  ahc_slice_wbuf #(
    .OP_ENTRIES (OP_ENTRIES)
  ) u_wbuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (wbuf_write_valid),
    .write_entry (wbuf_write_entry),
    .write_words (wbuf_write_words),
    .write_data  (wbuf_write_data),
    .fill_valid  (fill_write),
    .fill_entry  (fill_entry),
    .fill_data   (fill_data_q),
    .read_entry  (wbuf_read_entry),
    .read_data   (wbuf_bank_data)
  );

  // Split the banks between the operand and the drain or write-back
  assign wbuf_data = wbuf_bank_data[wbuf_operand_bank];
  assign wbuf_half_data = wbuf_bank_data[wbuf_half_bank];

  // Operand stage and ALU
  logic         rsp_in_valid;
  logic [1:0]   rsp_in_ports;
  logic [1:0]   rsp_in_kind;
  logic [5:0]   rsp_in_tag;
  logic [7:0]   rsp_in_source;
  logic [63:0]  rsp_in_old;
  logic [3:0]   rsp_in_group;
  logic         rsp_in_holds;

  ahc_slice_datapath #(
    .INDEX_BITS (INDEX_BITS)
  ) u_datapath (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s3_valid      (s3_valid),
    .s3_holds      (s3_holds),
    .s3_kind       (s3_kind),
    .s3_ports      (s3_ports),
    .s3_tag        (s3_tag),
    .s3_source     (s3_source),
    .s3_group      (s3_group),
    .s3_op_onehot  (s3_op_onehot),
    .s3_size       (s3_size),
    .s3_sub        (s3_sub),
    .s3_word       (s3_word),
    .s3_half       (s3_half),
    .s3_slot       (s3_slot),
    .s3_operand    (s3_operand),
    .s3_compare    (s3_compare),
    .s3_from_wbuf  (s3_from_wbuf),
    .s3_macro      (s3_macro),
    .s3_allocate   (s3_allocate),
    .s3_entry      (s3_entry),
    .macro0_data   (macro_data[0]),
    .macro1_data   (macro_data[1]),
    .wbuf_data     (wbuf_data),
    .s4_operation  (s4_operation),
    .s4_slot       (s4_slot),
    .s4_half       (s4_half),
    .s4_allocate   (s4_allocate),
    .s4_entry      (s4_entry),
    .write_valid   (wbuf_write_valid),
    .write_entry   (wbuf_write_entry),
    .write_words   (wbuf_write_words),
    .write_data    (wbuf_write_data),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_ports  (rsp_in_ports),
    .rsp_in_kind   (rsp_in_kind),
    .rsp_in_tag    (rsp_in_tag),
    .rsp_in_source (rsp_in_source),
    .rsp_in_old    (rsp_in_old),
    .rsp_in_group  (rsp_in_group),
    .rsp_in_holds  (rsp_in_holds)
  );

  // Responses
  ahc_slice_response u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slice_id    (slice_id),
    .in_valid    (rsp_in_valid),
    .in_ports    (rsp_in_ports),
    .in_kind     (rsp_in_kind),
    .in_tag      (rsp_in_tag),
    .in_source   (rsp_in_source),
    .in_old      (rsp_in_old),
    .in_group    (rsp_in_group),
    .in_holds    (rsp_in_holds),
    .rsp0_credit (rsp0_credit),
    .rsp1_credit (rsp1_credit),
    .rsp_valid   (rsp_valid),
    .rsp_port    (rsp_port),
    .rsp_flit    (rsp_flit),
    .sent_holds  (sent_holds),
    .sent_kind   (sent_kind)
  );

  // Capture read returns for this slice and epoch
  logic capture_fill;
  logic fill_clk;

  assign capture_fill = mrsp_valid && mrsp_id[9] == epoch && mrsp_id[8:6] == slice_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_half_q <= 1'b0;
      fill_slot_q <= '0;
    end else begin
      fill_valid_q <= capture_fill;
      fill_half_q <= mrsp_half;
      fill_slot_q <= mrsp_id[5:0];
    end
  end

  ahc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (capture_fill),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= mrsp_rdata;
  end

  // Memory request register
  logic mreq_data_enable;
  logic mreq_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      mreq_write <= 1'b0;
      mreq_last <= 1'b0;
      mreq_addr <= '0;
      mreq_wmask <= '0;
      mreq_id <= '0;
    end else begin
      mreq_valid <= mreq_load;
      if (mreq_load) begin
        mreq_write <= mreq_load_write;
        mreq_last <= mreq_load_last;
        mreq_addr <= mreq_load_addr;
        mreq_wmask <= mreq_load_mask;
        mreq_id <= mreq_load_id;
      end
    end
  end

  assign mreq_data_enable = mreq_load && mreq_load_write;

  ahc_clock_gate u_mreq_gate (
    .clk         (clk),
    .enable      (mreq_data_enable),
    .test_enable (scan_en),
    .gated_clk   (mreq_clk)
  );

  always_ff @(posedge mreq_clk) begin
    case (mreq_data_select)
      2'd1:    mreq_wdata <= macro_data[0];
      2'd2:    mreq_wdata <= macro_data[1];
      default: mreq_wdata <= wbuf_half_data;
    endcase
  end

  // Counters
  logic count_ops;
  logic count_retries;

  assign count_ops = rsp_valid && (sent_kind == 2'd0 || sent_kind == 2'd3);
  assign count_retries = rsp_valid && sent_kind == 2'd1;

  ahc_slice_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .count_ops     (count_ops),
    .count_retries (count_retries),
    .count_misses  (count_misses),
    .count_grants  (count_grants),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

endmodule
