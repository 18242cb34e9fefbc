source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set log [open $::env(ECO_REPORT) w]

proc note { line } {
  puts $line
  puts $::log $line
}

# Synthesis names a register after its cell type too, so a register that
# gained or lost its reset is found by the name in front of the type.
set registers [dict create]
foreach instance [$block getInsts] {
  set name [string map {\\ ""} [$instance getName]]
  set type [string first {$_} $name]
  if { $type > 0 } {
    dict set registers [string range $name 0 [expr { $type - 1 }]] $instance
  }
}

proc find_instance { name } {
  set instance [$::block findInst $name]
  if { $instance == "NULL" } {
    set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  set type [string first {$_} $name]
  if { $instance == "NULL" && $type > 0 } {
    set base [string range $name 0 [expr { $type - 1 }]]
    if { [dict exists $::registers $base] } {
      set instance [dict get $::registers $base]
      note "found $name as [$instance getName]"
    }
  }
  if { $instance == "NULL" } {
    error "eco: instance $name is not in the start database"
  }
  return $instance
}

proc is_output { iterm } {
  return [expr { [$iterm getIoType] == "OUTPUT" }]
}

proc loads_of { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![is_output $iterm] } {
      incr count
    }
  }
  return $count
}

# Every net whose pins change is routed again.
set touched [dict create]
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental

# PATCH
# The procedures below are the words of the patch that scripts/eco_patch.py
# writes from the new synthesis.
set eco_nets [dict create]
set eco_cells {}
set old_nets {}

proc eco_boundary { name kind owner pin } {
  if { $kind == "port" } {
    set net [[$::block findBTerm $owner] getNet]
  } else {
    set net [[[find_instance $owner] findITerm $pin] getNet]
  }
  if { $net == "NULL" } {
    error "eco: $owner $pin has no net in the start database"
  }
  dict set ::eco_nets $name $net
  touch $net
}

proc eco_net { name } {
  set net [odb::dbNet_create $::block $name]
  dict set ::eco_nets $name $net
  touch $net
}

proc eco_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    error "eco: no master $master_name"
  }
  set instance [odb::dbInst_create $::block $master $name]
  lappend ::eco_cells $instance
  note "added $name $master_name"
}

proc eco_connect { name pin net_name } {
  set iterm [[$::block findInst $name] findITerm $pin]
  $iterm connect [dict get $::eco_nets $net_name]
}

proc eco_point { name pin net_name } {
  set iterm [[find_instance $name] findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend ::old_nets $old
    touch $old
    $iterm disconnect
  }
  $iterm connect [dict get $::eco_nets $net_name]
  set old_name [expr { $old == "NULL" ? "none" : [$old getName] }]
  note "rewired $name/$pin from $old_name to $net_name"
}

source $::env(ECO_PATCH)

# DEAD LOGIC
# Gates whose outputs no longer reach anything are removed, back through the
# old cones, so that no floating logic stays.
set removed 0
set pending $old_nets
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [loads_of $net] > 0 } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [is_output $iterm] } {
      lappend drivers [$iterm getInst]
    }
  }
  foreach instance $drivers {
    set master [$instance getMaster]
    if { ![$master isCore] || [$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    foreach iterm [$instance getITerms] {
      set input [$iterm getNet]
      if { $input != "NULL" && ![is_output $iterm] && ![$iterm isSpecial] && [$input getSigType] == "SIGNAL" } {
        lappend pending $input
        touch $input
      }
    }
    note "removed [$instance getName] [$master getName]"
    odb::dbInst_destroy $instance
    incr removed
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched [$net getName]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# PLACEMENT OF NEW CELLS
# Each new cell takes the run of fill cells nearest to the point that it
# drives, in its row. No other cell moves; the fill that remains beside it is
# placed again at the end.
set fillers {}
foreach instance [$block getInsts] {
  set name [[$instance getMaster] getName]
  if { [string match FILLER* $name] || [string match DECAP* $name] } {
    set box [$instance getBBox]
    lappend fillers [list [$box yMin] [$box xMin] [$box xMax] $instance]
  }
}
set fillers [lsort -integer -index 1 [lsort -integer -index 0 $fillers]]
set free [dict create]
foreach filler $fillers {
  dict lappend free [lindex $filler 0] [lrange $filler 1 3]
}

proc cell_target { instance } {
  foreach iterm [$instance getITerms] {
    if { ![is_output $iterm] } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      set other [$load getInst]
      if { $other != $instance && [$other getPlacementStatus] != "NONE" && [$other getPlacementStatus] != "UNPLACED" } {
        set box [$other getBBox]
        return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  return {}
}

# A gate is placed once one of its loads is, so each cone is placed from its
# root back.
set unplaced $eco_cells
while { [llength $unplaced] > 0 } {
  set instance {}
  foreach candidate $unplaced {
    set target [cell_target $candidate]
    if { $target != {} } {
      set instance $candidate
      break
    }
  }
  if { $instance == {} } {
    error "eco: [llength $unplaced] new cells drive no placed cell"
  }
  set unplaced [lsearch -all -inline -not -exact $unplaced $instance]
  set width [[$instance getMaster] getWidth]
  lassign $target target_x target_y
  set best {}
  set best_distance -1
  set rows {}
  foreach row_y [dict keys $free] {
    lappend rows [list [expr { abs($row_y - $target_y) }] $row_y]
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_distance row_y
    if { $best_distance >= 0 && $row_distance >= $best_distance } {
      break
    }
    set runs [dict get $free $row_y]
    for { set i 0 } { $i < [llength $runs] } { incr i } {
      set start_x [lindex $runs $i 0]
      set end_x [lindex $runs $i 1]
      set j $i
      while { $end_x - $start_x < $width && $j + 1 < [llength $runs] && [lindex $runs [expr { $j + 1 }] 0] == $end_x } {
        incr j
        set end_x [lindex $runs $j 1]
      }
      if { $end_x - $start_x < $width } {
        continue
      }
      set distance [expr { $row_distance + abs($start_x + $width / 2 - $target_x) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best [list $row_y $i $j]
      }
    }
  }
  if { $best == {} } {
    error "eco: no free run of fill for [$instance getName]"
  }
  lassign $best row_y first last
  set runs [dict get $free $row_y]
  set start_x [lindex $runs $first 0]
  set orient [[lindex $runs $first 2] getOrient]
  foreach run [lrange $runs $first $last] {
    set filler [lindex $run 2]
    note "removed [$filler getName] [[$filler getMaster] getName] for [$instance getName]"
    odb::dbInst_destroy $filler
  }
  dict set free $row_y [lreplace $runs $first $last]
  $instance setOrient $orient
  $instance setLocation $start_x $row_y
  $instance setPlacementStatus PLACED
  note [format "placed %s at %.3f %.3f, %.1f um from its load" [$instance getName] \
    [expr { $start_x / 1000.0 }] [expr { $row_y / 1000.0 }] [expr { $best_distance / 1000.0 }]]
}

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING OF TOUCHED NETS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched]"
note "cells removed: $removed, added: [llength $eco_cells]"
close $log

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
