# Trial global route

set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_6_place_repair_timing"}]
set reports $::env(TOP_REPORTS)

# Read the placed database
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $::env(TOP_SLICE_LIB)
read_db $::env(TOP_RESULTS)/$stage.odb
source flow/top/spine.tcl
source flow/top/congestion_summary.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source flow/top/route_layers.tcl

# Route globally and keep going past overflow, to see where it is
global_route -congestion_iterations 10 -congestion_report_file $reports/congestion_$stage.rpt -allow_congestion -verbose

# Write the congestion map and summarize the spine
set ::env(TOP_PICTURE) congestion_$stage
gui::show "source flow/top/pictures.tcl" false
congestion_summary $reports/congestion_$stage.csv $spine_bottom $spine_top $die_width
