# Hand-written case for make targets-eco-selftest: the base with every arrival moved by extraction noise of at most 1.5 ps
# pin	clock	arrival_ps
g_ingress[0].u_buffer.input_flit_q[0]$_DFF_P_/CLK	core_clk	539.02
g_slice[0].u_slice.u_queue.head_q[0]$_DFF_P_/CLK	core_clk	559.40
g_slice[5].u_slice.u_lookup.tag_q[3]$_DFF_P_/CLK	core_clk	573.46
u_memory_request.mem_req_write$_DFF_P_/CLK	core_clk	546.85
u_memory_return.mem_rsp_ready$_DFF_P_/CLK	core_clk	549.85
u_register_port.csr_ack$_DFF_P_/CLK	reg_clk	231.07
