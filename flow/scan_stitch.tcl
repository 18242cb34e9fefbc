set block [ord::get_db_block]

# Chains per clock, in port order: 14 for the core, one each for video and fabric
set chain_plan {core_clk 14 vid_clk 1 fabric_clk 1}

# CLOCK TRACING
# From a clock pin back through buffers, inverters and clock gates to the
# clock port that feeds it.
proc clock_port { iterm } {
  set seen 0
  while { $seen < 64 } {
    incr seen
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if { $clock_input != "NULL" && [$inst findITerm GCLK] != "NULL" } {
      set iterm $clock_input
      continue
    }
    set inputs [lmap candidate [$inst getITerms] {
      expr { [$candidate isInputSignal] ? $candidate : [continue] }
    }]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set flops_by_clock [dict create]
foreach {clock count} $chain_plan {
  dict set flops_by_clock $clock {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { ![dict exists $flops_by_clock $clock] } {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', not from a chain clock."
  }
  dict lappend flops_by_clock $clock $inst
}

# SYNCHRONIZER FIRST STAGES
# The synchronizer wrappers name their flops stage1 and stage2. A first stage
# must not end a chain, where it would drive scan_out directly.
set first_stages [dict create]
foreach inst [$block getInsts] {
  if { [regexp {\.stage1([^0-9]|$)} [$inst getName]] } {
    dict set first_stages [$inst getName] 1
  }
}
utl::info FLW 946 "[dict size $first_stages] synchronizer first stages kept off the chain ends."

# ORDER BY LOCATION
# A domain is cut into vertical slices of equal flop count, one per chain.
# Each chain runs north up the west half of its slice and back south down the
# east half, so it starts and ends near the scan ports on the south edge.
proc serpentine { flops ascending } {
  set rows [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    set band [expr {[$box yCenter] / [ord::microns_to_dbu 2.16]}]
    dict lappend rows $band [list [$box xCenter] $inst]
  }
  set ordered {}
  set flip 0
  set bands [lsort -integer [dict keys $rows]]
  if { !$ascending } {
    set bands [lreverse $bands]
  }
  foreach band $bands {
    set row [lsort -real -index 0 [dict get $rows $band]]
    if { $flip } {
      set row [lreverse $row]
    }
    set flip [expr {!$flip}]
    lappend ordered {*}[lmap pair $row { lindex $pair 1 }]
  }
  return $ordered
}

set chains {}
dict for {clock count} $chain_plan {
  set by_x [lmap inst [dict get $flops_by_clock $clock] {
    list [[$inst getBBox] xCenter] $inst
  }]
  set flops [lmap pair [lsort -integer -index 0 $by_x] { lindex $pair 1 }]
  set total [llength $flops]
  if { $total < $count } {
    utl::error FLW 941 "$clock has $total scan flops, fewer than its $count chains."
  }
  set start 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set slice [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set order [concat \
      [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $slice $half end] 0]]

    # Move a first stage away from the end of the chain
    set last [expr {[llength $order] - 1}]
    for { set position $last } { $position >= 0 } { incr position -1 } {
      if { ![dict exists $first_stages [[lindex $order $position] getName]] } {
        break
      }
    }
    if { $position < 0 } {
      utl::error FLW 942 "Chain of $clock holds only synchronizer first stages."
    }
    if { $position != $last } {
      set keeper [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $keeper
    }
    lappend chains [list $clock $order]
  }
}

# STITCH
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads goes with its driver when that is a tie cell, or a
# buffer or inverter fed from one; synthesis buffers the tied-low outputs.
proc remove_constant_net { net } {
  if { [$net getBTerms] != {} } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    return
  }
  if { [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return
  }
  set inputs [lmap iterm [$driver getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : [continue] }
  }]
  if { [llength $inputs] != 1 || [[lindex $inputs 0] getNet] == "NULL" } {
    return
  }
  set source [[lindex $inputs 0] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_constant_net $source
}

set index 0
foreach chain $chains {
  lassign $chain clock order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 943 "Port scan_in\[$index\] or scan_out\[$index\] is missing."
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # The output was tied low until now; its tie cell goes once nothing else uses it.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old_net != "NULL" } {
    remove_constant_net $old_net
  }
  incr index
}

set tie_net [$block findNet scan_si_tie]
if { $tie_net != "NULL" } {
  if { [llength [$tie_net getITerms]] > 1 } {
    utl::error FLW 944 "The scan-in tie still has loads after stitching."
  }
  remove_constant_net $tie_net
}

# CHAIN REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Shift order from scan_in\[i\], instance names as in the netlist. Every stage drives the next SI from QN, so each one inverts."
set index 0
foreach chain $chains {
  lassign $chain clock order
  puts $report "chain $index clock $clock length [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  utl::info FLW 945 "Chain $index: $clock, [llength $order] flops"
  incr index
}
close $report
