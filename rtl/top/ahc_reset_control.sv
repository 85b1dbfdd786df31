// Reset synchronizers, reset distribution and reset epoch

module ahc_reset_control (
  input  logic       core_clk,
  input  logic       reg_domain_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,

  output logic [7:0] slice_reset_n,
  output logic       west_reset_n,
  output logic [1:0] half_reset_n,
  output logic [3:0] column_reset_n,
  output logic       east_reset_n,
  output logic       reg_reset_n,
  output logic       epoch
);

  logic       core_sync_n;
  logic       reg_sync_n;
  logic       core_active_n;
  logic [7:0] slice_reset_n_q;
  logic       west_reset_n_q;
  logic [1:0] half_reset_n_q;
  logic [3:0] column_reset_n_q;
  logic       east_reset_n_q;
  logic       reg_reset_n_q;
  logic       epoch_q;

  // Synchronize each reset in its own domain
  ahc_sync2 u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  ahc_sync2 u_reg_sync (
    .clk (reg_domain_clk),
    .d   (reg_rst_n),
    .q   (reg_sync_n)
  );

  // Hold the resets inactive in test mode, so that scan alone controls every register
  assign core_active_n = core_sync_n || test_mode;

  always_ff @(posedge reg_domain_clk)
    reg_reset_n_q <= reg_sync_n || test_mode;

  // Fan the core reset out through one register per region, so every copy ends in the same cycle.
  // Give each copy its own kept procedure, because synthesis would otherwise merge the copies.
  for (genvar s = 0; s < 8; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge core_clk)
      slice_reset_n_q[s] <= core_active_n;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_reset
    (* keep *)
    always_ff @(posedge core_clk)
      half_reset_n_q[h] <= core_active_n;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column_reset
    (* keep *)
    always_ff @(posedge core_clk)
      column_reset_n_q[c] <= core_active_n;
  end

  (* keep *)
  always_ff @(posedge core_clk)
    west_reset_n_q <= core_active_n;

  (* keep *)
  always_ff @(posedge core_clk)
    east_reset_n_q <= core_active_n;

  // Toggle the epoch as the distributed reset ends; it is never cleared
  always_ff @(posedge core_clk) begin
    if (core_active_n && !west_reset_n_q)
      epoch_q <= !epoch_q;
  end

  assign slice_reset_n = slice_reset_n_q;
  assign west_reset_n = west_reset_n_q;
  assign half_reset_n = half_reset_n_q;
  assign column_reset_n = column_reset_n_q;
  assign east_reset_n = east_reset_n_q;
  assign reg_reset_n = reg_reset_n_q;
  assign epoch = epoch_q;

endmodule
