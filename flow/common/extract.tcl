# Routed parasitics for an ECO

# Extract in a session of its own
# With extraction in the ECO's own session, the detailed router's first pass
# over the ECO counted over a million violations, twice.
read_db $::env(EXTRACT_INPUT)

# Give the cut layers the platform's via resistances
# The technology LEF has none, so without them every via extracts at zero
# ohms, while sign-off's extraction counts them. The platform's setRC.tcl
# gives them in kilohms for V1 to V8; V9 takes V8's value and V0 none.
# EXTRACT_VIA_RESISTANCE = 0 keeps the earlier extraction without them, for
# the ECO stages whose recorded results were made so (the slice's ECO and
# the top's first ECO round).
set with_vias [expr {![info exists ::env(EXTRACT_VIA_RESISTANCE)] || $::env(EXTRACT_VIA_RESISTANCE)}]
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+([0-9.eE+-]+)\s*$} $line -> via kilohms]} {
    dict set vias $via [expr {$kilohms * 1000.0}]
  }
}
close $file
if {!$with_vias} {
  set vias {}
  puts "Extraction: vias at the database's resistance"
}
foreach via [expr {$with_vias ? {V1 V2 V3 V4 V5 V6 V7 V8} : {}}] {
  if {![dict exists $vias $via]} {
    error "extract.tcl: setRC.tcl gives no resistance for $via"
  }
}
if {$with_vias} {
  dict set vias V9 [dict get $vias V8]
  dict set vias V0 0.0
}
dict for {via ohms} $vias {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} {
    error "extract.tcl: no cut layer $via"
  }
  $layer setResistance $ohms
  puts [format "Extraction: %s at %.1f ohm a cut" $via $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
puts "Extraction: $::env(EXTRACT_OUTPUT) written"
