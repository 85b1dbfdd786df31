# Hand-written case for make targets-eco-selftest: the base with one memory-side register 16 ps later, one balance buffer at SS
# pin	clock	arrival_ps
g_ingress[0].u_buffer.input_flit_q[0]$_DFF_P_/CLK	core_clk	538.41
g_slice[0].u_slice.u_queue.head_q[0]$_DFF_P_/CLK	core_clk	560.12
g_slice[5].u_slice.u_lookup.tag_q[3]$_DFF_P_/CLK	core_clk	571.96
u_memory_request.mem_req_write$_DFF_P_/CLK	core_clk	563.30
u_memory_return.mem_rsp_ready$_DFF_P_/CLK	core_clk	549.85
u_register_port.csr_ack$_DFF_P_/CLK	reg_clk	231.07
