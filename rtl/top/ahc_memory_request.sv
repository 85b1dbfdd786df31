// Memory request output registers

module ahc_memory_request (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          chain_valid,
  input  logic [337:0]  chain_beat,
  output logic          chain_pop,

  output logic          mem_req_valid,
  output logic          mem_req_write,
  output logic [43:0]   mem_req_addr,
  output logic [511:0]  mem_req_wdata,
  output logic [63:0]   mem_req_wmask,
  output logic [9:0]    mem_req_id,
  input  logic          mem_req_ready
);

  logic         beat_write;
  logic         beat_last;
  logic [37:0]  beat_line;
  logic [255:0] beat_wdata;
  logic [31:0]  beat_wmask;
  logic [9:0]   beat_id;
  logic         take;
  logic         first_load;
  logic         second_load;
  logic         valid_q;
  logic         write_q;
  logic [37:0]  line_q;
  logic [9:0]   id_q;
  logic [255:0] wdata_low_q;
  logic [255:0] wdata_high_q;
  logic [31:0]  wmask_low_q;
  logic [31:0]  wmask_high_q;
  logic         first_clk;
  logic         second_clk;

  assign {beat_write, beat_last, beat_line, beat_wdata, beat_wmask, beat_id} = chain_beat;

  // Take a beat only while no complete request waits at the pins
  assign take = chain_valid && !valid_q;
  assign chain_pop = take;

  // Load half 0 with a read or the first beat of a write-back, half 1 with a read or the last beat
  assign first_load = take && (!beat_write || !beat_last);
  assign second_load = take && (!beat_write || beat_last);

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_q <= 1'b0;
    else if (valid_q)
      valid_q <= !mem_req_ready;
    else
      valid_q <= take && (!beat_write || beat_last);
  end

  ahc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ahc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Clear the mask of a read so that it never shows stale bytes
  always_ff @(posedge first_clk) begin
    write_q <= beat_write;
    line_q <= beat_line;
    id_q <= beat_id;
    wdata_low_q <= beat_wdata;
    wmask_low_q <= beat_write ? beat_wmask : 32'd0;
  end

  always_ff @(posedge second_clk) begin
    wdata_high_q <= beat_wdata;
    wmask_high_q <= beat_write ? beat_wmask : 32'd0;
  end

  assign mem_req_valid = valid_q;
  assign mem_req_write = write_q;
  // Drive the line offset as 0
  assign mem_req_addr = {line_q, 6'd0};
  assign mem_req_wdata = {wdata_high_q, wdata_low_q};
  assign mem_req_wmask = {wmask_high_q, wmask_low_q};
  assign mem_req_id = id_q;

endmodule
