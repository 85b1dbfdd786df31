# Top clock tree report

# Insertion is the latest clock arrival at a register clock pin and skew the
# spread of arrivals, with propagated clocks and no derates. A slice's
# registers are counted from its clock pin's arrival plus the clock latency
# of its timing view, so these figures are estimates until flat timing runs.
# Each corner is read in a session of its own.
set corner $::env(TOP_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view [dict get {slow slow typical typ fast fast} $corner]
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "4_cts"}]
set insertion_limit 595.0
set skew_limit 100.0

# Load the tree at one corner
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${suffix}_nldm_2*.lib*]] {
  read_liberty $lib
}
set slice_lib [string map [list _slow.lib _${view}.lib] $::env(TOP_SLICE_LIB)]
read_liberty $slice_lib
read_db $::env(TOP_RESULTS)/$stage.odb
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
set SIGNOFF_MODE func
source constraints/ahc_cluster.sdc
unset_timing_derate

# Read the extracted parasitics of a final database, else estimate them
set spef $::env(TOP_RESULTS)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "$corner: parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "$corner: parasitics estimated from placement"
}

# Read the slice's clock latency from its view
set slice_text [read [open $slice_lib]]
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $slice_text -> slice_min
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $slice_text -> slice_max
if {![info exists slice_min] || ![info exists slice_max]} {
  error "clock_report.tcl: no clock tree latency in $slice_lib"
}

# Return the names of the clocks that reach a pin
proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Arrival at every core_clk register and slice clock pin
# all_registers also returns the register-port domain's registers, whose
# clock passes the test clock mux, so each pin is kept only if core_clk
# alone reaches it.
set top_arrivals {}
set slice_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[pin_clocks $pin] ne "core_clk"} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$cell eq "ahc_slice"} {
    lappend slice_arrivals [list $arrival [get_full_name $pin]]
  } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
    lappend top_arrivals [list $arrival [get_full_name $pin]]
  }
}

# Arrival at the register-port domain, on reg_clk in func and on core_clk in
# shift, reported apart from the core figures
set register_pins {}
foreach pin [all_registers -clock reg_clk -clock_pins] {
  if {[pin_clocks $pin] eq "reg_clk"} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "clock_report.tcl: no register on reg_clk"
}
set register_func [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set_case_analysis 1 [get_ports test_mode]
foreach pin $register_pins {
  if {[pin_clocks $pin] ne "core_clk"} {
    error "clock_report.tcl: [get_full_name $pin] is not on core_clk in shift"
  }
}
set register_shift [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
set_case_analysis 0 [get_ports test_mode]
set top_arrivals [lsort -real -index 0 $top_arrivals]
set slice_arrivals [lsort -real -index 0 $slice_arrivals]
foreach entry $slice_arrivals {
  lassign $entry arrival name
  puts [format "%-8s slice clock pin %-24s %6.1f ps, its registers %6.1f to %6.1f ps" $corner $name $arrival \
    [expr {$arrival + $slice_min}] [expr {$arrival + $slice_max}]]
}
set top_sum 0.0
foreach entry $top_arrivals {
  set top_sum [expr {$top_sum + [lindex $entry 0]}]
}
puts [format "%-8s top registers: %d, from %.1f to %.1f ps, mean %.1f ps" $corner [llength $top_arrivals] \
  [lindex $top_arrivals 0 0] [lindex $top_arrivals end 0] [expr {$top_sum / [llength $top_arrivals]}]]
puts [format "%-8s earliest %s, latest %s" $corner [lindex $top_arrivals 0 1] [lindex $top_arrivals end 1]]
puts [format "%-8s slice clock pins from %.1f to %.1f ps, slice latency %.1f to %.1f ps" $corner \
  [lindex $slice_arrivals 0 0] [lindex $slice_arrivals end 0] $slice_min $slice_max]
puts [format "%-8s register-port domain: %d registers, from %.1f to %.1f ps on reg_clk in func, %.1f to %.1f ps on core_clk in shift" \
  $corner [llength $register_func] [lindex $register_func 0] [lindex $register_func end] \
  [lindex $register_shift 0] [lindex $register_shift end]]

# Insertion and skew over both levels
set earliest [expr {min([lindex $top_arrivals 0 0], [lindex $slice_arrivals 0 0] + $slice_min)}]
set latest [expr {max([lindex $top_arrivals end 0], [lindex $slice_arrivals end 0] + $slice_max)}]
set skew [expr {$latest - $earliest}]
puts [format "CLOCK %s insertion %.1f ps (limit %.0f) %s" $corner $latest $insertion_limit \
  [expr {$latest <= $insertion_limit ? "met" : "MISSED"}]]
puts [format "CLOCK %s skew %.1f ps (limit %.0f) %s" $corner $skew $skew_limit \
  [expr {$skew <= $skew_limit ? "met" : "MISSED"}]]
puts [format "CLOCK %s top registers against slice pins plus mean slice latency: %.1f ps" $corner \
  [expr {$top_sum / [llength $top_arrivals] - ([lindex $slice_arrivals 0 0] + [lindex $slice_arrivals end 0]) / 2.0 - ($slice_min + $slice_max) / 2.0}]]
