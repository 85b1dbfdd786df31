# Slice worst paths at the slow corner

# Usage: PLATFORM_DIR=$FLOW_HOME/platforms/asap7 PATHS_ODB=DB PATHS_SDC=SDC
# PATHS_OUT=FOLDER [PATHS_SPEF=SPEF] [PATHS_PROPAGATED=1]
# openroad -no_init -threads 2 -exit runs/tools/slice_paths.tcl
# Without PATHS_SPEF the wires are estimated from placement.

# Load the slow corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
    if {[llength $files] != 1} {
      error "slice_paths.tcl: found [llength $files] files for ${group}_${vt}VT_SS"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read the database and its wires
read_db $::env(PATHS_ODB)
if {[info exists ::env(PATHS_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(PATHS_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

# Write the endpoints and the three worst paths
set out $::env(PATHS_OUT)
file mkdir $out
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $out/ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/paths.txt
puts "Paths written to $out"
