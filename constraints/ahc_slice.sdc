# Slice constraints

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. With
# no mode set, as in the implementation flow, the functional clock is used and
# scan_en and test_mode stay free, so that shift paths are repaired too.
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "ahc_slice.sdc: unknown SIGNOFF_MODE $mode"
}

# Core clock
set period 1250.0
if {$mode eq "shift"} {
  set period 10000.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Test controls
if {$mode eq "func"} {
  # Hold scan and test mode off, so scan_out is 0 through its AND gate and
  # every clock gate follows its functional enable.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold scan shift on, so every scan flop takes its scan input and every
  # clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set clock_port [get_ports core_clk]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set data_inputs [list]
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name ne "core_clk" && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs [list]
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_name $port]]} {
    lappend data_outputs $port
  }
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $data_inputs $scan_inputs]

# Leave the clock port undriven when the block's timing views are written
# (SLICE_TIMING_VIEWS set), because the view would count the driving cell
# into every arc.
if {![info exists ::env(SLICE_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_port
}

# Load each output with one spine buffer and its stub of wire.
set_load 5 [all_outputs]

# Port budgets
# Inputs arrive at 40% of the period, which gives the top's registers that
# share for their runs along the spine and leaves the slice 60% for its
# capture enables (the read bus's id match opens the clock gate of the
# 256-bit fill register). Outputs are required at 50% of the period, half a
# cycle for the top's run to its merge nodes. The earliest input is a top
# register's clock-to-output at the fast corner (50 ps). Outputs need no
# hold margin from the slice, because the top's wire adds to it. Budgets
# count from the mean clock arrival of the slice's registers once the tree
# is built.
set outside [at_mean_arrival core_clk]
set input_max [expr {0.40 * $period}]
set output_max [expr {0.50 * $period}]
set input_min 50
set output_min 0

# Functional ports
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

# Scan ports
# Shift runs at 100 MHz with 4 ns on each side for the tester's wires. In
# the functional modes the scan ports take the functional budgets.
set scan_max_in $input_max
set scan_max_out $output_max
if {$mode eq "shift"} {
  set scan_max_in 4000
  set scan_max_out 4000
}
set_input_delay {*}$outside -max $scan_max_in $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $scan_max_out $scan_outputs
set_output_delay {*}$outside -min $output_min $scan_outputs

# Scan enable in the flow
if {$mode eq "flow"} {
  # Cut the paths from scan_en, because it is a constant in both sign-off
  # modes (0 in func, 1 in shift) and switches only between shifts. The
  # flow keeps it free, without case analysis, only so that the shift
  # paths through the scan inputs are timed and repaired for hold.
  set_false_path -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the SRAM macros twice the cell derate, because their Liberty holds a
# typical view only.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set cells [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
}
