# Slice black box

# Drop the parameters of the slice instances
# The slice is hardened once with its own parameters, and the timer cannot
# read a netlist that sets parameters on a black box.
set slice_cells [tee -q -s result.string dump t:ahc_slice]
set slice_parameters {}
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $slice_cells] {
  lappend slice_parameters $name
}
foreach name [lsort -unique $slice_parameters] {
  setparam -unset $name t:ahc_slice
}
puts "Slice black box: [llength [lsort -unique $slice_parameters]] parameters dropped"
