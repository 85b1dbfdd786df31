// Atomic home cluster top

module ahc_cluster (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  input  logic          fab_req0_valid,
  input  logic [191:0]  fab_req0_flit,
  output logic          fab_req0_credit,
  input  logic          fab_req1_valid,
  input  logic [191:0]  fab_req1_flit,
  output logic          fab_req1_credit,
  output logic          fab_rsp0_valid,
  output logic [95:0]   fab_rsp0_flit,
  input  logic          fab_rsp0_credit,
  output logic          fab_rsp1_valid,
  output logic [95:0]   fab_rsp1_flit,
  input  logic          fab_rsp1_credit,

  output logic          mem_req_valid,
  output logic          mem_req_write,
  output logic [43:0]   mem_req_addr,
  output logic [511:0]  mem_req_wdata,
  output logic [63:0]   mem_req_wmask,
  output logic [9:0]    mem_req_id,
  input  logic          mem_req_ready,
  input  logic          mem_rsp_valid,
  input  logic [511:0]  mem_rsp_rdata,
  input  logic [9:0]    mem_rsp_id,
  output logic          mem_rsp_ready,

  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [15:0]   csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  // Slice s sits in column s % 4 (west to east) and row s / 4 (south, then north)

  logic                 reg_domain_clk;
  logic [7:0]           slice_reset_n;
  logic                 west_reset_n;
  logic [1:0]           half_reset_n;
  logic [3:0]           column_reset_n;
  logic                 east_reset_n;
  logic                 reg_reset_n;
  logic                 epoch;

  logic [1:0]           fabric_valid;
  logic [1:0][191:0]    fabric_flit;
  logic [1:0]           fabric_credit;
  logic [1:0]           head_valid;
  logic [1:0][191:0]    head_flit;
  logic [1:0][2:0]      head_slice;
  logic [1:0]           buffer_empty;
  logic [1:0]           input_valid;
  logic [1:0][2:0]      input_slice;
  logic [1:0][7:0]      slot_valid;
  logic [1:0][7:0][2:0] slot_slice;
  logic [1:0][2:0]      read_pointer;
  logic [1:0][2:0]      write_pointer;
  logic [1:0]           push;
  logic [1:0][7:0]      slot_pop;
  logic [1:0]           ingress_pop;
  logic [1:0]           overflow;
  logic [1:0][7:0]      steer_valid;
  logic [1:0][191:0]    steer_flit;

  logic [7:0]           slice_req_credit;
  logic [7:0]           slice_rsp_valid;
  logic [7:0]           slice_rsp_port;
  logic [7:0][95:0]     slice_rsp_flit;
  logic [1:0][7:0]      slice_rsp_credit;
  logic [7:0]           slice_mreq_valid;
  logic [7:0][337:0]    slice_mreq_beat;
  logic [7:0]           slice_mreq_credit;
  logic [7:0][31:0]     slice_reg_rdata;

  logic [1:0][1:0]       half_candidate_valid;
  logic [1:0][1:0][83:0] half_candidate_flit;
  logic [1:0][1:0][1:0]  half_candidate_index;
  logic [1:0][1:0]       half_pop;
  logic [1:0]            fabric_rsp_credit;
  logic [1:0]            fabric_rsp_valid;
  logic [1:0][95:0]      fabric_rsp_flit;

  logic [3:0]           chain_valid;
  logic [3:0][337:0]    chain_beat;
  logic [3:0]           chain_pop;

  logic                 read_valid;
  logic                 read_half;
  logic [255:0]         read_rdata;
  logic [9:0]           read_id;

  logic                 register_request;
  logic                 register_request_sync;
  logic                 command_write;
  logic [13:0]          command_address;
  logic [31:0]          command_wdata;
  logic                 register_acknowledge;
  logic                 register_acknowledge_sync;
  logic [31:0]          register_read_data;
  logic [7:0]           reg_sel;
  logic                 reg_write;
  logic [1:0]           reg_addr;
  logic [31:0]          reg_wdata;

  // Clock the register-port domain from core_clk in test mode
  ahc_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk       (reg_domain_clk)
  );

  ahc_reset_control u_reset_control (
    .core_clk       (core_clk),
    .reg_domain_clk (reg_domain_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .slice_reset_n  (slice_reset_n),
    .west_reset_n   (west_reset_n),
    .half_reset_n   (half_reset_n),
    .column_reset_n (column_reset_n),
    .east_reset_n   (east_reset_n),
    .reg_reset_n    (reg_reset_n),
    .epoch          (epoch)
  );

  // Fabric request ingress
  assign fabric_valid = {fab_req1_valid, fab_req0_valid};
  assign fabric_flit = {fab_req1_flit, fab_req0_flit};
  assign fab_req0_credit = fabric_credit[0];
  assign fab_req1_credit = fabric_credit[1];

  for (genvar p = 0; p < 2; p++) begin : g_ingress
    ahc_ingress_buffer u_buffer (
      .clk           (core_clk),
      .reset_n       (west_reset_n),
      .scan_en       (scan_en),
      .fabric_valid  (fabric_valid[p]),
      .fabric_flit   (fabric_flit[p]),
      .fabric_credit (fabric_credit[p]),
      .head_valid    (head_valid[p]),
      .head_flit     (head_flit[p]),
      .head_slice    (head_slice[p]),
      .pop           (ingress_pop[p]),
      .buffer_empty  (buffer_empty[p]),
      .input_valid   (input_valid[p]),
      .input_slice   (input_slice[p]),
      .slot_valid    (slot_valid[p]),
      .slot_slice    (slot_slice[p]),
      .read_pointer  (read_pointer[p]),
      .write_pointer (write_pointer[p]),
      .push          (push[p]),
      .slot_pop      (slot_pop[p]),
      .overflow      (overflow[p])
    );
  end

  ahc_steering u_steering (
    .clk           (core_clk),
    .reset_n       (west_reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .head_slice    (head_slice),
    .buffer_empty  (buffer_empty),
    .input_valid   (input_valid),
    .input_slice   (input_slice),
    .slot_valid    (slot_valid),
    .slot_slice    (slot_slice),
    .read_pointer  (read_pointer),
    .write_pointer (write_pointer),
    .push          (push),
    .slot_pop      (slot_pop),
    .pop           (ingress_pop),
    .slice_credit  (slice_req_credit),
    .steer_valid   (steer_valid),
    .steer_flit    (steer_flit)
  );

  // Slices
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic        mreq_write;
    logic        mreq_last;
    logic [43:0] mreq_addr;
    logic [255:0] mreq_wdata;
    logic [31:0] mreq_wmask;
    logic [9:0]  mreq_id;

    ahc_slice u_slice (
      .core_clk    (core_clk),
      .core_rst_n  (slice_reset_n[s]),
      .slice_id    (3'(s)),
      .epoch       (epoch),
      .req0_valid  (steer_valid[0][s]),
      .req1_valid  (steer_valid[1][s]),
      .req0_flit   (steer_flit[0]),
      .req1_flit   (steer_flit[1]),
      .req_credit  (slice_req_credit[s]),
      .rsp_valid   (slice_rsp_valid[s]),
      .rsp_port    (slice_rsp_port[s]),
      .rsp_flit    (slice_rsp_flit[s]),
      .rsp0_credit (slice_rsp_credit[0][s]),
      .rsp1_credit (slice_rsp_credit[1][s]),
      .mreq_valid  (slice_mreq_valid[s]),
      .mreq_write  (mreq_write),
      .mreq_last   (mreq_last),
      .mreq_addr   (mreq_addr),
      .mreq_wdata  (mreq_wdata),
      .mreq_wmask  (mreq_wmask),
      .mreq_id     (mreq_id),
      .mreq_credit (slice_mreq_credit[s]),
      .mrsp_valid  (read_valid),
      .mrsp_half   (read_half),
      .mrsp_rdata  (read_rdata),
      .mrsp_id     (read_id),
      .reg_sel     (reg_sel[s]),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_rdata   (slice_reg_rdata[s]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[8*s+7:8*s]),
      .scan_out    (scan_out[8*s+7:8*s])
    );

    // Leave out bits 5:0 of the line address, which are always 0. The slice
    // ties them low, so its timing views give those pins no arc.
    assign slice_mreq_beat[s] = {mreq_write, mreq_last, mreq_addr[43:6], mreq_wdata, mreq_wmask, mreq_id};
  end

  // The scan flow stitches the top's own chains and drives these bits
  assign scan_out[71:64] = 8'd0;

  // Response merge, one half node per port in each half of the spine
  for (genvar p = 0; p < 2; p++) begin : g_response
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [3:0]       input_valid_half;
      logic [3:0][83:0] input_flit_half;
      logic [3:0]       input_credit_half;

      // Input i holds slice {i[1], h, i[0]}
      for (genvar i = 0; i < 4; i++) begin : g_input
        localparam int S = 4 * (i / 2) + 2 * h + (i % 2);

        assign input_valid_half[i] = slice_rsp_valid[S] && (slice_rsp_port[S] == 1'(p));
        assign input_flit_half[i] = {slice_rsp_flit[S][86:83], slice_rsp_flit[S][79:0]};
        assign slice_rsp_credit[p][S] = input_credit_half[i];
      end

      ahc_response_half u_half (
        .clk             (core_clk),
        .reset_n         (half_reset_n[h]),
        .scan_en         (scan_en),
        .slice_valid     (input_valid_half),
        .slice_flit      (input_flit_half),
        .slice_credit    (input_credit_half),
        .candidate_valid (half_candidate_valid[p][h]),
        .candidate_flit  (half_candidate_flit[p][h]),
        .candidate_index (half_candidate_index[p][h]),
        .pop             (half_pop[p][h])
      );
    end

    ahc_response_output u_output (
      .clk             (core_clk),
      .reset_n         (west_reset_n),
      .scan_en         (scan_en),
      .candidate_valid (half_candidate_valid[p]),
      .candidate_flit  (half_candidate_flit[p]),
      .candidate_index (half_candidate_index[p]),
      .pop             (half_pop[p]),
      .fabric_credit   (fabric_rsp_credit[p]),
      .fabric_valid    (fabric_rsp_valid[p]),
      .fabric_flit     (fabric_rsp_flit[p])
    );
  end

  assign fabric_rsp_credit = {fab_rsp1_credit, fab_rsp0_credit};
  assign fab_rsp0_valid = fabric_rsp_valid[0];
  assign fab_rsp0_flit = fabric_rsp_flit[0];
  assign fab_rsp1_valid = fabric_rsp_valid[1];
  assign fab_rsp1_flit = fabric_rsp_flit[1];

  // Memory request chain, one merge node per column, eastward
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic         upstream_valid;
    logic [337:0] upstream_beat;
    logic         upstream_pop;

    if (c == 0) begin : g_head
      assign upstream_valid = 1'b0;
      assign upstream_beat = 338'd0;
    end else begin : g_link
      assign upstream_valid = chain_valid[c-1];
      assign upstream_beat = chain_beat[c-1];
      assign chain_pop[c-1] = upstream_pop;
    end

    ahc_write_node u_node (
      .clk            (core_clk),
      .reset_n        (column_reset_n[c]),
      .scan_en        (scan_en),
      .south_valid    (slice_mreq_valid[c]),
      .south_beat     (slice_mreq_beat[c]),
      .south_credit   (slice_mreq_credit[c]),
      .north_valid    (slice_mreq_valid[c+4]),
      .north_beat     (slice_mreq_beat[c+4]),
      .north_credit   (slice_mreq_credit[c+4]),
      .upstream_valid (upstream_valid),
      .upstream_beat  (upstream_beat),
      .upstream_pop   (upstream_pop),
      .out_valid      (chain_valid[c]),
      .out_beat       (chain_beat[c]),
      .out_pop        (chain_pop[c])
    );
  end

  ahc_memory_request u_memory_request (
    .clk           (core_clk),
    .reset_n       (east_reset_n),
    .scan_en       (scan_en),
    .chain_valid   (chain_valid[3]),
    .chain_beat    (chain_beat[3]),
    .chain_pop     (chain_pop[3]),
    .mem_req_valid (mem_req_valid),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wmask (mem_req_wmask),
    .mem_req_id    (mem_req_id),
    .mem_req_ready (mem_req_ready)
  );

  ahc_memory_return u_memory_return (
    .clk           (core_clk),
    .reset_n       (east_reset_n),
    .scan_en       (scan_en),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_rdata (mem_rsp_rdata),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_ready (mem_rsp_ready),
    .read_valid    (read_valid),
    .read_half     (read_half),
    .read_rdata    (read_rdata),
    .read_id       (read_id)
  );

  // Register port
  ahc_register_port u_register_port (
    .clk              (reg_domain_clk),
    .reset_n          (reg_reset_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .request          (register_request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_wdata    (command_wdata),
    .acknowledge_sync (register_acknowledge_sync),
    .core_rdata       (register_read_data)
  );

  ahc_sync2 u_request_sync (
    .clk (core_clk),
    .d   (register_request),
    .q   (register_request_sync)
  );

  ahc_sync2 u_acknowledge_sync (
    .clk (reg_domain_clk),
    .d   (register_acknowledge),
    .q   (register_acknowledge_sync)
  );

  ahc_register_control u_register_control (
    .clk             (core_clk),
    .reset_n         (west_reset_n),
    .request_sync    (register_request_sync),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .acknowledge     (register_acknowledge),
    .read_data       (register_read_data),
    .overflow        (overflow),
    .reg_sel         (reg_sel),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .slice_rdata     (slice_reg_rdata)
  );

endmodule
