# Slice clock tree

# Every register reaches the clock pin through six cells: the root buffer
# under the pin, a half buffer, a quadrant buffer, a region buffer, a clock
# gate or its stand-in buffer, and a leaf buffer. Gated and free registers
# therefore see the same number of stages, and the tree builder's balancing
# delay chains are not needed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

set leaf_size 16
set leaf_span 16.0
set stand_in_size 6
set stand_in_span 30.0
set region_size 12
set region_span 32.0
set quadrant_size 8

set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set stand_in_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set region_master [$db findMaster BUFx24_ASAP7_75t_SL]
set quadrant_master [$db findMaster BUFx24_ASAP7_75t_SL]
set half_master [$db findMaster BUFx24_ASAP7_75t_SL]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]

# Split a list of {x y payload} into groups of at most size items that span
# at most span um in x and in y, by halving at the median of the wider side
proc split_groups {items size span} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $size && $dx <= $span * $::tree_dbu && $dy <= $span * $::tree_dbu} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}
set ::tree_dbu $dbu

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]]
}

# Place a buffer on a clock net of its own at x y, driven by input
proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Collect the sinks of the free clock net and of each clock gate
set clock_net [[$block findBTerm core_clk] getNet]
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks [concat [pin_location $iterm] [list $iterm]]
  }
}
puts "Clock tree: [llength $free_sinks] free sinks, [llength $gates] clock gates"

# Build the leaf buffers of one clock net, and return them as items
# The flow sources this file inside a procedure, so what the procedures
# share is global.
set ::tree_leaf_count 0
set ::tree_leaf [list $leaf_master $leaf_size $leaf_span]
proc build_leaves {sinks input} {
  lassign $::tree_leaf master size span
  set leaves {}
  foreach group [split_groups $sinks $size $span] {
    lassign [centroid $group] x y
    set buffer [add_clock_buffer $master clkbuf_leaf_$::tree_leaf_count $input $x $y]
    incr ::tree_leaf_count
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend leaves [list $x $y $buffer]
  }
  return $leaves
}

# Gated branches: each gate drives its own leaves and moves to their middle
# A gate whose leaves spread wider than a region is cloned, one copy for
# each group of leaves, with the enables shared. The gates are sized for
# the leaves' load, because the stock gate (ICGx1) would drive several leaf
# buffers and their wire alone.
set gate_size 4
set gate_span 20.0
set clones 0
set stage_four {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 961 "Clock gate [[$iterm getInst] getName] sits behind another gate."
      }
      lappend sinks [concat [pin_location $iterm] [list $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set leaves [build_leaves $sinks $gated_net]
  set groups [split_groups $leaves $gate_size $gate_span]
  set copy 0
  foreach group $groups {
    set size [expr {[llength $group] <= 1 ? 2 : 4}]
    set master [$db findMaster ICGx${size}_ASAP7_75t_SL]
    if {$copy == 0} {
      set instance $gate
      $instance swapMaster $master
    } else {
      set instance [odb::dbInst_create $block $master "[$gate getName]_clone_$copy"]
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$copy"]
      $net setSigType CLOCK
      foreach pin {ENA SE CLK} {
        [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$instance findITerm GCLK] connect $net
      foreach item $group {
        set iterm [[lindex $item 2] findITerm A]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [centroid $group] x y
    $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $instance setPlacementStatus PLACED
    lappend stage_four [list $x $y [$instance findITerm CLK]]
    incr copy
  }
}
puts "Clock tree: $clones clock gate clones"

# Free registers: leaves, then stand-in buffers in the place of a gate
set free_leaves [build_leaves $free_sinks $clock_net]
set stand_in_count 0
foreach group [split_groups $free_leaves $stand_in_size $stand_in_span] {
  lassign [centroid $group] x y
  set buffer [add_clock_buffer $stand_in_master clkbuf_stand_in_$stand_in_count $clock_net $x $y]
  incr stand_in_count
  foreach item $group {
    set iterm [[lindex $item 2] findITerm A]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  lappend stage_four [list $x $y [$buffer findITerm A]]
}
puts "Clock tree: $::tree_leaf_count leaf buffers, $stand_in_count stand-in buffers"

# Hang the inputs of a list of items on new buffers, one for each group
proc build_level {items master prefix size span input} {
  set parents {}
  set count 0
  foreach group [split_groups $items $size $span] {
    lassign [centroid $group] x y
    set buffer [add_clock_buffer $master ${prefix}_$count $input $x $y]
    incr count
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    lappend parents [list $x $y [$buffer findITerm A]]
  }
  return $parents
}

# Region buffers, one set for each quadrant of the core
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quadrants {}
foreach {west south} {1 1 0 1 1 0 0 0} {
  set members {}
  foreach item $stage_four {
    lassign $item x y
    if {($x < $middle_x) == $west && ($y < $middle_y) == $south} {
      lappend members $item
    }
  }
  set regions [build_level $members $region_master clkbuf_region_[llength $quadrants] $region_size $region_span $clock_net]
  lappend quadrants $regions
  puts "Clock tree: quadrant [llength $quadrants], [llength $members] gates and stand-ins, [llength $regions] regions"
}

# Quadrant buffers at the middle of their regions, and a half buffer
# among the quadrant buffers of the south and of the north
set sides {{} {}}
set quadrant_count 0
foreach regions $quadrants {
  set side [expr {$quadrant_count / 2}]
  set buffers [build_level $regions $quadrant_master clkbuf_quadrant_$quadrant_count $quadrant_size 1e6 $clock_net]
  lset sides $side [concat [lindex $sides $side] $buffers]
  incr quadrant_count
}
set halves {}
foreach side {0 1} {
  set buffers [lindex $sides $side]
  lappend halves {*}[build_level $buffers $half_master clkbuf_half_$side [llength $buffers] 1e6 $clock_net]
  puts "Clock tree: half $side drives [llength $buffers] quadrant buffers"
}

# Root buffer under the clock pin
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 2 * [$root_master getHeight]}]
set root [add_clock_buffer $root_master clkbuf_root $clock_net $root_x $root_y]
foreach item $halves {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect [[$root findITerm Y] getNet]
}
puts "Clock tree: root under the pin at [expr {double($root_x) / $dbu}] um"

# Legalize the new cells
detailed_placement
