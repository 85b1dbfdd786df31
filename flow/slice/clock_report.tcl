# Slice clock tree report

# Insertion is the latest clock arrival at a register or SRAM clock pin, and
# skew the spread of arrivals, with propagated clocks and no derates. Each
# corner is read in a session of its own.
set corner $::env(SLICE_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set database $::env(SLICE_RESULTS)/4_cts.odb
if {[info exists ::env(SLICE_CLOCK_ODB)]} {
  set database $::env(SLICE_CLOCK_ODB)
}
set insertion_limit 230.0
set skew_limit 40.0

# Load the clock tree at one corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SLICE_CLOCK_SPEF)]} {
  read_spef $::env(SLICE_CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Arrival at every sink
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $arrival [get_full_name $pin] $cell]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Macros beside the flops
set flop_times {}
foreach entry $arrivals {
  lassign $entry arrival name cell
  if {[string match fake* $cell]} {
    puts [format "%-10s SRAM clock %-40s %6.1f ps" $corner $name $arrival]
  } else {
    lappend flop_times $arrival
  }
}
puts [format "%-10s flops from %.1f to %.1f ps" $corner [lindex $flop_times 0] [lindex $flop_times end]]

# Clock tree cells
set buffers 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
puts "$corner: $buffers tree buffers, $slvt of them SLVT, [llength $arrivals] sinks"
puts [format "%s: earliest %s %.1f ps, latest %s %.1f ps" $corner [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
puts [format "CLOCK %s insertion %.1f ps (limit %.0f) %s" $corner $insertion $insertion_limit \
  [expr {$insertion <= $insertion_limit ? "met" : "MISSED"}]]
puts [format "CLOCK %s skew %.1f ps (limit %.0f) %s" $corner $skew $skew_limit \
  [expr {$skew <= $skew_limit ? "met" : "MISSED"}]]
