# Liberty of one corner

set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set view_name [dict get {slow slow typical typ fast fast} $corner]

# Read the standard cells of every threshold voltage
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${suffix}_nldm_211120 INVBUF_${vt}VT_${suffix}_nldm_220122 \
    OA_${vt}VT_${suffix}_nldm_211120 SIMPLE_${vt}VT_${suffix}_nldm_211120 SEQ_${vt}VT_${suffix}_nldm_220123] {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${pattern}.lib*]
    if {[llength $files] != 1} {
      error "libraries.tcl: found [llength $files] files for asap7sc7p5t_${pattern}"
    }
    read_liberty [lindex $files 0]
  }
}

# Read the macros' views, with % standing for the corner's view name
foreach path $::env(HANDOFF_MACRO_LIBS) {
  set path [string map [list % $view_name] $path]
  if {![file exists $path]} {
    error "libraries.tcl: no macro view $path"
  }
  read_liberty $path
}
