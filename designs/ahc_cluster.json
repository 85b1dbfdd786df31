{
  "top": "ahc_cluster",
  "files": [
    "rtl/common/ahc_clock_gate.sv",
    "rtl/common/ahc_clock_mux.sv",
    "rtl/common/ahc_sync2.sv",
    "rtl/slice/ahc_regfile_128x64.sv",
    "rtl/slice/ahc_slice.sv",
    "rtl/slice/ahc_slice_alu.sv",
    "rtl/slice/ahc_slice_control.sv",
    "rtl/slice/ahc_slice_counters.sv",
    "rtl/slice/ahc_slice_datapath.sv",
    "rtl/slice/ahc_slice_ingress.sv",
    "rtl/slice/ahc_slice_less32.sv",
    "rtl/slice/ahc_slice_prefix_add.sv",
    "rtl/slice/ahc_slice_queue.sv",
    "rtl/slice/ahc_slice_response.sv",
    "rtl/slice/ahc_slice_wbuf.sv",
    "rtl/slice/ahc_sram_64x256.sv",
    "rtl/top/ahc_cluster.sv",
    "rtl/top/ahc_flop_fifo.sv",
    "rtl/top/ahc_ingress_buffer.sv",
    "rtl/top/ahc_memory_request.sv",
    "rtl/top/ahc_memory_return.sv",
    "rtl/top/ahc_register_control.sv",
    "rtl/top/ahc_register_port.sv",
    "rtl/top/ahc_reset_control.sv",
    "rtl/top/ahc_response_half.sv",
    "rtl/top/ahc_response_output.sv",
    "rtl/top/ahc_steering.sv",
    "rtl/top/ahc_write_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ahc_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ahc_reference_pkg.sv",
      "tb/ahc_fabric_requester.sv",
      "tb/ahc_memory_neighbor.sv",
      "tb/ahc_register_master.sv",
      "tb/ahc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=operations",
      "+test=misses",
      "+test=congestion",
      "+test=groups +seed=5",
      "+test=register_resets",
      "+test=errors",
      "+test=core_resets",
      "+test=workload +seed=2",
      "+test=miss_burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ahc_reference_pkg.sv",
  "macros": [
    "ahc_slice",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ahc_cluster.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
