# Threshold-voltage swaps on a routed top, from committed lists
#
# Each list line names an instance, the master it had and the SLVT master it
# takes (written by scripts/targets/flat_setup_cells.tcl from a flat timing
# session). The two masters have the same outline and pins, so the routing
# stays as it is: only the master changes. A cell that already has the new
# master is counted and left; a cell with any other master, a missing cell,
# or masters of different outlines stop the stage.

set input $::env(TOP_SWAP_INPUT)
set output $::env(TOP_SWAP_OUTPUT)
set lists $::env(TOP_SWAP_LISTS)
# A revision built on the base may have resized a listed cell in its own
# repair: with TOP_SWAP_STRICT=0 such a cell is reported and left.
set strict [expr {[info exists ::env(TOP_SWAP_STRICT)] ? $::env(TOP_SWAP_STRICT) : 1}]
set left {}

read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set kept 0
foreach list $lists {
  set file [open $list]
  set lines [split [read $file] "\n"]
  close $file
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4} {
      error "eco_vt_swap.tcl: $list line $number has [llength $line] fields, not 4"
    }
    lassign $line name from to slack
    # Accept the timer's names too, whose bus brackets are not escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_vt_swap.tcl: $list line $number: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] eq $to} {
      incr kept
      continue
    }
    if {[$master getName] ne $from && !$strict} {
      lappend left "$name ([$master getName], listed as $from)"
      continue
    }
    if {[$master getName] ne $from} {
      error "eco_vt_swap.tcl: $name is [$master getName], not $from as $list line $number says"
    }
    set new [$db findMaster $to]
    if {$new eq "NULL"} {
      error "eco_vt_swap.tcl: no master $to"
    }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      error "eco_vt_swap.tcl: $from and $to differ in outline"
    }
    if {![$inst swapMaster $new]} {
      error "eco_vt_swap.tcl: $name could not take $to"
    }
    incr swapped
  }
}
puts "VT swap: $swapped cells moved to SLVT, $kept already SLVT, [llength $left] left with another master, from $lists"
foreach entry $left {
  puts "VT swap: left $entry"
}
write_db $output
puts "VT swap: $output written"
