source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures {}
set report [open $::env(PLACE_CHECKS_REPORT) w]

proc note { line } {
  puts $line
  puts $::report $line
}

proc fail { item detail } {
  lappend ::failures $item
  note "FAIL $item: $detail"
}

proc read_back { file } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# CONSTRAINTS THAT MATCH NOTHING
# A constraint file is read again as written, with every object query
# counted; one that returns nothing, unless asked to be quiet, fails.
proc read_counting_queries { sdc } {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::empty_queries {}
  foreach command $commands {
    rename $command sdc_check_$command
    proc $command { args } [string map [list COMMAND $command] {
      set found [sdc_check_COMMAND {*}$args]
      if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
        lappend ::empty_queries "COMMAND $args"
      }
      return $found
    }]
  }
  if { [catch { read_sdc $sdc } message] } {
    fail constraints "reading [file tail $sdc] stopped: $message"
  }
  foreach command $commands {
    rename $command {}
    rename sdc_check_$command $command
  }
  foreach query $::empty_queries {
    fail constraints "[file tail $sdc] matches nothing: $query"
  }
}

# EXCEPTIONS KEPT THROUGH THE FLOW
# Exceptions bind to instances, so a step that replaces a cell can drop them.
# Every exception after synthesis must still be there at placement.
proc exceptions { sdc } {
  set statements {}
  foreach statement [split [string map [list "\\\n" " "] [read_back $sdc]] "\n"] {
    if { [regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)} $statement] } {
      lappend statements [regsub -all {\s+} [string trim $statement] " "]
    }
  }
  return [lsort -unique $statements]
}
set placed [exceptions $::env(RESULTS_DIR)/3_place.sdc]
set lost 0
foreach statement [exceptions $::env(RESULTS_DIR)/1_synth.sdc] {
  if { [lsearch -exact $placed $statement] < 0 } {
    incr lost
    fail constraints "exception lost in the flow: [string range $statement 0 160]"
  }
}

# The functional file is read as the flow reads it, with scan_en free.
lassign $::env(PLACE_CHECKS_SDC) functional_sdc shift_sdc
set ::scan_en_free 1
read_counting_queries $functional_sdc

# PLACEMENT AND MACROS
set placement_file $::env(REPORTS_DIR)/3_place_check_placement.txt
if { [catch { check_placement -verbose -report_file_name $placement_file } message] } {
  fail placement "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] != "FIRM" } {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "[$inst getName] lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail macros "[$inst getName] is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if { [llength $macros] != 13 } {
  fail macros "[llength $macros] macros placed, 13 expected"
}

# SUPPLY
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    fail supply "$net_name: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
      if { $floating <= 10 } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# FIGURES
set cells 0
set cell_area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]]
       || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set dbu [$block getDbUnitsPerMicron]
note [format "placed cells %d (plan 48000), cell area %.0f um2, SLVT %.1f %%" \
  $cells [expr {$cell_area / double($dbu * $dbu)}] [expr {100.0 * $slvt / max($cells, 1)}]]

estimate_parasitics -placement
set slack_file $::env(REPORTS_DIR)/3_place_slack.txt
report_worst_slack -max -digits 1 > $slack_file
report_tns -max -digits 1 >> $slack_file
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock >> $slack_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $slack_file
note "timing at placement (estimated wires), see [file tail $slack_file]:"
foreach line [split [read_back $slack_file] "\n"] {
  if { [regexp -nocase {^(worst slack|tns|wns)} [string trim $line]] } {
    note "  [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
# Timing is brought up to date first, so that the file holds only what
# check_setup finds.
set setup_file $::env(REPORTS_DIR)/3_place_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_file
set setup_text [string trim [read_back $setup_file]]
if { $setup_text != "" } {
  fail endpoints "check_setup reports:\n$setup_text"
}

# The shift file replaces the clocks, so it is read last.
read_counting_queries $shift_sdc

if { $failures == {} } {
  note "PASS placement checks"
} else {
  note "FAIL placement checks: [lsort -unique $failures]"
}
close $report
if { $failures != {} } {
  exit 1
}
