# SCAN ORDER ALONG THE CLOCK TREE
# The chains were stitched by location before the tree existed, so a hop's
# capture clock is often later than its launch clock, and hold repair pays for
# it. Each chain keeps its flops, its first and last flop and its ports. Its
# other flops are put in order of falling clock arrival, in steps of
# scan_arrival_step, and by distance within a step. A flop then launches into
# one clocked no later than itself, except within a step.
set block [ord::get_db_block]
set scan_arrival_step 1.0   ;# ps at the fast corner

proc scan_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 960 "No rising clock arrival at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

# The SI pins and scan outputs that a net reaches through buffers and
# inverters, each with the number of inverters on the way
proc scan_loads { net } {
  set found {}
  set front [list [list $net 0]]
  while { $front != {} } {
    set next {}
    foreach item $front {
      lassign $item net inverters
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list $bterm $inverters]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend found [list $iterm $inverters]
        } elseif { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] kind] } {
          # repair may buffer a scan hop with clock inverters (CKINVDC) too
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [list [$output getNet] [expr {$inverters + ($kind != "BUF")}]]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc center_um { inst } {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_length { a b } {
  lassign [center_um $a] ax ay
  lassign [center_um $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# CHAINS AS STITCHED
set chains {}
for { set index 0 } { [set scan_in [$block findBTerm "scan_in\[$index\]"]] != "NULL" } { incr index } {
  set order {}
  set net [$scan_in getNet]
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 961 "Chain $index: [llength $loads] scan loads after [llength $order] flops."
    }
    lassign [lindex $loads 0] load inverters
    if { $inverters % 2 } {
      utl::error FLW 965 "Chain $index: an odd number of inverters after [llength $order] flops."
    }
    if { [string match *dbBTerm* $load] } {
      if { [$load getName] != "scan_out\[$index\]" } {
        utl::error FLW 962 "Chain $index ends at [$load getName]."
      }
      break
    }
    set inst [$load getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $order
}

# NEW ORDER
proc arrival_order { flops arrivals start step } {
  set steps [dict create]
  foreach inst $flops {
    dict lappend steps [expr {int(floor([dict get $arrivals [$inst getName]] / $step))}] $inst
  }
  set ordered {}
  set here $start
  foreach key [lsort -integer -decreasing [dict keys $steps]] {
    set left [dict get $steps $key]
    while { $left != {} } {
      set best 0
      set best_length 1e9
      set position 0
      foreach inst $left {
        set length [hop_length $here $inst]
        if { $length < $best_length } {
          set best $position
          set best_length $length
        }
        incr position
      }
      set here [lindex $left $best]
      lappend ordered $here
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

proc late_hops { order arrivals } {
  set count 0
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set launch [dict get $arrivals [[lindex $order [expr {$i - 1}]] getName]]
    set capture [dict get $arrivals [[lindex $order $i] getName]]
    if { $capture > $launch + 2.0 } {
      incr count
    }
  }
  return $count
}

proc chain_length { order } {
  set total 0.0
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set total [expr {$total + [hop_length [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
  }
  return $total
}

set index 0
set new_chains {}
foreach order $chains {
  set arrivals [dict create]
  foreach inst $order {
    dict set arrivals [$inst getName] [scan_arrival [get_pins [$inst getName]/CLK]]
  }
  set first [lindex $order 0]
  set last [lindex $order end]
  set middle [arrival_order [lrange $order 1 end-1] $arrivals $first $scan_arrival_step]
  set new_order [list $first {*}$middle $last]
  utl::info FLW 963 [format "Chain %d: %d flops, hops with a capture clock over 2 ps late %d -> %d, length %.0f -> %.0f um" \
    $index [llength $order] [late_hops $order $arrivals] [late_hops $new_order $arrivals] \
    [chain_length $order] [chain_length $new_order]]
  lappend new_chains $new_order
  incr index
}

# RESTITCH
# Each SI is joined straight to its new predecessor's output. Buffers and
# inverters that served only the old hops are then left without loads and go.
set freed {}
foreach order $new_chains {
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set si [[lindex $order $i] findITerm SI]
    set old_net [$si getNet]
    set new_net [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    if { $old_net == $new_net } {
      continue
    }
    $si disconnect
    $si connect $new_net
    lappend freed $old_net
  }
}
set removed 0
while { $freed != {} } {
  set next {}
  foreach net [lsort -unique $freed] {
    if { [catch {$net getName}] } {
      continue
    }
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads > 0 || [$net getBTerms] != {} || $driver == "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set freed $next
}
utl::info FLW 964 "Scan chains restitched along the tree, $removed hop buffers removed."

# CHAIN REPORT
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $report "# Shift order from scan_in\[i\] after the clock tree, instance names as in the netlist. Every stage drives the next SI from QN, so each one inverts."
set stitched [open $::env(REPORTS_DIR)/scan_chains.txt]
set clocks [regexp -all -inline -line {^chain \d+ clock (\S+)} [read $stitched]]
close $stitched
set index 0
foreach order $new_chains {
  set clock [lindex $clocks [expr {2 * $index + 1}]]
  puts $report "chain $index clock $clock length [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  incr index
}
close $report
