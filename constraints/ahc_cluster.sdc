# Cluster top constraints

# Select the mode
if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE func
  }
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "ahc_cluster.sdc: unknown mode $SIGNOFF_MODE"
}

# Leave scan_en free in the implementation flow
# The flow sets SCAN_ENABLE_FREE, so that shift paths get hold repair while it
# times func.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

# Core clock
if {$SIGNOFF_MODE eq "func"} {
  create_clock -name core_clk -period 1250 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register-port clock
if {$SIGNOFF_MODE eq "func"} {
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_clock_uncertainty -setup 38 [get_clocks reg_clk]
  set_clock_uncertainty -hold 8 [get_clocks reg_clk]
}

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
if {$SIGNOFF_MODE eq "func"} {
  # Functional operation: the test clock mux selects reg_clk, and the scan
  # chains are idle, with each scan_out gated to 0 by scan_en.
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Scan shift: test_mode selects core_clk for the register-port domain.
  # scan_en stays free, so that the clock gates pass the clock in the timer
  # and both shift and capture paths are timed at the shift period.
  set_case_analysis 1 [get_ports test_mode]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate macros with typical-only views
# The SRAM models have a typical view only, so their arcs carry 10% where they
# are loaded.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set typical_only [get_lib_cells -quiet */$macro]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Limit the transition at every pin to the cells' own limit
# The slice's timing view gives its input pins no limit, so without this the
# repair leaves the long nets from the south edge to the north slices
# unbuffered (a 2.9 ns transition on a scan input after placement).
set_max_transition 320 [current_design]

# Measure the clock arrival for the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Fabric ports
set fabric_inputs [get_ports {fab_req*_valid fab_req*_flit[*] fab_rsp*_credit}]
set fabric_outputs [get_ports {fab_req*_credit fab_rsp*_valid fab_rsp*_flit[*]}]
set_input_delay {*}$core_outside -max 475 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 500 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# Memory-side ports
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_rdata[*] mem_rsp_id[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_wdata[*] mem_req_wmask[*] mem_req_id[*] mem_rsp_ready}]
set_input_delay {*}$core_outside -max 550 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 550 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# Register port
if {$SIGNOFF_MODE eq "func"} {
  set register_outside [at_mean_arrival reg_clk]
} else {
  set register_outside $core_outside
}
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Scan ports
if {$SIGNOFF_MODE eq "shift"} {
  set scan_input_delay 4000
  set scan_output_delay 4000
} else {
  # The chains are idle in func, so their ports only carry a small delay to
  # keep every port constrained.
  set scan_input_delay 100
  set scan_output_delay 100
}
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_input_delay $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
if {$scan_enable_free} {
  # With scan_en free in the implementation flow, the chain ports are timed
  # at the shift rate of eight core periods, because they toggle only in
  # shift. Sign-off times them in its shift mode instead.
  set_multicycle_path 8 -setup -from [get_ports {scan_in[*]}]
  set_multicycle_path 7 -hold -from [get_ports {scan_in[*]}]
  set_multicycle_path 8 -setup -to $scan_outputs
  set_multicycle_path 7 -hold -to $scan_outputs

  # scan_en reaches the register-port domain only as a constant in func and
  # when that domain runs on core_clk in shift, so its crossing bound, which
  # the flow would otherwise meet with 18,500 scan enables on one net, is cut.
  if {$SIGNOFF_MODE eq "func"} {
    set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
  }
}

# Register-port clock input in shift
if {$SIGNOFF_MODE eq "shift"} {
  # reg_clk is no clock in shift, where test_mode deselects it.
  set_input_delay {*}$core_outside -max 100 [get_ports reg_clk]
  set_input_delay {*}$core_outside -min 0 [get_ports reg_clk]
}

# Core reset input
# core_rst_n is asynchronous and reaches only its two-flop synchronizer, so
# its paths are bounded to one core period for the recovery check instead of
# being timed against core_clk.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Register-port reset input
# reg_rst_n is asynchronous and reaches only its two-flop synchronizer in the
# register-port domain, so its paths are bounded like those of core_rst_n.
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between reg_clk and core_clk
if {$SIGNOFF_MODE eq "func"} {
  # The two clocks are asynchronous. Every crossing enters a two-flop
  # synchronizer or is data held stable by the four-phase handshake, so each
  # is bounded to one core period and has no hold check.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}
