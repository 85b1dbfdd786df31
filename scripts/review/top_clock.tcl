# Trunk input transition on the signed-off top

set results build/top/results/asap7/ahc_cluster/base
set spef build/signoff/ahc_cluster/parasitics/SS.spef
set slice_lib build/slice/ahc_slice_slow.lib
set output $::env(REVIEW_OUTPUT)
file mkdir $output

# Read the SS cells and the slice's slow view, as the top flow does
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "top_clock.tcl: found [llength $files] files for $group ${vt}VT at SS"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $slice_lib

# Read the final database, sign-off's parasitics and the func constraints
puts "Reading $results/6_final.odb with $spef"
read_db $results/6_final.odb
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ahc_cluster.sdc
read_spef $spef

# Report the port and the root with the constraints' driving cell
# Arrivals are read without derates, as the clock budget counts them.
unset_timing_derate
proc pin_line {label pin} {
  puts [format "%-40s rise %6.1f fall %6.1f ps, slew rise %5.1f fall %5.1f ps" $label \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
set port [get_ports core_clk]
puts [format "PORT core_clk slew rise %5.1f fall %5.1f ps" \
  [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
report_net -digits 2 core_clk
pin_line "ROOT clock_trunk_root/A" [get_pins clock_trunk_root/A]
pin_line "ROOT clock_trunk_root/Y" [get_pins clock_trunk_root/Y]

# Report every trunk buffer input in order of arrival
set trunk {}
foreach pin [get_pins -quiet clock_trunk_*/A] {
  lappend trunk [list [get_property $pin arrival_max_rise] $pin]
}
if {[llength $trunk] == 0} {
  error "top_clock.tcl: no trunk buffer found"
}
set over 0
set driven 0
foreach entry [lsort -real -index 0 $trunk] {
  set pin [lindex $entry 1]
  pin_line "TRUNK [get_full_name $pin]" $pin
  if {[get_full_name $pin] ne "clock_trunk_root/A"} {
    incr driven
    if {[get_property $pin slew_max] > 50.0} {
      incr over
    }
  }
}
puts "TRUNK repeater inputs that the trunk drives: $driven, over 50 ps at SS: $over"

# Report the slice clock pins
set slices [get_cells -filter "ref_name == ahc_slice" *]
if {[llength $slices] != 8} {
  error "top_clock.tcl: found [llength $slices] slices"
}
set rises {}
set falls {}
foreach slice $slices {
  set pin [get_pins [get_full_name $slice]/core_clk]
  pin_line "SLICE [get_full_name $pin]" $pin
  lappend rises [get_property $pin arrival_max_rise]
  lappend falls [get_property $pin arrival_max_fall]
}
foreach edge {rise fall} values [list [lsort -real $rises] [lsort -real $falls]] {
  puts [format "SLICES %s at the clock pins from %.1f to %.1f ps, spread %.1f ps" $edge [lindex $values 0] \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Keep one path into a slice, whose capture clock runs the whole trunk
set first_slice [get_full_name [lindex $slices 0]]
report_checks -path_delay max -to [get_pins $first_slice/rsp0_credit] \
  -format full_clock_expanded -fields {slew cap} > $output/trunk_path.txt
