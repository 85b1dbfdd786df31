# Hand-off constraints of one mode

source flow/handoff/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Set the mode's variables as sign-off sets them
# The SDC runs at global level and sets variables of its own (mode, period),
# so this script keeps its own in a namespace.
namespace eval handoff {}
set handoff::mode_name $::env(HANDOFF_MODE)
set handoff::mode [exec $::env(HANDOFF_PYTHON) flow/handoff/signoff_config.py $::env(HANDOFF_CONFIG) mode $handoff::mode_name]
set handoff::variables [dict merge [list SIGNOFF_MODE $handoff::mode_name SIGNOFF_CORNER $suffix SIGNOFF_ROLE $corner] \
  [dict get $handoff::mode vars]]
dict for {name value} $handoff::variables {
  set ::$name $value
  set ::env($name) $value
}

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
foreach handoff::sdc [dict get $handoff::mode sdc] {
  read_sdc $handoff::sdc
}

# Write them resolved
# The port budgets refer to the register nearest the mean clock arrival,
# which the written file names by its clock pin.
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# Put the source and the units at the head of the file
set handoff::file [open $::env(HANDOFF_SDC)]
set handoff::text [read $handoff::file]
close $handoff::file
set handoff::file [open $::env(HANDOFF_SDC) w]
puts $handoff::file "# [[ord::get_db_block] getName], mode $handoff::mode_name, written by flow/handoff/sdc.tcl"
puts $handoff::file "# from [join [dict get $handoff::mode sdc] {, }] on $::env(HANDOFF_ODB)"
puts $handoff::file "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]\
  -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
puts -nonewline $handoff::file $handoff::text
close $handoff::file
puts "Constraints: mode $handoff::mode_name from [dict get $handoff::mode sdc] written to $::env(HANDOFF_SDC)"
