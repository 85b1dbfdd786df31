// Behavioural slice for top-level smoke tests

module ahc_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         epoch,
  input  logic         req0_valid,
  input  logic         req1_valid,
  input  logic [191:0] req0_flit,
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

  // A request is answered 4 cycles after it is seen, so the slice spans E2 to E5.
  // Opcode 14 instead writes back a line, reads it and answers with the returned data.
  localparam int DELAY = 3;

  logic [128:0] responses [$];
  logic [343:0] beats [$];
  int           cycle;
  int           held_entries;
  int           rsp_credits [2];
  int           mreq_credits;
  logic [31:0]  counters [4];
  logic [31:0]  read_stage;
  logic [31:0]  read_data;
  logic         fill_busy;
  logic         fill_port;
  logic [95:0]  fill_flit;
  logic [63:0]  fill_low;
  logic [64:0]  last_order;

  assign scan_out = 8'd0;
  assign reg_rdata = read_data;

  function automatic logic [95:0] done_flit(input logic [191:0] flit, input logic [63:0] old);
    done_flit = {9'd0, flit[5 + 18:5 + 15], slice_id, old, flit[190:183], flit[182:177], 2'd0};
  endfunction

  task automatic take(input logic port, input logic [191:0] flit);
    logic [43:0] addr;
    addr = flit[48:5];

    // The testbench puts the pin cycle in the compare field; take requests in that order, port 0 first
    if ({flit[176:113], port} <= last_order)
      $error("slice %0d: port %0d request from cycle %0d taken after one from cycle %0d", slice_id, port, flit[176:113], last_order[64:1]);
    last_order = {flit[176:113], port};
    held_entries++;
    if (held_entries > 8)
      $error("slice %0d: ingress overflow", slice_id);
    if (flit[3:0] == 4'd14) begin
      if (fill_busy)
        $error("slice %0d: second memory operation", slice_id);
      fill_busy = 1'b1;
      fill_port = port;
      fill_flit = done_flit(flit, 64'd0);
      beats.push_back({1'b1, 1'b0, addr[43:6], 6'd0, {8{24'hA0B0C0, 5'd0, slice_id}}, 32'h0000_FFFF, 1'b0, slice_id, flit[182:177]});
      beats.push_back({1'b1, 1'b1, addr[43:6], 6'd0, {8{24'hD0E0F0, 5'd0, slice_id}}, 32'hFFFF_0000, 1'b0, slice_id, flit[182:177]});
      beats.push_back({1'b0, 1'b1, addr[43:6], 6'd0, 256'd0, 32'd0, epoch, slice_id, flit[182:177]});
    end else begin
      responses.push_back({32'(cycle + DELAY), port, done_flit(flit, flit[112:49] ^ 64'h5A5A_5A5A_5A5A_5A5A)});
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      responses.delete();
      beats.delete();
      cycle <= 0;
      held_entries = 0;
      last_order = 65'd0;
      rsp_credits[0] <= 4;
      rsp_credits[1] <= 4;
      mreq_credits <= 2;
      req_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
      rsp_flit <= 96'd0;
      mreq_valid <= 1'b0;
      fill_busy = 1'b0;
      for (int i = 0; i < 4; i++)
        counters[i] <= 32'd0;
      read_stage <= 32'd0;
      read_data <= 32'd0;
    end else begin
      cycle <= cycle + 1;

      // Drain one ingress entry per cycle from the cycle after capture, and return its credit.
      // Pause for 6 cycles in every 16, so that the top runs out of this slice's credits.
      if ((held_entries > 0) && ((cycle % 16) >= 6)) begin
        held_entries--;
        req_credit <= 1'b1;
      end else begin
        req_credit <= 1'b0;
      end

      // Take requests, port 0 first
      if (req0_valid)
        take(1'b0, req0_flit);
      if (req1_valid)
        take(1'b1, req1_flit);

      // Send the oldest due response while its port has a credit
      rsp_valid <= 1'b0;
      if ((responses.size() != 0) && (responses[0][128:97] <= 32'(cycle)) && (rsp_credits[responses[0][96]] > 0)) begin
        rsp_valid <= 1'b1;
        rsp_port <= responses[0][96];
        rsp_flit <= responses[0][95:0];
        rsp_credits[responses[0][96]] <= rsp_credits[responses[0][96]] - 1 + 32'(responses[0][96] ? rsp1_credit : rsp0_credit);
        rsp_credits[!responses[0][96]] <= rsp_credits[!responses[0][96]] + 32'(responses[0][96] ? rsp0_credit : rsp1_credit);
        counters[0] <= counters[0] + 32'd1;
        void'(responses.pop_front());
      end else begin
        rsp_credits[0] <= rsp_credits[0] + 32'(rsp0_credit);
        rsp_credits[1] <= rsp_credits[1] + 32'(rsp1_credit);
      end
      if ((rsp_credits[0] > 4) || (rsp_credits[1] > 4))
        $error("slice %0d: response credits above 4", slice_id);

      // Send memory beats against the merge node's credits
      mreq_valid <= 1'b0;
      if ((beats.size() != 0) && (mreq_credits > 0)) begin
        mreq_valid <= 1'b1;
        {mreq_write, mreq_last, mreq_addr, mreq_wdata, mreq_wmask, mreq_id} <= beats.pop_front();
        mreq_credits <= mreq_credits - 1 + 32'(mreq_credit);
      end else begin
        mreq_credits <= mreq_credits + 32'(mreq_credit);
      end
      if (mreq_credits > 2)
        $error("slice %0d: memory credits above 2", slice_id);

      // Capture this slice's read return
      if (mrsp_valid && (mrsp_id[8:6] == slice_id) && (mrsp_id[9] == epoch)) begin
        if (!fill_busy)
          $error("slice %0d: unexpected read return", slice_id);
        if (!mrsp_half) begin
          fill_low = mrsp_rdata[63:0];
        end else begin
          fill_flit[79:16] = fill_low ^ mrsp_rdata[63:0];
          responses.push_back({32'(cycle), fill_port, fill_flit});
          fill_busy = 1'b0;
        end
      end

      // Counter registers, read data two cycles after the select
      read_stage <= (reg_sel && !reg_write) ? counters[reg_addr] : 32'd0;
      read_data <= read_stage;
      if (reg_sel && reg_write)
        counters[reg_addr] <= reg_wdata;
    end
  end

endmodule
