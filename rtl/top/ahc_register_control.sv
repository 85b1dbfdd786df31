// Register access control, core clock domain

module ahc_register_control (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            request_sync,
  input  logic            command_write,
  input  logic [13:0]     command_address,
  input  logic [31:0]     command_wdata,
  output logic            acknowledge,
  output logic [31:0]     read_data,

  input  logic [1:0]      overflow,

  output logic [7:0]      reg_sel,
  output logic            reg_write,
  output logic [1:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [7:0][31:0] slice_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h4148_4301;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t      state_q;
  logic [2:0]  step_q;
  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] wdata_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic [31:0] scratch_q;
  logic [1:0]  status_q;
  logic [7:0]  reg_sel_q;
  logic        reg_write_q;
  logic [1:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [31:0] slice_read_q;
  logic        decode;
  logic        slice_hit;
  logic        scratch_write;
  logic        status_write;
  logic [31:0] top_read;

  // Decode word addresses: ID 0, SCRATCH 1, STATUS 2, slice counters from 0x40
  assign decode = (state_q == ACCESS) && (step_q == 3'd0);
  assign slice_hit = (address_q[13:5] == 9'd2);
  assign scratch_write = decode && write_q && (address_q == 14'd1);
  assign status_write = decode && write_q && (address_q == 14'd2);

  always_comb begin
    case (address_q)
      14'd0:   top_read = IDENTIFIER;
      14'd1:   top_read = scratch_q;
      14'd2:   top_read = {30'd0, status_q};
      default: top_read = 32'd0;
    endcase
  end

  // Sequence one access: decode, slice read latency, acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      step_q <= 3'd0;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_sync) begin
            state_q <= ACCESS;
            step_q <= 3'd0;
          end
        end
        ACCESS: begin
          step_q <= step_q + 3'd1;
          if (step_q == 3'd4) begin
            state_q <= DONE;
            acknowledge_q <= 1'b1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Capture the command once the request level is seen
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) && request_sync) begin
      write_q <= command_write;
      address_q <= command_address;
      wdata_q <= command_wdata;
    end
  end

  // Return read data, which stays stable while the acknowledge is high
  always_ff @(posedge clk) begin
    slice_read_q <= slice_rdata[0] | slice_rdata[1] | slice_rdata[2] | slice_rdata[3]
                  | slice_rdata[4] | slice_rdata[5] | slice_rdata[6] | slice_rdata[7];
    if ((state_q == ACCESS) && (step_q == 3'd4))
      read_data_q <= write_q ? 32'd0 : (top_read | slice_read_q);
  end

  // Top registers; an overflow in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scratch_q <= 32'd0;
      status_q <= 2'd0;
    end else begin
      if (scratch_write)
        scratch_q <= wdata_q;
      status_q <= (status_q & ~({2{status_write}} & wdata_q[1:0])) | overflow;
    end
  end

  // Drive the registered register bus to the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_sel_q <= 8'd0;
      reg_write_q <= 1'b0;
      reg_addr_q <= 2'd0;
    end else begin
      reg_sel_q <= 8'd0;
      if (decode) begin
        reg_sel_q[address_q[4:2]] <= slice_hit;
        reg_write_q <= write_q;
        reg_addr_q <= address_q[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode)
      reg_wdata_q <= wdata_q;
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;
  assign reg_sel = reg_sel_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
