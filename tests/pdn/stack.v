// One buffer, so that a floorplan of the top's grid can be built around it
module pdn_stack (input a, output y);
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));
endmodule
