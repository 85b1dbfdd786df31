# Build the top's power grid over a small empty core
#
# Sources the top's grid script (PDN_SCRIPT, flow/top/pdn.tcl by default)
# on a 30 x 30 um core and writes the DEF to PDN_DEF. The grid's via stacks
# between M5 and M8 are the same as over the spine.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog tests/pdn/stack.v
link_design pdn_stack
initialize_floorplan -die_area {0 0 30 30} -core_area {0 0 30 30} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
# The slice grid's settings, which the script reads; no slice stands here
foreach {name value} {SLICE_STRAP_WIDTH 0.544 SLICE_STRAP_SPACING 0.5 SLICE_STRAP_PITCH 10.8 SLICE_STRAP_OFFSET 2.0} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $::env(PDN_SCRIPT)
pdngen
write_def $::env(PDN_DEF)
