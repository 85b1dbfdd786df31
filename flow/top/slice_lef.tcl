# Slice abstract for the top

# Copy the slice abstract with its obstructions clipped to the outline
# write_abstract_lef bloats the obstructions about 0.02 um past the outline,
# which covers the outer end of every pin on the pin edge, so the router
# finds no access point on the slice pins (DRT-0073). The copy cuts the
# obstructions back to the outline on the layers that carry pins. Other
# layers keep the bloat as spacing to the slice's own wires.
set source_path [lindex $argv 0]
set copy_path [lindex $argv 1]
set open_layers [lrange $argv 2 end]
set source_file [open $source_path]
set lines [split [read $source_file] "\n"]
close $source_file

# Find the outline and the pin layers
set width ""
set pin_layers {}
set in_pin 0
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    continue
  }
  if {[regexp {^\s*PIN\s} $line]} {
    set in_pin 1
  } elseif {[regexp {^\s*END\s} $line] && $in_pin && ![regexp {^\s*END\s*$} $line]} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict set pin_layers $layer 1
  }
}
if {$width eq "" || [dict size $pin_layers] == 0} {
  error "slice_lef.tcl: no outline or no pin layers in $source_path"
}

# Clip the obstructions on the pin layers
# Obstructions on the layers given after the two paths are left out. The
# global router copies a block's obstructions on its highest layer onto the
# layer above when that layer is the top routing layer, which closes M7 over
# every slice. The top's copy therefore leaves out M6, and the top blocks M6
# over each slice with a keep-out of its own.
set output {}
set in_obstruction 0
set layer ""
set clipped 0
set opened 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer in $open_layers} {
      incr opened
      continue
    }
  } elseif {$in_obstruction && $layer in $open_layers} {
    continue
  } elseif {$in_obstruction && [dict exists $pin_layers $layer] &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$box ne [list $x1 $y1 $x2 $y2]} {
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
      incr clipped
    }
  }
  lappend output $line
}
if {$clipped == 0} {
  puts "Slice abstract: no obstruction beyond the outline in $source_path"
}
if {$opened != [llength $open_layers]} {
  error "slice_lef.tcl: obstructions on [join $open_layers {, }] not all found in $source_path"
}

set copy_file [open $copy_path w]
puts -nonewline $copy_file [join $output "\n"]
close $copy_file
puts "Slice abstract: $copy_path, $clipped obstructions clipped to $width x $height um on [join [dict keys $pin_layers] {, }]"
if {$opened > 0} {
  puts "Slice abstract: obstructions left out on [join $open_layers {, }]"
}
