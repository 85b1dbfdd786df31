# Scan flop swap

# Replace each DFFHQN or DFFLQN with the SDFH or SDFL of the same drive and
# threshold voltage, keep its name and connections, and tie its scan enable
# to the scan enable port. Scan inputs stay open until the chains are
# stitched after global placement.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable_port scan_en
if {[info exists ::env(SCAN_ENABLE_PORT)]} {
  set scan_enable_port $::env(SCAN_ENABLE_PORT)
}

# Find the scan enable net
set enable_bterm [$scan_block findBTerm $scan_enable_port]
if {$enable_bterm eq "NULL"} {
  utl::error FLW 921 "Scan swap: no port $scan_enable_port."
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $enable_bterm connect $enable_net
}

# Swap flops
set swapped 0
set refused {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    set scan_master [$scan_db findMaster SDF${edge}${drive}_${flavour}]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if {[llength $refused] > 0} {
  utl::error FLW 922 "Scan swap: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}
puts "Scan swap: $swapped flops now scan flops on $scan_enable_port"
