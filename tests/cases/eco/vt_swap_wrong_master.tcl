# Swap list naming a cell under another master

# Take the first BUFx5 of the routed top and list it as a BUFx3, so that
# eco_vt_swap.tcl must stop on it in any build of the top
read_db $::env(SWAP_CASE_INPUT)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx5_ASAP7_75t_L"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "vt_swap_wrong_master.tcl: no BUFx5_ASAP7_75t_L in $::env(SWAP_CASE_INPUT)"
}
set name [lindex [lsort $names] 0]
set file [open $::env(SWAP_CASE_OUTPUT) w]
puts $file "# instance from to worst_path_slack_ps"
puts $file "$name BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL 0.0"
close $file
puts "Swap case: $name listed as BUFx3_ASAP7_75t_L"
