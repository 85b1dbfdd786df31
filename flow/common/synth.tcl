# Synthesis with register names kept

# Yosys's commands reach Tcl through its own dispatcher, so the procedures
# below take the stock script's calls to synth, opt and dfflibmap first and
# pass them on with 'yosys'.

# Yosys's own synth script would merge flip-flops with equal inputs
# (opt_merge, wreduce), recode state machines (fsm), copy address registers
# into array read ports (memory_dff), join the words of small arrays
# (opt_mem_widen) and pad arrays to a power of two (memory_share), so the
# netlist's registers would no longer pair with the RTL's by name. Here its
# coarse and fine steps run without those changes. Flip-flops have no
# initial value after read_slang, so -keepdc keeps them apart.
proc synth {args} {
  set stage ""
  set flatten 0
  set run_abc 1
  set maps {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -run { set stage [lindex $args [incr i]] }
      -flatten { set flatten 1 }
      -noabc { set run_abc 0 }
      -extra-map { lappend maps -map [lindex $args [incr i]] }
      -top { incr i }
      default { error "synth wrapper: option [lindex $args $i] is not handled" }
    }
  }

  if {$stage eq ":fine"} {
    puts "Coarse synthesis with registers kept apart"
    yosys hierarchy -check
    yosys proc
    yosys check
    if {$flatten} {
      yosys flatten
    }
    yosys opt_expr -keepdc
    yosys opt_clean
    yosys check
    yosys opt -nodffe -nosdff -keepdc
    yosys opt -keepdc
    yosys wreduce -keepdc
    yosys peepopt
    yosys opt_clean
    yosys alumacc
    yosys share
    yosys opt -keepdc

    # Memories without wide ports or widened words
    yosys opt_mem
    yosys opt_mem_priority
    yosys opt_mem_feedback
    yosys memory_bmux2rom
    yosys memory_share -nowiden
    yosys opt_clean
    yosys memory_collect
    yosys opt_clean
  } elseif {$stage eq "fine:"} {
    puts "Fine synthesis with registers kept apart"
    yosys opt -fast -full -keepdc
    yosys memory_map
    yosys opt -full -keepdc
    if {[llength $maps]} {
      yosys techmap -map +/techmap.v {*}$maps
    } else {
      yosys techmap
    }
    yosys opt -fast -keepdc
    if {$run_abc} {
      yosys abc -fast
      yosys opt -fast -keepdc
    }

    # Remove constant flip-flops, which -keepdc leaves in place
    yosys opt_dff
    yosys opt -fast -keepdc
    yosys opt_dff
    yosys opt -fast -keepdc

    yosys hierarchy -check
    yosys stat
    yosys check
  } else {
    error "synth wrapper: stage '$stage' is not handled"
  }
}

# Keep flip-flops apart in the stock script's own opt calls
proc opt {args} {
  yosys opt -keepdc {*}$args
}

# Name every flip-flop after its output bit ahead of flop mapping
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  set unnamed [llength [tee -q -s result.string select -list t:*DFF* n:\$* %i]]
  puts "Register names kept ahead of dfflibmap, $unnamed flip-flops without a name"
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
