set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND SCAN-IN TIE
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 910 "Port scan_en is missing."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Every SI is held low until the chains are stitched after global placement.
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net

# SWAP
# DFFHQN and SDFH both drive QN with the complement of the captured bit, so
# the functional net stays on QN.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour] } {
    if { [[$inst getMaster] isSequential] } {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}${flavour}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No scan flop SDFH${drive}${flavour} for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

utl::info FLW 912 "Scan swap: $swapped flops now SDFH, [llength $kept] other sequential cells kept."
foreach item $kept {
  puts "  not swapped: $item"
}
if { $swapped == 0 } {
  utl::error FLW 913 "No DFFHQN flop found to swap."
}

# Exceptions that named a swapped flop went with the old instance, so the
# constraints are read again to bind them to the scan flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
