// Bus across a routing block

module router_top (
  input [15:0] bus_in,
  output [15:0] bus_out,
  input [3:0] block_in
);

  BUFx2_ASAP7_75t_R u_bus_0 (.A(bus_in[0]), .Y(bus_out[0]));
  BUFx2_ASAP7_75t_R u_bus_1 (.A(bus_in[1]), .Y(bus_out[1]));
  BUFx2_ASAP7_75t_R u_bus_2 (.A(bus_in[2]), .Y(bus_out[2]));
  BUFx2_ASAP7_75t_R u_bus_3 (.A(bus_in[3]), .Y(bus_out[3]));
  BUFx2_ASAP7_75t_R u_bus_4 (.A(bus_in[4]), .Y(bus_out[4]));
  BUFx2_ASAP7_75t_R u_bus_5 (.A(bus_in[5]), .Y(bus_out[5]));
  BUFx2_ASAP7_75t_R u_bus_6 (.A(bus_in[6]), .Y(bus_out[6]));
  BUFx2_ASAP7_75t_R u_bus_7 (.A(bus_in[7]), .Y(bus_out[7]));
  BUFx2_ASAP7_75t_R u_bus_8 (.A(bus_in[8]), .Y(bus_out[8]));
  BUFx2_ASAP7_75t_R u_bus_9 (.A(bus_in[9]), .Y(bus_out[9]));
  BUFx2_ASAP7_75t_R u_bus_10 (.A(bus_in[10]), .Y(bus_out[10]));
  BUFx2_ASAP7_75t_R u_bus_11 (.A(bus_in[11]), .Y(bus_out[11]));
  BUFx2_ASAP7_75t_R u_bus_12 (.A(bus_in[12]), .Y(bus_out[12]));
  BUFx2_ASAP7_75t_R u_bus_13 (.A(bus_in[13]), .Y(bus_out[13]));
  BUFx2_ASAP7_75t_R u_bus_14 (.A(bus_in[14]), .Y(bus_out[14]));
  BUFx2_ASAP7_75t_R u_bus_15 (.A(bus_in[15]), .Y(bus_out[15]));

  router_block u_block (.data_in(block_in));

endmodule
