# Synthesis with register names kept

# Split the register buses and name each flop after its output wire ahead
# of flop mapping, so that the layout's registers pair with the RTL's by
# name in the equivalence checks. Yosys's commands reach Tcl through its own
# dispatcher, so this procedure takes the call first and passes it on.
proc dfflibmap {args} {
  yosys splitnets
  yosys rename -wire t:*DFF*
  puts "Register names kept ahead of dfflibmap"
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
